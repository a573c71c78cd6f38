# Own checks of the respin's abstract, spares, spare names and SRAM clock gates

.PHONY: lp-fault lp-lef lp-spare-census lp-spare-census-final lp-spare-names lp-gate-faults

LP_LEF_DIR := $(LP_DIR)/lef
LP_SPARE_CENSUS_DIR := $(LP_DIR)/spare_census
LP_SPARE_NAMES_DIR := $(LP_DIR)/spare_names
LP_GATE_FAULTS_DIR := $(LP_DIR)/gate_faults

# One planted fault of the gating in the respin's tree: make lp-fault FAULT=NAME
lp-fault: $(LP_DESIGN)
	$(call plant_tree_fault,lp,$(LP_TREE),$(LP_DIR),$(LP_STAMPS)/lp_tree.sha,tests/cases/lp_faults)

lp-lef: lp-6_final.gds
	$(call slot_lef_check,lp,$(LP_BUILD),$(LP_LEF_DIR))

lp-spare-census: lp-place
	$(call spare_census,$(LP_BUILD)/3_place.odb,$(LP_SPARE_CENSUS_DIR),3_place,$(GRADE_SPARE_FAULTS),)

lp-spare-census-final: lp-finish
	$(call spare_census,$(LP_BUILD)/6_final.odb,$(LP_SPARE_CENSUS_DIR),6_final,$(GRADE_SPARE_FAULTS),)

lp-spare-names: lp-6_final.gds
	$(call spare_names_check,$(LP_BUILD),$(LP_SPARE_NAMES_DIR))

# The SRAM clock check on the tree stage's database, and on copies with one macro's clock taken past its gate
# The faults hang one leaf buffer on an ungated net of the tree, and drive one macro from its gate without the leaf
# buffer. Each must stop the check.
lp-gate-faults: lp-cts
	@rm -rf $(LP_GATE_FAULTS_DIR)
	@mkdir -p $(LP_GATE_FAULTS_DIR)
	@echo "gate faults: $(LP_BUILD)/4_cts.odb, logs in $(LP_GATE_FAULTS_DIR)"
	@failed=0; for fault in none bypass no_leaf; do \
	    status=0; \
	    INPUT_DB=$(LP_BUILD)/4_cts.odb SRAM_CLOCK_GATE=$(LP_SRAM_GATE) FAULT=$$fault \
	        $(call place_and_route,tests/cases/gate_faults.tcl) > $(LP_GATE_FAULTS_DIR)/$$fault.log 2>&1 || status=$$?; \
	    result=$$(grep -a -m 1 '^gate check: ' $(LP_GATE_FAULTS_DIR)/$$fault.log || echo "gate check: no result"); \
	    if [ $$fault = none ]; then \
	        if [ $$status -eq 0 ] && echo "$$result" | grep -q '^gate check: pass'; then echo "gate faults: $$result"; \
	        else echo "gate faults: the intact layout fails ($$result)"; failed=1; fi; \
	    elif [ $$status -ne 0 ] && echo "$$result" | grep -q '^gate check: FAIL'; then \
	        echo "gate faults: $$fault fails, as it must ($$result)"; \
	    else echo "gate faults: $$fault passes ($$result)"; failed=1; fi; \
	done; test $$failed -eq 0

# Hold at FF at the SRAM inputs in both modes, read in every run of the respin, and on release 2.1 for comparison
# $(call sram_hold,LABEL,BUILD)
define sram_hold
	@mkdir -p $(2)/sram_hold
	@for mode in func shift; do \
	    MODE=$$mode INPUT_DB=$(2)/6_final.odb SPEF=$(2)/6_final.spef SDC_FUNC=$(2)/cts_sdc/func.sdc \
	        SDC_SHIFT=$(2)/cts_sdc/shift.sdc $(call place_and_route,scripts/sram_hold.tcl) > $(2)/sram_hold/$$mode.log 2>&1 \
	        || { tail -n 20 $(2)/sram_hold/$$mode.log; exit 1; }; \
	    sed -n '/^macro /,/^sram hold/p' $(2)/sram_hold/$$mode.log > $(2)/sram_hold/$$mode.txt; \
	    echo "$(1): $$(tail -n 1 $(2)/sram_hold/$$mode.txt)"; \
	done
endef

.PHONY: lp-sram-hold grade-sram-hold
lp-sram-hold: lp-6_final.spef
	$(call sram_hold,lp,$(LP_BUILD))

grade-sram-hold: grade-6_final.spef
	$(call sram_hold,grade,$(GRADE_BUILD))
