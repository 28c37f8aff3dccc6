# PIN ORDER
# The pin order file of one level and variant, from its final database, for example
# make pin-order LEVEL=iora_pue VARIANT=narrow. PIN_STAGE=2_floorplan reads the floorplan instead.
# The database is read where it stands and is never rebuilt from here, so that a stale stamp
# cannot start the flow. The file is written again when the database or the script is newer.
PIN_STAGE ?= 8_final
pin_database = $(BUILD)/$(1)/$(2)/$(PIN_STAGE).odb
pin_order_file = $(BUILD)/$(1)/$(2)/pin_order$(if $(filter-out 8_final,$(PIN_STAGE)),_$(PIN_STAGE)).txt

# $(call write_pin_order,LEVEL,VARIANT)
define write_pin_order
@test -f $(call pin_database,$(1),$(2)) || \
  { echo "$(call pin_database,$(1),$(2)) is missing, make final LEVEL=$(1) VARIANT=$(2) first"; exit 1; }
@if [ ! -f $(call pin_order_file,$(1),$(2)) ] || [ $(call pin_database,$(1),$(2)) -nt $(call pin_order_file,$(1),$(2)) ] || \
  [ scripts/pin_order.py -nt $(call pin_order_file,$(1),$(2)) ]; then \
  mkdir -p $(BUILD)/$(1)/$(2)/logs && \
  $(OPENROAD) -python -exit scripts/pin_order.py $(call pin_database,$(1),$(2)) $(call pin_order_file,$(1),$(2)) \
    > $(BUILD)/$(1)/$(2)/logs/pin_order.log 2>&1 || \
    { rm -f $(call pin_order_file,$(1),$(2)); tail -20 $(BUILD)/$(1)/$(2)/logs/pin_order.log; exit 1; }; \
  grep '^pin_order:' $(BUILD)/$(1)/$(2)/logs/pin_order.log; \
fi
endef

.PHONY: pin-order pin-compare pin-compare-check pin-table
pin-order:
	$(call write_pin_order,$(LEVEL),$(VARIANT))

# PIN COMPARISON
# Both revisions of a level. The north, south and west pins keep their rectangles, and the east
# pins their order and y, for example make pin-compare LEVEL=iora_pue.
pin-compare:
	$(call write_pin_order,$(LEVEL),base)
	$(call write_pin_order,$(LEVEL),narrow)
	@python3 scripts/pin_compare.py $(call pin_order_file,$(LEVEL),base) $(call pin_order_file,$(LEVEL),narrow)

# The comparison on the pin order files of tests/cases, where the narrow copy must pass and the
# broken copy, with two north pins exchanged and one east pin moved in y, must fail on both.
PIN_CHECK_DIR := $(BUILD)/pin_compare_check
pin-compare-check:
	@mkdir -p $(PIN_CHECK_DIR)
	@python3 scripts/pin_compare.py tests/cases/pin_order_base.txt tests/cases/pin_order_narrow.txt
	@python3 scripts/pin_compare.py tests/cases/pin_order_base.txt tests/cases/pin_order_broken.txt \
	  > $(PIN_CHECK_DIR)/broken.rpt 2>&1; status=$$?; cat $(PIN_CHECK_DIR)/broken.rpt; \
	  if [ $$status -ne 1 ]; then echo "pin_compare did not fail on the broken pin order (exit $$status)"; exit 1; fi
	@grep -q '^tap_c0_addr\[0\]: order on edge N' $(PIN_CHECK_DIR)/broken.rpt
	@grep -q '^mon_data\[1\]: rectangle' $(PIN_CHECK_DIR)/broken.rpt
	@echo "pin_compare failed on the broken pin order, as it must"

# PIN TABLE
# The top's pins side by side in both revisions, written to doc/pins_top.rst.
pin-table:
	$(call write_pin_order,iora_pue,base)
	$(call write_pin_order,iora_pue,narrow)
	@python3 scripts/pin_table.py $(call pin_order_file,iora_pue,base) $(call pin_order_file,iora_pue,narrow) \
	  doc/pins_top.rst
