#==============================================================================
# synth.tcl  Synthesis of the slice with gatesyn
#==============================================================================

set top       $::env(DESIGN)
set out_dir   $::env(OUT_DIR)

set_thread_count $::env(FLOW_THREADS)

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------
# The standard cells come first because the first library sets the units
read_liberty {*}$::env(LIB_FILES)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# LVT is the base and SLVT serves the late paths, so RVT is barred; cells that
# the RTL places (clock gates) stay as written. DFFHQx4 and DFFLQx4 have no
# scan twin, scan flops come from the layout, and the smallest sizes are barred
# as in the platform's own flow.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
read_rtl -top $top {*}$argv

# Every register of the RTL stays under its own name and polarity, so the
# sign-off RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers

# Register enables of four bits or more become clock gates, which takes the
# enable multiplexer off every such flop and stops its clock when idle. The
# layout ties each inferred gate's test pin to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
set_design_rules -same_polarity

# Units stay as modules for the count by unit; logic still crosses them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC)

# Placement costs paths more than the 5% of sign-off, so synthesis plans for 10%
set_timing_derate -late 1.10 -cell_delay

# Port budgets count from the mean clock arrival at the registers, so clocks
# are timed as ideal there; gatesyn would else add the tree's depth to inputs
# and take it from outputs.
set_clock_latency 0 [all_clocks]

# gatesyn does not carry case analysis through cells, and its estimate keeps
# arcs that set_disable_timing cuts. The test legs (A2) of the clock and reset
# selects are dead while test_mode is low, as the timer finds from the
# functional constraints, so synthesis takes them as false paths.
set test_selects [get_cells -hierarchical -filter {ref_name == AO22x2_ASAP7_75t_R} *u_select]
if {[llength $test_selects] == 0} {
  error "no clock or reset select (u_select) found"
}
set test_legs [lmap cell $test_selects {get_pins [get_full_name $cell]/A2}]
set_false_path -through $test_legs

#------------------------------------------------------------------------------
# Mapping
#------------------------------------------------------------------------------
# Rewrites that eqcheck cannot follow are left out. Without this the proof
# against the RTL found no relation between the registers in 23 minutes
# (STREAMS=32, reset named); with it the proof passes in one to two minutes.
synthesize -effort $::env(SYNTH_EFFORT) -provable -stages $out_dir/stages

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/${top}_units.v

report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_cell_usage             > $out_dir/cells_by_module.rpt
report_check_types            > $out_dir/electrical.rpt
report_power                  > $out_dir/power.rpt
