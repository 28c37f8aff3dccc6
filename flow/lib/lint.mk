# RTL LINT
# Each level is linted with the macro models and the kit's model of the clock gate cell.
LINT_FLAGS := --lint-only -Wall --timescale 1ns/1ps flow/lib/verilator.vlt

.PHONY: lint $(addprefix lint-,$(LEVELS))
lint: $(addprefix lint-,$(LEVELS))
$(addprefix lint-,$(LEVELS)): lint-%:
	$(VERILATOR) $(LINT_FLAGS) --top-module $* $(RTL_FILES) $(MACRO_MODELS) $(KIT_SEQ_MODEL)
