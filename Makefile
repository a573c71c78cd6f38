# Shama-PFB build

TOP := shama_pfb
TAPS ?= 5
BRANCH_VT ?= SLVT
BUILD := build/shama_pfb
STAMPS := $(BUILD)/stamps

comma := ,
space := $(subst ,, )

ifeq ($(TAPS),5)
SYNTH_DIR := $(BUILD)/synth
else
SYNTH_DIR := $(BUILD)/synth_taps$(TAPS)
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_NAME := $(notdir $(SYNTH_DIR))

RTL_FILES := $(sort $(wildcard rtl/*.v))
CELL_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH_INCLUDES := $(sort $(wildcard tb/*.svh))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_BRANCH := constraints/pfb_branch.sdc
FLOW_COMMON := flow/libraries.tcl tools/layout_hooks.tcl

# SRAM macro of the level and how many it places
SRAM_MASTER ?= fakeram_256x128
SRAM_COUNT ?= 8
export SRAM_MASTER SRAM_COUNT

# Synchronizer flops that synthesis must find: four reset synchronizers of two flops, and in version 0x04 the
# falling-edge stage of the cfg reset
SYNCHRONIZER_FLOPS ?= 8
export SYNCHRONIZER_FLOPS

include tools/tools.mk

# The flow scripts read these
export BUILD_DIR := $(BUILD)
export THREADS := $(PNR_THREADS)
export SDC_FUNC
export SDC_SHIFT

.PHONY: all lint synth sdc-check reset-paths reset-paths-fault floorplan place picture equiv sim ci clean FORCE
.DELETE_ON_ERROR:

all: synth

# Stage stamps
# A stamp holds the hash of a stage's inputs, settings and tool versions, and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a new date alone.
# The stages that a stamp hashes are made first, as order-only prerequisites.
# $(call stamp,NAME,FILES,SETTINGS,STAGES)
define stamp
$(STAMPS)/$(1).sha: FORCE | $(4)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3) $(TOOL_VERSIONS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# Lint
LINT_DIR := $(BUILD)/lint
LINT_INPUTS := $(RTL_FILES) $(CELL_MODELS) tools/tools.mk Makefile
$(eval $(call stamp,lint,$(LINT_INPUTS),lint))

lint: $(LINT_DIR)/passed

$(LINT_DIR)/passed: $(STAMPS)/lint.sha
	@mkdir -p $(LINT_DIR)
	@echo "lint: port stubs of the kit cells"
	@for model in $(CELL_MODELS); do sed -n '/^module/,/);/p' $$model; echo endmodule; done > $(LINT_DIR)/cell_stubs.v
	@echo "lint: rules for hand-written RTL"
	@$(call lint_rtl,$(LINT_DIR)/cell_stubs.v) > $(LINT_DIR)/rules.log 2>&1 || { cat $(LINT_DIR)/rules.log; exit 1; }
	@echo "lint: Verilator"
	@verilator --lint-only --top-module $(TOP) $(CELL_MODELS) $(RTL_FILES) > $(LINT_DIR)/verilator.log 2>&1 || { cat $(LINT_DIR)/verilator.log; exit 1; }
	@touch $@
	@echo "lint: pass"

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) $(SDC_BRANCH) tools/synth.tcl tools/tools.mk
$(eval $(call stamp,$(SYNTH_NAME),$(SYNTH_INPUTS),TAPS=$(TAPS) BRANCH_VT=$(BRANCH_VT) SRAM_MASTER=$(SRAM_MASTER) SRAM_COUNT=$(SRAM_COUNT)$(if $(filter-out 8,$(SYNCHRONIZER_FLOPS)), SYNCHRONIZER_FLOPS=$(SYNCHRONIZER_FLOPS))))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/$(SYNTH_NAME).sha | $(LINT_DIR)/passed
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/run_time.new
	@for part in branch top join; do \
	    echo "synth: $$part, log in $(SYNTH_DIR)/$$part.log"; \
	    start=$$(date +%s.%N); \
	    $(call synthesize,$$part) > $(SYNTH_DIR)/$$part.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/$$part.log; exit 1; }; \
	    awk -v part=$$part -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "run time %s %.1f s\n", part, end - start }' \
	        >> $(SYNTH_DIR)/run_time.new; \
	done
	@mv $(SYNTH_DIR)/run_time.new $(SYNTH_DIR)/run_time.txt
	@cat $(SYNTH_DIR)/census.txt $(SYNTH_DIR)/slack.txt $(SYNTH_DIR)/run_time.txt

# Constraint check on the synthesized netlist
SDC_CHECK_DIR := $(BUILD)/sdc_check
$(eval $(call stamp,sdc_check,$(SYNTH_NETLIST) $(SDC_FUNC) $(SDC_SHIFT) scripts/check_sdc.tcl scripts/check_sdc.sh $(FLOW_COMMON),sdc,$(SYNTH_NETLIST)))

sdc-check: $(SDC_CHECK_DIR)/passed

$(SDC_CHECK_DIR)/passed: $(STAMPS)/sdc_check.sha
	@mkdir -p $(SDC_CHECK_DIR)
	@for mode in func shift; do \
	    echo "sdc check: $$mode"; \
	    status=0; \
	    MODE=$$mode SDC=constraints/$$mode.sdc REPORT_DIR=$(SDC_CHECK_DIR) NETLIST=$(SYNTH_NETLIST) \
	        $(call place_and_route,scripts/check_sdc.tcl) > $(SDC_CHECK_DIR)/$$mode.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 20 $(SDC_CHECK_DIR)/$$mode.log; echo "sdc check $$mode: FAIL"; exit 1; fi; \
	    scripts/check_sdc.sh $$mode $(SDC_CHECK_DIR)/$$mode.log $(SDC_CHECK_DIR) || exit 1; \
	done
	@touch $@

# Asynchronous reset paths of the synthesized netlist
RESET_PATHS_DIR := $(BUILD)/reset_paths
$(eval $(call stamp,reset_paths,$(SYNTH_NETLIST) $(SDC_FUNC) scripts/reset_paths.tcl $(FLOW_COMMON),SRAM_MASTER=$(SRAM_MASTER),$(SYNTH_NETLIST)))

reset-paths: $(RESET_PATHS_DIR)/passed

$(RESET_PATHS_DIR)/passed: $(STAMPS)/reset_paths.sha
	@mkdir -p $(RESET_PATHS_DIR)
	@echo "reset paths: $(SYNTH_NETLIST)"
	@NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) $(call place_and_route,scripts/reset_paths.tcl) > $(RESET_PATHS_DIR)/check.log 2>&1 \
	    || { grep '^reset paths' $(RESET_PATHS_DIR)/check.log; tail -n 1 $(RESET_PATHS_DIR)/check.log; exit 1; }
	@grep '^reset paths' $(RESET_PATHS_DIR)/check.log
	@touch $@

# The same check on release 1.0's netlist, whose RTL keeps the three faults that version 0x04 mends: it must
# fail, and on exactly these endpoints
RESET_FAULTS := u_regs.u_address_gate.u_cell/ENA u_regs.address_held port.s_axi_awready \
    u_core_control.u_settings_gate.u_cell/ENA u_core_control.coef_load u_clocking.u_cfg_port_gate.u_cell/ENA

reset-paths-fault: $(SYNTH_NETLIST)
	@mkdir -p $(RESET_PATHS_DIR)
	@echo "reset paths fault: $(SYNTH_NETLIST), with release 1.0's reset crossings"
	@status=0; NETLIST=$(SYNTH_NETLIST) SDC=$(SDC_FUNC) $(call place_and_route,scripts/reset_paths.tcl) \
	    > $(RESET_PATHS_DIR)/fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "reset paths fault: the check passed"; exit 1; fi; \
	grep -c '^reset paths: FAIL' $(RESET_PATHS_DIR)/fault.log | sed 's/^/reset paths fault: endpoints listed: /'; \
	for end in $(RESET_FAULTS); do \
	    if ! sed 's/ port / port./' $(RESET_PATHS_DIR)/fault.log | grep '^reset paths: FAIL' | grep -qF "reaches $$end"; then \
	        echo "reset paths fault: $$end not listed"; exit 1; fi; \
	    echo "reset paths fault: $$end listed"; \
	done

# Floorplan, power grid and scan flops
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOORPLAN_SLOT_DEF)
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION) FLOORPLAN_CHANNEL_ROW_MIN=$(FLOORPLAN_CHANNEL_ROW_MIN) FLOORPLAN_CHANNEL_SHARES=$(FLOORPLAN_CHANNEL_SHARES) FLOORPLAN_FACING=$(FLOORPLAN_FACING) FLOORPLAN_SLOT_DEF=$(FLOORPLAN_SLOT_DEF) SRAM_MASTER=$(SRAM_MASTER) SRAM_COUNT=$(SRAM_COUNT) PDN_M9_PITCH=$(PDN_M9_PITCH) PDN_M5_PITCH=$(PDN_M5_PITCH) PDN_PERIOD_NS=$(PDN_PERIOD_NS) PDN_SRAM_POWER_MW=$(PDN_SRAM_POWER_MW),$(SYNTH_NETLIST)))

floorplan: $(BUILD)/2_scan.odb

$(BUILD)/2_scan.odb: $(STAMPS)/floorplan.sha
	@echo "floorplan: 2_floorplan.odb"
	@NETLIST=$(SYNTH_NETLIST) OUTPUT_DB=$(BUILD)/2_floorplan.odb \
	    $(call place_and_route,flow/floorplan.tcl) > $(BUILD)/2_floorplan.log 2>&1 || { tail -n 20 $(BUILD)/2_floorplan.log; exit 1; }
	@echo "floorplan: 2_pdn.odb"
	@INPUT_DB=$(BUILD)/2_floorplan.odb OUTPUT_DB=$(BUILD)/2_pdn.odb \
	    $(call place_and_route,flow/pdn.tcl) > $(BUILD)/2_pdn.log 2>&1 || { tail -n 20 $(BUILD)/2_pdn.log; exit 1; }
	@echo "floorplan: 2_scan.odb"
	@INPUT_DB=$(BUILD)/2_pdn.odb OUTPUT_DB=$@ \
	    $(call place_and_route,flow/scan_swap.tcl) > $(BUILD)/2_scan.log 2>&1 || { tail -n 20 $(BUILD)/2_scan.log; exit 1; }

# Placement and its timing
PLACE_INPUTS := $(BUILD)/2_scan.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/place.tcl flow/spare_cells.tcl flow/report_timing.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY) SPARE_CELLS=$(SPARE_CELLS),$(BUILD)/2_scan.odb))

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	@echo "place: 3_place.odb"
	@INPUT_DB=$(BUILD)/2_scan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/3_place.def \
	    $(call place_and_route,flow/place.tcl) > $(BUILD)/3_place.log 2>&1 || { tail -n 20 $(BUILD)/3_place.log; exit 1; }
	@for mode in func shift; do for corner in SS FF; do \
	    echo "place: timing $$mode $$corner"; \
	    MODE=$$mode CORNER=$$corner INPUT_DB=$@ REPORT_FILE=$(BUILD)/timing_$${mode}_$$corner.part.rpt \
	        $(call place_and_route,flow/report_timing.tcl) > $(BUILD)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(BUILD)/timing_$${mode}_$$corner.log; exit 1; }; \
	    mv $(BUILD)/timing_$${mode}_$$corner.part.rpt $(BUILD)/timing_$${mode}_$$corner.rpt; \
	    tail -n 1 $(BUILD)/timing_$${mode}_$$corner.log; \
	done; done

$(eval $(call stamp,picture,$(BUILD)/3_place.def flow/picture.tcl,picture,$(BUILD)/3_place.odb))

picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(STAMPS)/picture.sha
	@DEF=$(BUILD)/3_place.def IMAGE=$@ $(call draw,flow/picture.tcl) > $(BUILD)/3_place_picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/3_place_picture.log; exit 1; }

# Scan chains, clock tree and timing after the tree
.PHONY: stitch cts clock-report
CTS_SDC_DIR := $(BUILD)/cts_sdc
CLOCK_REPORT_DIR := $(BUILD)/clock_report

STITCH_INPUTS := $(BUILD)/3_place.odb $(SDC_FUNC) $(FLOW_COMMON) flow/scan_stitch.tcl
$(eval $(call stamp,stitch,$(STITCH_INPUTS),stitch,$(BUILD)/3_place.odb))

stitch: $(BUILD)/3_stitch.odb

$(BUILD)/3_stitch.odb: $(STAMPS)/stitch.sha
	@echo "stitch: 3_stitch.odb, chains in $(BUILD)/scan_chains.txt"
	@INPUT_DB=$(BUILD)/3_place.odb OUTPUT_DB=$@ SCAN_REPORT=$(BUILD)/scan_chains.txt \
	    $(call place_and_route,flow/scan_stitch.tcl) > $(BUILD)/3_stitch.log 2>&1 || { tail -n 20 $(BUILD)/3_stitch.log; exit 1; }
	@grep -E '^(scan flops|stitched|scan enable tree|stage scan_stitch)' $(BUILD)/3_stitch.log
	@grep -E '^[0-9]+ chains of' $(BUILD)/scan_chains.txt

CTS_INPUTS := $(BUILD)/3_stitch.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/cts.tcl flow/report_timing.tcl
SRAM_CLOCK_GATE ?=
POWER_RECOVERY ?=
POWER_RECOVERY_MARGIN ?= 10
export SRAM_CLOCK_GATE POWER_RECOVERY POWER_RECOVERY_MARGIN
$(eval $(call stamp,cts,$(CTS_INPUTS),cts$(if $(SRAM_CLOCK_GATE), SRAM_CLOCK_GATE=$(SRAM_CLOCK_GATE))$(if $(POWER_RECOVERY), POWER_RECOVERY=$(POWER_RECOVERY) POWER_RECOVERY_MARGIN=$(POWER_RECOVERY_MARGIN)),$(BUILD)/3_stitch.odb))

cts: $(BUILD)/4_cts.odb

# The timing reports read each mode's SDC behind a line that marks the tree as built, so that the port budgets
# count from the registers' mean clock arrival.
$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	@echo "cts: 4_cts.odb, log in $(BUILD)/4_cts.log"
	@INPUT_DB=$(BUILD)/3_stitch.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/4_cts.def SCAN_REPORT=$(BUILD)/scan_chains.txt \
	    $(call place_and_route,flow/cts.tcl) > $(BUILD)/4_cts.log 2>&1 || { tail -n 20 $(BUILD)/4_cts.log; exit 1; }
	@grep -a -E '^(stage |cfg_clk_out:|after |repeaters:|Vt census|scan chains as stitched|SRAM clocks:|[0-9]+ SRAM clock gates|power recovery:)' $(BUILD)/4_cts.log
	@mkdir -p $(CTS_SDC_DIR)
	@printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC_FUNC) > $(CTS_SDC_DIR)/func.sdc
	@printf 'set ::clock_tree_built 1\nsource %s\n' $(SDC_SHIFT) > $(CTS_SDC_DIR)/shift.sdc
	@for mode in func shift; do for corner in SS FF; do \
	    echo "cts: timing $$mode $$corner"; \
	    MODE=$$mode CORNER=$$corner INPUT_DB=$@ SDC_FUNC=$(CTS_SDC_DIR)/func.sdc SDC_SHIFT=$(CTS_SDC_DIR)/shift.sdc \
	        REPORT_FILE=$(BUILD)/4_cts_timing_$${mode}_$$corner.part.rpt \
	        $(call place_and_route,flow/report_timing.tcl) > $(BUILD)/4_cts_timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(BUILD)/4_cts_timing_$${mode}_$$corner.log; exit 1; }; \
	    mv $(BUILD)/4_cts_timing_$${mode}_$$corner.part.rpt $(BUILD)/4_cts_timing_$${mode}_$$corner.rpt; \
	    tail -n 1 $(BUILD)/4_cts_timing_$${mode}_$$corner.log; \
	done; done

# Insertion delay and skew of the tree, one corner a session
CLOCK_REPORT_INPUTS := $(BUILD)/4_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) scripts/clock_report.tcl
$(eval $(call stamp,clock_report,$(CLOCK_REPORT_INPUTS),clock_report$(if $(SRAM_CLOCK_GATE), SRAM_CLOCK_GATE=$(SRAM_CLOCK_GATE)),$(BUILD)/4_cts.odb))

# One corner of the report: $(call clock_report,DATABASE,SPEF)
# A corner that misses a limit still writes its report and lets the next corner run, so that the verdict
# shows every miss. A session that ends without its verdict line stops the build.
define clock_report
	@mkdir -p $(@D)
	@rm -f $@
	@echo "clock report $*: $(notdir $(1))$(if $(2), with $(notdir $(2))), log in $(basename $@).log"
	@CORNER=$* INPUT_DB=$(1) SPEF=$(2) REPORT_FILE=$@ $(call place_and_route,scripts/clock_report.tcl) > $(basename $@).log 2>&1 \
	    || grep -q '^clock report $*: FAIL' $@ || { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }
	@grep -E '^(core_clk|cfg_clk) |^FAIL|^clock report' $@
endef

# Verdict over the corners: $(call clock_verdict,FOLDER)
define clock_verdict
	@rm -f $@
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    grep -q "^clock report $$corner: pass" $(1)/$$corner.txt || { echo "clock report: $$corner fails, see $(1)/$$corner.txt"; failed=1; }; \
	done; \
	test $$failed -eq 0
	@touch $@
endef

CLOCK_CORNERS := SS FF TT

clock-report: $(CLOCK_REPORT_DIR)/passed

$(CLOCK_REPORT_DIR)/%.txt: $(STAMPS)/clock_report.sha
	$(call clock_report,$(BUILD)/4_cts.odb,)

$(CLOCK_REPORT_DIR)/passed: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/$(corner).txt)
	$(call clock_verdict,$(CLOCK_REPORT_DIR))

# The same report on the routed block, with its extracted parasitics
# FINAL is the folder of the final layout that this report, the netlist simulations, the Vt census and the
# hand-off read. It is the build's own by default, and every result and stamp lands in that folder.
FINAL ?= $(BUILD)
FINAL_STAMPS := $(FINAL)/stamps

# A stamp in the final layout's folder: $(call final_stamp,NAME,FILES,SETTINGS,STAGES)
final_stamp = $(subst $(STAMPS),$(FINAL_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))

FINAL_CLOCK_REPORT_DIR := $(FINAL)/clock_report_final
$(eval $(call final_stamp,clock_report_final,$(FINAL)/6_final.odb $(FINAL)/6_final.spef $(SDC_FUNC) $(FLOW_COMMON) scripts/clock_report.tcl,clock_report_final$(if $(SRAM_CLOCK_GATE), SRAM_CLOCK_GATE=$(SRAM_CLOCK_GATE)),$(FINAL)/6_final.spef))

.PHONY: clock-report-final
clock-report-final: $(FINAL_CLOCK_REPORT_DIR)/passed

$(FINAL_CLOCK_REPORT_DIR)/%.txt: $(FINAL_STAMPS)/clock_report_final.sha
	$(call clock_report,$(FINAL)/6_final.odb,$(FINAL)/6_final.spef)

$(FINAL_CLOCK_REPORT_DIR)/passed: $(foreach corner,$(CLOCK_CORNERS),$(FINAL_CLOCK_REPORT_DIR)/$(corner).txt)
	$(call clock_verdict,$(FINAL_CLOCK_REPORT_DIR))

# Routing, final database and GDS
.PHONY: route vt finish gds
PYTHON_EXE ?= python3
ROUTE_LAYER_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export ROUTE_LAYER_ADJUSTMENTS
LAYOUT_PICTURE := doc/images/shama_pfb_routed.png

ROUTE_INPUTS := $(BUILD)/4_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/route.tcl
$(eval $(call stamp,route,$(ROUTE_INPUTS),ROUTE_LAYER_ADJUSTMENTS=$(ROUTE_LAYER_ADJUSTMENTS),$(BUILD)/4_cts.odb))

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(STAMPS)/route.sha
	@echo "route: 5_route.odb, log in $(BUILD)/5_route.log"
	@INPUT_DB=$(BUILD)/4_cts.odb OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/5_route.def \
	    $(call place_and_route,flow/route.tcl) > $(BUILD)/5_route.log 2>&1 || { tail -n 20 $(BUILD)/5_route.log; exit 1; }
	@grep -E '^(stage |port buffers|global route:|after repair:|non-default rule|no net carries|antenna violations|DRC violations|wiring faults|Total wire length =)' \
	    $(BUILD)/5_route.log

# Extraction
# OpenROAD's extractor (OpenRCX) reads a DEF with the platform's rules and via resistances, as sign-off does. The
# router's own extraction read 8% more capacitance in all and 6% less on the clock trunks, which moved the SRAM
# clocks by up to 8 ps (runs/hold_eco.rst).
extract_layout = openroad -no_splash -no_init -threads $(PNR_THREADS) -exit $(1)

# $(call extract_def,DEF,SPEF)
define extract_def
	@echo "extract: $(notdir $(2)), log in $(basename $(2))_extract.log"
	@DEF=$(1) OUTPUT_SPEF=$(2) $(call extract_layout,flow/extract.tcl) > $(basename $(2))_extract.log 2>&1 \
	    || { tail -n 20 $(basename $(2))_extract.log; exit 1; }
endef

# Routed timing of one database, each mode at SS and FF in a session of its own
# $(call routed_timing_set,DB,SPEF,REPORT_PREFIX)
define routed_timing_set
	@for mode in func shift; do for corner in SS FF; do \
	    report=$(3)_$${mode}_$$corner; \
	    MODE=$$mode CORNER=$$corner INPUT_DB=$(1) SPEF=$(2) REPORT_FILE=$$report.part.rpt \
	        $(call place_and_route,flow/routed_timing.tcl) > $$report.log 2>&1 || { tail -n 20 $$report.log; exit 1; }; \
	    mv $$report.part.rpt $$report.rpt; \
	    echo "$(notdir $(3)): $$(tail -n 1 $$report.log)"; \
	done; done
endef

$(eval $(call stamp,route_spef,$(BUILD)/5_route.def flow/extract.tcl $(FLOW_COMMON),extract,$(BUILD)/5_route.odb))

$(BUILD)/5_route.spef: $(STAMPS)/route_spef.sha
	$(call extract_def,$(BUILD)/5_route.def,$@)

# Vt recovery on the routed block
# A swap changes no wire, so the routed block's extraction serves the whole stage.
VT_SETUP_MARGIN ?= 6
VT_HOLD_MARGIN ?= 5
VT_BATCH_SIZE ?= 400
VT_CONTROL_MARGIN ?= $(VT_SETUP_MARGIN)
VT_CONTROL_PATHS ?= 0
VT_CONTROL_GATES ?=
export VT_SETUP_MARGIN VT_HOLD_MARGIN VT_BATCH_SIZE VT_CONTROL_MARGIN VT_CONTROL_PATHS VT_CONTROL_GATES
VT_INPUTS := $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/vt_recovery.tcl
$(eval $(call stamp,vt,$(VT_INPUTS),VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_BATCH_SIZE=$(VT_BATCH_SIZE) VT_CONTROL_MARGIN=$(VT_CONTROL_MARGIN) VT_CONTROL_PATHS=$(VT_CONTROL_PATHS)$(if $(VT_CONTROL_GATES), VT_CONTROL_GATES=$(VT_CONTROL_GATES)),$(BUILD)/5_route.spef))

vt: $(BUILD)/5_vt.odb

$(BUILD)/5_vt.odb: $(STAMPS)/vt.sha
	@echo "vt: 5_vt.odb, log in $(BUILD)/5_vt.log"
	@INPUT_DB=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route.spef OUTPUT_DB=$@ \
	    $(call place_and_route,flow/vt_recovery.tcl) > $(BUILD)/5_vt.log 2>&1 || { tail -n 20 $(BUILD)/5_vt.log; exit 1; }
	@grep -E '^(Vt census|before|margins|control margin|candidates|stage swaps|swaps|refused|after|parasitics read afresh|standard cell leakage|stage vt_recovery)' \
	    $(BUILD)/5_vt.log

# Timing ECO on the extracted wires
# The routed timing before the ECO is that of the Vt stage's database on the routed block's extraction, and the
# timing after it is that of the final database on its own extraction.
.PHONY: eco
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 6
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN
ECO_INPUTS := $(BUILD)/5_vt.odb $(BUILD)/5_route.spef $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/eco.tcl flow/routed_timing.tcl
$(eval $(call stamp,eco,$(ECO_INPUTS),ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)$(if $(POWER_RECOVERY), POWER_RECOVERY=$(POWER_RECOVERY) POWER_RECOVERY_MARGIN=$(POWER_RECOVERY_MARGIN)),$(BUILD)/5_vt.odb))

eco: $(BUILD)/5_eco.odb

$(BUILD)/5_eco.odb: $(STAMPS)/eco.sha
	$(call routed_timing_set,$(BUILD)/5_vt.odb,$(BUILD)/5_route.spef,$(BUILD)/before_eco)
	@echo "eco: 5_eco.odb, log in $(BUILD)/5_eco.log"
	@INPUT_DB=$(BUILD)/5_vt.odb SPEF=$(BUILD)/5_route.spef OUTPUT_DB=$@ OUTPUT_DEF=$(BUILD)/5_eco.def \
	    $(call place_and_route,flow/eco.tcl) > $(BUILD)/5_eco.log 2>&1 || { tail -n 20 $(BUILD)/5_eco.log; exit 1; }
	@grep -E '^(before|setup met|repair:|after repair|stage |DRC violations|antenna violations|wiring faults)' $(BUILD)/5_eco.log

# Final database, its extraction and its timing
FINISH_INPUTS := $(BUILD)/5_eco.odb $(FLOW_COMMON) flow/finish.tcl
$(eval $(call stamp,finish,$(FINISH_INPUTS),finish,$(BUILD)/5_eco.odb))

finish: $(BUILD)/6_final.spef

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha
	@echo "finish: 6_final.odb, 6_final.def, 6_final.v"
	@INPUT_DB=$(BUILD)/5_eco.odb OUTPUT_DB=$@ \
	    $(call place_and_route,flow/finish.tcl) > $(BUILD)/6_final.log 2>&1 || { tail -n 20 $(BUILD)/6_final.log; exit 1; }
	@grep -E '^(stage |every row|DRC violations|[A-Za-z0-9]+ cells: )' $(BUILD)/6_final.log

$(eval $(call stamp,final_spef,$(BUILD)/6_final.def $(SDC_FUNC) $(SDC_SHIFT) flow/extract.tcl flow/routed_timing.tcl $(FLOW_COMMON),extract,$(BUILD)/6_final.odb))

$(BUILD)/6_final.spef: $(STAMPS)/final_spef.sha
	$(call extract_def,$(BUILD)/6_final.def,$@)
	$(call routed_timing_set,$(BUILD)/6_final.odb,$@,$(BUILD)/routed_timing)

$(eval $(call stamp,gds,$(BUILD)/6_final.def flow/gds.py flow/picture.tcl,gds SRAM_MASTER=$(SRAM_MASTER),$(BUILD)/6_final.odb))

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha
	@echo "gds: 6_final.gds, log in $(BUILD)/6_final_gds.log"
	@DEF=$(BUILD)/6_final.def GDS=$@ $(PYTHON_EXE) flow/gds.py > $(BUILD)/6_final_gds.log 2>&1 \
	    || { grep -v 'DEF UNITS' $(BUILD)/6_final_gds.log | tail -n 20; exit 1; }
	@grep '^gds: ' $(BUILD)/6_final_gds.log
	@echo "gds: picture $(LAYOUT_PICTURE)"
	@DEF=$(BUILD)/6_final.def IMAGE=$(LAYOUT_PICTURE) IMAGE_RESOLUTION=0.4 $(call draw,flow/picture.tcl) > $(BUILD)/6_final_picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/6_final_picture.log; exit 1; }

# Equivalence of the synthesized parts with the RTL
EQUIV_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/$(patsubst synth%,equiv%,$(SYNTH_NAME))
$(eval $(call stamp,$(notdir $(EQUIV_DIR)),$(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_SYNTH_JOB) tools/tools.mk,TAPS=$(TAPS),$(SYNTH_NETLIST)))

equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(STAMPS)/$(notdir $(EQUIV_DIR)).sha
	$(call prove_part,$(EQUIV_DIR)/branch,pfb_branch,clock,$(abspath $(SYNTH_DIR))/branch/pfb_branch.v,$(abspath $(SYNTH_DIR))/branch/stages,)
	$(call prove_part,$(EQUIV_DIR)/top,$(TOP),core_clk,$(abspath $(SYNTH_DIR))/top/$(TOP).v,$(abspath $(SYNTH_DIR))/top/stages,--blackbox pfb_branch --boxes-by-parameters)
	@touch $@
	@echo "equivalence: pass"

# Testbench runs
# tb/sim.f lists the bench's sources, and design.json its runs as the plusargs of each.
SIM_DIR := $(BUILD)/sim
BENCH_LIST := tb/sim.f
BENCH_SOURCES := $(shell sed -n 's|^\([A-Za-z_./0-9-]*\.s\?v\)$$|\1|p' $(BENCH_LIST) 2>/dev/null)
BENCH_RUNS := $(SIM_DIR)/runs.txt
$(eval $(call stamp,sim,$(BENCH_LIST) $(BENCH_SOURCES) $(BENCH_INCLUDES) design.json tools/tools.mk,sim))

sim: $(SIM_DIR)/passed

$(SIM_DIR)/passed: $(STAMPS)/sim.sha
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_RUNS)
	@test -s $(BENCH_RUNS) || { echo "sim: design.json lists no runs"; exit 1; }
	@passed=0; failed=0; \
	while read -r plusargs; do \
	    case "$$plusargs" in ''|'#'*) continue;; esac; \
	    name=$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=_\n' '_'); \
	    status=0; \
	    $(call simulate,$(BENCH_LIST),$(TOP)_tb,$$plusargs +period_ns=0.909) > $(SIM_DIR)/$$name.log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(SIM_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	        && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	        echo "sim $$plusargs: pass"; passed=$$((passed + 1)); \
	    else \
	        echo "sim $$plusargs: FAIL (see $(SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_RUNS); \
	echo "sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
	@touch $@

.PHONY: equiv-place check-floorplan latency signoff-function early

# Netlist of the placed layout
PLACE_NETLIST := $(BUILD)/3_place.v
$(eval $(call stamp,place_netlist,$(BUILD)/3_place.odb $(FLOW_COMMON) flow/write_netlist.tcl,netlist,$(BUILD)/3_place.odb))

$(PLACE_NETLIST): $(STAMPS)/place_netlist.sha
	@echo "netlist: 3_place.v"
	@INPUT_DB=$(BUILD)/3_place.odb OUTPUT_NETLIST=$@ \
	    $(call place_and_route,flow/write_netlist.tcl) > $(BUILD)/3_place_netlist.log 2>&1 \
	    || { tail -n 20 $(BUILD)/3_place_netlist.log; exit 1; }

# Equivalence of the placed netlist with the RTL
EQUIV_PLACE_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv_place
EQUIV_PLACE_HINTS := $(abspath $(SYNTH_DIR))/branch/stages $(abspath $(SYNTH_DIR))/top/stages
$(eval $(call stamp,equiv_place,$(PLACE_NETLIST) $(RTL_FILES) scripts/drop_port.py $(EQUIV_PLACE_JOB) tools/tools.mk,TAPS=$(TAPS),$(PLACE_NETLIST)))

equiv-place: $(EQUIV_PLACE_DIR)/passed

$(EQUIV_PLACE_DIR)/passed: $(STAMPS)/equiv_place.sha
	$(call prove_layout,$(EQUIV_PLACE_DIR),$(abspath $(PLACE_NETLIST)),$(EQUIV_PLACE_HINTS))
	@touch $@
	@echo "equivalence of the placed netlist: pass"

# Floorplan and scan check of the placed layout
# The chains are stitched after this stage, so SCAN_STITCHED=0 holds the SI pins to their ties instead.
# Each planted fault must then fail its item: a pin on the wrong edge, a turned SRAM, a cell in a halo,
# a flop without scan and a die of 1.185:1.
CHECK_FLOORPLAN_DIR := $(BUILD)/check_floorplan
FLOORPLAN_FAULTS := pin:pins macro:macros halo:halo flop:scan outline:outline
CHECK_FLOORPLAN_INPUTS := $(BUILD)/3_place.odb $(SYNTH_NETLIST) $(sort $(wildcard flow/*.tcl)) \
    scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl $(FLOORPLAN_SLOT_DEF)
$(eval $(call stamp,check_floorplan,$(CHECK_FLOORPLAN_INPUTS),FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA) FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION) FLOORPLAN_FACING=$(FLOORPLAN_FACING) FLOORPLAN_SLOT_DEF=$(FLOORPLAN_SLOT_DEF) SRAM_COUNT=$(SRAM_COUNT)$(if $(filter-out 8,$(SYNCHRONIZER_FLOPS)), SYNCHRONIZER_FLOPS=$(SYNCHRONIZER_FLOPS)),$(BUILD)/3_place.odb))

check-floorplan: $(CHECK_FLOORPLAN_DIR)/passed

$(CHECK_FLOORPLAN_DIR)/passed: $(STAMPS)/check_floorplan.sha
	@rm -rf $(CHECK_FLOORPLAN_DIR)
	@mkdir -p $(CHECK_FLOORPLAN_DIR)
	@status=0; \
	INPUT=$(BUILD)/3_place.odb SYNTH_NETLIST=$(SYNTH_NETLIST) SCAN_STITCHED=0 \
	    $(call place_and_route,scripts/check_floorplan.tcl) > $(CHECK_FLOORPLAN_DIR)/3_place.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL)  |^floorplan check' $(CHECK_FLOORPLAN_DIR)/3_place.log || tail -n 20 $(CHECK_FLOORPLAN_DIR)/3_place.log; \
	test $$status -eq 0
	@for case in $(FLOORPLAN_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; \
	    FAULT=$$fault INPUT_DB=$(BUILD)/3_place.odb OUTPUT_DB=$(CHECK_FLOORPLAN_DIR)/fault_$$fault.odb \
	        $(call place_and_route,tests/cases/floorplan_faults.tcl) > $(CHECK_FLOORPLAN_DIR)/fault_$$fault.log 2>&1 \
	        || { tail -n 20 $(CHECK_FLOORPLAN_DIR)/fault_$$fault.log; exit 1; }; \
	    status=0; \
	    INPUT=$(CHECK_FLOORPLAN_DIR)/fault_$$fault.odb SYNTH_NETLIST=$(SYNTH_NETLIST) SCAN_STITCHED=0 \
	        $(call place_and_route,scripts/check_floorplan.tcl) > $(CHECK_FLOORPLAN_DIR)/fault_$$fault.check.log 2>&1 || status=$$?; \
	    rm -f $(CHECK_FLOORPLAN_DIR)/fault_$$fault.odb; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL  $$item:" $(CHECK_FLOORPLAN_DIR)/fault_$$fault.check.log \
	        && grep -q '^floorplan check: FAIL' $(CHECK_FLOORPLAN_DIR)/fault_$$fault.check.log; then \
	        echo "check floorplan: fault $$fault fails $$(sed -n 's/^floorplan check: FAIL, .*failing: //p' $(CHECK_FLOORPLAN_DIR)/fault_$$fault.check.log), as it must"; \
	    else \
	        echo "check floorplan: fault $$fault was not caught by item $$item (exit $$status, see $(CHECK_FLOORPLAN_DIR)/fault_$$fault.check.log)"; \
	        exit 1; \
	    fi; \
	done
	@touch $@

# Latency test
LATENCY_DIR := $(BUILD)/latency
LATENCY_LIST := tests/latency.f
LATENCY_SOURCES := $(shell sed -n 's|^\([A-Za-z_./0-9-]*\.s\?v\)$$|\1|p' $(LATENCY_LIST) 2>/dev/null)
LATENCY_PLUSARGS ?=
$(eval $(call stamp,latency,$(LATENCY_LIST) $(LATENCY_SOURCES) tools/tools.mk,latency $(LATENCY_PLUSARGS)))

latency: $(LATENCY_DIR)/passed

$(LATENCY_DIR)/passed: $(STAMPS)/latency.sha
	@mkdir -p $(LATENCY_DIR)
	@status=0; \
	$(call simulate,$(LATENCY_LIST),latency_tb,$(LATENCY_PLUSARGS)) > $(LATENCY_DIR)/latency.log 2>&1 || status=$$?; \
	grep '^latency:' $(LATENCY_DIR)/latency.log || true; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(LATENCY_DIR)/latency.log | tail -n 1)" = "LATENCY PASS" ] \
	    && ! grep -q 'LATENCY FAIL' $(LATENCY_DIR)/latency.log; then \
	    echo "latency: pass"; \
	else \
	    echo "latency: FAIL (exit $$status, see $(LATENCY_DIR)/latency.log)"; exit 1; \
	fi
	@touch $@

# Netlist simulations of the final layout
# Both start the final netlist from an unknown state with the kit's cell models. The kit models only its RVT
# cells, so the LVT and SLVT ones are written into each run's folder under their own names. Each target then
# plants faults in copies of its inputs, and every fault must fail.
.PHONY: scan-shift reset-x
NETLIST_SIM_NETLIST := $(FINAL)/6_final.v
NETLIST_SIM_STAGE := $(FINAL)/6_final.odb
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SRAM_MODEL ?= tb/models/$(SRAM_MASTER).v

# File list of a netlist run, without the netlist and bench: $(call netlist_sim_list,FOLDER)
netlist_sim_list = printf '%s\n' '--timescale 1ns/1ps' '+incdir+$(1)' $(KIT_CELL_MODELS) \
    $(1)/cells/cells_L.v $(1)/cells/cells_SL.v $(SRAM_MODEL)

# Models of every flavour: $(call netlist_sim_cells,FOLDER)
define netlist_sim_cells
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@python3 scripts/cell_flavours.py $(1)/cells $(KIT_CELL_MODELS)
endef

# Scan shift
# A pattern goes through all 16 chains at 100 MHz in shift mode, and each scan_out must give it back after
# the chain's length, inverted as the chain report says. The faults are SI swapped within chain 3, which
# shortens it, and between chains 1 and 9, which crosses them. A report whose chain 3 is one flop short must
# be refused when the chain table is written.
SCAN_SHIFT_DIR := $(FINAL)/scan_shift

# Chain reports of the stitching stage, and of the final layout, which the shift reads
SCAN_CHAIN_REPORT := $(BUILD)/scan_chains.txt
SCAN_CHAIN_ORDER := $(BUILD)/scan_chains_order.txt
FINAL_CHAIN_REPORT := $(FINAL)/scan_chains.txt
FINAL_CHAIN_ORDER := $(FINAL)/scan_chains_order.txt
SCAN_SHIFT_INPUTS := $(NETLIST_SIM_NETLIST) $(FINAL_CHAIN_REPORT) $(FINAL_CHAIN_ORDER) $(KIT_CELL_MODELS) $(SRAM_MODEL) \
    tests/scan_shift_tb.sv tests/cases/netlist_faults.py scripts/scan_chain_table.py scripts/cell_flavours.py tools/tools.mk
$(eval $(call final_stamp,scan_shift,$(SCAN_SHIFT_INPUTS),scan_shift,$(NETLIST_SIM_STAGE)))

scan-shift: $(SCAN_SHIFT_DIR)/passed

$(SCAN_SHIFT_DIR)/passed: $(FINAL_STAMPS)/scan_shift.sha
	@rm -rf $(SCAN_SHIFT_DIR)
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(call netlist_sim_cells,$(SCAN_SHIFT_DIR))
	@python3 scripts/scan_chain_table.py $(FINAL_CHAIN_REPORT) $(FINAL_CHAIN_ORDER) $(SCAN_SHIFT_DIR)/scan_chains.svh
	@echo "scan shift: $(NETLIST_SIM_NETLIST), log in $(SCAN_SHIFT_DIR)/netlist.log"
	@start=$$(date +%s.%N); status=0; \
	{ $(call netlist_sim_list,$(SCAN_SHIFT_DIR)); echo $(NETLIST_SIM_NETLIST) tests/scan_shift_tb.sv; } \
	    > $(SCAN_SHIFT_DIR)/netlist.f; \
	$(call simulate_netlist,$(SCAN_SHIFT_DIR)/netlist.f,scan_shift_tb,) > $(SCAN_SHIFT_DIR)/netlist.log 2>&1 || status=$$?; \
	grep '^scan shift: chain' $(SCAN_SHIFT_DIR)/netlist.log || tail -n 20 $(SCAN_SHIFT_DIR)/netlist.log; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(SCAN_SHIFT_DIR)/netlist.log | tail -n 1)" != "SCAN SHIFT PASS" ]; then \
	    echo "scan shift: FAIL (exit $$status)"; exit 1; \
	fi; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "scan shift: pass in %.1f s\n", end - start }'
	@for case in si_within:'chain 3 FAIL: measured' si_across:'chain 9 FAIL: no length'; do \
	    fault=$${case%%:*}; message=$${case#*:}; status=0; \
	    python3 tests/cases/netlist_faults.py $$fault $(NETLIST_SIM_NETLIST) $(SCAN_SHIFT_DIR)/fault_$$fault.v \
	        --order $(FINAL_CHAIN_ORDER) > $(SCAN_SHIFT_DIR)/fault_$$fault.log 2>&1 \
	        || { cat $(SCAN_SHIFT_DIR)/fault_$$fault.log; exit 1; }; \
	    { $(call netlist_sim_list,$(SCAN_SHIFT_DIR)); echo $(SCAN_SHIFT_DIR)/fault_$$fault.v tests/scan_shift_tb.sv; } \
	        > $(SCAN_SHIFT_DIR)/fault_$$fault.f; \
	    $(call simulate_netlist,$(SCAN_SHIFT_DIR)/fault_$$fault.f,scan_shift_tb,) >> $(SCAN_SHIFT_DIR)/fault_$$fault.log 2>&1 \
	        || status=$$?; \
	    rm -f $(SCAN_SHIFT_DIR)/fault_$$fault.v; \
	    if [ $$status -ne 0 ] && grep -q "^scan shift: $$message" $(SCAN_SHIFT_DIR)/fault_$$fault.log \
	        && grep -q '^SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/fault_$$fault.log; then \
	        echo "scan shift: fault $$fault fails with \"$$(grep -m 1 "^scan shift: $$message" $(SCAN_SHIFT_DIR)/fault_$$fault.log \
	            | sed 's/^scan shift: //')\", as it must"; \
	    else \
	        echo "scan shift: fault $$fault was not caught (exit $$status, see $(SCAN_SHIFT_DIR)/fault_$$fault.log)"; exit 1; \
	    fi; \
	done
	@awk '$$1 == 3 && NF == 6 { $$2 = $$2 - 1 } { print }' $(FINAL_CHAIN_REPORT) > $(SCAN_SHIFT_DIR)/fault_report.txt
	@if python3 scripts/scan_chain_table.py $(SCAN_SHIFT_DIR)/fault_report.txt $(FINAL_CHAIN_ORDER) \
	    $(SCAN_SHIFT_DIR)/fault_report.svh > $(SCAN_SHIFT_DIR)/fault_report.log 2>&1; then \
	    echo "scan shift: the report with chain 3 one flop short was accepted"; exit 1; \
	else \
	    echo "scan shift: fault report fails with \"$$(sed 's/^scan_chain_table: //' $(SCAN_SHIFT_DIR)/fault_report.log)\", as it must"; \
	fi
	@touch $@

# Reset from an unknown state
# Both resets are held low for 4 cycles and released, with in_valid low and the AXI4-Lite port idle, once from
# time zero and once after 3 cycles clocked with the resets high. The control outputs must then be known and at
# their reset values. The fault is a copy of the netlist whose out_valid[0] port flop keeps its own value.
# Version 0x04's divider may pass one more pulse after assertion, so its trees judge cfg_clk_out after two edges.
RESET_X_DIR := $(FINAL)/reset_x
RESET_X_RUNS := unknown_cycles=0 unknown_cycles=3
RESET_X_PLUSARGS ?=
RESET_X_INPUTS := $(NETLIST_SIM_NETLIST) $(KIT_CELL_MODELS) $(SRAM_MODEL) tests/reset_x_tb.sv \
    tests/cases/netlist_faults.py scripts/cell_flavours.py tools/tools.mk
$(eval $(call final_stamp,reset_x,$(RESET_X_INPUTS),$(RESET_X_RUNS)$(if $(RESET_X_PLUSARGS), $(RESET_X_PLUSARGS)),$(NETLIST_SIM_STAGE)))

reset-x: $(RESET_X_DIR)/passed

$(RESET_X_DIR)/passed: $(FINAL_STAMPS)/reset_x.sha
	@rm -rf $(RESET_X_DIR)
	@mkdir -p $(RESET_X_DIR)
	$(call netlist_sim_cells,$(RESET_X_DIR))
	@{ $(call netlist_sim_list,$(RESET_X_DIR)); echo $(NETLIST_SIM_NETLIST) tests/reset_x_tb.sv; } > $(RESET_X_DIR)/netlist.f
	@echo "reset x: $(NETLIST_SIM_NETLIST), logs in $(RESET_X_DIR)"
	@for run in $(RESET_X_RUNS); do \
	    start=$$(date +%s.%N); status=0; \
	    $(call simulate_netlist,$(RESET_X_DIR)/netlist.f,reset_x_tb,+$$run $(RESET_X_PLUSARGS)) > $(RESET_X_DIR)/$$run.log 2>&1 \
	        || status=$$?; \
	    grep -E '^reset x: (.* judged from|first|FAIL)' $(RESET_X_DIR)/$$run.log | head -n 10; \
	    if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(RESET_X_DIR)/$$run.log | tail -n 1)" != "RESET X PASS" ]; then \
	        echo "reset x $$run: FAIL (exit $$status, see $(RESET_X_DIR)/$$run.log)"; exit 1; \
	    fi; \
	    awk -v run=$$run -v start=$$start -v end=$$(date +%s.%N) \
	        'BEGIN { printf "reset x %s: pass in %.1f s\n", run, end - start }'; \
	done
	@status=0; \
	python3 tests/cases/netlist_faults.py valid_hold $(NETLIST_SIM_NETLIST) $(RESET_X_DIR)/fault_valid_hold.v \
	    > $(RESET_X_DIR)/fault_valid_hold.log 2>&1 || { cat $(RESET_X_DIR)/fault_valid_hold.log; exit 1; }; \
	{ $(call netlist_sim_list,$(RESET_X_DIR)); echo $(RESET_X_DIR)/fault_valid_hold.v tests/reset_x_tb.sv; } \
	    > $(RESET_X_DIR)/fault_valid_hold.f; \
	$(call simulate_netlist,$(RESET_X_DIR)/fault_valid_hold.f,reset_x_tb,+unknown_cycles=0 $(RESET_X_PLUSARGS)) \
	    >> $(RESET_X_DIR)/fault_valid_hold.log 2>&1 \
	    || status=$$?; \
	rm -f $(RESET_X_DIR)/fault_valid_hold.v; \
	if [ $$status -ne 0 ] && grep -q '^reset x: FAIL .*: out_valid is unknown' $(RESET_X_DIR)/fault_valid_hold.log \
	    && grep -q '^RESET X FAIL' $(RESET_X_DIR)/fault_valid_hold.log; then \
	    echo "reset x: fault valid_hold fails with \"$$(grep -m 1 '^reset x: FAIL' $(RESET_X_DIR)/fault_valid_hold.log \
	        | sed 's/^reset x: FAIL //')\", as it must"; \
	else \
	    echo "reset x: fault valid_hold was not caught (exit $$status, see $(RESET_X_DIR)/fault_valid_hold.log)"; exit 1; \
	fi
	@touch $@

# Sign-off checks
# The sign-off command reads the locked files beside the project too, so these always run.
SIGNOFF_CONFIG := signoff/shama_pfb.toml
SIGNOFF_THREADS := 8
SIGNOFF_FUNCTION_DIR := $(BUILD)/signoff_function
SIGNOFF_EARLY_DIR := $(BUILD)/signoff_early

# $(call signoff_run,OUT_FOLDER,OPTIONS)
define signoff_run
	@echo "signoff $(2): log in $(1).log"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(1) $(2) > $(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF) |^ +(fail|error) ' $(1).log || tail -n 20 $(1).log; \
	test $$status -eq 0
endef

signoff-function:
	$(call signoff_run,$(SIGNOFF_FUNCTION_DIR),--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)

early: $(BUILD)/3_place.odb
	$(call signoff_run,$(SIGNOFF_EARLY_DIR),--early $(BUILD)/3_place.def)

# Vt census of the final layout
VT_CENSUS_DIR := $(FINAL)/vt_census
$(eval $(call final_stamp,vt_census,$(FINAL)/6_final.odb scripts/vt_census.tcl $(FLOW_COMMON),vt_census,$(FINAL)/6_final.odb))

vt-census: $(VT_CENSUS_DIR)/passed

$(VT_CENSUS_DIR)/passed: $(FINAL_STAMPS)/vt_census.sha
	@mkdir -p $(VT_CENSUS_DIR)
	@rm -f $@
	@INPUT_DB=$(FINAL)/6_final.odb $(call place_and_route,scripts/vt_census.tcl) > $(VT_CENSUS_DIR)/census.log 2>&1 \
	    || { tail -n 5 $(VT_CENSUS_DIR)/census.log; exit 1; }
	@grep -E '^(Vt census|vt census)' $(VT_CENSUS_DIR)/census.log
	@touch $@

# Hand-off views of the routed block
# Each release gets its own folder of views, checked against its own sign-off run. Each view is a step of its
# own. The Liberty views model one mode at one corner each, a session a view, from the mode's constraints
# without their driving cells. The SDC of each mode and corner is the timer's own copy of the constraints,
# resolved so that it reads alone. OpenSTA then times the hand-off netlist, SPEF and SDC by themselves at each
# corner, and the worst slacks must come within 1 ps of the sign-off run's.
# Every arc of every view is compared with its own reference: OpenSTA times the routed layout, its SPEF and the
# mode's constraints as sign-off does, one mode at one corner a session, and writes each port's setup and hold,
# clock-to-output delay and transition, the forwarded clock's delay, the clock tree latency, pulse width and
# least period. The check reads each table at the port's slew and load and allows 1 ps, the table's own
# interpolation error and, on a transition, 5 % ("Shama-PFB layout scripts", section "Hand-off views").
# Six planted faults must each fail their item, for each release, since each release's check reads its own
# views: a LEF of the wrong height, a func TT view that is a copy of the SS one, an output port without its
# budget, a shift view that is the func view, a shift view without its scan_in setup arcs and a func TT view
# with one setup table moved by 3 ps.
.PHONY: handoff handoff-1.0 handoff-views
FINAL_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
HANDOFF_DIR := $(FINAL)/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_SPEF := $(FINAL)/6_final.spef
HANDOFF_LAYOUT := $(addprefix $(FINAL)/,6_final.odb 6_final.def 6_final.v 6_final.gds) $(HANDOFF_SPEF) $(FINAL_CHAIN_REPORT)
HANDOFF_INPUTS := $(HANDOFF_LAYOUT) $(foreach corner,SS FF TT,$(FINAL_CLOCK_REPORT_DIR)/$(corner).txt) $(VT_CENSUS_DIR)/census.log \
    $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/handoff.tcl flow/late_tables.py flow/handoff_sdc.tcl rtl/$(TOP).v $$(FINAL_SIGNOFF_DIR)/report.json
HANDOFF_SCRIPTS := scripts/read_liberty_view.tcl scripts/check_handoff.py scripts/plant_handoff_fault.py
$(eval $(call final_stamp,handoff,$(HANDOFF_INPUTS),HANDOFF_THREADS=$(HANDOFF_THREADS),$(FINAL)/6_final.gds $(FINAL_CLOCK_REPORT_DIR)/passed $(VT_CENSUS_DIR)/passed))

HANDOFF_STEMS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBERTY := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_DIR)/$(TOP)_$(stem).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).v $(TOP).spef clock_latency.txt vt_census.txt scan_chains.txt $(TOP).lef \
    $(foreach stem,$(HANDOFF_STEMS),$(TOP)_$(stem).sdc)) $(HANDOFF_LIBERTY)
HANDOFF_TIMING := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_LOG_DIR)/timing/$(stem).txt)
HANDOFF_SEQ_DIR := $(HANDOFF_LOG_DIR)/liberty
HANDOFF_SEQ_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(foreach flavour,RVT LVT SLVT,$(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

# Kit Liberty of one corner, with the sequential cells from FOLDER: $(call kit_liberty,CORNER,FOLDER)
kit_liberty = $(foreach flavour,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_$(flavour)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz OA_$(flavour)_$(1)_nldm_211120.lib.gz SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
    $(2)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) $(KIT_LIB_DIR)/$(SRAM_MASTER).lib

# Kit Liberty of a mode, shift mode with the repaired clock gates: $(call mode_liberty,MODE,CORNER)
mode_liberty = $(call kit_liberty,$(2),$(if $(filter shift,$(1)),$(HANDOFF_SEQ_DIR),$(KIT_LIB_DIR)))

# A step with its log, which is shown when it fails: $(call handoff_step,LOG,COMMAND)
handoff_step = $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# Mode and corner of a stem such as func_SS
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

# $(call handoff_copy,SOURCE)
handoff_copy = @echo "handoff: $(@F), a copy of $(1)" && cp $(1) $@

# Releases 1.0, 2.1, 3.1, 4.1 and 5.1, one after the other, since each may bring release 1.0's layout up to date,
# and the grade's abstract is compared with 1.0's
handoff: handoff-1.0 .WAIT handoff-2.1 .WAIT handoff-3.1 .WAIT handoff-4.1 .WAIT handoff-5.1

handoff-1.0:
	@echo "handoff 1.0: views of $(BUILD), checked against $(SIGNOFF_DIR)/report.json"
	@$(MAKE) --no-print-directory FINAL=$(BUILD) FINAL_SIGNOFF_DIR=$(SIGNOFF_DIR) handoff-views

handoff-views: $(HANDOFF_DIR)/passed

$(HANDOFF_DIR)/%: PNR_THREADS = $(HANDOFF_THREADS)

$(HANDOFF_DIR) $(HANDOFF_LOG_DIR):
	@mkdir -p $@

# Copies of the layout, the netlist, the wires and the routed block's reports
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_DIR)
	$(call handoff_copy,$(FINAL)/6_final.gds)

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_DIR)
	$(call handoff_copy,$(FINAL)/6_final.v)

$(HANDOFF_DIR)/$(TOP).spef: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_DIR)
	$(call handoff_copy,$(HANDOFF_SPEF))

$(HANDOFF_DIR)/clock_latency.txt: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_DIR)
	@echo "handoff: $(@F), the routed clock report at SS, FF and TT"
	@cat $(foreach corner,SS FF TT,$(FINAL_CLOCK_REPORT_DIR)/$(corner).txt) > $@

$(HANDOFF_DIR)/scan_chains.txt: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_DIR)
	$(call handoff_copy,$(FINAL_CHAIN_REPORT))

$(HANDOFF_DIR)/vt_census.txt: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_DIR)
	@echo "handoff: $(@F)"
	@grep -E '^(Vt census|vt census)' $(VT_CENSUS_DIR)/census.log > $@

# Abstract, and the die outline from the database for its check
$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_STAMPS)/handoff.sha | $(HANDOFF_LOG_DIR)
	@echo "handoff: $(@F)"
	@$(call handoff_step,$(HANDOFF_LOG_DIR)/lef.log,VIEW=lef INPUT_DB=$(FINAL)/6_final.odb OUTPUT=$@ \
	    OUTLINE=$(HANDOFF_LOG_DIR)/outline.txt $(call place_and_route,flow/handoff.tcl))
	@grep '^outline: ' $(HANDOFF_LOG_DIR)/lef.log

# Liberty view of one mode at one corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_STAMPS)/handoff.sha $(HANDOFF_SEQ_LIBERTY) | $(HANDOFF_LOG_DIR)
	@echo "handoff: $(@F)"
	@$(call handoff_step,$(HANDOFF_LOG_DIR)/lib_$*.log,VIEW=lib MODE=$(call stem_mode,$*) CORNER=$(call stem_corner,$*) \
	    INPUT_DB=$(FINAL)/6_final.odb SPEF=$(HANDOFF_SPEF) OUTPUT=$@ VIEW_SDC=$(HANDOFF_LOG_DIR)/no_drivers_$*.sdc \
	    LIBERTY='$(call mode_liberty,$(call stem_mode,$*),$(call stem_corner,$*))' $(call place_and_route,flow/handoff.tcl))
	@grep -E '^(constraints|header): ' $(HANDOFF_LOG_DIR)/lib_$*.log

# Constraints of one mode at one corner, resolved
# OpenROAD picks the reference registers that sign-off picks, from the DEF, the same Liberty and the wires.
# The router picked other registers, and the port paths then came out up to 2.8 ps off sign-off's.
handoff_openroad = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(1)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(FINAL_STAMPS)/handoff.sha $(HANDOFF_SEQ_LIBERTY) | $(HANDOFF_LOG_DIR)
	@echo "handoff: $(@F)"
	@$(call handoff_step,$(HANDOFF_LOG_DIR)/sdc_$*.log,MODE=$(call stem_mode,$*) CORNER=$(call stem_corner,$*) \
	    DEF=$(FINAL)/6_final.def SPEF=$(HANDOFF_SPEF) OUTPUT=$@ \
	    LIBERTY='$(call kit_liberty,$(call stem_corner,$*),$(HANDOFF_SEQ_DIR))' $(call handoff_openroad,flow/handoff_sdc.tcl))
	@grep '^standalone sdc ' $(HANDOFF_LOG_DIR)/sdc_$*.log

# Sequential cells without the clock gates' arc condition
# OpenSTA passes no clock through an ICG whose SE is held high while the gate's arc to GCLK keeps its when
# condition, so shift mode would leave every register behind a gate unclocked. Sign-off times from the same
# repair, in both modes. The shift views and the standalone timing of shift mode read these copies, while
# func mode reads the kit's files as they are.
$(HANDOFF_SEQ_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q '^ *when : "(ENA) + (!ENA \* SE)";$$' $< || { echo "handoff: no clock gate arc condition in $<"; exit 1; }
	@sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@echo "handoff: $(@F), $$(grep -c '^ *when : "(ENA) + (!ENA \* SE)";$$' $<) gate arc conditions dropped"

# Standalone timing of one mode at one corner: $(call time_standalone,MODE,CORNER,SDC,REPORT)
# OpenSTA reads the kit's Liberty and the hand-off netlist, SPEF and SDC, and nothing else.
time_standalone = mkdir -p $(dir $(4)) && $(call handoff_step,$(basename $(4)).log,MODE=$(1) CORNER=$(2) TOP=$(TOP) \
    NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP).spef SDC=$(3) REPORT_FILE=$(4) \
    LIBERTY='$(call mode_liberty,$(1),$(2))' sta -no_init -exit scripts/time_standalone.tcl) \
    && grep '^standalone timing' $(basename $(4)).log

$(HANDOFF_LOG_DIR)/timing/%.txt: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_SEQ_LIBERTY) \
    scripts/time_standalone.tcl
	@$(call time_standalone,$(call stem_mode,$*),$(call stem_corner,$*),$<,$@)

# Arc reference of one mode at one corner: $(call arc_reference,STAGE,REPORT,STEM)
# The slews stage times the layout as sign-off does, from the same Liberty, and records the slew that each
# driving cell gives its port. The arcs stage leaves the driving cells out, as the views do, drives each port by
# that slew and writes every arc. One corner a session, since a session with several corners mixes them.
HANDOFF_ARC_DIR := $(HANDOFF_LOG_DIR)/arcs
HANDOFF_ARCS := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_ARC_DIR)/$(stem).arcs)
.SECONDARY: $(HANDOFF_ARCS:.arcs=.slews)
mode_sdc = $(if $(filter shift,$(1)),$(SDC_SHIFT),$(SDC_FUNC))
arc_reference = $(call handoff_step,$(2).log,STAGE=$(1) MODE=$(call stem_mode,$(3)) CORNER=$(call stem_corner,$(3)) \
    DEF=$(FINAL)/6_final.def SPEF=$(HANDOFF_SPEF) SDC=$(call mode_sdc,$(call stem_mode,$(3))) \
    SLEWS=$(HANDOFF_ARC_DIR)/$(3).slews REPORT_FILE=$(2) LIBERTY='$(call kit_liberty,$(call stem_corner,$(3)),$(HANDOFF_SEQ_DIR))' \
    $(call handoff_openroad,scripts/arc_reference.tcl))

$(HANDOFF_ARC_DIR)/%.slews: $(FINAL_STAMPS)/handoff.sha $(HANDOFF_SEQ_LIBERTY) scripts/arc_reference.tcl
	@mkdir -p $(@D)
	@echo "handoff: arc reference of $*, port slews"
	@$(call arc_reference,slews,$@,$*)

$(HANDOFF_ARC_DIR)/%.arcs: $(HANDOFF_ARC_DIR)/%.slews
	@echo "handoff: arc reference of $*, arcs"
	@$(call arc_reference,arcs,$@,$*)
	@grep '^arc reference $(call stem_mode,$*) $(call stem_corner,$*): ' $@.log | tail -n 1

# Planted faults, each a changed copy of one view or report under the same file name
HANDOFF_FAULT_FILES := $(addprefix $(HANDOFF_LOG_DIR)/,fault_size/$(TOP).lef fault_tt/$(TOP)_func_TT.lib fault_budget/func_SS.txt \
    fault_mode/$(TOP)_shift_SS.lib fault_scan_setup/$(TOP)_shift_SS.lib fault_arc/$(TOP)_func_TT.lib)

plant_copy = @mkdir -p $(@D) && cp $< $@ && echo "plant fault: $(@F) is a copy of $(<F)"

$(HANDOFF_LOG_DIR)/fault_size/$(TOP).lef: $(HANDOFF_DIR)/$(TOP).lef scripts/plant_handoff_fault.py
	@mkdir -p $(@D)
	@python3 scripts/plant_handoff_fault.py size $< $@

$(HANDOFF_LOG_DIR)/fault_tt/$(TOP)_func_TT.lib: $(HANDOFF_DIR)/$(TOP)_func_SS.lib
	$(plant_copy)

$(HANDOFF_LOG_DIR)/fault_mode/$(TOP)_shift_SS.lib: $(HANDOFF_DIR)/$(TOP)_func_SS.lib
	$(plant_copy)

$(HANDOFF_LOG_DIR)/fault_scan_setup/$(TOP)_shift_SS.lib: $(HANDOFF_DIR)/$(TOP)_shift_SS.lib scripts/plant_handoff_fault.py
	@mkdir -p $(@D)
	@python3 scripts/plant_handoff_fault.py setup $< $@

$(HANDOFF_LOG_DIR)/fault_arc/$(TOP)_func_TT.lib: $(HANDOFF_DIR)/$(TOP)_func_TT.lib scripts/plant_handoff_fault.py
	@mkdir -p $(@D)
	@python3 scripts/plant_handoff_fault.py arc $< $@

$(HANDOFF_LOG_DIR)/fault_budget/$(TOP)_func_SS.sdc: $(HANDOFF_DIR)/$(TOP)_func_SS.sdc scripts/plant_handoff_fault.py
	@mkdir -p $(@D)
	@python3 scripts/plant_handoff_fault.py budget $< $@

$(HANDOFF_LOG_DIR)/fault_budget/func_SS.txt: $(HANDOFF_LOG_DIR)/fault_budget/$(TOP)_func_SS.sdc $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_DIR)/$(TOP).spef scripts/time_standalone.tcl
	@$(call time_standalone,func,SS,$<,$@)

# Read back the LEF and the Liberty views and check them with the standalone timing and the arc references:
# $(call check_handoff,FOLDER,FILES)
# FILES holds the LEF, the Liberty views, the timing reports and the arc references. A view's mode and corner come
# from its file name, a reference's from its own first lines.
HANDOFF_CHECKED := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBERTY) $(HANDOFF_TIMING) $(HANDOFF_ARCS)
liberty_stem = $(patsubst $(TOP)_%.lib,%,$(notdir $(1)))
read_liberty_view = LIBERTY=$(3) CELL=$(TOP) REPORT_FILE=$(1)/pins_$(2).txt sta -no_init -exit scripts/read_liberty_view.tcl \
    > $(1)/read_$(2).log 2>&1
check_handoff = mkdir -p $(1) \
    && VIEW=check_lef LEF=$(filter %.lef,$(2)) OUTPUT=$(1)/lef_pins.txt $(call place_and_route,flow/handoff.tcl) > $(1)/lef_read.log 2>&1 \
    $(foreach view,$(filter %.lib,$(2)),&& $(call read_liberty_view,$(1),$(call liberty_stem,$(view)),$(view))) \
    && python3 scripts/check_handoff.py --rtl rtl/$(TOP).v --outline $(HANDOFF_LOG_DIR)/outline.txt --lef-report $(1)/lef_pins.txt \
        $(foreach view,$(filter %.lib,$(2)),--view $(subst _, ,$(call liberty_stem,$(view))) $(view) $(1)/pins_$(call liberty_stem,$(view)).txt) \
        $(foreach report,$(filter %.txt,$(2)),--timing $(report)) $(foreach reference,$(filter %.arcs,$(2)),--arcs $(reference)) \
        --signoff $(FINAL_SIGNOFF_DIR)/report.json > $(1)/check.log 2>&1

# The checked files with a fault's copy in place of the file of the same name: $(call with_fault,FAULT_FILE)
with_fault = $(filter-out %/$(notdir $(1)),$(HANDOFF_CHECKED)) $(1)

# A planted fault must fail its item with the words given: $(call handoff_fault,NAME,ITEM,WORDS,FAULT_FILE)
define handoff_fault
	@status=0; $(call check_handoff,$(HANDOFF_LOG_DIR)/fault_$(1),$(call with_fault,$(4))) || status=1; \
	found=$$(grep '^FAIL  $(2): ' $(HANDOFF_LOG_DIR)/fault_$(1)/check.log | grep -m 1 -F '$(3)' | sed 's/^FAIL  //'); \
	if [ $$status -ne 0 ] && [ -n "$$found" ] && grep -q '^handoff check: FAIL' $(HANDOFF_LOG_DIR)/fault_$(1)/check.log; then \
	    echo "handoff: fault $(1) fails with \"$$found\", as it must"; \
	else \
	    echo "handoff: fault $(1) does not fail $(2) with \"$(3)\" (exit $$status, see $(HANDOFF_LOG_DIR)/fault_$(1))"; exit 1; \
	fi
endef

# The faults are planted even where the views fail, so that every item is seen to fail once.
$(HANDOFF_DIR)/passed: $(HANDOFF_VIEWS) $(HANDOFF_TIMING) $(HANDOFF_ARCS) $(HANDOFF_FAULT_FILES) $(HANDOFF_SCRIPTS)
	@rm -f $@ $(HANDOFF_LOG_DIR)/views/failed
	@echo "handoff: checking the views, the standalone timing and every arc against $(FINAL_SIGNOFF_DIR)"
	@status=0; \
	$(call check_handoff,$(HANDOFF_LOG_DIR)/views,$(HANDOFF_CHECKED)) || status=1; \
	grep -E '^(pass|FAIL)  |^(check handoff|handoff check)' $(HANDOFF_LOG_DIR)/views/check.log || tail -n 20 $(HANDOFF_LOG_DIR)/views/*.log; \
	test $$status -eq 0 || touch $(HANDOFF_LOG_DIR)/views/failed
	$(call handoff_fault,size,lef,size,$(HANDOFF_LOG_DIR)/fault_size/$(TOP).lef)
	$(call handoff_fault,tt,corners_func,the TT view is the SS view,$(HANDOFF_LOG_DIR)/fault_tt/$(TOP)_func_TT.lib)
	$(call handoff_fault,budget,sdc_func,unconstrained endpoint,$(HANDOFF_LOG_DIR)/fault_budget/func_SS.txt)
	$(call handoff_fault,mode,lib_shift_SS,the shift view is the func view,$(HANDOFF_LOG_DIR)/fault_mode/$(TOP)_shift_SS.lib)
	$(call handoff_fault,scan_setup,lib_shift_SS,scan_in* bits have no setup arc,$(HANDOFF_LOG_DIR)/fault_scan_setup/$(TOP)_shift_SS.lib)
	$(call handoff_fault,arc,arcs_func_TT,in_data[37] setup_rising rise_constraint,$(HANDOFF_LOG_DIR)/fault_arc/$(TOP)_func_TT.lib)
	@test ! -f $(HANDOFF_LOG_DIR)/views/failed || { echo "handoff: the views fail their check, see $(HANDOFF_LOG_DIR)/views/check.log"; exit 1; }
	@for file in $(HANDOFF_DIR)/*; do \
	    case " $(HANDOFF_VIEWS) $(HANDOFF_DIR)/passed $(HANDOFF_LOG_DIR) " in *" $$file "*) ;; \
	    *) echo "handoff: $$(basename $$file) is no view of this build, removed"; rm -rf $$file;; esac; \
	done
	@ls -l $(HANDOFF_DIR) | awk 'NR > 1 && $$NF != "check" { printf "handoff: %-24s %12d bytes\n", $$NF, $$5 }'
	@touch $@

# Whole sign-off from the RTL to the GDS, then the project's own checks of what the command does not measure
# Each own check runs even when one before it fails, so a run shows every miss.
SIGNOFF_DIR := build/signoff/shama_pfb
# --record renews runs/signoff.csv, which a release run then compares against
SIGNOFF_OPTIONS ?=
OWN_CHECKS := latency check-floorplan clock-report-final scan-shift reset-x vt-census

# Run make steps in order, each even when one before it fails, and count the misses: $(call run_steps,LABEL,STEPS)
define run_steps
	@failed=0; \
	for step in $(2); do \
	    $(MAKE) --no-print-directory $$step || { echo "$(1): $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "$(1): $$failed of $(words $(2)) failed"; \
	test $$failed -eq 0
endef

.PHONY: signoff signoff-command vt-census
signoff-command: $(BUILD)/6_final.gds
	@mkdir -p $(dir $(SIGNOFF_DIR))
	$(call signoff_run,$(SIGNOFF_DIR),$(SIGNOFF_OPTIONS))

# Checks of version 0x02's sources, on which the grade's tree is built: the REALIGN_COUNT test, and a patch
# seen to fail when it does not apply exactly
VERSION_02_CHECKS := eco-realign-test eco-patch-fault

# Steps of each release, taken when a rule runs, since the grade's come from its own file
RELEASE_1.0_STEPS = signoff-command $(OWN_CHECKS)
RELEASE_2.1_STEPS = grade-signoff-command $(OWN_CHECKS_GRADE) grade-spare-picture $(VERSION_02_CHECKS)
RELEASE_3.1_STEPS = compact-signoff-command $(OWN_CHECKS_COMPACT) compact-place-picture compact-timing-909
RELEASE_4.1_STEPS = w256-signoff-command $(OWN_CHECKS_W256) w256-place-picture
RELEASE_5.1_STEPS = lp-signoff-command lp-1100-signoff-command $(OWN_CHECKS_LP) lp-place-picture

# Release 1.0 is built, signed off and checked first, then the 1.2 GHz grade, then the compact derivative, whose
# checks read the abstracts of 1.0 and 2.1, then the four-macro derivative and the power-recovery respin, both in
# 2.1's slot
.PHONY: signoff-1.0 signoff-2.1 signoff-3.1 signoff-4.1 signoff-5.1
signoff: $(BUILD)/6_final.gds
	$(call run_steps,signoff,$(RELEASE_1.0_STEPS) $(RELEASE_2.1_STEPS) $(RELEASE_3.1_STEPS) $(RELEASE_4.1_STEPS) \
	    $(RELEASE_5.1_STEPS))

# One release alone
signoff-1.0 signoff-2.1 signoff-3.1 signoff-4.1 signoff-5.1:
	$(call run_steps,$@,$(RELEASE_$(@:signoff-%=%)_STEPS))

# Continuous integration
# Quick and independent steps come first.
# The steps of version 0x02, the grade and the derivatives apply their patches, so a patch that no longer applies
# fails them.
CI_STEPS := lint latency sim synth sdc-check reset-paths-fault equiv place check-floorplan equiv-place signoff-function early \
    eco-realign-test grade-lint grade-signoff-bench grade-early grade-spare-census \
    compact-lint compact-signoff-bench compact-check-floorplan compact-early compact-reset-paths \
    w256-lint w256-signoff-bench w256-check-floorplan w256-early w256-reset-paths lp-lint lp-signoff-bench lp-1100-signoff-bench lp-check-floorplan lp-early lp-reset-paths

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "ci: $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

# Sources of version 0x02, the 1.2 GHz grade, and the patches of versions 0x03 and 0x04
include eco/function.mk grade_1200/grade.mk eco/versions.mk

# Compact derivative of the grade
include compact_1200/compact.mk

# Derivative of the grade with four 256x256 SRAMs
include w256_1200/w256.mk w256_1200/faults.mk

# Power-recovery respin of the grade, and the power reports of the grade's layouts
include lp_1200/lp.mk power.mk
