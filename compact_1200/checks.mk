# Own checks of the compact derivative's abstract and spare names

.PHONY: compact-pin-order compact-supply-straps compact-spare-names

COMPACT_PIN_ORDER_DIR := $(COMPACT_DIR)/pin_order
COMPACT_STRAPS_DIR := $(COMPACT_DIR)/supply_straps
COMPACT_SPARE_NAMES_DIR := $(COMPACT_DIR)/spare_names

# Abstract of a final layout: $(call compact_abstract,CHECK,DATABASE,LEF,HINT)
# The released layouts are read as they stand and never rebuilt from here, since their own sign-off reads them.
define compact_abstract
	@test -f $(2) || { echo "$(1): no $(2), $(4)"; exit 1; }
	@mkdir -p $(dir $(3))
	@echo "$(1): abstract of $(2) in $(3)"
	@VIEW=lef INPUT_DB=$(2) OUTPUT=$(3) OUTLINE=$(basename $(3))_outline.txt \
	    $(call place_and_route,flow/handoff.tcl) > $(basename $(3)).log 2>&1 || { tail -n 20 $(basename $(3)).log; exit 1; }
endef

# A planted fault that a check must fail with the words given: $(call compact_fault,CHECK,FAULT,COMMAND,LOG,WORDS)
# WORDS is an extended regular expression, matched in the check's verdict line.
define compact_fault
	@status=0; $(3) > $(4) 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep '^$(1): FAIL, ' $(4) | grep -qE '$(5)'; then \
	    echo "$(1): fault $(2) fails with \"$$(grep -m 1 '^$(1): FAIL, ' $(4) | sed 's/^$(1): FAIL, //')\", as it must"; \
	else \
	    echo "$(1): fault $(2) was not caught (exit $$status, see $(4))"; exit 1; \
	fi
endef

# Order of the signal pins along each edge, against release 2.1's
# The derivative's die is smaller, so the pins move closer together, but each edge must keep the same pins in the
# same order. Two neighbouring east pins swapped in a copy of the abstract must fail on the east edge.
COMPACT_PIN_FAULT_CHECK := python3 scripts/pin_order.py $(COMPACT_PIN_ORDER_DIR)/fault_pins_swapped.lef $(COMPACT_PIN_ORDER_DIR)/release_2.1.lef
COMPACT_PIN_FAULT_WORDS := east \(pin [0-9]+ from the south end is out_data\[4\], the reference has out_data\[3\]\)

compact-pin-order: compact-6_final.gds
	$(call compact_abstract,pin order,$(COMPACT_BUILD)/6_final.odb,$(COMPACT_PIN_ORDER_DIR)/compact.lef,make compact-6_final.gds first)
	$(call compact_abstract,pin order,$(GRADE_BUILD)/6_final.odb,$(COMPACT_PIN_ORDER_DIR)/release_2.1.lef,make grade-6_final.gds first)
	@python3 scripts/pin_order.py $(COMPACT_PIN_ORDER_DIR)/compact.lef $(COMPACT_PIN_ORDER_DIR)/release_2.1.lef \
	    > $(COMPACT_PIN_ORDER_DIR)/check.log 2>&1 || { cat $(COMPACT_PIN_ORDER_DIR)/check.log; exit 1; }
	@cat $(COMPACT_PIN_ORDER_DIR)/check.log
	@python3 tests/cases/pin_faults.py pins_swapped $(COMPACT_PIN_ORDER_DIR)/compact.lef $(COMPACT_PIN_ORDER_DIR)/fault_pins_swapped.lef \
	    --pins 'out_data[3]' 'out_data[4]'
	$(call compact_fault,pin order,pins_swapped,$(COMPACT_PIN_FAULT_CHECK),$(COMPACT_PIN_ORDER_DIR)/fault_pins_swapped.check.log,$(COMPACT_PIN_FAULT_WORDS))

# M9 supply straps on release 1.0's grid
# Direction, width, pitch and every strap's offset from the lower-left corner must meet the grid of release 1.0's
# straps within 1 nm, so that the derivative meets the same top-level mesh. It has fewer straps in its narrower die.
# One VDD strap moved by 0.08 um in a copy of the abstract must fail.
COMPACT_STRAP_FAULT_CHECK := python3 scripts/supply_straps.py $(COMPACT_STRAPS_DIR)/fault_strap_moved.lef $(COMPACT_STRAPS_DIR)/release_1.0.lef
COMPACT_STRAP_FAULT_WORDS := VDD: strap at x [0-9.]+ um is \+0\.080 um off the reference

compact-supply-straps: compact-6_final.gds
	$(call compact_abstract,supply straps,$(COMPACT_BUILD)/6_final.odb,$(COMPACT_STRAPS_DIR)/compact.lef,make compact-6_final.gds first)
	$(call compact_abstract,supply straps,$(BUILD)/6_final.odb,$(COMPACT_STRAPS_DIR)/release_1.0.lef,make 6_final.gds first)
	@python3 scripts/supply_straps.py $(COMPACT_STRAPS_DIR)/compact.lef $(COMPACT_STRAPS_DIR)/release_1.0.lef \
	    > $(COMPACT_STRAPS_DIR)/check.log 2>&1 || { cat $(COMPACT_STRAPS_DIR)/check.log; exit 1; }
	@cat $(COMPACT_STRAPS_DIR)/check.log
	@python3 tests/cases/pin_faults.py strap_moved $(COMPACT_STRAPS_DIR)/compact.lef $(COMPACT_STRAPS_DIR)/fault_strap_moved.lef \
	    --net VDD --layer M9 --distance 0.08
	$(call compact_fault,supply straps,strap_moved,$(COMPACT_STRAP_FAULT_CHECK),$(COMPACT_STRAPS_DIR)/fault_strap_moved.check.log,$(COMPACT_STRAP_FAULT_WORDS))

# Spare registers and the input gap flag
# Synthesis names no instance spare_*, so every spare register of the placement is one that the spare stage
# created there with its inputs on its group's tie net. Every register named spare_* in the final layout must be
# one of them, still tied and off the chains, and the flag register must keep its RTL name and sit on a chain. The
# flag register renamed spare_g57_flop_9 in a copy of the final layout must fail, as a register that the spare
# stage did not place.
# $(call spare_names_run,BUILD,FOLDER,DATABASE) checks the final registers of DATABASE
spare_names_run = STEP=final SPARE_LIST=$(2)/placed_spares.txt INPUT_DB=$(3) FLAG_REGISTER=$(V03_FLAG_REGISTER) \
    SCAN_ORDER=$(1)/scan_chains_order.txt $(call place_and_route,scripts/spare_names.tcl)

# $(call spare_names_check,BUILD,FOLDER) runs the check on BUILD's placement and final layout, then on the fault
define spare_names_check
	@test -f $(1)/scan_chains_order.txt || { echo "spare names: no $(1)/scan_chains_order.txt"; exit 1; }
	@mkdir -p $(2)
	@echo "spare names: $(1)/3_place.odb, log in $(2)/placement.log"
	@status=0; STEP=placement INPUT_DB=$(1)/3_place.odb SYNTH_NETLIST=$(1)/synth/$(TOP).v \
	    SPARE_LIST=$(2)/placed_spares.txt $(call place_and_route,scripts/spare_names.tcl) \
	    > $(2)/placement.log 2>&1 || status=$$?; \
	grep -E '^(synthesized netlist|spare registers|spare names)' $(2)/placement.log \
	    || tail -n 20 $(2)/placement.log; \
	test $$status -eq 0
	@echo "spare names: $(1)/6_final.odb, log in $(2)/final.log"
	@status=0; $(call spare_names_run,$(1),$(2),$(1)/6_final.odb) > $(2)/final.log 2>&1 || status=$$?; \
	grep -E '^(chain order|spare registers|flag register|spare names)' $(2)/final.log \
	    || tail -n 20 $(2)/final.log; \
	test $$status -eq 0
	@FAULT=register_renamed REGISTER=$(V03_FLAG_REGISTER) NEW_NAME=spare_g57_flop_9 INPUT_DB=$(1)/6_final.odb \
	    OUTPUT_DB=$(2)/fault_flag_renamed.odb $(call place_and_route,tests/cases/spare_faults.tcl) \
	    > $(2)/fault_flag_renamed.log 2>&1 || { tail -n 20 $(2)/fault_flag_renamed.log; exit 1; }
	$(call compact_fault,spare names,flag_renamed,$(call spare_names_run,$(1),$(2),$(2)/fault_flag_renamed.odb),$(2)/fault_flag_renamed.check.log,$(SPARE_NAMES_FAULT_WORDS))
	@rm -f $(2)/fault_flag_renamed.odb
endef
SPARE_NAMES_FAULT_WORDS := spare_g57_flop_9 \([A-Za-z0-9_]+\) was not placed by the spare stage

compact-spare-names: compact-6_final.gds
	$(call spare_names_check,$(COMPACT_BUILD),$(COMPACT_SPARE_NAMES_DIR))
