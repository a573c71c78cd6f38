# Release 1.1: version 0x02 layout ECO on the release 1.0 database
# The Makefile does not include this file. Release 1.1 is built at its own commit, whose Makefile also holds the
# release's own checks and hand-off on this layout.

.PHONY: eco-synth eco-cone eco-bounds eco-patch eco-repair eco-finish eco-gds eco-layout

ECO_REAL_BUILD := $(shell mkdir -p $(ECO_BUILD) && realpath $(ECO_BUILD))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_START_DB := $(BUILD)/6_final.odb
ECO_START_NETLIST := $(BUILD)/6_final.v
ECO_CONFIG := signoff/shama_pfb_eco.toml

# New cells and nets take this prefix, so that the repair can tell them from the release's
ECO_PREFIX := eco_1_1_

# Synthesis of the patched tree with the release's script and settings
$(eval $(call stamp,eco_synth,$(STAMPS)/eco_tree.sha $(SDC_FUNC) $(SDC_BRANCH) tools/synth.tcl tools/tools.mk,TAPS=$(TAPS) BRANCH_VT=$(BRANCH_VT),$(ECO_DESIGN)))

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	@for part in branch top join; do \
	    echo "eco synth: $$part, log in $(ECO_SYNTH_DIR)/$$part.log"; \
	    $(call synthesize_tree,$$part,$(ECO_TREE),$(ECO_SYNTH_DIR)) > $(ECO_SYNTH_DIR)/$$part.log 2>&1 \
	        || { tail -n 20 $(ECO_SYNTH_DIR)/$$part.log; exit 1; }; \
	done
	@cat $(ECO_SYNTH_DIR)/census.txt $(ECO_SYNTH_DIR)/slack.txt

# Changed registers and their cones
# The new netlist's registers take the release's names, since synthesis names each after the kind of flop that
# it inferred. The equivalence checker then names every register and clock gate whose next state or enable
# differs, and the cone script walks each one's fan-in in the new netlist back to nets that the release's
# layout already has. A net found by simulation alone may differ where the patterns never went, so the same
# edits are made to the release's netlist and proved against the new one, register by register. A register
# that the proof refuses reuses only nets with the same gates below in the next round, and a third refused
# round stops the build.
ECO_RENAMED := $(ECO_BUILD)/synth_renamed.v
ECO_CHANGED := $(ECO_BUILD)/changed.txt
ECO_UNPROVEN := $(ECO_BUILD)/unproven.txt
ECO_EDITS := $(ECO_BUILD)/edits.tcl
ECO_CONE := $(ECO_BUILD)/cone.txt
ECO_PATCHED_SYNTH := $(ECO_BUILD)/synth_patched.v

# The counter's cone is copied whole. It runs on core_clk, and with the release's carry gates reused, which
# the repair may not resize, it stayed 273 ps short after the repair (runs/eco_1_1.rst).
ECO_COPY_WHOLE := u_core_control.realign_count* u_core_control.u_realign_gate.*
ECO_CONE_INPUTS := $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) scripts/eco_cone.py tools/eco_changed.py \
    $(EQUIV_ECO_JOB) tools/tools.mk
$(eval $(call stamp,eco_cone,$(ECO_CONE_INPUTS),$(ECO_PREFIX) $(ECO_COPY_WHOLE),$(ECO_SYNTH_NETLIST) $(ECO_START_DB)))

eco-cone: $(ECO_EDITS)

$(ECO_EDITS): $(STAMPS)/eco_cone.sha
	@python3 scripts/eco_cone.py rename --before $(SYNTH_NETLIST) --after $(ECO_SYNTH_NETLIST) --output $(ECO_RENAMED)
	@$(call compare_netlists,$(ECO_REAL_BUILD)/compare,$(SYNTH_NETLIST),$(ECO_RENAMED),$(ECO_CHANGED))
	@echo "# Registers whose cones reuse only nets with the same gates below" > $(ECO_UNPROVEN)
	@for round in 1 2 3; do \
	    python3 scripts/eco_cone.py cone --before $(SYNTH_NETLIST) --after $(ECO_RENAMED) --changed $(ECO_CHANGED) \
	        --unproven $(ECO_UNPROVEN) --layout-netlist $(ECO_START_NETLIST) --liberty $(KIT_LIBERTY) --prefix $(ECO_PREFIX) \
	        --copy-whole $(foreach pattern,$(ECO_COPY_WHOLE),'$(pattern)') --patch $@.part --report $(ECO_CONE) \
	        --synth-out $(ECO_PATCHED_SYNTH) | grep -v '^eco cone: changed pin' || exit 1; \
	    $(call compare_netlists,$(ECO_REAL_BUILD)/prove,$(ECO_PATCHED_SYNTH),$(ECO_RENAMED),$(ECO_BUILD)/refused.txt,--allow-equal) \
	        || exit 1; \
	    if ! grep -qv '^#' $(ECO_BUILD)/refused.txt; then \
	        echo "eco cone: round $$round, the edited release netlist equals the new one, register by register"; \
	        echo "proof rounds $$round" >> $(ECO_CONE); \
	        mv $@.part $@; exit 0; \
	    fi; \
	    echo "eco cone: round $$round, the proof refused $$(grep -cv '^#' $(ECO_BUILD)/refused.txt) registers"; \
	    grep -v '^#' $(ECO_BUILD)/refused.txt >> $(ECO_UNPROVEN); \
	done; \
	echo "eco cone: FAIL, no round gave edits that the proof accepts"; exit 1

# Patch: the new cones go in, the dead gates come out, the new cells take free sites and the changed nets
# are routed
ECO_PATCH_INPUTS := $(ECO_START_DB) $(ECO_EDITS) $(FLOW_COMMON) flow/eco_function.tcl flow/eco_steps.tcl
$(eval $(call stamp,eco_patch,$(ECO_PATCH_INPUTS),ROUTE_LAYER_ADJUSTMENTS=$(ROUTE_LAYER_ADJUSTMENTS),$(ECO_EDITS)))

eco-patch: $(ECO_BUILD)/1_patch.odb

$(ECO_BUILD)/1_patch.odb: $(STAMPS)/eco_patch.sha
	@echo "eco patch: 1_patch.odb, log in $(ECO_BUILD)/1_patch.log"
	@INPUT_DB=$(ECO_START_DB) OUTPUT_DB=$@ EDITS=$(ECO_EDITS) CHANGES=$(ECO_BUILD)/1_patch_changes.txt \
	    $(call place_and_route,flow/eco_function.tcl) > $(ECO_BUILD)/1_patch.log 2>&1 || { tail -n 20 $(ECO_BUILD)/1_patch.log; exit 1; }
	@grep -E '^(fill cells|edits:|sweep:|nets to route|changes:|DRC violations|antenna violations|wiring faults|stage eco_function)|DPL-9537' \
	    $(ECO_BUILD)/1_patch.log

$(eval $(call stamp,eco_patch_spef,$(ECO_BUILD)/1_patch.def $(SDC_FUNC) $(SDC_SHIFT) flow/extract.tcl flow/routed_timing.tcl $(FLOW_COMMON),extract,$(ECO_BUILD)/1_patch.odb))

$(ECO_BUILD)/1_patch.spef: $(STAMPS)/eco_patch_spef.sha
	$(call extract_def,$(ECO_BUILD)/1_patch.def,$@)
	$(call routed_timing_set,$(ECO_BUILD)/1_patch.odb,$@,$(ECO_BUILD)/1_patch_timing)

# Repair of what the patch broke
# Only the ECO's cells may change, and new buffers go on their nets. Setup keeps the 6 ps that the release's Vt
# recovery left on its worst path, and hold the release's ECO margin.
ECO_FUNCTION_SETUP_MARGIN ?= 6
ECO_FUNCTION_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
ECO_REPAIR_INPUTS := $(ECO_BUILD)/1_patch.odb $(ECO_BUILD)/1_patch.spef $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) \
    flow/eco_repair.tcl flow/eco_steps.tcl
$(eval $(call stamp,eco_repair,$(ECO_REPAIR_INPUTS),SETUP=$(ECO_FUNCTION_SETUP_MARGIN) HOLD=$(ECO_FUNCTION_HOLD_MARGIN) $(ECO_PREFIX),$(ECO_BUILD)/1_patch.spef))

eco-repair: $(ECO_BUILD)/2_repair.odb

$(ECO_BUILD)/2_repair.odb: $(STAMPS)/eco_repair.sha
	@echo "eco repair: 2_repair.odb, log in $(ECO_BUILD)/2_repair.log"
	@INPUT_DB=$(ECO_BUILD)/1_patch.odb SPEF=$(ECO_BUILD)/1_patch.spef OUTPUT_DB=$@ ECO_PREFIX=$(ECO_PREFIX) \
	    ECO_SETUP_MARGIN=$(ECO_FUNCTION_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN) \
	    $(call place_and_route,flow/eco_repair.tcl) > $(ECO_BUILD)/2_repair.log 2>&1 || { tail -n 20 $(ECO_BUILD)/2_repair.log; exit 1; }
	@grep -E '^(before|repair:|after repair|DRC violations|antenna violations|wiring faults|stage eco_repair)' $(ECO_BUILD)/2_repair.log

# Fill, the final database and its netlist, by the release's finish stage
$(eval $(call stamp,eco_finish,$(ECO_BUILD)/2_repair.odb $(FLOW_COMMON) flow/finish.tcl,finish,$(ECO_BUILD)/2_repair.odb))

eco-finish: $(ECO_BUILD)/6_final.spef

$(ECO_BUILD)/6_final.odb: $(STAMPS)/eco_finish.sha
	@echo "eco finish: 6_final.odb, 6_final.def, 6_final.v, log in $(ECO_BUILD)/6_final.log"
	@INPUT_DB=$(ECO_BUILD)/2_repair.odb OUTPUT_DB=$@ \
	    $(call place_and_route,flow/finish.tcl) > $(ECO_BUILD)/6_final.log 2>&1 || { tail -n 20 $(ECO_BUILD)/6_final.log; exit 1; }
	@grep -E '^(stage |every row|DRC violations|[A-Za-z0-9]+ cells: )' $(ECO_BUILD)/6_final.log

$(eval $(call stamp,eco_final_spef,$(ECO_BUILD)/6_final.def $(SDC_FUNC) $(SDC_SHIFT) flow/extract.tcl flow/routed_timing.tcl $(FLOW_COMMON),extract,$(ECO_BUILD)/6_final.odb))

$(ECO_BUILD)/6_final.spef: $(STAMPS)/eco_final_spef.sha
	$(call extract_def,$(ECO_BUILD)/6_final.def,$@)
	$(call routed_timing_set,$(ECO_BUILD)/6_final.odb,$@,$(ECO_BUILD)/routed_timing)

# GDS, the scan chain reports, which the ECO leaves as they were, and a picture of the ECO's cells
ECO_PICTURE := doc/images/shama_pfb_eco_cells.png
ECO_PICTURE_LEF := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
$(eval $(call stamp,eco_gds,$(ECO_BUILD)/6_final.def $(BUILD)/6_final.def flow/gds.py scripts/eco_picture.py,gds,$(ECO_BUILD)/6_final.odb))

eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(STAMPS)/eco_gds.sha $(ECO_BUILD)/6_final.spef
	@echo "eco gds: 6_final.gds, log in $(ECO_BUILD)/6_final_gds.log"
	@DEF=$(ECO_BUILD)/6_final.def GDS=$@ $(PYTHON_EXE) flow/gds.py > $(ECO_BUILD)/6_final_gds.log 2>&1 \
	    || { grep -v 'DEF UNITS' $(ECO_BUILD)/6_final_gds.log | tail -n 20; exit 1; }
	@grep '^gds: ' $(ECO_BUILD)/6_final_gds.log
	@cp $(SCAN_CHAIN_REPORT) $(ECO_BUILD)/scan_chains.txt
	@cp $(SCAN_CHAIN_ORDER) $(ECO_BUILD)/scan_chains_order.txt
	@$(PYTHON_EXE) scripts/eco_picture.py --before $(BUILD)/6_final.def --after $(ECO_BUILD)/6_final.def \
	    --changes $(ECO_BUILD)/1_patch_changes.txt --lef $(ECO_PICTURE_LEF) --prefix $(ECO_PREFIX) --output $(ECO_PICTURE)

eco-layout: $(ECO_BUILD)/6_final.gds

# Bounds of the changes
# The goals in the ECO's configuration must be the bounds that the synthesized cone gives. A copy of the
# configuration with cells_added one lower must fail.
eco-bounds: $(ECO_EDITS)
	@python3 scripts/eco_bounds.py --cone $(ECO_CONE) --config $(ECO_CONFIG)
	@mkdir -p $(ECO_BUILD)/bounds_fault
	@awk '/^figure = "cells_added"/ { found = 1 } found && /^max = / { $$3 = $$3 - 1; found = 0 } { print }' \
	    $(ECO_CONFIG) > $(ECO_BUILD)/bounds_fault/config.toml
	@status=0; python3 scripts/eco_bounds.py --cone $(ECO_CONE) --config $(ECO_BUILD)/bounds_fault/config.toml \
	    > $(ECO_BUILD)/bounds_fault/check.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^eco bounds: FAIL, cells_added must be at most' $(ECO_BUILD)/bounds_fault/check.log; then \
	    echo "eco bounds: fault fails with \"$$(grep -m 1 'FAIL, cells_added' $(ECO_BUILD)/bounds_fault/check.log | sed 's/^eco bounds: FAIL, //')\", as it must"; \
	else \
	    echo "eco bounds: the configuration with cells_added one lower was not refused (exit $$status)"; exit 1; \
	fi

# The comparison must refuse two equal netlists, since then nothing would be patched
.PHONY: eco-compare-fault eco-compare-equal
eco-compare-fault: $(SYNTH_NETLIST)
	@status=0; $(MAKE) --no-print-directory eco-compare-equal > $(ECO_BUILD)/compare_fault.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^eco compare: FAIL, the two netlists are equivalent' $(ECO_BUILD)/compare_fault.log; then \
	    echo "eco compare: the release netlist against itself fails with \"$$(grep -m 1 'eco compare: FAIL' $(ECO_BUILD)/compare_fault.log \
	        | sed 's/^eco compare: FAIL, //')\", as it must"; \
	else \
	    echo "eco compare: the release netlist against itself was not refused (exit $$status, see $(ECO_BUILD)/compare_fault.log)"; exit 1; \
	fi

eco-compare-equal:
	@$(call compare_netlists,$(ECO_REAL_BUILD)/compare_fault,$(SYNTH_NETLIST),$(SYNTH_NETLIST),$(ECO_BUILD)/compare_fault.txt)

# Sign-off of release 1.1
.PHONY: eco-signoff-command eco-signoff-function

eco-signoff-command eco-signoff-function: SIGNOFF_CONFIG := $(ECO_CONFIG)

eco-signoff-command: $(ECO_BUILD)/6_final.gds
	@mkdir -p $(dir $(ECO_SIGNOFF_DIR))
	$(call signoff_run,$(ECO_SIGNOFF_DIR),$(SIGNOFF_OPTIONS))

eco-signoff-function: $(ECO_DESIGN)
	$(call signoff_run,$(ECO_DIR)/signoff_ci,--only lock$(comma)design$(comma)bench)
