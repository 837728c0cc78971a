# density of the partition and the load of the fill

# This file is read after the main settings and the top's rules, whose variables it uses.
# The top's sign-off judges the kit's density rules on the merged GDS. The partition's does not,
# because its GDS holds no TopMetal2, so this step gives every rule its figure on the partition's
# GDS, fails on a metal rule that the partition's own fill must meet and lists the front-end
# rules, which the top's Activ fill meets on the merged GDS.
DENSITY_DIR := $(BUILD)/density
DENSITY_THREADS ?= 4
# $(call density_run,GDS,TOP,FOLDER[,OPTIONS])
density_run = $(PYTHON) scripts/density_report.py $(1) $(2) $(3) $(3)/density.rpt --threads $(DENSITY_THREADS) $(4) \
  > $(3).log 2>&1

.PHONY: strip-density strip-density-fails

$(eval $(call marked_step,strip-density,$(STRIP_DIR)/final/$(STRIP).gds scripts/density_report.py))
$(call mark,strip-density):
	@mkdir -p $(DENSITY_DIR)
	@echo "density: $(STRIP)"
	@$(call density_run,$(STRIP_DIR)/final/$(STRIP).gds,$(STRIP),$(DENSITY_DIR)/$(STRIP),--not-owned TopMetal2); \
	status=$$?; grep -h '^density: \(rule\|FAIL\|front\|every\)' $(DENSITY_DIR)/$(STRIP).log \
	  || { tail -5 $(DENSITY_DIR)/$(STRIP).log; status=1; }; \
	exit $$status
	@touch $@

# the report must fail on thin Metal3 and list thin Activ without failing
DENSITY_CASE := $(DENSITY_DIR)/case
$(eval $(call marked_step,strip-density-fails,scripts/density_report.py tests/cases/density_sparse.py flow/density.mk))
$(call mark,strip-density-fails):
	@rm -rf $(DENSITY_CASE); mkdir -p $(DENSITY_CASE)
	@echo "density case: layouts with thin Metal3 and thin Activ"
	$(PYTHON) tests/cases/density_sparse.py $(DENSITY_CASE)
	@$(call density_run,$(DENSITY_CASE)/thin_metal3.gds,density_case,$(DENSITY_CASE)/thin_metal3); \
	status=$$?; grep -h '^density: \(rule M3\|FAIL\)' $(DENSITY_CASE)/thin_metal3.log; \
	if [ $$status -eq 1 ] && grep -q '^rule M3\.j .* FAIL$$' $(DENSITY_CASE)/thin_metal3/density.rpt; then \
	  echo "density case: thin Metal3 fails M3.j, as it must"; \
	else echo "density case: FAIL thin Metal3 ended with exit $$status without failing M3.j"; exit 1; fi
	@$(call density_run,$(DENSITY_CASE)/thin_activ.gds,density_case,$(DENSITY_CASE)/thin_activ); \
	status=$$?; grep -h '^density: \(rule AFil.g \|FAIL\|front\)' $(DENSITY_CASE)/thin_activ.log; \
	if [ $$status -eq 0 ] && grep -q '^rule AFil\.g .* LISTED$$' $(DENSITY_CASE)/thin_activ/density.rpt; then \
	  echo "density case: thin Activ is listed and passes, as it must"; \
	else echo "density case: FAIL thin Activ ended with exit $$status without listing AFil.g"; exit 1; fi
	@touch $@

# load of the fill, bounded with every fill shape joined to VSS
# The extraction reads no fill, so the filled layouts' parasitics equal the unfilled ones'.
# This step writes copies of both final layouts with the fill on VSS, extracts them as sign-off
# does and times them flat into $(TOP_DIR)/flat_ground. The copies are never streamed or signed off.
FILL_GROUND_SIGNOFF := $(BUILD)/signoff
# $(call fill_ground_run,DEF,OUT,MACRO_LEFS,LOG)
fill_ground_run = FLOW_DEF=$(1) FLOW_OUT=$(2) FLOW_MACRO_LEFS="$(3)" \
  $(OPENROAD) -no_init -no_splash -exit scripts/fill_ground.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
.PHONY: fill-load
fill-load: $(STRIP_DIR)/final/$(STRIP).def $(TOP_DIR)/final/$(TOP).def scripts/fill_ground.tcl
	@mkdir -p $(STRIP_DIR)/ground $(TOP_DIR)/ground
	@echo "fill load: fill joined to VSS in copies of both layouts"
	$(call fill_ground_run,$(STRIP_DIR)/final/$(STRIP).def,$(STRIP_DIR)/ground/$(STRIP).def,$(FLOW_MACRO_LEFS),$(STRIP_DIR)/ground/ground.log)
	$(call fill_ground_run,$(TOP_DIR)/final/$(TOP).def,$(TOP_DIR)/ground/$(TOP).def,$(TOP_MACRO_LEFS),$(TOP_DIR)/ground/ground.log)
	@grep -h '^fill ground' $(STRIP_DIR)/ground/ground.log $(TOP_DIR)/ground/ground.log
	sed 's#^def = "$(STRIP_DIR)/final/$(STRIP).def"#def = "$(STRIP_DIR)/ground/$(STRIP).def"#' signoff/$(STRIP).toml \
	  > $(STRIP_DIR)/ground/$(STRIP)_ground.toml
	@grep -q '^def = "$(STRIP_DIR)/ground/' $(STRIP_DIR)/ground/$(STRIP)_ground.toml || \
	  { echo "fill load: FAIL signoff/$(STRIP).toml names no layout at $(STRIP_DIR)/final"; exit 1; }
	$(SIGNOFF) run $(STRIP_DIR)/ground/$(STRIP)_ground.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(FILL_GROUND_SIGNOFF)/strip.ground
	$(SIGNOFF) run signoff/$(TOP).toml -D layout=ground --only parasitics -j $(SIGNOFF_JOBS) --out $(FILL_GROUND_SIGNOFF)/top.ground
	$(MAKE) --no-print-directory top-flat-timing top-clock-table TOP_FLAT_TOP=$(FILL_GROUND_SIGNOFF)/top.ground \
	  TOP_FLAT_STRIP=$(FILL_GROUND_SIGNOFF)/strip.ground TOP_FLAT_DIR=$(TOP_DIR)/flat_ground

# density of both levels without their fill, streamed from the layouts ahead of the fill stage
# The unfilled metal layers miss the kit's minimums, so a report with figures is all this needs.
UNFILLED_DIR := $(DENSITY_DIR)/unfilled
# $(call unfilled_report,GDS,DESIGN,OPTIONS)
unfilled_report = $(call density_run,$(1),$(2),$(UNFILLED_DIR)/$(2),$(3)); \
  grep -h '^density: rule' $(UNFILLED_DIR)/$(2).log || { tail -5 $(UNFILLED_DIR)/$(2).log; exit 1; }; \
  test -s $(UNFILLED_DIR)/$(2)/density.rpt || { echo "density: FAIL no report of $(2) without fill"; exit 1; }
.PHONY: density-unfilled
density-unfilled: $(STRIP_DIR)/eco/$(STRIP).def $(TOP_DIR)/eco/$(TOP).def scripts/density_report.py
	@mkdir -p $(UNFILLED_DIR)
	@echo "density: $(STRIP) and $(TOP) without fill"
	FLOW_DEF=$(STRIP_DIR)/eco/$(STRIP).def FLOW_GDS=$(abspath $(UNFILLED_DIR)/$(STRIP).gds) \
	FLOW_LEFS="$(abspath $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(FLOW_MACRO_LEFS))" \
	FLOW_CELL_GDS="$(abspath $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(BANK) $(STORE),$(PLATFORM)/gds/$(macro).gds))" \
	FLOW_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(call gds_run,flow/common/stream_gds.py,$(UNFILLED_DIR)/$(STRIP)_gds.log)
	FLOW_DEF=$(TOP_DIR)/eco/$(TOP).def FLOW_GDS=$(abspath $(UNFILLED_DIR)/$(TOP).gds) \
	FLOW_LEFS="$(abspath $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) $(TOP_MACRO_LEFS))" \
	FLOW_CELL_GDS="$(abspath $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/$(STORE).gds $(UNFILLED_DIR)/$(STRIP).gds)" \
	FLOW_LAYER_MAP=$(PLATFORM)/sg13g2.map \
	$(call gds_run,flow/common/stream_gds.py,$(UNFILLED_DIR)/$(TOP)_gds.log)
	@$(call unfilled_report,$(UNFILLED_DIR)/$(STRIP).gds,$(STRIP),--not-owned TopMetal2)
	@$(call unfilled_report,$(UNFILLED_DIR)/$(TOP).gds,$(TOP),)
