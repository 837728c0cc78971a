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
BENCH_RUN ?= tools/sim/bench.sh
VERIF_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rpo_top.json"))["bench"]["files"]))')
VERIF_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_,\
  core_behavioral_bm_bist.v 256x48_c2_bm_bist.v 256x64_c2_bm_bist.v)

.PHONY: verif scan-shift scan-shift-strip scan-shift-top scan-shift-fails four-state four-state-fails \
  four-state-netlist four-state-netlist-fails output-checks output-checks-fails hier-sim hier-sim-fails \
  lockstep lockstep-fails mutant-tests mutant-tests-fails novote novote-fails

verif: scan-shift scan-shift-fails four-state four-state-fails

# what every simulation reads beside its sources
VERIF_SIM := $(wildcard tools/sim/*.sh designs/*.json) tests/tests.mk

# run the scan shift script: $(call scan_shift,WORK,CHAINS,NETLIST[,PARTITION])
scan_shift = $(PYTHON) tests/scan_shift.py --netlist $(3) $(if $(4),--partition $(4)) --chains $(2) \
  --liberty $(VERIF_LIBERTY) --models $(SCAN_MODELS) --bench tests/scan_shift_tb.sv \
  --threads $(VERIF_THREADS) --work $(1)

# scan shift through every chain of the routed netlists
SCAN_INPUTS := tests/scan_shift.py tests/scan_shift_tb.sv $(SCAN_MODELS) $(VERIF_SIM)
$(eval $(call marked_step,scan-shift-strip,$(SCAN_STRIP_NETLIST) $(SCAN_INPUTS),$(VERIF_DIR)))
$(call mark,scan-shift-strip):
	@echo "scan: shift through the chains of $(SCAN_STRIP_NETLIST)"
	$(call scan_shift,$(VERIF_DIR)/scan_strip,4,$(SCAN_STRIP_NETLIST))
	@touch $@

$(eval $(call marked_step,scan-shift-top,$(SCAN_TOP_NETLIST) $(SCAN_STRIP_NETLIST) $(SCAN_INPUTS),$(VERIF_DIR)))
$(call mark,scan-shift-top):
	@echo "scan: shift through the chains of $(SCAN_TOP_NETLIST) with the partitions"
	$(call scan_shift,$(VERIF_DIR)/scan_top,20,$(SCAN_TOP_NETLIST),$(SCAN_STRIP_NETLIST))
	@touch $@

scan-shift: scan-shift-strip scan-shift-top

# the shift check must fail on a flop that leaves shift mode, on a cut chain and on a flop
# taken out of its chain beside spare flops
# The first two edits pass over spare instances, whose scan pins are tied low already.
SCAN_BAD := $(VERIF_DIR)/scan_bad
$(eval $(call marked_step,scan-shift-fails,$(SCAN_STRIP_NETLIST) $(SCAN_INPUTS) tests/cases/add_spare_flops.py,$(VERIF_DIR)))
$(call mark,scan-shift-fails):
	@mkdir -p $(SCAN_BAD)
	@echo "scan: the shift check on bad netlists"
	awk '/^ *[^ .]/ {spare = ($$2 ~ /^\\?spare_/)} !spare && done == 0 && /^ *\.SCE\(/ {sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done = 1} {print}' \
	  $(SCAN_STRIP_NETLIST) > $(SCAN_BAD)/no_enable.v
	awk '/^ *[^ .]/ {spare = ($$2 ~ /^\\?spare_/)} !spare && done == 0 && /^ *\.SCD\(/ {sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1} {print}' \
	  $(SCAN_STRIP_NETLIST) > $(SCAN_BAD)/cut.v
	$(PYTHON) tests/cases/add_spare_flops.py --unchain $(SCAN_STRIP_NETLIST) $(SCAN_BAD)/unchained.v
	@for case in no_enable:shift cut:chain unchained:in.no.chain; do \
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
	@grep -q '^scan: rpo_strip: .* [1-9][0-9]* spare flops skipped$$' $(SCAN_BAD)/unchained.log && \
	  grep -q '^scan: FAIL rpo_strip: 1 scan flops are in no chain' $(SCAN_BAD)/unchained.log || \
	  { echo "scan: FAIL the unchained netlist did not fail for its one flop off the chains"; exit 1; }
	@touch $@

# four-state simulation of the RTL top from X
$(eval $(call marked_step,four-state,tests/four_state_tb.sv $(VERIF_RTL) $(VERIF_SIM)))
$(call mark,four-state):
	@echo "four-state: control outputs after the minimum reset"
	$(FOUR_STATE_RUN) $(VERIF_DIR)/four_state rtl tests/four_state_tb.sv $(VERIF_RTL)
	@touch $@

# the four-state check must fail on RTL with a reset taken out
FOUR_STATE_BAD := $(VERIF_DIR)/four_state_bad
$(eval $(call marked_step,four-state-fails,tests/four_state_tb.sv $(wildcard rtl/*) $(VERIF_SIM)))
$(call mark,four-state-fails):
	@mkdir -p $(FOUR_STATE_BAD)/busy $(FOUR_STATE_BAD)/slot
	@echo "four-state: the check on RTL without the reset of stat_busy and of the slot counters"
	cp rtl/*.v rtl/*.vh $(FOUR_STATE_BAD)/busy/
	cp rtl/*.v rtl/*.vh $(FOUR_STATE_BAD)/slot/
	sed -i 's/stat_busy \( *\)<= 1.b0;/stat_busy\1<= stat_busy;/' $(FOUR_STATE_BAD)/busy/rpo_top.v
	sed -i 's/phase <= 2.d0;/phase <= phase;/' $(FOUR_STATE_BAD)/slot/rpo_slot_counter.v
	grep -q 'stat_busy *<= stat_busy;' $(FOUR_STATE_BAD)/busy/rpo_top.v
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
	@touch $@

# the bench's runs on the RTL with the output cut checks bound in, in the simulator and in Verilator
# The checks stay out of the sign-off's bench, which must not reach inside the design.
OUTPUT_CHECKS := tests/rpo_output_checks.sv
OUTPUT_RUNS := $(shell $(PYTHON) -c 'import json; print(";".join(json.load(open("designs/rpo_top.json"))["bench"]["plusargs"]))')
OUTPUT_DIR := $(VERIF_DIR)/output_checks
output_checks = BENCH_RUN=$(BENCH_RUN) BENCH_THREADS=$(VERIF_THREADS) VERILATOR_MODELS="$(VERIF_SRAM_MODELS) tests/models/sg13g2_slgcp_1.v" \
  tests/output_checks.sh $(1) $(2) "$(3)" $(4) $(VERIF_BENCH) $(OUTPUT_CHECKS)
OUTPUT_INPUTS := $(VERIF_BENCH) $(OUTPUT_CHECKS) tests/output_checks.sh tests/models/sg13g2_slgcp_1.v $(VERIF_SIM)
$(eval $(call marked_step,output-checks,$(VERIF_RTL) $(OUTPUT_INPUTS)))
$(call mark,output-checks):
	@echo "output checks: every bench run with the cut checks bound into rpo_output"
	@$(call output_checks,$(OUTPUT_DIR),rtl,$(OUTPUT_RUNS),$(VERIF_RTL))
	@touch $@

# the output checks must fire on RTL with a flight_killed term forced true
OUTPUT_BAD := $(VERIF_DIR)/output_checks_bad
OUTPUT_MESSAGE := a cut killed a read in flight
$(eval $(call marked_step,output-checks-fails,$(wildcard rtl/*) $(OUTPUT_INPUTS)))
$(call mark,output-checks-fails):
	@mkdir -p $(OUTPUT_BAD)/rtl
	@echo "output checks: the workload run on RTL with flight_killed[0] forced true"
	cp rtl/*.v rtl/*.vh $(OUTPUT_BAD)/rtl/
	sed -i 's/assign flight_killed\[0\] = .*;/assign flight_killed[0] = 1'"'"'b1;/' $(OUTPUT_BAD)/rtl/rpo_output.v
	grep -q "assign flight_killed\[0\] = 1'b1;" $(OUTPUT_BAD)/rtl/rpo_output.v
	@$(call output_checks,$(OUTPUT_BAD)/run,$(OUTPUT_BAD)/rtl,+test=workload,$(patsubst rtl/%,$(OUTPUT_BAD)/rtl/%,$(VERIF_RTL))) \
	  > $(OUTPUT_BAD)/run.log 2>&1; \
	status=$$?; \
	for log in $(OUTPUT_BAD)/run/sim/test=workload/run.log $(OUTPUT_BAD)/run/verilator/test=workload.log; do \
	  if [ $$status -eq 1 ] && grep -q '$(OUTPUT_MESSAGE)' $$log; then \
	    echo "output checks: $$log stops on \"$$(grep -m1 -o '[^ ]*: $(OUTPUT_MESSAGE).*' $$log)\", as it must"; \
	  else echo "output checks: FAIL $$log has no message of the checks (exit $$status)"; exit 1; fi; \
	done
	@touch $@

# bench runs on the whole hierarchy at gate level: the top's final netlist with the partition's in all four places
HIER_TOP_NETLIST ?= $(BUILD)/rpo_top/final/rpo_top.v
HIER_STRIP_NETLIST ?= $(BUILD)/rpo_strip/final/rpo_strip.v
HIER_TESTS ?= workload reset
HIER_STARTS ?= x ones random:1 random:2 random:3
HIER_TIMEOUT_S ?= 300
HIER_DIR := $(VERIF_DIR)/hier_sim
hier_sim = BENCH_RUN=$(BENCH_RUN) BENCH_THREADS=$(VERIF_THREADS) BENCH_TIMEOUT_S=$(HIER_TIMEOUT_S) \
  tests/hier_sim.sh $(1) $(2) $(3) "$(4)" "$(5)" $(VERIF_BENCH)
HIER_INPUTS := $(HIER_TOP_NETLIST) $(HIER_STRIP_NETLIST) tests/hier_sim.sh $(VERIF_BENCH) $(VERIF_SIM)
$(eval $(call marked_step,hier-sim,$(HIER_INPUTS),$(HIER_TESTS) $(HIER_STARTS) $(HIER_TIMEOUT_S)))
$(call mark,hier-sim):
	@echo "hier-sim: $(HIER_TESTS) from $(HIER_STARTS) on the whole hierarchy"
	@$(call hier_sim,$(HIER_DIR),$(HIER_TOP_NETLIST),$(HIER_STRIP_NETLIST),$(HIER_TESTS),$(HIER_STARTS))
	@touch $@

# the whole-hierarchy run must fail with one gate of the partition changed
# The gate is taken from the fan-in of vsum_row[7] of the up pass, the row count that the
# partition sends with each row. The workload run's eight frames count it through all 256
# rows, and the top writes each solved row to the store at that count, so a wrong count
# reaches the bench.
STA ?= sta
HIER_BAD := $(VERIF_DIR)/hier_sim_bad
HIER_BAD_REGISTER ?= u_up.vsum_row[7]
HIER_BAD_LIBS ?= $(VERIF_LIBERTY) $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_,\
  256x48_c2_bm_bist_typ_1p20V_25C.lib 256x64_c2_bm_bist_typ_1p20V_25C.lib)
$(eval $(call marked_step,hier-sim-fails,$(HIER_INPUTS) tests/cone_gate.tcl,$(HIER_BAD_REGISTER) $(HIER_TIMEOUT_S)))
$(call mark,hier-sim-fails):
	@mkdir -p $(HIER_BAD)
	@echo "hier-sim: the workload run with one gate before $(HIER_BAD_REGISTER) of the partition changed"
	@PICK_NETLIST=$(HIER_STRIP_NETLIST) PICK_MODULE=rpo_strip PICK_REGISTER='$(HIER_BAD_REGISTER)' \
	  PICK_LIBS="$(HIER_BAD_LIBS)" PICK_OUT=$(HIER_BAD)/rpo_strip.v \
	  $(STA) -no_init -no_splash -exit tests/cone_gate.tcl > $(HIER_BAD)/cone_gate.log 2>&1; \
	status=$$?; grep -h '^cone gate' $(HIER_BAD)/cone_gate.log; \
	if [ $$status -ne 0 ] || ! grep -q '^cone gate: wrote' $(HIER_BAD)/cone_gate.log; then \
	  tail -5 $(HIER_BAD)/cone_gate.log; echo "hier-sim: FAIL no gate was changed (exit $$status)"; exit 1; fi
	@if cmp -s $(HIER_BAD)/rpo_strip.v $(HIER_STRIP_NETLIST); then \
	  echo "hier-sim: FAIL the changed netlist equals the good one"; exit 1; fi
	@$(call hier_sim,$(HIER_BAD)/run,$(HIER_TOP_NETLIST),$(HIER_BAD)/rpo_strip.v,workload,x) > $(HIER_BAD)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'BENCH FAIL' $(HIER_BAD)/run.log; then \
	  echo "hier-sim: the changed netlist fails ($$(grep -m1 -o 'BENCH FAIL.*' $(HIER_BAD)/run.log)), as it must"; \
	else echo "hier-sim: FAIL the changed netlist ended with exit $$status without a bench failure"; exit 1; fi
	@touch $@

# four-state simulation of the whole hierarchy at gate level from X
FOUR_STATE_TOP_NETLIST ?= $(HIER_TOP_NETLIST)
FOUR_STATE_STRIP_NETLIST ?= $(HIER_STRIP_NETLIST)
FOUR_STATE_NETLIST_DIR ?= $(VERIF_DIR)/four_state_netlist
FOUR_STATE_NETLIST_INPUTS := tests/four_state_tb.sv $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_STRIP_NETLIST) $(VERIF_SIM)
$(eval $(call marked_step,four-state-netlist,$(FOUR_STATE_NETLIST_INPUTS),$(FOUR_STATE_NETLIST_DIR)))
$(call mark,four-state-netlist):
	@echo "four-state: control outputs of the gate-level hierarchy after the minimum reset"
	$(FOUR_STATE_RUN) $(FOUR_STATE_NETLIST_DIR) rtl tests/four_state_tb.sv $(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_STRIP_NETLIST)
	@touch $@

# the gate-level check must fail with the reset of stat_error[0] cut in the top's netlist
# The bit is sticky, so without its reset it keeps the unknown start value.
FOUR_STATE_NETLIST_BAD ?= $(VERIF_DIR)/four_state_netlist_bad
$(eval $(call marked_step,four-state-netlist-fails,$(FOUR_STATE_NETLIST_INPUTS),$(FOUR_STATE_NETLIST_BAD)))
$(call mark,four-state-netlist-fails):
	@mkdir -p $(FOUR_STATE_NETLIST_BAD)
	@echo "four-state: the gate-level check with the reset of stat_error[0] tied off"
	sed '/^ *[a-z0-9_]* \\stat_error\[0\]\$$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' \
	  $(FOUR_STATE_TOP_NETLIST) > $(FOUR_STATE_NETLIST_BAD)/rpo_top.v
	@if [ $$(diff $(FOUR_STATE_NETLIST_BAD)/rpo_top.v $(FOUR_STATE_TOP_NETLIST) | grep -c '^<') -ne 1 ]; then \
	  echo "four-state: FAIL the cut netlist does not differ from the good one in exactly one line"; exit 1; fi
	@$(FOUR_STATE_RUN) $(FOUR_STATE_NETLIST_BAD)/run rtl tests/four_state_tb.sv $(FOUR_STATE_NETLIST_BAD)/rpo_top.v \
	  $(FOUR_STATE_STRIP_NETLIST) > $(FOUR_STATE_NETLIST_BAD)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^sim: FAIL' $(FOUR_STATE_NETLIST_BAD)/run.log \
	  && grep -q 'unknown control output' $(FOUR_STATE_NETLIST_BAD)/run.log; then \
	  echo "four-state: the cut netlist fails ($$(grep -m1 'unknown control output' $(FOUR_STATE_NETLIST_BAD)/run.log)), as it must"; \
	else \
	  echo "four-state: FAIL the cut netlist passed (exit $$status)"; exit 1; fi
	@touch $@

# lockstep simulation of the RTL beside release 1.1, at the top and at the partition
# The bench instantiates rpo11_top and rpo11_strip, so the prefix is fixed.
LOCKSTEP_RELEASE ?= 93efee3
LOCKSTEP_PREFIX := rpo11_
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_UNKNOWN_SEEDS ?= 2 7
LOCKSTEP_WINDOW_RUNS ?= 9:13 10:16
LOCKSTEP_FRAMES ?= 40
LOCKSTEP_TIMEOUT_S ?= 300
LOCKSTEP_RUN ?= tools/sim/lockstep.sh
LOCKSTEP_BENCH := tests/lockstep_tb.sv
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_SOURCES := $(LOCKSTEP_BENCH) tests/lockstep.sh tests/lockstep_release.py $(LOCKSTEP_RUN)
# The strip-row tie and the framing flags' clear changed after release 1.1, so its copy takes the
# two sources of those changes.
LOCKSTEP_TAKE ?= rtl/rpo_subbin.v@a3afcc1 rtl/rpo_top.v@023eebe
lockstep_release = $(PYTHON) tests/lockstep_release.py --commit $(LOCKSTEP_RELEASE) --prefix $(LOCKSTEP_PREFIX) \
  $(foreach item,$(LOCKSTEP_TAKE),--take $(item)) --out $(1)
lockstep_run = SIM=$(SIM) LOCKSTEP_RUN=$(LOCKSTEP_RUN) LOCKSTEP_THREADS=$(VERIF_THREADS) \
  LOCKSTEP_TIMEOUT_S=$(LOCKSTEP_TIMEOUT_S) LOCKSTEP_SEEDS="$(2)" LOCKSTEP_UNKNOWN_SEEDS="$(LOCKSTEP_UNKNOWN_SEEDS)" \
  LOCKSTEP_WINDOW_RUNS="$(6)" LOCKSTEP_FRAMES=$(3) tests/lockstep.sh $(1) $(4) $(LOCKSTEP_DIR)/release/files.f -- $(LOCKSTEP_BENCH) $(5)

LOCKSTEP_SETTINGS = $(LOCKSTEP_RELEASE) $(LOCKSTEP_TAKE) $(LOCKSTEP_SEEDS) $(LOCKSTEP_UNKNOWN_SEEDS) $(LOCKSTEP_WINDOW_RUNS) $(LOCKSTEP_FRAMES) $(LOCKSTEP_TIMEOUT_S)
$(eval $(call marked_step,lockstep,$(VERIF_RTL) $(LOCKSTEP_SOURCES) $(VERIF_SIM),$(LOCKSTEP_SETTINGS)))
$(call mark,lockstep):
	@echo "lockstep: the RTL beside release 1.1 ($(LOCKSTEP_RELEASE)), seeds $(LOCKSTEP_SEEDS), window runs $(LOCKSTEP_WINDOW_RUNS)"
	@$(call lockstep_release,$(LOCKSTEP_DIR)/release)
	@$(call lockstep_run,$(LOCKSTEP_DIR)/run,$(LOCKSTEP_SEEDS),$(LOCKSTEP_FRAMES),rtl,$(VERIF_RTL),$(LOCKSTEP_WINDOW_RUNS))
	@touch $@

# the lockstep test must fail on RTL copies with stat_done and with the partition's vsum_ bus one cycle late
LOCKSTEP_BAD := $(BUILD)/lockstep_bad
LOCKSTEP_BAD_SEED ?= 1
LOCKSTEP_BAD_FRAMES ?= 2
# Top mutant 5 shows where neighbouring strips' windows stand apart, first in seed 8 of the
# random streams.
LOCKSTEP_MUTANT_SEED ?= 8
$(eval $(call marked_step,lockstep-fails,$(wildcard rtl/*) $(LOCKSTEP_SOURCES) $(VERIF_SIM) tests/cases/lateral_cap_mutant.py,$(LOCKSTEP_SETTINGS) \
  $(LOCKSTEP_BAD_SEED) $(LOCKSTEP_BAD_FRAMES) $(LOCKSTEP_MUTANT_SEED)))
$(call mark,lockstep-fails):
	@echo "lockstep: the test on RTL copies with one extra register on stat_done and on the partition's vsum_ bus"
	@$(call lockstep_release,$(LOCKSTEP_DIR)/release)
	@rm -rf $(LOCKSTEP_BAD)/stat_done $(LOCKSTEP_BAD)/vsum
	@mkdir -p $(LOCKSTEP_BAD)/stat_done $(LOCKSTEP_BAD)/vsum
	cp rtl/*.v rtl/*.vh $(LOCKSTEP_BAD)/stat_done/
	cp rtl/*.v rtl/*.vh $(LOCKSTEP_BAD)/vsum/
	sed -i -e 's/^\( *\)reg \[1:0\] unsolved;/&\n\1reg       done_late;/' \
	  -e "s/frame_done <= 1'b0;/&\n            done_late  <= 1'b0;/" \
	  -e 's/frame_done <= last_write;/done_late  <= last_write;\n            frame_done <= done_late;/' \
	  $(LOCKSTEP_BAD)/stat_done/rpo_store.v
	sed -i -e 's/^\( *\.vsum_[a-z]* *\)(vsum_\([a-z]*\))/\1(early_vsum_\2)/' \
	  -e '/^    \/\/ Up pass$$/i\    wire                       early_vsum_valid;\n    wire [7:0]                 early_vsum_row;\n    wire [7:0]                 early_vsum_base;\n    wire                       early_vsum_novote;\n    wire [11*`RPO_WINDOW-1:0]  early_vsum_cost;\n    reg  [11*`RPO_WINDOW+17:0] late_vsum;\n\n    always @(posedge clk or negedge reset_n) begin\n        if (!reset_n) late_vsum <= 0;\n        else late_vsum <= {early_vsum_valid, early_vsum_row, early_vsum_base, early_vsum_novote, early_vsum_cost};\n    end\n\n    assign {vsum_valid, vsum_row, vsum_base, vsum_novote, vsum_cost} = late_vsum;\n' \
	  $(LOCKSTEP_BAD)/vsum/rpo_strip.v
	@if [ $$(grep -c 'done_late' $(LOCKSTEP_BAD)/stat_done/rpo_store.v) -ne 4 ] \
	  || grep -q 'frame_done <= last_write;' $(LOCKSTEP_BAD)/stat_done/rpo_store.v; then \
	  echo "lockstep: FAIL the sed did not put a register on stat_done"; exit 1; fi
	@if [ $$(grep -c '(early_vsum_[a-z]*)' $(LOCKSTEP_BAD)/vsum/rpo_strip.v) -ne 5 ] \
	  || ! grep -q 'late_vsum <= {early_vsum_valid' $(LOCKSTEP_BAD)/vsum/rpo_strip.v; then \
	  echo "lockstep: FAIL the sed did not put a register on the vsum_ bus"; exit 1; fi
	@for case in stat_done:rpo_store.v:rpo_top:stat_done vsum:rpo_strip.v:rpo_strip:vsum_valid; do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; level=$${rest%%:*}; port=$${rest#*:}; \
	  if cmp -s rtl/$$file $(LOCKSTEP_BAD)/$$name/$$file; then \
	    echo "lockstep: FAIL the $$name copy of $$file equals the RTL"; exit 1; fi; \
	  $(call lockstep_run,$(LOCKSTEP_BAD)/$$name/run,$(LOCKSTEP_BAD_SEED),$(LOCKSTEP_BAD_FRAMES),$(LOCKSTEP_BAD)/$$name,$(patsubst rtl/%,$(LOCKSTEP_BAD)/$$name/%,$(VERIF_RTL))) \
	    > $(LOCKSTEP_BAD)/$$name.log 2>&1; \
	  status=$$?; \
	  expect="first mismatch $$level $$port at cycle [0-9]*: current 0, release 1.1 1"; \
	  if [ $$status -eq 1 ] && grep -q "^lockstep: FAIL in seeds.*$$expect" $(LOCKSTEP_BAD)/$$name.log; then \
	    echo "lockstep: the $$name copy fails ($$(grep -m1 -o "$$expect" $(LOCKSTEP_BAD)/$$name.log)), as it must"; \
	  else \
	    tail -n 3 $(LOCKSTEP_BAD)/$$name.log; \
	    echo "lockstep: FAIL the $$name copy did not fail on $$level $$port (exit $$status)"; exit 1; fi; \
	done
	@echo "lockstep: top mutant 5, which survives sign-off's bench, at seed $(LOCKSTEP_MUTANT_SEED)"
	@rm -rf $(LOCKSTEP_BAD)/lateral_cap
	@mkdir -p $(LOCKSTEP_BAD)/lateral_cap
	cp rtl/*.v rtl/*.vh $(LOCKSTEP_BAD)/lateral_cap/
	$(PYTHON) tests/cases/lateral_cap_mutant.py $(LOCKSTEP_BAD)/lateral_cap
	@$(call lockstep_run,$(LOCKSTEP_BAD)/lateral_cap/run,$(LOCKSTEP_MUTANT_SEED),$(LOCKSTEP_FRAMES),$(LOCKSTEP_BAD)/lateral_cap,$(patsubst rtl/%,$(LOCKSTEP_BAD)/lateral_cap/%,$(VERIF_RTL))) \
	  > $(LOCKSTEP_BAD)/lateral_cap.log 2>&1; \
	status=$$?; \
	expect="first mismatch rpo_top prof_data at cycle [0-9]*"; \
	if [ $$status -eq 1 ] && grep -q "^lockstep: FAIL in seeds.*$$expect" $(LOCKSTEP_BAD)/lateral_cap.log; then \
	  echo "lockstep: the lateral_cap copy fails ($$(grep -m1 -o "$$expect" $(LOCKSTEP_BAD)/lateral_cap.log)), as it must"; \
	else \
	  tail -n 3 $(LOCKSTEP_BAD)/lateral_cap.log; \
	  echo "lockstep: FAIL the lateral_cap copy did not fail on rpo_top prof_data (exit $$status)"; exit 1; fi
	@touch $@

# partition bench of both vertical passes: bank words and vsum beats against a reference of the
# recursion, the down pass after an abort in each stage, and reset values
MUTANT_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rpo_strip.json"))["files"]))')
MUTANT_BENCH := tests/strip_passes_tb.sv
MUTANT_RUN ?= tools/sim/check_bench.sh
MUTANT_SEEDS ?= 1 2 3
MUTANT_TIMEOUT_S ?= 120
MUTANT_DIR := $(VERIF_DIR)/mutant_tests
mutant_run = SIM=$(SIM) CHECK_THREADS=$(VERIF_THREADS) CHECK_TIMEOUT_S=$(MUTANT_TIMEOUT_S) \
  $(MUTANT_RUN) $(1) strip_passes_tb "strip passes" "+seed=$(2)" $(3) $(patsubst rtl/%,$(3)/%,$(MUTANT_RTL)) $(MUTANT_BENCH)

$(eval $(call marked_step,mutant-tests,$(MUTANT_RTL) $(MUTANT_BENCH) $(VERIF_SIM),$(MUTANT_SEEDS) $(MUTANT_TIMEOUT_S)))
$(call mark,mutant-tests):
	@echo "mutant tests: the partition bench on the RTL, seeds $(MUTANT_SEEDS)"
	@for seed in $(MUTANT_SEEDS); do \
	  $(call mutant_run,$(MUTANT_DIR)/rtl/seed_$$seed,$$seed,rtl) || exit 1; \
	done
	@touch $@

# the bench must stop on each surviving mutant of the sign-off's mutants check, applied to a copy of the RTL
MUTANT_BAD := $(MUTANT_DIR)/bad
MUTANT_BAD_SEED ?= 1
MUTANT_NAMES := down_minimum up_minimum up_side vote_select down_abort up_tail
MUTANT_EXPECT_down_minimum := bank word of frame [0-9]* row [0-9]* candidate [0-9]*: C [0-9]*, Ldown
MUTANT_EXPECT_up_minimum := vsum of frame [0-9]* row [0-9]* candidate [0-9]*: V
MUTANT_EXPECT_up_side := u_up.side is .* while the reset is asserted
MUTANT_EXPECT_vote_select := u_vote.vote_select is .* while the reset is asserted
MUTANT_EXPECT_down_abort := down pass valids .* in the cycle after an abort
MUTANT_EXPECT_up_tail := u_up.tail_valid is .* while the reset is asserted
mutant_fails = $(call mutant_run,$(MUTANT_BAD)/$(1)/run,$(MUTANT_BAD_SEED),$(MUTANT_BAD)/$(1)) > $(MUTANT_BAD)/$(1).log 2>&1; \
  status=$$?; \
  if [ $$status -eq 1 ] && grep -q "^strip passes: FAIL $(MUTANT_EXPECT_$(1))" $(MUTANT_BAD)/$(1).log; then \
    echo "mutant tests: the $(1) copy fails ($$(grep -m1 '^strip passes: FAIL' $(MUTANT_BAD)/$(1).log)), as it must"; \
  else \
    tail -n 3 $(MUTANT_BAD)/$(1).log; \
    echo "mutant tests: FAIL the $(1) copy did not stop on \"$(MUTANT_EXPECT_$(1))\" (exit $$status)"; exit 1; \
  fi

$(eval $(call marked_step,mutant-tests-fails,$(wildcard rtl/*) $(MUTANT_BENCH) $(VERIF_SIM),$(MUTANT_BAD_SEED) $(MUTANT_TIMEOUT_S)))
$(call mark,mutant-tests-fails):
	@echo "mutant tests: the partition bench on RTL copies with $(MUTANT_NAMES) changed"
	@rm -rf $(MUTANT_BAD)
	@for name in $(MUTANT_NAMES); do mkdir -p $(MUTANT_BAD)/$$name && cp rtl/*.v rtl/*.vh $(MUTANT_BAD)/$$name/ || exit 1; done

# u_down.minimum[2] stuck at 0
	sed -i 's/^\( *\)minimum       <= minimum_next;/\1minimum       <= minimum_next \& 9'"'"'h1fb;/' \
	  $(MUTANT_BAD)/down_minimum/rpo_down_pass.v
	grep -q "minimum       <= minimum_next & 9'h1fb;" $(MUTANT_BAD)/down_minimum/rpo_down_pass.v

# u_up.minimum[4] cleared whenever the register holds
	sed -i 's/^\( *\)end else if (minimum_valid) begin/\1end else if (!minimum_valid) begin\n\1    minimum[4] <= 1'"'"'b0;\n\1end else begin/' \
	  $(MUTANT_BAD)/up_minimum/rpo_up_pass.v
	grep -q "minimum\[4\] <= 1'b0;" $(MUTANT_BAD)/up_minimum/rpo_up_pass.v

# u_up.side and u_vote.vote_select load in reset as they do outside it
	sed -i 's/^\( *\)side <= {((WINDOW+2)\*10){1.b0}};/\1side <= tail_valid ? side_next : side;/' \
	  $(MUTANT_BAD)/up_side/rpo_up_pass.v
	grep -q 'side <= tail_valid ? side_next : side;' $(MUTANT_BAD)/up_side/rpo_up_pass.v
	sed -i 's/^\( *\)vote_select <= {WINDOW{1.b0}};/\1vote_select <= select_next;/' $(MUTANT_BAD)/vote_select/rpo_vote.v
	grep -q 'vote_select <= select_next;' $(MUTANT_BAD)/vote_select/rpo_vote.v

# u_down.sum_valid without its abort term
	sed -i 's/^\( *\)sum_valid     <= aligned_valid & ~abort;/\1sum_valid     <= aligned_valid;/' \
	  $(MUTANT_BAD)/down_abort/rpo_down_pass.v
	grep -q 'sum_valid     <= aligned_valid;$$' $(MUTANT_BAD)/down_abort/rpo_down_pass.v

# u_up.tail_valid stuck at 1 for every reader, in reset too
	sed -i 's/^\( *\)\/\/ Track the stages$$/\1initial force tail_valid = 1'"'"'b1;/' $(MUTANT_BAD)/up_tail/rpo_up_pass.v
	grep -q "initial force tail_valid = 1'b1;" $(MUTANT_BAD)/up_tail/rpo_up_pass.v

	@for change in down_minimum:rpo_down_pass.v up_minimum:rpo_up_pass.v up_side:rpo_up_pass.v \
	  vote_select:rpo_vote.v down_abort:rpo_down_pass.v up_tail:rpo_up_pass.v; do \
	  name=$${change%%:*}; file=$${change#*:}; \
	  if cmp -s rtl/$$file $(MUTANT_BAD)/$$name/$$file; then \
	    echo "mutant tests: FAIL the $$name copy of $$file equals the RTL"; exit 1; fi; \
	  if [ $$(diff -r rtl $(MUTANT_BAD)/$$name | grep -c '^<') -ne 1 ]; then \
	    echo "mutant tests: FAIL the $$name copy does not differ from the RTL in exactly one line"; exit 1; fi; \
	done
	@$(call mutant_fails,down_minimum)
	@$(call mutant_fails,up_minimum)
	@$(call mutant_fails,up_side)
	@$(call mutant_fails,vote_select)
	@$(call mutant_fails,down_abort)
	@$(call mutant_fails,up_tail)
	@touch $@

# the shared step's assertions on the step alone: quiet where the passes keep their phases, and
# firing where the down pass starts on the up pass's phase or an up-pass stage is dropped
STEP_DIR := $(VERIF_DIR)/step_assertions
STEP_BENCH := tests/step_assertions_tb.sv
step_run = SIM=$(SIM) CHECK_THREADS=$(VERIF_THREADS) CHECK_TIMEOUT_S=$(MUTANT_TIMEOUT_S) \
  $(MUTANT_RUN) $(STEP_DIR)/$(1) step_assertions_tb "step assertions" "+case=$(1)" rtl rtl/rpo_path_step.v rtl/rpo_clock_gate.v $(STEP_BENCH)
STEP_INPUTS := rtl/rpo_path_step.v rtl/rpo_clock_gate.v $(STEP_BENCH) $(VERIF_SIM)
$(eval $(call marked_step,step-assertions,$(STEP_INPUTS),$(MUTANT_TIMEOUT_S)))
$(call mark,step-assertions):
	@echo "step assertions: the step with both passes on their own phases"
	@$(call step_run,legal)
	@touch $@

$(eval $(call marked_step,step-assertions-fails,$(STEP_INPUTS),$(MUTANT_TIMEOUT_S)))
$(call mark,step-assertions-fails):
	@echo "step assertions: the step with colliding passes and with a dropped up-pass stage"
	@for name in collide skip; do \
	  $(call step_run,$$name) > $(STEP_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'rpo_path_step.v:[0-9]*:' $(STEP_DIR)/$$name/run.log; then \
	    echo "step assertions: the $$name case stops on the assertion at $$(grep -m1 -o 'rpo_path_step.v:[0-9]*' $(STEP_DIR)/$$name/run.log), as it must"; \
	  else \
	    tail -n 3 $(STEP_DIR)/$$name.log; echo "step assertions: FAIL the $$name case did not stop on the step's assertion (exit $$status)"; exit 1; fi; \
	done
	@touch $@
.PHONY: step-assertions step-assertions-fails

# frames whose strip-rows have no votes, or votes too few to change a cost: after such a frame 4
# of a steady road, every entry must equal the model, frame 4 must keep its prior 0x0400 and
# frames 6 to 11 must stay at 64.0 px with a confidence above 0, at each window
NOVOTE_BENCH := tests/novote_tb.sv
NOVOTE_RUN ?= tools/sim/check_bench.sh
NOVOTE_WINDOWS ?= 12 13 16
NOVOTE_VARIANTS ?= blind step level map
# the variants whose rows have votes and level totals
NOVOTE_LEVEL_VARIANTS ?= level map
# release 1.5, whose trees order the candidates from floor(W / 2) only in rows without votes
NOVOTE_RELEASE ?= 344d28e
NOVOTE_TIMEOUT_S ?= 120
NOVOTE_DIR := $(VERIF_DIR)/novote
NOVOTE_SOURCES := model/rpo_model.sv tb/rpo_tb_pkg.sv $(NOVOTE_BENCH)
NOVOTE_INPUTS := $(NOVOTE_SOURCES) $(VERIF_SIM)
NOVOTE_SETTINGS = $(NOVOTE_WINDOWS) $(NOVOTE_VARIANTS) $(NOVOTE_LEVEL_VARIANTS) $(NOVOTE_RELEASE) $(NOVOTE_TIMEOUT_S)
novote_run = SIM=$(SIM) CHECK_THREADS=$(VERIF_THREADS) CHECK_TIMEOUT_S=$(NOVOTE_TIMEOUT_S) CHECK_WINDOW=$(3) \
  $(NOVOTE_RUN) $(1) novote_tb novote "+variant=$(4)" $(2) $(patsubst rtl/%,$(2)/%,$(VERIF_RTL)) $(NOVOTE_SOURCES)

$(eval $(call marked_step,novote,$(VERIF_RTL) $(NOVOTE_INPUTS),$(NOVOTE_SETTINGS)))
$(call mark,novote):
	@echo "novote: a frame without votes or with level totals, windows $(NOVOTE_WINDOWS), variants $(NOVOTE_VARIANTS)"
	@failed=""; \
	for window in $(NOVOTE_WINDOWS); do for variant in $(NOVOTE_VARIANTS); do \
	  run=$(NOVOTE_DIR)/$${window}_$$variant; \
	  if $(call novote_run,$$run,rtl,$$window,$$variant) \
	    && grep -q "^novote: PASS window $$window, variant $$variant," $$run/run.log; then :; \
	  else failed="$$failed $$window:$$variant"; fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "novote: FAIL in runs$$failed (window:variant)"; exit 1; fi
	@touch $@

# the bench must fail on two RTL copies: one whose trees keep the lowest candidate on every tie,
# in every variant, and one with the strip-row stage of release 1.5, in the variants whose rows
# have votes and level totals
# Each must show a mismatch in frame 4, which takes candidate 0 in place of keeping its prior.
NOVOTE_BAD := $(VERIF_DIR)/novote_bad
$(eval $(call marked_step,novote-fails,$(wildcard rtl/*) $(NOVOTE_INPUTS),$(NOVOTE_SETTINGS)))
$(call mark,novote-fails):
	@echo "novote: the bench on an RTL copy whose trees keep the lowest candidate, and on release $(NOVOTE_RELEASE)'s strip-row stage"
	@rm -rf $(NOVOTE_BAD)
	@mkdir -p $(NOVOTE_BAD)/lowest/rtl $(NOVOTE_BAD)/release/rtl
	cp rtl/*.v rtl/*.vh $(NOVOTE_BAD)/lowest/rtl/
	cp rtl/*.v rtl/*.vh $(NOVOTE_BAD)/release/rtl/
	sed -i -e 's/^\( *assign total_tree\[index\*11 +: 11\] = total_padded\[\)centre_candidate(index)\*11\( +: 11\];\)$$/\1index*11\2/' \
	  -e 's/^\( *wire \[3:0\]  best_next  = \)centre_candidate({1.b0, best_place});$$/\1best_place;/' \
	  $(NOVOTE_BAD)/lowest/rtl/rpo_subbin.v
	@if [ $$(diff rtl/rpo_subbin.v $(NOVOTE_BAD)/lowest/rtl/rpo_subbin.v | grep -c '^<') -ne 2 ] \
	  || [ $$(diff -r rtl $(NOVOTE_BAD)/lowest/rtl | grep -c '^<') -ne 2 ]; then \
	  echo "novote: FAIL the sed did not change exactly the two lines of the trees' order"; exit 1; fi
	git show $(NOVOTE_RELEASE):rtl/rpo_subbin.v > $(NOVOTE_BAD)/release/rtl/rpo_subbin.v
	@if cmp -s rtl/rpo_subbin.v $(NOVOTE_BAD)/release/rtl/rpo_subbin.v \
	  || [ $$(diff -r rtl $(NOVOTE_BAD)/release/rtl | grep -c '^diff') -ne 1 ]; then \
	  echo "novote: FAIL release $(NOVOTE_RELEASE)'s rpo_subbin.v is not the one difference from the RTL"; exit 1; fi
	@for copy in lowest release; do \
	  if [ $$copy = lowest ]; then variants="$(NOVOTE_VARIANTS)"; else variants="$(NOVOTE_LEVEL_VARIANTS)"; fi; \
	  for window in $(NOVOTE_WINDOWS); do for variant in $$variants; do \
	  run=$(NOVOTE_BAD)/$$copy/$${window}_$$variant; \
	  $(call novote_run,$$run,$(NOVOTE_BAD)/$$copy/rtl,$$window,$$variant) > $$run.log 2>&1; \
	  status=$$?; \
	  expect="^novote: mismatch frame 4 strip [0-3] row [0-9]*: got"; \
	  if [ $$status -eq 1 ] && grep -q "^novote: FAIL window $$window, variant $$variant," $$run/run.log \
	    && grep -q "$$expect" $$run/run.log; then \
	    echo "novote: $$copy copy, window $$window, $$variant fails ($$(grep -m1 "$$expect" $$run/run.log | cut -d' ' -f3-)), as it must"; \
	  else \
	    tail -n 3 $$run.log; \
	    echo "novote: FAIL the $$copy copy at window $$window, $$variant gave no mismatch in frame 4 (exit $$status)"; exit 1; fi; \
	done; done; done
	@touch $@
