# Own checks of the four-macro derivative's abstract, spares and spare names

.PHONY: w256-lef w256-spare-census w256-spare-census-final w256-spare-names

W256_LEF_DIR := $(W256_DIR)/lef
W256_SPARE_CENSUS_DIR := $(W256_DIR)/spare_census
W256_SPARE_NAMES_DIR := $(W256_DIR)/spare_names

w256-lef w256-spare-census w256-spare-census-final w256-spare-names: SRAM_MASTER = $(W256_SRAM)

# Abstract against release 2.1's
# The derivative drops into 2.1's slot, so its abstract must equal 2.1's in size and in every signal and supply pin,
# while the obstructions differ. Copies with the core_clk pin moved by one M7 track and with one M9 strap of VDD moved
# by 0.08 um must each fail.
W256_LEF_PIN_FAULT := python3 scripts/compare_lef.py $(W256_LEF_DIR)/fault_pin.lef $(W256_LEF_DIR)/release_2.1.lef
W256_LEF_STRAP_FAULT := python3 scripts/compare_lef.py $(W256_LEF_DIR)/fault_strap.lef $(W256_LEF_DIR)/release_2.1.lef

w256-lef: w256-6_final.gds
	$(call compact_abstract,compare lef,$(W256_BUILD)/6_final.odb,$(W256_LEF_DIR)/w256.lef,make w256-6_final.gds first)
	$(call compact_abstract,compare lef,$(GRADE_BUILD)/6_final.odb,$(W256_LEF_DIR)/release_2.1.lef,make grade-6_final.gds first)
	@python3 scripts/compare_lef.py $(W256_LEF_DIR)/w256.lef $(W256_LEF_DIR)/release_2.1.lef > $(W256_LEF_DIR)/check.log 2>&1 \
	    || { cat $(W256_LEF_DIR)/check.log; exit 1; }
	@cat $(W256_LEF_DIR)/check.log
	@awk '/^  PIN core_clk$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$2 += 0.08; $$4 += 0.08; moved = 1 } /^  END core_clk$$/ { pin = 0 } { print }' \
	    $(W256_LEF_DIR)/w256.lef > $(W256_LEF_DIR)/fault_pin.lef
	$(call compact_fault,compare lef,pin_moved,$(W256_LEF_PIN_FAULT),$(W256_LEF_DIR)/fault_pin.check.log,1 pins differ: core_clk \(shapes\))
	@awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *LAYER / { layer = $$2 } pin && layer == "M9" && /^ *RECT / && !moved { $$2 += 0.08; $$4 += 0.08; moved = 1 } /^  END VDD$$/ { pin = 0 } { print } END { exit !moved }' \
	    $(W256_LEF_DIR)/w256.lef > $(W256_LEF_DIR)/fault_strap.lef \
	    || { echo "compare lef: the derivative's abstract has no M9 shape of VDD to move"; exit 1; }
	$(call compact_fault,compare lef,strap_moved,$(W256_LEF_STRAP_FAULT),$(W256_LEF_DIR)/fault_strap.check.log,1 supply pins differ: VDD \(shapes\))

# Spare cell census, on the placement for CI and on the final layout for the release, with the grade's planted faults
w256-spare-census: w256-place
	$(call spare_census,$(W256_BUILD)/3_place.odb,$(W256_SPARE_CENSUS_DIR),3_place,$(GRADE_SPARE_FAULTS),)

w256-spare-census-final: w256-finish
	$(call spare_census,$(W256_BUILD)/6_final.odb,$(W256_SPARE_CENSUS_DIR),6_final,$(GRADE_SPARE_FAULTS),)

# Spare registers and the input gap flag, as in release 3.0
w256-spare-names: w256-6_final.gds
	$(call spare_names_check,$(W256_BUILD),$(W256_SPARE_NAMES_DIR))
