#==============================================================================
# eco.mk  Release 1.2 handshake ECO on the routed 1.1 layout
#==============================================================================

# The 1.1 stages above build the frozen layout unchanged. This ECO takes its
# routed database, and its own build folder then holds the patched sources,
# their synthesis, the changed layout and its views.
FUNC_ECO_NAME    := $(DESIGN)_eco
FUNC_ECO_BUILD   := build/$(FUNC_ECO_NAME)
FUNC_ECO_SOURCES := $(FUNC_ECO_BUILD)/sources
FUNC_ECO_JSON    := $(FUNC_ECO_BUILD)/design.json
FUNC_ECO_PATCHES := eco/rtl.patch eco/bench.patch
FUNC_ECO_SCRIPT  := eco/handshake_eco.tcl
FUNC_ECO_DIR     := $(FUNC_ECO_BUILD)/eco
FUNC_ECO_DB      := $(FUNC_ECO_DIR)/$(DESIGN).odb
FUNC_ECO_CONFIG  := signoff/$(FUNC_ECO_NAME).toml

# The stages after the ECO run from this makefile again on the ECO's folder.
# The ECO's database stands for the 1.1 ECO stage there, and -o keeps make
# from building that stage anew.
FUNC_ECO_MAKE := $(MAKE) --no-print-directory -o $(FUNC_ECO_DB) BUILD=$(FUNC_ECO_BUILD) \
  DESIGN_JSON=$(FUNC_ECO_JSON) SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt \
  BUMP_REPORT=$(FLOORPLAN_DIR)/reports/bumps.rpt THREADS=$(THREADS) FUNC_ECO_INNER=1

# Inside that call the ECO's folder is the build folder, and the rules below
# would name the same files as the 1.1 ECO stage's
ifndef FUNC_ECO_INNER

.PHONY: eco-sources eco-synth eco-layout eco-views eco-checks eco-function-checks eco-picture

#------------------------------------------------------------------------------
# Patched sources
#------------------------------------------------------------------------------
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.sh tb/models/*.sv))

eco-sources: $(FUNC_ECO_JSON)

$(FUNC_ECO_SOURCES)/inputs.sha256: FORCE
	@$(STAMP) $@ $(FUNC_ECO_PATCHES) eco/eco_design.py $(DESIGN_JSON) $(FROZEN_SOURCES)

$(FUNC_ECO_JSON): $(FUNC_ECO_SOURCES)/inputs.sha256
	rm -rf $(FUNC_ECO_SOURCES)/rtl $(FUNC_ECO_SOURCES)/tb $@
	cp -r rtl tb $(FUNC_ECO_SOURCES)/
	for patch in $(FUNC_ECO_PATCHES); do \
	  patch -p0 -s -d $(FUNC_ECO_SOURCES) --no-backup-if-mismatch < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; done
	python3 eco/eco_design.py $(DESIGN_JSON) $(FUNC_ECO_SOURCES) > $@.new && mv $@.new $@

#------------------------------------------------------------------------------
# Synthesis of the patched RTL
#------------------------------------------------------------------------------
# The sign-off command proves the ECO's netlist against this one
eco-synth: $(FUNC_ECO_JSON)
	$(FUNC_ECO_MAKE) synth

#------------------------------------------------------------------------------
# Layout change
#------------------------------------------------------------------------------
eco-layout: $(FUNC_ECO_DB)

$(FUNC_ECO_DIR)/inputs.sha256: FORCE | $(ECO_DB)
	@$(STAMP) $@ $(ECO_DB) $(FUNC_ECO_SCRIPT) $(LAYOUT_SETTINGS) $(SDC) $(SCAN_SDC) $(KIT_VIEWS) \
	  -- "$(LAYOUT_VERSION)"

$(FUNC_ECO_DB): $(FUNC_ECO_DIR)/inputs.sha256
	rm -f $(FUNC_ECO_DIR)/*.odb $(FUNC_ECO_DIR)/*.def
	export OUT_DIR=$(FUNC_ECO_DIR) IN_DIR=$(ECO_DIR); \
	  $(call layout,$(FUNC_ECO_SCRIPT),$(FUNC_ECO_DIR)/handshake_eco.log) \
	  || { tail -n 30 $(FUNC_ECO_DIR)/handshake_eco.log; exit 1; }
	$(call check_results,eco-layout,$@ $(FUNC_ECO_DIR)/12_eco.odb $(FUNC_ECO_DIR)/$(DESIGN).def)

#------------------------------------------------------------------------------
# Views, timing, power and hand-off of the changed layout
#------------------------------------------------------------------------------
eco-views: $(FUNC_ECO_DB) eco-synth
	$(FUNC_ECO_MAKE) final gds timing-reports handoff-folder

eco-checks: eco-views
	$(FUNC_ECO_MAKE) checks check-pin-order

eco-picture: eco-views
	$(FUNC_ECO_MAKE) doc-picture

#------------------------------------------------------------------------------
# Design, testbench and mutants of the patched sources, for CI
#------------------------------------------------------------------------------
FUNC_ECO_FUNCTION_DIR := $(FUNC_ECO_BUILD)/signoff_function

eco-function-checks: $(FUNC_ECO_JSON)
	mkdir -p $(FUNC_ECO_FUNCTION_DIR)
	$(SIGNOFF) run $(FUNC_ECO_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(FUNC_ECO_FUNCTION_DIR) \
	  > $(FUNC_ECO_FUNCTION_DIR).log 2>&1 || { tail -n 60 $(FUNC_ECO_FUNCTION_DIR).log; exit 1; }
	@grep -E '^(SIGNOFF|  *(pass|fail|FAIL|open))' $(FUNC_ECO_FUNCTION_DIR).log | tail -n 20

endif
