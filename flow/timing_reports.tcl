#==============================================================================
# timing_reports.tcl  Routed timing of one mode at one corner
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, because delays of several loaded corners mix in the
# clock latencies and in the port budgets that count from them
set mode   [require_env MODE]
set corner [require_env CORNER]
set libraries [dict get {SS LIB_FILES FF LIB_FILES_FAST} $corner]

read_layout_libraries
foreach lib [require_env $libraries] {
  read_liberty $lib
}
read_verilog [require_env NETLIST]
link_design $design_name

# The SDC picks its port reference register from the clock arrivals, so the
# extracted wires are read first, as sign-off reads them
read_spef [require_env SPEF]
set ::clock_tree_built 1
read_constraints [require_env MODE_SDC]

set prefix [file join $out_dir ${mode}_$corner]
set lines {}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc add_line {args} {
  lappend ::lines [format {*}$args]
}

#------------------------------------------------------------------------------
# Slack by clock group
#------------------------------------------------------------------------------
# Each endpoint is counted once, in the group of its worst path. Ports count
# as inputs and outputs of the clock that times them, and paths held only by
# a maximum delay are kept apart from the clocked ones.
proc group_name {end} {
  set start_clock [get_property $end startpoint_clock]
  set end_clock   [get_property $end endpoint_clock]
  set from [expr {$start_clock eq "" ? "unclocked" : [get_name $start_clock]}]
  set to   [expr {$end_clock eq "" ? "unclocked" : [get_name $end_clock]}]
  if {[[get_property $end startpoint] is_top_level_port]} {
    set from "inputs ($from)"
  }
  if {[[get_property $end endpoint] is_top_level_port]} {
    set to "outputs ($to)"
  }
  set name "$from -> $to"
  if {[$end is_path_delay]} {
    append name " bound"
  }
  return $name
}

foreach {side label} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $label paths found"
  }
  set groups [dict create]
  foreach end $ends {
    set slack [ps [$end slack]]
    set name [group_name $end]
    if {![dict exists $groups $name]} {
      dict set groups $name [list $slack 0.0 0 0]
    }
    lassign [dict get $groups $name] worst total count failing
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    incr count
    dict set groups $name [list $worst $total $count $failing]
  }

  set table [open $prefix.${label}_groups.rpt w]
  puts $table [format "%-40s %10s %12s %10s %8s" group "WNS ps" "TNS ps" endpoints failing]
  set overall_worst ""
  set overall_total 0.0
  foreach name [lsort [dict keys $groups]] {
    lassign [dict get $groups $name] worst total count failing
    puts $table [format "%-40s %10.1f %12.1f %10d %8d" $name $worst $total $count $failing]
    if {$overall_worst eq "" || $worst < $overall_worst} {
      set overall_worst $worst
    }
    set overall_total [expr {$overall_total + $total}]
  }
  close $table

  add_line "%-34s %10.1f ps" "$label WNS" $overall_worst
  add_line "%-34s %10.1f ps" "$label TNS" $overall_total
  foreach name [lsort [dict keys $groups]] {
    lassign [dict get $groups $name] worst total count failing
    add_line "  %-32s %10.1f ps  %6d endpoints  %4d failing" $name $worst $count $failing
  }

  # The worst 20 endpoints of the whole design. The report counts paths by
  # group, so it is taken past the 20th slack and cut after 20 paths.
  set last [ps [[lindex $ends [expr {min(19, [llength $ends] - 1)}]] slack]]
  with_output_to_variable text [list report_checks -path_delay $side -sort_by_slack \
    -group_path_count 40 -endpoint_path_count 1 -slack_max [format %.1f [expr {$last + 1.0}]] \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 1]
  set starts [regexp -all -inline -indices -line {^Startpoint:} $text]
  set wanted [expr {min(20, [llength $ends])}]
  if {[llength $starts] < $wanted} {
    error "$label path report holds [llength $starts] paths, not $wanted"
  }
  if {[llength $starts] > $wanted} {
    set text [string range $text 0 [expr {[lindex $starts $wanted 0] - 1}]]
  }
  set channel [open $prefix.${label}_paths.rpt w]
  puts $channel $text
  close $channel
}

#------------------------------------------------------------------------------
# Clock latency and skew
#------------------------------------------------------------------------------
# Stages of the clock path, found by instance name
set root_gate_pattern  *_root_gate.*
set test_mux_pattern   ${apb_clock_mux}.*

proc cell_stage {inst} {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match $::test_mux_pattern $name]} {
    return mux
  }
  if {[string match ICG* $cell]} {
    return [expr {[string match $::root_gate_pattern $name] ? "root_gate" : "leaf_gate"}]
  }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    return buffer
  }
  error "clock path through $name ($cell), which is no buffer, gate or mux"
}

proc arrival {pin transition} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  return [ps [$path arrival]]
}

# {total port mux root_gate leaf_gate buffer wire buffers gates} of the late
# rising arrival at a clock pin, in ps. The port share runs from the pin to
# the first cell and holds the SDC's driving cell, which stands for the
# driver outside.
proc clock_stages {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "" || $path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set pins [lreverse [$path pins]]
  set stages [dict create port 0.0 mux 0.0 root_gate 0.0 leaf_gate 0.0 buffer 0.0 wire 0.0]
  set buffers 0
  set gates 0

  # Transitions along the path, from the rising edge at the sink back to the port
  set transitions {}
  set transition rise
  foreach path_pin [lreverse $pins] {
    lappend transitions $transition
    if {[$path_pin is_top_level_port]} {
      continue
    }
    if {[get_property $path_pin direction] eq "output" && [string match INV* [get_property [$path_pin instance] ref_name]]} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
  }
  set transitions [lreverse $transitions]

  set previous ""
  foreach path_pin $pins transition $transitions {
    set time [arrival $path_pin $transition]
    if {$previous ne ""} {
      set delay [expr {$time - $previous_time}]
      if {[$previous is_top_level_port]} {
        dict set stages port $delay
      } elseif {[get_property $path_pin direction] ne "output"} {
        dict set stages wire [expr {[dict get $stages wire] + $delay}]
      } else {
        set stage [cell_stage [$path_pin instance]]
        dict set stages $stage [expr {[dict get $stages $stage] + $delay}]
        if {$stage eq "buffer"} {
          incr buffers
        } elseif {$stage ne "mux"} {
          incr gates
        }
      }
    }
    set previous $path_pin
    set previous_time $time
  }
  set total [ps [$path arrival]]
  set sum [tcl::mathop::+ {*}[dict values $stages]]
  if {abs($sum - $total) > 0.5} {
    error "clock stages at [get_full_name $pin] add up to $sum ps, not $total ps"
  }
  return [list $total {*}[dict values $stages] $buffers $gates]
}

set stage_format "%-52s %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %4d %4d"
set stage_header [format "%-52s %7s %6s %6s %6s %6s %6s %6s %4s %4s" sink total port mux root leaf buffer wire bufs gates]

set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}

set clock_report [open $prefix.clock.rpt w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers {}
  set macros {}
  # A register can be listed under a clock that case analysis stops short of
  # it, so each pin is kept by the clocks that reach it.
  foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set clocks [lmap other [get_property $pin clocks] {get_name $other}]
    if {[llength $clocks] > 1} {
      error "[get_full_name $pin] is clocked by [join $clocks {, }]"
    }
    if {$clocks eq $clock} {
      lappend registers $pin
    }
  }
  foreach inst $macro_names {
    foreach pin [get_pins -of_objects [get_cells $inst] -filter is_clock] {
      if {$clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
        lappend macros $pin
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no registers on clock $clock"
  }

  # Latency midway between early and late arrival, as the port budgets count it
  set midpoints {}
  foreach pin $registers {
    lappend midpoints [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] $pin]
  }
  set midpoints [lsort -real -index 0 $midpoints]
  set mean [expr {[tcl::mathop::+ {*}[lmap row $midpoints {lindex $row 0}]] / [llength $midpoints]}]
  set spread [expr {[lindex $midpoints end 0] - [lindex $midpoints 0 0]}]

  # Stage shares over every register, and at the latest, median and earliest
  set sums {}
  set rows {}
  foreach pin $registers {
    set row [clock_stages $pin]
    lappend rows [list {*}$row $pin]
    if {$sums eq ""} {
      set sums [lrange $row 0 8]
    } else {
      set sums [lmap sum $sums value [lrange $row 0 8] {expr {$sum + $value}}]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set count [llength $rows]

  puts $clock_report "Clock $clock: $count registers, [llength $macros] macros, late rising arrival by stage (ps)"
  puts $clock_report $stage_header
  foreach {label row} [list latest [lindex $rows end] median [lindex $rows [expr {$count / 2}]] earliest [lindex $rows 0]] {
    puts $clock_report [format $stage_format "$label [get_full_name [lindex $row end]]" {*}[lrange $row 0 end-1]]
  }
  puts $clock_report [format $stage_format "mean of registers" {*}[lmap sum [lrange $sums 0 6] {expr {$sum / $count}}] \
    [expr {round([lindex $sums 7] / double($count))}] [expr {round([lindex $sums 8] / double($count))}]]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    puts $clock_report [format $stage_format [get_full_name $pin] {*}[clock_stages $pin]]
  }
  puts $clock_report ""
  puts $clock_report [format "register latency, mean of early and late   %7.1f ps" $mean]
  puts $clock_report [format "register skew, spread of the midpoints       %7.1f ps" $spread]
  puts $clock_report ""

  # Macro clock pins against the register mean, on the same midpoints
  if {[llength $macros] > 0} {
    puts $clock_report [format "%-52s %9s %9s" "macro clock pin" "arrival" "to mean"]
    set offsets {}
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
      set midpoint [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      set offset [expr {$midpoint - $mean}]
      lappend offsets $offset
      puts $clock_report [format "%-52s %9.1f %9.1f" [get_full_name $pin] $midpoint $offset]
    }
    puts $clock_report ""
    add_line "%-34s %10.1f ps" "$clock macros to register mean, min" [tcl::mathfunc::min {*}$offsets]
    add_line "%-34s %10.1f ps" "$clock macros to register mean, max" [tcl::mathfunc::max {*}$offsets]
  }

  add_line "%-34s %10.1f ps" "$clock latency mean" $mean
  add_line "%-34s %10.1f ps" "$clock register skew" $spread
  add_line "%-34s %10.1f ps" "$clock latest late arrival" [lindex $rows end 0]
}

close $clock_report
report_clock_latency -digits 1 >> $prefix.clock.rpt

# The timer's skew also pairs registers with the clock pins of the gates
# that they enable, which the root gates put far ahead of the registers.
foreach side {setup hold} {
  with_output_to_variable text [list report_clock_skew -$side -digits 1]
  set channel [open $prefix.clock.rpt a]
  puts $channel $text
  close $channel
  set blocks [lrange [split [string map [list "\nClock " \x01] \n$text] \x01] 1 end]
  if {[llength $blocks] != [llength [all_clocks]]} {
    error "$side skew report holds [llength $blocks] clocks, not [llength [all_clocks]]"
  }
  foreach block $blocks {
    set clock [lindex [split $block \n] 0]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$side skew\$" $block -> skew]} {
      error "no $side skew of $clock in the skew report"
    }
    add_line "%-34s %10.1f ps" "$clock $side skew with gates" $skew
  }
}

#------------------------------------------------------------------------------
# Macro groups
#------------------------------------------------------------------------------
# Worst paths out of each group's macros, into their data pins, and into
# the enables of the clock gates in their wrappers
proc worst_slack {side args} {
  set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [ps [[lindex $paths 0] slack]]
}

set macro_report [open $prefix.macros.rpt w]
puts $macro_report [format "%-10s %-10s %10s %10s" group path "setup ps" "hold ps"]
foreach {group pattern} $macro_patterns {
  set names [lsearch -all -inline -glob $macro_names $pattern]
  if {[llength $names] == 0} {
    error "no macros of the group $group ($pattern)"
  }
  set cells [get_cells $names]
  set clock_pins [get_pins -of_objects $cells -filter is_clock]
  set data_pins  [get_pins -of_objects $cells -filter "direction == input && !is_clock"]
  set gate_pins  {}
  foreach cell $cells {
    set wrapper [file rootname [get_full_name $cell]]
    lappend gate_pins {*}[get_pins -quiet $wrapper.u_clock_gate.u_icg/ENA]
  }
  foreach {label selection} [list from [list -from $clock_pins] to [list -to $data_pins] gate [list -to $gate_pins]] {
    if {$label eq "gate" && [llength $gate_pins] == 0} {
      puts $macro_report [format "%-10s %-10s %10s %10s" $group $label - -]
      continue
    }
    set setup [worst_slack max {*}$selection]
    set hold  [worst_slack min {*}$selection]
    if {$setup eq "" || $hold eq ""} {
      error "no $label paths of the macro group $group"
    }
    puts $macro_report [format "%-10s %-10s %10.1f %10.1f" $group $label $setup $hold]
    add_line "%-34s %10.1f ps %8.1f ps" "macros $group $label, setup hold" $setup $hold
  }
}
close $macro_report

#------------------------------------------------------------------------------
# Slew, capacitance and fanout
#------------------------------------------------------------------------------
# Every line of the violator report is either a heading or a pin row, so a
# format that this parser does not know stops the script.
with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1]
set channel [open $prefix.limits.rpt w]
puts $channel $text
close $channel

set violations [dict create slew 0 capacitance 0 fanout 0]
set section ""
foreach line [split $text \n] {
  if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Pin\s} $line]} {
    continue
  }
  if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^\S+\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s*(\(VIOLATED\))?\s*$} $line]} {
    dict incr violations $section
    continue
  }
  error "limit report line not understood: $line"
}
foreach kind {slew capacitance fanout} {
  add_line "%-34s %10d" "max $kind violations" [dict get $violations $kind]
}

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------
write_sdc -no_timestamp $prefix.sdc

set channel [open $prefix.summary.txt w]
puts $channel "$design_name $mode $corner, [file tail [require_env SPEF]], [file tail [require_env MODE_SDC]]"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
