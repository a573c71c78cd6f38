# Tool calls of Shama-PFB

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 8
NETLIST_SIM_THREADS ?= 4
EQUIV_THREADS ?= 8

# Versions, part of every stage stamp
TOOL_VERSIONS := $(shell for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -n 1; done)

# Slow-corner Liberty of every flavour and the SRAM
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBERTY := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz))) \
    $(KIT_LIB_DIR)/$(SRAM_MASTER).lib

# Lint: $(call lint_rtl,CELL_STUBS)
lint_rtl = gatesyn lint --rules chip --top $(TOP) --ours $(1) --empty-blackboxes $(RTL_FILES)

# Synthesis: $(call synthesize,PART)
synthesize = PROJECT_ROOT=$(CURDIR) SYNTH_DIR=$(abspath $(SYNTH_DIR)) TAPS=$(TAPS) BRANCH_VT='$(BRANCH_VT)' THREADS=$(SYNTH_THREADS) \
    gatesyn tools/synth.tcl $(1)

# Synthesis of another source tree, such as the ECO's patched copy: $(call synthesize_tree,PART,ROOT,FOLDER)
synthesize_tree = PROJECT_ROOT=$(abspath $(2)) SYNTH_DIR=$(abspath $(3)) TAPS=$(TAPS) BRANCH_VT='$(BRANCH_VT)' THREADS=$(SYNTH_THREADS) \
    gatesyn tools/synth.tcl $(1)

# Place and route: $(call place_and_route,SCRIPT)
place_and_route = THREADS=$(PNR_THREADS) laypnr -exit $(1)

# Pictures: $(call draw,SCRIPT)
draw = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)

# Simulation: $(call simulate,FILE_LIST,TOP,PLUSARGS)
# A run whose plusargs ask Verilator for a random start (+verilator+rand+reset+2 with +verilator+seed+N) starts
# the design's registers from random two-state values of seed N here too, since Poppy ignores those plusargs.
random_start = $$(echo "$(1)" | sed -n 's/.*+verilator+rand+reset+2.*+verilator+seed+\([0-9][0-9]*\).*/--two-state=random:\1 --two-state-module $(TOP)/p')
simulate = poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) --seed 1 $(call random_start,$(3)) $(3)

# Netlist simulation with the kit's cell models, four-state and without their timing:
# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS)
simulate_netlist = poppy sim -f $(1) --top $(2) --threads $(NETLIST_SIM_THREADS) --seed 1 -nospecify $(3)

# Job templates of the equivalence checks
EQUIV_SYNTH_JOB := tools/eqcheck.yaml
EQUIV_PLACE_JOB := tools/eqcheck_place.yaml

# Equivalence of one part: $(call prove_part,FOLDER,TOP,CLOCK,NETLIST,STAGES,REFERENCE_OPTIONS)
# The checker refuses inputs in its working folder and paths through links, so each part runs in the
# real folder with its inputs one folder below. An x in the reference (the findings say where)
# lets the netlist take either value there.
define prove_part
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top $(2) -G TAPS=$(TAPS) $(foreach lib,$(KIT_LIBERTY),--lib $(lib)) $(6) \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(abspath $(RTL_FILES)) > $(1)/reference.log 2>&1
	@cp $(4) $(1)/in/net.v
	@cp -r $(5) $(1)/in/stages
	@golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(2)|g" -e "s|@CLOCK@|$(3)|g" -e "s|@GOLDEN_X@|$$golden_x|g" -e "s|@THREADS@|$(EQUIV_THREADS)|g" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBERTY),'$(lib)'))|g" \
	    tools/eqcheck.yaml > $(1)/job.yaml
	@echo "equivalence of $(2): running in $(1)"
	@cd $(1) && status=0 && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    grep 'Verdict:' run.log || true; \
	    test $$status -eq 0
endef

# A hint folder's copy is named after the part that wrote it (synth/branch/stages gives hints_branch)
hint_name = hints_$(notdir $(patsubst %/,%,$(dir $(1))))

# Equivalence of a layout's netlist with the whole RTL: $(call prove_layout,FOLDER,NETLIST,HINT_FOLDERS)
# Scan is held off (scan_en and scan_mode low). scan_out is tied low in the RTL and rewired by the
# scan chains, so it is taken off the reference and off a copy of the netlist.
define prove_layout
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@gatesyn ref --top $(TOP) -G TAPS=$(TAPS) $(foreach lib,$(KIT_LIBERTY),--lib $(lib)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(abspath $(RTL_FILES)) > $(1)/reference.log 2>&1 \
	    || { tail -n 20 $(1)/reference.log; exit 1; }
	@python3 scripts/drop_port.py $(2) scan_out $(1)/in/net.v
	@$(foreach hints,$(3),cp -r $(hints) $(1)/in/$(call hint_name,$(hints));)
	@golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@GOLDEN_X@|$$golden_x|g" -e "s|@THREADS@|$(EQUIV_THREADS)|g" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBERTY),'$(lib)'))|g" \
	    -e "s|@HINTS@|$(subst $(space),$(comma) ,$(foreach hints,$(3),'in/$(call hint_name,$(hints))'))|g" \
	    tools/eqcheck_place.yaml > $(1)/job.yaml
	@echo "equivalence of the layout netlist: running in $(1)"
	@cd $(1) && status=0 && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	    grep 'Verdict:' run.log || true; \
	    test $$status -eq 0
endef

# Registers and clock gates whose next state or enable differs between two netlists, as one shell command
# $(call compare_netlists,FOLDER,BEFORE,AFTER,LIST,OPTIONS)
# Both netlists are compared register by register (the registers of AFTER carry BEFORE's names), and the
# checker's diagnosis, which must decide every point, gives the differing ones. FOLDER must be a real path.
# OPTIONS may be --allow-equal, which writes an empty list for two equal netlists.
EQUIV_ECO_JOB := tools/eqcheck_eco.yaml
compare_netlists = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/before.v && cp $(3) $(1)/in/after.v \
    && sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(EQUIV_THREADS)|g" \
        -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(KIT_LIBERTY),'$(lib)'))|g" $(EQUIV_ECO_JOB) > $(1)/job.yaml \
    && echo "eco compare: $(notdir $(2)) against $(notdir $(3)), in $(1)" \
    && { status=0; (cd $(1) && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
        python3 tools/eco_changed.py $(5) $(1)/report.json $$status $(4); }
