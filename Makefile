#==============================================================================
# Makefile  Build stages of the IDE slice
#==============================================================================

DESIGN      := ide_slice
THREADS     ?= 4
# Synthesis and layout repeat exactly only at one thread count
FLOW_THREADS := 8
# The whole sign-off run needs about 36 GB at 4 jobs on this design
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_RECORD ?=
DESIGN_JSON ?= design.json
BUILD       := build/$(DESIGN)

# Speed grades. The layout is built at the faster one and signed off at
# both, and GRADE picks the grade of the reports and own checks. The
# specification's grade keeps the design's own name.
GRADES       := 1200 1060
LAYOUT_GRADE := 1200
GRADE        ?= $(LAYOUT_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of the speed grades $(GRADES))
endif
grade_name = $(DESIGN)$(if $(filter 1060,$(1)),,_$(1))
GRADE_NAME := $(call grade_name,$(GRADE))
GRADE_JSON := $(patsubst $(DESIGN)%,design%,$(GRADE_NAME)).json

.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:
.PHONY: FORCE signoff handoff ci-flow synth floorplan place check-floorplan ir picture equiv equiv-synth early sim clean ci function-checks

include tools/tools.mk

export DESIGN THREADS FLOW_THREADS

#------------------------------------------------------------------------------
# Kit views
#------------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_FLAVOURS  := LVT RVT SLVT
CELL_GROUPS  := AO INVBUF OA SEQ SIMPLE
MACROS       := fakeram_256x128 fakeram7_64x256 fakeregfile_128x64

corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),\
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))

# Macro views come last, because the first library sets the units
LIB_FILES      := $(call corner_libs,SS) $(MACROS:%=$(LIB_DIR)/%.lib)
LIB_FILES_FAST := $(call corner_libs,FF) $(MACROS:%=$(LIB_DIR)/%.lib)

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
KIT_VIEWS  := $(LIB_FILES) $(LIB_FILES_FAST) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

export PLATFORM_DIR LIB_FILES LIB_FILES_FAST TECH_LEF CELL_LEFS MACRO_LEFS

#------------------------------------------------------------------------------
# Sources
#------------------------------------------------------------------------------
design_field = $(shell python3 scripts/design_field.py $(DESIGN_JSON) $(1))

RTL_FILES   = $(call design_field,files)
BENCH_TOP   = $(call design_field,bench.top)
BENCH_FILES = $(call design_field,bench.files)
PERIOD_NS   = $(shell python3 scripts/design_field.py $(GRADE_JSON) clocks.0.period_ns)

# The layout's constraints, and those of the grade under check
SDC       := constraints/$(call grade_name,$(LAYOUT_GRADE))_func.sdc
GRADE_SDC := constraints/$(GRADE_NAME)_func.sdc
SCAN_SDC  := constraints/$(DESIGN)_scan.sdc
FUNC_SDC_COMMON := constraints/$(DESIGN)_func_common.sdc

export SDC SCAN_SDC

STAMP := scripts/stamp.sh

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC) $(FUNC_SDC_COMMON) $(LIB_FILES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  -- "$(SYNTH_VERSION)" "effort $(SYNTH_EFFORT)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) names no RTL files"; exit 1; }
	rm -rf $@ $(SYNTH_DIR)/stages
	OUT_DIR=$(SYNTH_DIR) $(call synthesize,$(RTL_FILES),$(SYNTH_DIR)/synth.log) \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_report.py $(SYNTH_DIR)/$(DESIGN)_units.v $(DESIGN) > $(SYNTH_DIR)/cells_by_unit.rpt \
	  || { cat $(SYNTH_DIR)/cells_by_unit.rpt; exit 1; }
	@cat $(SYNTH_DIR)/cells_by_unit.rpt

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
FLOORPLAN_STEPS := floorplan macros pins grid
PLACE_STEPS     := scan_swap global_place scan_stitch detail_place
CHECK_FLOORPLAN := scripts/check_floorplan.tcl

FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB  := $(FLOORPLAN_DIR)/$(DESIGN).odb
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/$(DESIGN).def

PLACE_DIR     := $(BUILD)/place
PLACE_DB      := $(PLACE_DIR)/$(DESIGN).odb
PLACE_DEF     := $(PLACE_DIR)/$(DESIGN).def
PLACE_NETLIST := $(PLACE_DIR)/$(DESIGN).v

LAYOUT_SETTINGS := flow/common.tcl flow/settings.tcl

# $(call run_steps,STEPS,OUT_DIR)
run_steps = $(foreach step,$(1),\
  $(call layout,flow/$(step).tcl,$(2)/$(step).log) || { tail -n 30 $(2)/$(step).log; exit 1; };)

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DIR)/inputs.sha256: FORCE | $(SYNTH_NETLIST)
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOORPLAN_STEPS:%=flow/%.tcl) $(LAYOUT_SETTINGS) $(SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(FLOORPLAN_DB) $(FLOORPLAN_DEF) &: $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $(FLOORPLAN_DIR)/*.odb $(FLOORPLAN_DIR)/*.def
	export OUT_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST); $(call run_steps,$(FLOORPLAN_STEPS),$(FLOORPLAN_DIR))
	@test -f $(FLOORPLAN_DB) -a -f $(FLOORPLAN_DEF) || { echo "floorplan: no $(FLOORPLAN_DB) or $(FLOORPLAN_DEF)"; exit 1; }

place: $(PLACE_DEF)

$(PLACE_DIR)/inputs.sha256: FORCE | $(FLOORPLAN_DB)
	@$(STAMP) $@ $(FLOORPLAN_DB) $(PLACE_STEPS:%=flow/%.tcl) $(LAYOUT_SETTINGS) $(SDC) $(FUNC_SDC_COMMON) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(PLACE_DIR)/inputs.sha256
	rm -f $(PLACE_DIR)/*.odb $(PLACE_DIR)/*.def $(PLACE_NETLIST)
	export OUT_DIR=$(PLACE_DIR) IN_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST); $(call run_steps,$(PLACE_STEPS),$(PLACE_DIR))
	@for result in $(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST); do \
	  test -f $$result || { echo "place: no $$result"; exit 1; }; done

check-floorplan: $(PLACE_DEF)
	mkdir -p $(BUILD)/check
	DEF=$(PLACE_DEF) CHAINS=$(PLACE_DIR)/scan_chains.txt OUT_DIR=$(BUILD)/check \
	  $(call layout,$(CHECK_FLOORPLAN),$(BUILD)/check/check_floorplan.log) \
	  || { tail -n 40 $(BUILD)/check/check_floorplan.log; exit 1; }
	@tail -n 20 $(BUILD)/check/check_floorplan.log

# Static drop on the placed grid, outside CI
ir: $(PLACE_DEF)
	mkdir -p $(BUILD)/ir
	DEF=$(PLACE_DEF) OUT_DIR=$(BUILD)/ir $(call layout,scripts/ir_static.tcl,$(BUILD)/ir/ir_static.log) \
	  || { tail -n 40 $(BUILD)/ir/ir_static.log; exit 1; }
	@tail -n 20 $(BUILD)/ir/ir_static.log

# The router draws nothing, so OpenROAD makes the picture
OPENROAD ?= openroad

picture: $(PLACE_DEF)
	DEF=$(PLACE_DEF) PICTURE=$(PLACE_DIR)/$(DESIGN).png OUT_DIR=$(PLACE_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

#------------------------------------------------------------------------------
# Equivalence of the netlists with the RTL
#------------------------------------------------------------------------------
# The RTL is proved against the synthesis netlist, and that netlist against
# the placed one, register by register; together they prove the placed
# netlist equal to the RTL.
EQUIV_SYNTH_DIR := $(BUILD)/equiv_synth
EQUIV_DIR       := $(BUILD)/equiv

# Layout adds these cells, which carry no logic
LAYOUT_ONLY_CELLS := TAPCELL_ASAP7_75t_R

equiv-synth: $(EQUIV_SYNTH_DIR)/verdict.txt

$(EQUIV_SYNTH_DIR)/inputs.sha256: FORCE | $(SYNTH_NETLIST)
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages/ladder.txt \
	  tools/equiv_rtl.job scripts/drop_ports.py $(LIB_FILES) -- "$(EQUIV_VERSION)" "$(SYNTH_VERSION)"

$(EQUIV_SYNTH_DIR)/verdict.txt: $(EQUIV_SYNTH_DIR)/inputs.sha256
	$(call prove_rtl,$(EQUIV_SYNTH_DIR),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

equiv: $(EQUIV_DIR)/verdict.txt

$(EQUIV_DIR)/inputs.sha256: FORCE | $(PLACE_NETLIST) $(EQUIV_SYNTH_DIR)/verdict.txt
	@$(STAMP) $@ $(SYNTH_NETLIST) $(PLACE_NETLIST) tools/equiv_netlists.job scripts/drop_ports.py $(LIB_FILES) \
	  -- "$(EQUIV_VERSION)" "ignored $(LAYOUT_ONLY_CELLS)"

$(EQUIV_DIR)/verdict.txt: $(EQUIV_DIR)/inputs.sha256
	$(call prove_netlists,$(EQUIV_DIR),$(SYNTH_NETLIST),$(PLACE_NETLIST),$(LAYOUT_ONLY_CELLS))
	@echo "RTL and synthesis:    $$(cat $(EQUIV_SYNTH_DIR)/verdict.txt)" | cut -c1-160
	@echo "synthesis and layout: $$(cat $@)" | cut -c1-160

#------------------------------------------------------------------------------
# Constraints and taps on the placed design
#------------------------------------------------------------------------------
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/$(GRADE_NAME).toml
EARLY_DIR      := $(BUILD)/early

# The lock check reads files outside the project, so this runs every time,
# for each grade
early: $(PLACE_DEF)
	mkdir -p $(EARLY_DIR)
	$(foreach grade,$(GRADES),\
	  $(SIGNOFF) run signoff/$(call grade_name,$(grade)).toml -j $(THREADS) --early $(PLACE_DEF) \
	    > $(EARLY_DIR)/early_$(grade).log 2>&1 || { tail -n 40 $(EARLY_DIR)/early_$(grade).log; exit 1; }; \
	  echo "$(grade): $$(tail -n 1 $(EARLY_DIR)/early_$(grade).log)";)

#------------------------------------------------------------------------------
# Testbench
#------------------------------------------------------------------------------
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_MODEL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

SIM_DIR    := $(BUILD)/sim
SIM_MODELS := $(wildcard tb/models/*.sv) $(CELL_MODELS)

sim: $(SIM_DIR)/passed

$(SIM_DIR)/inputs.sha256: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(GRADE_JSON) $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) -- "$(SIM_VERSION)" "period $(PERIOD_NS)"

$(SIM_DIR)/passed: $(SIM_DIR)/inputs.sha256
	@test -n "$(BENCH_TOP)" || { echo "sim: $(DESIGN_JSON) names no bench"; exit 1; }
	rm -f $@
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	python3 scripts/design_field.py $(DESIGN_JSON) bench.plusargs --lines > $(SIM_DIR)/runs.txt
	@run=0; failed=0; while read -r plusargs; do \
	  run=$$((run + 1)); \
	  $(call simulate,$(SIM_DIR)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(PERIOD_NS),$(SIM_DIR)/run$$run.log); \
	  if [ $$? -ne 0 ] || grep -q 'BENCH FAIL' $(SIM_DIR)/run$$run.log \
	     || [ "$$(tail -n 1 $(SIM_DIR)/run$$run.log)" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "sim: run $$run ($$plusargs) FAILED, see $(SIM_DIR)/run$$run.log"; \
	  else \
	    echo "sim: run $$run ($$plusargs) passed"; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$((run - failed)) passed, $$failed failed"; \
	test $$run -gt 0 -a $$failed -eq 0
	date -u > $@

#------------------------------------------------------------------------------
# Protocol models, outside CI
#------------------------------------------------------------------------------
include model/model.mk

#------------------------------------------------------------------------------
# Clock tree, routing, ECO, final views and hand-off
#------------------------------------------------------------------------------
include flow/layout.mk

#------------------------------------------------------------------------------
# Own checks of the targets that sign-off does not measure
#------------------------------------------------------------------------------
include scripts/checks.mk
include tests/unit/unit.mk

#------------------------------------------------------------------------------
# Continuous integration
#------------------------------------------------------------------------------
ci-flow: synth floorplan place check-floorplan equiv

# Design description, testbench and mutants by the sign-off command, at the
# specification's grade
CI_CHECKS   ?= lock,design,bench,coverage,mutants
FUNCTION_DIR := $(BUILD)/signoff_function
FUNCTION_CONFIG ?= signoff/$(DESIGN).toml

function-checks:
	mkdir -p $(FUNCTION_DIR)
	$(SIGNOFF) run $(FUNCTION_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(FUNCTION_DIR) > $(FUNCTION_DIR).log 2>&1 \
	  || { tail -n 60 $(FUNCTION_DIR).log; exit 1; }
	@grep -E '^(SIGNOFF|  *(pass|fail|FAIL|open))' $(FUNCTION_DIR).log | tail -n 20

# Every CI step runs, and the summary line counts them
CI_STEPS := function-checks ci-flow early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

#------------------------------------------------------------------------------
# Bump feed points of the sign-off configuration
#------------------------------------------------------------------------------
# The grid stage writes them for the outline it built. The committed copy
# must equal them, since the outline follows the synthesized area.
POWER_SOURCES := signoff/$(DESIGN).power.toml
power_sources_text = { \
  echo '\#=============================================================================='; \
  echo '\# $(DESIGN).power.toml  Bump feed points, generated by flow/grid.tcl'; \
  echo '\#=============================================================================='; \
  echo; echo '[power]'; grep -v '^\#' $(FLOORPLAN_DIR)/power_sources.toml; }

.PHONY: power-sources check-power-sources
power-sources: $(FLOORPLAN_DB)
	$(power_sources_text) > $(POWER_SOURCES)

check-power-sources: $(FLOORPLAN_DB)
	@$(power_sources_text) | cmp -s - $(POWER_SOURCES) \
	  || { echo "$(POWER_SOURCES) is not the grid's: run make power-sources and commit it"; exit 1; }

#------------------------------------------------------------------------------
# Pin order and bumps for the top level
#------------------------------------------------------------------------------
# Pins are fixed at the floorplan, so PIN_ORDER_DEF=$(FLOORPLAN_DEF) gives the
# same table before the layout is routed.
PIN_ORDER     := doc/pin_order.rst
PIN_ORDER_DEF ?= $(FINAL_DEF)
BUMP_REPORT   ?= $(FLOORPLAN_DIR)/reports/bumps.rpt
PIN_ORDER_NEW := $(BUILD)/pin_order.rst
pin_order_text = python3 scripts/pin_order.py $(PIN_ORDER_DEF) --bumps $(BUMP_REPORT) --design $(DESIGN)

.PHONY: pin-order check-pin-order
$(FLOORPLAN_DIR)/reports/bumps.rpt: $(FLOORPLAN_DB)
	@test -f $@ || { echo "floorplan: no $@"; exit 1; }

pin-order: $(PIN_ORDER_DEF) $(BUMP_REPORT)
	@mkdir -p $(dir $(PIN_ORDER_NEW))
	$(pin_order_text) > $(PIN_ORDER_NEW)
	cp $(PIN_ORDER_NEW) $(PIN_ORDER)

check-pin-order: $(PIN_ORDER_DEF) $(BUMP_REPORT)
	@mkdir -p $(dir $(PIN_ORDER_NEW))
	@$(pin_order_text) > $(PIN_ORDER_NEW)
	@cmp -s $(PIN_ORDER_NEW) $(PIN_ORDER) \
	  || { echo "$(PIN_ORDER) is not the layout's: run make pin-order and commit it"; exit 1; }

#------------------------------------------------------------------------------
# Sign-off: the whole command on the final layout, then the own checks
#------------------------------------------------------------------------------
# One grade after the other, since a whole run takes most of the memory
SIGNOFF_DIR := $(BUILD)/signoff_full

.PHONY: handoff signoff
handoff: handoff-folder

signoff: handoff gds check-power-sources check-pin-order
	@status=0; \
	$(foreach grade,$(GRADES),\
	  mkdir -p $(SIGNOFF_DIR)_$(grade); \
	  $(SIGNOFF) run signoff/$(call grade_name,$(grade)).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	    --out $(SIGNOFF_DIR)_$(grade) > $(SIGNOFF_DIR)_$(grade).log 2>&1 || status=1; \
	  echo "$(grade): $$(tail -n 1 $(SIGNOFF_DIR)_$(grade).log)"; \
	  $(MAKE) --no-print-directory checks GRADE=$(grade) THREADS=$(THREADS) || status=1;) \
	exit $$status
