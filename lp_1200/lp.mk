# Shama-PFB 1.2 GHz grade with gated SRAM clocks

.PHONY: lp-tree lp-lint lp-latency lp-signoff-bench

LP_DIR := build/lp_1200
LP_TREE := $(LP_DIR)/tree
LP_DESIGN := $(LP_DIR)/design.json
LP_STAMPS := $(LP_DIR)/stamps
LP_BUILD := build/shama_pfb_1200_lp
LP_CONFIG := signoff/shama_pfb_1200_lp.toml
LP_SIGNOFF_DIR := build/signoff/shama_pfb_1200_lp
LP_PICTURE := doc/images/shama_pfb_1200_lp_routed.png
LP_PATCHES := lp_1200/rtl.patch

# Taken once the tree is there
LP_RTL_FILES = $(sort $(wildcard $(LP_TREE)/rtl/*.v))

lp_stamp = $(subst $(STAMPS),$(LP_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

# Source tree of the respin
# The grade's version 0x02 tree gets version 0x03's patches and then the gating patch, each applied exactly where it
# was made.
$(eval $(call lp_stamp,lp_tree,$(GRADE_STAMPS)/grade_tree.sha $(V03_PATCHES) $(V04_PATCHES) $(LP_PATCHES) grade_1200/grade_design.py,$(GRADE_PERIOD_NS),$(GRADE_DESIGN)))

lp-tree: $(LP_DESIGN)

$(LP_DESIGN): $(LP_STAMPS)/lp_tree.sha
	@rm -rf $(LP_TREE) $@
	@mkdir -p $(LP_TREE)
	@cp -r $(GRADE_TREE)/. $(LP_TREE)/
	$(call apply_patches,lp tree,$(LP_TREE),$(V03_PATCHES),grade's version 0x02 sources)
	$(call apply_patches,lp tree,$(LP_TREE),$(V04_PATCHES),version 0x03 sources)
	$(call apply_patches,lp tree,$(LP_TREE),$(LP_PATCHES),version 0x04 sources)
	@python3 grade_1200/grade_design.py $(LP_TREE) $(GRADE_PERIOD_NS) $@

lp-lint: $(LP_DESIGN)
	@echo "lp lint: $(LP_TREE)/rtl"
	@$(MAKE) --no-print-directory lint RTL_FILES="$(LP_RTL_FILES)" LINT_DIR=$(LP_DIR)/lint STAMPS=$(LP_STAMPS)

LP_LATENCY_DIR := $(LP_DIR)/latency

lp-latency: $(LP_DESIGN)
	$(call tree_latency,lp,$(LP_TREE),$(LP_LATENCY_DIR),$(LP_STAMPS))

# Lock, design description and bench of the respin's configuration, for CI
LP_BENCH_DIR := $(LP_DIR)/signoff_bench

lp-signoff-bench: SIGNOFF_CONFIG = $(LP_CONFIG)
lp-signoff-bench: $(LP_DESIGN)
	$(call signoff_run,$(LP_BENCH_DIR),--only lock$(comma)design$(comma)bench)

# Clock gate of each SRAM in its wrapper, which the tree stage puts in front of a leaf buffer of its own
LP_SRAM_GATE := u_clock_gate.u_cell

# The release flow on the respin's tree, in its own build folder
# The floorplan takes release 2.1's die, core and signal pins from its final layout, and the rest follows the grade.
# The SRAM gates' enable pins join the control endpoints that the Vt recovery holds at the control margin.
LP_SLOT_DEF := $(GRADE_BUILD)/6_final.def
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
    SYNCHRONIZER_FLOPS=$(V04_SYNCHRONIZER_FLOPS) RESET_X_PLUSARGS=$(V04_RESET_X_PLUSARGS) \
    SDC_FUNC=$(LP_TREE)/constraints/func.sdc SDC_SHIFT=$(LP_TREE)/constraints/shift.sdc \
    SDC_BRANCH=$(LP_TREE)/constraints/pfb_branch.sdc 'synthesize=$$(call synthesize_tree,$$(1),$(LP_TREE),$$(SYNTH_DIR))' \
    FLOORPLAN_SLOT_DEF=$(LP_SLOT_DEF) PDN_M9_PITCH=$(GRADE_M9_PITCH) LAYOUT_PICTURE=$(LP_PICTURE) \
    PDN_PERIOD_NS=$(GRADE_PERIOD_NS) PDN_SRAM_POWER_MW=2.75 SPARE_CELLS=1 \
    VT_CONTROL_MARGIN=$(GRADE_VT_CONTROL_MARGIN) VT_CONTROL_PATHS=1 VT_CONTROL_GATES='*.u_sram.$(LP_SRAM_GATE)' \
    SRAM_CLOCK_GATE=$(LP_SRAM_GATE) SIGNOFF_CONFIG=$(LP_CONFIG) SIGNOFF_DIR=$(LP_SIGNOFF_DIR)

# Any flow target of the respin, such as lp-place or lp-6_final.gds
lp-%: $(LP_DESIGN) grade-slot
	@+$(LP_MAKE) $(if $(filter 6_final% 5_% 4_% 3_% 2_%,$*),$(LP_BUILD)/$*,$*)

# Release 5.1 at 1.1 GHz: the respin's layout signed off with the 1.1 GHz grade's limits in release 1.0's slot
# Only the period changes: the tree's func constraints and the bench runs are taken at 909 ps.
LP_1100_DIR := $(LP_DIR)/1100
LP_1100_DESIGN := $(LP_1100_DIR)/design.json
LP_1100_CONFIG := signoff/shama_pfb_lp.toml
LP_1100_SIGNOFF_DIR := build/signoff/shama_pfb_lp
LP_1100_PERIOD_NS := 0.909
$(eval $(call lp_stamp,lp_1100,$(LP_STAMPS)/lp_tree.sha grade_1200/grade_design.py,$(LP_1100_PERIOD_NS),$(LP_DESIGN)))

$(LP_1100_DESIGN): $(LP_STAMPS)/lp_1100.sha
	@rm -rf $(LP_1100_DIR)
	@mkdir -p $(LP_1100_DIR)/constraints
	@sed 's/^set core_period 833$$/set core_period 909/' $(LP_TREE)/constraints/func.sdc > $(LP_1100_DIR)/constraints/func.sdc
	@grep -qx 'set core_period 909' $(LP_1100_DIR)/constraints/func.sdc \
	    || { echo "lp 1100: the tree's func.sdc sets no core period of 833 ps"; exit 1; }
	@python3 grade_1200/grade_design.py $(LP_TREE) $(LP_1100_PERIOD_NS) $@

.PHONY: lp-1100-signoff-command lp-1100-signoff-bench
lp-1100-signoff-command: $(LP_1100_DESIGN) lp-6_final.gds
	@+$(MAKE) --no-print-directory finish
	@+$(LP_MAKE) SIGNOFF_CONFIG=$(LP_1100_CONFIG) SIGNOFF_DIR=$(LP_1100_SIGNOFF_DIR) signoff-command

# Lock, design description and bench at 909 ps, for CI
lp-1100-signoff-bench: SIGNOFF_CONFIG = $(LP_1100_CONFIG)
lp-1100-signoff-bench: $(LP_1100_DESIGN)
	$(call signoff_run,$(LP_1100_DIR)/signoff_bench,--only lock$(comma)design$(comma)bench)

# Reports of the placement and the final layout, and a picture of the placement for the record of the trial
.PHONY: lp-channel-report lp-stage-slack lp-place-picture
LP_PLACE_PICTURE := doc/images/shama_pfb_1200_lp_place.png

lp-channel-report: lp-place
	$(call channel_report,lp,$(LP_BUILD))

lp-stage-slack: lp-place lp-finish
	$(call stage_slacks,$(LP_BUILD),$(LP_TREE))

lp-place-picture: lp-place
	$(call place_picture,lp,$(LP_BUILD),$(LP_PLACE_PICTURE))

# Own checks of the respin: the grade's, its abstract against release 2.1's, its spare names and its SRAM gates
OWN_CHECKS_LP := lp-latency lp-check-floorplan lp-clock-report-final lp-scan-shift lp-reset-x lp-vt-census \
    lp-spare-census-final lp-lef lp-spare-names lp-gate-faults lp-sram-hold lp-reset-paths

include lp_1200/checks.mk

# Hand-off views of the respin, with its abstract compared with release 2.1's
.PHONY: handoff-5.1

handoff-5.1: $(LP_DESIGN) grade-slot
	$(call slot_handoff,5.1,$(LP_MAKE),$(LP_BUILD),$(LP_SIGNOFF_DIR))
