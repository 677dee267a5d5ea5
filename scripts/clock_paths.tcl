#==============================================================================
# clock_paths.tcl  Clock paths level by level, a reading aid
#==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

proc input_file {name} {
  set file [require_env $name]
  if {![file readable $file]} {
    error "$name: no file $file"
  }
  return $file
}

set corner    [require_env CORNER]
set clock     [require_env CLOCK]
set libraries [dict get {SS LIB_FILES FF LIB_FILES_FAST} $corner]

#------------------------------------------------------------------------------
# Layout, libraries and constraints
#------------------------------------------------------------------------------
# A stage database, or the final DEF on the kit's LEFs
if {[info exists env(DB)] && $env(DB) ne ""} {
  set layout [input_file DB]
  read_db $layout
} else {
  set layout [input_file DEF]
  read_layout_libraries
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no design in $layout"
}
foreach lib [require_env $libraries] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_constraints [input_file MODE_SDC]
set_propagated_clock [all_clocks]

# Extracted wires of a routed layout, or the tree stage's own estimate
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
  set parasitics [input_file SPEF]
  read_spef $parasitics
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set unannotated [dict create]
  foreach entry [split $text \n] {
    if {[regexp {^\s+(\S+)$} $entry -> pin]} {
      dict set unannotated $pin 1
    } elseif {![regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $entry] && [string trim $entry] ne ""} {
      error "annotation report line not understood: $entry"
    }
  }
} elseif {[require_env PARASITICS] eq "placement"} {
  set unannotated [dict create]
  set parasitics "placement estimate, clock wires on $clock_wire_layer"
  set_wire_values
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  error "PARASITICS must be placement where no SPEF is given"
}

if {[llength [get_clocks -quiet $clock]] != 1} {
  error "no clock $clock in the constraints"
}
set clock_port [get_ports -quiet $clock]
if {[llength $clock_port] != 1} {
  error "no port $clock"
}
set port_pin [sta::get_port_pin $clock_port]
set port_net [get_nets -of_objects $clock_port]
if {[llength $port_net] != 1} {
  error "port $clock drives no net"
}

proc um {dbu} {
  return [expr {$dbu / double([$::block getDefUnits])}]
}

#------------------------------------------------------------------------------
# Geometry of pins and nets
#------------------------------------------------------------------------------
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

proc load_pins {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# {fanout, Manhattan distance from the driver to the loads' centroid,
# half-perimeter, routed length}, lengths in um
proc net_shape {driver net} {
  lassign [pin_xy $driver] drive_x drive_y
  set sum_x 0.0
  set sum_y 0.0
  set left $drive_x
  set right $drive_x
  set bottom $drive_y
  set top $drive_y
  set loads [load_pins $net]
  foreach load $loads {
    lassign [pin_xy $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set left   [expr {min($left, $x)}]
    set right  [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top    [expr {max($top, $y)}]
  }
  set fanout [llength $loads]
  if {$fanout == 0} {
    error "clock net [get_full_name $net] has no loads"
  }
  set distance [expr {abs($sum_x / $fanout - $drive_x) + abs($sum_y / $fanout - $drive_y)}]
  set wire [[sta::sta_to_db_net $net] getWire]
  set routed [expr {$wire eq "NULL" ? "-" : [format %.1f [um [$wire getLength]]]}]
  return [list $fanout [format %.1f $distance] [format %.1f [expr {$right - $left + $top - $bottom}]] $routed]
}

#------------------------------------------------------------------------------
# Tree structure
#------------------------------------------------------------------------------
set root_gate_pattern *_root_gate.*

proc cell_kind {inst} {
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    return [expr {[string match $::root_gate_pattern [get_full_name $inst]] ? "root_gate" : "gate"}]
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    return buffer
  }
  if {[string match INV* $cell]} {
    return inverter
  }
  error "clock path through [get_full_name $inst] ($cell), which is no buffer, inverter or gate"
}

proc clock_input {inst} {
  set name [expr {[string match ICG* [get_property $inst ref_name]] ? "CLK" : "A"}]
  set pin [$inst find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "[get_full_name $inst] has no pin $name"
  }
  return $pin
}

# Driver output pins from the clock port down to the driver of a net
set upstream [dict create]

proc net_path {net} {
  set name [get_full_name $net]
  if {[dict exists $::upstream $name]} {
    return [dict get $::upstream $name]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] != 1 || [get_full_name $ports] ne $::clock} {
      error "clock net $name has no driver"
    }
    dict set ::upstream $name {}
    return {}
  }
  if {[llength $drivers] > 1} {
    error "clock net $name has [llength $drivers] drivers"
  }
  set inst [$drivers instance]
  cell_kind $inst
  set above [net_path [[clock_input $inst] net]]
  set path [concat $above [list $drivers]]
  dict set ::upstream $name $path
  return $path
}

proc count_kinds {path} {
  set buffers 0
  set gates 0
  foreach driver $path {
    if {[string match *gate [cell_kind [$driver instance]]]} {
      incr gates
    } else {
      incr buffers
    }
  }
  return [list $buffers $gates]
}

# Buffers in each net in series, from the port to the sink, as b+b+b
proc segments {path} {
  set counts {0}
  foreach driver $path {
    if {[string match *gate [cell_kind [$driver instance]]]} {
      lappend counts 0
    } else {
      lset counts end [expr {[lindex $counts end] + 1}]
    }
  }
  return [join $counts +]
}

#------------------------------------------------------------------------------
# Registers and their midpoints
#------------------------------------------------------------------------------
# Edge-triggered rising-edge registers of the clock, macros and gates aside,
# as the port budgets count them
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
  set inst [$pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
    continue
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  error "no registers on clock $clock"
}

set rows {}
foreach pin $registers {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend rows [list $pin $late [expr {($early + $late) / 2.0}]]
}
set count [llength $rows]
set mean_midpoint [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / $count}]
set mean_late     [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / $count}]
set by_midpoint [lsort -real -index 2 $rows]
set spread [expr {[lindex $by_midpoint end 2] - [lindex $by_midpoint 0 2]}]

# The port budgets and the routed timing reports count the macros' clock
# pins among the registers
set budget_midpoints [lmap row $rows {lindex $row 2}]
foreach pin $macros {
  lappend budget_midpoints [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set budget_mean [expr {[tcl::mathop::+ {*}$budget_midpoints] / [llength $budget_midpoints]}]
set budget_spread [expr {[tcl::mathfunc::max {*}$budget_midpoints] - [tcl::mathfunc::min {*}$budget_midpoints]}]

set by_late [lsort -real -index 1 $rows]
set mean_row [lindex [lsort -real -index 0 [lmap row $rows {list [expr {abs([lindex $row 2] - $mean_midpoint)}] $row}]] 0 1]

set report {}
proc line {args} {
  lappend ::report [format {*}$args]
}

line "Clock paths of %s, %s" $design_name $clock
line "  layout        %s" $layout
line "  parasitics    %s" $parasitics
line "  constraints   %s" [require_env MODE_SDC]
line "  corner        %s, late rising arrival unless named" $corner
line ""
line "  %-38s %8d" "registers (macros and gates aside)" $count
line "  %-38s %8.1f ps" "latency, mean of midpoints" $mean_midpoint
line "  %-38s %8.1f ps" "skew, spread of midpoints" $spread
line "  %-38s %8d" "macro clock pins" [llength $macros]
line "  %-38s %8.1f ps" "latency with macro pins" $budget_mean
line "  %-38s %8.1f ps" "skew with macro pins" $budget_spread
line "  %-38s %8.1f ps" "mean late arrival" $mean_late
line "  %-38s %8.1f ps" "latest late arrival" [lindex $by_late end 1]
line "  %-38s %8.1f ps" "earliest late arrival" [lindex $by_late 0 1]

#------------------------------------------------------------------------------
# Paths level by level
#------------------------------------------------------------------------------
set path_header [format "%3s %-9s %-20s %6s %6s %6s %7s %7s %7s %7s %6s %7s %6s  %s" \
  lvl kind master x y fanout "to cent" hpwl routed "in arr" "slew" "out arr" "slew" instance]

proc pin_timing {pin transition} {
  return [list [get_property $pin arrival_max_$transition] [get_property $pin slew_max_$transition]]
}

proc trace_path {label row} {
  lassign $row sink late midpoint
  set path [net_path [$sink net]]
  lassign [count_kinds $path] buffers gates
  line ""
  line "%s register %s" $label [get_full_name $sink]
  line "  late %.1f ps, midpoint %.1f ps, %d buffers and %d gates, buffers by net %s" \
    $late $midpoint $buffers $gates [segments $path]
  line "%s" $::path_header

  # Rising at the sink, and back through any inverter to the port
  set transitions {}
  set transition rise
  foreach driver [lreverse $path] {
    set transitions [linsert $transitions 0 $transition]
    if {[cell_kind [$driver instance]] eq "inverter"} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
  }

  lassign [pin_timing $::port_pin $transition] port_arrival port_slew
  lassign [net_shape $::port_pin $::port_net] fanout distance hpwl routed
  lassign [pin_xy $::port_pin] x y
  line "%3d %-9s %-20s %6.1f %6.1f %6d %7s %7s %7s %7s %6s %7.1f %6.1f  %s" 0 port - $x $y $fanout $distance \
    $hpwl $routed - - $port_arrival $port_slew $::clock

  set level 0
  foreach driver $path transition $transitions {
    incr level
    set inst [$driver instance]
    set input [clock_input $inst]
    set input_transition [expr {[cell_kind $inst] eq "inverter" ? ($transition eq "rise" ? "fall" : "rise") : $transition}]
    lassign [pin_timing $input $input_transition] in_arrival in_slew
    lassign [pin_timing $driver $transition] out_arrival out_slew
    lassign [net_shape $driver [$driver net]] fanout distance hpwl routed
    lassign [pin_xy $driver] x y
    line "%3d %-9s %-20s %6.1f %6.1f %6d %7s %7s %7s %7.1f %6.1f %7.1f %6.1f  %s" $level [cell_kind $inst] \
      [get_property $inst ref_name] $x $y $fanout $distance $hpwl $routed $in_arrival $in_slew $out_arrival \
      $out_slew [get_full_name $inst]
  }
  lassign [pin_timing $sink rise] arrival slew
  lassign [pin_xy $sink] x y
  line "%3s %-9s %-20s %6.1f %6.1f %6s %7s %7s %7s %7.1f %6.1f %7s %6s  %s" - register \
    [get_property [$sink instance] ref_name] $x $y - - - - $arrival $slew - - [get_full_name $sink]
}

foreach {label row} [list mean $mean_row latest [lindex $by_late end] earliest [lindex $by_late 0]] {
  trace_path $label $row
}

# Further clock pins by name, to set the same registers of two layouts side by side
if {[info exists env(TRACE_PINS)]} {
  foreach name $env(TRACE_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "TRACE_PINS: no single pin $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    trace_path named [list $pin $late [expr {($early + $late) / 2.0}]]
  }
}

#------------------------------------------------------------------------------
# Depth over every register
#------------------------------------------------------------------------------
set depths [dict create]
set buffer_depths [dict create]
set gate_depths [dict create]
set segment_depths [dict create]
set gate_loads [dict create]
set sums [dict create buffers 0 gates 0 first 0 middle 0 last 0 single 0]
set single_depths [dict create]
set branches [dict create]
set least_padded [dict create]
foreach row [concat $rows [lmap pin $macros {list $pin [get_property $pin arrival_max_rise] 0}]] {
  lassign $row sink late
  set path [net_path [$sink net]]
  set macro [expr {$sink in $macros}]

  # Registers under each gate, their centroid and the buffers between
  lassign [pin_xy $sink] x y
  set below 0
  foreach driver [lreverse $path] {
    set inst [$driver instance]
    if {[string match *gate [cell_kind $inst]]} {
      set name [get_full_name $inst]
      if {![dict exists $gate_loads $name]} {
        dict set gate_loads $name [list 0 0 0.0 0.0 0.0 99 0 $driver]
      }
      lassign [dict get $gate_loads $name] registers macros_below sum_x sum_y sum_late fewest most
      if {$macro} {
        incr macros_below
      } else {
        incr registers
      }
      dict set gate_loads $name [list $registers $macros_below [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
        [expr {$sum_late + $late}] [expr {min($fewest, $below)}] [expr {max($most, $below)}] $driver]
    } else {
      incr below
    }
  }
  if {$macro} {
    continue
  }

  lassign [count_kinds $path] buffers gates
  set counts [split [segments $path] +]
  dict incr sums buffers $buffers
  dict incr sums gates $gates
  set single 0
  set branch "no root gate"
  foreach driver $path {
    set kind [cell_kind [$driver instance]]
    if {$kind eq "buffer" && [llength [load_pins [$driver net]]] == 1} {
      incr single
    }
    if {$kind eq "root_gate"} {
      set branch [get_full_name [$driver instance]]
    }
  }
  dict incr sums single $single
  dict incr single_depths $single
  if {![dict exists $least_padded $branch]} {
    dict set least_padded $branch [list $single $late $row]
  }
  lassign [dict get $least_padded $branch] fewest_single latest
  if {$single < $fewest_single || ($single == $fewest_single && $late > $latest)} {
    dict set least_padded $branch [list $single $late $row]
  }
  if {![dict exists $branches $branch]} {
    dict set branches $branch [list 0 0 0 0.0 99 0]
  }
  lassign [dict get $branches $branch] members buffer_sum single_sum late_sum fewest most
  dict set branches $branch [list [incr members] [incr buffer_sum $buffers] [incr single_sum $single] \
    [expr {$late_sum + $late}] [expr {min($fewest, $single)}] [expr {max($most, $buffers)}]]
  if {[llength $counts] > 1} {
    dict incr sums first [lindex $counts 0]
    dict incr sums middle [tcl::mathop::+ 0 {*}[lrange $counts 1 end-1]]
    dict incr sums last [lindex $counts end]
  } else {
    dict incr sums first [lindex $counts 0]
  }
  dict incr depths "$buffers $gates"
  dict incr buffer_depths $buffers
  dict incr gate_depths $gates
  dict incr segment_depths [segments $path]
}

proc histogram {title table} {
  line ""
  line "%s" $title
  foreach key [lsort -dictionary [dict keys $table]] {
    set share [expr {100.0 * [dict get $table $key] / $::count}]
    line "  %-12s %7d %6.1f %%" $key [dict get $table $key] $share
  }
}

line ""
line "Mean over every register"
foreach {key label} {buffers "buffers on the path" gates "gates on the path" first "buffers before the first gate"
    middle "buffers between gates" last "buffers after the last gate" single "buffers driving one load"} {
  line "  %-38s %8.2f" $label [expr {double([dict get $sums $key]) / $count}]
}

histogram "Registers by buffers and gates on the clock path" $depths
histogram "Registers by buffers on the clock path" $buffer_depths
histogram "Registers by gates on the clock path" $gate_depths
histogram "Registers by buffers in each net in series (port net + gated nets)" $segment_depths
histogram "Registers by buffers driving one load on the clock path" $single_depths

# A branch whose registers pass few buffers of one load sets the tree's
# latency, and the others are padded to it
line ""
line "Branches by root gate: mean buffers, buffers driving one load and late arrival"
line "  %6s %8s %8s %8s %8s %9s  %s" regs buffers "max" "one load" "min" "late ps" branch
foreach branch [lsort [dict keys $branches]] {
  lassign [dict get $branches $branch] members buffer_sum single_sum late_sum fewest most
  line "  %6d %8.2f %8d %8.2f %8d %9.1f  %s" $members [expr {double($buffer_sum) / $members}] $most \
    [expr {double($single_sum) / $members}] $fewest [expr {$late_sum / $members}] $branch
}

foreach branch [lsort [dict keys $least_padded]] {
  trace_path "least padded ($branch)" [lindex [dict get $least_padded $branch] 2]
}

#------------------------------------------------------------------------------
# Fanout by level
#------------------------------------------------------------------------------
# Every driver of the tree sits at one level, counted in cells from the port
set register_names [dict create]
foreach row $rows {
  dict set register_names [get_full_name [[lindex $row 0] instance]] 1
}
set levels [dict create]
set leaf_buffers 0
set leaf_registers 0
set gate_registers 0
dict for {name path} $upstream {
  if {[llength $path] == 0} {
    continue
  }
  set driver [lindex $path end]
  set kind [cell_kind [$driver instance]]
  set loads [load_pins [$driver net]]
  set registers_driven 0
  foreach load $loads {
    if {[dict exists $register_names [get_full_name [$load instance]]]} {
      incr registers_driven
    }
  }
  dict lappend levels [llength $path] [list $kind [llength $loads] $registers_driven]
  if {$registers_driven > 0} {
    if {[string match *gate $kind]} {
      incr gate_registers $registers_driven
    } else {
      incr leaf_buffers
      incr leaf_registers $registers_driven
    }
  }
}

if {[dict exists $unannotated $clock]} {
  error "no parasitics on the net of port $clock"
}
dict for {name path} $upstream {
  if {[llength $path] > 0 && [dict exists $unannotated [get_full_name [lindex $path end]]]} {
    error "no parasitics on clock net $name"
  }
}

line ""
line "Drivers by level, from the port"
line "  %5s %7s %7s %7s %8s %11s" level buffers gates "mean fo" "max fo" "registers"
foreach level [lsort -integer [dict keys $levels]] {
  set buffers 0
  set gates 0
  set total 0
  set largest 0
  set registers_driven 0
  foreach entry [dict get $levels $level] {
    lassign $entry kind fanout driven
    if {[string match *gate $kind]} {
      incr gates
    } else {
      incr buffers
    }
    incr total $fanout
    set largest [expr {max($largest, $fanout)}]
    incr registers_driven $driven
  }
  line "  %5d %7d %7d %7.1f %8d %11d" $level $buffers $gates \
    [expr {double($total) / [llength [dict get $levels $level]]}] $largest $registers_driven
}
line ""
line "  %-38s %8d" "leaf buffers (driving registers)" $leaf_buffers
line "  %-38s %8.1f" "registers per leaf buffer" [expr {$leaf_buffers ? double($leaf_registers) / $leaf_buffers : 0.0}]
line "  %-38s %8d" "registers on buffers" $leaf_registers
line "  %-38s %8d" "registers straight on a gate" $gate_registers

#------------------------------------------------------------------------------
# Gates
#------------------------------------------------------------------------------
# Place of each gate against the centroid of its registers, and the buffers
# from it down to them
line ""
line "Gates: sinks below (registers and macro pins), buffers from the gate to them, Manhattan"
line "distance from the gate to their centroid and from its driver (um), late arrival at the"
line "gate's clock pin and the sinks' mean late arrival behind it (ps)"
line "  %-9s %3s %5s %6s %4s %4s %4s %6s %6s %6s %6s %7s %7s %7s %7s  %s" kind lvl fo regs mac "min" "max" x y \
  "cent x" "cent y" "to regs" "to drv" "arrival" "below" gate
foreach name [lsort [dict keys $gate_loads]] {
  lassign [dict get $gate_loads $name] registers macros_below sum_x sum_y sum_late fewest most driver
  set sinks [expr {$registers + $macros_below}]
  set inst [$driver instance]
  lassign [pin_xy $driver] x y
  set distance [expr {abs($sum_x / $sinks - $x) + abs($sum_y / $sinks - $y)}]
  set input [clock_input $inst]
  set above [net_path [$input net]]
  set source [expr {[llength $above] ? [lindex $above end] : $::port_pin}]
  lassign [pin_xy $source] source_x source_y
  lassign [pin_xy $input] input_x input_y
  set arrival [get_property $input arrival_max_rise]
  line "  %-9s %3d %5d %6d %4d %4d %4d %6.1f %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %7.1f  %s" [cell_kind $inst] \
    [expr {[llength $above] + 1}] [llength [load_pins [$driver net]]] $registers $macros_below $fewest $most \
    $x $y [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] $distance \
    [expr {abs($source_x - $input_x) + abs($source_y - $input_y)}] $arrival [expr {$sum_late / $sinks - $arrival}] $name
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
line ""
line "Macro clock pins"
line "  %7s %9s %5s %5s  %s" "late" "midpoint" bufs gates pin
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set path [net_path [$pin net]]
  lassign [count_kinds $path] buffers gates
  set midpoint [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  line "  %7.1f %9.1f %5d %5d  %s" [get_property $pin arrival_max_rise] $midpoint $buffers $gates [get_full_name $pin]
}

set text [join $report \n]
set channel [open [file join $out_dir clock_paths_$clock.rpt] w]
puts $channel $text
close $channel
puts $text
