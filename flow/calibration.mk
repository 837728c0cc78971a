# Parasitics calibration

# This file is read after the main settings and the top's rules, whose variables it uses. Its
# targets read the routed layouts and their extraction and write only under RC_OUT, so that they
# can compare a build folder that another run keeps. They list no layout as a prerequisite, and
# the script stops on any input that is missing.
RC_OUT ?= $(BUILD)/calibration
RC_THREADS ?= 4
RC_SCRIPT := scripts/rc_compare.tcl

# options handed to the script where they are given
rc_options = $(if $(RC_VALUES),RC_VALUES=$(RC_VALUES)) $(if $(RC_FIT_ROWS),RC_FIT_ROWS="$(RC_FIT_ROWS)") \
  $(if $(RC_CANDIDATE),RC_CANDIDATE=$(RC_CANDIDATE))
rc_stage_clocks = $(foreach stage,cts groute final,$(stage)=$(1)/$(stage)/clock.rpt)

.PHONY: rc-compare rc-strip rc-top rc-compare-fails

rc-compare: rc-strip rc-top

# the partition's final layout
rc-strip:
	@mkdir -p $(RC_OUT)/strip
	@echo "calibration: $(STRIP) final against its extraction"
	FLOW_LEVEL=strip FLOW_IN=$(STRIP_DIR)/final/$(STRIP).odb FLOW_SDC=$(STRIP_SDC) FLOW_SPEF_DIR=$(STRIP_SPEF) \
	FLOW_OUT=$(RC_OUT)/strip FLOW_THREADS=$(RC_THREADS) RC_STAGE_CLOCKS="$(call rc_stage_clocks,$(STRIP_DIR))" \
	$(rc_options) $(call pnr_run,$(RC_SCRIPT),$(RC_OUT)/strip/rc_compare.log)
	@grep -h '^slack\|^error' $(RC_OUT)/strip/rc_compare.rpt

# the top's final layout, timed against the partition's built budget views
rc-top:
	@mkdir -p $(RC_OUT)/top
	@echo "calibration: $(TOP) final against its extraction"
	FLOW_LEVEL=top FLOW_IN=$(TOP_DIR)/final/$(TOP).odb FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(TOP_SPEF) \
	FLOW_OUT=$(RC_OUT)/top FLOW_THREADS=$(RC_THREADS) RC_STAGE_CLOCKS="$(call rc_stage_clocks,$(TOP_DIR))" \
	$(call top_budget_views,built) $(rc_options) $(call pnr_run,$(RC_SCRIPT),$(RC_OUT)/top/rc_compare.log)
	@grep -h '^slack\|^error' $(RC_OUT)/top/rc_compare.rpt

# the script must stop on a partition extraction without its fast corner
RC_BAD := $(RC_OUT)/no_fast
rc-compare-fails:
	@rm -rf $(RC_BAD)
	@mkdir -p $(RC_BAD)/extract
	@echo "calibration case: the partition's extraction without its fast corner"
	ln -s $(abspath $(STRIP_SPEF))/$(STRIP)_slow.spef $(RC_BAD)/extract/
	ln -s $(abspath $(STRIP_SPEF))/$(STRIP)_typ.spef $(RC_BAD)/extract/
	@if FLOW_LEVEL=strip FLOW_IN=$(STRIP_DIR)/final/$(STRIP).odb FLOW_SDC=$(STRIP_SDC) FLOW_SPEF_DIR=$(RC_BAD)/extract \
	  FLOW_OUT=$(RC_BAD) FLOW_THREADS=$(RC_THREADS) FLOW_HOOKS=$(PNR_HOOKS) \
	  $(PNR) -exit -no_init $(RC_SCRIPT) > $(RC_BAD)/rc_compare.log 2>&1; then \
	  echo "calibration case: FAIL the script passed without the fast extraction"; exit 1; \
	elif grep -q '^flow: FAIL missing input .*/$(STRIP)_fast.spef$$' $(RC_BAD)/rc_compare.log \
	  && [ ! -e $(RC_BAD)/rc_compare.rpt ]; then \
	  grep -h '^flow: FAIL' $(RC_BAD)/rc_compare.log; echo "calibration case: the script stopped on the missing corner, as it must"; \
	else \
	  tail -5 $(RC_BAD)/rc_compare.log; echo "calibration case: FAIL the script stopped for another reason"; exit 1; \
	fi

# hold paths of the top by class
# Each run times one layout at one corner against one kind of partition view, on its extraction
# and on the global route estimate with the repair's charge on early wires and without it. The
# table compares runs of the layout with its hold cells and of one laid out without hold repair.
HOLD_OUT ?= $(RC_OUT)/hold
HOLD_LAYOUT ?= $(TOP_DIR)/final/$(TOP).odb
HOLD_SPEF ?= $(TOP_SPEF)
HOLD_CORNER ?= fast
HOLD_VIEW_KINDS ?= budget own
HOLD_SCRIPT := scripts/hold_classes.tcl
HOLD_TABLE := scripts/hold_table.py
hold_views_budget = $(TOP_BUDGET)/built
hold_views_own = $(TOP_STRIP_VIEWS)
# $(call hold_env,VIEWS,KIND,SPEF,FOLDER)
hold_env = FLOW_IN=$(HOLD_LAYOUT) FLOW_SDC=$(TOP_SDC) FLOW_SPEF_DIR=$(3) FLOW_OUT=$(4) FLOW_THREADS=$(RC_THREADS) \
  FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" HOLD_VIEWS=$(1) HOLD_VIEW_NAME=$(2) HOLD_CORNER=$(HOLD_CORNER)

.PHONY: hold-classes hold-table hold-classes-fails

define hold_classes_kind
.PHONY: hold-classes-$(1)
hold-classes-$(1):
	@mkdir -p $(HOLD_OUT)/$(1)_$(HOLD_CORNER)
	@echo "hold classes: $(HOLD_LAYOUT) against the $(1) views at $(HOLD_CORNER)"
	$(call hold_env,$(hold_views_$(1)),$(1),$(HOLD_SPEF),$(HOLD_OUT)/$(1)_$(HOLD_CORNER)) \
	$(call pnr_run,$(HOLD_SCRIPT),$(HOLD_OUT)/$(1)_$(HOLD_CORNER)/hold_classes.log)
	@grep -h '^worst\|^ends .* extracted\|^cells' $(HOLD_OUT)/$(1)_$(HOLD_CORNER)/hold_classes.rpt
endef
$(foreach kind,budget own,$(eval $(call hold_classes_kind,$(kind))))
hold-classes: $(addprefix hold-classes-,$(HOLD_VIEW_KINDS))

# the table of both layouts: make hold-table HOLD_WITHOUT=FOLDER
# HOLD_WITHOUT holds the runs of the layout without hold repair, at the fast corner under both
# views and at the slow corner under the own views.
HOLD_WITHOUT ?=
hold-table:
	@test -n "$(HOLD_WITHOUT)" || { echo "hold table: give HOLD_WITHOUT=folder"; exit 1; }
	$(PYTHON) $(HOLD_TABLE) --with-cells $(HOLD_OUT) --without-cells $(HOLD_WITHOUT) --rc $(RC_OUT)/top \
	  --out $(HOLD_OUT)/hold_table.rpt

# the script must stop on a views folder without the fast view and on an extraction without its
# fast corner, and the table on a folder without the slow run
HOLD_BAD := $(HOLD_OUT)/cases
hold-classes-fails:
	@rm -rf $(HOLD_BAD)
	@mkdir -p $(HOLD_BAD)/views $(HOLD_BAD)/extract $(HOLD_BAD)/runs
	@echo "hold case: views without the fast view, and an extraction without its fast corner"
	ln -s $(abspath $(TOP_STRIP_VIEWS))/$(STRIP)_slow.lib $(HOLD_BAD)/views/
	ln -s $(abspath $(HOLD_SPEF))/$(TOP)_slow.spef $(abspath $(HOLD_SPEF))/$(TOP)_typ.spef $(HOLD_BAD)/extract/
	@for case in views:$(HOLD_BAD)/views:$(HOLD_SPEF):$(STRIP)_fast.lib extract:$(hold_views_own):$(HOLD_BAD)/extract:$(TOP)_fast.spef; do \
	  IFS=: read name views spef missing <<< "$$case"; \
	  $(call hold_env,$$views,own,$$spef,$(HOLD_BAD)/$$name) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -exit -no_init $(HOLD_SCRIPT) > $(HOLD_BAD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^flow: FAIL missing input .*/$$missing$$" $(HOLD_BAD)/$$name.log \
	    && [ ! -e $(HOLD_BAD)/$$name/hold_classes.rpt ]; then \
	    grep -h '^flow: FAIL' $(HOLD_BAD)/$$name.log; echo "hold case: the script stopped on the missing $$missing, as it must"; \
	  else tail -5 $(HOLD_BAD)/$$name.log; echo "hold case: FAIL the $$name case ended with exit $$status"; exit 1; fi; \
	done
	@echo "hold case: the table on runs without the slow one"
	cp -r $(HOLD_OUT)/budget_fast $(HOLD_OUT)/own_fast $(HOLD_BAD)/runs/
	@$(PYTHON) $(HOLD_TABLE) --with-cells $(HOLD_OUT) --without-cells $(HOLD_BAD)/runs --rc $(RC_OUT)/top \
	  --out $(HOLD_BAD)/hold_table.rpt > $(HOLD_BAD)/table.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^hold table: FAIL missing input .*/own_slow/hold_classes.rpt$$' $(HOLD_BAD)/table.log \
	  && [ ! -e $(HOLD_BAD)/hold_table.rpt ]; then \
	  grep -h '^hold table: FAIL' $(HOLD_BAD)/table.log; echo "hold case: the table stopped on the missing run, as it must"; \
	else tail -5 $(HOLD_BAD)/table.log; echo "hold case: FAIL the table ended with exit $$status"; exit 1; fi
