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

# Latency test of the grade's RTL
GRADE_LATENCY_DIR := $(GRADE_DIR)/latency

grade-latency: $(GRADE_DESIGN)
	@mkdir -p $(GRADE_LATENCY_DIR)
	@sed -E 's|^([A-Za-z_./0-9-]+\.s?v)$$|$(GRADE_TREE)/\1|' $(GRADE_TREE)/tests/latency.f > $(GRADE_LATENCY_DIR)/latency.f
	@echo "grade latency: $(GRADE_LATENCY_DIR)/latency.f"
	@$(MAKE) --no-print-directory latency LATENCY_LIST=$(GRADE_LATENCY_DIR)/latency.f LATENCY_DIR=$(GRADE_LATENCY_DIR) \
	    STAMPS=$(GRADE_STAMPS)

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
# Two planted faults on a copy of the same layout must then each fail their item: the group nearest the middle of
# the core's south edge removed, which leaves the cells below it beyond the reach, and one spare input taken off its
# tie net.
.PHONY: grade-spare-census grade-spare-census-final
GRADE_SPARE_CENSUS_DIR := $(GRADE_DIR)/spare_census
GRADE_SPARE_FAULTS := group_removed:reach input_floating:inputs

# $(call grade_spare_census,STAGE) checks $(GRADE_BUILD)/STAGE.odb
define grade_spare_census
	@mkdir -p $(GRADE_SPARE_CENSUS_DIR)
	@rm -f $(GRADE_SPARE_CENSUS_DIR)/$(1).* $(GRADE_SPARE_CENSUS_DIR)/$(1)_*
	@echo "grade spare census: $(1).odb, report in $(GRADE_SPARE_CENSUS_DIR)/$(1).txt"
	@status=0; \
	INPUT_DB=$(GRADE_BUILD)/$(1).odb REPORT_FILE=$(GRADE_SPARE_CENSUS_DIR)/$(1).txt \
	    $(call place_and_route,scripts/spare_census.tcl) > $(GRADE_SPARE_CENSUS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL)  |^spare census' $(GRADE_SPARE_CENSUS_DIR)/$(1).log || tail -n 20 $(GRADE_SPARE_CENSUS_DIR)/$(1).log; \
	test $$status -eq 0
	@for case in $(GRADE_SPARE_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; \
	    FAULT=$$fault INPUT_DB=$(GRADE_BUILD)/$(1).odb OUTPUT_DB=$(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.odb \
	        $(call place_and_route,tests/cases/spare_faults.tcl) > $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.log 2>&1 \
	        || { tail -n 20 $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.log; exit 1; }; \
	    status=0; \
	    INPUT_DB=$(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.odb REPORT_FILE=$(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.txt \
	        $(call place_and_route,scripts/spare_census.tcl) > $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.check.log 2>&1 || status=$$?; \
	    rm -f $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.odb; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL  $$item:" $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.check.log \
	        && grep -q '^spare census: FAIL' $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.check.log; then \
	        echo "grade spare census: fault $$fault fails with $$(sed -n 's/^spare census: FAIL, .*failing: //p' $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.check.log), as it must"; \
	    else \
	        echo "grade spare census: fault $$fault was not caught by item $$item (exit $$status, see $(GRADE_SPARE_CENSUS_DIR)/$(1)_$$fault.check.log)"; \
	        exit 1; \
	    fi; \
	done
endef

grade-spare-census: grade-place
	$(call grade_spare_census,3_place)

grade-spare-census-final: grade-finish
	$(call grade_spare_census,6_final)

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
