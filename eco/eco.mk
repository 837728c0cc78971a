# ECO 1 on the routed top of release 1.0

# This file is read after the top's rules, whose variables it uses. The ECO runs on a copy of
# the 1.0 database, which the rules above still build unchanged.
ECO := eco1
ECO_DIR := $(TOP_DIR)/$(ECO)
ECO_START := $(ECO_DIR)/start
ECO_SPEF := $(ECO_DIR)/extract
ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)-$(ECO)
ECO_SCRIPTS := eco/$(ECO).tcl $(TOP_FLOW)

.PHONY: eco eco-gds eco-signoff eco-check eco-check-fails

# copy the routed 1.0 database
$(ECO_START)/$(TOP).odb: $(TOP_DIR)/final/$(TOP).odb
	@mkdir -p $(@D)
	cp $< $@

# buffer the ports and reroute the changed nets
$(ECO_DIR)/$(TOP).odb: $(ECO_START)/$(TOP).odb $(TOP_SPEF)/$(TOP)_slow.spef $(ECO_SCRIPTS) $(TOP_SDC) $(TOP_STRIP_LEF)
	@mkdir -p $(@D)
	@echo "eco: $(TOP) $(ECO)"
	FLOW_IN=$< FLOW_OUT=$(@D) FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(TOP_SPEF) $(TOP_LIBS) \
	$(call pnr_run,eco/$(ECO).tcl,$(@D)/$(ECO).log)
	@grep -h '^flow: [0-9]* buffers' $(@D)/$(ECO).log
$(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v: $(ECO_DIR)/$(TOP).odb ;

# extract, time and stream the changed layout as the final stage does
$(ECO_SPEF)/$(TOP)_slow.spef: $(ECO_DIR)/$(TOP).def flow/common/extract.tcl flow/top/settings.tcl $(TOP_STRIP_LEF)
	@mkdir -p $(@D)
	@echo "extraction: $(TOP) $(ECO)"
	FLOW_LEVEL=top FLOW_DEF=$< FLOW_OUT=$(@D) FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit flow/common/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
$(ECO_SPEF)/$(TOP)_typ.spef $(ECO_SPEF)/$(TOP)_fast.spef: $(ECO_SPEF)/$(TOP)_slow.spef ;

$(ECO_DIR)/timing.rpt: $(ECO_DIR)/$(TOP).odb $(ECO_SPEF)/$(TOP)_slow.spef flow/top/final_timing.tcl $(TOP_FLOW) $(TOP_SDC) $(call top_budget_libs,built)
	@echo "timing: $(TOP) $(ECO)"
	FLOW_IN=$(ECO_DIR)/$(TOP).odb FLOW_OUT=$(ECO_DIR) FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(ECO_SPEF) $(call top_budget_views,built) \
	$(call pnr_run,flow/top/final_timing.tcl,$(ECO_DIR)/final_timing.log)

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP).def $(TOP_STRIP_GDS) flow/common/stream_gds.py
	@echo "gds: $(TOP) $(ECO)"
	FLOW_DEF=$(ECO_DIR)/$(TOP).def FLOW_GDS=$@ \
	FLOW_LEFS="$(abspath $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(TOP_MACRO_LEFS))" \
	FLOW_CELL_GDS="$(abspath $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(STORE).gds $(TOP_STRIP_GDS))" \
	FLOW_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(call gds_run,flow/common/stream_gds.py,$(ECO_DIR)/gds.log)

eco: $(ECO_DIR)/timing.rpt
eco-gds: $(ECO_DIR)/$(TOP).gds

# sign-off of the changed top: make eco-signoff [ONLY=checks] [RECORD=1]
eco-signoff: $(TOP_DIR)/synth/$(TOP).v $(TOP_DIR)/final/$(TOP).def $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).gds
	$(SIGNOFF) run signoff/$(TOP).$(ECO).toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) \
	  $(if $(ONLY),--only $(ONLY) --out $(ECO_SIGNOFF).only,--out $(ECO_SIGNOFF))

# own targets of the ECO, on sign-off's parasitics of the changed layout
# Every input but the clock presents at most 20 fF at the slow corner, each added cell buffers one
# input, no start cell moved, and sign-off's frozen figures say the same.
ECO_CAP_LIMIT ?= 0.020
ECO_CHECK_DIR := $(ECO_DIR)/check
# $(call eco_check_run,DEF,SPEF,REPORT_JSON,REPORT)
eco_check_run = ECO_CAP_LIMIT=$(ECO_CAP_LIMIT) ECO_CLOCK_PORTS=clk ECO_START_DEF=$(TOP_DIR)/final/$(TOP).def \
  ECO_DEF=$(1) ECO_SPEF=$(2) ECO_SIGNOFF_REPORT=$(3) ECO_REPORT=$(4).rpt FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_eco.tcl > $(4).log 2>&1
eco-check: scripts/check_eco.tcl
	@mkdir -p $(ECO_CHECK_DIR)
	@echo "check: ECO targets of $(TOP) $(ECO)"
	@$(call eco_check_run,$(ECO_DIR)/$(TOP).def,$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef,$(ECO_SIGNOFF)/report.json,$(ECO_CHECK_DIR)/eco); \
	status=$$?; grep -h '^check' $(ECO_CHECK_DIR)/eco.log || tail -5 $(ECO_CHECK_DIR)/eco.log; exit $$status

# the check must fail on the unbuffered 1.0 layout, and on a sign-off record that counts one
# more added cell than the layout has
eco-check-fails: scripts/check_eco.tcl
	@mkdir -p $(ECO_CHECK_DIR)/case
	@echo "check case: two bad inputs to the ECO check"
	sed 's/"cells_added": \([0-9][0-9]*\)/"cells_added": 1\1/' $(ECO_SIGNOFF)/report.json > $(ECO_CHECK_DIR)/case/count.json
	@if cmp -s $(ECO_CHECK_DIR)/case/count.json $(ECO_SIGNOFF)/report.json; then \
	  echo "check case: FAIL the changed record equals the real one"; exit 1; fi
	@for case in start:input_cap count:signoff_figures; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if [ $$name = start ]; then \
	    $(call eco_check_run,$(TOP_DIR)/final/$(TOP).def,$(BUILD)/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef,$(ECO_SIGNOFF)/report.json,$(ECO_CHECK_DIR)/case/$$name); \
	  else \
	    $(call eco_check_run,$(ECO_DIR)/$(TOP).def,$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef,$(ECO_CHECK_DIR)/case/count.json,$(ECO_CHECK_DIR)/case/$$name); \
	  fi; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^eco $$expect .*FAIL$$" $(ECO_CHECK_DIR)/case/$$name.rpt; then \
	    echo "check case: the $$name input fails $$expect, as it must"; grep -h "^eco $$expect" $(ECO_CHECK_DIR)/case/$$name.rpt; \
	  else \
	    echo "check case: FAIL the $$name input did not fail $$expect (exit $$status)"; exit 1; fi; \
	done

# the project's checks that the layout change can move, run on the changed layout
eco-hold-share: scripts/hold_share.py
	@echo "check: hold buffer share of $(TOP) $(ECO)"
	$(PYTHON) scripts/hold_share.py --limit-pct $(HOLD_SHARE_LIMIT) $(ECO_DIR)/$(TOP).v $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS) $(STRIP_DIR)/views/$(STRIP).lef \
	  | tee $(ECO_DIR)/hold_share.rpt; exit $${PIPESTATUS[0]}

eco-budgets: scripts/check_budgets.tcl
	@echo "check: partition budgets of $(TOP) $(ECO)"
	FLOW_IN=$(ECO_DIR)/$(TOP).odb FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(ECO_SPEF) FLOW_REPORT=$(ECO_DIR)/budgets_check.rpt \
	$(call top_budget_views,built) $(call pnr_run,scripts/check_budgets.tcl,$(ECO_DIR)/check_budgets.log)
	@grep -h '^check' $(ECO_DIR)/check_budgets.log | tail -1

eco-channels: scripts/check_channels.tcl
	FLOW_DEF=$(ECO_DIR)/$(TOP).def FLOW_REPORT=$(ECO_DIR)/channels.rpt $(TOP_LIBS) \
	$(call pnr_run,scripts/check_channels.tcl,$(ECO_DIR)/check_channels.log)
	@cat $(ECO_DIR)/channels.rpt

# rules of the other makefiles, pointed at the changed layout
# Their inputs are named explicitly, so that they never start the 1.0 layout again.
ECO_TESTS := $(VERIF_DIR)/$(ECO)
ECO_ON_LAYOUT := -o $(TOP_DIR)/final/$(TOP).odb -o $(STRIP_DIR)/final/$(STRIP).v -o $(STRIP_DIR)/final/$(STRIP).def
eco_make = $(MAKE) --no-print-directory $(ECO_ON_LAYOUT)
eco-flat:
	$(eco_make) top-flat-timing top-clock-table TOP_FLAT_TOP=$(ECO_SIGNOFF) TOP_FLAT_DIR=$(ECO_DIR)/flat
eco-chains:
	$(eco_make) top-chains TOP_CHAIN_STAGE=$(ECO)
eco-scan-shift:
	$(eco_make) scan-shift-top SCAN_TOP_NETLIST=$(ECO_DIR)/$(TOP).v VERIF_DIR=$(ECO_TESTS)
eco-four-state:
	$(eco_make) four-state-netlist FOUR_STATE_TOP_NETLIST=$(ECO_DIR)/$(TOP).v FOUR_STATE_NETLIST_DIR=$(ECO_TESTS)/four_state_netlist
eco-hier-sim:
	$(eco_make) hier-sim HIER_TOP_NETLIST=$(ECO_DIR)/$(TOP).v VERIF_DIR=$(ECO_TESTS)

# the kit's antenna deck made stricter, on the ECO layout's merged GDS
# The kit's deck counts any diffusion on a net as a diode, so a gate
# whose driver joins it only through a higher metal passes it. The stricter copy is made at
# run time in the build folder. Its failing case is a gate under a Metal1 plate whose diffusion
# joins through Metal2 only: the stricter copy must mark it and the kit's deck must pass it.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS ?= $(PNR_THREADS)
# $(call antenna_run,DECK,GDS,TOPCELL,NAME)
antenna_run = $(KLAYOUT) -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(ANTENNA_DIR)/$(4).lyrdb) \
  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(4).log 2>&1 || { tail -20 $(ANTENNA_DIR)/$(4).log; exit 1; }
$(ANTENNA_DIR)/strict.drc: scripts/antenna_deck.py $(ANTENNA_KIT_DECK)
	@mkdir -p $(@D)
	$(PYTHON) scripts/antenna_deck.py strict $(ANTENNA_KIT_DECK) $@
eco-antenna-strict: $(ANTENNA_DIR)/strict.drc $(ECO_DIR)/$(TOP).gds
	@echo "antenna: stricter deck on $(ECO_DIR)/$(TOP).gds"
	@rm -f $(ANTENNA_DIR)/$(ECO).lyrdb $(ANTENNA_DIR)/$(ECO).log
	$(call antenna_run,$<,$(ECO_DIR)/$(TOP).gds,$(TOP),$(ECO))
	$(PYTHON) scripts/antenna_deck.py count $(ANTENNA_DIR)/$(ECO).lyrdb $(ANTENNA_DIR)/$(ECO).log --none
antenna-strict-fails: $(ANTENNA_DIR)/strict.drc tests/cases/antenna_diffusion_above.py
	@rm -f $(ANTENNA_DIR)/case*
	$(KLAYOUT) -b -r tests/cases/antenna_diffusion_above.py -rd out=$(abspath $(ANTENNA_DIR)/case.gds)
	$(call antenna_run,$<,$(ANTENNA_DIR)/case.gds,antenna_case,case_strict)
	$(PYTHON) scripts/antenna_deck.py count $(ANTENNA_DIR)/case_strict.lyrdb $(ANTENNA_DIR)/case_strict.log --some
	$(call antenna_run,$(ANTENNA_KIT_DECK),$(ANTENNA_DIR)/case.gds,antenna_case,case_kit)
	$(PYTHON) scripts/antenna_deck.py count $(ANTENNA_DIR)/case_kit.lyrdb $(ANTENNA_DIR)/case_kit.log --none
	@echo "antenna case: the stricter deck marks the gate that the kit's deck passes, as it must"

.PHONY: eco-hold-share eco-budgets eco-channels eco-flat eco-chains eco-scan-shift eco-four-state eco-hier-sim \
  eco-antenna-strict antenna-strict-fails
ECO_STEPS := eco eco-gds eco-signoff eco-check eco-check-fails eco-flat eco-hold-share eco-budgets eco-channels \
  eco-chains eco-scan-shift eco-four-state eco-hier-sim eco-antenna-strict antenna-strict-fails
