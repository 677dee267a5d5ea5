#==============================================================================
# common.tcl  Reading, saving and guards shared by the stages
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

set platform_dir [require_env PLATFORM_DIR]
set out_dir      [require_env OUT_DIR]
set report_dir   [file join $out_dir reports]
file mkdir $report_dir

set_thread_count [require_env FLOW_THREADS]

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------
proc read_layout_libraries {} {
  foreach lef [concat [require_env TECH_LEF] [require_env CELL_LEFS] [require_env MACRO_LEFS]] {
    read_lef $lef
  }
}

proc read_timing_libraries {} {
  foreach lib [require_env LIB_FILES] {
    read_liberty $lib
  }
}

# Setup is judged at SS and hold at both corners. The macros have one view,
# which serves both.
proc read_corner_libraries {} {
  define_corners SS FF
  foreach lib [require_env LIB_FILES] {
    read_liberty -corner SS $lib
  }
  foreach lib [require_env LIB_FILES_FAST] {
    read_liberty -corner FF $lib
  }
}

# Both modes in one session: functional at SS and FF, and scan shift at the
# same corners. Repairs then see the shift paths, whose hold matters as much.
# Each mode's constraints pick its port reference register from the clock
# arrivals, so the wires are loaded into the mode's scenes before its file is
# read: estimated from placement or global routes, extracted, or from the
# SPEF files named by a pattern with %s for the corner.
proc read_modes {{wires none}} {
  load_wires $wires {SS FF}
  read_constraints [require_env SDC] func
  set_mode scan

  # A second reading keeps the scenes of the first
  if {"scan_SS" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene scan_SS -mode scan -liberty [require_env LIB_FILES]
    define_scene scan_FF -mode scan -liberty [require_env LIB_FILES_FAST]
  }
  load_wires $wires {scan_SS scan_FF}
  read_constraints [require_env SCAN_SDC] scan
  set_mode func
}

proc load_wires {wires scenes} {
  lassign $wires kind spef
  switch -- $kind {
    none {}
    placement -
    global_routing {
      estimate_parasitics -$kind
    }
    extracted {
      extract_parasitics -for_timing -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    }
    spef {
      foreach scene $scenes {
        read_spef -corner $scene [format $spef [string map {scan_ ""} $scene]]
      }
    }
    default {
      error "unknown wires for the constraints: $wires"
    }
  }
}

proc set_repair_cells {} {
  set barred {}
  foreach cell [get_lib_cells $::dont_use_patterns] {
    set keep 0
    foreach pattern $::dont_use_exceptions {
      if {[string match $pattern [get_name $cell]]} {
        set keep 1
      }
    }
    if {!$keep} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

proc set_wire_values {} {
  source [file join $::platform_dir setRC.tcl]
  foreach {layer resistance} $::supply_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
proc stage_file {name} {
  return [file join $::out_dir $name.odb]
}

# A stage reads its input from the output folder, or else from the folder
# of the previous make stage
proc load_stage {name {libraries read_timing_libraries}} {
  set file [stage_file $name]
  if {![file exists $file] && [info exists ::env(IN_DIR)]} {
    set file [file join $::env(IN_DIR) $name.odb]
  }
  read_db $file
  $libraries
}

# The last step of a make stage also writes its result under the design's name
proc save_result {} {
  write_db [file join $::out_dir $::design_name.odb]
  write_def [file join $::out_dir $::design_name.def]
}

proc save_stage {name} {
  write_db [stage_file $name]
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc write_report {name text} {
  set channel [open [file join $::report_dir $name] w]
  puts $channel $text
  close $channel
  puts $text
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# An SDC query that matches nothing only warns in the timer, and the
# constraint behind it then silently does nothing. Each query is wrapped
# while the file is read and the stage stops on the first empty one.
proc read_constraints {{sdc ""} {mode ""}} {
  if {$sdc eq ""} {
    set sdc [require_env SDC]
  }
  set options {}
  if {$mode ne ""} {
    set options [list -mode $mode]
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::empty_queries {}

  foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set result [uplevel 1 [list checked_QUERY {*}$args]]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::empty_queries "QUERY $args"
      }
      return $result
    }]
  }

  set failed [catch {read_sdc {*}$options $sdc} message]

  foreach query $queries {
    rename $query {}
    rename checked_$query $query
  }

  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[llength $::empty_queries] > 0} {
    foreach query $::empty_queries {
      puts "Error: constraint query matches nothing: $query"
    }
    error "[llength $::empty_queries] constraint queries in $sdc match nothing"
  }
}

# A grade's constraints source the file that both grades share. Its text
# takes the place of the source line, for readers of the constraint text.
proc sdc_text {sdc} {
  set channel [open $sdc]
  set lines {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines [sdc_text $included]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return [join $lines \n]
}

#------------------------------------------------------------------------------
# Clock gate enables
#------------------------------------------------------------------------------
# A gate near the root sees its clock long before the registers that launch
# its enable. The repairs size the gates, but were not seen to give them SLVT
# cells, so a gate whose enable misses the margin on a trial tree takes the
# SLVT cell of its size, whose setup time at SS is about 23 ps shorter than
# the RVT cell's. Pins and outline are the same.
proc late_gate_enables {margin} {
  set late {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    if {![string match *_ASAP7_75t_SL [get_property $gate ref_name]]
        && [get_property [get_pins [get_full_name $gate]/ENA] slack_max] < $margin} {
      lappend late [get_full_name $gate]
    }
  }
  return $late
}

proc speed_up_gates {gates} {
  foreach gate $gates {
    if {$gate eq ""} {
      continue
    }
    set master [get_property [get_cells $gate] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} {
      error "clock gate $gate is $master, which has no SLVT twin"
    }
    replace_cell $gate ${base}SL
    puts [format "clock gate %s from %s to %sSL, enable slack %.1f ps" $gate $master $base \
      [get_property [get_pins $gate/ENA] slack_max]]
  }
  puts "clock gates to SLVT for their enables: [llength $gates]"
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Obstructions over the pin columns of the guarded macros, for the routers
# only. They are taken out again before a routed database is written.
proc guard_macro_pins {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::pin_guard_layer]
  set guard [dbu $::pin_guard_width]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::pin_guard_masters} {
      continue
    }
    set left ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      }
      set left   [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right  [expr {max($right, [$box xMax])}]
      set top    [expr {max($top, [$box yMax])}]
    }
    odb::dbObstruction_create $block $layer [expr {$left - $guard}] [expr {$bottom - $guard}] \
      [expr {$right + $guard}] [expr {$top + $guard}]
  }
}

proc release_macro_pins {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction getInstance] eq "NULL" && [[$obstruction getBBox] getTechLayer] ne "NULL" \
        && [[[$obstruction getBBox] getTechLayer] getName] eq $::pin_guard_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# Violations that the router left, from its report
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

#------------------------------------------------------------------------------
# Stage reports
#------------------------------------------------------------------------------
# Worst slack of one corner over its path groups, in ps
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S.*\s(-?[0-9.]+)\s*$} $line -> slack] && ![string match Group* $line]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc cell_counts {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  }
  return [list $cells $slvt $area]
}

# A short summary in the log and the report folder, with the worst paths
proc report_stage {name} {
  report_checks -path_delay max -scenes SS -group_path_count 5 -format end > [file join $::report_dir ${name}_setup.rpt]
  report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > [file join $::report_dir ${name}_worst.rpt]
  foreach corner {SS FF} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end > [file join $::report_dir ${name}_hold_$corner.rpt]
  }
  report_clock_skew -digits 1 > [file join $::report_dir ${name}_skew.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $::report_dir ${name}_limits.rpt]

  set lines [list $name]
  lappend lines [format "  %-22s %10.1f ps" "setup WNS SS" [corner_slack SS max]]
  lappend lines [format "  %-22s %10.1f ps" "setup TNS" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    lappend lines [format "  %-22s %10.1f ps" "hold WNS $scene" [corner_slack $scene min]]
  }
  lappend lines [format "  %-22s %10.1f ps" "hold TNS" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]

  # Slowest clock pins of registers, gates and macros at SS
  set clock_pins [sta::all_registers -clock_pins]
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
    lappend clock_pins [get_pins [get_full_name $gate]/CLK]
  }
  set slews [lsort -real -decreasing -index 0 \
    [lmap pin $clock_pins {list [get_property $pin slew_max_rise] [get_full_name $pin]}]]
  set text [join [lmap row [lrange $slews 0 19] {format "%8.1f ps  %s" {*}$row}] \n]
  set channel [open [file join $::report_dir ${name}_clock_slew.rpt] w]
  puts $channel $text
  close $channel
  lappend lines [format "  %-22s %10.1f ps" "clock pin slew SS" [lindex $slews 0 0]]

  lassign [cell_counts] cells slvt area
  lappend lines [format "  %-22s %10d" cells $cells]
  lappend lines [format "  %-22s %10.1f %%" "SLVT cells" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "  %-22s %10.1f um2" "cell area" $area]

  # Clock arrival at the macros against the registers' mean, at SS
  set mean [mean_clock_arrival $::core_clock SS]
  lappend lines [format "  %-22s %10.1f ps" "register clock mean SS" $mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
      lappend lines [format "  %-48s %+8.1f ps" [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
  }
  write_report ${name}.rpt [join $lines \n]
}

proc report_tns_summary {name} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $name \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
