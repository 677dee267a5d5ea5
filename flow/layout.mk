#==============================================================================
# layout.mk  Clock tree, routing, ECO, final views and hand-off
#==============================================================================

CTS_DIR     := $(BUILD)/cts
ROUTE_DIR   := $(BUILD)/route
ECO_DIR     := $(BUILD)/eco
FINAL_DIR   := $(BUILD)/final
HANDOFF_DIR := $(BUILD)/handoff

CTS_DB    := $(CTS_DIR)/$(DESIGN).odb
ROUTE_DB  := $(ROUTE_DIR)/$(DESIGN).odb
ECO_DB    := $(ECO_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds

CORNERS    := SS FF
MODES      := func scan
FINAL_VIEWS := $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).lef \
  $(CORNERS:%=$(FINAL_DIR)/$(DESIGN)_%.lib) $(CORNERS:%=$(FINAL_DIR)/$(DESIGN)_%.spef)

.PHONY: cts route eco final gds handoff-folder timing-reports layout-picture doc-picture

# $(call check_results,STAGE,FILES)
check_results = @for result in $(2); do \
  test -f $$result || { echo "$(1): no $$result"; exit 1; }; done

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
cts: $(CTS_DB)

$(CTS_DIR)/inputs.sha256: FORCE | $(PLACE_DB)
	@$(STAMP) $@ $(PLACE_DB) flow/cts.tcl $(LAYOUT_SETTINGS) $(SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

# A trial tree first picks the clock gates that the real tree gets in SLVT
$(CTS_DB): $(CTS_DIR)/inputs.sha256
	rm -f $(CTS_DIR)/*.odb $(CTS_DIR)/*.def $(CTS_DIR)/reports/late_clock_gates.txt
	export OUT_DIR=$(CTS_DIR) IN_DIR=$(PLACE_DIR); \
	  CTS_TRIAL=1 $(call layout,flow/cts.tcl,$(CTS_DIR)/cts_trial.log) || { tail -n 30 $(CTS_DIR)/cts_trial.log; exit 1; }; \
	  $(call run_steps,cts,$(CTS_DIR))
	$(call check_results,cts,$@)

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
ROUTE_STEPS := global_route detail_route

route: $(ROUTE_DB)

$(ROUTE_DIR)/inputs.sha256: FORCE | $(CTS_DB)
	@$(STAMP) $@ $(CTS_DB) $(ROUTE_STEPS:%=flow/%.tcl) $(LAYOUT_SETTINGS) $(SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	rm -f $(ROUTE_DIR)/*.odb $(ROUTE_DIR)/*.def $(ROUTE_DIR)/*.guide
	export OUT_DIR=$(ROUTE_DIR) IN_DIR=$(CTS_DIR); $(call run_steps,$(ROUTE_STEPS),$(ROUTE_DIR))
	$(call check_results,route,$@ $(ROUTE_DIR)/$(DESIGN).def)

#------------------------------------------------------------------------------
# ECO on the routed design
#------------------------------------------------------------------------------
eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha256: FORCE | $(ROUTE_DB)
	@$(STAMP) $@ $(ROUTE_DB) flow/eco.tcl $(LAYOUT_SETTINGS) $(SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	rm -f $(ECO_DIR)/*.odb $(ECO_DIR)/*.def
	export OUT_DIR=$(ECO_DIR) IN_DIR=$(ROUTE_DIR); $(call run_steps,eco,$(ECO_DIR))
	$(call check_results,eco,$@ $(ECO_DIR)/$(DESIGN).def)

#------------------------------------------------------------------------------
# Final reports and views
#------------------------------------------------------------------------------
# Each timing view is written in a session of its own corner
final: $(FINAL_VIEWS)

$(FINAL_DIR)/inputs.sha256: FORCE | $(ECO_DB)
	@$(STAMP) $@ $(ECO_DB) flow/final.tcl flow/views.tcl $(LAYOUT_SETTINGS) $(SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(FINAL_VIEWS) &: $(FINAL_DIR)/inputs.sha256
	rm -f $(FINAL_VIEWS)
	export OUT_DIR=$(FINAL_DIR) IN_DIR=$(ECO_DIR); $(call run_steps,final,$(FINAL_DIR)) \
	  $(foreach corner,$(CORNERS),export CORNER=$(corner); \
	    $(call layout,flow/views.tcl,$(FINAL_DIR)/views_$(corner).log) \
	    || { tail -n 30 $(FINAL_DIR)/views_$(corner).log; exit 1; };)
	$(call check_results,final,$(FINAL_VIEWS))
	@tail -n 30 $(FINAL_DIR)/reports/final.rpt

#------------------------------------------------------------------------------
# GDS
#------------------------------------------------------------------------------
# The fake SRAMs have no layout, so their cells stay empty and are judged by
# their LEF views.
KLAYOUT         ?= klayout
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := ^fake

gds: $(FINAL_GDS)

$(FINAL_DIR)/gds_inputs.sha256: FORCE | $(FINAL_DEF)
	@$(STAMP) $@ $(FINAL_DEF) flow/gds_merge.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) \
	  -- "$$($(KLAYOUT) -v)" "empty $(GDS_ALLOW_EMPTY)"

$(FINAL_GDS): $(FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	DEF=$(FINAL_DEF) OUT=$@ TECH_FILE=$(KLAYOUT_TECH) LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  GDS_FILES="$(CELL_GDS)" ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(KLAYOUT) -zz -r flow/gds_merge.py > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -n 3 $(FINAL_DIR)/gds.log

#------------------------------------------------------------------------------
# Routed timing reports
#------------------------------------------------------------------------------
# One session for each mode and corner, from the final netlist, the SPEF of
# the corner and the committed constraints of the mode at the grade. Each
# session also writes its constraints as the timer read them, which the
# top level takes.
TIMING_DIR     := $(FINAL_DIR)/timing_$(GRADE)
TIMING_RUNS    := $(foreach mode,$(MODES),$(CORNERS:%=$(mode)_%))
TIMING_REPORTS := $(TIMING_RUNS:%=$(TIMING_DIR)/%.summary.txt)

timing-reports: $(TIMING_REPORTS)

$(TIMING_DIR)/inputs.sha256: FORCE | $(FINAL_VIEWS)
	@$(STAMP) $@ $(FINAL_DIR)/$(DESIGN).v $(CORNERS:%=$(FINAL_DIR)/$(DESIGN)_%.spef) $(GRADE_SDC) \
	  $(FUNC_SDC_COMMON) $(SCAN_SDC) flow/timing_reports.tcl $(LAYOUT_SETTINGS) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(TIMING_REPORTS) &: $(TIMING_DIR)/inputs.sha256
	rm -f $(TIMING_DIR)/*.rpt $(TIMING_DIR)/*.txt $(TIMING_DIR)/*.log $(TIMING_DIR)/*.sdc
	$(foreach run,$(TIMING_RUNS),\
	  export OUT_DIR=$(TIMING_DIR) NETLIST=$(FINAL_DIR)/$(DESIGN).v \
	    MODE=$(word 1,$(subst _, ,$(run))) CORNER=$(word 2,$(subst _, ,$(run))) \
	    MODE_SDC=$(if $(filter func_%,$(run)),$(GRADE_SDC),$(SCAN_SDC)) \
	    SPEF=$(FINAL_DIR)/$(DESIGN)_$(word 2,$(subst _, ,$(run))).spef; \
	  $(call timing_session,flow/timing_reports.tcl,$(TIMING_DIR)/$(run).log) \
	  || { tail -n 30 $(TIMING_DIR)/$(run).log; exit 1; };)
	$(call check_results,timing,$(TIMING_REPORTS))
	@for run in $(TIMING_RUNS); do head -n 3 $(TIMING_DIR)/$$run.summary.txt; done

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
# One layout and its views serve both grades. Each grade brings its routed
# timing reports with its constraints, and the power reports of its workloads.
HANDOFF_FILES := $(FINAL_GDS) $(FINAL_VIEWS)

handoff-folder: $(HANDOFF_FILES)
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory grade-reports GRADE=$(grade) THREADS=$(THREADS) &&) true
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	$(foreach grade,$(GRADES),\
	  mkdir -p $(HANDOFF_DIR)/timing_$(grade) $(HANDOFF_DIR)/power_$(grade); \
	  cp $(FINAL_DIR)/timing_$(grade)/*.rpt $(FINAL_DIR)/timing_$(grade)/*.summary.txt $(FINAL_DIR)/timing_$(grade)/*.sdc \
	    $(HANDOFF_DIR)/timing_$(grade)/; \
	  cp $(BUILD)/checks/final_$(grade)/power/* $(HANDOFF_DIR)/power_$(grade)/;)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) timing_*/* power_*/* > SHA256SUMS

#------------------------------------------------------------------------------
# Picture of the final layout
#------------------------------------------------------------------------------
layout-picture: $(FINAL_DEF)
	DEF=$(FINAL_DEF) PICTURE=$(FINAL_DIR)/$(DESIGN).png OUT_DIR=$(FINAL_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/picture.log; exit 1; }

# The README's picture, 600 pixels wide
doc-picture: layout-picture
	convert $(FINAL_DIR)/$(DESIGN).png -resize 600x doc/layout.png
