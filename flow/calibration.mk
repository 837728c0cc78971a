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
