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
# Macro gates
#------------------------------------------------------------------------------
# The gates whose output reaches only macro clock pins
set macro_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] isBlock] : 1}
  }]
  if {0 ni $loads} {
    lappend macro_gates $inst
  }
}
if {[llength $macro_gates] == 0} {
  error "no gates that clock only macros"
}

#------------------------------------------------------------------------------
# Paths that miss setup
#------------------------------------------------------------------------------
# The repair on routed wires gains little on the last few paths. The cells of
# each path below the margin take their SLVT twins, which keep footprint and
# pins, so no wire moves.
set path_swaps 0
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq "" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] -> base]
        || [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
      continue
    }
    if {[get_lib_cells -quiet */${base}SL] ne ""} {
      replace_cell [get_full_name $cell] ${base}SL
      incr path_swaps
    }
  }
}
puts "ECO: $path_swaps cells to SLVT on paths under the setup margin"

#------------------------------------------------------------------------------
# Violations
#------------------------------------------------------------------------------
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

# Markers that detailed routing left also call for another route, and so do
# the macro gates, which change size
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack  [expr {1e12 * [sta::worst_slack_cmd min]}]
set limits      [limit_violations]
set markers     [route_violations [file join [require_env IN_DIR] reports detail_route_drc.rpt]]
set needed [expr {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $limits > 0 || $markers > 0
  || [llength $macro_gate_groups] > 0}]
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

# Sign-off counts the port delays from a register that it picks at the mean
# clock arrival on its own extraction, and on r22 it read the hold of an
# input at FF 5.9 ps below this stage's figure. While hold is repaired, the
# inputs timed against the core clock arrive earlier by this much, so they
# keep that much more margin.
set eco_input_hold_extra 6

proc set_input_hold_extra {extra} {
  set ports [dict create func {} scan {}]
  foreach port [all_inputs] {
    set name [get_name $port]
    if {[regexp {^(pcie_|aes_|fab_|scan_in)} $name]} {
      dict lappend ports func $port
    }
    if {$name ni {clk pclk test_mode scan_en}} {
      dict lappend ports scan $port
    }
  }
  foreach mode {func scan} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival $::core_clock] -min [expr {-$extra}] [dict get $ports $mode]
  }
  set_mode func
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

#------------------------------------------------------------------------------
# Register skew
#------------------------------------------------------------------------------
# The latest and the earliest registers set the skew. Each buffer or gate
# that drives a register later than the aim past the earliest one takes a
# faster cell: its SLVT twin, or else the next size up, which is legalized
# with the repairs' cells. Each gate that drives a register earlier than the
# aim before the latest one takes a slower threshold, where its enable keeps
# the setup margin, and the slower cells go back if the worst setup slack
# falls below the margin. The repairs resize clock cells too, so the changed
# cells are kept from them. A few rounds, since each change also moves the
# midpoints that the aim counts from.
proc faster_clock_cell {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
    return ${base}SL
  }
  set sizes [dict get $::skew_trim_sizes [lindex [split $master x] 0]]
  set size [lsearch -exact $sizes [string map {_ASAP7_75t_SL ""} $master]]
  if {$size < 0 || $size == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes $size+1]_ASAP7_75t_SL
}

proc slower_clock_cell {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return $base[dict get {SL L L R} $vt]
  }
  return ""
}

# The buffer or gate that drives a clock pin, and above it the chain of
# cells that drive only the cell below them
proc clock_drivers {pin} {
  set cells {}
  while {1} {
    set net [get_nets -of_objects $pin]
    if {[llength $cells] > 0 && [llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {![regexp {^(BUF|ICG)} $master] || ([$inst isDoNotTouch] && [get_full_name $cell] ni $::skew_trimmed)} {
      break
    }
    lappend cells [get_full_name $cell]
    set pin [get_pins [get_full_name $cell]/[expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return $cells
}

proc swap_clock_cell {cell master} {
  set inst [[ord::get_db_block] findInst $cell]
  $inst setDoNotTouch 0
  replace_cell $cell $master
  $inst setDoNotTouch [expr {$cell in $::skew_trimmed}]
}

proc change_clock_cell {cell master} {
  if {$cell ni $::skew_trimmed} {
    lappend ::skew_trimmed $cell
  }
  swap_clock_cell $cell $master
}

set skew_trimmed {}
proc trim_register_skew {} {
  for {set round 0} {$round < $::skew_trim_rounds} {incr round} {
    set midpoints [dict get [::clock_arrival::sinks $::core_clock] SS]
    set earliest [tcl::mathfunc::min {*}[dict values $midpoints]]
    set latest   [tcl::mathfunc::max {*}[dict values $midpoints]]
    set faster {}
    set slower {}
    dict for {pin midpoint} $midpoints {
      set cells [clock_drivers $pin]
      if {$midpoint > $earliest + $::skew_trim_aim} {
        foreach cell $cells {
          set master [get_property [get_cells $cell] ref_name]
          if {[faster_clock_cell $master] ne ""} {
            dict set faster $cell [faster_clock_cell $master]
          }
        }
      } elseif {$midpoint < $latest - $::skew_trim_aim && [llength $cells] > 0} {
        set cell [lindex $cells 0]
        set master [get_property [get_cells $cell] ref_name]
        if {[string match ICG* $master] && [slower_clock_cell $master] ne ""} {
          dict set slower $cell [list $master [slower_clock_cell $master]]
        }
      }
    }
    set order [lsort -real -stride 2 -index 1 $midpoints]
    puts [format "ECO: register skew %.1f ps, from %s to %s, %d clock cells faster, %d gates slower" \
      [expr {$latest - $earliest}] [get_full_name [lindex $order 0]] [get_full_name [lindex $order end-1]] \
      [dict size $faster] [dict size $slower]]
    if {[dict size $faster] + [dict size $slower] == 0} {
      break
    }
    dict for {cell master} $faster {
      change_clock_cell $cell $master
    }
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set kept {}
    dict for {cell masters} $slower {
      swap_clock_cell $cell [lindex $masters 1]
      if {[get_property [get_pins $cell/ENA] slack_max] < $::eco_setup_margin} {
        swap_clock_cell $cell [lindex $masters 0]
      } else {
        dict set kept $cell $masters
      }
    }
    if {[sta::worst_slack_cmd max] * 1e12 < min($worst, $::eco_setup_margin)} {
      dict for {cell masters} $kept {
        swap_clock_cell $cell [lindex $masters 0]
      }
      puts "ECO: slower gates taken back for setup"
      set kept {}
    }
    dict for {cell masters} $kept {
      change_clock_cell $cell [lindex $masters 1]
    }
  }
}

set touched 0
set cells_added 0
set strong_gates {}
if {$needed} {
  guard_macro_pins
  remove_fillers
  set before [net_signatures]

  # A macro clock pin loads its gate with 25 fF, the tracker's two with
  # 50 fF, and the clock pins of the key tables lie 38 um from the nearest
  # row, across the macro. The largest plain gate leaves them at 64 to 87 ps
  # of slew at SS, so the gates of the groups in the settings take the
  # strongest gate, kept from the repairs. It is wider, so it is legalized
  # and its nets are routed again below.
  foreach gate $macro_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      foreach group $macro_gate_groups {
        if {[string match [dict get $macro_patterns $group] [[$iterm getInst] getName]] && $gate ni $strong_gates} {
          lappend strong_gates $gate
        }
      }
    }
  }
  if {[llength $strong_gates] == 0} {
    error "no macro gates in the groups $macro_gate_groups"
  }
  foreach gate $strong_gates {
    replace_cell [$gate getName] $macro_gate_cell
    $gate setDoNotTouch 1
  }
  puts "ECO: [llength $strong_gates] macro gates set to $macro_gate_cell"

  set cells_before [llength [$block getInsts]]

  global_route -start_incremental

  # The scan enable is held constant in both modes, so the timer sees no
  # slew on its tree, while sign-off checks it there. Repairs before the tree
  # stage put weak inverter pairs into it (28 pins over the SS slew limit of
  # 320 ps in the first sign-off of r17), so the case analysis is lifted for
  # the design repair and set again after it.
  set enable_port [get_ports $scan_enable_port]
  foreach mode {func scan} {
    set_mode $mode
    unset_case_analysis $enable_port
  }
  set_mode func
  repair_design
  foreach {mode value} {func 0 scan 1} {
    set_mode $mode
    set_case_analysis $value $enable_port
  }
  set_mode func
  repair_timing -setup -setup_margin $eco_setup_margin
  trim_register_skew

  # The repair pads every end that meets a hold margin of zero or more by a
  # few ps, which took about 2,000 cells on this design. The margin is added
  # to the hold uncertainty of both modes instead, and the repair aims just
  # under zero, where it pads nothing.
  set_hold_uncertainty $eco_hold_margin
  set_input_hold_extra $eco_input_hold_extra
  repair_timing -hold -hold_margin -0.01
  set_input_hold_extra 0
  set_hold_uncertainty 0

  # Hold cells near their loads
  # The hold repair puts a cell next to the driver, and in r23 an HB1 cell
  # drove a key table's data pin over 30 um of wire at 427 ps of slew at SS.
  # A hold cell over a slew limit moves to the centroid of its loads, so the
  # stronger driver takes the long wire.
  with_output_to_variable text {report_check_types -max_slew -violators}
  set moved 0
  foreach {- name} [regexp -all -inline -line {^(hold\d+)/Y\s} $text] {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr moved
    }
  }
  puts "ECO: $moved hold cells over the slew limit moved to their loads"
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

if {$needed} {
  set violations [route_violations [file join $report_dir eco_drc.rpt]]
  extract_parasitics -for_timing -ext_model_file $rules
} else {
  set violations "not rerouted"
}

#------------------------------------------------------------------------------
# Leakage
#------------------------------------------------------------------------------
# Synthesis and the repairs leave SLVT cells on paths with slack to spare,
# and an SLVT cell leaks about six times as much as its LVT twin. On the r19
# layout 11.6% of the cells were SLVT and gave 70% of the leakage, which put
# the idle ratio over its limit. Each such cell off the clock network takes
# its twin, largest slack first, and keeps it only where every path through
# it keeps the floor of setup slack and its hold slack does not fall below
# the hold margin. The twin keeps footprint and pins, so no wire moves.
proc clock_network_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc cell_slacks {name} {
  set setup 1e9
  set hold  1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

set leakage_swap_slack 20
set leakage_swap_floor 10
set leakage_candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)SL$} [[$inst getMaster] getName] -> base]
      || [$inst isDoNotTouch] || [clock_network_cell $inst] || [get_lib_cells -quiet */${base}L] eq ""} {
    continue
  }
  set setup [lindex [cell_slacks [$inst getName]] 0]
  if {$setup >= $leakage_swap_slack} {
    lappend leakage_candidates [list [$inst getName] $base $setup]
  }
}

set leakage_swaps {}
foreach candidate [lsort -real -decreasing -index 2 $leakage_candidates] {
  lassign $candidate name base
  set hold_before [lindex [cell_slacks $name] 1]
  replace_cell $name ${base}L
  lassign [cell_slacks $name] setup hold
  if {$setup < $leakage_swap_floor || $hold < min($hold_before, $eco_hold_margin)} {
    replace_cell $name ${base}SL
  } else {
    dict set leakage_swaps $name $base
  }
}

# A twin's pins also load the cells before it, so paths that no longer keep
# the floor in either mode take their SLVT cells back
foreach mode {func scan} {
  set_mode $mode
  for {set round 0} {$round < 10} {incr round} {
    set restored 0
    foreach {delay floor} [list max $leakage_swap_floor min $eco_hold_margin] {
      foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell ne "" && [dict exists $leakage_swaps [get_full_name $cell]]} {
            replace_cell [get_full_name $cell] [dict get $leakage_swaps [get_full_name $cell]]SL
            dict unset leakage_swaps [get_full_name $cell]
            incr restored
          }
        }
      }
    }
    if {$restored == 0} {
      break
    }
  }
}
set_mode func
puts "ECO: [dict size $leakage_swaps] of [llength $leakage_candidates] SLVT cells to LVT for leakage"

save_stage 12_eco
save_result

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
write_report eco_changes.txt [format "Clock root           %s to %s\nPath cells to SLVT   %d\nMacro gates          %d to %s\nClock cells for skew %d\nRepair needed        %s\nCells added          %d\nNets rerouted        %d\nRouter violations    %s\nCells to LVT         %d" \
  [$root_buffer getName] $clock_root_twin $path_swaps [llength $strong_gates] $macro_gate_cell [llength $skew_trimmed] \
  [expr {$needed ? "yes" : "no"}] $cells_added $touched $violations [dict size $leakage_swaps]]
report_stage eco
