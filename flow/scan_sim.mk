# SCAN SHIFT SIMULATION
# Every chain of a netlist is loaded and unloaded in Verilator, and then once more on a copy
# with two scan inputs exchanged, where the bench must fail. For example:
#   make scan-sim LEVEL=iora_pue VARIANT=base
# The top simulates with the partition's netlist, since it holds pue_carrier as a hard macro.
SCAN_NETLIST ?= $(BUILD)/$(LEVEL)/$(VARIANT)/8_final.v
SCAN_REPORT ?= $(BUILD)/$(LEVEL)/$(VARIANT)/reports/scan_chains.rpt
SCAN_PARTITION_NETLIST ?= $(BUILD)/pue_carrier/$(VARIANT)/8_final.v
SCAN_PARTITION_REPORT ?= $(BUILD)/pue_carrier/$(VARIANT)/reports/scan_chains.rpt
SCAN_SIM_DIR = $(BUILD)/scan_sim/$(LEVEL)/$(VARIANT)
SCAN_JOBS ?= 2
# Set to 1 to simulate with the kit's own flop models, given a clock-to-Q delay.
SCAN_KIT_REGISTERS ?=

.PHONY: scan-sim
scan-sim:
	@python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  $(if $(filter iora_pue,$(LEVEL)),--partition-netlist $(SCAN_PARTITION_NETLIST) \
	  --partition-report $(SCAN_PARTITION_REPORT)) \
	  --build-dir $(SCAN_SIM_DIR) --verilator $(VERILATOR) --jobs $(SCAN_JOBS) \
	  $(if $(filter 1,$(SCAN_KIT_REGISTERS)),--kit-registers)
