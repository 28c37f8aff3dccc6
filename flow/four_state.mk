# FOUR-STATE SIMULATION
# Icarus runs the top from unknown flops and memories through a minimum reset and two passes.
# The same bench is then built once for each open input below, and each build must fail on an
# unknown output of the named kind, so that both the control and the data checks are seen to act.
IVERILOG ?= iverilog
VVP ?= vvp
FOUR_STATE_DIR := $(BUILD)/four_state
FOUR_STATE_SOURCES = tb/four_state_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(KIT_SEQ_MODEL)
FOUR_STATE_SECONDS := 60
FOUR_STATE_BROKEN := UNDRIVEN_GRAD_DATA UNDRIVEN_AXI_RESET
FOUR_STATE_EXPECT_UNDRIVEN_GRAD_DATA := tap_c[0-7]_data|mon_data
FOUR_STATE_EXPECT_UNDRIVEN_AXI_RESET := s_axi_

# $(call four_state_build,NAME,DEFINES)
define four_state_build
$(IVERILOG) -g2012 $(2) -s four_state_tb -o $(FOUR_STATE_DIR)/$(1).vvp $(FOUR_STATE_SOURCES) \
  > $(FOUR_STATE_DIR)/$(1).compile.log 2>&1 || \
  { grep -Ev ': (sorry|warning): ' $(FOUR_STATE_DIR)/$(1).compile.log; exit 1; }
endef

# $(call four_state_run,NAME) leaves the exit status of vvp in the shell variable status.
define four_state_run
timeout $(FOUR_STATE_SECONDS) $(VVP) -n $(FOUR_STATE_DIR)/$(1).vvp > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
  status=$$?; grep -E '^(UNKNOWN|four-state|FOUR-STATE|ERROR)' $(FOUR_STATE_DIR)/$(1).log | sed 's/^/  /'
endef

.PHONY: four-state
four-state:
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state: clean inputs (log $(FOUR_STATE_DIR)/clean.log)"
	@$(call four_state_build,clean,)
	@$(call four_state_run,clean); \
	  if [ $$status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/clean.log || \
	    grep -q '^ERROR' $(FOUR_STATE_DIR)/clean.log; then \
	    echo "four-state: FAIL on clean inputs (exit $$status)"; exit 1; fi
	@$(foreach define,$(FOUR_STATE_BROKEN),\
	  echo "four-state: $(define) (log $(FOUR_STATE_DIR)/$(define).log)" && \
	  $(call four_state_build,$(define),-D$(define)) && \
	  { $(call four_state_run,$(define)); \
	    if [ $$status -eq 0 ] || ! grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/$(define).log || \
	      ! grep -Eq '^UNKNOWN .*($(FOUR_STATE_EXPECT_$(define)))' $(FOUR_STATE_DIR)/$(define).log; then \
	      echo "four-state: the bench did not fail on $(define) as it must"; exit 1; fi; } && ) true
	@echo "four-state: PASS, and both open inputs failed as they must"
