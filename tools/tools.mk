# tool commands

# synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_KEEP_CELLS ?= sg13g2_slgcp_1

# place and route
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_HOOKS ?= tools/pnr_hooks.tcl

# simulation and equivalence
SIM ?= poppy
EQUIV ?= eqcheck
EQUIV_BUDGET_S ?= 1800
EQUIV_THREADS ?= 4

# open tools
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# run the synthesis script: $(call synth_run,LOG)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# run one layout script: $(call pnr_run,SCRIPT,LOG)
pnr_run = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# draw pictures: $(call picture_run,SCRIPT,LOG)
picture_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# stream a layout to GDS: $(call gds_run,SCRIPT,LOG)
gds_run = $(KLAYOUT) -zz -r $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# prove a netlist against the RTL: $(call equiv_run,TOP,NETLIST,STAGES,WORKDIR,LOG)
equiv_try = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS) \
  tools/eqcheck/prove.sh $(1) $(2) $(3) $(4) > $(5) 2>&1
equiv_run = $(equiv_try) || { tail -40 $(5); exit 1; }

# timing with switching neighbours, and extraction with couplings by pairs
# $(call xtalk_run,LOG), $(call xtalk_extract_run,LOG), $(call xtalk_paths_run,LOG) and $(call xtalk_ports_run,LOG)
XTALK_SCRIPT ?= tools/crosstalk.tcl
XTALK_EXTRACT_SCRIPT ?= tools/coupling_extract.tcl
xtalk_run = $(PNR) -exit -no_init $(XTALK_SCRIPT) > $(1) 2>&1
xtalk_extract_run = $(PNR) -exit -no_init $(XTALK_EXTRACT_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
xtalk_paths_run = $(PNR) -exit -no_init tools/crosstalk_paths.tcl > $(1) 2>&1 || { tail -40 $(1); exit 1; }
xtalk_ports_try = $(PNR) -exit -no_init tools/crosstalk_ports.tcl > $(1) 2>&1
xtalk_ports_run = $(xtalk_ports_try) || { tail -40 $(1); exit 1; }

# ends that switching neighbours take below the aim, on a routed layout
WINDOW_ENDS_SCRIPT ?= tools/window_ends.tcl
window_ends_run = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init $(WINDOW_ENDS_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
