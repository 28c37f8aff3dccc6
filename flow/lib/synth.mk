# SETTINGS
# LVT comes first, so flops, ties and buffers are LVT. DFFHQx4 and DFFLQx4 have no scan twin.
SYNTH_VT ?= LVT RVT SLVT
# ABC maps for 600 ps, well under the 1 ns period, because its delays know no wires. At 800 ps the
# lane multipliers had 50 ps left at SS before placement, at 600 ps 230 ps for 0.3% more area.
SYNTH_ABC_TARGET_PS ?= 600
SYNTH_BOOTH ?= 1
SYNTH_HIERARCHY ?= flat
SYNTH_SLVT_MAX_PCT ?= 32
SYNTH_KEEP_REGISTERS ?= 1
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)

SYNTH_BLACKBOXES_pue_carrier :=
SYNTH_BLACKBOXES_iora_pue := pue_carrier

SYNTH_SETTINGS := SYNTH_TOP SYNTH_BLACKBOXES SYNTH_MACROS SYNTH_VT SYNTH_ABC_TARGET_PS \
  SYNTH_HIERARCHY SYNTH_BOOTH SYNTH_SLVT_MAX_PCT SYNTH_KEEP_REGISTERS SYNTH_DONT_USE YOSYS_VERSION FLOW_HOME

# NETLISTS
# The stage is always visited and decides from the manifest, so the netlist keeps its date
# when nothing that feeds it has changed.
.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/1_synth.v))

$(BUILD)/%/1_synth.v: SYNTH_TOP = $*
$(BUILD)/%/1_synth.v: SYNTH_BLACKBOXES = $(SYNTH_BLACKBOXES_$*)
$(BUILD)/%/1_synth.v: SYNTH_MACROS = $(MACROS)
$(BUILD)/%/1_synth.v: FORCE
	$(call run_stage,$@,$(RTL_FILES) flow/lib/synth.tcl,$(SYNTH_SETTINGS),\
	  echo "synth: $* (log $(BUILD)/$*/logs/1_synth.log)" && \
	  mkdir -p $(BUILD)/$*/logs && \
	  SYNTH_TOP='$(SYNTH_TOP)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' SYNTH_MACROS='$(SYNTH_MACROS)' \
	  SYNTH_RTL='$(RTL_FILES)' SYNTH_OUT_DIR=$(BUILD)/$* SYNTH_THREADS=$(THREADS) \
	  SYNTH_VT='$(SYNTH_VT)' SYNTH_ABC_TARGET_PS=$(SYNTH_ABC_TARGET_PS) \
	  SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) SYNTH_BOOTH=$(SYNTH_BOOTH) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) SYNTH_KEEP_REGISTERS=$(SYNTH_KEEP_REGISTERS) \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' YOSYS_MAX_THREADS=$(THREADS) \
	  $(YOSYS) -q -l $(BUILD)/$*/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null || \
	  { tail -20 $(BUILD)/$*/logs/1_synth.log; exit 1; })
