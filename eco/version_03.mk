# Release 2.2: version 0x03 of the 1.2 GHz grade, a metal-only change on release 2.1
# The Makefile does not include this file. Release 2.2 is built at its own commit, and the patch list and flag
# register that it reads are in eco/versions.mk.

.PHONY: v03-tree v03-lint v03-sim v03-latency v03-synth v03-layout v03-signoff-bench v03-signoff-command \
    v03-spare-census v03-base-layers v03-picture v03-paths

V03_DIR := build/grade_1200_v03
V03_TREE := $(V03_DIR)/tree
V03_DESIGN := $(V03_DIR)/design.json
V03_STAMPS := $(V03_DIR)/stamps
V03_BUILD := build/shama_pfb_1200_eco
V03_LAYOUT_STAMPS := $(V03_BUILD)/stamps
V03_CONFIG := signoff/shama_pfb_1200_eco.toml
V03_SIGNOFF_DIR := build/signoff/shama_pfb_1200_eco
V03_START := $(GRADE_BUILD)/6_final
V03_EDITS := eco/version_03/netlist.tcl
V03_PICTURE := doc/images/shama_pfb_1200_eco_spares.png

# The spare flop that holds the input gap flag, named so in the layout and in the synthesized netlist
V03_FLAG_SPARE := spare_g57_flop_0

# Taken once the tree is there
V03_RTL_FILES = $(sort $(wildcard $(V03_TREE)/rtl/*.v))

v03_stamp = $(subst $(STAMPS),$(V03_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))
v03_layout_stamp = $(subst $(STAMPS),$(V03_LAYOUT_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

# Source tree of version 0x03
# The grade's tree gets the model, bench and RTL patches of version 0x03, each applied exactly where it was made.
$(eval $(call v03_stamp,v03_tree,$(GRADE_STAMPS)/grade_tree.sha $(V03_PATCHES) eco/tree_design.py grade_1200/grade_design.py,$(GRADE_PERIOD_NS),$(GRADE_DESIGN)))

v03-tree: $(V03_DESIGN)

$(V03_DESIGN): $(V03_STAMPS)/v03_tree.sha
	@rm -rf $(V03_TREE) $@
	@mkdir -p $(V03_TREE)
	@cp -r $(GRADE_TREE)/. $(V03_TREE)/
	$(call apply_patches,v03 tree,$(V03_TREE),$(V03_PATCHES),grade's version 0x02 sources)
	@python3 grade_1200/grade_design.py $(V03_TREE) $(GRADE_PERIOD_NS) $@

# Lint of the version 0x03 RTL
v03-lint: v03-tree
	@echo "v03 lint: $(V03_TREE)/rtl"
	@$(MAKE) --no-print-directory lint RTL_FILES="$(V03_RTL_FILES)" LINT_DIR=$(V03_DIR)/lint STAMPS=$(V03_STAMPS)

# Latency test of the version 0x03 RTL
V03_LATENCY_DIR := $(V03_DIR)/latency

v03-latency: v03-tree
	$(call tree_latency,v03,$(V03_TREE),$(V03_LATENCY_DIR),$(V03_STAMPS))

# Lock, design description and bench of version 0x03's configuration, for CI
V03_BENCH_DIR := $(V03_DIR)/signoff_bench

v03-signoff-bench: SIGNOFF_CONFIG = $(V03_CONFIG)
v03-signoff-bench: v03-tree
	$(call signoff_run,$(V03_BENCH_DIR),--only lock$(comma)design$(comma)bench)

# Synthesis of the version 0x03 tree with the grade's script and settings
# The flag's register then takes the name of the spare flop that holds it in the layout, and every other
# register the name that the grade's synthesis gave it, so that equivalence pairs them.
V03_SYNTH_DIR := $(V03_DIR)/synth
V03_SYNTH_NETLIST := $(V03_SYNTH_DIR)/$(TOP).v
V03_RENAMED := $(V03_BUILD)/synth_renamed.v
$(eval $(call v03_stamp,v03_synth,$(V03_STAMPS)/v03_tree.sha tools/synth.tcl tools/tools.mk,TAPS=$(TAPS) BRANCH_VT=$(BRANCH_VT),$(V03_DESIGN)))

v03-synth: $(V03_RENAMED)

$(V03_SYNTH_NETLIST): $(V03_STAMPS)/v03_synth.sha
	@mkdir -p $(V03_SYNTH_DIR)
	@for part in branch top join; do \
	    echo "v03 synth: $$part, log in $(V03_SYNTH_DIR)/$$part.log"; \
	    $(call synthesize_tree,$$part,$(V03_TREE),$(V03_SYNTH_DIR)) > $(V03_SYNTH_DIR)/$$part.log 2>&1 \
	        || { tail -n 20 $(V03_SYNTH_DIR)/$$part.log; exit 1; }; \
	done
	@cat $(V03_SYNTH_DIR)/census.txt

$(eval $(call v03_layout_stamp,renamed,$(V03_SYNTH_NETLIST) scripts/eco_cone.py,$(V03_FLAG_REGISTER)=$(V03_FLAG_SPARE),$(V03_SYNTH_NETLIST) grade-synth))

$(V03_RENAMED): $(V03_LAYOUT_STAMPS)/renamed.sha
	@mkdir -p $(@D)
	@test "$$(grep -c '^ *[A-Za-z0-9_]* \\$(V03_FLAG_REGISTER)\$$_DFF_P_ ' $(V03_SYNTH_NETLIST))" = 1 \
	    || { echo "v03: no single register $(V03_FLAG_REGISTER) in $(V03_SYNTH_NETLIST)"; exit 1; }
	@sed 's/ \\$(V03_FLAG_REGISTER)\$$_DFF_P_ / $(V03_FLAG_SPARE) /' $(V03_SYNTH_NETLIST) > $@.part
	@echo "v03: register $(V03_FLAG_REGISTER) named $(V03_FLAG_SPARE), as the spare that holds it"
	@python3 scripts/eco_cone.py rename --before $(GRADE_BUILD)/synth/$(TOP).v --after $@.part --output $@
	@rm -f $@.part

# The change, on release 2.1's routed database
# Release 2.1 is brought up to date first, and its database is read as it stands.
$(eval $(call v03_layout_stamp,metal,$(V03_START).odb $(V03_EDITS) $(FLOW_COMMON) flow/eco_metal.tcl flow/eco_steps.tcl,FLAG_SPARE=$(V03_FLAG_SPARE) ROUTE_LAYER_ADJUSTMENTS=$(ROUTE_LAYER_ADJUSTMENTS),grade-6_final.gds grade-6_final.spef))

$(V03_BUILD)/6_final.odb: $(V03_LAYOUT_STAMPS)/metal.sha
	@echo "v03: 6_final.odb from $(V03_START).odb and $(V03_EDITS), log in $(V03_BUILD)/6_final.log"
	@FLAG_SPARE=$(V03_FLAG_SPARE) INPUT_DB=$(V03_START).odb EDITS=$(V03_EDITS) OUTPUT_DB=$@ \
	    $(call place_and_route,flow/eco_metal.tcl) > $(V03_BUILD)/6_final.log 2>&1 || { tail -n 20 $(V03_BUILD)/6_final.log; exit 1; }
	@grep -E '^(version 0x03:|spare:|eco metal:|nets to route|DRC violations|antenna violations|wiring faults|rerouted nets|changes:|stage eco_metal)' \
	    $(V03_BUILD)/6_final.log

$(V03_BUILD)/6_final.def: $(V03_BUILD)/6_final.odb

# Netlist, chains, extraction and routed timing, as the release's
$(eval $(call v03_layout_stamp,netlist,$(V03_BUILD)/6_final.odb flow/write_netlist.tcl scripts/scan_report.tcl $(FLOW_COMMON),netlist,$(V03_BUILD)/6_final.odb))

$(V03_BUILD)/6_final.v: $(V03_LAYOUT_STAMPS)/netlist.sha
	@echo "v03: 6_final.v, log in $(V03_BUILD)/6_final_netlist.log"
	@INPUT_DB=$(V03_BUILD)/6_final.odb OUTPUT_NETLIST=$@ $(call place_and_route,flow/write_netlist.tcl) \
	    > $(V03_BUILD)/6_final_netlist.log 2>&1 || { tail -n 20 $(V03_BUILD)/6_final_netlist.log; exit 1; }

# The chains as the change left them, which the scan shift and the hand-off read
$(V03_BUILD)/scan_chains.txt: $(V03_BUILD)/6_final.v
	@echo "v03: scan_chains.txt, log in $(V03_BUILD)/scan_report.log"
	@INPUT_DB=$(V03_BUILD)/6_final.odb SCAN_REPORT=$@ $(call place_and_route,scripts/scan_report.tcl) \
	    > $(V03_BUILD)/scan_report.log 2>&1 || { tail -n 20 $(V03_BUILD)/scan_report.log; exit 1; }
	@grep -E '^[0-9]+ chains of' $@

$(V03_BUILD)/scan_chains_order.txt: $(V03_BUILD)/scan_chains.txt

$(eval $(call v03_layout_stamp,final_spef,$(V03_BUILD)/6_final.def $(GRADE_TREE)/constraints/func.sdc $(GRADE_TREE)/constraints/shift.sdc flow/extract.tcl flow/routed_timing.tcl $(FLOW_COMMON),extract,$(V03_BUILD)/6_final.odb))

$(V03_BUILD)/6_final.spef: SDC_FUNC = $(GRADE_TREE)/constraints/func.sdc
$(V03_BUILD)/6_final.spef: SDC_SHIFT = $(GRADE_TREE)/constraints/shift.sdc

$(V03_BUILD)/6_final.spef: $(V03_LAYOUT_STAMPS)/final_spef.sha
	$(call extract_def,$(V03_BUILD)/6_final.def,$@)
	$(call routed_timing_set,$(V03_BUILD)/6_final.odb,$@,$(V03_BUILD)/routed_timing)

# GDS
$(eval $(call v03_layout_stamp,gds,$(V03_BUILD)/6_final.def flow/gds.py,gds,$(V03_BUILD)/6_final.odb))

$(V03_BUILD)/6_final.gds: $(V03_LAYOUT_STAMPS)/gds.sha
	@echo "v03: 6_final.gds, log in $(V03_BUILD)/6_final_gds.log"
	@DEF=$(V03_BUILD)/6_final.def GDS=$@ $(PYTHON_EXE) flow/gds.py > $(V03_BUILD)/6_final_gds.log 2>&1 \
	    || { grep -v 'DEF UNITS' $(V03_BUILD)/6_final_gds.log | tail -n 20; exit 1; }
	@grep '^gds: ' $(V03_BUILD)/6_final_gds.log

V03_LAYOUT := $(addprefix $(V03_BUILD)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds scan_chains.txt \
    scan_chains_order.txt)

v03-layout: $(V03_LAYOUT) $(V03_RENAMED)

# Endpoints fed by the change's taps, before and after it, each mode at SS and FF
V03_PATHS_DIR := $(V03_BUILD)/touched_paths
V03_PATHS := $(V03_PATHS_DIR)/touched_paths.txt
V03_PATH_RUNS := func_SS func_FF shift_SS shift_FF
V03_SDC := $(GRADE_TREE)/constraints/func.sdc $(GRADE_TREE)/constraints/shift.sdc
$(eval $(call v03_layout_stamp,paths,$(V03_START).odb $(V03_START).spef $(V03_BUILD)/6_final.spef $(V03_BUILD)/6_final_changes.txt $(V03_SDC) scripts/touched_paths.tcl flow/eco_session.tcl scripts/touched_table.py $(FLOW_COMMON),paths,$(V03_BUILD)/6_final.spef))

v03-paths: $(V03_PATHS)

$(V03_PATHS): SDC_FUNC = $(word 1,$(V03_SDC))
$(V03_PATHS): SDC_SHIFT = $(word 2,$(V03_SDC))

$(V03_PATHS): $(V03_LAYOUT_STAMPS)/paths.sha
	@mkdir -p $(V03_PATHS_DIR)
	@for run in $(V03_PATH_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    for side in before after; do \
	        if [ $$side = before ]; then db=$(V03_START).odb; else db=$(V03_BUILD)/6_final.odb; fi; \
	        MODE=$$mode CORNER=$$corner INPUT_DB=$$db SPEF=$${db%.odb}.spef CHANGES=$(V03_BUILD)/6_final_changes.txt \
	            REPORT_FILE=$(V03_PATHS_DIR)/$${side}_$$run.txt $(call place_and_route,scripts/touched_paths.tcl) \
	            > $(V03_PATHS_DIR)/$${side}_$$run.log 2>&1 || { tail -n 20 $(V03_PATHS_DIR)/$${side}_$$run.log; exit 1; }; \
	        echo "v03 $$side: $$(tail -n 1 $(V03_PATHS_DIR)/$${side}_$$run.log)"; \
	    done; \
	done
	@python3 scripts/touched_table.py $(foreach run,$(V03_PATH_RUNS),--label $(run) --before $(V03_PATHS_DIR)/before_$(run).txt \
	    --after $(V03_PATHS_DIR)/after_$(run).txt) --output $@

# Picture of the spares in use and the wires of the nets that the change named
v03-picture: $(V03_BUILD)/6_final.gds
	@$(PYTHON_EXE) scripts/metal_picture.py --def $(V03_BUILD)/6_final.def --changes $(V03_BUILD)/6_final_changes.txt \
	    --lef $(ECO_PICTURE_LEF) --output $(V03_PICTURE)

# Bounds of the change in its configuration
# The goals must be the bounds that the edits give, and a copy of the configuration with nets_rerouted one higher
# must fail.
.PHONY: v03-bounds
V03_BOUNDS_DIR := $(V03_BUILD)/bounds

v03-bounds: $(V03_BUILD)/6_final.odb
	@python3 scripts/metal_bounds.py --changes $(V03_BUILD)/6_final_changes.txt --config $(V03_CONFIG)
	@mkdir -p $(V03_BOUNDS_DIR)
	@awk '/^figure = "nets_rerouted"$$/ { found = 1 } found && /^max = / { $$3 = $$3 + 1; found = 0 } { print }' $(V03_CONFIG) \
	    > $(V03_BOUNDS_DIR)/config.toml
	@status=0; python3 scripts/metal_bounds.py --changes $(V03_BUILD)/6_final_changes.txt --config $(V03_BOUNDS_DIR)/config.toml \
	    > $(V03_BOUNDS_DIR)/fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^metal bounds: FAIL, nets_rerouted must be at most' $(V03_BOUNDS_DIR)/fault.log; then \
	    echo "v03 bounds: fault nets_rerouted fails with \"$$(grep -m 1 FAIL $(V03_BOUNDS_DIR)/fault.log | sed 's/^metal bounds: FAIL, //')\", as it must"; \
	else \
	    echo "v03 bounds: the raised bound was not caught (exit $$status, see $(V03_BOUNDS_DIR)/fault.log)"; exit 1; \
	fi

# Own checks of release 2.2, on the version 0x03 RTL and on the change's final layout
OWN_CHECKS_V03 := v03-latency v03-clock-report-final v03-scan-shift v03-reset-x v03-vt-census v03-spare-census \
    v03-base-layers v03-bounds

# Own checks of the final layout, as release 2.1's, in the change's folder
# The inner make takes the change's layout as made (-o) and never runs a layout rule on it.
on_v03_layout = $(GRADE_MAKE) $(addprefix -o ,$(V03_LAYOUT)) FINAL=$(V03_BUILD) $(2) $(1)

.PHONY: v03-clock-report-final v03-scan-shift v03-reset-x v03-vt-census

v03-clock-report-final v03-scan-shift v03-reset-x v03-vt-census: $(V03_LAYOUT)
	@+$(call on_v03_layout,$(@:v03-%=%),)

# Sign-off of release 2.2, in a folder of its own
v03-signoff-command: SIGNOFF_CONFIG = $(V03_CONFIG)
v03-signoff-command: $(V03_LAYOUT) $(V03_RENAMED) $(V03_DESIGN)
	@mkdir -p $(dir $(V03_SIGNOFF_DIR))
	$(call signoff_run,$(V03_SIGNOFF_DIR),$(SIGNOFF_OPTIONS))

# Hand-off views of release 2.2, checked against its own sign-off run
# A metal-only change keeps the abstract, so 2.2's LEF must equal 2.1's byte for byte, and so 1.0's pins and
# supply pins as compare_lef.py reads them. The abstract is compared even when the views fail their check, and
# the step then fails at its end.
.PHONY: handoff-2.2
V03_HANDOFF_DIR := $(V03_BUILD)/handoff

handoff-2.2: $(V03_LAYOUT)
	@echo "handoff 2.2: views of $(V03_BUILD), checked against $(V03_SIGNOFF_DIR)/report.json"
	@rm -f $(V03_HANDOFF_DIR)/views_failed
	@+$(call on_v03_layout,handoff-views,FINAL_SIGNOFF_DIR=$(V03_SIGNOFF_DIR)) \
	    || { mkdir -p $(V03_HANDOFF_DIR); echo "handoff 2.2: the views fail their check, so this step fails after the abstract's comparison" \
	        > $(V03_HANDOFF_DIR)/views_failed; }
	@test -f $(GRADE_HANDOFF_DIR)/$(TOP).lef || { echo "handoff 2.2: no $(GRADE_HANDOFF_DIR)/$(TOP).lef, make handoff-2.1 first"; exit 1; }
	@test -f $(V03_HANDOFF_DIR)/$(TOP).lef || { echo "handoff 2.2: no abstract of release 2.2"; exit 1; }
	@cmp $(V03_HANDOFF_DIR)/$(TOP).lef $(GRADE_HANDOFF_DIR)/$(TOP).lef \
	    && echo "handoff 2.2: the abstract equals release 2.1's byte for byte" \
	    || { echo "handoff 2.2: the abstract differs from release 2.1's"; exit 1; }
	@mkdir -p $(V03_HANDOFF_DIR)/check/lef_1.0
	@python3 scripts/compare_lef.py $(V03_HANDOFF_DIR)/$(TOP).lef $(RELEASE_LEF) > $(V03_HANDOFF_DIR)/check/lef_1.0/compare.log 2>&1 \
	    || { cat $(V03_HANDOFF_DIR)/check/lef_1.0/compare.log; exit 1; }
	@cat $(V03_HANDOFF_DIR)/check/lef_1.0/compare.log
	@if [ -f $(V03_HANDOFF_DIR)/views_failed ]; then cat $(V03_HANDOFF_DIR)/views_failed; rm -f $(V03_HANDOFF_DIR)/views_failed; exit 1; fi

# Spare census of release 2.2
# Spares in use are allowed here and listed apart from the intact ones, each kind counted. An intact spare keeps
# every check of release 2.1's census, and the reach of the intact spares is reported, since a metal-only change
# cannot restore it. Two planted faults must each fail their item: the loads of a spare in use taken off its
# output, and an intact spare's input taken off its tie net.
V03_CENSUS_DIR := $(V03_BUILD)/spare_census
V03_SPARE_FAULTS := output_unloaded:in_use input_floating:inputs

v03-spare-census: $(V03_BUILD)/6_final.odb
	$(call spare_census,$(V03_BUILD)/6_final.odb,$(V03_CENSUS_DIR),6_final,$(V03_SPARE_FAULTS),SPARES_IN_USE=allowed)

# Base masks of release 2.2
# Every layer below M1 (the cell layers through V0) must equal release 2.1's, and the metal and via layers that
# differ are named. Two planted faults must each fail: a gate shape added to a copy of 2.2's GDS, and a spare
# cell moved by one site.
V03_BASE_DIR := $(V03_BUILD)/base_layers
V03_GDS_FAULTS := poly_shape:'Gate 7/0 differs' cell_moved:'BOUNDARY 100/0'

v03-base-layers: $(V03_BUILD)/6_final.gds
	@mkdir -p $(V03_BASE_DIR)
	@echo "v03 base layers: $(V03_BUILD)/6_final.gds against $(V03_START).gds, log in $(V03_BASE_DIR)/compare.log"
	@status=0; $(PYTHON_EXE) scripts/compare_base_layers.py --before $(V03_START).gds --after $(V03_BUILD)/6_final.gds \
	    --threads $(PNR_THREADS) > $(V03_BASE_DIR)/compare.log 2>&1 || status=$$?; \
	grep -E '^compare base layers: (PASS|FAIL)|differ' $(V03_BASE_DIR)/compare.log | tail -n 12; \
	test $$status -eq 0
	@for case in $(V03_GDS_FAULTS); do \
	    fault=$${case%%:*}; words=$${case#*:}; status=0; \
	    $(PYTHON_EXE) tests/cases/gds_faults.py --input $(V03_BUILD)/6_final.gds --output $(V03_BASE_DIR)/fault_$$fault.gds \
	        --fault $$fault > $(V03_BASE_DIR)/fault_$$fault.log 2>&1 || { tail -n 20 $(V03_BASE_DIR)/fault_$$fault.log; exit 1; }; \
	    $(PYTHON_EXE) scripts/compare_base_layers.py --before $(V03_START).gds --after $(V03_BASE_DIR)/fault_$$fault.gds \
	        --threads $(PNR_THREADS) >> $(V03_BASE_DIR)/fault_$$fault.log 2>&1 || status=$$?; \
	    rm -f $(V03_BASE_DIR)/fault_$$fault.gds; \
	    if [ $$status -ne 0 ] && grep '^compare base layers: FAIL' $(V03_BASE_DIR)/fault_$$fault.log | grep -q "$$words"; then \
	        echo "v03 base layers: fault $$fault fails with \"$$(grep -m 1 '^compare base layers: FAIL' $(V03_BASE_DIR)/fault_$$fault.log \
	            | sed 's/^compare base layers: FAIL, //' | cut -c1-120)\", as it must"; \
	    else \
	        echo "v03 base layers: fault $$fault was not caught (exit $$status, see $(V03_BASE_DIR)/fault_$$fault.log)"; exit 1; \
	    fi; \
	done
