# Verification targets

BUILD ?= build
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
VERIF_DIR := $(BUILD)/tests
VERIF_THREADS ?= 4
VERIF_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VERIF_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rpo_top.json"))["files"]))')
SCAN_STRIP_NETLIST ?= $(BUILD)/rpo_strip/final/rpo_strip.v
SCAN_TOP_NETLIST ?= $(BUILD)/rpo_top/final/rpo_top.v
SCAN_MODELS := $(wildcard tests/models/*.v)
FOUR_STATE_RUN ?= tools/sim/four_state.sh

.PHONY: verif scan-shift scan-shift-strip scan-shift-top scan-shift-fails four-state four-state-fails

verif: scan-shift scan-shift-fails four-state four-state-fails

# run the scan shift script: $(call scan_shift,WORK,CHAINS,NETLIST[,PARTITION])
scan_shift = $(PYTHON) tests/scan_shift.py --netlist $(3) $(if $(4),--partition $(4)) --chains $(2) \
  --liberty $(VERIF_LIBERTY) --models $(SCAN_MODELS) --bench tests/scan_shift_tb.sv \
  --threads $(VERIF_THREADS) --work $(1)

# scan shift through every chain of the routed netlists
scan-shift-strip: $(SCAN_STRIP_NETLIST) tests/scan_shift.py tests/scan_shift_tb.sv $(SCAN_MODELS)
	@echo "scan: shift through the chains of $(SCAN_STRIP_NETLIST)"
	$(call scan_shift,$(VERIF_DIR)/scan_strip,4,$(SCAN_STRIP_NETLIST))

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_STRIP_NETLIST) tests/scan_shift.py tests/scan_shift_tb.sv $(SCAN_MODELS)
	@echo "scan: shift through the chains of $(SCAN_TOP_NETLIST) with the partitions"
	$(call scan_shift,$(VERIF_DIR)/scan_top,20,$(SCAN_TOP_NETLIST),$(SCAN_STRIP_NETLIST))

scan-shift: scan-shift-strip scan-shift-top

# the shift check must fail on a flop that leaves shift mode and on a cut chain
SCAN_BAD := $(VERIF_DIR)/scan_bad
scan-shift-fails: $(SCAN_STRIP_NETLIST) tests/scan_shift.py tests/scan_shift_tb.sv $(SCAN_MODELS)
	@mkdir -p $(SCAN_BAD)
	@echo "scan: the shift check on bad netlists"
	awk 'done == 0 && /^ *\.SCE\(/ {sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done = 1} {print}' \
	  $(SCAN_STRIP_NETLIST) > $(SCAN_BAD)/no_enable.v
	awk 'done == 0 && /^ *\.SCD\(/ {sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1} {print}' \
	  $(SCAN_STRIP_NETLIST) > $(SCAN_BAD)/cut.v
	@for case in no_enable:shift cut:chain; do \
	  name=$${case%%:*}; expect=$${case##*:}; \
	  if cmp -s $(SCAN_BAD)/$$name.v $(SCAN_STRIP_NETLIST); then \
	    echo "scan: FAIL the $$name netlist equals the good one"; exit 1; fi; \
	  $(call scan_shift,$(SCAN_BAD)/$$name,4,$(SCAN_BAD)/$$name.v) > $(SCAN_BAD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^scan: FAIL.*$$expect" $(SCAN_BAD)/$$name.log; then \
	    echo "scan: the $$name netlist fails ($$(grep -m1 '^scan: FAIL' $(SCAN_BAD)/$$name.log)), as it must"; \
	  else \
	    echo "scan: FAIL the $$name netlist did not fail its $$expect check (exit $$status)"; exit 1; fi; \
	done

# four-state simulation of the RTL top from X
four-state: tests/four_state_tb.sv $(VERIF_RTL)
	@echo "four-state: control outputs after the minimum reset"
	$(FOUR_STATE_RUN) $(VERIF_DIR)/four_state rtl tests/four_state_tb.sv $(VERIF_RTL)

# the four-state check must fail on RTL with a reset taken out
FOUR_STATE_BAD := $(VERIF_DIR)/four_state_bad
four-state-fails: tests/four_state_tb.sv $(VERIF_RTL)
	@mkdir -p $(FOUR_STATE_BAD)/busy $(FOUR_STATE_BAD)/slot
	@echo "four-state: the check on RTL without the reset of stat_busy and of the slot counters"
	cp rtl/*.v rtl/*.vh $(FOUR_STATE_BAD)/busy/
	cp rtl/*.v rtl/*.vh $(FOUR_STATE_BAD)/slot/
	sed -i 's/stat_busy  <= 1.b0;/stat_busy  <= stat_busy;/' $(FOUR_STATE_BAD)/busy/rpo_top.v
	sed -i 's/phase <= 2.d0;/phase <= phase;/' $(FOUR_STATE_BAD)/slot/rpo_slot_counter.v
	grep -q 'stat_busy  <= stat_busy;' $(FOUR_STATE_BAD)/busy/rpo_top.v
	grep -q 'phase <= phase;' $(FOUR_STATE_BAD)/slot/rpo_slot_counter.v
	@for name in busy slot; do \
	  $(FOUR_STATE_RUN) $(FOUR_STATE_BAD)/$$name/run $(FOUR_STATE_BAD)/$$name tests/four_state_tb.sv \
	    $(patsubst rtl/%,$(FOUR_STATE_BAD)/$$name/%,$(VERIF_RTL)) > $(FOUR_STATE_BAD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^sim: FAIL' $(FOUR_STATE_BAD)/$$name.log; then \
	    echo "four-state: the $$name copy fails ($$(grep -m1 '^four-state: [0-9]' $(FOUR_STATE_BAD)/$$name.log)), as it must"; \
	  else \
	    echo "four-state: FAIL the $$name copy passed (exit $$status)"; exit 1; fi; \
	done
