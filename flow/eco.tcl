#==============================================================================
# eco.tcl  Repair of the last violations on the routed design
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 11_detail_route read_corner_libraries
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

set block [ord::get_db_block]
set rules [file join $platform_dir rcx_patterns.rules]

set ::clock_tree_built 1
read_modes extracted
report_stage eco_before

#------------------------------------------------------------------------------
# Clock root
#------------------------------------------------------------------------------
# Every register's clock passes the root buffer, so its SLVT twin takes the
# same delay off each register's latency and leaves skew alone. The twin has
# the same footprint and pins, so the root's wires stay as routed.
set root_loads [[[$block findBTerm $core_clock] getNet] getITerms]
if {[llength $root_loads] != 1} {
  error "the $core_clock port drives [llength $root_loads] pins, not the root buffer alone"
}
set root_buffer [[lindex $root_loads 0] getInst]
set root_master [[$root_buffer getMaster] getName]
if {$root_master ne $clock_root_buffer} {
  error "the $core_clock root [$root_buffer getName] is $root_master, not $clock_root_buffer"
}
replace_cell [$root_buffer getName] $clock_root_twin
puts "ECO: clock root [$root_buffer getName] from $root_master to $clock_root_twin"

#------------------------------------------------------------------------------
# Violations
#------------------------------------------------------------------------------
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

# Markers that detailed routing left also call for another route
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack  [expr {1e12 * [sta::worst_slack_cmd min]}]
set limits      [limit_violations]
set markers     [route_violations [file join [require_env IN_DIR] reports detail_route_drc.rpt]]
set needed [expr {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $limits > 0 || $markers > 0}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d limit violations, %d router markers" \
  $setup_slack $hold_slack $limits $markers]

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# Hold uncertainty of every clock in both modes, raised by extra ps over the
# value that the mode's constraints set
proc sdc_hold_uncertainty {sdc} {
  set values [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} [sdc_text $sdc]]
  set values [lsort -unique [lmap {line value} $values {set value}]]
  if {[llength $values] != 1} {
    error "$sdc sets [llength $values] different hold uncertainties"
  }
  return $values
}

proc set_hold_uncertainty {extra} {
  foreach {mode sdc} [list scan [require_env SCAN_SDC] func [require_env SDC]] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {[sdc_hold_uncertainty $sdc] + $extra}] [all_clocks]
  }
}

# Each net's pins, places and cells before the repair, so that the wires of
# every net that the repair touched can be taken out afterwards
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set touched 0
set cells_added 0
if {$needed} {
  guard_macro_pins
  remove_fillers
  set before [net_signatures]

  set cells_before [llength [$block getInsts]]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin

  # The repair pads every end that meets a hold margin of zero or more by a
  # few ps, which took about 2,000 cells on this design. The margin is added
  # to the hold uncertainty of both modes instead, and the repair aims just
  # under zero, where it pads nothing.
  set_hold_uncertainty $eco_hold_margin
  repair_timing -hold -hold_margin -0.01
  set_hold_uncertainty 0
  detailed_placement
  global_route -end_incremental

  set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "ECO: rerouting $touched nets"

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           [file join $report_dir eco_drc.rpt] \
    -verbose              1

  release_macro_pins
  filler_placement $filler_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose -report_file_name [file join $report_dir eco_legality.rpt]
}

save_stage 12_eco
save_result

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
if {$needed} {
  set violations [route_violations [file join $report_dir eco_drc.rpt]]
  extract_parasitics -for_timing -ext_model_file $rules
} else {
  set violations "not rerouted"
}
write_report eco_changes.txt [format "Clock root           %s to %s\nRepair needed        %s\nCells added          %d\nNets rerouted        %d\nRouter violations    %s" \
  [$root_buffer getName] $clock_root_twin [expr {$needed ? "yes" : "no"}] $cells_added $touched $violations]
report_stage eco
