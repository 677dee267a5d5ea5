#==============================================================================
# global_route.tcl  Global routing and repair on the routes
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 9_cts read_corner_libraries
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

guard_macro_pins

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

#------------------------------------------------------------------------------
# Routes
#------------------------------------------------------------------------------
# Overflow stops the stage, with the congestion report left for a look.
global_route \
  -congestion_report_file [file join $report_dir global_route_congestion.rpt] \
  -verbose

# The routes' wires come before the constraints, which pick the port
# reference register from the clock arrivals
set ::clock_tree_built 1
read_modes global_routing
report_tns_summary global_route_before_repair

#------------------------------------------------------------------------------
# Repair on the routes
#------------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose -report_file_name [file join $report_dir global_route_legality.rpt]

# The platform's technology LEF has no antenna rules, so there is nothing to
# check or repair here.

save_stage 10_global_route
write_guides [file join $out_dir 10_global_route.guide]

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage global_route
