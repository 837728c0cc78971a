# top level build

# This file is read before the main settings, so it sets what its rule targets need.
# Its rules come first, so the default goal is set to the main file's help.
.DEFAULT_GOAL := help
BUILD ?= build
PYTHON ?= python3

# content stamps: a rule that lists $(call stamped,FILES) reruns when the content of a file
# changes, not its date, so that a fresh checkout beside a build folder rebuilds nothing
# that is current. The main file holds the stamps' own rule.
STAMP_DIR := $(BUILD)/stamps
stamped = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

# marks of steps that leave no file of their own: checks, pictures and sign-off runs
# A step that succeeds touches its mark, which waits on the stamps of its inputs and on the list
# of its inputs and settings. The list is rewritten only when it changes, so that a step given
# another layout folder, stage or limit on the command line runs again. A failing step leaves
# no new mark and runs again next time.
# $(eval $(call marked_step,NAME,INPUTS[,SETTINGS])), then a rule for $(call mark,NAME)
MARK_DIR := $(BUILD)/marks
mark = $(MARK_DIR)/$(1)
define marked_step
.PHONY: $(1)
$(1): $(MARK_DIR)/$(1)
$(MARK_DIR)/$(1): $(call stamped,$(2)) $(MARK_DIR)/$(1).inputs
$(MARK_DIR)/$(1).inputs: FORCE
	+@mkdir -p $$(@D); echo '$(strip $(2) $(3))' | cmp -s - $$@ || echo '$(strip $(2) $(3))' > $$@
endef

# top sources
TOP := rpo_top
TOP_DESIGN := designs/$(TOP).json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)),$(wildcard rtl/*.v rtl/*.sv))
TOP_INCLUDE ?= rtl
TOP_DEFINES ?=
TOP_SDC ?= constraints/$(TOP).func.sdc
TOP_DIR := $(BUILD)/$(TOP)
# a trial's settings, read after the top's own: make TOP_TRIAL="FILES" BUILD=FOLDER, with the
# files in the checkout, so that every top stage runs again in a build folder of its own
TOP_TRIAL ?=
export FLOW_TRIAL := $(TOP_TRIAL)
# global placement seed of the top: make TOP_PLACE_SEED=N, which places again when it changes
TOP_PLACE_SEED ?= 1
export FLOW_PLACE_SEED := $(TOP_PLACE_SEED)
TOP_FLOW := flow/top/settings.tcl flow/top/timing.tcl flow/top/ties.tcl $(wildcard flow/common/*.tcl) $(PNR_HOOKS) $(TOP_TRIAL)

# partition views, from the partition's own flow unless given
TOP_STRIP_VIEWS ?= $(BUILD)/rpo_strip/views
TOP_STRIP_LEF := $(TOP_STRIP_VIEWS)/rpo_strip.lef
TOP_STRIP_LIBS := $(foreach corner,slow typ fast,$(TOP_STRIP_VIEWS)/rpo_strip_$(corner).lib)
TOP_MACRO_LEFS = $(FLOW_MACRO_LEFS) $(TOP_STRIP_LEF)
top_libs = $(FLOW_LIBS_$(1)) $(TOP_STRIP_VIEWS)/rpo_strip_$(2).lib
TOP_LIBS = FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_LIBS_SLOW="$(call top_libs,SLOW,slow)" \
  FLOW_LIBS_TYP="$(call top_libs,TYP,typ)" FLOW_LIBS_FAST="$(call top_libs,FAST,fast)"

# budget views of the partition, which the top's own stages time against
# The ideal views serve until the top's tree is built, the built ones after it. Both need the
# partition's clock report, and the script stops on a corner that the report lacks.
TOP_STRIP_CLOCKS ?= $(BUILD)/rpo_strip/final/clock.rpt
TOP_BUDGET := $(TOP_DIR)/budget
define top_budget
$(TOP_BUDGET)/$(1)/rpo_strip_$(2).lib: $(call stamped,$(TOP_STRIP_VIEWS)/rpo_strip_$(2).lib flow/top/budget_view.tcl flow/top/settings.tcl $(TOP_STRIP_CLOCKS))
	@mkdir -p $$(@D)
	tclsh flow/top/budget_view.tcl $(TOP_STRIP_VIEWS)/rpo_strip_$(2).lib $$@ $(2) $(TOP_STRIP_CLOCKS) $(1)
endef
$(foreach kind,ideal built,$(foreach corner,slow fast,$(eval $(call top_budget,$(kind),$(corner)))))
top_budget_libs = $(foreach corner,slow fast,$(TOP_BUDGET)/$(1)/rpo_strip_$(corner).lib)
top_budget_views = FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  FLOW_LIBS_SLOW="$(FLOW_LIBS_SLOW) $(TOP_BUDGET)/$(1)/rpo_strip_slow.lib" \
  FLOW_LIBS_TYP="$(call top_libs,TYP,typ)" \
  FLOW_LIBS_FAST="$(FLOW_LIBS_FAST) $(TOP_BUDGET)/$(1)/rpo_strip_fast.lib"

# the budget view must refuse a view without early output delays
top-budget-case: $(TOP_STRIP_VIEWS)/rpo_strip_fast.lib flow/top/budget_view.tcl
	@mkdir -p $(TOP_BUDGET)/case
	@echo "budget case: the fast view without its early output groups"
	sed '/sdf_cond/d' $< > $(TOP_BUDGET)/case/no_early.lib
	@if tclsh flow/top/budget_view.tcl $(TOP_BUDGET)/case/no_early.lib $(TOP_BUDGET)/case/rpo_strip_fast.lib fast \
	  $(TOP_STRIP_CLOCKS) built; then echo "budget case: FAIL the view was accepted"; exit 1; \
	else echo "budget case: the view was refused, as it must be"; fi

# the budget view must refuse a clock report without the asked corner
TOP_BUDGET_CLOCK_CASE = $(TOP_BUDGET)/clock_case
top-budget-clock-case: $(TOP_STRIP_VIEWS)/rpo_strip_fast.lib $(TOP_STRIP_CLOCKS) flow/top/budget_view.tcl
	@mkdir -p $(TOP_BUDGET_CLOCK_CASE)
	@echo "budget case: the partition's clock report without its fast corner"
	sed '/ corner fast /d' $(TOP_STRIP_CLOCKS) > $(TOP_BUDGET_CLOCK_CASE)/no_fast.rpt
	rm -f $(TOP_BUDGET_CLOCK_CASE)/rpo_strip_fast.lib
	@if cmp -s $(TOP_BUDGET_CLOCK_CASE)/no_fast.rpt $(TOP_STRIP_CLOCKS); then \
	  echo "budget case: FAIL the clock report still has its fast corner"; exit 1; fi
	@tclsh flow/top/budget_view.tcl $< $(TOP_BUDGET_CLOCK_CASE)/rpo_strip_fast.lib fast \
	  $(TOP_BUDGET_CLOCK_CASE)/no_fast.rpt built > $(TOP_BUDGET_CLOCK_CASE)/budget.log 2>&1; \
	status=$$?; cat $(TOP_BUDGET_CLOCK_CASE)/budget.log; \
	if [ $$status -eq 1 ] && grep -q '^budget: FAIL .* gives no insertion .* at corner fast$$' $(TOP_BUDGET_CLOCK_CASE)/budget.log \
	  && [ ! -e $(TOP_BUDGET_CLOCK_CASE)/rpo_strip_fast.lib ]; then \
	  echo "budget case: the view was refused, as it must be"; \
	else echo "budget case: FAIL the script ended with exit $$status without refusing the missing corner"; exit 1; fi

.PHONY: top-synth top-floorplan top-pdn top-scan-swap top-place top-spares-stage top-scan-stitch top-detail-place \
  top-cts top-groute top-route top-eco top-fill top-final top-gds top-picture \
  top-flat-timing top-clock-table top-flat-case top-budget-case top-budget-clock-case top-budgets top-budgets-case top-budgets-hold-case \
  top-channels top-channels-case top-chains top-chains-case top-early top-record top-clean top-route-columns

# synthesis, the partition a black box
$(TOP_DIR)/synth/$(TOP).v: $(call stamped,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
	@mkdir -p $(@D)
	@echo "synthesis: $(TOP)"
	DESIGN_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(FLOW_LIBS_SLOW)" SYNTH_LEF="$(FLOW_TECH_LEF)" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_INCLUDE="$(TOP_INCLUDE)" SYNTH_DEFINES="$(TOP_DEFINES)" \
	SYNTH_BLACKBOX=rpo_strip SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(call synth_run,$(@D)/synth.log)
top-synth: $(TOP_DIR)/synth/$(TOP).v

# lengths of the partition's chains, traced on its final layout
# The stitch gives each chain through a partition top flops for the rest of its length.
TOP_STRIP_DEF ?= $(BUILD)/rpo_strip/final/rpo_strip.def
TOP_STRIP_CHAINS := $(TOP_DIR)/strip_chains.rpt
TOP_CHAIN_SCRIPTS := scripts/check_chains.tcl flow/top/chains.tcl flow/top/settings.tcl flow/common/spare_cells.tcl
$(TOP_STRIP_CHAINS): $(call stamped,$(TOP_STRIP_DEF) $(TOP_CHAIN_SCRIPTS))
	@mkdir -p $(@D)
	@echo "scan: chain lengths of $(TOP_STRIP_DEF)"
	FLOW_DEF=$(TOP_STRIP_DEF) FLOW_REPORT=$@ $(call pnr_run,scripts/check_chains.tcl,$(TOP_DIR)/strip_chains.log)
$(TOP_DIR)/scan_stitch/$(TOP).odb: $(call stamped,$(TOP_STRIP_CHAINS) flow/top/chains.tcl)
$(TOP_DIR)/scan_stitch/$(TOP).odb: export FLOW_STRIP_CHAINS := $(TOP_STRIP_CHAINS)

# layout stages, each from the checkpoint before it
# $(call top_stage,STAGE,INPUT,BUDGET)
define top_stage
$(TOP_DIR)/$(1)/$(TOP).odb: $(call stamped,$(2) flow/top/$(1).tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_STRIP_LEF) $(call top_budget_libs,$(3)))
	@mkdir -p $$(@D)
	@echo "layout: $(TOP) $(1)"
	FLOW_IN=$(2) FLOW_OUT=$$(@D) FLOW_SDC=$(TOP_SDC) $$(call top_budget_views,$(3)) \
	$$(call pnr_run,flow/top/$(1).tcl,$$(@D)/$(1).log)
endef

$(eval $(call top_stage,floorplan,$(TOP_DIR)/synth/$(TOP).v,ideal))
$(eval $(call top_stage,scan_swap,$(TOP_DIR)/floorplan/$(TOP).odb,ideal))
$(eval $(call top_stage,pdn,$(TOP_DIR)/scan_swap/$(TOP).odb,ideal))
$(eval $(call top_stage,place,$(TOP_DIR)/pdn/$(TOP).odb,ideal))
$(eval $(call top_stage,spares,$(TOP_DIR)/place/$(TOP).odb,ideal))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/spares/$(TOP).odb,ideal))
$(eval $(call top_stage,detail_place,$(TOP_DIR)/scan_stitch/$(TOP).odb,ideal))
$(eval $(call top_stage,cts,$(TOP_DIR)/detail_place/$(TOP).odb,built))
$(eval $(call top_stage,groute,$(TOP_DIR)/cts/$(TOP).odb,built))
$(eval $(call top_stage,route,$(TOP_DIR)/groute/$(TOP).odb,built))
# wires of the routed layout, and the ends that switching neighbours take below the aim
$(TOP_DIR)/route/extract/$(TOP)_slow.spef: $(call stamped,$(TOP_DIR)/route/$(TOP).def flow/common/extract.tcl flow/top/settings.tcl $(TOP_STRIP_LEF))
	@mkdir -p $(@D)
	@echo "extraction: $(TOP) route"
	FLOW_LEVEL=top FLOW_DEF=$(TOP_DIR)/route/$(TOP).def FLOW_OUT=$(@D) FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
# the routed wires' slow parasitics with every coupling doubled, as the reference's late side
TOP_LATE_SPEF := $(TOP_DIR)/route/extract/$(TOP)_slow.late.spef
$(TOP_LATE_SPEF): $(call stamped,$(TOP_DIR)/route/extract/$(TOP)_slow.spef scripts/coupling_scale.py)
	$(PYTHON) scripts/coupling_scale.py $(TOP_DIR)/route/extract/$(TOP)_slow.spef $@.part --factor 2
	mv $@.part $@
define top_window_ends
$(TOP_DIR)/eco/ends_$(1).txt: $(call stamped,$(TOP_DIR)/route/$(TOP).odb $(TOP_DIR)/route/extract/$(TOP)_slow.spef \
  $(TOP_LATE_SPEF) $(WINDOW_ENDS_SCRIPT) $(TOP_FLOW) constraints/$(TOP).$(1).sdc $(call top_budget_libs,built))
	@mkdir -p $$(@D)
	@echo "window ends: $(TOP) route, $(1)"
	FLOW_LEVEL=top FLOW_IN=$(TOP_DIR)/route/$(TOP).odb FLOW_SDC=constraints/$(TOP).$(1).sdc WINDOW_LATE_SPEF=$(TOP_LATE_SPEF) \
	FLOW_SPEF_DIR=$(TOP_DIR)/route/extract WINDOW_ENDS=$$@ WINDOW_HOLD_AIM=$(TOP_WINDOW_HOLD_AIM) $$(call top_budget_views,built) \
	$$(call window_ends_run,$$(@D)/ends_$(1).log)
	@grep -h '^window ends' $$(@D)/ends_$(1).log
endef
TOP_WINDOW_HOLD_AIM := $(shell sed -n 's/^set window_hold_aim //p' flow/top/settings.tcl)
$(foreach mode,func shift,$(eval $(call top_window_ends,$(mode))))
TOP_ENDS := $(TOP_DIR)/eco/ends_func.txt $(TOP_DIR)/eco/ends_shift.txt

# named ends mended on the routed layout
$(TOP_DIR)/eco/$(TOP).odb: $(call stamped,$(TOP_DIR)/route/$(TOP).odb $(TOP_ENDS) $(TOP_LATE_SPEF) flow/top/eco.tcl $(TOP_FLOW) $(TOP_SDC) \
  $(TOP_STRIP_LEF) $(call top_budget_libs,built))
	@mkdir -p $(@D)
	@echo "layout: $(TOP) eco"
	FLOW_IN=$(TOP_DIR)/route/$(TOP).odb FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(TOP_DIR)/route/extract FLOW_LATE_SPEF=$(TOP_LATE_SPEF) \
	FLOW_ENDS="$(TOP_ENDS)" $(call top_budget_views,built) $(call pnr_run,flow/top/eco.tcl,$(@D)/eco.log)
$(eval $(call top_stage,fill,$(TOP_DIR)/eco/$(TOP).odb,built))
$(eval $(call top_stage,final,$(TOP_DIR)/fill/$(TOP).odb,built))

# files written beside each checkpoint
$(TOP_DIR)/%/$(TOP).def $(TOP_DIR)/%/$(TOP).v: $(TOP_DIR)/%/$(TOP).odb ;

top-floorplan: $(TOP_DIR)/floorplan/$(TOP).odb
top-scan-swap: $(TOP_DIR)/scan_swap/$(TOP).odb
top-pdn: $(TOP_DIR)/pdn/$(TOP).odb
$(TOP_DIR)/place/$(TOP).odb: $(TOP_DIR)/place_seed.txt
$(TOP_DIR)/place_seed.txt: FORCE
	+@mkdir -p $(@D); echo '$(TOP_PLACE_SEED)' | cmp -s - $@ || echo '$(TOP_PLACE_SEED)' > $@

top-place: $(TOP_DIR)/place/$(TOP).odb
top-spares-stage: $(TOP_DIR)/spares/$(TOP).odb
top-scan-stitch: $(TOP_DIR)/scan_stitch/$(TOP).odb
top-detail-place: $(TOP_DIR)/detail_place/$(TOP).odb
top-cts: $(TOP_DIR)/cts/$(TOP).odb
top-groute: $(TOP_DIR)/groute/$(TOP).odb
top-route: $(TOP_DIR)/route/$(TOP).odb
top-eco: $(TOP_DIR)/eco/$(TOP).odb
top-fill: $(TOP_DIR)/fill/$(TOP).odb
top-final: $(TOP_DIR)/final/timing.rpt

# wires of the final layout, extracted outside the layout tool as sign-off extracts them
TOP_SPEF := $(TOP_DIR)/extract
$(TOP_SPEF)/$(TOP)_slow.spef: $(call stamped,$(TOP_DIR)/final/$(TOP).def flow/common/extract.tcl flow/top/settings.tcl $(TOP_STRIP_LEF))
	@mkdir -p $(@D)
	@echo "extraction: $(TOP)"
	FLOW_LEVEL=top FLOW_DEF=$(TOP_DIR)/final/$(TOP).def FLOW_OUT=$(@D) FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
$(TOP_SPEF)/$(TOP)_typ.spef $(TOP_SPEF)/$(TOP)_fast.spef: $(TOP_SPEF)/$(TOP)_slow.spef ;

# timing of the final layout on the extracted wires
$(TOP_DIR)/final/timing.rpt: $(call stamped,$(TOP_DIR)/final/$(TOP).odb $(TOP_SPEF)/$(TOP)_slow.spef flow/top/final_timing.tcl $(TOP_FLOW) $(TOP_SDC) $(call top_budget_libs,built))
	@echo "timing: $(TOP) final"
	FLOW_IN=$(TOP_DIR)/final/$(TOP).odb FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(TOP_SPEF) $(call top_budget_views,built) \
	$(call pnr_run,flow/top/final_timing.tcl,$(@D)/final_timing.log)

# GDS of the final layout, cells, store banks and partitions drawn from their GDS
# The paths are absolute, because the stream reader takes relative ones from the DEF's folder.
TOP_STRIP_GDS ?= $(BUILD)/rpo_strip/final/rpo_strip.gds
$(TOP_DIR)/final/$(TOP).gds: $(call stamped,$(TOP_DIR)/final/$(TOP).odb $(TOP_STRIP_GDS) flow/common/stream_gds.py \
  scripts/activ_fill.py)
	@echo "gds: $(TOP)"
	FLOW_DEF=$(TOP_DIR)/final/$(TOP).def FLOW_GDS=$@ \
	FLOW_LEFS="$(abspath $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(TOP_MACRO_LEFS))" \
	FLOW_CELL_GDS="$(abspath $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(STORE).gds $(TOP_STRIP_GDS))" \
	FLOW_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(call gds_run,flow/common/stream_gds.py,$(TOP_DIR)/final/gds.log)
	@echo "gds: Activ fill of $(TOP)"
	$(PYTHON) scripts/activ_fill.py $@ $(TOP) $(TOP_DIR)/final/activ_fill.rpt --blocks rpo_strip \
	  > $(TOP_DIR)/final/activ_fill.log 2>&1 || { tail -20 $(TOP_DIR)/final/activ_fill.log; exit 1; }
	@grep -h '^activ fill: activ' $(TOP_DIR)/final/activ_fill.log
top-gds: $(TOP_DIR)/final/$(TOP).gds

# picture of the final top
$(eval $(call marked_step,top-picture,$(TOP_DIR)/final/$(TOP).def flow/top/picture.tcl scripts/floorplan_picture.py \
  flow/common/session.tcl $(TOP_STRIP_LEF)))
$(call mark,top-picture):
	@mkdir -p $(TOP_DIR)/pictures
	FLOW_DEF=$(TOP_DIR)/final/$(TOP).def FLOW_OUT=$(TOP_DIR)/pictures $(TOP_LIBS) \
	$(call picture_run,flow/top/picture.tcl,$(TOP_DIR)/pictures/picture.log)
	$(PYTHON) scripts/floorplan_picture.py $(TOP_DIR)/final/$(TOP).def $(TOP_DIR)/pictures/rpo_top_floorplan.png \
	  --lef $(FLOW_CELL_LEF) $(TOP_MACRO_LEFS) --width 1200
	@touch $@

# channels between the placed partitions
$(eval $(call marked_step,top-channels,$(TOP_DIR)/detail_place/$(TOP).def scripts/check_channels.tcl $(TOP_FLOW) $(TOP_STRIP_LEF)))
$(call mark,top-channels):
	FLOW_DEF=$(TOP_DIR)/detail_place/$(TOP).def FLOW_REPORT=$(TOP_DIR)/detail_place/channels.rpt $(TOP_LIBS) \
	$(call pnr_run,scripts/check_channels.tcl,$(TOP_DIR)/detail_place/check_channels.log)
	@cat $(TOP_DIR)/detail_place/channels.rpt
	@touch $@

# the channel check must fail on a partition moved 30 um east
$(eval $(call marked_step,top-channels-case,$(TOP_DIR)/floorplan/$(TOP).odb scripts/check_channels.tcl tests/cases/channels_wide.tcl \
  $(TOP_FLOW) $(TOP_SDC) $(TOP_STRIP_LEF) flow/top.mk))
$(call mark,top-channels-case):
	@mkdir -p $(TOP_DIR)/channels_case
	FLOW_IN=$(TOP_DIR)/floorplan/$(TOP).odb FLOW_OUT=$(TOP_DIR)/channels_case FLOW_SDC=$(TOP_SDC) $(TOP_LIBS) \
	$(call pnr_run,tests/cases/channels_wide.tcl,$(TOP_DIR)/channels_case/move.log)
	@if FLOW_DEF=$(TOP_DIR)/channels_case/$(TOP).def FLOW_REPORT=$(TOP_DIR)/channels_case/channels.rpt $(TOP_LIBS) \
	  $(PNR) -exit -no_init scripts/check_channels.tcl > $(TOP_DIR)/channels_case/check_channels.log 2>&1; then \
	  echo "channels: FAIL the check passed a channel that is too wide"; exit 1; \
	else \
	  cat $(TOP_DIR)/channels_case/channels.rpt; echo "channels: the check failed on the wide channel, as it must"; \
	fi
	@touch $@

# scan chains of the placed top, each with the partition chain that it passes through
TOP_CHAIN_STAGE ?= detail_place
TOP_CHAIN_DEF := $(TOP_DIR)/$(TOP_CHAIN_STAGE)/$(TOP).def
TOP_CHAIN_INPUTS := $(TOP_CHAIN_DEF) $(TOP_STRIP_CHAINS) $(TOP_CHAIN_SCRIPTS) $(TOP_FLOW) $(TOP_STRIP_LEF)
$(eval $(call marked_step,top-chains,$(TOP_CHAIN_INPUTS)))
$(call mark,top-chains):
	@echo "check: scan chains of $(TOP) $(TOP_CHAIN_STAGE)"
	FLOW_DEF=$(TOP_CHAIN_DEF) FLOW_STRIP_CHAINS=$(TOP_STRIP_CHAINS) FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	FLOW_REPORT=$(TOP_DIR)/$(TOP_CHAIN_STAGE)/chains_check.rpt \
	$(call pnr_run,scripts/check_chains.tcl,$(TOP_DIR)/$(TOP_CHAIN_STAGE)/check_chains.log)
	@cat $(TOP_DIR)/$(TOP_CHAIN_STAGE)/chains_check.rpt
	@touch $@

# the chain check must fail on a partition chain 100 flops longer than the stitch took,
# on a chain cut at u_strip1, on scan_in[3] moved to y = 1,500 um and on a top flop taken
# out of its chain beside spare flops
TOP_CHAIN_CASE := $(TOP_DIR)/chains_case
$(eval $(call marked_step,top-chains-case,$(TOP_CHAIN_INPUTS) tests/cases/add_spare_flops.py flow/top.mk))
$(call mark,top-chains-case):
	@mkdir -p $(TOP_CHAIN_CASE)
	@echo "chain case: four bad inputs to the chain check"
	cp $(TOP_CHAIN_DEF) $(TOP_CHAIN_CASE)/good.def
	cp $(TOP_STRIP_CHAINS) $(TOP_CHAIN_CASE)/good.rpt
	awk '$$1 == "chain" && $$2 == 2 {$$4 += 100} {print}' $(TOP_STRIP_CHAINS) > $(TOP_CHAIN_CASE)/long.rpt
	sed 's/( u_strip1 scan_in\[2\] )//' $(TOP_CHAIN_DEF) > $(TOP_CHAIN_CASE)/cut.def
	sed -E '/^ *- scan_in\[3\] /,/PLACED/ s/(PLACED \( [0-9]+ )[0-9]+ /\11500000 /' $(TOP_CHAIN_DEF) > $(TOP_CHAIN_CASE)/far.def
	$(PYTHON) tests/cases/add_spare_flops.py --unchain $(TOP_CHAIN_DEF) $(TOP_CHAIN_CASE)/unchained.def
	@for case in long:good.def:long.rpt:balance cut:cut.def:good.rpt:chains far:far.def:good.rpt:beside \
	  unchained:unchained.def:good.rpt:chains; do \
	  IFS=: read name def lengths expect <<< "$$case"; \
	  if cmp -s $(TOP_CHAIN_CASE)/$$def $(TOP_CHAIN_CASE)/good.def && cmp -s $(TOP_CHAIN_CASE)/$$lengths $(TOP_CHAIN_CASE)/good.rpt; then \
	    echo "chain case: FAIL the $$name inputs equal the good ones"; exit 1; fi; \
	  FLOW_DEF=$(TOP_CHAIN_CASE)/$$def FLOW_STRIP_CHAINS=$(TOP_CHAIN_CASE)/$$lengths FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    FLOW_REPORT=$(TOP_CHAIN_CASE)/$$name.rpt FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -exit -no_init scripts/check_chains.tcl > $(TOP_CHAIN_CASE)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^check $$expect *FAIL" $(TOP_CHAIN_CASE)/$$name.rpt; then \
	    echo "chain case: the $$name input fails $$expect, as it must"; grep -h "^check $$expect" $(TOP_CHAIN_CASE)/$$name.rpt; \
	  else \
	    echo "chain case: FAIL the $$name input did not fail $$expect (exit $$status)"; exit 1; fi; \
	done
	@grep -q '^check chains .* 1 off any chain, [1-9][0-9]* spare flops skipped$$' $(TOP_CHAIN_CASE)/unchained.rpt || \
	  { echo "chain case: FAIL the unchained input did not fail for its one flop off the chains"; exit 1; }
	@touch $@

# flat timing and clock table of both levels
# Each level's netlist and extracted parasitics come from its own sign-off run, and each
# corner is timed in a session of its own.
STA ?= sta
TOP_FLAT_TOP ?= $(BUILD)/signoff/$(TOP)
TOP_FLAT_STRIP ?= $(BUILD)/signoff/rpo_strip
TOP_FLAT_DIR := $(TOP_DIR)/flat
flat_corner_slow := slow_1p08V_125C
flat_corner_fast := fast_1p32V_m40C
# $(call flat_env,CORNER)
flat_env = FLAT_TOP=$(TOP) FLAT_STRIP=rpo_strip FLAT_CORNER=$(1) \
  FLAT_TOP_NETLIST=$(TOP_FLAT_TOP)/layout/final.v FLAT_TOP_SPEF=$(TOP_FLAT_TOP)/parasitics/$(flat_corner_$(1)).spef \
  FLAT_STRIP_NETLIST=$(TOP_FLAT_STRIP)/layout/final.v FLAT_STRIP_SPEF=$(TOP_FLAT_STRIP)/parasitics/$(flat_corner_$(1)).spef
# what the flat runs read of both levels' sign-off runs
TOP_FLAT_INPUTS := $(foreach level,$(TOP_FLAT_TOP) $(TOP_FLAT_STRIP),$(level)/layout/final.v \
  $(foreach corner,slow fast,$(level)/parasitics/$(flat_corner_$(corner)).spef)) scripts/flat_design.tcl flow/common/session.tcl

$(eval $(call marked_step,top-flat-timing,$(TOP_FLAT_INPUTS) scripts/flat_timing.tcl scripts/port_numbers.tcl constraints/$(TOP).func.sdc \
  constraints/$(TOP).shift.sdc,$(TOP_FLAT_DIR)))
$(call mark,top-flat-timing):
	@mkdir -p $(TOP_FLAT_DIR)
	@failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  echo "flat timing: $$mode at $$corner"; \
	  if [ $$corner = slow ]; then env="$(call flat_env,slow)"; else env="$(call flat_env,fast)"; fi; \
	  env $$env FLAT_MODE=$$mode FLAT_SDC=constraints/$(TOP).$$mode.sdc FLAT_REPORT=$(TOP_FLAT_DIR)/$${mode}_$$corner.rpt \
	    $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(TOP_FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h '^check' $(TOP_FLAT_DIR)/$${mode}_$$corner.log || { tail -5 $(TOP_FLAT_DIR)/$${mode}_$$corner.log; failed=1; }; \
	done; done; \
	exit $$failed
	@touch $@

$(eval $(call marked_step,top-clock-table,$(TOP_FLAT_INPUTS) scripts/clock_table.tcl flow/common/spare_cells.tcl flow/top/settings.tcl $(TOP_SDC),$(TOP_FLAT_DIR)))
$(call mark,top-clock-table):
	@mkdir -p $(TOP_FLAT_DIR)
	@failed=0; \
	for corner in slow fast; do \
	  echo "clock table: $$corner"; \
	  if [ $$corner = slow ]; then env="$(call flat_env,slow)"; else env="$(call flat_env,fast)"; fi; \
	  env $$env FLAT_SDC=$(TOP_SDC) FLAT_REPORT=$(TOP_FLAT_DIR)/clock_$$corner.rpt \
	    $(STA) -no_init -no_splash -exit scripts/clock_table.tcl > $(TOP_FLAT_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  grep -h '^check' $(TOP_FLAT_DIR)/clock_$$corner.log || { tail -5 $(TOP_FLAT_DIR)/clock_$$corner.log; failed=1; }; \
	done; \
	exit $$failed
	@touch $@

# partition budgets of the final top, on its extracted wires
$(eval $(call marked_step,top-budgets,$(TOP_DIR)/final/$(TOP).odb $(foreach corner,slow typ fast,$(TOP_DIR)/extract/$(TOP)_$(corner).spef) \
  scripts/check_budgets.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_STRIP_LEF) $(call top_budget_libs,built)))
$(call mark,top-budgets):
	@echo "check: partition budgets of $(TOP)"
	FLOW_IN=$(TOP_DIR)/final/$(TOP).odb FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(TOP_DIR)/extract FLOW_REPORT=$(TOP_DIR)/final/budgets_check.rpt \
	$(call top_budget_views,built) $(call pnr_run,scripts/check_budgets.tcl,$(TOP_DIR)/final/check_budgets.log)
	@grep -h '^check' $(TOP_DIR)/final/check_budgets.log | tail -1
	@touch $@

# the budget check must fail with u_strip3's pixel registers at the west edge
# The case passes only on a setup miss of u_strip3's pixel pins, so that a miss of another kind
# can't stand in for it.
$(eval $(call marked_step,top-budgets-case,$(TOP_DIR)/cts/$(TOP).odb scripts/check_budgets.tcl tests/cases/budget_far.tcl \
  $(TOP_FLOW) $(TOP_SDC) $(TOP_STRIP_LEF) $(call top_budget_libs,built) flow/top.mk))
$(call mark,top-budgets-case):
	@mkdir -p $(TOP_DIR)/budget_case
	FLOW_IN=$(TOP_DIR)/cts/$(TOP).odb FLOW_OUT=$(TOP_DIR)/budget_case FLOW_SDC=$(TOP_SDC) $(call top_budget_views,built) \
	$(call pnr_run,tests/cases/budget_far.tcl,$(TOP_DIR)/budget_case/move.log)
	@if FLOW_IN=$(TOP_DIR)/budget_case/$(TOP).odb FLOW_SDC=$(TOP_SDC) FLOW_REPORT=$(TOP_DIR)/budget_case/budgets.rpt \
	  $(call top_budget_views,built) FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init scripts/check_budgets.tcl > $(TOP_DIR)/budget_case/check.log 2>&1; then \
	  echo "budgets: FAIL the check passed the far pixel registers"; exit 1; \
	elif grep -q '^budget u_strip3 pix_\* *max .* MISS ' $(TOP_DIR)/budget_case/budgets.rpt; then \
	  grep -h 'MISS' $(TOP_DIR)/budget_case/budgets.rpt; echo "budgets: the check failed on the far pixel registers, as it must"; \
	else \
	  tail -n 5 $(TOP_DIR)/budget_case/check.log; echo "budgets: FAIL the check failed without a setup miss of u_strip3's pixel pins"; exit 1; \
	fi
	@touch $@

# the budget check must fail on the minimum side with u_strip3's clock pin late
# The final layout meets every budget, so the case starts from it. It passes only if u_strip3's
# inputs miss on the minimum side and u_strip0's meet, so that the late clock alone fails it.
TOP_BUDGET_HOLD_CASE := $(TOP_DIR)/budget_hold_case
$(eval $(call marked_step,top-budgets-hold-case,$(TOP_DIR)/final/$(TOP).odb scripts/check_budgets.tcl tests/cases/budget_late_clock.tcl \
  $(TOP_FLOW) $(TOP_SDC) $(TOP_STRIP_LEF) $(call top_budget_libs,built) flow/top.mk))
$(call mark,top-budgets-hold-case):
	@mkdir -p $(TOP_BUDGET_HOLD_CASE)
	FLOW_IN=$(TOP_DIR)/final/$(TOP).odb FLOW_OUT=$(TOP_BUDGET_HOLD_CASE) FLOW_SDC=$(TOP_SDC) $(call top_budget_views,built) \
	$(call pnr_run,tests/cases/budget_late_clock.tcl,$(TOP_BUDGET_HOLD_CASE)/delay.log)
	@if FLOW_IN=$(TOP_BUDGET_HOLD_CASE)/$(TOP).odb FLOW_SDC=$(TOP_SDC) FLOW_REPORT=$(TOP_BUDGET_HOLD_CASE)/budgets.rpt \
	  $(call top_budget_views,built) FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init scripts/check_budgets.tcl > $(TOP_BUDGET_HOLD_CASE)/check.log 2>&1; then \
	  echo "budgets: FAIL the check passed the late clock of u_strip3"; exit 1; \
	fi
	@report=$(TOP_BUDGET_HOLD_CASE)/budgets.rpt; \
	late=$$(grep -c '^budget u_strip3 \(pix_\|cfg_\|upr_\|rst_n\|scan_in\).* min .* MISS ' $$report); \
	early=$$(grep -c '^budget u_strip0 \(pix_\|cfg_\|upr_\|rst_n\|scan_in\).* min .* met ' $$report); \
	grep -h '^budget u_strip[03] .* min ' $$report; \
	if [ "$$late" -eq 5 ] && [ "$$early" -eq 5 ]; then \
	  echo "budgets: the check failed on the minimum side of u_strip3's 5 input groups, as it must"; \
	else echo "budgets: FAIL u_strip3 missed in $$late of 5 input groups on the minimum side and u_strip0 met in $$early of 5"; exit 1; fi
	@touch $@

# both checks must fail on partitions whose wires load ten times as much
TOP_FLAT_CASE := $(TOP_DIR)/flat_case
$(eval $(call marked_step,top-flat-case,$(TOP_FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_table.tcl flow/top/settings.tcl \
  $(TOP_SDC) flow/top.mk tests/cases/add_spare_flops.py flow/common/spare_cells.tcl,$(TOP_FLAT_CASE)))
$(call mark,top-flat-case):
	@mkdir -p $(TOP_FLAT_CASE)
	@echo "flat case: the partition's parasitics with ten times the capacitance"
	awk '/^\*C_UNIT/ {$$2 = $$2 * 10} {print}' $(TOP_FLAT_STRIP)/parasitics/$(flat_corner_slow).spef > $(TOP_FLAT_CASE)/heavy.spef
	@if cmp -s $(TOP_FLAT_CASE)/heavy.spef $(TOP_FLAT_STRIP)/parasitics/$(flat_corner_slow).spef; then \
	  echo "flat case: FAIL the heavy parasitics equal the real ones"; exit 1; fi
	@for script in flat_timing clock_table; do \
	  $(call flat_env,slow) FLAT_STRIP_SPEF=$(TOP_FLAT_CASE)/heavy.spef FLAT_MODE=func FLAT_SDC=$(TOP_SDC) \
	    FLAT_REPORT=$(TOP_FLAT_CASE)/$$script.rpt $(STA) -no_init -no_splash -exit scripts/$$script.tcl > $(TOP_FLAT_CASE)/$$script.log 2>&1; \
	  status=$$?; grep -h '^check' $(TOP_FLAT_CASE)/$$script.log; \
	  if [ $$status -eq 1 ] && grep -q 'FAIL$$' $(TOP_FLAT_CASE)/$$script.rpt; then \
	    echo "flat case: $$script fails on the heavy partition, as it must"; \
	  else echo "flat case: FAIL $$script ended with exit $$status on the heavy partition"; exit 1; fi; \
	done
	@echo "flat case: a top flop cut from the clock tree beside spare flops"
	$(PYTHON) tests/cases/add_spare_flops.py --unclock $(TOP_FLAT_TOP)/layout/final.v $(TOP_FLAT_CASE)/unclocked.v \
	  --spef $(TOP_FLAT_TOP)/parasitics/$(flat_corner_slow).spef $(TOP_FLAT_CASE)/unclocked.spef
	@$(call flat_env,slow) FLAT_TOP_NETLIST=$(TOP_FLAT_CASE)/unclocked.v FLAT_TOP_SPEF=$(TOP_FLAT_CASE)/unclocked.spef \
	  FLAT_SDC=$(TOP_SDC) FLAT_REPORT=$(TOP_FLAT_CASE)/unclocked.rpt \
	  $(STA) -no_init -no_splash -exit scripts/clock_table.tcl > $(TOP_FLAT_CASE)/unclocked.log 2>&1; \
	status=$$?; grep -h '^check\|^flow: FAIL' $(TOP_FLAT_CASE)/unclocked.log; \
	if [ $$status -eq 1 ] && grep -q '^flow: FAIL 1 flops without a rising arrival' $(TOP_FLAT_CASE)/unclocked.log \
	  && grep -q '^check: [1-9][0-9]* spare flops skipped' $(TOP_FLAT_CASE)/unclocked.log; then \
	  echo "flat case: the clock table fails on the unclocked flop, as it must"; \
	else echo "flat case: FAIL the clock table ended with exit $$status on the unclocked flop"; exit 1; fi
	@touch $@

# global route demand on Metal3 and Metal5 in the gcell columns under the band's straps
top-route-columns: $(TOP_DIR)/groute/$(TOP).odb scripts/route_columns.tcl flow/top/settings.tcl
	@echo "route columns: $(TOP) groute"
	FLOW_IN=$< FLOW_REPORT=$(TOP_DIR)/groute/columns.rpt FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(call pnr_run,scripts/route_columns.tcl,$(TOP_DIR)/groute/columns.log)
	@cat $(TOP_DIR)/groute/columns.rpt

# early sign-off of the placed top
top-early: $(TOP_DIR)/detail_place/$(TOP).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/detail_place/$(TOP).def --out $(BUILD)/h-top-flow/early

# append this run to the run records: make top-record RUN=name
TOP_RECORD_STAGE ?= final
top-record:
	@test -n "$(RUN)" || { echo "record: give RUN=name"; exit 1; }
	tclsh flow/common/record.tcl "$(RUN)" $(TOP) $(TOP_DIR) $(TOP_RECORD_STAGE) runs/runs.csv \
	  "$$(git rev-parse --short HEAD 2>/dev/null || echo none)$$(test -z "$$(git status --porcelain 2>/dev/null)" || echo +local)"

top-clean:
	rm -rf $(TOP_DIR)

# every input but the clock presents at most 20 fF at the slow corner, on sign-off's parasitics
# of the final layout
TOP_CAP_LIMIT ?= 0.020
TOP_INPUTS_DIR := $(TOP_DIR)/inputs
TOP_SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef
# $(call top_inputs_run,SPEF,REPORT)
top_inputs_run = CHECK_CAP_LIMIT=$(TOP_CAP_LIMIT) CHECK_CLOCK_PORTS=clk CHECK_DEF=$(TOP_DIR)/final/$(TOP).def \
  CHECK_SPEF=$(1) CHECK_REPORT=$(2).rpt FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_inputs.tcl > $(2).log 2>&1
TOP_INPUTS_READS := scripts/check_inputs.tcl flow/common/session.tcl $(TOP_SIGNOFF_SPEF) $(TOP_DIR)/final/$(TOP).def $(TOP_STRIP_LEF)
$(eval $(call marked_step,top-inputs,$(TOP_INPUTS_READS),$(TOP_CAP_LIMIT)))
$(call mark,top-inputs):
	@mkdir -p $(TOP_INPUTS_DIR)
	@echo "check: input capacitance of $(TOP)"
	@$(call top_inputs_run,$(TOP_SIGNOFF_SPEF),$(TOP_INPUTS_DIR)/inputs); \
	status=$$?; grep -h '^check' $(TOP_INPUTS_DIR)/inputs.log || tail -5 $(TOP_INPUTS_DIR)/inputs.log; exit $$status
	@touch $@

# the check must fail where one input's wire carries 25 fF more
$(eval $(call marked_step,top-inputs-fails,$(TOP_INPUTS_READS) tests/cases/spef_heavy_input.py flow/top.mk,$(TOP_CAP_LIMIT)))
$(call mark,top-inputs-fails):
	@mkdir -p $(TOP_INPUTS_DIR)/case
	@echo "check case: the input capacitance check on parasitics with a heavy disp_valid"
	$(PYTHON) tests/cases/spef_heavy_input.py $(TOP_SIGNOFF_SPEF) $(TOP_INPUTS_DIR)/case/heavy.spef disp_valid 25
	@$(call top_inputs_run,$(TOP_INPUTS_DIR)/case/heavy.spef,$(TOP_INPUTS_DIR)/case/heavy); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^port disp_valid .* OVER$$' $(TOP_INPUTS_DIR)/case/heavy.rpt \
	  && grep -q '^check inputs .* FAIL$$' $(TOP_INPUTS_DIR)/case/heavy.log; then \
	  echo "check case: the heavy input fails, as it must"; grep -h '^check' $(TOP_INPUTS_DIR)/case/heavy.log; \
	else echo "check case: FAIL the heavy input did not fail (exit $$status)"; exit 1; fi
	@touch $@

# the kit's antenna deck made stricter, on the top's merged GDS
# The kit's deck counts any diffusion on a net as a diode, so a gate whose driver joins it only
# through a higher metal passes it. The stricter copy is made at run time in the build folder. Its
# failing case is a gate under a Metal1 plate whose diffusion joins through Metal2 only: the
# stricter copy must mark it and the kit's deck must pass it. The partition case is a partition's
# input gate on 600 um of top Metal5 whose driver joins through TopMetal1 only, with no diode:
# the stricter copy must mark it, the kit's deck must pass it, and with an antenna diode beside the
# pin the stricter copy must pass it.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= $(PNR_THREADS)
# $(call antenna_run,DECK,GDS,TOPCELL,NAME)
antenna_run = $(KLAYOUT) -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(ANTENNA_DIR)/$(4).lyrdb) \
  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(4).log 2>&1 || { tail -20 $(ANTENNA_DIR)/$(4).log; exit 1; }
$(ANTENNA_DIR)/strict.drc: $(call stamped,scripts/antenna_deck.py) $(ANTENNA_KIT_DECK)
	@mkdir -p $(@D)
	$(PYTHON) scripts/antenna_deck.py strict $(ANTENNA_KIT_DECK) $@
$(eval $(call marked_step,top-antenna-strict,$(ANTENNA_DIR)/strict.drc $(TOP_DIR)/final/$(TOP).gds scripts/antenna_deck.py))
$(call mark,top-antenna-strict):
	@echo "antenna: stricter deck on $(TOP_DIR)/final/$(TOP).gds"
	@rm -f $(ANTENNA_DIR)/$(TOP).lyrdb $(ANTENNA_DIR)/$(TOP).log
	$(call antenna_run,$(ANTENNA_DIR)/strict.drc,$(TOP_DIR)/final/$(TOP).gds,$(TOP),$(TOP))
	$(PYTHON) scripts/antenna_deck.py count $(ANTENNA_DIR)/$(TOP).lyrdb $(ANTENNA_DIR)/$(TOP).log --none
	@touch $@
# $(call antenna_check,DECK,GDS,TOPCELL,NAME,--some|--none)
antenna_check = $(call antenna_run,$(1),$(2),$(3),$(4)) && \
  $(PYTHON) scripts/antenna_deck.py count $(ANTENNA_DIR)/$(4).lyrdb $(ANTENNA_DIR)/$(4).log $(5)
$(eval $(call marked_step,antenna-strict-fails,$(ANTENNA_DIR)/strict.drc tests/cases/antenna_diffusion_above.py \
  scripts/antenna_deck.py flow/top.mk))
$(call mark,antenna-strict-fails):
	@rm -f $(ANTENNA_DIR)/case*
	$(KLAYOUT) -b -r tests/cases/antenna_diffusion_above.py -rd out=$(abspath $(ANTENNA_DIR)/case.gds)
	$(call antenna_check,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_DIR)/case.gds,antenna_case,case_strict,--some)
	$(call antenna_check,$(ANTENNA_KIT_DECK),$(ANTENNA_DIR)/case.gds,antenna_case,case_kit,--none)
	@echo "antenna case: the stricter deck marks the gate that the kit's deck passes, as it must"
	@touch $@
$(eval $(call marked_step,antenna-partition-fails,$(ANTENNA_DIR)/strict.drc tests/cases/antenna_partition_input.py \
  scripts/antenna_deck.py flow/top.mk))
$(call mark,antenna-partition-fails):
	@rm -f $(ANTENNA_DIR)/partition*
	$(KLAYOUT) -b -r tests/cases/antenna_partition_input.py -rd out=$(abspath $(ANTENNA_DIR)/partition.gds)
	$(call antenna_check,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_DIR)/partition.gds,antenna_partition_case,partition_strict,--some)
	$(call antenna_check,$(ANTENNA_KIT_DECK),$(ANTENNA_DIR)/partition.gds,antenna_partition_case,partition_kit,--none)
	@echo "antenna partition case: the stricter deck marks the input with no diode, which the kit's deck must pass"
	$(KLAYOUT) -b -r tests/cases/antenna_partition_input.py -rd diode=1 -rd out=$(abspath $(ANTENNA_DIR)/partition_diode.gds)
	$(call antenna_check,$(ANTENNA_DIR)/strict.drc,$(ANTENNA_DIR)/partition_diode.gds,antenna_partition_case,partition_diode_strict,--none)
	@echo "antenna partition case: the stricter deck passes the input with a diode at its gate, as it must"
	@touch $@

.PHONY: top-inputs top-inputs-fails top-antenna-strict antenna-strict-fails antenna-partition-fails

# timing with switching neighbours, flat over both levels
# Both levels' final layouts are joined into one flat layout, and their parasitics into one file
# for each corner, so that the layout tool finds each net's neighbours across the whole die.
# Every mode and corner is timed grounded and with timing windows by the layout tool, and in the
# open timer as the reference, with couplings doubled late and dropped early. The step fails on
# any end below zero with windows, and on a clock beyond its insertion or skew limit with them.
# The parasitics are sign-off's unless XTALK_PARASITICS=pairs, which takes the extraction with
# couplings by pairs (make top-coupling-extract).
XTALK_DIR ?= $(TOP_DIR)/crosstalk
XTALK_TOP_DEF ?= $(TOP_DIR)/final/$(TOP).def
XTALK_STRIP_DEF ?= $(BUILD)/rpo_strip/final/rpo_strip.def
XTALK_TOP_ODB ?= $(TOP_DIR)/final/$(TOP).odb
XTALK_STRIP_ODB ?= $(BUILD)/rpo_strip/final/rpo_strip.odb
XTALK_PARASITICS ?= signoff
XTALK_EXTRACT := $(XTALK_DIR)/extract
XTALK_THRESHOLD ?= 0.1
XTALK_HOLD_MARGIN ?= 0.10
XTALK_INSERTION_LIMIT ?= 5.1
XTALK_SKEW_LIMIT ?= 0.7
XTALK_STRIPS := u_strip0 u_strip1 u_strip2 u_strip3
XTALK_OUT = $(XTALK_DIR)/$(XTALK_PARASITICS)
xtalk_checks_slow := setup hold
xtalk_checks_fast := hold
# $(call xtalk_top_spef,CORNER) and $(call xtalk_strip_spef,CORNER)
xtalk_top_spef = $(if $(filter pairs,$(XTALK_PARASITICS)),$(XTALK_EXTRACT)/top/$(TOP)_$(1).spef,$(TOP_FLAT_TOP)/parasitics/$(flat_corner_$(1)).spef)
xtalk_strip_spef = $(if $(filter pairs,$(XTALK_PARASITICS)),$(XTALK_EXTRACT)/strip/rpo_strip_$(1).spef,$(TOP_FLAT_STRIP)/parasitics/$(flat_corner_$(1)).spef)
XTALK_LEFS = $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)
XTALK_LATE = $(XTALK_OUT)/late
XTALK_SPEFS = $(foreach corner,slow fast,$(call xtalk_top_spef,$(corner)) $(call xtalk_strip_spef,$(corner)) \
  $(XTALK_LATE)/top_$(corner).spef $(XTALK_LATE)/strip_$(corner).spef)
XTALK_REFERENCE_INPUTS = $(XTALK_SPEFS) $(TOP_FLAT_TOP)/layout/final.v $(TOP_FLAT_STRIP)/layout/final.v \
  scripts/crosstalk_reference.tcl scripts/crosstalk_classes.tcl scripts/flat_design.tcl flow/common/session.tcl \
  constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
XTALK_WINDOW_INPUTS = $(XTALK_DIR)/flat.def $(XTALK_OUT)/flat_slow.spef $(XTALK_OUT)/flat_fast.spef $(XTALK_SCRIPT) \
  tools/crosstalk_design.tcl scripts/crosstalk_classes.tcl flow/common/session.tcl
XTALK_SETTINGS = $(XTALK_OUT) $(XTALK_HOLD_MARGIN) $(XTALK_INSERTION_LIMIT) $(XTALK_SKEW_LIMIT)

.PHONY: top-coupling-extract top-crosstalk-reference top-crosstalk-paths top-crosstalk-ports top-crosstalk-ports-fails

# both levels extracted with their couplings kept by pairs of nets
top-coupling-extract:
	@mkdir -p $(XTALK_EXTRACT)/strip $(XTALK_EXTRACT)/top
	@echo "extraction: couplings by pairs of rpo_strip and $(TOP)"
	FLOW_LEVEL=strip FLOW_IN=$(XTALK_STRIP_ODB) FLOW_OUT=$(XTALK_EXTRACT)/strip XTALK_THRESHOLD=$(XTALK_THRESHOLD) \
	$(call xtalk_extract_run,$(XTALK_EXTRACT)/strip/extract.log)
	FLOW_LEVEL=top FLOW_IN=$(XTALK_TOP_ODB) FLOW_OUT=$(XTALK_EXTRACT)/top XTALK_THRESHOLD=$(XTALK_THRESHOLD) \
	$(call xtalk_extract_run,$(XTALK_EXTRACT)/top/extract.log)
	$(PYTHON) scripts/coupling_table.py compare $(XTALK_EXTRACT)/strip/rpo_strip_typ.spef $(TOP_FLAT_STRIP)/parasitics/typ_1p20V_25C.spef \
	  | tee $(XTALK_EXTRACT)/strip/compare.rpt
	$(PYTHON) scripts/coupling_table.py compare $(XTALK_EXTRACT)/top/$(TOP)_typ.spef $(TOP_FLAT_TOP)/parasitics/typ_1p20V_25C.spef \
	  | tee $(XTALK_EXTRACT)/top/compare.rpt
	@echo "extraction: coupling shares of the clock, reset, scan enable and SRAM pin nets"
	FLOW_DEF=$(XTALK_STRIP_DEF) FLOW_REPORT=$(XTALK_EXTRACT)/strip/nets.rpt CHECK_CLOCK_PORT=clk CHECK_SCAN_PORT=scan_en \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_rules.tcl > $(XTALK_EXTRACT)/strip/nets.log 2>&1 \
	  || { tail -20 $(XTALK_EXTRACT)/strip/nets.log; exit 1; }
	FLOW_DEF=$(XTALK_TOP_DEF) FLOW_REPORT=$(XTALK_EXTRACT)/top/nets.rpt CHECK_CLOCK_PORT=clk CHECK_SCAN_PORT=scan_en \
	  FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" $(OPENROAD) -no_init -no_splash -exit scripts/clock_rules.tcl \
	  > $(XTALK_EXTRACT)/top/nets.log 2>&1 || { tail -20 $(XTALK_EXTRACT)/top/nets.log; exit 1; }
	$(PYTHON) scripts/coupling_table.py classes --spef $(XTALK_EXTRACT)/top/$(TOP)_typ.spef \
	  rpo_strip:$(XTALK_EXTRACT)/strip/rpo_strip_typ.spef --lists $(XTALK_EXTRACT)/top/nets.rpt \
	  rpo_strip:$(XTALK_EXTRACT)/strip/nets.rpt | tee $(XTALK_EXTRACT)/noise.rpt

# the flat layout and its parasitics
$(XTALK_DIR)/flat.def: $(call stamped,$(XTALK_TOP_DEF) $(XTALK_STRIP_DEF) scripts/flat_layout.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/flat_layout.py def $(XTALK_TOP_DEF) $(XTALK_STRIP_DEF) $@.part --part-cell rpo_strip --lef $(XTALK_LEFS)
	mv $@.part $@
# $(call xtalk_flat_spef,CORNER)
define xtalk_flat_spef
$(XTALK_OUT)/flat_$(1).spef: $(call stamped,$(call xtalk_top_spef,$(1)) $(call xtalk_strip_spef,$(1)) scripts/flat_layout.py)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/flat_layout.py spef $(call xtalk_top_spef,$(1)) $(call xtalk_strip_spef,$(1)) $$@.part --instances $(XTALK_STRIPS)
	mv $$@.part $$@
endef
$(foreach corner,slow fast,$(eval $(call xtalk_flat_spef,$(corner))))

# $(call xtalk_env,MODE,CORNER,SDC,OUT)
xtalk_env = XTALK_MODE=$(1) XTALK_CORNER=$(2) XTALK_SDC=$(3) XTALK_OUT=$(4) XTALK_CHECKS="$(xtalk_checks_$(2))" \
  XTALK_HOLD_MARGIN=$(XTALK_HOLD_MARGIN) XTALK_DEF=$(XTALK_DIR)/flat.def XTALK_SPEF=$(XTALK_OUT)/flat_$(2).spef

# copies of each level's parasitics with their couplings doubled, for the reference's late side
# $(call xtalk_late_spef,LEVEL,CORNER)
define xtalk_late_spef
$(XTALK_LATE)/$(1)_$(2).spef: $(call stamped,$(call xtalk_$(1)_spef,$(2)) scripts/coupling_scale.py)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/coupling_scale.py $(call xtalk_$(1)_spef,$(2)) $$@.part --factor 2
	mv $$@.part $$@
endef
$(foreach level,top strip,$(foreach corner,slow fast,$(eval $(call xtalk_late_spef,$(level),$(corner)))))

# the reference in the open timer, each level's parasitics read at its instances
# $(call xtalk_reference,MODE,CORNER)
xtalk_reference = $(call flat_env,$(2)) FLAT_TOP_SPEF=$(call xtalk_top_spef,$(2)) FLAT_STRIP_SPEF=$(call xtalk_strip_spef,$(2)) \
  FLAT_TOP_LATE_SPEF=$(XTALK_LATE)/top_$(2).spef FLAT_STRIP_LATE_SPEF=$(XTALK_LATE)/strip_$(2).spef \
  XTALK_CHECKS="$(xtalk_checks_$(2))" XTALK_ANALYSIS=reference XTALK_HOLD_MARGIN=$(XTALK_HOLD_MARGIN) FLAT_MODE=$(1) \
  FLAT_SDC=constraints/$(TOP).$(1).sdc FLAT_REPORT=$(XTALK_OUT)/reference_$(1)_$(2).rpt \
  $(STA) -no_init -no_splash -exit scripts/crosstalk_reference.tcl > $(XTALK_OUT)/reference_$(1)_$(2).log 2>&1
top-crosstalk-reference: $(call stamped,$(XTALK_REFERENCE_INPUTS))
	@mkdir -p $(XTALK_OUT)
	@failed=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  echo "crosstalk: $$mode at $$corner, reference"; \
	  rm -f $(XTALK_OUT)/reference_$${mode}_$$corner.*; \
	  if [ $$corner = slow ]; then $(call xtalk_reference,$${mode},slow) || failed=1; \
	  else $(call xtalk_reference,$${mode},fast) || failed=1; fi; \
	  grep -h '^check\|^clock\|timed in' $(XTALK_OUT)/reference_$${mode}_$$corner.log \
	    || { tail -5 $(XTALK_OUT)/reference_$${mode}_$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# windowed timing of both modes, the reference, and the tables by class
# On sign-off's parasitics the grounded column is the flat timing's, which the report holds it to.
# The layout tool reads the flat timing's constraints with the port delays as numbers, because it
# counts a delay against a reference pin from another arrival of the pin than the open timer.
XTALK_FLAT_REPORTS := $(foreach run,func_slow func_fast shift_slow shift_fast,$(TOP_FLAT_DIR)/$(run).rpt)
XTALK_FLAT_SDCS := $(foreach run,func_slow func_fast shift_slow shift_fast,$(TOP_FLAT_DIR)/$(run).sdc)
$(XTALK_FLAT_REPORTS) $(XTALK_FLAT_SDCS): $(call mark,top-flat-timing) ;
xtalk_flat = $(if $(filter signoff,$(XTALK_PARASITICS)),$(1))
$(eval $(call marked_step,top-crosstalk,$(XTALK_WINDOW_INPUTS) $(XTALK_REFERENCE_INPUTS) scripts/crosstalk_report.py \
  $(XTALK_FLAT_SDCS) $(call xtalk_flat,$(XTALK_FLAT_REPORTS)),$(XTALK_SETTINGS)))
$(call mark,top-crosstalk):
	@mkdir -p $(XTALK_OUT)
	@failed=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  echo "crosstalk: $$mode at $$corner, grounded and with timing windows ($(XTALK_PARASITICS) parasitics)"; \
	  if [ $$corner = slow ]; then checks="$(xtalk_checks_slow)"; else checks="$(xtalk_checks_fast)"; fi; \
	  rm -f $(XTALK_OUT)/grounded_$${mode}_$$corner.* $(XTALK_OUT)/windows_$${mode}_$$corner.*; \
	  $(call xtalk_env,$$mode,$$corner,$(TOP_FLAT_DIR)/$${mode}_$$corner.sdc,$(XTALK_OUT)) XTALK_CHECKS="$$checks" \
	    $(call xtalk_run,$(XTALK_OUT)/windows_$${mode}_$$corner.log); \
	  grep -h '^check\|^clock\|timed in' $(XTALK_OUT)/windows_$${mode}_$$corner.log \
	    || { tail -5 $(XTALK_OUT)/windows_$${mode}_$$corner.log; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory top-crosstalk-reference || failed=1; \
	$(PYTHON) scripts/crosstalk_report.py $(XTALK_OUT) $(XTALK_OUT)/classes.rpt --margin $(XTALK_HOLD_MARGIN) \
	  --insertion $(XTALK_INSERTION_LIMIT) --skew $(XTALK_SKEW_LIMIT) --parasitics $(XTALK_PARASITICS) \
	  $(call xtalk_flat,--flat $(TOP_FLAT_DIR)) || failed=1; \
	exit $$failed
	@touch $@

# the case: a flat timing whose worst hold at the fast corner is 10 ps above the grounded column's,
# which the report must refuse
XTALK_FLAT_CASE := $(XTALK_OUT)/flat_case
$(eval $(call marked_step,top-crosstalk-flat-fails,$(XTALK_FLAT_REPORTS) $(XTALK_OUT)/classes.rpt scripts/crosstalk_report.py,$(XTALK_FLAT_CASE)))
$(call mark,top-crosstalk-flat-fails):
	@rm -rf $(XTALK_FLAT_CASE); mkdir -p $(XTALK_FLAT_CASE)
	@cp $(XTALK_FLAT_REPORTS) $(XTALK_FLAT_CASE)/
	@awk '$$1 == "flat" && $$2 == "func" && $$3 == "fast" && $$4 == "hold" {$$6 = sprintf("%.3f", $$6 + 0.010)} {print}' \
	  $(TOP_FLAT_DIR)/func_fast.rpt > $(XTALK_FLAT_CASE)/func_fast.rpt
	@$(PYTHON) scripts/crosstalk_report.py $(XTALK_OUT) $(XTALK_FLAT_CASE)/classes.rpt --margin $(XTALK_HOLD_MARGIN) \
	  --insertion $(XTALK_INSERTION_LIMIT) --skew $(XTALK_SKEW_LIMIT) --parasitics $(XTALK_PARASITICS) --flat $(XTALK_FLAT_CASE) \
	  > $(XTALK_FLAT_CASE)/case.log 2>&1; \
	status=$$?; cat $(XTALK_FLAT_CASE)/case.log; \
	if [ $$status -eq 1 ] && grep -q 'flat_disagree 1 FAIL' $(XTALK_FLAT_CASE)/case.log; then \
	  echo "crosstalk flat case: a flat timing 10 ps off the grounded column is refused, as it must be"; \
	else echo "crosstalk flat case: FAIL the report ended with exit $$status without refusing it"; exit 1; fi
	@touch $@

# the worst paths with their neighbours and windows in functional mode: the twenty worst of those
# below zero in the reference only, and the twenty worst with windows of each check
XTALK_PATHS := $(XTALK_OUT)/paths
XTALK_WORST ?= 20
# $(call xtalk_paths_list,CORNER,CHECKS)
xtalk_paths_list = { awk '$$1 == "end" && $$2 == "func" && $$3 == "$(1)" {print $$4, $$9}' $(XTALK_OUT)/classes.rpt \
  | head -$(XTALK_WORST); \
  for check in $(2); do awk -v check=$$check '$$4 == check {print $$6, check, $$7}' $(XTALK_OUT)/windows_func_$(1).ends \
    | sort -g | head -$(XTALK_WORST) | cut -d' ' -f2-; done; } | sort -u > $(XTALK_PATHS)/ends_$(1).txt
top-crosstalk-paths: $(call stamped,$(XTALK_OUT)/classes.rpt $(XTALK_WINDOW_INPUTS) tools/crosstalk_paths.tcl)
	@mkdir -p $(XTALK_PATHS)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then $(call xtalk_paths_list,slow,$(xtalk_checks_slow)); \
	  else $(call xtalk_paths_list,fast,$(xtalk_checks_fast)); fi; \
	  echo "crosstalk paths: $$(wc -l < $(XTALK_PATHS)/ends_$$corner.txt) ends at $$corner"; \
	  $(call xtalk_env,func,$$corner,constraints/$(TOP).func.sdc,$(XTALK_OUT)) XTALK_ENDS=$(XTALK_PATHS)/ends_$$corner.txt \
	    XTALK_REPORT=$(XTALK_PATHS)/paths_$$corner.rpt XTALK_PARTNERS=3 \
	    $(call xtalk_paths_run,$(XTALK_PATHS)/paths_$$corner.log) || exit 1; \
	  grep -h 'wrote' $(XTALK_PATHS)/paths_$$corner.log; \
	done

# the case: a setup uncertainty that passes grounded and fails with windows
# The case raises the uncertainty by the grounded worst setup slack less 0.02 ns, so that the
# grounded check passes and only the neighbours' delay can take an end below zero.
XTALK_CASE := $(XTALK_OUT)/case
$(eval $(call marked_step,top-crosstalk-fails,$(XTALK_DIR)/flat.def $(XTALK_OUT)/flat_slow.spef $(XTALK_OUT)/grounded_func_slow.rpt \
  tests/cases/crosstalk_tight.sdc constraints/$(TOP).func.sdc $(XTALK_SCRIPT) tools/crosstalk_design.tcl scripts/crosstalk_classes.tcl \
  flow/common/session.tcl,$(XTALK_CASE)))
$(call mark,top-crosstalk-fails):
	@mkdir -p $(XTALK_CASE)
	@worst=$$(awk '$$1 == "check" && $$2 == "grounded" && $$3 == "func" && $$5 == "setup" {print $$7}' $(XTALK_OUT)/grounded_func_slow.rpt); \
	test -n "$$worst" || { echo "crosstalk case: FAIL no grounded setup slack in $(XTALK_OUT)/grounded_func_slow.rpt"; exit 1; }; \
	extra=$$(awk -v worst=$$worst 'BEGIN {printf "%.4f", worst - 0.02}'); \
	echo "crosstalk case: setup uncertainty raised by $$extra ns"; \
	$(call xtalk_env,func,slow,tests/cases/crosstalk_tight.sdc,$(XTALK_CASE)) XTALK_CHECKS=setup XTALK_CASE_EXTRA=$$extra \
	  $(call xtalk_run,$(XTALK_CASE)/case.log); \
	status=$$?; grep -h '^check' $(XTALK_CASE)/case.log; \
	if [ $$status -eq 1 ] && grep -q '^check grounded func slow setup .* PASS$$' $(XTALK_CASE)/case.log \
	  && grep -q '^check windows func slow setup .* FAIL$$' $(XTALK_CASE)/case.log; then \
	  echo "crosstalk case: the tightened setup passes grounded and fails with windows, as it must"; \
	else echo "crosstalk case: FAIL the step ended with exit $$status without that result"; exit 1; fi
	@touch $@
