# top level build

# This file is read before the main settings, so it sets what its rule targets need.
BUILD ?= build
PYTHON ?= python3

# top sources
TOP := rpo_top
TOP_DESIGN := designs/$(TOP).json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)),$(wildcard rtl/*.v rtl/*.sv))
TOP_INCLUDE ?= rtl
TOP_DEFINES ?=
TOP_SDC ?= constraints/$(TOP).func.sdc
TOP_DIR := $(BUILD)/$(TOP)
TOP_FLOW := flow/top/settings.tcl $(wildcard flow/common/*.tcl)

# partition views, from the partition's own flow unless given
TOP_STRIP_VIEWS ?= $(BUILD)/rpo_strip/views
TOP_STRIP_LEF := $(TOP_STRIP_VIEWS)/rpo_strip.lef
TOP_STRIP_LIBS := $(foreach corner,slow typ fast,$(TOP_STRIP_VIEWS)/rpo_strip_$(corner).lib)
TOP_MACRO_LEFS = $(FLOW_MACRO_LEFS) $(TOP_STRIP_LEF)
top_libs = $(FLOW_LIBS_$(1)) $(TOP_STRIP_VIEWS)/rpo_strip_$(2).lib
TOP_LIBS = FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_LIBS_SLOW="$(call top_libs,SLOW,slow)" \
  FLOW_LIBS_TYP="$(call top_libs,TYP,typ)" FLOW_LIBS_FAST="$(call top_libs,FAST,fast)"

.PHONY: top-synth top-floorplan top-pdn top-scan-swap top-place top-scan-stitch top-detail-place \
  top-picture top-channels top-channels-case top-early top-clean

# synthesis, the partition a black box
$(TOP_DIR)/synth/$(TOP).v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/top.mk
	@mkdir -p $(@D)
	@echo "synthesis: $(TOP)"
	DESIGN_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(FLOW_LIBS_SLOW)" SYNTH_LEF="$(FLOW_TECH_LEF)" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_INCLUDE="$(TOP_INCLUDE)" SYNTH_DEFINES="$(TOP_DEFINES)" \
	SYNTH_BLACKBOX=rpo_strip SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(call synth_run,$(@D)/synth.log)
top-synth: $(TOP_DIR)/synth/$(TOP).v

# layout stages, each from the checkpoint before it
# $(call top_stage,STAGE,INPUT)
define top_stage
$(TOP_DIR)/$(1)/$(TOP).odb: $(2) flow/top/$(1).tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_STRIP_LEF) $(TOP_STRIP_LIBS)
	@mkdir -p $$(@D)
	@echo "layout: $(TOP) $(1)"
	FLOW_IN=$(2) FLOW_OUT=$$(@D) FLOW_SDC=$(TOP_SDC) $$(TOP_LIBS) \
	$$(call pnr_run,flow/top/$(1).tcl,$$(@D)/$(1).log)
endef

$(eval $(call top_stage,floorplan,$(TOP_DIR)/synth/$(TOP).v))
$(eval $(call top_stage,scan_swap,$(TOP_DIR)/floorplan/$(TOP).odb))
$(eval $(call top_stage,pdn,$(TOP_DIR)/scan_swap/$(TOP).odb))
$(eval $(call top_stage,place,$(TOP_DIR)/pdn/$(TOP).odb))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/place/$(TOP).odb))
$(eval $(call top_stage,detail_place,$(TOP_DIR)/scan_stitch/$(TOP).odb))

top-floorplan: $(TOP_DIR)/floorplan/$(TOP).odb
top-scan-swap: $(TOP_DIR)/scan_swap/$(TOP).odb
top-pdn: $(TOP_DIR)/pdn/$(TOP).odb
top-place: $(TOP_DIR)/place/$(TOP).odb
top-scan-stitch: $(TOP_DIR)/scan_stitch/$(TOP).odb
top-detail-place: $(TOP_DIR)/detail_place/$(TOP).odb

# picture of the placed top
top-picture: $(TOP_DIR)/detail_place/$(TOP).odb flow/top/picture.tcl
	@mkdir -p $(TOP_DIR)/pictures
	FLOW_DEF=$(TOP_DIR)/detail_place/$(TOP).def FLOW_OUT=$(TOP_DIR)/pictures $(TOP_LIBS) \
	$(call picture_run,flow/top/picture.tcl,$(TOP_DIR)/pictures/picture.log)

# channels between the placed partitions
top-channels: $(TOP_DIR)/detail_place/$(TOP).odb scripts/check_channels.tcl
	FLOW_DEF=$(TOP_DIR)/detail_place/$(TOP).def FLOW_REPORT=$(TOP_DIR)/detail_place/channels.rpt $(TOP_LIBS) \
	$(call pnr_run,scripts/check_channels.tcl,$(TOP_DIR)/detail_place/check_channels.log)
	@cat $(TOP_DIR)/detail_place/channels.rpt

# the channel check must fail on a partition moved 30 um east
top-channels-case: $(TOP_DIR)/floorplan/$(TOP).odb scripts/check_channels.tcl tests/cases/channels_wide.tcl
	@mkdir -p $(TOP_DIR)/channels_case
	FLOW_IN=$< FLOW_OUT=$(TOP_DIR)/channels_case FLOW_SDC=$(TOP_SDC) $(TOP_LIBS) \
	$(call pnr_run,tests/cases/channels_wide.tcl,$(TOP_DIR)/channels_case/move.log)
	@if FLOW_DEF=$(TOP_DIR)/channels_case/$(TOP).def FLOW_REPORT=$(TOP_DIR)/channels_case/channels.rpt $(TOP_LIBS) \
	  $(PNR) -exit -no_init scripts/check_channels.tcl > $(TOP_DIR)/channels_case/check_channels.log 2>&1; then \
	  echo "channels: FAIL the check passed a channel that is too wide"; exit 1; \
	else \
	  cat $(TOP_DIR)/channels_case/channels.rpt; echo "channels: the check failed on the wide channel, as it must"; \
	fi

# early sign-off of the placed top
top-early: $(TOP_DIR)/detail_place/$(TOP).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/detail_place/$(TOP).def --out $(BUILD)/h-top-flow/early

top-clean:
	rm -rf $(TOP_DIR)
