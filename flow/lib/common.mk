# TOOLS AND MACHINE
THREADS ?= 4
YOSYS ?= yosys
VERILATOR ?= verilator
OPENROAD ?= openroad
STAMP := flow/bin/stage-stamp
export TMPDIR := /tmp

# DESIGN
LEVELS := pue_carrier iora_pue
VARIANTS := base narrow
VARIANT ?= base
BUILD := build
RTL_FILES = $(sort $(wildcard rtl/*.sv))
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.sv))
MACROS := fakeram7_128x64 fakeregfile_128x64

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_SEQ_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Content-hashed stage. A stage runs only when its output is missing or the content of
# its inputs or the value of its settings differs from what its manifest recorded.
# $(call run_stage,OUTPUT,INPUT FILES,SETTING VARIABLES,COMMAND)
stage_settings = $(foreach name,$(3),-s '$(name)=$($(name))')
define run_stage
@mkdir -p $(dir $(1))
@$(STAMP) check $(1) $(stage_settings) -- $(2) || { \
  $(4) && $(STAMP) write $(1) $(stage_settings) -- $(2); }
endef

.PHONY: FORCE
FORCE:
