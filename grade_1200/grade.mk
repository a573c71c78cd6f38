# Shama-PFB 1.2 GHz grade

.PHONY: grade-tree grade-latency grade-flow grade-signoff

GRADE_DIR := build/grade_1200
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_BUILD := build/shama_pfb_1200
GRADE_PERIOD_NS := 0.833
GRADE_PATCHES := $(sort $(wildcard grade_1200/*.patch))
GRADE_CONFIG := signoff/shama_pfb_1200.toml
GRADE_SIGNOFF_DIR := build/signoff/shama_pfb_1200
GRADE_PICTURE := doc/images/shama_pfb_1200_routed.png

# Release 1.0's cell area at its first synthesis, which sized the outline that the grade keeps
GRADE_OUTLINE_CELL_AREA := 6757.3

# Release 1.0's M9 strap pitch, which the grade keeps so that its supply pins meet the same top-level mesh
GRADE_M9_PITCH := 23.76

# Setup margin that the Vt recovery keeps on the control and register-file logic, for metal-only fixes there
# One gate level of release 1.1's patch took 80 ps at SS on RVT (the mean of the seven on its worst path), and an LVT
# spare gate is about 1.4 times as fast, so 60 ps leaves room for one level of LVT spare logic and its detour.
GRADE_VT_CONTROL_MARGIN := 60

# Taken once the tree is there
GRADE_RTL_FILES = $(sort $(wildcard $(GRADE_TREE)/rtl/*.v))

# A stamp of the grade's own steps: $(call grade_stamp,NAME,FILES,SETTINGS,STAGES)
grade_stamp = $(subst $(STAMPS),$(GRADE_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

# Source tree of the grade
# The version 0x02 tree of the ECO gets the grade's patches, which must apply exactly where they were made, and
# the design description is generated from release 1.0's with the grade's period.
$(eval $(call grade_stamp,grade_tree,$(ECO_SOURCES) $(ECO_PATCHES) eco/tree_design.py $(GRADE_PATCHES) grade_1200/grade_design.py,$(GRADE_PERIOD_NS),$(ECO_DESIGN)))

grade-tree: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_STAMPS)/grade_tree.sha
	@rm -rf $(GRADE_TREE) $@
	@mkdir -p $(GRADE_TREE)
	@cp -r $(ECO_TREE)/. $(GRADE_TREE)/
	$(call apply_patches,grade tree,$(GRADE_TREE),$(GRADE_PATCHES),version 0x02 sources)
	@python3 grade_1200/grade_design.py $(GRADE_TREE) $(GRADE_PERIOD_NS) $@

# The release flow on the grade's tree, in the grade's build folder
# Synthesis reads the tree's sources and constraints, and the floorplan keeps release 1.0's outline.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" \
    SDC_FUNC=$(GRADE_TREE)/constraints/func.sdc SDC_SHIFT=$(GRADE_TREE)/constraints/shift.sdc \
    SDC_BRANCH=$(GRADE_TREE)/constraints/pfb_branch.sdc 'synthesize=$$(call synthesize_tree,$$(1),$(GRADE_TREE),$$(SYNTH_DIR))' \
    FLOORPLAN_CELL_AREA=$(GRADE_OUTLINE_CELL_AREA) PDN_M9_PITCH=$(GRADE_M9_PITCH) LAYOUT_PICTURE=$(GRADE_PICTURE) \
    PDN_PERIOD_NS=$(GRADE_PERIOD_NS) PDN_SRAM_POWER_MW=2.75 \
    SPARE_CELLS=1 VT_CONTROL_MARGIN=$(GRADE_VT_CONTROL_MARGIN) \
    SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR)

# Any flow target of the grade, such as grade-place or grade-6_final.gds
grade-%: $(GRADE_DESIGN)
	@+$(GRADE_MAKE) $(if $(filter 6_final% 5_% 4_% 3_% 2_%,$*),$(GRADE_BUILD)/$*,$*)

# Release 2.1's final layout, whose slot the later releases of the grade take
# The grade's final stage writes its DEF beside its database. The grade's own macro is named here, because a
# derivative's check that sets another SRAM master for itself hands it on to this prerequisite.
.PHONY: grade-slot
grade-slot:
	@+$(MAKE) --no-print-directory SRAM_MASTER=fakeram_256x128 grade-6_final.odb

# Picture of the spare groups on the final layout, from the LEF of the cells and the SRAM
.PHONY: grade-spare-picture
GRADE_SPARE_PICTURE := doc/images/shama_pfb_1200_spares.png
GRADE_PICTURE_LEF := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

grade-spare-picture: grade-6_final.gds
	@$(PYTHON_EXE) scripts/eco_picture.py --after $(GRADE_BUILD)/6_final.def --lef $(GRADE_PICTURE_LEF) --prefix spare_ \
	    --output $(GRADE_SPARE_PICTURE)

# Latency test of the grade's RTL
GRADE_LATENCY_DIR := $(GRADE_DIR)/latency

# Latency test of a source tree's RTL: $(call tree_latency,LABEL,TREE,FOLDER,STAMPS)
# The tree's file list names its files from the tree's root, so each gets the tree's path first.
define tree_latency
	@mkdir -p $(3)
	@sed -E 's|^([A-Za-z_./0-9-]+\.s?v)$$|$(2)/\1|' $(2)/tests/latency.f > $(3)/latency.f
	@echo "$(1) latency: $(3)/latency.f"
	@$(MAKE) --no-print-directory latency LATENCY_LIST=$(3)/latency.f LATENCY_DIR=$(3) STAMPS=$(4)
endef

grade-latency: $(GRADE_DESIGN)
	$(call tree_latency,grade,$(GRADE_TREE),$(GRADE_LATENCY_DIR),$(GRADE_STAMPS))

# Own checks of the grade, as release 1.0's, on the grade's RTL and final layout
OWN_CHECKS_GRADE := grade-latency grade-check-floorplan grade-clock-report-final grade-scan-shift grade-reset-x grade-vt-census \
    grade-spare-census-final

# Lock, design description and bench of the grade's configuration, for CI
.PHONY: grade-signoff-bench
GRADE_BENCH_DIR := $(GRADE_DIR)/signoff_bench

grade-signoff-bench: SIGNOFF_CONFIG = $(GRADE_CONFIG)
grade-signoff-bench: $(GRADE_DESIGN)
	$(call signoff_run,$(GRADE_BENCH_DIR),--only lock$(comma)design$(comma)bench)

# Worst setup slack of each pipeline stage at SS, on the placement and on the final layout
.PHONY: grade-stage-slack
grade_stage_slack = @echo "grade stage slack: $(notdir $(1)), table in $(3)" && INPUT_DB=$(1) SPEF=$(2) SDC=$(4) REPORT_FILE=$(3) \
    $(call place_and_route,scripts/stage_slack.tcl) > $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log; exit 1; }

grade-stage-slack: grade-place grade-finish
	$(call grade_stage_slack,$(GRADE_BUILD)/3_place.odb,,$(GRADE_BUILD)/stage_slack_place.txt,$(GRADE_TREE)/constraints/func.sdc)
	$(call grade_stage_slack,$(GRADE_BUILD)/6_final.odb,$(GRADE_BUILD)/6_final.spef,$(GRADE_BUILD)/stage_slack_final.txt,$(GRADE_BUILD)/cts_sdc/func.sdc)
	@sed -n '4,/^$$/p' $(GRADE_BUILD)/stage_slack_place.txt | cut -c1-46

# Spare cell census of the grade, on the placement for CI and on the final layout for the release
# Three planted faults on a copy of the same layout must then each fail their item: the group nearest the middle of
# the core's south edge removed, which leaves the cells below it beyond the reach, one spare input taken off its
# tie net, and one spare turned upside down on its row.
.PHONY: grade-spare-census grade-spare-census-final
GRADE_SPARE_CENSUS_DIR := $(GRADE_DIR)/spare_census
GRADE_SPARE_FAULTS := group_removed:reach input_floating:inputs spare_turned:placement

# $(call spare_census,DB,FOLDER,NAME,FAULTS,SETTINGS) checks DB, with its reports as FOLDER/NAME.*
define spare_census
	@mkdir -p $(2)
	@rm -f $(2)/$(3).* $(2)/$(3)_*
	@echo "spare census: $(1), report in $(2)/$(3).txt"
	@status=0; \
	$(5) INPUT_DB=$(1) REPORT_FILE=$(2)/$(3).txt \
	    $(call place_and_route,scripts/spare_census.tcl) > $(2)/$(3).log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL|note)  |^spare census' $(2)/$(3).log || tail -n 20 $(2)/$(3).log; \
	test $$status -eq 0
	@for case in $(4); do \
	    fault=$${case%%:*}; item=$${case#*:}; \
	    FAULT=$$fault INPUT_DB=$(1) OUTPUT_DB=$(2)/$(3)_$$fault.odb \
	        $(call place_and_route,tests/cases/spare_faults.tcl) > $(2)/$(3)_$$fault.log 2>&1 \
	        || { tail -n 20 $(2)/$(3)_$$fault.log; exit 1; }; \
	    status=0; \
	    $(5) INPUT_DB=$(2)/$(3)_$$fault.odb REPORT_FILE=$(2)/$(3)_$$fault.txt \
	        $(call place_and_route,scripts/spare_census.tcl) > $(2)/$(3)_$$fault.check.log 2>&1 || status=$$?; \
	    rm -f $(2)/$(3)_$$fault.odb; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL  $$item:" $(2)/$(3)_$$fault.check.log \
	        && grep -q '^spare census: FAIL' $(2)/$(3)_$$fault.check.log; then \
	        echo "spare census: fault $$fault fails with $$(sed -n 's/^spare census: FAIL, .*failing: //p' $(2)/$(3)_$$fault.check.log), as it must"; \
	    else \
	        echo "spare census: fault $$fault was not caught by item $$item (exit $$status, see $(2)/$(3)_$$fault.check.log)"; \
	        exit 1; \
	    fi; \
	done
endef

grade-spare-census: grade-place
	$(call spare_census,$(GRADE_BUILD)/3_place.odb,$(GRADE_SPARE_CENSUS_DIR),3_place,$(GRADE_SPARE_FAULTS),)

grade-spare-census-final: grade-finish
	$(call spare_census,$(GRADE_BUILD)/6_final.odb,$(GRADE_SPARE_CENSUS_DIR),6_final,$(GRADE_SPARE_FAULTS),)

# Hand-off views of the grade, checked against its own sign-off run
# Its abstract must then equal release 1.0's in size and pins, supply pins included, so that either grade fits the
# same slot. Two planted faults must fail: copies of the grade's abstract with the core_clk pin moved by one M7
# track, and with one M9 strap of VDD moved by 0.08 um.
# The abstract is compared even when the views fail their check, and the step then fails at its end.
.PHONY: handoff-2.1
GRADE_HANDOFF_DIR := $(GRADE_BUILD)/handoff
GRADE_LEF_CHECK_DIR := $(GRADE_HANDOFF_DIR)/check/lef_1.0
RELEASE_LEF := $(BUILD)/handoff/$(TOP).lef

handoff-2.1: $(GRADE_DESIGN)
	@echo "handoff 2.1: views of $(GRADE_BUILD), checked against $(GRADE_SIGNOFF_DIR)/report.json"
	@rm -f $(GRADE_HANDOFF_DIR)/views_failed
	@+$(GRADE_MAKE) FINAL=$(GRADE_BUILD) FINAL_SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) handoff-views \
	    || echo "handoff 2.1: the views fail their check, so this step fails after the abstract's comparison" > $(GRADE_HANDOFF_DIR)/views_failed
	@test -f $(RELEASE_LEF) || { echo "handoff 2.1: no $(RELEASE_LEF) to compare with, make handoff-1.0 first"; exit 1; }
	@test -f $(GRADE_HANDOFF_DIR)/$(TOP).lef || { echo "handoff 2.1: no abstract of the grade"; exit 1; }
	@mkdir -p $(GRADE_LEF_CHECK_DIR)
	@python3 scripts/compare_lef.py $(GRADE_HANDOFF_DIR)/$(TOP).lef $(RELEASE_LEF) > $(GRADE_LEF_CHECK_DIR)/compare.log 2>&1 \
	    || { cat $(GRADE_LEF_CHECK_DIR)/compare.log; exit 1; }
	@cat $(GRADE_LEF_CHECK_DIR)/compare.log
	@awk '/^  PIN core_clk$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$2 += 0.08; $$4 += 0.08; moved = 1 } /^  END core_clk$$/ { pin = 0 } { print }' \
	    $(GRADE_HANDOFF_DIR)/$(TOP).lef > $(GRADE_LEF_CHECK_DIR)/fault_pin.lef
	@status=0; python3 scripts/compare_lef.py $(GRADE_LEF_CHECK_DIR)/fault_pin.lef $(RELEASE_LEF) > $(GRADE_LEF_CHECK_DIR)/fault_pin.log 2>&1 \
	    || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^compare lef: FAIL, 1 pins differ: core_clk (shapes)' $(GRADE_LEF_CHECK_DIR)/fault_pin.log; then \
	    echo "handoff 2.1: fault pin fails with \"$$(grep -m 1 FAIL $(GRADE_LEF_CHECK_DIR)/fault_pin.log | sed 's/^compare lef: FAIL, //')\", as it must"; \
	else \
	    echo "handoff 2.1: the moved core_clk pin was not caught (exit $$status, see $(GRADE_LEF_CHECK_DIR)/fault_pin.log)"; exit 1; \
	fi
	@awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *LAYER / { layer = $$2 } pin && layer == "M9" && /^ *RECT / && !moved { $$2 += 0.08; $$4 += 0.08; moved = 1 } /^  END VDD$$/ { pin = 0 } { print } END { exit !moved }' \
	    $(GRADE_HANDOFF_DIR)/$(TOP).lef > $(GRADE_LEF_CHECK_DIR)/fault_strap.lef \
	    || { echo "handoff 2.1: the grade's abstract has no M9 shape of VDD to move"; exit 1; }
	@status=0; python3 scripts/compare_lef.py $(GRADE_LEF_CHECK_DIR)/fault_strap.lef $(RELEASE_LEF) > $(GRADE_LEF_CHECK_DIR)/fault_strap.log 2>&1 \
	    || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^compare lef: FAIL, 1 supply pins differ: VDD (shapes)' $(GRADE_LEF_CHECK_DIR)/fault_strap.log; then \
	    echo "handoff 2.1: fault strap fails with \"$$(grep -m 1 FAIL $(GRADE_LEF_CHECK_DIR)/fault_strap.log | sed 's/^compare lef: FAIL, //')\", as it must"; \
	else \
	    echo "handoff 2.1: the moved VDD strap was not caught (exit $$status, see $(GRADE_LEF_CHECK_DIR)/fault_strap.log)"; exit 1; \
	fi
	@if [ -f $(GRADE_HANDOFF_DIR)/views_failed ]; then cat $(GRADE_HANDOFF_DIR)/views_failed; rm -f $(GRADE_HANDOFF_DIR)/views_failed; exit 1; fi

# Rehearsal of a metal-only change on the grade's final layout
# An inverter pair of the nearest spare group goes into a register-file net, and the change is routed, extracted,
# timed and streamed in a folder of its own, then signed off on the checks that a metal-only change can break. The
# grade's final layout is read as it stands and never rebuilt from here, since its own sign-off reads it.
.PHONY: grade-rehearsal grade-rehearsal-signoff grade-rehearsal-fault
REHEARSAL_BUILD := build/shama_pfb_1200_rehearsal
REHEARSAL_STAMPS := $(REHEARSAL_BUILD)/stamps
REHEARSAL_START := $(GRADE_BUILD)/6_final
REHEARSAL_EDITS := eco/spare_rehearsal.tcl
REHEARSAL_CONFIG := signoff/shama_pfb_1200_rehearsal.toml
REHEARSAL_SIGNOFF_DIR := build/signoff/shama_pfb_1200_rehearsal
REHEARSAL_SDC := $(GRADE_TREE)/constraints/func.sdc $(GRADE_TREE)/constraints/shift.sdc

rehearsal_stamp = $(subst $(STAMPS),$(REHEARSAL_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

# The change, routed
$(eval $(call rehearsal_stamp,metal,$(REHEARSAL_START).odb $(REHEARSAL_EDITS) $(FLOW_COMMON) flow/eco_metal.tcl flow/eco_steps.tcl,ROUTE_LAYER_ADJUSTMENTS=$(ROUTE_LAYER_ADJUSTMENTS)))

$(REHEARSAL_BUILD)/6_final.odb: $(REHEARSAL_STAMPS)/metal.sha
	@test -f $(REHEARSAL_START).odb || { echo "rehearsal: no $(REHEARSAL_START).odb, make grade-6_final.gds first"; exit 1; }
	@echo "rehearsal: 6_final.odb from $(REHEARSAL_START).odb and $(REHEARSAL_EDITS), log in $(REHEARSAL_BUILD)/6_final.log"
	@INPUT_DB=$(REHEARSAL_START).odb EDITS=$(REHEARSAL_EDITS) OUTPUT_DB=$@ \
	    $(call place_and_route,flow/eco_metal.tcl) > $(REHEARSAL_BUILD)/6_final.log 2>&1 || { tail -n 20 $(REHEARSAL_BUILD)/6_final.log; exit 1; }
	@grep -E '^(rehearsal:|spare:|edit:|eco metal:|nets to route|DRC violations|antenna violations|wiring faults|rerouted nets|changes:|stage eco_metal)' \
	    $(REHEARSAL_BUILD)/6_final.log

# Netlist, extraction and routed timing, as the release's
$(eval $(call rehearsal_stamp,netlist,$(REHEARSAL_BUILD)/6_final.odb flow/write_netlist.tcl $(FLOW_COMMON),netlist,$(REHEARSAL_BUILD)/6_final.odb))

$(REHEARSAL_BUILD)/6_final.v: $(REHEARSAL_STAMPS)/netlist.sha
	@echo "rehearsal: 6_final.v, log in $(REHEARSAL_BUILD)/6_final_netlist.log"
	@INPUT_DB=$(REHEARSAL_BUILD)/6_final.odb OUTPUT_NETLIST=$@ $(call place_and_route,flow/write_netlist.tcl) \
	    > $(REHEARSAL_BUILD)/6_final_netlist.log 2>&1 || { tail -n 20 $(REHEARSAL_BUILD)/6_final_netlist.log; exit 1; }

$(eval $(call rehearsal_stamp,final_spef,$(REHEARSAL_BUILD)/6_final.def $(REHEARSAL_SDC) flow/extract.tcl flow/routed_timing.tcl $(FLOW_COMMON),extract,$(REHEARSAL_BUILD)/6_final.odb))

$(REHEARSAL_BUILD)/6_final.spef $(REHEARSAL_BUILD)/changed_paths.txt: SDC_FUNC = $(word 1,$(REHEARSAL_SDC))
$(REHEARSAL_BUILD)/6_final.spef $(REHEARSAL_BUILD)/changed_paths.txt: SDC_SHIFT = $(word 2,$(REHEARSAL_SDC))

$(REHEARSAL_BUILD)/6_final.spef: $(REHEARSAL_STAMPS)/final_spef.sha
	$(call extract_def,$(REHEARSAL_BUILD)/6_final.def,$@)
	$(call routed_timing_set,$(REHEARSAL_BUILD)/6_final.odb,$@,$(REHEARSAL_BUILD)/routed_timing)

# Timing of the changed paths, on the grade's final layout and on the rehearsal's, each mode at SS and FF
# $(call changed_paths,DB,SPEF,REPORT_PREFIX) appends the summary lines to $@
define changed_paths
	@for mode in func shift; do for corner in SS FF; do \
	    report=$(3)_$${mode}_$$corner; \
	    MODE=$$mode CORNER=$$corner INPUT_DB=$(1) SPEF=$(2) CHANGES=$(REHEARSAL_BUILD)/6_final_changes.txt REPORT_FILE=$$report.rpt \
	        $(call place_and_route,flow/eco_paths.tcl) > $$report.log 2>&1 || { tail -n 20 $$report.log; exit 1; }; \
	    echo "$(notdir $(3)): $$(tail -n 1 $$report.log)" | tee -a $@.part; \
	done; done
endef

$(eval $(call rehearsal_stamp,changed_paths,$(REHEARSAL_START).odb $(REHEARSAL_START).spef $(REHEARSAL_BUILD)/6_final.spef $(REHEARSAL_BUILD)/6_final_changes.txt $(REHEARSAL_SDC) flow/eco_paths.tcl flow/eco_session.tcl $(FLOW_COMMON),paths,$(REHEARSAL_BUILD)/6_final.spef))

$(REHEARSAL_BUILD)/changed_paths.txt: $(REHEARSAL_STAMPS)/changed_paths.sha
	@rm -f $@.part
	$(call changed_paths,$(REHEARSAL_START).odb,$(REHEARSAL_START).spef,$(REHEARSAL_BUILD)/paths_before)
	$(call changed_paths,$(REHEARSAL_BUILD)/6_final.odb,$(REHEARSAL_BUILD)/6_final.spef,$(REHEARSAL_BUILD)/paths_after)
	@mv $@.part $@

# GDS
$(eval $(call rehearsal_stamp,gds,$(REHEARSAL_BUILD)/6_final.def flow/gds.py,gds,$(REHEARSAL_BUILD)/6_final.odb))

$(REHEARSAL_BUILD)/6_final.gds: $(REHEARSAL_STAMPS)/gds.sha
	@echo "rehearsal: 6_final.gds, log in $(REHEARSAL_BUILD)/6_final_gds.log"
	@DEF=$(REHEARSAL_BUILD)/6_final.def GDS=$@ $(PYTHON_EXE) flow/gds.py > $(REHEARSAL_BUILD)/6_final_gds.log 2>&1 \
	    || { grep -v 'DEF UNITS' $(REHEARSAL_BUILD)/6_final_gds.log | tail -n 20; exit 1; }
	@grep '^gds: ' $(REHEARSAL_BUILD)/6_final_gds.log

grade-rehearsal: $(REHEARSAL_BUILD)/6_final.gds $(REHEARSAL_BUILD)/6_final.v $(REHEARSAL_BUILD)/changed_paths.txt

# Sign-off of the rehearsal on the checks of its frozen base, function, routing and timing
# Its configuration is the grade's with the rehearsal's files and a frozen base. The run's folder is its own,
# since every run empties the folder that it writes.
grade-rehearsal-signoff: SIGNOFF_CONFIG = $(REHEARSAL_CONFIG)
grade-rehearsal-signoff: grade-rehearsal
	@mkdir -p $(dir $(REHEARSAL_SIGNOFF_DIR))
	$(call signoff_run,$(REHEARSAL_SIGNOFF_DIR),--only frozen$(comma)equiv$(comma)routing$(comma)timing)

# The ECO stage must refuse edits that are not metal-only, and edits that leave a net without a load
# The planted edit file makes the rehearsal's change and then resizes or moves the load that it moved, or connects
# one more spare's output to a new net alone. The stage must stop on each with its own message before it routes.
REHEARSAL_FAULTS := resize:cells move:cells open_output:nets
REHEARSAL_FAULT_DIR := $(REHEARSAL_BUILD)/faults

grade-rehearsal-fault:
	@test -f $(REHEARSAL_START).odb || { echo "rehearsal: no $(REHEARSAL_START).odb, make grade-6_final.gds first"; exit 1; }
	@mkdir -p $(REHEARSAL_FAULT_DIR)
	@for case in $(REHEARSAL_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; \
	    rm -f $(REHEARSAL_FAULT_DIR)/$$fault.*; \
	    status=0; \
	    FAULT=$$fault INPUT_DB=$(REHEARSAL_START).odb EDITS=tests/cases/metal_faults.tcl OUTPUT_DB=$(REHEARSAL_FAULT_DIR)/$$fault.odb \
	        $(call place_and_route,flow/eco_metal.tcl) > $(REHEARSAL_FAULT_DIR)/$$fault.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] && [ ! -f $(REHEARSAL_FAULT_DIR)/$$fault.odb ] \
	        && grep -q "eco metal: FAIL, 1 $$item .* after the edits" $(REHEARSAL_FAULT_DIR)/$$fault.log; then \
	        echo "rehearsal: fault $$fault fails with \"$$(grep -m 1 -o 'eco metal: FAIL, .*' $(REHEARSAL_FAULT_DIR)/$$fault.log \
	            | sed 's/^eco metal: FAIL, //')\", as it must"; \
	    else \
	        echo "rehearsal: fault $$fault was not caught (exit $$status, see $(REHEARSAL_FAULT_DIR)/$$fault.log)"; exit 1; \
	    fi; \
	done
