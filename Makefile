SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include flow/lib/common.mk
include flow/lib/lint.mk
include flow/lib/synth.mk

# The physical stages follow from flow/physical.mk. Each level's variant builds in
# $(BUILD)/LEVEL/VARIANT and starts from the one netlist of its level, $(BUILD)/LEVEL/1_synth.v.
export LEVEL VARIANT THREADS FLOW_HOME
-include flow/physical.mk

# Pin order files of each level's revisions, their comparison and the top's pin table.
include flow/pins.mk

# Own checks beside sign-off.
include flow/four_state.mk
include flow/scan_sim.mk
include flow/signoff.mk

# The test command of the README: model, bench, synthesis, partition placement and early sign-off.
include flow/ci.mk

.PHONY: clean
clean::
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
