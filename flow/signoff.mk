# SIGN-OFF
# Every level of each variant from a clean checkout to GDS and hand-off views, then the whole
# sign-off run of each level and the project's own checks. It takes hours and runs outside CI.
# Every step runs even after an earlier one has failed, and the summary lists each.
SIGNOFF_VARIANTS ?= base narrow
SIGNOFF_DIR := $(BUILD)/signoff-runs
SIGNOFF_THREADS ?= $(THREADS)

# $(call signoff_step,NAME,COMMAND)
define signoff_step
@start=$$(date +%s); \
if ( $(2) ) > $(SIGNOFF_DIR)/$(1).log 2>&1; then \
  echo "PASS $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(SIGNOFF_DIR)/results; \
else \
  echo "FAIL $(1) ($$(( $$(date +%s) - start )) s, log $(SIGNOFF_DIR)/$(1).log)" | tee -a $(SIGNOFF_DIR)/results; \
  tail -n 5 $(SIGNOFF_DIR)/$(1).log | sed 's/^/    /'; \
fi

endef

# The narrow revision has a configuration of its own, with its goals and a [frozen] table against
# the base revision's final layout.
signoff_level = $(SIGNOFF) run signoff/$(1)$(if $(filter narrow,$(2)),.narrow).toml -j $(SIGNOFF_THREADS)

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_DIR) && mkdir -p $(SIGNOFF_DIR)
	$(foreach variant,$(SIGNOFF_VARIANTS),\
	  $(call signoff_step,handoff_pue_carrier_$(variant),$(MAKE) --no-print-directory LEVEL=pue_carrier VARIANT=$(variant) handoff)\
	  $(call signoff_step,handoff_iora_pue_$(variant),$(MAKE) --no-print-directory LEVEL=iora_pue VARIANT=$(variant) handoff)\
	  $(call signoff_step,signoff_pue_carrier_$(variant),$(call signoff_level,pue_carrier,$(variant)))\
	  $(call signoff_step,signoff_iora_pue_$(variant),$(call signoff_level,iora_pue,$(variant)))\
	  $(call signoff_step,scan_sim_pue_carrier_$(variant),$(MAKE) --no-print-directory LEVEL=pue_carrier VARIANT=$(variant) scan-sim)\
	  $(call signoff_step,scan_sim_iora_pue_$(variant),$(MAKE) --no-print-directory LEVEL=iora_pue VARIANT=$(variant) scan-sim)\
	  $(call signoff_step,flat_timing_$(variant),$(MAKE) --no-print-directory VARIANT=$(variant) flat-timing)\
	  $(call signoff_step,slvt_share_$(variant),$(MAKE) --no-print-directory VARIANT=$(variant) slvt-share)\
	  $(call signoff_step,reset_fanout_$(variant),$(MAKE) --no-print-directory reset-fanout \
	    NETLIST=$(BUILD)/iora_pue/$(variant)/8_final.v))
	$(call signoff_step,pin_compare,$(MAKE) --no-print-directory LEVEL=iora_pue pin-compare)
	$(call signoff_step,four_state,$(MAKE) --no-print-directory four-state)
	@passed=$$(grep -c '^PASS' $(SIGNOFF_DIR)/results || true); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_DIR)/results || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0

# FLAT TIMING
# The routed top with its eight partition copies, flat, at SS and FF, each in a session of its
# own, with the clock's insertion delay at both levels' registers.
STA ?= sta
.PHONY: flat-timing
flat-timing:
	$(MAKE) --no-print-directory LEVEL=iora_pue VARIANT=$(VARIANT) final
	@mkdir -p $(BUILD)/iora_pue/$(VARIANT)/reports
	@status=0; for corner in ss ff; do \
	  FLAT_CORNER=$$corner VARIANT=$(VARIANT) FLAT_REPORT=$(BUILD)/iora_pue/$(VARIANT)/reports/flat_$$corner.rpt \
	    $(STA) -no_init -exit scripts/flat_timing.tcl > $(BUILD)/iora_pue/$(VARIANT)/logs/flat_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(FLAT|corner|setup_ps|hold_ps|latency|skew|mean_offset)' \
	    $(BUILD)/iora_pue/$(VARIANT)/logs/flat_$$corner.log; \
	done; exit $$status

# SLVT SHARE
# The final netlists of one variant, for example make slvt-share VARIANT=narrow: the partition,
# the top's own cells and the whole design with the partition counted once per copy. The
# netlists are read where they stand and never built from here, so a missing one fails.
SLVT_COPIES := 8
.PHONY: slvt-share
slvt-share:
	@/usr/bin/python3 scripts/slvt_share.py --limit $(SYNTH_SLVT_MAX_PCT) --copies $(SLVT_COPIES) --macros $(MACROS) \
	  --partition $(BUILD)/pue_carrier/$(VARIANT)/8_final.v --top $(BUILD)/iora_pue/$(VARIANT)/8_final.v

# RESET FANOUT
# The sign-off crossings check looks only at which flops a reset pin reaches. This check follows
# the outputs of the top's asynchronously cleared flops through buffers and inverters, and fails
# on any load other than a flop's D pin.
NETLIST ?= $(BUILD)/iora_pue/1_synth.v
.PHONY: reset-fanout
reset-fanout:
	@/usr/bin/python3 scripts/reset_fanout.py $(NETLIST)
