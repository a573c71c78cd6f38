# Own checks of the four-macro derivative's abstract, spares and spare names

.PHONY: w256-lef w256-spare-census w256-spare-census-final w256-spare-names

W256_LEF_DIR := $(W256_DIR)/lef
W256_SPARE_CENSUS_DIR := $(W256_DIR)/spare_census
W256_SPARE_NAMES_DIR := $(W256_DIR)/spare_names

w256-lef w256-spare-census w256-spare-census-final w256-spare-names: SRAM_MASTER = $(W256_SRAM)

# Abstract against release 2.1's: $(call slot_lef_check,LABEL,BUILD,FOLDER)
# A layout in 2.1's slot must have an abstract equal to 2.1's in size and in every signal and supply pin, while the
# obstructions differ. Copies with the core_clk pin moved by one M7 track and with one M9 strap of VDD moved by
# 0.08 um must each fail.
define slot_lef_check
	$(call compact_abstract,compare lef,$(2)/6_final.odb,$(3)/$(1).lef,make $(1)-6_final.gds first)
	$(call compact_abstract,compare lef,$(GRADE_BUILD)/6_final.odb,$(3)/release_2.1.lef,make grade-6_final.gds first)
	@python3 scripts/compare_lef.py $(3)/$(1).lef $(3)/release_2.1.lef > $(3)/check.log 2>&1 \
	    || { cat $(3)/check.log; exit 1; }
	@cat $(3)/check.log
	@awk '/^  PIN core_clk$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$2 += 0.08; $$4 += 0.08; moved = 1 } /^  END core_clk$$/ { pin = 0 } { print }' \
	    $(3)/$(1).lef > $(3)/fault_pin.lef
	$(call compact_fault,compare lef,pin_moved,python3 scripts/compare_lef.py $(3)/fault_pin.lef $(3)/release_2.1.lef,$(3)/fault_pin.check.log,1 pins differ: core_clk \(shapes\))
	@awk '/^  PIN VDD$$/ { pin = 1 } pin && /^ *LAYER / { layer = $$2 } pin && layer == "M9" && /^ *RECT / && !moved { $$2 += 0.08; $$4 += 0.08; moved = 1 } /^  END VDD$$/ { pin = 0 } { print } END { exit !moved }' \
	    $(3)/$(1).lef > $(3)/fault_strap.lef \
	    || { echo "compare lef: the abstract of $(2) has no M9 shape of VDD to move"; exit 1; }
	$(call compact_fault,compare lef,strap_moved,python3 scripts/compare_lef.py $(3)/fault_strap.lef $(3)/release_2.1.lef,$(3)/fault_strap.check.log,1 supply pins differ: VDD \(shapes\))
endef

w256-lef: w256-6_final.gds
	$(call slot_lef_check,w256,$(W256_BUILD),$(W256_LEF_DIR))

# Spare cell census, on the placement for CI and on the final layout for the release, with the grade's planted faults
w256-spare-census: w256-place
	$(call spare_census,$(W256_BUILD)/3_place.odb,$(W256_SPARE_CENSUS_DIR),3_place,$(GRADE_SPARE_FAULTS),)

w256-spare-census-final: w256-finish
	$(call spare_census,$(W256_BUILD)/6_final.odb,$(W256_SPARE_CENSUS_DIR),6_final,$(GRADE_SPARE_FAULTS),)

# Spare registers and the input gap flag, as in release 3.0
w256-spare-names: w256-6_final.gds
	$(call spare_names_check,$(W256_BUILD),$(W256_SPARE_NAMES_DIR))
