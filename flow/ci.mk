# CONTINUOUS INTEGRATION
# Every step runs even after an earlier one has failed, so that one run shows all that is
# broken. A step whose input an earlier step failed to make fails on its own.
CI_DIR := $(BUILD)/ci
CI_THREADS ?= $(THREADS)
CI_VARIANT := base
PYTEST ?= /usr/bin/python3 -m pytest
SIGNOFF ?= signoff

# STEPS
ci_model_tests = $(PYTEST) -q model/tests
ci_flow_tests = $(PYTEST) -q tests/flow
ci_vectors = python3 -m model.vectors && git diff --exit-code -- tests/cases && \
  test -z "$$(git status --porcelain -- tests/cases)"
ci_lock = $(SIGNOFF) lock
ci_four_state = $(MAKE) --no-print-directory four-state
ci_bench_pue_carrier = $(SIGNOFF) run signoff/pue_carrier.toml -j $(CI_THREADS) \
  --only lock,design,bench,coverage,mutants
ci_bench_iora_pue = $(SIGNOFF) run signoff/iora_pue.toml -j $(CI_THREADS) \
  --only lock,design,bench,coverage,mutants
ci_synth_pue_carrier = $(MAKE) --no-print-directory synth-pue_carrier
ci_synth_iora_pue = $(MAKE) --no-print-directory synth-iora_pue
ci_reset_fanout = $(MAKE) --no-print-directory reset-fanout
ci_place_pue_carrier = $(MAKE) --no-print-directory place LEVEL=pue_carrier VARIANT=$(CI_VARIANT)
ci_early_pue_carrier = $(SIGNOFF) run signoff/pue_carrier.toml -j $(CI_THREADS) \
  --early $(BUILD)/pue_carrier/$(CI_VARIANT)/5_place.odb
ci_early_iora_pue = $(SIGNOFF) run signoff/iora_pue.toml -j $(CI_THREADS) \
  --early $(BUILD)/iora_pue/1_synth.v
ci_pin_compare = $(MAKE) --no-print-directory pin-compare-check
ci_floorplan = $(MAKE) --no-print-directory check-floorplan check-floorplan-broken LEVEL=pue_carrier VARIANT=$(CI_VARIANT)

CI_STEPS := model_tests flow_tests vectors lock four_state bench_pue_carrier bench_iora_pue synth_pue_carrier \
  synth_iora_pue reset_fanout place_pue_carrier early_pue_carrier early_iora_pue floorplan \
  pin_compare

# $(call ci_step,NAME) runs ci_NAME with its output in $(CI_DIR)/NAME.log.
define ci_step
@start=$$(date +%s); \
if ( $(ci_$(1)) ) > $(CI_DIR)/$(1).log 2>&1; then \
  echo "PASS $(1) ($$(( $$(date +%s) - start )) s)"; \
  echo "pass $(1)" >> $(CI_DIR)/results; \
else \
  echo "FAIL $(1) ($$(( $$(date +%s) - start )) s, log $(CI_DIR)/$(1).log)"; \
  tail -n 20 $(CI_DIR)/$(1).log | sed 's/^/    /'; \
  echo "fail $(1)" >> $(CI_DIR)/results; \
fi

endef

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	$(foreach step,$(CI_STEPS),$(call ci_step,$(step)))
	@passed=$$(grep -c '^pass' $(CI_DIR)/results || true); \
	failed=$$(grep -c '^fail' $(CI_DIR)/results || true); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0
