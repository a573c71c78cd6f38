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
FLOW_COMMON := flow/libraries.tcl

include tools/tools.mk

# The flow scripts read these
export BUILD_DIR := $(BUILD)
export THREADS := $(PNR_THREADS)
export SDC_FUNC
export SDC_SHIFT

.PHONY: all lint synth sdc-check floorplan place picture equiv sim ci clean FORCE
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
$(eval $(call stamp,$(SYNTH_NAME),$(SYNTH_INPUTS),TAPS=$(TAPS) BRANCH_VT=$(BRANCH_VT)))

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

# Floorplan, power grid and scan flops
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),FLOORPLAN_CELL_AREA=$(FLOORPLAN_CELL_AREA),$(SYNTH_NETLIST)))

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
PLACE_INPUTS := $(BUILD)/2_scan.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/place.tcl flow/report_timing.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY),$(BUILD)/2_scan.odb))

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

# Equivalence of the synthesized parts with the RTL
EQUIV_DIR := $(shell mkdir -p $(BUILD) && realpath $(BUILD))/$(patsubst synth%,equiv%,$(SYNTH_NAME))
$(eval $(call stamp,$(notdir $(EQUIV_DIR)),$(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck.yaml tools/tools.mk,TAPS=$(TAPS),$(SYNTH_NETLIST)))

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

# Continuous integration
CI_STEPS := lint sim synth sdc-check equiv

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
