# Shama-PFB 1.2 GHz grade with four 256x256 SRAMs

.PHONY: w256-tree w256-lint w256-latency w256-signoff-bench

W256_DIR := build/w256_1200
W256_TREE := $(W256_DIR)/tree
W256_DESIGN := $(W256_DIR)/design.json
W256_STAMPS := $(W256_DIR)/stamps
W256_BUILD := build/shama_pfb_1200_w256
W256_CONFIG := signoff/shama_pfb_1200_w256.toml
W256_SIGNOFF_DIR := build/signoff/shama_pfb_1200_w256
W256_PICTURE := doc/images/shama_pfb_1200_w256_routed.png

# Pairing patches, in the order in which they apply
W256_PATCHES := w256_1200/rtl.patch w256_1200/bench.patch

# Taken once the tree is there
W256_RTL_FILES = $(sort $(wildcard $(W256_TREE)/rtl/*.v))
W256_CELL_MODELS = $(sort $(wildcard $(W256_TREE)/tb/models/*.v))

w256_stamp = $(subst $(STAMPS),$(W256_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

# Source tree of the derivative
# The grade's version 0x02 tree gets version 0x03's patches and then the pairing patches, each applied exactly
# where it was made.
$(eval $(call w256_stamp,w256_tree,$(GRADE_STAMPS)/grade_tree.sha $(V03_PATCHES) $(V04_PATCHES) $(W256_PATCHES) grade_1200/grade_design.py,$(GRADE_PERIOD_NS),$(GRADE_DESIGN)))

w256-tree: $(W256_DESIGN)

$(W256_DESIGN): $(W256_STAMPS)/w256_tree.sha
	@rm -rf $(W256_TREE) $@
	@mkdir -p $(W256_TREE)
	@cp -r $(GRADE_TREE)/. $(W256_TREE)/
	$(call apply_patches,w256 tree,$(W256_TREE),$(V03_PATCHES),grade's version 0x02 sources)
	$(call apply_patches,w256 tree,$(W256_TREE),$(V04_PATCHES),version 0x03 sources)
	$(call apply_patches,w256 tree,$(W256_TREE),$(W256_PATCHES),version 0x04 sources)
	@python3 grade_1200/grade_design.py $(W256_TREE) $(GRADE_PERIOD_NS) $@

# Lint of the derivative's RTL, with the tree's models of the kit cells and both SRAMs
w256-lint: $(W256_DESIGN)
	@echo "w256 lint: $(W256_TREE)/rtl"
	@$(MAKE) --no-print-directory lint RTL_FILES="$(W256_RTL_FILES)" CELL_MODELS="$(W256_CELL_MODELS)" \
	    LINT_DIR=$(W256_DIR)/lint STAMPS=$(W256_STAMPS)

# Latency test of the derivative's RTL, at the pairs
W256_LATENCY_DIR := $(W256_DIR)/latency

w256-latency: $(W256_DESIGN)
	$(call tree_latency,w256,$(W256_TREE),$(W256_LATENCY_DIR),$(W256_STAMPS))

# Lock, design description and bench of the derivative's configuration, for CI
W256_BENCH_DIR := $(W256_DIR)/signoff_bench

w256-signoff-bench: SIGNOFF_CONFIG = $(W256_CONFIG)
w256-signoff-bench: $(W256_DESIGN)
	$(call signoff_run,$(W256_BENCH_DIR),--only lock$(comma)design$(comma)bench)

# Macro of the derivative, which the project's own sessions outside its flow read too
W256_SRAM := fakeram7_256x256

# Arrangement of the macro row: every pin edge facing west, each macro with a channel of its own
W256_FACING := west
W256_CHANNEL_SHARES := 1 1 1 1

# Each 256x256 counts as two 256x128s in the grid's current estimate
W256_SRAM_POWER_MW := 5.5

# The grade's M5 strap pitch, which the macro's width would otherwise set to 15.12 um
# At that pitch the first full pass read 2.27% of static drop, worst at the west end of the channel rows beside a
# macro's back, which a strap 15 um away fed from one side.
W256_M5_PITCH := 6.48

# The release flow on the derivative's tree, in its own build folder
# The floorplan takes release 2.1's die, core and signal pins from its final layout, and the rest follows the grade:
# its strap pitch, spare cells and control-logic margin, held after each batch of the Vt recovery.
W256_SLOT_DEF := $(GRADE_BUILD)/6_final.def
W256_MAKE = $(MAKE) --no-print-directory BUILD=$(W256_BUILD) RTL_FILES="$(W256_RTL_FILES)" CELL_MODELS="$(W256_CELL_MODELS)" \
    SYNCHRONIZER_FLOPS=$(V04_SYNCHRONIZER_FLOPS) RESET_X_PLUSARGS=$(V04_RESET_X_PLUSARGS) \
    SDC_FUNC=$(W256_TREE)/constraints/func.sdc SDC_SHIFT=$(W256_TREE)/constraints/shift.sdc \
    SDC_BRANCH=$(W256_TREE)/constraints/pfb_branch.sdc 'synthesize=$$(call synthesize_tree,$$(1),$(W256_TREE),$$(SYNTH_DIR))' \
    SRAM_MASTER=$(W256_SRAM) SRAM_COUNT=4 SRAM_MODEL=$(W256_TREE)/tb/models/$(W256_SRAM).v \
    FLOORPLAN_SLOT_DEF=$(W256_SLOT_DEF) FLOORPLAN_FACING=$(W256_FACING) FLOORPLAN_CHANNEL_SHARES="$(W256_CHANNEL_SHARES)" \
    PDN_M9_PITCH=$(GRADE_M9_PITCH) PDN_M5_PITCH=$(W256_M5_PITCH) LAYOUT_PICTURE=$(W256_PICTURE) PDN_PERIOD_NS=$(GRADE_PERIOD_NS) \
    PDN_SRAM_POWER_MW=$(W256_SRAM_POWER_MW) SPARE_CELLS=1 VT_CONTROL_MARGIN=$(GRADE_VT_CONTROL_MARGIN) VT_CONTROL_PATHS=1 \
    SIGNOFF_CONFIG=$(W256_CONFIG) SIGNOFF_DIR=$(W256_SIGNOFF_DIR)

# The slot as sign-off's [frozen] table starts from it: 2.1's final layout without its eight SRAMs, since this level
# loads no view of their macro
W256_FROZEN_START := $(W256_DIR)/slot.def
$(eval $(call w256_stamp,w256_slot,$(W256_SLOT_DEF) scripts/slot_def.py,fakeram_256x128,grade-slot))

$(W256_FROZEN_START): $(W256_STAMPS)/w256_slot.sha
	@mkdir -p $(@D)
	@python3 scripts/slot_def.py $(W256_SLOT_DEF) $@ fakeram_256x128

# Any flow target of the derivative, such as w256-place or w256-6_final.gds
w256-%: $(W256_DESIGN) grade-slot $(W256_FROZEN_START)
	@+$(W256_MAKE) $(if $(filter 6_final% 5_% 4_% 3_% 2_%,$*),$(W256_BUILD)/$*,$*)

# Reports of the placement and the final layout, and a picture of the placement for the record of the trial
.PHONY: w256-channel-report w256-stage-slack w256-place-picture
W256_PLACE_PICTURE := doc/images/shama_pfb_1200_w256_place.png

w256-channel-report w256-stage-slack w256-place-picture: SRAM_MASTER = $(W256_SRAM)

w256-channel-report: w256-place
	$(call channel_report,w256,$(W256_BUILD))

w256-stage-slack: w256-place w256-finish
	$(call stage_slacks,$(W256_BUILD),$(W256_TREE))

w256-place-picture: w256-place
	$(call place_picture,w256,$(W256_BUILD),$(W256_PLACE_PICTURE))

# Own checks of the derivative: the grade's, its abstract against release 2.1's, and its spare names
OWN_CHECKS_W256 := w256-latency w256-check-floorplan w256-clock-report-final w256-scan-shift w256-reset-x w256-vt-census \
    w256-spare-census-final w256-lef w256-spare-names w256-reset-paths

include w256_1200/checks.mk

# Hand-off views of a release in 2.1's slot, checked against its own sign-off run:
# $(call slot_handoff,RELEASE,MAKE,BUILD,SIGNOFF_FOLDER)
# Its abstract must equal release 2.1's hand-off abstract in size and in every signal and supply pin, so that it
# drops into 2.1's slot. The abstract is compared even when the views fail their check, and the step then fails at
# its end.
define slot_handoff
	@echo "handoff $(1): views of $(3), checked against $(4)/report.json"
	@rm -f $(3)/handoff/views_failed
	@+$(2) FINAL=$(3) FINAL_SIGNOFF_DIR=$(4) handoff-views \
	    || { mkdir -p $(3)/handoff; echo "handoff $(1): the views fail their check, so this step fails after the abstract's comparison" \
	        > $(3)/handoff/views_failed; }
	@test -f $(GRADE_LEF) || { echo "handoff $(1): no $(GRADE_LEF), make handoff-2.1 first"; exit 1; }
	@test -f $(3)/handoff/$(TOP).lef || { echo "handoff $(1): no abstract of release $(1)"; exit 1; }
	@mkdir -p $(3)/handoff/check/lef_2.1
	@python3 scripts/compare_lef.py $(3)/handoff/$(TOP).lef $(GRADE_LEF) > $(3)/handoff/check/lef_2.1/compare.log 2>&1 \
	    || { cat $(3)/handoff/check/lef_2.1/compare.log; exit 1; }
	@cat $(3)/handoff/check/lef_2.1/compare.log
	@if [ -f $(3)/handoff/views_failed ]; then cat $(3)/handoff/views_failed; rm -f $(3)/handoff/views_failed; exit 1; fi
endef

.PHONY: handoff-4.1

handoff-4.1: $(W256_DESIGN) grade-slot
	$(call slot_handoff,4.1,$(W256_MAKE),$(W256_BUILD),$(W256_SIGNOFF_DIR))
