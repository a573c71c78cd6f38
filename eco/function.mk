# Version 0x02 function change: patched copy of the sources and its tests

.PHONY: eco-tree eco-lint eco-sim eco-latency eco-realign-test eco-patch-fault eco-function

ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_FOLDERS := rtl model tb tests constraints
ECO_SOURCES := $(sort $(shell find $(ECO_FOLDERS) -type f)) design.json

# The layout steps read these
export ECO_TREE := $(ECO_DIR)/tree
export ECO_DESIGN := $(ECO_DIR)/design.json

# Taken once the tree is there
ECO_RTL_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/*.v))

# Point a file list of the tree into it: $(call eco_file_list,LIST,OUTPUT)
eco_file_list = sed -E -e 's|^([A-Za-z_./0-9-]+\.s?v)$$|$(ECO_TREE)/\1|' -e 's|^\+incdir\+(.*)$$|+incdir+$(ECO_TREE)/\1|' $(1) > $(2)

# Whether a test log ends in its pass line and holds no fail line: $(call eco_passed,LOG,PASS_LINE,FAIL_WORDS)
eco_passed = { [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "$(2)" ] && ! grep -q '$(3)' $(1); }

# Seconds since the time in the shell variable start
eco_seconds = awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'

# Apply patches to a tree, with their logs beside the rule's target: $(call apply_patches,LABEL,TREE,PATCHES,SOURCES)
define apply_patches
	@for patch in $(3); do \
	    log=$(@D)/$$(basename $$patch .patch)_patch.log; \
	    status=0; \
	    patch -p1 --batch --forward -F 0 --no-backup-if-mismatch --reject-file=- -d $(2) -i $(CURDIR)/$$patch \
	        > $$log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || grep -q 'offset' $$log; then \
	        sed 's/^/    /' $$log; \
	        echo "$(1): $$patch does not apply cleanly to the $(4), so the tree is not made"; \
	        rm -rf $(2); exit 1; \
	    fi; \
	    echo "$(1): $$patch:$$(sed -n "s/^patching file / /p" $$log | tr -d "\n")"; \
	done
endef

# Patched tree
# Each patch must apply exactly where it was made: no fuzz, and no offset either. An include that names a
# folder is read from the working folder first, so the release's copy of that file must equal the tree's.
$(eval $(call stamp,eco_tree,$(ECO_SOURCES) $(ECO_PATCHES) eco/tree_design.py,$(ECO_TREE)))

eco-tree: $(ECO_DESIGN)

$(ECO_DESIGN): $(STAMPS)/eco_tree.sha
	@rm -rf $(ECO_TREE) $@
	@mkdir -p $(ECO_TREE)
	@cp -r $(ECO_FOLDERS) design.json $(ECO_TREE)/
	$(call apply_patches,eco tree,$(ECO_TREE),$(ECO_PATCHES),release sources)
	@grep -rhoE '`include "[^"]+/[^"]+"' $(ECO_TREE) | sed -E 's/.*"(.*)"/\1/' | sort -u | while read -r file; do \
	    if [ -e "$$file" ] && ! cmp -s "$$file" "$(ECO_TREE)/$$file"; then \
	        echo "eco tree: an include of $$file reads the release's copy, which the patches change"; exit 1; \
	    fi; \
	done
	@python3 eco/tree_design.py $(ECO_TREE) $@

# Lint of the patched RTL, by the lint target itself with stamps of its own
eco-lint: eco-tree
	@echo "eco lint: $(ECO_TREE)/rtl"
	@$(MAKE) --no-print-directory lint RTL_FILES="$(ECO_RTL_FILES)" LINT_DIR=$(ECO_DIR)/lint STAMPS=$(ECO_DIR)/stamps

# Testbench runs of the tree's design description
# The tree follows from its stamp, so that stamp stands for all of the tree's files.
ECO_SIM_DIR := $(ECO_DIR)/sim
$(eval $(call stamp,eco_sim,$(STAMPS)/eco_tree.sha tools/tools.mk,eco_sim,$(ECO_DESIGN)))

eco-sim: $(ECO_SIM_DIR)/passed

$(ECO_SIM_DIR)/passed: $(STAMPS)/eco_sim.sha
	@rm -rf $(ECO_SIM_DIR)
	@mkdir -p $(ECO_SIM_DIR)
	@$(call eco_file_list,$(ECO_TREE)/tb/sim.f,$(ECO_SIM_DIR)/sim.f)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' \
	    $(ECO_DESIGN) > $(ECO_SIM_DIR)/runs.txt
	@test -s $(ECO_SIM_DIR)/runs.txt || { echo "eco sim: $(ECO_DESIGN) lists no runs"; exit 1; }
	@passed=0; failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/ +period_ns=.*//' | tr -c 'A-Za-z0-9=_\n' '_'); \
	    start=$$(date +%s.%N); status=0; \
	    $(call simulate,$(ECO_SIM_DIR)/sim.f,$(TOP)_tb,$$plusargs) > $(ECO_SIM_DIR)/$$name.log 2>&1 || status=$$?; \
	    seconds=$$($(eco_seconds)); \
	    cycles=$$(sed -n 's/^FIGURE cycles //p' $(ECO_SIM_DIR)/$$name.log); \
	    echo "$$name $$seconds s $$cycles cycles" >> $(ECO_SIM_DIR)/run_time.txt; \
	    if $(call eco_passed,$(ECO_SIM_DIR)/$$name.log,BENCH PASS,BENCH FAIL); then \
	        echo "eco sim $$plusargs: pass, $$cycles cycles in $$seconds s"; passed=$$((passed + 1)); \
	    else \
	        echo "eco sim $$plusargs: FAIL (see $(ECO_SIM_DIR)/$$name.log)"; failed=$$((failed + 1)); \
	    fi; \
	done < $(ECO_SIM_DIR)/runs.txt; \
	echo "eco sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
	@touch $@

# Latency test of the patched RTL, by the latency target itself
eco-latency: eco-tree
	@mkdir -p $(ECO_DIR)/latency
	@$(call eco_file_list,$(ECO_TREE)/tests/latency.f,$(ECO_DIR)/latency/latency.f)
	@echo "eco latency: $(ECO_DIR)/latency/latency.f"
	@$(MAKE) --no-print-directory latency LATENCY_LIST=$(ECO_DIR)/latency/latency.f LATENCY_DIR=$(ECO_DIR)/latency \
	    STAMPS=$(ECO_DIR)/stamps

# REALIGN_COUNT up to its top, which takes more cycles than a bench run may
# The fault is the count of release 1.0, which wraps, and it must fail the step past the top.
ECO_REALIGN_DIR := $(ECO_DIR)/realign_count
ECO_REALIGN_FAULT := else if (!(realign_low_full & realign_high_full)) begin
$(eval $(call stamp,eco_realign,$(STAMPS)/eco_tree.sha tools/tools.mk,eco_realign,$(ECO_DESIGN)))

eco-realign-test: $(ECO_REALIGN_DIR)/passed

# One run of the test: $(call eco_realign_run,FILE_LIST,LOG)
eco_realign_run = start=$$(date +%s.%N); status=0; \
    $(call simulate,$(1),realign_count_tb,) > $(2) 2>&1 || status=$$?; \
    seconds=$$($(eco_seconds))

$(ECO_REALIGN_DIR)/passed: $(STAMPS)/eco_realign.sha
	@rm -rf $(ECO_REALIGN_DIR)
	@mkdir -p $(ECO_REALIGN_DIR)/fault_wrap
	@$(call eco_file_list,$(ECO_TREE)/tests/realign_count.f,$(ECO_REALIGN_DIR)/realign_count.f)
	@echo "eco realign test: log in $(ECO_REALIGN_DIR)/realign_count.log"
	@$(call eco_realign_run,$(ECO_REALIGN_DIR)/realign_count.f,$(ECO_REALIGN_DIR)/realign_count.log); \
	grep '^realign count:' $(ECO_REALIGN_DIR)/realign_count.log || tail -n 20 $(ECO_REALIGN_DIR)/realign_count.log; \
	if $(call eco_passed,$(ECO_REALIGN_DIR)/realign_count.log,BENCH PASS,BENCH FAIL); then \
	    echo "eco realign test: pass in $$seconds s"; \
	else \
	    echo "eco realign test: FAIL (exit $$status)"; exit 1; \
	fi
	@sed "s/$(ECO_REALIGN_FAULT)/else begin/" $(ECO_TREE)/rtl/pfb_core_control.v > $(ECO_REALIGN_DIR)/fault_wrap/pfb_core_control.v
	@! cmp -s $(ECO_TREE)/rtl/pfb_core_control.v $(ECO_REALIGN_DIR)/fault_wrap/pfb_core_control.v \
	    || { echo "eco realign test: no '$(ECO_REALIGN_FAULT)' in $(ECO_TREE)/rtl/pfb_core_control.v to plant the fault in"; exit 1; }
	@sed 's|^$(ECO_TREE)/rtl/pfb_core_control.v$$|$(ECO_REALIGN_DIR)/fault_wrap/pfb_core_control.v|' \
	    $(ECO_REALIGN_DIR)/realign_count.f > $(ECO_REALIGN_DIR)/fault_wrap/realign_count.f
	@$(call eco_realign_run,$(ECO_REALIGN_DIR)/fault_wrap/realign_count.f,$(ECO_REALIGN_DIR)/fault_wrap/realign_count.log); \
	found=$$(grep -m 1 '^realign count: ERROR: held after 1000 more' $(ECO_REALIGN_DIR)/fault_wrap/realign_count.log); \
	if ! $(call eco_passed,$(ECO_REALIGN_DIR)/fault_wrap/realign_count.log,BENCH PASS,BENCH FAIL) \
	    && [ -n "$$found" ]; then \
	    echo "eco realign test: fault wrap fails with \"$${found#realign count: ERROR: }\", as it must"; \
	else \
	    echo "eco realign test: fault wrap was not caught (exit $$status, see $(ECO_REALIGN_DIR)/fault_wrap)"; exit 1; \
	fi
	@touch $@

# A patch whose first context line no longer matches must stop the tree step, which fuzz would let through
ECO_FAULT_DIR := $(ECO_DIR)/patch_fault

eco-patch-fault:
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)
	@awk '!done && /^@@/ { hunk = 1 } hunk && !done && /^ / { print $$0 " changed"; done = 1; next } { print }' \
	    eco/rtl.patch > $(ECO_FAULT_DIR)/rtl.patch
	@! cmp -s eco/rtl.patch $(ECO_FAULT_DIR)/rtl.patch || { echo "eco patch fault: no context line to change"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory eco-tree ECO_TREE=$(ECO_FAULT_DIR)/tree ECO_DESIGN=$(ECO_FAULT_DIR)/design.json \
	    ECO_PATCHES="$(ECO_FAULT_DIR)/rtl.patch $(filter-out eco/rtl.patch,$(ECO_PATCHES))" STAMPS=$(ECO_FAULT_DIR)/stamps \
	    > $(ECO_FAULT_DIR)/make.log 2>&1 || status=$$?; \
	found=$$(grep -m 1 '^eco tree: $(ECO_FAULT_DIR)/rtl.patch does not apply cleanly' $(ECO_FAULT_DIR)/make.log); \
	if [ $$status -ne 0 ] && [ -n "$$found" ] && [ ! -e $(ECO_FAULT_DIR)/design.json ]; then \
	    echo "eco patch fault: a changed context line fails with \"$${found#eco tree: }\", as it must"; \
	else \
	    echo "eco patch fault: the changed patch was not refused (exit $$status, see $(ECO_FAULT_DIR)/make.log)"; exit 1; \
	fi

# Every step of the function change, each even when one before it fails
eco-function:
	$(call run_steps,eco function,eco-tree eco-lint eco-sim eco-latency eco-realign-test eco-patch-fault)
