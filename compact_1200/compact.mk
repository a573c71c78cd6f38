# Shama-PFB compact derivative of the 1.2 GHz grade

.PHONY: compact-tree compact-lint compact-latency compact-signoff-bench

COMPACT_DIR := build/compact_1200
COMPACT_TREE := $(COMPACT_DIR)/tree
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_STAMPS := $(COMPACT_DIR)/stamps
COMPACT_BUILD := build/shama_pfb_1200_compact
COMPACT_CONFIG := signoff/shama_pfb_1200_compact.toml
COMPACT_SIGNOFF_DIR := build/signoff/shama_pfb_1200_compact
COMPACT_PICTURE := doc/images/shama_pfb_1200_compact_routed.png

# Starting utilization of the compact outline
COMPACT_UTILIZATION := 0.65

# Standard cell area of the first synthesis with scan flops, which sizes the outline from then on
COMPACT_OUTLINE_CELL_AREA := 6808.1

# Channels between facing pin edges, narrower than the grade's, and their shares of the row's spare width
COMPACT_CHANNEL_ROW_MIN := 6.0
COMPACT_CHANNEL_SHARES := 1 1 1 1

# Taken once the tree is there
COMPACT_RTL_FILES = $(sort $(wildcard $(COMPACT_TREE)/rtl/*.v))

compact_stamp = $(subst $(STAMPS),$(COMPACT_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

# Source tree of the derivative
# The grade's version 0x02 tree gets version 0x03's model, bench and RTL patches, each applied exactly where it
# was made. The flag register keeps its RTL name here, since the layout is new.
$(eval $(call compact_stamp,compact_tree,$(GRADE_STAMPS)/grade_tree.sha $(V03_PATCHES) $(V04_PATCHES) grade_1200/grade_design.py,$(GRADE_PERIOD_NS),$(GRADE_DESIGN)))

compact-tree: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(COMPACT_STAMPS)/compact_tree.sha
	@rm -rf $(COMPACT_TREE) $@
	@mkdir -p $(COMPACT_TREE)
	@cp -r $(GRADE_TREE)/. $(COMPACT_TREE)/
	$(call apply_patches,compact tree,$(COMPACT_TREE),$(V03_PATCHES),grade's version 0x02 sources)
	$(call apply_patches,compact tree,$(COMPACT_TREE),$(V04_PATCHES),version 0x03 sources)
	@python3 grade_1200/grade_design.py $(COMPACT_TREE) $(GRADE_PERIOD_NS) $@

# The release flow on the derivative's tree, in its own build folder
# Synthesis reads the tree's sources and constraints, and the floorplan sizes the core at 65% with the grade's
# supply strap pitch, spare cells and control-logic margin.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_FILES="$(COMPACT_RTL_FILES)" \
    SYNCHRONIZER_FLOPS=$(V04_SYNCHRONIZER_FLOPS) RESET_X_PLUSARGS=$(V04_RESET_X_PLUSARGS) \
    SDC_FUNC=$(COMPACT_TREE)/constraints/func.sdc SDC_SHIFT=$(COMPACT_TREE)/constraints/shift.sdc \
    SDC_BRANCH=$(COMPACT_TREE)/constraints/pfb_branch.sdc 'synthesize=$$(call synthesize_tree,$$(1),$(COMPACT_TREE),$$(SYNTH_DIR))' \
    FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) FLOORPLAN_CELL_AREA=$(COMPACT_OUTLINE_CELL_AREA) \
    FLOORPLAN_CHANNEL_ROW_MIN=$(COMPACT_CHANNEL_ROW_MIN) FLOORPLAN_CHANNEL_SHARES="$(COMPACT_CHANNEL_SHARES)" \
    PDN_M9_PITCH=$(GRADE_M9_PITCH) LAYOUT_PICTURE=$(COMPACT_PICTURE) PDN_PERIOD_NS=$(GRADE_PERIOD_NS) PDN_SRAM_POWER_MW=2.75 \
    SPARE_CELLS=1 VT_CONTROL_MARGIN=$(GRADE_VT_CONTROL_MARGIN) VT_CONTROL_PATHS=1 \
    SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR)

# Any flow target of the derivative, such as compact-place or compact-6_final.gds
compact-%: $(COMPACT_DESIGN)
	@+$(COMPACT_MAKE) $(if $(filter 6_final% 5_% 4_% 3_% 2_%,$*),$(COMPACT_BUILD)/$*,$*)

# Lint of the derivative's RTL
compact-lint: $(COMPACT_DESIGN)
	@echo "compact lint: $(COMPACT_TREE)/rtl"
	@$(MAKE) --no-print-directory lint RTL_FILES="$(COMPACT_RTL_FILES)" LINT_DIR=$(COMPACT_DIR)/lint STAMPS=$(COMPACT_STAMPS)

# Latency test of the derivative's RTL
COMPACT_LATENCY_DIR := $(COMPACT_DIR)/latency

compact-latency: $(COMPACT_DESIGN)
	$(call tree_latency,compact,$(COMPACT_TREE),$(COMPACT_LATENCY_DIR),$(COMPACT_STAMPS))

# Lock, design description and bench of the derivative's configuration, for CI
COMPACT_BENCH_DIR := $(COMPACT_DIR)/signoff_bench

compact-signoff-bench: SIGNOFF_CONFIG = $(COMPACT_CONFIG)
compact-signoff-bench: $(COMPACT_DESIGN)
	$(call signoff_run,$(COMPACT_BENCH_DIR),--only lock$(comma)design$(comma)bench)

# Reports of a derivative's placement and final layout: channel densities and the congestion of the first global
# routes, the worst setup slack of each pipeline stage at SS, and a picture of the placement
# $(call channel_report,LABEL,BUILD) $(call stage_slacks,BUILD,TREE) $(call place_picture,LABEL,BUILD,IMAGE)
define channel_report
	@echo "$(1) channel report: $(2)/channel_report.txt"
	@INPUT_DB=$(2)/3_place.odb REPORT_FILE=$(2)/channel_report.txt $(call place_and_route,scripts/channel_report.tcl) \
	    > $(2)/channel_report.log 2>&1 || { tail -n 20 $(2)/channel_report.log; exit 1; }
	@cat $(2)/channel_report.txt
endef

define stage_slacks
	$(call grade_stage_slack,$(1)/3_place.odb,,$(1)/stage_slack_place.txt,$(2)/constraints/func.sdc)
	$(call grade_stage_slack,$(1)/6_final.odb,$(1)/6_final.spef,$(1)/stage_slack_final.txt,$(1)/cts_sdc/func.sdc)
	@sed -n '4,/^$$/p' $(1)/stage_slack_place.txt | cut -c1-46
endef

define place_picture
	@echo "$(1): placement picture $(3)"
	@DEF=$(2)/3_place.def IMAGE=$(3) $(call draw,flow/picture.tcl) \
	    > $(2)/3_place_picture.log 2>&1 || { tail -n 20 $(2)/3_place_picture.log; exit 1; }
endef

.PHONY: compact-channel-report compact-stage-slack compact-place-picture
COMPACT_PLACE_PICTURE := doc/images/shama_pfb_1200_compact_place.png

compact-channel-report: compact-place
	$(call channel_report,compact,$(COMPACT_BUILD))

compact-stage-slack: compact-place compact-finish
	$(call stage_slacks,$(COMPACT_BUILD),$(COMPACT_TREE))

compact-place-picture: compact-place
	$(call place_picture,compact,$(COMPACT_BUILD),$(COMPACT_PLACE_PICTURE))

# Spare cell census of the derivative, on the placement for CI and on the final layout for the release, with the
# grade's planted faults
.PHONY: compact-spare-census compact-spare-census-final
COMPACT_SPARE_CENSUS_DIR := $(COMPACT_DIR)/spare_census

compact-spare-census: compact-place
	$(call spare_census,$(COMPACT_BUILD)/3_place.odb,$(COMPACT_SPARE_CENSUS_DIR),3_place,$(GRADE_SPARE_FAULTS),)

compact-spare-census-final: compact-finish
	$(call spare_census,$(COMPACT_BUILD)/6_final.odb,$(COMPACT_SPARE_CENSUS_DIR),6_final,$(GRADE_SPARE_FAULTS),)

# Own checks of the derivative: the grade's, and the pin order, supply straps and register names of a new layout
# in an existing slot
OWN_CHECKS_COMPACT := compact-latency compact-check-floorplan compact-clock-report-final compact-scan-shift compact-reset-x \
    compact-vt-census compact-spare-census-final compact-pin-order compact-supply-straps compact-spare-names \
    compact-reset-paths

include compact_1200/checks.mk

# Hand-off views of the derivative, checked against its own sign-off run
# Its abstract has the derivative's die, so it is held to release 2.1's hand-off abstract by the order of the pins
# along each edge, and to release 1.0's by the M9 supply straps.
.PHONY: handoff-3.1
COMPACT_HANDOFF_DIR := $(COMPACT_BUILD)/handoff
GRADE_LEF := $(GRADE_HANDOFF_DIR)/$(TOP).lef

handoff-3.1: $(COMPACT_DESIGN)
	@echo "handoff 3.1: views of $(COMPACT_BUILD), checked against $(COMPACT_SIGNOFF_DIR)/report.json"
	@+$(COMPACT_MAKE) FINAL=$(COMPACT_BUILD) FINAL_SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR) handoff-views
	@test -f $(GRADE_LEF) || { echo "handoff 3.1: no $(GRADE_LEF), make handoff-2.1 first"; exit 1; }
	@test -f $(RELEASE_LEF) || { echo "handoff 3.1: no $(RELEASE_LEF), make handoff-1.0 first"; exit 1; }
	@python3 scripts/pin_order.py $(COMPACT_HANDOFF_DIR)/$(TOP).lef $(GRADE_LEF) > $(COMPACT_HANDOFF_DIR)/check/pin_order.log 2>&1 \
	    || { cat $(COMPACT_HANDOFF_DIR)/check/pin_order.log; exit 1; }
	@grep '^pin order: ' $(COMPACT_HANDOFF_DIR)/check/pin_order.log
	@python3 scripts/supply_straps.py $(COMPACT_HANDOFF_DIR)/$(TOP).lef $(RELEASE_LEF) > $(COMPACT_HANDOFF_DIR)/check/supply_straps.log 2>&1 \
	    || { cat $(COMPACT_HANDOFF_DIR)/check/supply_straps.log; exit 1; }
	@grep '^supply straps: ' $(COMPACT_HANDOFF_DIR)/check/supply_straps.log

# Timing of the final layout at 909 ps, with release 1.0's constraints
# Every port budget is in ns and the hold uncertainty is the same, so a layout closed at 833 ps also serves the
# 1.1 GHz product. The routed timing session reads 1.0's func and shift constraints on the derivative's extraction.
.PHONY: compact-timing-909
COMPACT_TIMING_909 := $(COMPACT_BUILD)/timing_909

compact-timing-909: SDC_FUNC = constraints/func.sdc
compact-timing-909: SDC_SHIFT = constraints/shift.sdc
compact-timing-909: compact-finish
	@mkdir -p $(COMPACT_TIMING_909)
	$(call routed_timing_set,$(COMPACT_BUILD)/6_final.odb,$(COMPACT_BUILD)/6_final.spef,$(COMPACT_TIMING_909)/routed_timing)
