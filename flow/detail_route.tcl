#==============================================================================
# detail_route.tcl  Detailed routing and filler cells
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 10_global_route read_corner_libraries
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Routes
#------------------------------------------------------------------------------
if {![grt::have_routes]} {
  read_guides [file join [file dirname [stage_file 10_global_route]] 10_global_route.guide]
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [file join $report_dir detail_route_drc.rpt] \
  -verbose              1

release_macro_pins

#------------------------------------------------------------------------------
# Filler cells
#------------------------------------------------------------------------------
# Every row is filled, because the kit's rules want continuous wells and
# implants.
filler_placement $filler_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose -report_file_name [file join $report_dir detail_route_legality.rpt]

# The database and DEF are written before any extraction, which drops the
# router's patches
save_stage 11_detail_route
save_result

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
set violations [route_violations [file join $report_dir detail_route_drc.rpt]]
write_report detail_route_drc.txt "Router violations after detailed routing: $violations"

set ::clock_tree_built 1
read_modes extracted
report_stage detail_route
