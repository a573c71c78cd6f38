# Power reports of final layouts

ifndef GRADE_BUILD
$(error power.mk takes its paths from grade_1200/grade.mk, so it must be included after that file)
endif

POWER_THREADS ?= 4
POWER_SCOPE := shama_pfb_tb/dut
POWER_SRAM_MW ?= 2.75
POWER_MIN_COVERAGE ?= 95
POWER_SIGNOFF_REPORT ?=
POWER_SCRIPTS := tests/power_activity.sv scripts/power_report.tcl scripts/cell_flavours.py $(FLOW_COMMON) tools/tools.mk power.mk

# The model package and bench of a source tree, without its RTL: $(call power_bench,TREE)
power_bench = grep -E '^(model/.*|tb/[^/]*)\.sv$$' $(1)/tb/sim.f | sed 's,^,$(1)/,'

# Activity of the workload on a netlist, then the power report of its layout
# $(call power_report,LABEL,DB,NETLIST,SPEF_OR_EMPTY,TREE,OUT_DIR,PLUSARGS)
# The netlist runs under TREE's bench, with TREE's SRAM model and the kit's cell models, and the bench must pass,
# since a failing run is no workload. Without a SPEF the report estimates the wires from the placement. The
# caller sets PNR_THREADS, and POWER_SIGNOFF_REPORT for the comparison line.
define power_report
	@mkdir -p $(6)
	@rm -rf $(6)/cells $(6)/activity.vcd $(6)/netlist.f $(6)/netlist.log $(6)/power.txt $(6)/power.tsv $(6)/report.log
	$(call netlist_sim_cells,$(6))
	@{ printf '%s\n' '--timescale 1ns/1ps' '+incdir+$(5)/tb' $(KIT_CELL_MODELS) $(6)/cells/cells_L.v $(6)/cells/cells_SL.v \
	    $(5)/tb/models/$(SRAM_MASTER).v; $(call power_bench,$(5)); echo $(3) tests/power_activity.sv; } > $(6)/netlist.f
	@echo "power $(1): workload on $(3), log in $(6)/netlist.log"
	@start=$$(date +%s.%N); status=0; \
	$(call simulate_netlist,$(6)/netlist.f,shama_pfb_tb,$(7) +activity_vcd=$(6)/activity.vcd) > $(6)/netlist.log 2>&1 \
	    || status=$$?; \
	grep -E '^(power activity|BENCH)' $(6)/netlist.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(6)/netlist.log || [ ! -s $(6)/activity.vcd ]; then \
	    echo "power $(1): the netlist run failed (exit $$status, see $(6)/netlist.log)"; exit 1; \
	fi; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v size=$$(stat -c %s $(6)/activity.vcd) \
	    'BEGIN { printf "power $(1): activity in %.1f s, %.0f MB of dump\n", end - start, size / 1e6 }'
	@echo "power $(1): report of $(2), log in $(6)/report.log"
	@start=$$(date +%s.%N); status=0; \
	LABEL='$(1)' INPUT_DB=$(2) SPEF=$(4) SDC=$(5)/constraints/func.sdc ACTIVITY=$(6)/activity.vcd ACTIVITY_SCOPE=$(POWER_SCOPE) \
	    REPORT_FILE=$(6)/power.txt TABLE_FILE=$(6)/power.tsv SRAM_ASSUMED_MW=$(POWER_SRAM_MW) \
	    MIN_DUMP_COVERAGE=$(POWER_MIN_COVERAGE) SIGNOFF_REPORT=$(POWER_SIGNOFF_REPORT) \
	    $(call place_and_route,scripts/power_report.tcl) > $(6)/report.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then grep -E '^(Error|power report)' $(6)/report.log | tail -n 5; \
	    echo "power $(1): the report failed (exit $$status, see $(6)/report.log)"; exit 1; fi; \
	grep -E '^power report: ([0-9.]+% of|$(1),|sign-off)' $(6)/report.log; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "power $(1): report in %.1f s, $(6)/power.txt\n", end - start }'
endef

# Power of release 2.1's final layout
# The layout and the grade's source tree are read as they stand and never rebuilt from here, since the grade's own
# sign-off reads them.
.PHONY: grade-power-report grade-power-layout grade-power-fault
GRADE_POWER_DIR := $(GRADE_BUILD)/power_report
GRADE_POWER_STAMPS := $(GRADE_POWER_DIR)/stamps
GRADE_POWER_LAYOUT := $(addprefix $(GRADE_BUILD)/,6_final.odb 6_final.v 6_final.spef)
GRADE_POWER_PLUSARGS := +test=workload +period_ns=$(GRADE_PERIOD_NS)
GRADE_POWER_BENCH := $$(wildcard $(GRADE_TREE)/tb/sim.f $(GRADE_TREE)/tb/*.sv $(GRADE_TREE)/tb/*.svh $(GRADE_TREE)/tb/models/*.v \
    $(GRADE_TREE)/model/*.sv $(GRADE_TREE)/constraints/func.sdc)
GRADE_POWER_INPUTS := $(GRADE_POWER_LAYOUT) $(GRADE_POWER_BENCH) $(KIT_CELL_MODELS) $(POWER_SCRIPTS) \
    $$(wildcard $(GRADE_SIGNOFF_DIR)/report.json)

grade_power_stamp = $(subst $(STAMPS),$(GRADE_POWER_STAMPS),$(call stamp,$(1),$(2),$(3),$(4)))
$(eval $(call grade_power_stamp,power,$(GRADE_POWER_INPUTS),$(GRADE_POWER_PLUSARGS) POWER_SRAM_MW=$(POWER_SRAM_MW) POWER_MIN_COVERAGE=$(POWER_MIN_COVERAGE),grade-power-layout))

grade-power-layout:
	@for file in $(GRADE_POWER_LAYOUT); do \
	    test -f $$file || { echo "power release 2.1: no $$file, make grade-6_final.gds first"; exit 1; }; \
	done
	@test -f $(GRADE_TREE)/tb/sim.f || { echo "power release 2.1: no $(GRADE_TREE)/tb/sim.f, make grade-tree first"; exit 1; }

grade-power-report: $(GRADE_POWER_DIR)/power.txt

$(GRADE_POWER_DIR)/power.txt grade-power-fault: PNR_THREADS = $(POWER_THREADS)
$(GRADE_POWER_DIR)/power.txt: POWER_SIGNOFF_REPORT = $(wildcard $(GRADE_SIGNOFF_DIR)/report.json)

$(GRADE_POWER_DIR)/power.txt: $(GRADE_POWER_STAMPS)/power.sha
	$(call power_report,release 2.1,$(GRADE_BUILD)/6_final.odb,$(GRADE_BUILD)/6_final.v,$(GRADE_BUILD)/6_final.spef,$(GRADE_TREE),$(GRADE_POWER_DIR),$(GRADE_POWER_PLUSARGS))

# The report must refuse activity that does not fit the layout
# The faults are an empty file, the dump read under the bench's top instead of the design, and the final netlist's
# dump on the grade's placement, whose repair buffers and nets differ. Each must fail with its own message.
GRADE_POWER_FAULT_DIR := $(GRADE_POWER_DIR)/faults
GRADE_POWER_FAULTS := \
    empty:$(GRADE_POWER_FAULT_DIR)/empty.vcd:$(POWER_SCOPE):$(GRADE_BUILD)/6_final.odb:'holds no activity' \
    scope:$(GRADE_POWER_DIR)/activity.vcd:shama_pfb_tb:$(GRADE_BUILD)/6_final.odb:'no pin took its activity' \
    placement:$(GRADE_POWER_DIR)/activity.vcd:$(POWER_SCOPE):$(GRADE_BUILD)/3_place.odb:'pins took their activity from the dump'

grade-power-fault: $(GRADE_POWER_DIR)/power.txt
	@rm -rf $(GRADE_POWER_FAULT_DIR)
	@mkdir -p $(GRADE_POWER_FAULT_DIR)
	@: > $(GRADE_POWER_FAULT_DIR)/empty.vcd
	@for case in $(GRADE_POWER_FAULTS); do \
	    fault=$${case%%:*}; rest=$${case#*:}; activity=$${rest%%:*}; rest=$${rest#*:}; scope=$${rest%%:*}; rest=$${rest#*:}; \
	    layout=$${rest%%:*}; message=$${rest#*:}; status=0; \
	    INPUT_DB=$$layout SDC=$(GRADE_TREE)/constraints/func.sdc ACTIVITY=$$activity ACTIVITY_SCOPE=$$scope \
	        REPORT_FILE=$(GRADE_POWER_FAULT_DIR)/$$fault.txt TABLE_FILE=$(GRADE_POWER_FAULT_DIR)/$$fault.tsv \
	        $(call place_and_route,scripts/power_report.tcl) > $(GRADE_POWER_FAULT_DIR)/$$fault.log 2>&1 || status=$$?; \
	    found=$$(grep -m 1 -o "power report: .*$$message.*" $(GRADE_POWER_FAULT_DIR)/$$fault.log); \
	    if [ $$status -ne 0 ] && [ -n "$$found" ] && [ ! -f $(GRADE_POWER_FAULT_DIR)/$$fault.txt ]; then \
	        echo "power release 2.1: fault $$fault fails with \"$${found#power report: }\", as it must"; \
	    else \
	        echo "power release 2.1: fault $$fault was not caught (exit $$status, see $(GRADE_POWER_FAULT_DIR)/$$fault.log)"; exit 1; \
	    fi; \
	done

# Power at placement and on the final layout of releases 2.1 and 5.0
# The placed netlist runs the workload as the final one does, with ideal clocks and wires estimated from the
# placement, so a placement is compared only with another placement.
.PHONY: grade-power-place lp-power-place lp-power-report
POWER_PLUSARGS := +test=workload +period_ns=$(GRADE_PERIOD_NS)

grade-power-place lp-power-place lp-power-report: PNR_THREADS = $(POWER_THREADS)

grade-power-place: grade-slot
	@+$(GRADE_MAKE) $(GRADE_BUILD)/3_place.v
	$(call power_report,release 2.1 placement,$(GRADE_BUILD)/3_place.odb,$(GRADE_BUILD)/3_place.v,,$(GRADE_TREE),$(GRADE_BUILD)/power_place,$(POWER_PLUSARGS))

lp-power-place: lp-place
	@+$(LP_MAKE) $(LP_BUILD)/3_place.v
	$(call power_report,release 5.1 placement,$(LP_BUILD)/3_place.odb,$(LP_BUILD)/3_place.v,,$(LP_TREE),$(LP_BUILD)/power_place,$(POWER_PLUSARGS))

lp-power-report: POWER_SIGNOFF_REPORT = $(wildcard $(LP_SIGNOFF_DIR)/report.json)
lp-power-report: lp-6_final.gds lp-6_final.spef
	$(call power_report,release 5.1,$(LP_BUILD)/6_final.odb,$(LP_BUILD)/6_final.v,$(LP_BUILD)/6_final.spef,$(LP_TREE),$(LP_BUILD)/power_report,$(POWER_PLUSARGS))
