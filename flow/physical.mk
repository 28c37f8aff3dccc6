# LEVEL AND VARIANT
# One level and variant a call, for example: make place LEVEL=pue_carrier VARIANT=narrow.
ifeq ($(strip $(LEVEL)),)
LEVEL := pue_carrier
endif
STAGE_DIR = $(BUILD)/$(LEVEL)/$(VARIANT)
PARTITION_DIR = $(BUILD)/pue_carrier/$(VARIANT)
PHYSICAL_SETTINGS := LEVEL VARIANT FLOW_HOME
SETUP_FILES := flow/lib/common.tcl flow/pue_carrier/setup.tcl flow/iora_pue/setup.tcl
SDC_FILES = $(wildcard flow/constraints/$(LEVEL).func.sdc)

# The top reads the partition as a hard macro, through the views of the placed partition.
ifeq ($(LEVEL),iora_pue)
LEVEL_INPUTS = $(PARTITION_DIR)/views/pue_carrier.lef $(PARTITION_DIR)/views/pue_carrier_ss.lib
else
LEVEL_INPUTS =
endif

# $(call run_openroad,SCRIPT,LOG NAME)
define run_openroad
mkdir -p $(STAGE_DIR)/logs && \
echo "$(2): $(LEVEL) $(VARIANT) (log $(STAGE_DIR)/logs/$(2).log)" && \
LEVEL=$(LEVEL) VARIANT=$(VARIANT) THREADS=$(THREADS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(STAGE_DIR)/logs/$(2).log 2>&1 || \
  { tail -30 $(STAGE_DIR)/logs/$(2).log; exit 1; }
endef

# STAGES
.PHONY: floorplan pdn scan place views check-floorplan
floorplan: $(STAGE_DIR)/2_floorplan.odb
pdn: $(STAGE_DIR)/3_pdn.odb
scan: $(STAGE_DIR)/4_scan.odb
place: $(STAGE_DIR)/5_place.odb
views: $(PARTITION_DIR)/views/pue_carrier.lef

$(STAGE_DIR)/2_floorplan.odb: $(BUILD)/$(LEVEL)/1_synth.v $(LEVEL_INPUTS) FORCE
	$(call run_stage,$@,$(BUILD)/$(LEVEL)/1_synth.v $(LEVEL_INPUTS) $(SETUP_FILES) $(SDC_FILES) \
	  flow/lib/floorplan.tcl flow/$(LEVEL)/floorplan.tcl,$(PHYSICAL_SETTINGS),\
	  $(call run_openroad,flow/lib/floorplan.tcl,2_floorplan))

$(STAGE_DIR)/3_pdn.odb: $(STAGE_DIR)/2_floorplan.odb FORCE
	$(call run_stage,$@,$< $(SETUP_FILES) $(SDC_FILES) flow/lib/pdn.tcl,$(PHYSICAL_SETTINGS),\
	  $(call run_openroad,flow/lib/pdn.tcl,3_pdn))

$(STAGE_DIR)/4_scan.odb: $(STAGE_DIR)/3_pdn.odb FORCE
	$(call run_stage,$@,$< $(SETUP_FILES) $(SDC_FILES) flow/lib/scan.tcl,$(PHYSICAL_SETTINGS),\
	  $(call run_openroad,flow/lib/scan.tcl,4_scan))

$(STAGE_DIR)/5_place.odb: $(STAGE_DIR)/4_scan.odb FORCE
	$(call run_stage,$@,$< $(SETUP_FILES) $(SDC_FILES) flow/lib/place.tcl,$(PHYSICAL_SETTINGS),\
	  $(call run_openroad,flow/lib/place.tcl,5_place))

# PARTITION VIEWS
# Abstract LEF and SS timing view of the placed partition, which the top reads.
ifeq ($(LEVEL),pue_carrier)
$(STAGE_DIR)/views/pue_carrier.lef: $(STAGE_DIR)/5_place.odb FORCE
	$(call run_stage,$@,$< $(SETUP_FILES) flow/pue_carrier/views.tcl,$(PHYSICAL_SETTINGS),\
	  $(call run_openroad,flow/pue_carrier/views.tcl,views))
else
$(PARTITION_DIR)/views/pue_carrier.lef: FORCE
	$(MAKE) --no-print-directory LEVEL=pue_carrier views
endif
$(PARTITION_DIR)/views/pue_carrier_ss.lib: $(PARTITION_DIR)/views/pue_carrier.lef
	@test -f $@

# FLOORPLAN CHECK
# The check on the placed database, and once on a copy broken by tests/cases, where it must fail.
.PHONY: check-floorplan-broken
check-floorplan: place
	@LEVEL=$(LEVEL) VARIANT=$(VARIANT) THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) scripts/check_floorplan.tcl > $(STAGE_DIR)/reports/check_floorplan.rpt 2>&1; \
	  status=$$?; grep -E '^(CHECK|FLOORPLAN)' $(STAGE_DIR)/reports/check_floorplan.rpt; exit $$status

check-floorplan-broken: place
	@LEVEL=$(LEVEL) VARIANT=$(VARIANT) $(OPENROAD) -no_init -no_splash -exit \
	  tests/cases/check_floorplan_broken.tcl > $(STAGE_DIR)/logs/broken.log 2>&1
	@if LEVEL=$(LEVEL) VARIANT=$(VARIANT) THREADS=$(THREADS) CHECK_DB=$(STAGE_DIR)/broken.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(STAGE_DIR)/reports/check_floorplan_broken.rpt 2>&1; then \
	  echo "check_floorplan passed a broken database"; exit 1; fi
	@grep -E '^CHECK .* FAIL' $(STAGE_DIR)/reports/check_floorplan_broken.rpt
	@grep -q '^CHECK macros FAIL' $(STAGE_DIR)/reports/check_floorplan_broken.rpt
	@grep -q '^CHECK pins FAIL' $(STAGE_DIR)/reports/check_floorplan_broken.rpt
	@grep -q '^CHECK keepout_empty FAIL' $(STAGE_DIR)/reports/check_floorplan_broken.rpt
	@echo "check_floorplan failed on the broken database, as it must"

# CI
# The partition through placement in both revisions, each held to the floorplan check, and the
# check seen to fail once on a broken copy.
.PHONY: ci-physical
ci-physical:
	$(MAKE) --no-print-directory LEVEL=pue_carrier VARIANT=narrow check-floorplan check-floorplan-broken
	$(MAKE) --no-print-directory LEVEL=pue_carrier VARIANT=base check-floorplan

# LAYOUT PICTURE
# A small PNG of the placed database for runs/images, drawn by KLayout from a DEF.
.PHONY: picture
picture: place
	@PICTURE_DB=$(STAGE_DIR)/5_place.odb PICTURE_DEF=$(STAGE_DIR)/5_place.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/write_def.tcl > $(STAGE_DIR)/logs/picture.log 2>&1
	klayout -zz -r scripts/layout_png.py -rd def=$(STAGE_DIR)/5_place.def \
	  -rd out=runs/images/$(LEVEL)_$(VARIANT)_place.png \
	  -rd extra_lefs="$(if $(filter iora_pue,$(LEVEL)),$(PARTITION_DIR)/views/pue_carrier.lef)"
