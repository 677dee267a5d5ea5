#==============================================================================
# final.tcl  Final timing reports, parasitics, netlist and views
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 12_eco read_corner_libraries
set_wire_values

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
write_def [file join $out_dir $design_name.def]
# Filler cells carry no logic and are left out of the netlist. They have no
# timing view, so their names come from the layout libraries.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $filler_cells {
      if {[string match $pattern [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $fillers [file join $out_dir $design_name.v]
write_abstract_lef -bloat_occupied_layers [file join $out_dir $design_name.lef]

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners' files hold the
# same wires. Each corner gets its own file to read by name.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach corner {SS FF} {
  write_spef [file join $out_dir ${design_name}_$corner.spef]
}

#------------------------------------------------------------------------------
# Constraints by mode
#------------------------------------------------------------------------------
# Read on the extracted wires of each corner, as sign-off reads them. The
# hand-off takes each grade's constraints from its routed timing reports.
set ::clock_tree_built 1
read_modes [list spef [file join $out_dir ${design_name}_%s.spef]]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
# Setup at SS and hold at SS and FF in each mode
foreach {mode prefix} {func "" scan scan_} {
  report_checks -path_delay max -scenes ${prefix}SS -group_path_count 20 -format end \
    > [file join $report_dir final_${mode}_setup_SS.rpt]
  report_checks -path_delay max -scenes ${prefix}SS -fields {slew cap fanout} -digits 1 \
    > [file join $report_dir final_${mode}_setup_SS_paths.rpt]
  foreach corner {SS FF} {
    report_checks -path_delay min -scenes $prefix$corner -group_path_count 20 -format end \
      > [file join $report_dir final_${mode}_hold_$corner.rpt]
    report_checks -path_delay min -scenes $prefix$corner -fields {slew cap fanout} -digits 1 \
      > [file join $report_dir final_${mode}_hold_${corner}_paths.rpt]
  }
}

check_setup -verbose -unconstrained_endpoints > [file join $report_dir final_unconstrained.rpt]
report_clock_min_period > [file join $report_dir final_min_period.rpt]
report_design_area > [file join $report_dir final_area.rpt]

report_stage final
