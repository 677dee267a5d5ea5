#==============================================================================
# checks.mk  Targets of the specification that sign-off does not measure
#==============================================================================

include tools/checks_tools.mk

.PHONY: checks check-vt check-clock-gating check-clock-tree check-scan-shift check-xprop \
  check-xprop-netlist check-sram-enables check-power check-macro-gates hold-cells check-clock-budget

#------------------------------------------------------------------------------
# Limits
#------------------------------------------------------------------------------
SLVT_LIMIT_PCT    := 25
GATED_LIMIT_PCT   := 95
IDLE_LIMIT_PCT    := 12
QUARTER_LIMIT_PCT := 40
# Macro Liberty power in mW at quarter load. In idle only the leakage of the
# macro views may remain, which the power check reads from these files.
MACRO_QUARTER_LIMIT_MW := 6
MACRO_LIB_FILES        := $(foreach macro,$(MACROS),$(filter %/$(macro).lib,$(LIB_FILES)))

# Register latency and skew of clk at SS in the func mode, from the routed
# timing reports (mean and spread of the midpoints of early and late arrival)
CLOCK_LATENCY_LIMIT_PS := 360
CLOCK_SKEW_LIMIT_PS    := 51.6

# Hold repair cells in the routed layout
HOLD_CELL_LIMIT := 1200

# Power is only judged when the dumps set the activity of nearly every pin
ANNOTATED_LIMIT_PCT := 95

# Power of a deselected macro. The selected figures are those of the
# grade's limits.
DESELECTED_MACRO_MW := 0.1
MACRO_LIMITS        := signoff/$(GRADE_NAME).limits.toml

#------------------------------------------------------------------------------
# Design under check
#------------------------------------------------------------------------------
# The final views by default. CHECK_STAGE=place checks the placed design,
# whose power then rests on wires estimated from placement and ideal clocks.
CHECK_STAGE   ?= final
CHECK_DIR     := $(BUILD)/checks/$(CHECK_STAGE)_$(GRADE)
CHECK_DEF     := $(BUILD)/$(CHECK_STAGE)/$(DESIGN).def
CHECK_NETLIST := $(BUILD)/$(CHECK_STAGE)/$(DESIGN).v
CHECK_SPEF    := $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/final/$(DESIGN)_SS.spef)
SCAN_CHAINS   ?= $(BUILD)/place/scan_chains.txt

CLOCK_MUX_PATTERN := *u_apb_clock_mux*

# $(call results,LOG): the check's lines from its log. It passes on a zero
# exit status in $$status and a closing count with no failure, or where
# every failing item stands in the pending list under its own key.
results = python3 scripts/own_results.py $(1) $$status --pending signoff/pending

checks: check-vt check-clock-gating check-clock-tree check-scan-shift check-xprop check-xprop-netlist \
  check-sram-enables check-power check-macro-gates hold-cells check-clock-budget

#------------------------------------------------------------------------------
# Cells and clocks of the layout
#------------------------------------------------------------------------------
check-vt: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_vt_mix.py $(CHECK_NETLIST) --slvt-limit-pct $(SLVT_LIMIT_PCT) $(MACROS:%=--macro %) \
	  > $(CHECK_DIR)/vt_mix.log 2>&1; status=$$?; $(call results,$(CHECK_DIR)/vt_mix.log)

check-clock-gating: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@DEF=$(CHECK_DEF) GATED_LIMIT_PCT=$(GATED_LIMIT_PCT) CLOCK_MUX_PATTERN='$(CLOCK_MUX_PATTERN)' \
	  $(call layout,scripts/check_clock_gating.tcl,$(CHECK_DIR)/clock_gating.log); \
	  status=$$?; $(call results,$(CHECK_DIR)/clock_gating.log)

check-clock-tree: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=$(GRADE_SDC) CLOCK_MUX_PATTERN='$(CLOCK_MUX_PATTERN)' \
	  $(call layout,scripts/check_clock_tree.tcl,$(CHECK_DIR)/clock_tree.log); \
	  status=$$?; $(call results,$(CHECK_DIR)/clock_tree.log)

# The routed timing reports exist for the final layout alone
check-clock-budget: $(TIMING_REPORTS)
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_clock_budget.py $(foreach run,$(filter func_%,$(TIMING_RUNS)),$(run)=$(TIMING_DIR)/$(run).clock.rpt) \
	  --judge func_SS --latency-limit-ps $(CLOCK_LATENCY_LIMIT_PS) --skew-limit-ps $(CLOCK_SKEW_LIMIT_PS) \
	  > $(CHECK_DIR)/clock_budget.log 2>&1; status=$$?; $(call results,$(CHECK_DIR)/clock_budget.log)

#------------------------------------------------------------------------------
# Simulations of the netlist
#------------------------------------------------------------------------------
check-scan-shift: $(CHECK_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECK_DIR)
	@scripts/check_scan_shift.sh $(CHECK_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift \
	  > $(CHECK_DIR)/scan_shift.log 2>&1; status=$$?; $(call results,$(CHECK_DIR)/scan_shift.log)

# Each run of the testbench on the netlist passes, and its power window is
# dumped for the SRAM enables and for power
ACTIVITY_DIR   := $(CHECK_DIR)/activity
ACTIVITY_LOG   := $(CHECK_DIR)/activity.log
ACTIVITY_TESTS := workload idle quarter
ACTIVITY_SCOPE := ide_activity_top/bench/dut
BENCH_SOURCES   = $(filter-out rtl/%,$(shell grep -v '^//' tb/bench.f))

$(ACTIVITY_DIR)/passed: $(CHECK_NETLIST) tb/bench.f $(BENCH_SOURCES) tests/checks/ide_activity_top.sv \
    scripts/run_activity.sh scripts/liberty_models.py
	@mkdir -p $(CHECK_DIR)
	@PERIOD_NS=$(PERIOD_NS) scripts/run_activity.sh $(CHECK_NETLIST) $(ACTIVITY_DIR) $(ACTIVITY_TESTS) \
	  > $(ACTIVITY_LOG) 2>&1; status=$$?; $(call results,$(ACTIVITY_LOG))
	@date -u > $@

check-sram-enables: $(ACTIVITY_DIR)/passed
	@python3 scripts/check_sram_enables.py --idle $(ACTIVITY_DIR)/idle.log $(ACTIVITY_DIR)/idle.vcd \
	  --quarter $(ACTIVITY_DIR)/quarter.log $(ACTIVITY_DIR)/quarter.vcd \
	  > $(CHECK_DIR)/sram_enables.log 2>&1; status=$$?; $(call results,$(CHECK_DIR)/sram_enables.log)

#------------------------------------------------------------------------------
# Power of the three workloads
#------------------------------------------------------------------------------
# The reports are kept when a ratio misses its limit, so that the hand-off
# shows the miss. They are missing only when the check could not run.
POWER_DIR     := $(CHECK_DIR)/power
POWER_LOG     := $(CHECK_DIR)/power.log
POWER_SUMMARY := $(POWER_DIR)/$(DESIGN)_power.rst
POWER_REPORTS := $(ACTIVITY_TESTS:%=$(POWER_DIR)/$(DESIGN)_power_%.rpt) $(POWER_DIR)/$(DESIGN)_power_ratios.rpt \
  $(POWER_SUMMARY)

$(POWER_REPORTS) &: $(ACTIVITY_DIR)/passed $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_SPEF) $(GRADE_SDC) $(FUNC_SDC_COMMON) $(MACRO_LIMITS) \
    $(MACRO_LIB_FILES) scripts/check_power.tcl scripts/tally.tcl scripts/power_table.py
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) NETLIST=$(CHECK_NETLIST) SDC=$(GRADE_SDC) ACTIVITY_DIR=$(ACTIVITY_DIR) \
	  ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) REPORT_DIR=$(POWER_DIR) MACRO_LIMITS=$(MACRO_LIMITS) \
	  DESELECTED_MACRO_MW=$(DESELECTED_MACRO_MW) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
	  QUARTER_LIMIT_PCT=$(QUARTER_LIMIT_PCT) ANNOTATED_LIMIT_PCT=$(ANNOTATED_LIMIT_PCT) \
	  MACRO_QUARTER_LIMIT_MW=$(MACRO_QUARTER_LIMIT_MW) MACRO_LIB_FILES='$(MACRO_LIB_FILES)' \
	  $(call layout,scripts/check_power.tcl,$(POWER_LOG)); true
	@python3 scripts/power_table.py $(POWER_LOG) --design $(DESIGN) --stage $(CHECK_STAGE) > $(POWER_SUMMARY).new \
	  && mv $(POWER_SUMMARY).new $(POWER_SUMMARY) || { rm -f $(POWER_SUMMARY).new; }
	@for report in $(POWER_REPORTS); do test -s $$report || { \
	  grep -E '^FAIL ' $(POWER_LOG) || tail -n 20 $(POWER_LOG); echo "power: no $$report"; exit 1; }; done

check-power: $(POWER_REPORTS)
	@status=0; $(call results,$(POWER_LOG))

# The hand-off carries each grade's routed timing and power reports
.PHONY: grade-reports
grade-reports: $(TIMING_REPORTS) $(POWER_REPORTS)

# Only the final layout has routed power
ifneq ($(filter handoff handoff-folder signoff grade-reports,$(MAKECMDGOALS)),)
ifneq ($(CHECK_STAGE),final)
$(error the hand-off takes the power of the final layout, not of CHECK_STAGE=$(CHECK_STAGE))
endif
endif

#------------------------------------------------------------------------------
# Hold repair cells
#------------------------------------------------------------------------------
# One session a mode and corner, set up as for the routed timing reports, and
# the report from the four. Only the final layout has the parasitics of both
# corners, so any other stage fails for want of them.
HOLD_DIR    := $(CHECK_DIR)/hold_cells
HOLD_LOG    := $(CHECK_DIR)/hold_cells.log
HOLD_REPORT := $(CHECK_DIR)/hold_cells.rpt
HOLD_SCENES := func_SS func_FF scan_SS scan_FF
HOLD_SPEFS   = $(CHECK_SPEF) $(subst _SS.spef,_FF.spef,$(CHECK_SPEF))

$(HOLD_REPORT): $(ACTIVITY_DIR)/passed $(CHECK_DEF) $(HOLD_SPEFS) $(GRADE_SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) scripts/hold_cells.tcl \
    scripts/hold_cells.py scripts/tally.tcl
	@rm -rf $(HOLD_DIR) $@ && mkdir -p $(HOLD_DIR)
	@$(foreach scene,$(HOLD_SCENES),\
	  MODE=$(word 1,$(subst _, ,$(scene))) CORNER=$(word 2,$(subst _, ,$(scene))) DEF=$(CHECK_DEF) \
	  MODE_SDC=$(if $(filter func_%,$(scene)),$(GRADE_SDC),$(SCAN_SDC)) \
	  SPEF=$(if $(CHECK_SPEF),$(subst _SS.spef,_$(word 2,$(subst _, ,$(scene))).spef,$(CHECK_SPEF))) \
	  DATA_FILE=$(HOLD_DIR)/$(scene).tsv ACTIVITY_DIR=$(ACTIVITY_DIR) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	  $(call timing_session,scripts/hold_cells.tcl,$(HOLD_DIR)/$(scene).log);) true
	@python3 scripts/hold_cells.py $(HOLD_DIR) --report $@ --design $(DESIGN) --limit $(HOLD_CELL_LIMIT) > $(HOLD_LOG) 2>&1 || { \
	  grep -hE '^FAIL ' $(HOLD_DIR)/*.log $(HOLD_LOG) || tail -n 20 $(HOLD_LOG); exit 1; }

hold-cells: $(HOLD_REPORT)
	@status=0; $(call results,$(HOLD_LOG))

#------------------------------------------------------------------------------
# Four-state simulation
#------------------------------------------------------------------------------
# The RTL and the netlist in a harness of their own, the netlist's cells from
# Liberty
XPROP_DIR         := $(BUILD)/checks/xprop
XPROP_NETLIST_DIR := $(CHECK_DIR)/xprop

# $(call xprop_results,SIMULATION LOG,LOG)
xprop_results = sim_status=$$?; python3 scripts/read_results.py $(1) > $(2) 2>&1; status=$$?; \
  if [ $$sim_status -ne 0 ]; then echo "FAIL  xcheck.simulator             ended with status $$sim_status" >> $(2); status=1; fi; \
  $(call results,$(2))

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tests/checks/ide_xcheck_tb.sv > $(XPROP_DIR)/rtl.f
	@$(call four_state_sim,$(XPROP_DIR)/rtl.f,ide_xcheck_tb,$(XPROP_DIR)/rtl_sim.log); \
	  $(call xprop_results,$(XPROP_DIR)/rtl_sim.log,$(XPROP_DIR)/rtl.log)

check-xprop-netlist: $(CHECK_NETLIST)
	@mkdir -p $(XPROP_NETLIST_DIR)
	@python3 scripts/liberty_models.py $(CHECK_NETLIST) $(XPROP_NETLIST_DIR)/cells.v $(LIB_FILES) --skip $(MACROS)
	@printf '%s\n' $(XPROP_NETLIST_DIR)/cells.v $(wildcard tb/models/*.sv) $(CHECK_NETLIST) tests/checks/ide_xcheck_tb.sv \
	  > $(XPROP_NETLIST_DIR)/netlist.f
	@$(call four_state_sim,$(XPROP_NETLIST_DIR)/netlist.f,ide_xcheck_tb,$(XPROP_NETLIST_DIR)/netlist_sim.log); \
	  $(call xprop_results,$(XPROP_NETLIST_DIR)/netlist_sim.log,$(XPROP_NETLIST_DIR)/netlist.log)

#------------------------------------------------------------------------------
# Macro clock gates
#------------------------------------------------------------------------------
# The SRAM wrappers with their gates against the bare macros, on a branch
# clock that stops and restarts. MACRO_GATE_MUTANT=late_enable runs them
# with the gate's enable delayed by a cycle, which must fail.
MACRO_GATE_DIR    := $(BUILD)/checks/macro_gates
MACRO_GATE_MUTANT ?=
MACRO_GATE_RTL    := rtl/ide_sram_256x128.sv rtl/ide_sram_64x256.sv rtl/ide_regfile_128x64.sv
MACRO_GATE_SOURCE := $(if $(MACRO_GATE_MUTANT),$(MACRO_GATE_DIR)/ide_clock_gate_$(MACRO_GATE_MUTANT).sv,rtl/ide_clock_gate.sv)

$(MACRO_GATE_DIR)/ide_clock_gate_late_enable.sv: rtl/ide_clock_gate.sv
	@mkdir -p $(MACRO_GATE_DIR)
	@sed -e 's/^  ICGx2_ASAP7_75t_R u_icg (/  logic enable_late;\n  always_ff @(posedge clk) enable_late <= enable;\n\n&/' \
	  -e 's/\.ENA  (enable)/.ENA  (enable_late)/' $< > $@
	@test $$(grep -c enable_late $@) -eq 3 || { echo "macro gates: mutant of $< not made"; rm -f $@; exit 1; }

check-macro-gates: $(MACRO_GATE_SOURCE)
	@mkdir -p $(MACRO_GATE_DIR)
	@printf '%s\n' $(SIM_MODELS) $(MACRO_GATE_SOURCE) $(MACRO_GATE_RTL) tests/checks/ide_macro_gate_tb.sv \
	  > $(MACRO_GATE_DIR)/files.f
	@$(call four_state_sim,$(MACRO_GATE_DIR)/files.f,ide_macro_gate_tb,$(MACRO_GATE_DIR)/sim.log); \
	  $(call xprop_results,$(MACRO_GATE_DIR)/sim.log,$(MACRO_GATE_DIR)/macro_gates.log)

#------------------------------------------------------------------------------
# Clock paths, a reading aid
#------------------------------------------------------------------------------
# Not a check: it prints the clock paths level by level and stops on a
# missing file or net. CLOCK_PATHS_STAGE=cts reads the tree stage with the
# placement estimate, and any database and SPEF can be named instead.
# TRACE_PINS in the environment adds clock pins to trace by name, since
# register names hold dollar signs that make would expand.
.PHONY: clock-paths

CLOCK_PATHS_STAGE ?= final
CLOCK_PATHS_CLOCK ?= clk
CLOCK_PATHS_DIR   ?= $(BUILD)/clock_paths/$(CLOCK_PATHS_STAGE)
ifeq ($(CLOCK_PATHS_STAGE),final)
CLOCK_PATHS_DB    ?= $(ECO_DB)
CLOCK_PATHS_SPEF  ?= $(FINAL_DIR)/$(DESIGN)_SS.spef
else
CLOCK_PATHS_DB    ?= $(BUILD)/$(CLOCK_PATHS_STAGE)/$(DESIGN).odb
CLOCK_PATHS_SPEF  ?=
endif

clock-paths: $(CLOCK_PATHS_DB) $(CLOCK_PATHS_SPEF)
	@mkdir -p $(CLOCK_PATHS_DIR)
	@OUT_DIR=$(CLOCK_PATHS_DIR) DB=$(CLOCK_PATHS_DB) SPEF=$(CLOCK_PATHS_SPEF) PARASITICS=placement \
	  MODE_SDC=$(GRADE_SDC) CORNER=SS CLOCK=$(CLOCK_PATHS_CLOCK) \
	  $(call timing_session,scripts/clock_paths.tcl,$(CLOCK_PATHS_DIR)/clock_paths.log) \
	  || { tail -n 20 $(CLOCK_PATHS_DIR)/clock_paths.log; exit 1; }
	@head -n 16 $(CLOCK_PATHS_DIR)/clock_paths_$(CLOCK_PATHS_CLOCK).rpt

#------------------------------------------------------------------------------
# Power by unit, a reading aid
#------------------------------------------------------------------------------
# Not a check: it splits the standard-cell power of one workload by unit and
# kind, set up as the power check on the routed layout. It builds nothing, so
# a missing layout, dump or run log stops it. Another layout is named with
# POWER_UNIT_DEF, POWER_UNIT_SPEF and POWER_UNIT_ACTIVITY.
.PHONY: power-by-unit

POWER_UNIT_WORKLOAD ?= idle
POWER_UNIT_DEF      ?= $(CHECK_DEF)
POWER_UNIT_SPEF     ?= $(CHECK_SPEF)
POWER_UNIT_ACTIVITY ?= $(ACTIVITY_DIR)
POWER_UNIT_DIR      ?= $(CHECK_DIR)/power_by_unit
POWER_UNIT_LOG       = $(POWER_UNIT_DIR)/power_by_unit_$(POWER_UNIT_WORKLOAD).log

power-by-unit:
	@mkdir -p $(POWER_UNIT_DIR)
	@DEF=$(POWER_UNIT_DEF) SPEF=$(POWER_UNIT_SPEF) SDC=$(GRADE_SDC) ACTIVITY_DIR=$(POWER_UNIT_ACTIVITY) \
	  ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) WORKLOAD=$(POWER_UNIT_WORKLOAD) OUT_DIR=$(POWER_UNIT_DIR) \
	  ANNOTATED_LIMIT_PCT=$(ANNOTATED_LIMIT_PCT) \
	  $(call timing_session,scripts/power_by_unit.tcl,$(POWER_UNIT_LOG)) \
	  || { grep -E '^FAIL ' $(POWER_UNIT_LOG) || tail -n 20 $(POWER_UNIT_LOG); exit 1; }
	@cat $(POWER_UNIT_DIR)/power_by_unit_$(POWER_UNIT_WORKLOAD).rpt
