#==============================================================================
# tools.mk  Tool command lines of the flow
#==============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# A new tool version redoes the stages that it runs
SYNTH_VERSION  = $(shell $(GATESYN) --version)
LAYOUT_VERSION = $(shell $(LAYPNR) --version)
EQUIV_VERSION  = $(shell $(EQCHECK) --version)
SIM_VERSION    = $(shell $(POPPY) --version)

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------
SYNTH_EFFORT ?= high

# $(call synthesize,RTL FILES,LOG)
synthesize = SYNTH_EFFORT=$(SYNTH_EFFORT) $(GATESYN) tools/synth.tcl $(1) > $(2) 2>&1

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG)
layout = $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# $(call timing_session,SCRIPT,LOG)
# Timing alone repeats at any thread count, so it runs at THREADS.
timing_session = FLOW_THREADS=$(THREADS) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------
EQUIV_CLOCKS    := clk pclk
EQUIV_CONSTANTS := scan_en: 0
EQUIV_REMOVED   := scan_out
EQUIV_BUDGET_S  ?= 1800

empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# $(call run_prover,FOLDER)
# The prover refuses paths through a link and inputs beside its job, so it
# runs in the real folder with its inputs one level down. Only exit 0 passes.
define run_prover
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; tail -n 3 eqcheck.out; \
  if [ $$status -ne 0 ]; then echo "equivalence: no proof (exit $$status)"; exit 1; fi
grep -h 'Verdict' $(1)/eqcheck.out > $(1)/verdict.txt
endef

# $(call fill_job,TEMPLATE,FOLDER,IGNORED CELLS,GOLDEN X)
fill_job = sed -e "s|@TOP@|$(DESIGN)|" \
    -e "s|@GOLDEN_X@|$(4)|" \
    -e "s|@LIBERTY@|$(call quoted,$(LIB_FILES))|" \
    -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" \
    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
    -e "s|@IGNORED@|$(call quoted,$(3))|" \
    -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
    $(1) > $(2)/job.yaml

# $(call prove_rtl,FOLDER,NETLIST,HINTS)
# The RTL as gatesyn reads it against a netlist of the same run.
define prove_rtl
rm -rf $(1)/inputs $(1)/report.json $(1)/verdict.txt
mkdir -p $(1)/inputs
$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
  --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(RTL_FILES) \
  > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
python3 scripts/drop_ports.py $(2) $(1)/inputs/netlist.v $(DESIGN) $(EQUIV_REMOVED)
cp -r $(3) $(1)/inputs/stages
grep -E '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/reference.findings > $(1)/dont_care.txt; \
  golden_x=free; if [ -s $(1)/dont_care.txt ]; then golden_x=dont_care; fi; \
  $(call fill_job,tools/equiv_rtl.job,$(1),,$$golden_x)
$(call run_prover,$(1))
endef

# $(call prove_netlists,FOLDER,GOLDEN NETLIST,CANDIDATE NETLIST,IGNORED CELLS)
# Two netlists with the same registers, paired by name.
define prove_netlists
rm -rf $(1)/inputs $(1)/report.json $(1)/verdict.txt
mkdir -p $(1)/inputs
python3 scripts/drop_ports.py $(2) $(1)/inputs/golden.v $(DESIGN) $(EQUIV_REMOVED)
python3 scripts/drop_ports.py $(3) $(1)/inputs/candidate.v $(DESIGN) $(EQUIV_REMOVED)
$(call fill_job,tools/equiv_netlists.job,$(1),$(4),free)
$(call run_prover,$(1))
endef

#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------
# $(call simulate,FILE LIST,TOP,PLUSARGS,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --threads $(THREADS) $(3) > $(4) 2>&1
