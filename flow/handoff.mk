# hand-off to chip integration

# This file is read after the main settings and the top's rules, whose variables it uses.

# the release: both levels as the flow builds them
HANDOFF_RELEASE ?= 1.6
HANDOFF_RUN ?=
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LAYOUT_DIR ?= $(TOP_DIR)/final
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_WORK ?= $(TOP_DIR)/handoff
TOP_VIEWS ?= $(TOP_DIR)/views
HANDOFF_CLOCKS ?= $(TOP_DIR)/flat
HANDOFF_TESTS ?= $(VERIF_DIR)
HANDOFF_STRIP_SIGNOFF ?= $(BUILD)/signoff/$(STRIP)
HANDOFF_TOP_RECORD := $(HANDOFF_TOP_SIGNOFF)/report.json
HANDOFF_STRIP_RECORD := $(HANDOFF_STRIP_SIGNOFF)/report.json
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typ := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C
HANDOFF_STRIP_SUPPLY := TopMetal1
HANDOFF_STRIP_BLOCKED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
HANDOFF_TOP_SUPPLY := TopMetal2
HANDOFF_TOP_BLOCKED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
HANDOFF_SLACK_TOLERANCE ?= 0.02
handoff_commit = $$(git rev-parse --short HEAD 2>/dev/null || echo none)$$(test -z "$$(git status --porcelain 2>/dev/null)" || echo +local)

.PHONY: handoff handoff-check handoff-fails handoff-ports handoff-ports-fails top-views

# top constraints without the drivers, for the timing views
# A view must not carry the drivers' delays, because the next level adds its own.
$(TOP_VIEWS)/$(TOP).views.sdc: $(call stamped,$(TOP_SDC))
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: FAIL $@ still sets a driving cell"; exit 1; fi

# the layout that sign-off passed
# Rules here wait on the stamps of the sign-off records and never on the layouts' own rules,
# because a changed input upstream of a signed-off layout would start its stages again. The top's
# DEF must be one that its sign-off read, so a layout folder that moved on after sign-off is refused.
# The signed file names the DEF's SHA-256, so that the views follow the layout and not only the record.
$(TOP_VIEWS)/$(TOP).signed: $(call stamped,$(HANDOFF_TOP_RECORD) scripts/handoff.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py signed $(HANDOFF_TOP_RECORD) $(HANDOFF_LAYOUT_DIR)/$(TOP).def > $@ || { cat $@; rm -f $@; exit 1; }

# abstract and timing views of the routed top, one session per corner
TOP_VIEW_FILES := $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib)
TOP_VIEW_INPUTS := $(call stamped,$(TOP_VIEWS)/$(TOP).signed flow/top/views.tcl $(TOP_FLOW) $(TOP_VIEWS)/$(TOP).views.sdc)
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEW_INPUTS)
	@echo "views: $(TOP) abstract"
	FLOW_IN=$(HANDOFF_LAYOUT_DIR)/$(TOP).odb FLOW_OUT=$(@D) FLOW_CORNER=abstract $(TOP_LIBS) \
	$(call pnr_run,flow/top/views.tcl,$(@D)/abstract.log)

# $(call top_view,CORNER)
define top_view
$(TOP_VIEWS)/$(TOP)_$(1).lib: $(TOP_VIEW_INPUTS) $(call stamped,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef_$(1)).spef)
	@echo "views: $(TOP) $(1)"
	FLOW_IN=$(HANDOFF_LAYOUT_DIR)/$(TOP).odb FLOW_OUT=$$(@D) FLOW_SDC=$(TOP_VIEWS)/$(TOP).views.sdc FLOW_CORNER=$(1) \
	FLOW_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef_$(1)).spef $(TOP_LIBS) \
	$$(call pnr_run,flow/top/views.tcl,$$(@D)/$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner))))
top-views: $(TOP_VIEW_FILES)

# standalone constraints of the top, one for each mode and corner
# The project's constraints count the port delays from the mean clock arrival at the
# registers, so each corner has numbers of its own.
# $(call handoff_sdc,FOLDER,SIGNOFF,WORK,MODE,CORNER)
define handoff_sdc
$(1)/$(TOP).$(4).$(5).sdc: $(call stamped,constraints/$(TOP).$(4).sdc scripts/handoff_sdc.tcl scripts/port_numbers.tcl scripts/handoff.py \
  flow/common/session.tcl $(2)/report.json $(2)/layout/final.odb $(2)/parasitics/$(handoff_spef_$(5)).spef)
	@mkdir -p $$(@D) $(3)
	@echo "handoff: $(TOP) $(4) constraints at $(5) from $(2)"
	FLOW_SDC=constraints/$(TOP).$(4).sdc HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) HANDOFF_SDC=$$@ HANDOFF_RAW=$(3)/$(TOP).$(4).$(5).raw.sdc \
	HANDOFF_ODB=$(2)/layout/final.odb HANDOFF_SPEF=$(2)/parasitics/$(handoff_spef_$(5)).spef \
	$(TOP_LIBS) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/handoff_sdc.tcl \
	  > $(3)/sdc_$(4)_$(5).log 2>&1 || { tail -20 $(3)/sdc_$(4)_$(5).log; exit 1; }
	$(PYTHON) scripts/handoff.py sdc $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(HANDOFF),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_WORK),$(mode),$(corner)))))
$(HANDOFF_WORK)/$(TOP).%.raw.sdc: $(HANDOFF)/$(TOP).%.sdc ;

# partition budgets, from the top's settings and the partition's constraints
$(HANDOFF)/$(STRIP).budgets.tcl: $(call stamped,scripts/strip_budgets.tcl flow/top/settings.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(STRIP).$(mode).sdc))
	@mkdir -p $(@D)
	tclsh scripts/strip_budgets.tcl $@ $(SYNTH_SDC_DIRS)/sdc.tcl $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/$(STRIP).$(mode).sdc)

# flat clock table of the hand-off's layout, again whenever either level's sign-off run changes
# The table's own mark is taken away, so that it runs whenever this rule does.
$(HANDOFF_CLOCKS)/clock_slow.rpt $(HANDOFF_CLOCKS)/clock_fast.rpt &: $(call stamped,scripts/clock_table.tcl scripts/flat_design.tcl \
  $(foreach level,$(HANDOFF_TOP_SIGNOFF) $(TOP_FLAT_STRIP),$(level)/layout/final.v $(foreach corner,slow fast,$(level)/parasitics/$(flat_corner_$(corner)).spef)))
	rm -f $(call mark,top-clock-table)
	$(MAKE) --no-print-directory top-clock-table TOP_FLAT_TOP=$(HANDOFF_TOP_SIGNOFF) TOP_FLAT_DIR=$(HANDOFF_CLOCKS)

# scan chains of the hand-off's netlist as the shift test traced them, looked at again whenever
# either level's sign-off run changes
# The top's report names each partition chain, whose registers are in the partition's report. The
# shift test runs again only when its own mark is out of date or a report is missing, because the
# records' stamps are first taken here, after the test of the same netlists in the same run.
HANDOFF_CHAINS := $(HANDOFF_TESTS)/scan_top/chains.rpt
HANDOFF_STRIP_CHAINS := $(HANDOFF_TESTS)/scan_top/partition_chains.rpt
$(HANDOFF_CHAINS) $(HANDOFF_STRIP_CHAINS) &: $(call stamped,$(HANDOFF_TOP_RECORD) $(HANDOFF_STRIP_RECORD) tests/scan_shift.py)
	@test -f $(HANDOFF_CHAINS) && test -f $(HANDOFF_STRIP_CHAINS) || rm -f $(call mark,scan-shift-top)
	$(MAKE) --no-print-directory -o $(HANDOFF_LAYOUT_DIR)/$(TOP).v -o $(SCAN_STRIP_NETLIST) scan-shift-top \
	  SCAN_TOP_NETLIST=$(HANDOFF_LAYOUT_DIR)/$(TOP).v VERIF_DIR=$(HANDOFF_TESTS)
	@touch $(HANDOFF_CHAINS) $(HANDOFF_STRIP_CHAINS)

# the hand-off's files, each with its level, kind, corner, mode, the step that made it and
# the sign-off run that it must match ("input" for a file that sign-off read, "run" for one it wrote,
# "from" for one made from a file that sign-off read)
# A file with a record to wait on is copied again when that record changes.
# $(call handoff_file,NAME,SOURCE,LEVEL,KIND,CORNER,MODE,STEP,SIGNOFF[,RECORD])
HANDOFF_ENTRIES :=
HANDOFF_FILES :=
define handoff_copy
$(HANDOFF)/$(1): $(call stamped,$(3))
	@mkdir -p $$(@D)
	cp $(2) $$@
endef
handoff_file = $(if $(filter -,$(2)),,$(eval $(call handoff_copy,$(1),$(2),$(or $(9),$(2)))))$(eval HANDOFF_FILES += $(HANDOFF)/$(1))$(eval \
  HANDOFF_ENTRIES += $(1)|$(2)|$(3)|$(4)|$(5)|$(6)|$(7)|$(8))

# layouts, netlists and parasitics of both levels
# The netlists are sign-off's exports, without fill and with the names that the parasitics use.
handoff_layout = $(if $(filter $(TOP),$(1)),$(HANDOFF_LAYOUT_DIR),$(STRIP_DIR)/final)/$(1).gds
handoff_signoff = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_STRIP_SIGNOFF))
HANDOFF_TOP_LAYOUT = $(notdir $(HANDOFF_LAYOUT_DIR))
handoff_step = $(if $(filter $(TOP),$(1)),$(1)-$(HANDOFF_TOP_LAYOUT),$(1))
$(foreach level,$(STRIP) $(TOP),\
  $(call handoff_file,$(level).gds,$(call handoff_layout,$(level)),$(level),gds,all,all,$(call handoff_step,$(level))-gds,input:$(call handoff_signoff,$(level))/report.json,$(call handoff_signoff,$(level))/report.json)\
  $(call handoff_file,$(level).v,$(call handoff_signoff,$(level))/layout/final.v,$(level),netlist,all,all,$(call handoff_step,$(level))-signoff,run:$(call handoff_signoff,$(level))/report.json)\
  $(call handoff_file,$(level).pg.v,$(call handoff_signoff,$(level))/layout/final.pg.v,$(level),netlist_supplies,all,all,$(call handoff_step,$(level))-signoff,run:$(call handoff_signoff,$(level))/report.json)\
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_file,$(level)_$(handoff_spef_$(corner)).spef,$(call handoff_signoff,$(level))/parasitics/$(handoff_spef_$(corner)).spef,$(level),spef,$(corner),all,$(call handoff_step,$(level))-signoff,run:$(call handoff_signoff,$(level))/report.json)))

# abstract and timing views
# The partition's views are the ones that the top was signed off with.
$(call handoff_file,$(STRIP).lef,$(STRIP_DIR)/views/$(STRIP).lef,$(STRIP),lef,all,all,strip-views,input:$(HANDOFF_TOP_RECORD),$(HANDOFF_TOP_RECORD))
$(call handoff_file,$(TOP).lef,$(TOP_VIEWS)/$(TOP).lef,$(TOP),lef,all,all,top-views-$(HANDOFF_TOP_LAYOUT),-)
$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_file,$(STRIP)_$(corner).lib,$(STRIP_DIR)/views/$(STRIP)_$(corner).lib,$(STRIP),liberty,$(corner),func,strip-views,input:$(HANDOFF_TOP_RECORD),$(HANDOFF_TOP_RECORD))\
  $(call handoff_file,$(TOP)_$(corner).lib,$(TOP_VIEWS)/$(TOP)_$(corner).lib,$(TOP),liberty,$(corner),func,top-views-$(HANDOFF_TOP_LAYOUT),-))

# constraints, budgets and clock table
# The budget views are the ones that the top was laid out with.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call handoff_file,$(TOP).$(mode).$(corner).sdc,-,$(TOP),sdc,$(corner),$(mode),handoff,-)))
$(call handoff_file,$(STRIP).budgets.tcl,-,$(STRIP),budgets,all,all,handoff,-)
$(foreach kind,ideal built,$(foreach corner,slow fast,\
  $(call handoff_file,budget/$(kind)/$(STRIP)_$(corner).lib,$(TOP_BUDGET)/$(kind)/$(STRIP)_$(corner).lib,$(STRIP),budget_view_$(kind),$(corner),func,top-budget-views,-,$(HANDOFF_TOP_RECORD))))
$(foreach corner,slow fast,\
  $(call handoff_file,clock_$(corner).rpt,$(HANDOFF_CLOCKS)/clock_$(corner).rpt,$(TOP),clock_table,$(corner),func,top-clock-table-$(HANDOFF_TOP_LAYOUT),-))
$(call handoff_file,$(TOP).chains.rpt,$(HANDOFF_CHAINS),$(TOP),scan_chains,all,shift,scan-shift-top,-)
$(call handoff_file,$(STRIP).chains.rpt,$(HANDOFF_STRIP_CHAINS),$(STRIP),scan_chains,all,shift,scan-shift-top,-)

# spare cells of each level, listed from the DEF that its sign-off read
# The list names the DEF's SHA-256, which the manifest holds to the sign-off record ("from").
# $(call handoff_spares,LEVEL,DEF,RECORD)
define handoff_spares
$(HANDOFF)/$(1).spares.txt: $(call stamped,$(3) scripts/spare_list.py scripts/handoff.py flow/common/spare_cells.tcl)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff.py signed $(3) $(2)
	$(PYTHON) scripts/spare_list.py $(2) $$@ --spares flow/common/spare_cells.tcl
endef
$(eval $(call handoff_spares,$(STRIP),$(STRIP_DIR)/final/$(STRIP).def,$(HANDOFF_STRIP_RECORD)))
$(eval $(call handoff_spares,$(TOP),$(HANDOFF_LAYOUT_DIR)/$(TOP).def,$(HANDOFF_TOP_RECORD)))
$(foreach level,$(STRIP) $(TOP),\
  $(call handoff_file,$(level).spares.txt,-,$(level),spare_cells,all,all,$(call handoff_step,$(level))-spares,from:$(call handoff_signoff,$(level))/report.json))

# name the release and its run, rewritten only when either changes
# The manifest is written again for a new run, although none of its files changed.
$(HANDOFF_WORK)/release.txt: FORCE
	@mkdir -p $(@D)
	@if [ -n "$(HANDOFF_RUN)" ]; then line="$(HANDOFF_RELEASE) $(HANDOFF_RUN)"; \
	elif [ -f $@ ] && [ "$$(cut -d' ' -f1 $@)" = "$(HANDOFF_RELEASE)" ]; then line="$$(cat $@)"; \
	else echo "handoff: FAIL give the run that release $(HANDOFF_RELEASE) belongs to, HANDOFF_RUN=name"; exit 1; fi; \
	echo "$$line" | cmp -s - $@ || echo "$$line" > $@

# list, check and record the hand-off
handoff_entries = mkdir -p $(HANDOFF_WORK) && printf '%s\n' $(foreach entry,$(HANDOFF_ENTRIES),'$(entry)') | tr '|' ' ' > $(1)
$(HANDOFF)/manifest.csv: $(call stamped,$(HANDOFF_WORK)/release.txt $(HANDOFF_FILES) scripts/handoff.py)
	@$(call handoff_entries,$(HANDOFF_WORK)/entries.txt)
	@for corner in slow fast; do \
	  test "$$(grep -c '^clock_table .* PASS$$' $(HANDOFF)/clock_$$corner.rpt)" = 2 || \
	  { echo "handoff: FAIL the clock table at $$corner does not meet both its limits"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff.py views $(HANDOFF)/$(STRIP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(STRIP)_$(corner).lib) \
	  --supply-layer $(HANDOFF_STRIP_SUPPLY) --blocked $(HANDOFF_STRIP_BLOCKED)
	$(PYTHON) scripts/handoff.py views $(HANDOFF)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
	  --supply-layer $(HANDOFF_TOP_SUPPLY) --blocked $(HANDOFF_TOP_BLOCKED)
	read release run < $(HANDOFF_WORK)/release.txt; \
	$(PYTHON) scripts/handoff.py write $(HANDOFF) $(HANDOFF_WORK)/entries.txt --commit "$(handoff_commit)" \
	  --release "$$release" --run "$$run"

handoff: $(HANDOFF)/manifest.csv
	@$(call handoff_entries,$(HANDOFF_WORK)/entries.txt)
	read release run < $(HANDOFF_WORK)/release.txt; \
	$(PYTHON) scripts/handoff.py check $(HANDOFF) $(HANDOFF_WORK)/entries.txt --release "$$release" --run "$$run"

# time the top with the hand-off's constraints, first on the signed-off layout in both modes,
# where every port must give sign-off's slack, then through its abstract and timing views as an
# integrator would, where the block's worst boundary slack must agree
# The timing views are written in func, so the shift constraints are held to the layout only.
HANDOFF_LAYOUT_TOLERANCE ?= 0.001
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),layout:func:$(corner) layout:shift:$(corner) abstract:func:$(corner))
# $(call handoff_check_run,FOLDER,VIEW,MODE,CORNER,REPORT[,TOLERANCE,SIGNOFF])
handoff_check_run = HANDOFF_DIR=$(1) HANDOFF_VIEW=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
  HANDOFF_TOLERANCE=$(or $(6),$(if $(filter layout,$(2)),$(HANDOFF_LAYOUT_TOLERANCE),$(HANDOFF_SLACK_TOLERANCE))) \
  HANDOFF_SIGNOFF_SLACKS=$(or $(7),$(HANDOFF_TOP_SIGNOFF))/timing/$(3)/$(handoff_spef_$(4))/sta.tsv \
  HANDOFF_ODB=$(or $(7),$(HANDOFF_TOP_SIGNOFF))/layout/final.odb \
  HANDOFF_SPEF=$(or $(7),$(HANDOFF_TOP_SIGNOFF))/parasitics/$(handoff_spef_$(4)).spef \
  HANDOFF_CELL_LIB=$(CELL_LIB)_$(handoff_spef_$(4)).lib HANDOFF_REPORT=$(5).rpt HANDOFF_WORK=$(dir $(5)) $(TOP_LIBS) \
  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/handoff_check.tcl > $(5).log 2>&1
# $(call handoff_check_step,VIEW,MODE,CORNER)
handoff_check_step = echo "handoff check: $(2) at $(3) on the $(1)"; \
  $(call handoff_check_run,$(HANDOFF),$(1),$(2),$(3),$(HANDOFF_WORK)/check_$(1)_$(2)_$(3)) || failed=1; \
  grep -h '^check' $(HANDOFF_WORK)/check_$(1)_$(2)_$(3).log || { tail -20 $(HANDOFF_WORK)/check_$(1)_$(2)_$(3).log; failed=1; };
# what the hand-off's timing checks read beside the hand-off
HANDOFF_CHECK_INPUTS := $(HANDOFF)/manifest.csv scripts/handoff_check.tcl scripts/flat_design.tcl flow/common/session.tcl \
  $(HANDOFF_TOP_RECORD) $(HANDOFF_TOP_SIGNOFF)/layout/final.odb $(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_TOP_SIGNOFF)/parasitics/$(handoff_spef_$(corner)).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_SIGNOFF)/timing/$(mode)/$(handoff_spef_$(corner))/sta.tsv)) flow/handoff.mk
$(eval $(call marked_step,handoff-check,$(HANDOFF_CHECK_INPUTS),$(HANDOFF_WORK) $(HANDOFF_LAYOUT_TOLERANCE) $(HANDOFF_SLACK_TOLERANCE)))
$(call mark,handoff-check):
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; \
	$(foreach run,$(HANDOFF_CHECKS),$(call handoff_check_step,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))))) \
	exit $$failed
	@touch $@

# every port through the abstract and timing views within 20 ps of sign-off at every corner
HANDOFF_PORT_TOLERANCE ?= 0.02
HANDOFF_PORTS := $(HANDOFF_WORK)/ports
# $(call handoff_ports_step,FOLDER,SIGNOFF,CORNER,REPORT)
handoff_ports_step = echo "handoff ports: every port at $(3) through the views in $(1)"; \
  HANDOFF_PER_PORT=1 $(call handoff_check_run,$(1),abstract,func,$(3),$(4),$(HANDOFF_PORT_TOLERANCE),$(2)); \
  status=$$?; grep -h '^check' $(4).log || { tail -20 $(4).log; status=2; };
$(eval $(call marked_step,handoff-ports,$(HANDOFF_CHECK_INPUTS),$(HANDOFF_PORTS) $(HANDOFF_PORT_TOLERANCE)))
$(call mark,handoff-ports):
	@mkdir -p $(HANDOFF_PORTS)
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_ports_step,$(HANDOFF),$(HANDOFF_TOP_SIGNOFF),$(corner),$(HANDOFF_PORTS)/func_$(corner)) \
	  [ $$status -eq 0 ] || failed=1;) \
	exit $$failed
	@touch $@

# the per-port check must fail where sign-off's slacks of one input port are 50 ps away from what
# the views give
# The case's sign-off folder shares the layout and parasitics and has a changed copy of the slacks.
HANDOFF_PORTS_CASE := $(HANDOFF_WORK)/ports_case
HANDOFF_PORTS_CASE_SIGNOFF := $(HANDOFF_PORTS_CASE)/signoff
HANDOFF_PORTS_CASE_SHIFT ?= 0.05
$(eval $(call marked_step,handoff-ports-fails,$(HANDOFF_CHECK_INPUTS),$(HANDOFF_PORTS_CASE) $(HANDOFF_PORT_TOLERANCE) $(HANDOFF_PORTS_CASE_SHIFT)))
$(call mark,handoff-ports-fails):
	@rm -rf $(HANDOFF_PORTS_CASE) && mkdir -p $(HANDOFF_PORTS_CASE_SIGNOFF)
	ln -s $(abspath $(HANDOFF_TOP_SIGNOFF))/layout $(abspath $(HANDOFF_TOP_SIGNOFF))/parasitics $(HANDOFF_PORTS_CASE_SIGNOFF)/
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  mkdir -p $(HANDOFF_PORTS_CASE_SIGNOFF)/timing/func/$(handoff_spef_$(corner)); \
	  slacks=$(HANDOFF_TOP_SIGNOFF)/timing/func/$(handoff_spef_$(corner))/sta.tsv; \
	  port=$$(awk -F'\t' '$$1 == "slack" && $$3 == "setup" && $$7 != "" && $$7 !~ /\// {print $$7; exit}' $$slacks); \
	  if [ -z "$$port" ]; then echo "handoff ports case: FAIL no input port's setup slack in $$slacks"; exit 1; fi; \
	  echo "handoff ports case: every setup slack of port $$port moved by $(HANDOFF_PORTS_CASE_SHIFT) ns at $(corner)"; \
	  awk -F'\t' -v OFS='\t' -v shift=$(HANDOFF_PORTS_CASE_SHIFT) -v port="$$port" \
	    '$$1 == "slack" && $$3 == "setup" && $$7 == port {$$5 = sprintf("%.6f", $$5 + shift)} {print}' \
	    $$slacks > $(HANDOFF_PORTS_CASE_SIGNOFF)/timing/func/$(handoff_spef_$(corner))/sta.tsv; \
	  if cmp -s $$slacks $(HANDOFF_PORTS_CASE_SIGNOFF)/timing/func/$(handoff_spef_$(corner))/sta.tsv; then \
	    echo "handoff ports case: FAIL no port slack was changed at $(corner)"; exit 1; fi;)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_ports_step,$(HANDOFF),$(HANDOFF_PORTS_CASE_SIGNOFF),$(corner),$(HANDOFF_PORTS_CASE)/func_$(corner)) \
	  if [ $$status -eq 1 ] && grep -q ' port .* beyond $(HANDOFF_PORT_TOLERANCE)' $(HANDOFF_PORTS_CASE)/func_$(corner).log \
	    && grep -q 'beyond [0-9.]* per port, .* FAIL$$' $(HANDOFF_PORTS_CASE)/func_$(corner).log; then \
	    echo "handoff ports case: the check fails at $(corner) on the changed port, as it must"; \
	  else echo "handoff ports case: FAIL the check at $(corner) ended with exit $$status without a port beyond"; exit 1; fi;) true
	@touch $@

# each check must refuse a bad input: the project's own SDC, which sources the sign-off
# procedures, a hand-off SDC with a source line, a hand-off without one of its files, a
# manifest that names no run, a top DEF changed after sign-off, a partition LEF that is not
# the one the top was signed off with, partition constraints whose output budget differs
# from the top's settings, and constraints whose port delays count the budgets from the
# clock port instead of from the mean clock arrival
# The case folders hold hard links to the hand-off, so nothing in them is written in place.
HANDOFF_CASE := $(HANDOFF_WORK)/case
$(eval $(call marked_step,handoff-fails,$(HANDOFF_CHECK_INPUTS) scripts/handoff.py scripts/strip_budgets.tcl \
  $(HANDOFF_LAYOUT_DIR)/$(TOP).def $(HANDOFF_WORK)/$(TOP).func.slow.raw.sdc constraints/$(TOP).func.sdc \
  constraints/$(STRIP).func.sdc,$(HANDOFF_CASE) $(HANDOFF_RELEASE)))
$(call mark,handoff-fails):
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@echo "handoff case: eight bad inputs to the hand-off checks"
	cp constraints/$(TOP).func.sdc $(HANDOFF_CASE)/project.sdc
	{ echo "source $(SYNTH_SDC_DIRS)/sdc.tcl"; cat $(HANDOFF)/$(TOP).func.slow.sdc; } > $(HANDOFF_CASE)/sourcing.sdc
	cp -al $(HANDOFF) $(HANDOFF_CASE)/short
	rm $(HANDOFF_CASE)/short/$(TOP)_typ.lib
	cp -al $(HANDOFF) $(HANDOFF_CASE)/unnamed
	rm $(HANDOFF_CASE)/unnamed/manifest.csv
	awk -F, -v OFS=, 'NR == 1 {for (i = 1; i <= NF; i++) if ($$i == "release_run") column = i} NR > 1 {$$column = ""} {print}' \
	  $(HANDOFF)/manifest.csv > $(HANDOFF_CASE)/unnamed/manifest.csv
	{ cat $(HANDOFF_LAYOUT_DIR)/$(TOP).def; echo "# changed"; } > $(HANDOFF_CASE)/moved.def
	cp -al $(HANDOFF) $(HANDOFF_CASE)/stale
	rm $(HANDOFF_CASE)/stale/manifest.csv $(HANDOFF_CASE)/stale/$(STRIP).lef
	{ cat $(HANDOFF)/$(STRIP).lef; echo "# changed"; } > $(HANDOFF_CASE)/stale/$(STRIP).lef
	cp -al $(HANDOFF) $(HANDOFF_CASE)/port
	rm $(HANDOFF_CASE)/port/$(TOP).func.slow.sdc
	sed -E 's/-reference_pin \[get_pins \{[^}]*\}\] //' $(HANDOFF_WORK)/$(TOP).func.slow.raw.sdc > $(HANDOFF_CASE)/port/$(TOP).func.slow.sdc
	sed '/vsum_/s/-max 3.7/-max 3.9/' constraints/$(STRIP).func.sdc > $(HANDOFF_CASE)/budget.sdc
	@$(call handoff_entries,$(HANDOFF_CASE)/entries.txt)
	sed '/^$(STRIP).lef /s| [^ ]* | $(HANDOFF_CASE)/stale/$(STRIP).lef |' $(HANDOFF_CASE)/entries.txt > $(HANDOFF_CASE)/stale.txt
	@for case in project:"calls the sign-off" sourcing:"reads another file" short:"listed but missing" \
	  unnamed:"names no run" moved:"not a file that sign-off read" stale:"not the file that sign-off passed" budget:"differ between" port:"beyond 0.001.* FAIL"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  case $$name in \
	    project|sourcing) $(PYTHON) scripts/handoff.py sdc $(HANDOFF_CASE)/$$name.sdc ;; \
	    short|unnamed) $(PYTHON) scripts/handoff.py check $(HANDOFF_CASE)/$$name $(HANDOFF_CASE)/entries.txt ;; \
	    moved) $(PYTHON) scripts/handoff.py signed $(HANDOFF_TOP_RECORD) $(HANDOFF_CASE)/moved.def ;; \
	    stale) $(PYTHON) scripts/handoff.py write $(HANDOFF_CASE)/stale $(HANDOFF_CASE)/stale.txt \
	      --commit case --release $(HANDOFF_RELEASE) --run case ;; \
	    budget) tclsh scripts/strip_budgets.tcl $(HANDOFF_CASE)/budgets.tcl $(SYNTH_SDC_DIRS)/sdc.tcl func=$(HANDOFF_CASE)/budget.sdc ;; \
	    port) ( $(call handoff_check_run,$(HANDOFF_CASE)/port,layout,func,slow,$(HANDOFF_CASE)/port_check); \
	      status=$$?; cat $(HANDOFF_CASE)/port_check.log; exit $$status ) ;; \
	  esac > $(HANDOFF_CASE)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expect" $(HANDOFF_CASE)/$$name.log; then \
	    echo "handoff case: the $$name input is refused, as it must be"; grep -h "$$expect" $(HANDOFF_CASE)/$$name.log | head -2; \
	  else \
	    echo "handoff case: FAIL the $$name input ended with exit $$status"; cat $(HANDOFF_CASE)/$$name.log; exit 1; fi; \
	done
	@touch $@


# port paths with switching neighbours in functional mode, against the hand-off's constraints of
# each corner, whose port delays count from the clock edge at the clk port as an integrator's do
XTALK_PORTS := $(XTALK_OUT)/ports
top-crosstalk-ports: $(call stamped,$(XTALK_WINDOW_INPUTS) tools/crosstalk_ports.tcl $(HANDOFF)/$(TOP).func.slow.sdc \
  $(HANDOFF)/$(TOP).func.fast.sdc)
	@mkdir -p $(XTALK_PORTS)
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then checks="$(xtalk_checks_slow)"; else checks="$(xtalk_checks_fast)"; fi; \
	  echo "crosstalk ports: func at $$corner against $(HANDOFF)/$(TOP).func.$$corner.sdc"; \
	  $(call xtalk_env,func,$$corner,$(HANDOFF)/$(TOP).func.$$corner.sdc,$(XTALK_OUT)) XTALK_CHECKS="$$checks" \
	    XTALK_CLOCK_PORT=clk XTALK_REPORT=$(XTALK_PORTS)/ports_$$corner.rpt \
	    $(call xtalk_ports_run,$(XTALK_PORTS)/ports_$$corner.log) || exit 1; \
	  grep -h '^group\|^untimed' $(XTALK_PORTS)/ports_$$corner.rpt; \
	done

# the case: constraints without port delays, on which the port table must stop
top-crosstalk-ports-fails: $(call stamped,$(XTALK_WINDOW_INPUTS) tools/crosstalk_ports.tcl tests/cases/crosstalk_ports_bare.sdc)
	@mkdir -p $(XTALK_PORTS)/case
	@$(call xtalk_env,func,fast,tests/cases/crosstalk_ports_bare.sdc,$(XTALK_OUT)) XTALK_CHECKS=hold \
	  XTALK_CLOCK_PORT=clk XTALK_REPORT=$(XTALK_PORTS)/case/ports_fast.rpt \
	  $(call xtalk_ports_try,$(XTALK_PORTS)/case/ports_fast.log); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'no port path is timed' $(XTALK_PORTS)/case/ports_fast.log; then \
	  echo "crosstalk ports case: constraints without port delays stop the table, as they must"; \
	else echo "crosstalk ports case: FAIL the table ended with exit $$status on constraints without port delays"; exit 1; fi
