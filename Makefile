# Serandite-RPO build

-include tools/tools.mk
-include flow/top.mk
-include tests/tests.mk

.DELETE_ON_ERROR:
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

# process kit
# The flow platform's copies of the kit views are used, because sign-off reads those.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
BANK := RM_IHPSG13_1P_256x48_c2_bm_bist
STORE := RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell
MACRO_LIBS = $(foreach macro,$(BANK) $(STORE),$(MACRO_LIB_DIR)/$(macro)_$(1).lib)
MACRO_LIB_DIR = $(BUILD)/libs
MACRO_LIB_FILES = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(call MACRO_LIBS,$(corner)))
.SECONDARY: $(MACRO_LIB_FILES)

export FLOW_TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export FLOW_CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export FLOW_MACRO_LEFS := $(PLATFORM)/lef/$(BANK).lef $(PLATFORM)/lef/$(STORE).lef
export FLOW_LIBS_SLOW := $(CELL_LIB)_slow_1p08V_125C.lib $(call MACRO_LIBS,slow_1p08V_125C)
export FLOW_LIBS_TYP := $(CELL_LIB)_typ_1p20V_25C.lib $(call MACRO_LIBS,typ_1p20V_25C)
export FLOW_LIBS_FAST := $(CELL_LIB)_fast_1p32V_m40C.lib $(call MACRO_LIBS,fast_1p32V_m55C)
export FLOW_RC := $(PLATFORM)/setRC.tcl
export FLOW_RCX := $(PLATFORM)/rcx_patterns.rules
export FLOW_THREADS := $(PNR_THREADS)

# run-time copies of the SRAM views
# The SRAM views give the read data's capacitance limit as 6.4e-14 in a unit of pF, where
# 64 fF is meant and sign-off reads it so. Taken as written, the limit is one no wire meets,
# and repair buffers every read bit in vain. The copies give it as 0.064 pF.
$(MACRO_LIB_DIR)/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*max_capacitance[[:space:]]*:[[:space:]]*)"6\.4e-14"[[:space:]]*;/\10.064 ;/' $< > $@.part
	@test "$$(grep -c 'max_capacitance *: *0\.064 ;' $@.part)" = 1 || \
	  { echo "libs: FAIL $< has no read-data capacitance limit of 6.4e-14"; rm -f $@.part; exit 1; }
	@grep -q '6\.4e-14' $@.part && { echo "libs: FAIL $@ still holds 6.4e-14"; rm -f $@.part; exit 1; } || true
	mv $@.part $@

# cells kept out of synthesis
# Flops with QN, drive 2 and scan, latches and three-state cells stay out, so the scan swap meets one flop kind.
SYNTH_DONT_USE ?= sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
  sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn_* sg13g2_einvn_*

# The proof runs in a folder of its own and takes no path through a link, so it gets the
# libraries' real paths; a missing file keeps its name and stops the proof.
EQUIV_LIB_PATHS = $(foreach lib,$(FLOW_LIBS_SLOW),$(or $(realpath $(lib)),$(lib)))

# the top's synthesis reads the SRAM copies too
$(TOP_DIR)/synth/$(TOP).v: $(call stamped,$(MACRO_LIB_FILES))

# strip partition sources
STRIP := rpo_strip
STRIP_DESIGN := designs/$(STRIP).json
STRIP_RTL ?= $(if $(wildcard $(STRIP_DESIGN)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STRIP_DESIGN)),$(wildcard rtl/*.v rtl/*.sv))
STRIP_INCLUDE ?= rtl
STRIP_DEFINES ?=
STRIP_SDC ?= constraints/$(STRIP).func.sdc

# folders that constraints may read, for the sign-off SDC procedures
export SYNTH_SDC_DIRS ?= /opt/signoff
STRIP_DIR := $(BUILD)/$(STRIP)
STRIP_FLOW := flow/strip/settings.tcl $(wildcard flow/common/*.tcl) $(PNR_HOOKS)

.PHONY: help strip-synth strip-floorplan strip-pdn strip-scan-swap strip-place strip-spares-stage strip-scan-stitch \
  strip-detail-place strip-cts strip-groute strip-route strip-eco strip-fill strip-final strip-gds strip-views strip-pictures \
  strip-signoff strip-early equiv-strip check-floorplan check-floorplan-routed check-floorplan-fails check-hold-share \
  check-hold-share-fails equiv-strip-fails ci-flow strip-record strip-clean

help:
	@echo "strip stages: strip-synth strip-floorplan strip-pdn strip-scan-swap strip-place strip-spares-stage"
	@echo "              strip-scan-stitch strip-detail-place strip-cts strip-groute strip-route strip-eco"
	@echo "              strip-fill strip-final strip-gds strip-views strip-pictures"
	@echo "checks:       ci-flow check-floorplan check-floorplan-fails check-hold-share check-hold-share-fails"
	@echo "              equiv-strip equiv-strip-fails strip-early strip-signoff [ONLY=checks]"
	@echo "spares:       strip-spares top-spares spares-fails"
	@echo "records:      strip-record RUN=name"

# content stamps
# Rules depend on the stamps of their inputs, which are rewritten only when an input's content changes.
# A touched file, or a stage that gives the same result again, then reruns nothing after it.
# STAMP_DIR and stamped are set in the top's makefile, which is read first.
# The stamps are taken in a dry run too (make -n), which otherwise takes every stamp for new and
# lists every stage after it. A file is hashed again only when its size, inode, modification or
# change time differs from the key kept beside its stamp, because hashing every layout and
# parasitics file in each step of a sign-off run takes minutes. The change time cannot be set back,
# so a file written or copied in place is always hashed again.
.PHONY: FORCE
$(STAMP_DIR)/%.sha256: % FORCE
	+@mkdir -p $(@D)
	+@key=$$(stat -L -c '%s %i %.9Y %.9Z' $<); \
	if [ -f $@ ] && [ "$$(cat $@.key 2>/dev/null)" = "$$key" ]; then exit 0; fi; \
	sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi; \
	echo "$$key" > $@.key

# synthesis
$(STRIP_DIR)/synth/$(STRIP).v: $(call stamped,$(STRIP_RTL) $(STRIP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIB_FILES))
	@mkdir -p $(@D)
	@echo "synthesis: $(STRIP)"
	DESIGN_TOP=$(STRIP) SYNTH_OUT=$(@D) SYNTH_SDC=$(STRIP_SDC) \
	SYNTH_LIBS="$(FLOW_LIBS_SLOW)" SYNTH_LEF="$(FLOW_TECH_LEF)" \
	SYNTH_FILES="$(STRIP_RTL)" SYNTH_INCLUDE="$(STRIP_INCLUDE)" SYNTH_DEFINES="$(STRIP_DEFINES)" \
	SYNTH_BLACKBOX= SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(call synth_run,$(@D)/synth.log)
strip-synth: $(STRIP_DIR)/synth/$(STRIP).v

# layout stages, each from the checkpoint before it
# $(call strip_stage,STAGE,INPUT)
define strip_stage
$(STRIP_DIR)/$(1)/$(STRIP).odb: $(call stamped,$(2) flow/strip/$(1).tcl $(STRIP_FLOW) $(STRIP_SDC))
	@mkdir -p $$(@D)
	@echo "layout: $(STRIP) $(1)"
	FLOW_IN=$(2) FLOW_OUT=$$(@D) FLOW_SDC=$(STRIP_SDC) \
	$$(call pnr_run,flow/strip/$(1).tcl,$$(@D)/$(1).log)
endef

$(eval $(call strip_stage,floorplan,$(STRIP_DIR)/synth/$(STRIP).v))
$(eval $(call strip_stage,pdn,$(STRIP_DIR)/floorplan/$(STRIP).odb))
$(eval $(call strip_stage,scan_swap,$(STRIP_DIR)/pdn/$(STRIP).odb))
$(eval $(call strip_stage,place,$(STRIP_DIR)/scan_swap/$(STRIP).odb))
$(eval $(call strip_stage,spares,$(STRIP_DIR)/place/$(STRIP).odb))
$(eval $(call strip_stage,scan_stitch,$(STRIP_DIR)/spares/$(STRIP).odb))
$(eval $(call strip_stage,detail_place,$(STRIP_DIR)/scan_stitch/$(STRIP).odb))
$(eval $(call strip_stage,cts,$(STRIP_DIR)/detail_place/$(STRIP).odb))
$(eval $(call strip_stage,groute,$(STRIP_DIR)/cts/$(STRIP).odb))
$(eval $(call strip_stage,route,$(STRIP_DIR)/groute/$(STRIP).odb))
# wires of the routed layout, and the ends that switching neighbours take below the aim
$(STRIP_DIR)/route/extract/$(STRIP)_slow.spef: $(call stamped,$(STRIP_DIR)/route/$(STRIP).def flow/common/extract.tcl flow/strip/settings.tcl)
	@mkdir -p $(@D)
	@echo "extraction: $(STRIP) route"
	FLOW_LEVEL=strip FLOW_DEF=$(STRIP_DIR)/route/$(STRIP).def FLOW_OUT=$(@D) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
define strip_window_ends
$(STRIP_DIR)/eco/ends_$(1).txt: $(call stamped,$(STRIP_DIR)/route/$(STRIP).odb $(STRIP_DIR)/route/extract/$(STRIP)_slow.spef \
  $(WINDOW_ENDS_SCRIPT) $(STRIP_FLOW) constraints/$(STRIP).$(1).sdc)
	@mkdir -p $$(@D)
	@echo "window ends: $(STRIP) route, $(1)"
	FLOW_LEVEL=strip FLOW_IN=$(STRIP_DIR)/route/$(STRIP).odb FLOW_SDC=constraints/$(STRIP).$(1).sdc \
	FLOW_SPEF_DIR=$(STRIP_DIR)/route/extract WINDOW_ENDS=$$@ WINDOW_HOLD_AIM=$(STRIP_WINDOW_HOLD_AIM) \
	$$(call window_ends_run,$$(@D)/ends_$(1).log)
	@grep -h '^window ends' $$(@D)/ends_$(1).log
endef
STRIP_WINDOW_HOLD_AIM := $(shell sed -n 's/^set window_hold_aim //p' flow/strip/settings.tcl)
$(foreach mode,func shift,$(eval $(call strip_window_ends,$(mode))))
STRIP_ENDS := $(STRIP_DIR)/eco/ends_func.txt $(STRIP_DIR)/eco/ends_shift.txt

# named ends mended on the routed layout
$(STRIP_DIR)/eco/$(STRIP).odb: $(call stamped,$(STRIP_DIR)/route/$(STRIP).odb $(STRIP_ENDS) flow/strip/eco.tcl $(STRIP_FLOW) $(STRIP_SDC))
	@mkdir -p $(@D)
	@echo "layout: $(STRIP) eco"
	FLOW_IN=$(STRIP_DIR)/route/$(STRIP).odb FLOW_OUT=$(@D) FLOW_SDC=$(STRIP_SDC) FLOW_SPEF_DIR=$(STRIP_DIR)/route/extract \
	FLOW_ENDS="$(STRIP_ENDS)" $(call pnr_run,flow/strip/eco.tcl,$(@D)/eco.log)
$(eval $(call strip_stage,fill,$(STRIP_DIR)/eco/$(STRIP).odb))
$(eval $(call strip_stage,final,$(STRIP_DIR)/fill/$(STRIP).odb))

# run-time fill rules of a level, from the platform's rules and the project's shapes
# $(eval $(call fill_rules,FOLDER,DESIGN,LAYERS))
FILL_SHAPES := flow/common/fill_shapes.toml
define fill_rules
$(1)/fill/fill_rules.json: $(call stamped,scripts/fill_rules.py $(FILL_SHAPES)) $(PLATFORM)/fill.json
	@mkdir -p $$(@D)
	$(PYTHON) scripts/fill_rules.py $(PLATFORM)/fill.json $(FILL_SHAPES) $$@ $$(@D)/fill_edges.tcl --layers $(3)
$(1)/fill/fill_edges.tcl: $(1)/fill/fill_rules.json ;
$(1)/fill/$(2).odb: $(call stamped,$(1)/fill/fill_rules.json $(1)/fill/fill_edges.tcl scripts/fill_shapes.tcl)
$(1)/fill/$(2).odb: export FLOW_FILL_RULES := $(1)/fill/fill_rules.json
$(1)/fill/$(2).odb: export FLOW_FILL_EDGES := $(1)/fill/fill_edges.tcl
$(1)/fill/$(2).odb: export FLOW_FILL_LAYERS := $(3)
endef

# the partition fills its own layers within its outline
$(eval $(call fill_rules,$(STRIP_DIR),$(STRIP),Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1))

# the top fills its band, channels and edges, and TopMetal2 over the whole die
# The partitions' views cover Metal1 to TopMetal1, so that fill keeps out of them.
$(eval $(call fill_rules,$(TOP_DIR),$(TOP),Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2))

# files written beside each checkpoint
$(STRIP_DIR)/%/$(STRIP).def $(STRIP_DIR)/%/$(STRIP).v: $(STRIP_DIR)/%/$(STRIP).odb ;
$(STRIP_DIR)/floorplan/floorplan.rpt: $(STRIP_DIR)/floorplan/$(STRIP).odb ;

# GDS of the final layout, cells drawn from the kit's GDS
$(STRIP_DIR)/final/$(STRIP).gds: $(call stamped,$(STRIP_DIR)/final/$(STRIP).def flow/common/stream_gds.py)
	@echo "gds: $(STRIP)"
	FLOW_DEF=$(STRIP_DIR)/final/$(STRIP).def FLOW_GDS=$@ \
	FLOW_LEFS="$(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS)" \
	FLOW_CELL_GDS="$(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(BANK) $(STORE),$(PLATFORM)/gds/$(macro).gds)" \
	FLOW_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(call gds_run,flow/common/stream_gds.py,$(STRIP_DIR)/final/gds.log)

strip-floorplan: $(STRIP_DIR)/floorplan/$(STRIP).odb
strip-pdn: $(STRIP_DIR)/pdn/$(STRIP).odb
strip-scan-swap: $(STRIP_DIR)/scan_swap/$(STRIP).odb
strip-place: $(STRIP_DIR)/place/$(STRIP).odb
strip-spares-stage: $(STRIP_DIR)/spares/$(STRIP).odb
strip-scan-stitch: $(STRIP_DIR)/scan_stitch/$(STRIP).odb
strip-detail-place: $(STRIP_DIR)/detail_place/$(STRIP).odb
strip-cts: $(STRIP_DIR)/cts/$(STRIP).odb
strip-groute: $(STRIP_DIR)/groute/$(STRIP).odb
strip-route: $(STRIP_DIR)/route/$(STRIP).odb
strip-eco: $(STRIP_DIR)/eco/$(STRIP).odb
strip-fill: $(STRIP_DIR)/fill/$(STRIP).odb
strip-final: $(STRIP_DIR)/final/timing.rpt

# wires of the final layout, extracted outside the layout tool as sign-off extracts them
STRIP_SPEF := $(STRIP_DIR)/extract
$(STRIP_SPEF)/$(STRIP)_slow.spef: $(call stamped,$(STRIP_DIR)/final/$(STRIP).def flow/common/extract.tcl flow/strip/settings.tcl)
	@mkdir -p $(@D)
	@echo "extraction: $(STRIP)"
	FLOW_LEVEL=strip FLOW_DEF=$(STRIP_DIR)/final/$(STRIP).def FLOW_OUT=$(@D) \
	$(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
$(STRIP_SPEF)/$(STRIP)_typ.spef $(STRIP_SPEF)/$(STRIP)_fast.spef: $(STRIP_SPEF)/$(STRIP)_slow.spef ;

# timing of the final layout on the extracted wires, with the clock report that the top's
# budget views read
$(STRIP_DIR)/final/clock.rpt: $(STRIP_DIR)/final/timing.rpt ;
$(STRIP_DIR)/final/timing.rpt: $(call stamped,$(STRIP_DIR)/final/$(STRIP).odb $(STRIP_SPEF)/$(STRIP)_slow.spef flow/strip/final_timing.tcl $(STRIP_FLOW) $(STRIP_SDC))
	@echo "timing: $(STRIP) final"
	FLOW_IN=$(STRIP_DIR)/final/$(STRIP).odb FLOW_OUT=$(@D) FLOW_SDC=$(STRIP_SDC) FLOW_SPEF_DIR=$(STRIP_SPEF) \
	$(call pnr_run,flow/strip/final_timing.tcl,$(@D)/final_timing.log)
strip-gds: $(STRIP_DIR)/final/$(STRIP).gds

# abstract views of the routed partition, one session per corner
STRIP_VIEWS := $(STRIP_DIR)/views/$(STRIP).lef $(foreach corner,slow typ fast,$(STRIP_DIR)/views/$(STRIP)_$(corner).lib)
STRIP_VIEW_INPUTS := $(call stamped,$(STRIP_DIR)/final/$(STRIP).odb $(STRIP_DIR)/extract/$(STRIP)_slow.spef flow/strip/views.tcl $(STRIP_FLOW) $(STRIP_SDC))
$(STRIP_DIR)/views/$(STRIP).lef: $(STRIP_VIEW_INPUTS)
	@mkdir -p $(@D)
	@echo "views: $(STRIP) abstract"
	FLOW_IN=$(STRIP_DIR)/final/$(STRIP).odb FLOW_OUT=$(@D) FLOW_SDC=$(STRIP_SDC) FLOW_CORNER=abstract \
	$(call pnr_run,flow/strip/views.tcl,$(@D)/abstract.log)
$(STRIP_DIR)/views/$(STRIP)_%.lib: $(STRIP_VIEW_INPUTS)
	@mkdir -p $(@D)
	@echo "views: $(STRIP) $*"
	FLOW_IN=$(STRIP_DIR)/final/$(STRIP).odb FLOW_OUT=$(@D) FLOW_SDC=$(STRIP_SDC) FLOW_CORNER=$* FLOW_SPEF_DIR=$(STRIP_DIR)/extract \
	$(call pnr_run,flow/strip/views.tcl,$(@D)/$*.log)
strip-views: $(STRIP_VIEWS)

# pictures of the routed partition
$(eval $(call marked_step,strip-pictures,$(STRIP_DIR)/final/$(STRIP).def $(wildcard flow/common/*.tcl)))
$(call mark,strip-pictures):
	@mkdir -p $(STRIP_DIR)/pictures
	FLOW_DEF=$(STRIP_DIR)/final/$(STRIP).def FLOW_OUT=$(STRIP_DIR)/pictures \
	$(call picture_run,flow/common/pictures.tcl,$(STRIP_DIR)/pictures/pictures.log)
	@touch $@

# own floorplan check
# The placed partition is held to the utilization that the floorplan predicted for it, and the
# routed one to the target.
CHECK_STAGE ?= scan_stitch
CHECK_PLACED_TOLERANCE ?= 0.5
CHECK_ROUTED_TOLERANCE ?= 1.0
floorplan_key = $$(awk '/^$(1) / {print $$2}' $(STRIP_DIR)/floorplan/floorplan.rpt)
# $(call floorplan_check,DEF,REPORT,LOG,KEY,TOLERANCE)
floorplan_check = FLOW_DEF=$(1) FLOW_REPORT=$(2) CHECK_UTILIZATION=$(call floorplan_key,$(4)) \
  CHECK_TOLERANCE=$(5) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(3) 2>&1
FLOORPLAN_CHECK_INPUTS := $(STRIP_DIR)/floorplan/floorplan.rpt scripts/check_floorplan.tcl $(STRIP_FLOW) Makefile
$(eval $(call marked_step,check-floorplan,$(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def $(FLOORPLAN_CHECK_INPUTS),$(CHECK_PLACED_TOLERANCE)))
$(call mark,check-floorplan):
	@echo "check: floorplan and scan of $(STRIP) $(CHECK_STAGE)"
	$(call floorplan_check,$(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def,$(STRIP_DIR)/$(CHECK_STAGE)/check_floorplan.rpt,$(STRIP_DIR)/$(CHECK_STAGE)/check_floorplan.log,predicted_placed_pct,$(CHECK_PLACED_TOLERANCE)); \
	status=$$?; grep -h '^check' $(STRIP_DIR)/$(CHECK_STAGE)/check_floorplan.log; exit $$status
	@touch $@
$(eval $(call marked_step,check-floorplan-routed,$(STRIP_DIR)/final/$(STRIP).def $(FLOORPLAN_CHECK_INPUTS),$(CHECK_ROUTED_TOLERANCE)))
$(call mark,check-floorplan-routed):
	@echo "check: floorplan and scan of the routed $(STRIP)"
	$(call floorplan_check,$(STRIP_DIR)/final/$(STRIP).def,$(STRIP_DIR)/final/check_floorplan.rpt,$(STRIP_DIR)/final/check_floorplan.log,target_routed_pct,$(CHECK_ROUTED_TOLERANCE)); \
	status=$$?; grep -h '^check' $(STRIP_DIR)/final/check_floorplan.log; exit $$status
	@touch $@

# placement checks of the stitched partition
$(STRIP_DIR)/checks/checks.rpt: $(call stamped,$(STRIP_DIR)/scan_stitch/$(STRIP).odb flow/strip/checks.tcl $(STRIP_FLOW) $(STRIP_SDC))
	@mkdir -p $(@D)
	@echo "checks: $(STRIP) after global placement"
	FLOW_IN=$(STRIP_DIR)/scan_stitch/$(STRIP).odb FLOW_OUT=$(@D) FLOW_SDC=$(STRIP_SDC) \
	$(call pnr_run,flow/strip/checks.tcl,$(@D)/checks.log)

# the floorplan check must fail on a turned bank, a cut chain, a flop taken out of its chain
# beside spare flops and cells grown past the target
BAD_DIR := $(STRIP_DIR)/check_bad
$(eval $(call marked_step,check-floorplan-fails,$(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def $(STRIP_DIR)/final/$(STRIP).def \
  $(FLOORPLAN_CHECK_INPUTS) tests/cases/add_spare_flops.py,$(CHECK_PLACED_TOLERANCE) $(CHECK_ROUTED_TOLERANCE) $(BANK)))
$(call mark,check-floorplan-fails):
	@mkdir -p $(BAD_DIR)
	@echo "check: the floorplan check on bad layouts"
	sed -E '/^ *- u_bank1[^ ]* $(BANK) /s/\) N ;/) S ;/' $(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def > $(BAD_DIR)/turned.def
	sed -E '/^ *- scan_in\[1\] /s/\( [^ ]+ SCD \)//' $(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def > $(BAD_DIR)/cut.def
	$(PYTHON) tests/cases/add_spare_flops.py --unchain $(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def $(BAD_DIR)/unchained.def
	sed -E 's/ sg13g2_buf_1 / sg13g2_buf_8 /' $(STRIP_DIR)/$(CHECK_STAGE)/$(STRIP).def > $(BAD_DIR)/grown.def
	sed -E 's/ sg13g2_buf_1 / sg13g2_buf_8 /' $(STRIP_DIR)/final/$(STRIP).def > $(BAD_DIR)/grown_routed.def
	@for case in turned:orientation:$(CHECK_STAGE) cut:chains:$(CHECK_STAGE) unchained:chains:$(CHECK_STAGE) \
	  grown:utilization:$(CHECK_STAGE) grown_routed:utilization:final; do \
	  name=$${case%%:*}; rest=$${case#*:}; expect=$${rest%%:*}; stage=$${rest#*:}; \
	  if cmp -s $(BAD_DIR)/$$name.def $(STRIP_DIR)/$$stage/$(STRIP).def; then \
	    echo "check: FAIL the $$name layout equals the good one"; exit 1; fi; \
	  if [ $$stage = final ]; then key=target_routed_pct; tolerance=$(CHECK_ROUTED_TOLERANCE); \
	  else key=predicted_placed_pct; tolerance=$(CHECK_PLACED_TOLERANCE); fi; \
	  FLOW_DEF=$(BAD_DIR)/$$name.def FLOW_REPORT=$(BAD_DIR)/$$name.rpt \
	  CHECK_UTILIZATION=$$(awk -v key=$$key '$$1 == key {print $$2}' $(STRIP_DIR)/floorplan/floorplan.rpt) \
	  CHECK_TOLERANCE=$$tolerance \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BAD_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^check $$expect *FAIL" $(BAD_DIR)/$$name.rpt; then \
	    echo "check: the $$name layout fails $$expect ($$(grep "^check $$expect" $(BAD_DIR)/$$name.rpt | cut -c20-)), as it must"; \
	  else \
	    echo "check: FAIL the $$name layout did not fail $$expect (exit $$status)"; exit 1; fi; \
	done
	@grep -q '^check chains .* 1 off any chain, 0 without enable, [1-9][0-9]* spare flops skipped$$' $(BAD_DIR)/unchained.rpt || \
	  { echo "check: FAIL the unchained layout did not fail for its one flop off the chains"; exit 1; }
	@touch $@

# partition through routing, with its checks
ci-flow: $(STRIP_DIR)/checks/checks.rpt check-floorplan check-floorplan-fails check-hold-share check-hold-share-fails
	@cat $(STRIP_DIR)/checks/checks.rpt

# equivalence of the stitched netlist with the RTL
EQUIV_STAGE ?= scan_stitch
equiv-strip: $(STRIP_DIR)/$(EQUIV_STAGE)/$(STRIP).odb
	@echo "equivalence: $(STRIP) $(EQUIV_STAGE) netlist against the RTL"
	EQUIV_RTL="$(STRIP_RTL)" EQUIV_INCLUDE="$(STRIP_INCLUDE)" EQUIV_DEFINES="$(STRIP_DEFINES)" \
	EQUIV_LIBS="$(EQUIV_LIB_PATHS)" EQUIV_REMOVE_PORTS=scan_out \
	$(call equiv_run,$(STRIP),$(STRIP_DIR)/$(EQUIV_STAGE)/$(STRIP).v,$(STRIP_DIR)/synth/stages,$(STRIP_DIR)/equiv_$(EQUIV_STAGE),$(STRIP_DIR)/equiv_$(EQUIV_STAGE).log)
	@tail -5 $(STRIP_DIR)/equiv_$(EQUIV_STAGE).log

# the proof must fail on a netlist with one gate changed
equiv-strip-fails: $(STRIP_DIR)/$(EQUIV_STAGE)/$(STRIP).odb
	@mkdir -p $(STRIP_DIR)/equiv_bad
	@echo "equivalence: $(STRIP) with one NAND turned into a NOR, which must fail"
	awk 'done == 0 && /^ sg13g2_nand2_1 /{sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1} {print}' \
	  $(STRIP_DIR)/$(EQUIV_STAGE)/$(STRIP).v > $(STRIP_DIR)/equiv_bad/$(STRIP).v
	@if cmp -s $(STRIP_DIR)/equiv_bad/$(STRIP).v $(STRIP_DIR)/$(EQUIV_STAGE)/$(STRIP).v; then \
	  echo "equivalence: FAIL no gate was changed"; exit 1; fi
	@EQUIV_RTL="$(STRIP_RTL)" EQUIV_INCLUDE="$(STRIP_INCLUDE)" EQUIV_DEFINES="$(STRIP_DEFINES)" \
	EQUIV_LIBS="$(EQUIV_LIB_PATHS)" EQUIV_REMOVE_PORTS=scan_out \
	$(call equiv_try,$(STRIP),$(STRIP_DIR)/equiv_bad/$(STRIP).v,$(STRIP_DIR)/synth/stages,$(STRIP_DIR)/equiv_bad/work,$(STRIP_DIR)/equiv_bad/prove.log); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence: the changed netlist is not equal, as it must be"; \
	else echo "equivalence: FAIL the changed netlist ended with exit $$status, not 1 (not equal)"; exit 1; fi

# hold buffers against cell area, on the final netlist
HOLD_SHARE_LIMIT ?= 10
check-hold-share: $(STRIP_DIR)/final/$(STRIP).v scripts/hold_share.py
	@echo "check: hold buffer share of $(STRIP)"
	$(PYTHON) scripts/hold_share.py --limit-pct $(HOLD_SHARE_LIMIT) $< $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) \
	  | tee $(STRIP_DIR)/final/hold_share.rpt; exit $${PIPESTATUS[0]}

# the top's own hold cells, the partitions counted at their own level
top-hold-share: $(TOP_DIR)/final/$(TOP).v scripts/hold_share.py
	@echo "check: hold buffer share of $(TOP)"
	$(PYTHON) scripts/hold_share.py --limit-pct $(HOLD_SHARE_LIMIT) $< $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(STRIP_DIR)/views/$(STRIP).lef \
	  | tee $(TOP_DIR)/final/hold_share.rpt; exit $${PIPESTATUS[0]}

# the share check must fail on a netlist that is half hold cells
check-hold-share-fails: scripts/hold_share.py tests/cases/hold_share_heavy.v
	@echo "check: the hold share check on a hold-heavy netlist"
	@$(PYTHON) scripts/hold_share.py --limit-pct $(HOLD_SHARE_LIMIT) tests/cases/hold_share_heavy.v $(FLOW_CELL_LEF); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "check: the hold-heavy netlist fails, as it must"; \
	else echo "check: FAIL the hold-heavy netlist ended with exit $$status, not 1"; exit 1; fi

# sign-off of the routed partition: make strip-signoff [ONLY=slack,electrical] [RECORD=1]
# A whole run leaves a mark and runs again when what it reads of the checkout or the build
# changes. A run with ONLY or RECORD always runs, and one with ONLY leaves the mark as it was.
SIGNOFF_JOBS ?= 8
# what sign-off reads of the checkout beside the layout: $(call signoff_reads,NAME)
signoff_reads = $(wildcard signoff/$(1).*toml) signoff/pending designs/$(1).json $(wildcard constraints/$(1).*.sdc) \
  $(wildcard rtl/* tb/* model/*) doc/plan.rst runs/signoff.csv
STRIP_SIGNOFF_INPUTS := $(STRIP_DIR)/synth/$(STRIP).v $(STRIP_DIR)/final/$(STRIP).def $(STRIP_DIR)/final/$(STRIP).gds
$(eval $(call marked_step,strip-signoff,$(STRIP_SIGNOFF_INPUTS) $(call signoff_reads,$(STRIP))))
$(call mark,strip-signoff): $(if $(ONLY)$(RECORD),FORCE)
	$(SIGNOFF) run signoff/$(STRIP).toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) \
	  $(if $(ONLY),--only $(ONLY) --out $(BUILD)/signoff/$(STRIP).only,--out $(BUILD)/signoff/$(STRIP))
	@$(if $(ONLY),true,touch $@)

# early sign-off of the placed partition
strip-early: $(STRIP_DIR)/detail_place/$(STRIP).odb
	$(SIGNOFF) run signoff/$(STRIP).toml --early $(STRIP_DIR)/detail_place/$(STRIP).def --out $(BUILD)/signoff/$(STRIP).early

# append this run to the run records: make strip-record RUN=name
RECORD_STAGE ?= final
strip-record:
	@test -n "$(RUN)" || { echo "record: give RUN=name"; exit 1; }
	tclsh flow/common/record.tcl "$(RUN)" $(STRIP) $(STRIP_DIR) $(RECORD_STAGE) runs/runs.csv \
	  "$$(git rev-parse --short HEAD 2>/dev/null || echo none)$$(test -z "$$(git status --porcelain 2>/dev/null)" || echo +local)"

strip-clean:
	rm -rf $(STRIP_DIR)

# continuous integration: the README's test command
# Function checks of both levels, the lockstep test beside release 1.1, the partition's flow
# with its own checks and proof,
# and the early sign-off of both levels.
CI_DIR := $(BUILD)/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: ci signoff handoff
ci:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF) run signoff/$(STRIP).toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$(STRIP)
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_DIR)/$(TOP)
	$(MAKE) lockstep lockstep-fails mutant-tests mutant-tests-fails step-assertions step-assertions-fails
	$(MAKE) ci-flow equiv-strip equiv-strip-fails
	$(SIGNOFF) run signoff/$(STRIP).toml --early $(STRIP_DIR)/detail_place/$(STRIP).def --out $(CI_DIR)/$(STRIP).early
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/synth/$(TOP).v --out $(CI_DIR)/$(TOP).early
	@echo "ci: PASS"

# every level from the RTL to GDS, their sign-off and the project's own checks
# Every step runs even after a failure, and the target fails at the end if any did. The hand-off
# of release HANDOFF_RELEASE comes from: make signoff HANDOFF_RUN=name
SIGNOFF_STEPS = strip-final strip-gds strip-views strip-pictures strip-signoff top-final top-gds top-picture top-signoff \
  strip-density strip-density-fails \
  top-flat-timing top-crosstalk top-crosstalk-fails top-crosstalk-flat-fails top-clock-table top-budgets top-budgets-case top-budgets-hold-case top-budget-case \
  top-budget-clock-case top-channels top-channels-case top-chains top-chains-case top-flat-case check-hold-share top-hold-share check-hold-share-fails \
  check-floorplan check-floorplan-routed check-floorplan-fails verif output-checks output-checks-fails \
  hier-sim hier-sim-fails four-state-netlist four-state-netlist-fails lockstep lockstep-fails mutant-tests mutant-tests-fails \
  step-assertions step-assertions-fails novote novote-fails top-inputs top-inputs-fails \
  top-antenna-strict antenna-strict-fails antenna-partition-fails handoff handoff-check handoff-fails handoff-ports \
  handoff-ports-fails top-crosstalk-ports top-crosstalk-ports-fails strip-spares top-spares spares-fails
$(eval $(call marked_step,top-signoff,$(TOP_DIR)/synth/$(TOP).v $(TOP_DIR)/final/$(TOP).def $(TOP_DIR)/final/$(TOP).gds \
  $(STRIP_VIEWS) $(STRIP_DIR)/final/$(STRIP).gds $(call signoff_reads,$(TOP))))
$(call mark,top-signoff): $(if $(ONLY)$(RECORD),FORCE)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) \
	  $(if $(ONLY),--only $(ONLY) --out $(BUILD)/signoff/$(TOP).only,--out $(BUILD)/signoff/$(TOP))
	@$(if $(ONLY),true,touch $@)
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# hand-off to chip integration
include flow/handoff.mk

# density of the partition and the load of the fill
include flow/density.mk

# spare cells of both levels
include flow/spares.mk

# run records and the parasitics comparison
include flow/records.mk
include flow/calibration.mk
