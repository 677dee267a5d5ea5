#==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
#==============================================================================

set passed 0
set failed 0

proc pass {item detail} {
  incr ::passed
  puts [format "PASS  %-28s %s" $item $detail]
}

proc fail {item detail} {
  incr ::failed
  puts [format "FAIL  %-28s %s" $item $detail]
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail inputs "environment variable $name is not set"
    finish
  }
  return $::env($name)
}

#------------------------------------------------------------------------------
# Settings
#------------------------------------------------------------------------------
# Every setting that a check reads must be present and of its kind, so a
# damaged settings file fails here rather than passing a check by default.
set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}

set numbers {
  utilization_target utilization_tolerance aspect_ratio aspect_tolerance_um
  macro_grid_x macro_grid_y pair_channel west_column east_column macro_halo
  row_min_width bump_pitch scan_chains scan_balance
}
set words {
  signal_layers clock_layers top_signal_layer supply_only_layers bank_master
  key_master tracker_master macro_patterns allowed_orientations pin_sides
  scan_pin_side scan_in_pattern scan_out_pattern scan_twins
  synchronizer_flops synchronizer_first_stage tap_master
}

set settings [interp create -safe]
if {[catch {$settings invokehidden source $settings_file} message]} {
  fail settings "cannot read $settings_file: $message"
  finish
}
set settings_ok 1
foreach name [concat $numbers $words] {
  if {[catch {$settings eval [list set $name]} value]} {
    fail settings "$name is missing from $settings_file"
    set settings_ok 0
    continue
  }
  if {$name in $numbers && ![string is double -strict $value]} {
    fail settings "$name is not a number: $value"
    set settings_ok 0
    continue
  }
  set $name $value
}
if {!$settings_ok} {
  finish
}
foreach {name pattern} $macro_patterns {
  if {$name ni {windows holds keys tracker} || $pattern eq ""} {
    fail settings "macro_patterns has an unknown entry: $name $pattern"
    finish
  }
}
foreach name {synchronizer_flops synchronizer_first_stage} {
  if {[catch {regexp -- [set $name] ""}]} {
    fail settings "$name is not a regular expression"
    finish
  }
}
pass settings $settings_file

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
set def_file    [require_env DEF]
set chains_file [require_env CHAINS]

if {[catch {
  foreach lef [concat [require_env TECH_LEF] [require_env CELL_LEFS] [require_env MACRO_LEFS]] {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  fail inputs "cannot read the layout: $message"
  finish
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail inputs "no design in $def_file"
  finish
}
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc on_grid {value grid} {
  set steps [expr {$value / double(round($grid * $::dbu))}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

#------------------------------------------------------------------------------
# Outline and utilization
#------------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
set excess [expr {$die_width - $aspect_ratio * $die_height}]
if {abs($excess) <= $aspect_tolerance_um + 1e-6} {
  pass outline.aspect [format "die %.3f x %.3f um, %.4f" $die_width $die_height $ratio]
} else {
  fail outline.aspect [format "die %.3f x %.3f um, width off %.3f x height by %.3f um, allowed %.3f" \
    $die_width $die_height $aspect_ratio $excess $aspect_tolerance_um]
}

set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ne $tap_master} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    fail placement.placed "[$inst getName] is not placed"
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set detail [format "%.2f %% (%.1f um2 of cells over %.1f um2 of core less macros), target %.0f +- %.0f %%" \
  [expr {100 * $utilization}] $cell_area [expr {$core_width * $core_height - $macro_area}] \
  [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
  pass outline.utilization $detail
} else {
  fail outline.utilization $detail
}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
proc group_of {pattern master} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      if {[[$inst getMaster] getName] ne $master} {
        fail macros.masters "[$inst getName] is a [[$inst getMaster] getName], not a $master"
      }
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

set windows [group_of [dict get $macro_patterns windows] $bank_master]
set holds   [group_of [dict get $macro_patterns holds] $bank_master]
set keys    [group_of [dict get $macro_patterns keys] $key_master]
set tracker [group_of [dict get $macro_patterns tracker] $tracker_master]

set counts [list [llength $windows] [llength $holds] [llength $keys] [llength $tracker] [llength $macros]]
if {$counts eq {4 4 2 1 11}} {
  pass macros.count "4 window banks, 4 hold banks, 2 key sets, 1 tracker"
} else {
  fail macros.count "windows, holds, keys, tracker, all: $counts"
}

set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni $allowed_orientations} {
    fail macros.orientation "$name is [$inst getOrient]"
    incr faults
  }
  if {![on_grid [$box xMin] $macro_grid_x] || ![on_grid [$box yMin] $macro_grid_y]} {
    fail macros.grid [format "%s at (%.3f, %.3f) is off the %.3f x %.3f grid" $name \
      [um [$box xMin]] [um [$box yMin]] $macro_grid_x $macro_grid_y]
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros.inside "$name lies outside the core"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros.fixed "$name is [$inst getPlacementStatus]"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getName] < [$other getName]
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail macros.overlap "$name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults == 0} {
  pass macros.legal "orientations $allowed_orientations, on grid, inside the core, fixed, no overlap"
}

# Pairs: MY on the left, R0 on the right, pin edges across the channel
proc check_pairs {item insts} {
  set faults 0
  foreach {left right} $insts {
    set a [$left getBBox]
    set b [$right getBBox]
    set channel [um [expr {[$b xMin] - [$a xMax]}]]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || [$a yMin] != [$b yMin]
        || $channel < $::pair_channel - 1e-6 || $channel >= $::pair_channel + $::macro_grid_x} {
      fail $item [format "%s %s and %s %s, channel %.3f um" [$left getName] [$left getOrient] \
        [$right getName] [$right getOrient] $channel]
      incr faults
    }
  }
  if {$faults == 0} {
    pass $item "[expr {[llength $insts] / 2}] pairs, MY and R0 across a channel of $::pair_channel um"
  }
}
check_pairs macros.window_pairs $windows
check_pairs macros.hold_pairs $holds
check_pairs macros.key_pair $keys

# Places
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set edge_step [expr {round($macro_grid_y * $dbu)}]
set place_faults {}
foreach inst $windows {
  set box [$inst getBBox]
  if {[$box xMax] > $centre_x || [$core yMax] - [$box yMax] >= $edge_step} {
    lappend place_faults "[$inst getName] is not at the north-west top edge"
  }
}
foreach inst $holds {
  set box [$inst getBBox]
  if {[$box xMin] < $centre_x || [$box yMin] - [$core yMin] >= $edge_step} {
    lappend place_faults "[$inst getName] is not at the south-east bottom edge"
  }
}
if {[llength $holds] > 0} {
  set hold_left [[[lindex $holds 0] getBBox] xMin]
  set hold_right [[[lindex $holds end] getBBox] xMax]
  set hold_top [[[lindex $holds 0] getBBox] yMax]
  foreach inst $keys {
    set box [$inst getBBox]
    if {[$box xMin] < $hold_left || [$box xMax] > $hold_right || [$box yMin] < $hold_top
        || [$core yMax] - [$box yMax] >= $edge_step} {
      lappend place_faults "[$inst getName] is not above the hold banks at the top edge"
    }
  }
}
foreach inst $tracker {
  set box [$inst getBBox]
  set offset [um [expr {[$box xMin] - [$core xMin]}]]
  if {$offset < $west_column || $offset >= $west_column + $macro_grid_x || [$box yMax] > $centre_y} {
    lappend place_faults "[$inst getName] is not on the west side of the south half"
  }
}
if {[llength $place_faults] == 0} {
  pass macros.places "windows north-west, holds south-east, key sets above the holds, tracker west"
} else {
  foreach fault $place_faults {
    fail macros.places $fault
  }
}

#------------------------------------------------------------------------------
# Keep-outs
#------------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax]
        && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
if {[llength $intruders] == 0} {
  pass keepouts.halo "no cell within $macro_halo um of a macro"
} else {
  fail keepouts.halo "[llength $intruders] cells in a halo, first [lindex $intruders 0]"
}

set short_rows {}
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  if {[um [$box dx]] < $row_min_width} {
    lappend short_rows [format "%s (%.3f um)" [$row getName] [um [$box dx]]]
  }
}
if {$row_count == 0} {
  fail keepouts.short_rows "no rows in $def_file"
} elseif {[llength $short_rows] == 0} {
  pass keepouts.short_rows "$row_count row pieces, none under $row_min_width um"
} else {
  fail keepouts.short_rows "[llength $short_rows] pieces under $row_min_width um, first [lindex $short_rows 0]"
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Each signal port's side and position along it, from its pin shapes
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set ports [dict create]
set layer_faults {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    fail pins.shapes "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend layer_faults "$name on [$layer getName]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  set along [expr {$side in {north south} ? $x : $y}]
  dict set ports $name [list $side $along [$layer getName]]
}

if {[llength $layer_faults] == 0} {
  pass pins.layers "every signal pin on $top_signal_layer or below"
} else {
  fail pins.layers "[llength $layer_faults] above $top_signal_layer, first [lindex $layer_faults 0]"
}

# Ports of a pattern that no earlier group took, buses by name, bits rising
proc take_ports {pattern} {
  set found {}
  dict for {name data} $::ports {
    if {[string match $pattern $name] && ![dict exists $::taken $name]} {
      dict set ::taken $name 1
      lappend found $name
    }
  }
  return $found
}

set taken [dict create]
set side_faults {}
set order_faults {}
set expected_layers [dict create]
set groups_by_side [dict create]

set scan_ports [concat [take_ports $scan_in_pattern] [take_ports $scan_out_pattern]]
foreach name $scan_ports {
  if {[lindex [dict get $ports $name] 0] ne $scan_pin_side} {
    lappend side_faults "$name on [lindex [dict get $ports $name] 0], not $scan_pin_side"
  }
}

foreach {side span layers groups} $pin_sides {
  set previous_end -1
  foreach pattern $groups {
    set names [take_ports $pattern]
    if {[llength $names] == 0} {
      fail pins.groups "group $pattern of the $side side matches no port"
      continue
    }
    set group_low  ""
    set group_high ""
    set buses [dict create]
    foreach name $names {
      lassign [dict get $ports $name] port_side along layer
      if {$port_side ne $side} {
        lappend side_faults "$name on $port_side, not $side"
      }
      if {$layer ni $layers} {
        lappend side_faults "$name on $layer, not one of $layers"
      }
      if {$group_low eq "" || $along < $group_low} {
        set group_low $along
      }
      if {$group_high eq "" || $along > $group_high} {
        set group_high $along
      }
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $along]
      }
    }
    if {$group_low <= $previous_end} {
      lappend order_faults "group $pattern on the $side side starts before the group ahead of it ends"
    }
    set previous_end $group_high
    dict for {base bits} $buses {
      set last -1
      foreach entry [lsort -integer -index 0 $bits] {
        if {[lindex $entry 1] <= $last} {
          lappend order_faults "$base\[[lindex $entry 0]\] is out of bit order"
        }
        set last [lindex $entry 1]
      }
    }
  }
}

# Scan pins rise with the chain number along their side
foreach pattern [list $scan_in_pattern $scan_out_pattern] {
  set last -1
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set name "[string map {* {}} $pattern]\[$chain\]"
    if {![dict exists $ports $name]} {
      lappend order_faults "no port $name"
      continue
    }
    if {[lindex [dict get $ports $name] 1] <= $last} {
      lappend order_faults "$name is out of chain order"
    }
    set last [lindex [dict get $ports $name] 1]
  }
}

set untaken {}
dict for {name data} $ports {
  if {![dict exists $taken $name]} {
    lappend untaken $name
  }
}

if {[llength $side_faults] == 0 && [llength $untaken] == 0} {
  pass pins.sides "[dict size $ports] signal pins on their sides"
} else {
  foreach fault [lrange $side_faults 0 9] {
    fail pins.sides $fault
  }
  if {[llength $untaken] > 0} {
    fail pins.sides "[llength $untaken] ports in no group, first [lindex $untaken 0]"
  }
}
if {[llength $order_faults] == 0} {
  pass pins.order "groups in order, bits rising along each side"
} else {
  foreach fault [lrange $order_faults 0 9] {
    fail pins.order $fault
  }
}

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
set chains [dict create]
if {[catch {open $chains_file} channel]} {
  fail scan.file "cannot open $chains_file"
  finish
}
set line_number 0
set current ""
set parse_faults 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> current in_port out_port length]} {
    if {[dict exists $chains $current]} {
      fail scan.file "line $line_number repeats chain $current"
    }
    dict set chains $current [dict create in $in_port out $out_port length $length members {}]
  } elseif {$current ne "" && [regexp {^(\d+) (\S+)$} $line -> position name]
            && $position == [llength [dict get $chains $current members]]} {
    dict with chains $current {
      lappend members $name
    }
  } else {
    if {$parse_faults < 5} {
      fail scan.file "line $line_number is not understood: $line"
    }
    incr parse_faults
  }
}
close $channel
if {$parse_faults > 0} {
  fail scan.file "$parse_faults lines of $chains_file are not understood"
  finish
}

set lengths {}
dict for {chain data} $chains {
  if {[llength [dict get $data members]] != [dict get $data length]} {
    fail scan.file "chain $chain lists [llength [dict get $data members]] flops, not [dict get $data length]"
  }
  lappend lengths [llength [dict get $data members]]
}
if {[dict size $chains] != $scan_chains} {
  fail scan.count "[dict size $chains] chains, not $scan_chains"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  if {$shortest > 0 && ($longest - $shortest) <= $scan_balance * $shortest} {
    pass scan.balance "$scan_chains chains of $shortest to $longest flops"
  } else {
    fail scan.balance "$scan_chains chains of $shortest to $longest flops, beyond [expr {100 * $scan_balance}] %"
  }
}

# Connections in the layout: the port, each flop's SI from the QN before
# it and the last QN to the scan output. Repair may have put buffers or
# inverter pairs on these nets; the trace goes back through them.
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

proc inversions_to {net target} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return -1
    }
    if {$net eq $target} {
      return $inversions
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [net_of $driver A]
    } elseif {[string match INV* $master]} {
      set net [net_of $driver A]
      incr inversions
    } else {
      return -1
    }
  }
  return -1
}

set listed [dict create]
set connection_faults {}
set end_faults {}
dict for {chain data} $chains {
  set in_term [$block findBTerm [dict get $data in]]
  set out_term [$block findBTerm [dict get $data out]]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    lappend connection_faults "chain $chain names a port that the layout lacks"
    continue
  }
  set previous [$in_term getNet]
  set last ""
  foreach name [dict get $data members] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend connection_faults "chain $chain: no instance $name"
      set previous NULL
      continue
    }
    if {[dict exists $listed $name]} {
      lappend connection_faults "$name is in two chains"
    }
    dict set listed $name 1
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend connection_faults "$name is a [[$inst getMaster] getName], not a scan flop"
    }
    if {[regexp -- $synchronizer_first_stage $name]} {
      lappend end_faults "chain $chain holds the synchronizer stage $name"
    }
    set inversions [inversions_to [net_of $inst SI] $previous]
    if {$inversions < 0} {
      lappend connection_faults "chain $chain: SI of $name is not driven from the flop before it"
    } elseif {$inversions % 2 != 0} {
      lappend connection_faults "chain $chain: SI of $name is driven through an odd number of inverters"
    }
    set previous [net_of $inst QN]
    set last $name
  }
  if {$last ne "" && [regexp -- $synchronizer_first_stage $last]} {
    lappend end_faults "chain $chain ends on the synchronizer stage $last"
  }
  set inversions [inversions_to [$out_term getNet] $previous]
  if {$inversions < 0 || $inversions % 2 != 0} {
    lappend connection_faults "chain $chain: [dict get $data out] is not driven from the last flop"
  }
}
if {[llength $connection_faults] == 0} {
  pass scan.connections "every chain joined from scan_in through SI and QN to scan_out"
} else {
  foreach fault [lrange $connection_faults 0 9] {
    fail scan.connections $fault
  }
  if {[llength $connection_faults] > 10} {
    fail scan.connections "[expr {[llength $connection_faults] - 10}] more"
  }
}
if {[llength $end_faults] == 0} {
  pass scan.ends "no chain holds or ends on a synchronizer's first stage"
} else {
  foreach fault $end_faults {
    fail scan.ends $fault
  }
}

# Every flop with a scan twin was swapped but the synchronizers' own, which
# stay out of scan, and every scan flop is in a chain
set unswapped {}
set unlisted {}
set synchronizers 0
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set synchronizer [expr {[regexp -- $synchronizer_flops $name] && [regexp {^(DFF|SDF)} $master]}]
  if {$synchronizer && [string match SDF* $master]} {
    lappend unswapped "$name is a synchronizer flop with scan"
  } elseif {$synchronizer} {
    incr synchronizers
  } elseif {[regexp {^(.*?)_ASAP7_} $master -> base] && [dict exists $scan_twins $base]} {
    lappend unswapped "$name has no scan"
  }
  if {[string match SDF* $master] && ![dict exists $listed $name]} {
    lappend unlisted $name
  }
}
if {[llength $unswapped] == 0 && [llength $unlisted] == 0} {
  pass scan.coverage "[dict size $listed] scan flops, all in chains; $synchronizers synchronizer flops without scan"
} else {
  foreach fault [lrange $unswapped 0 9] {
    fail scan.coverage $fault
  }
  if {[llength $unlisted] > 0} {
    fail scan.coverage "[llength $unlisted] scan flops in no chain, first [lindex $unlisted 0]"
  }
}

#------------------------------------------------------------------------------
# Bumps beside the banks
#------------------------------------------------------------------------------
# The supply pins are the strap pieces under each bump pad, and a pin's
# shapes span its pad. Every 4 mW bank needs a pad of each net within half
# a bump pitch of its outline.
set pads [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      dict lappend pads $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set reach [expr {$bump_pitch / 2.0}]
set bump_faults {}
if {[llength [dict get $pads VDD]] == 0 || [llength [dict get $pads VSS]] == 0} {
  lappend bump_faults "no VDD or VSS bump pins in $def_file"
} else {
  foreach inst [concat $windows $holds] {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
      set nearest ""
      foreach pad [dict get $pads $net_name] {
        lassign $pad x y
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [um [expr {hypot($dx, $dy)}]]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach} {
        lappend bump_faults [format "%s is %.1f um from the nearest %s bump" [$inst getName] $nearest $net_name]
      }
    }
  }
}
if {[llength $bump_faults] == 0} {
  pass grid.bumps "every 256x128 bank within $reach um of a VDD and a VSS bump"
} else {
  foreach fault $bump_faults {
    fail grid.bumps $fault
  }
}

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set layer_faults {}
foreach range [list $signal_layers $clock_layers] {
  if {![regexp {^(\w+)-(\w+)$} $range -> low high] || [level_of $low] < 1 || [level_of $high] < 1} {
    lappend layer_faults "range $range is not understood"
  } elseif {[level_of $high] > $top_level} {
    lappend layer_faults "range $range reaches above $top_signal_layer"
  }
}
foreach name $supply_only_layers {
  if {[level_of $name] <= $top_level} {
    lappend layer_faults "$name is not above $top_signal_layer"
  }
}

# Supply wires by layer, and special wires of signal nets
set supply_layers [dict create]
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {$special} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "special wire of signal net [$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Routed signal wires are read from the DEF's NETS section
set channel [open $def_file]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
      if {[level_of $layer] > $top_level} {
        lappend layer_faults "signal wire on $layer: [string trim $line]"
      }
    }
  }
}
close $channel

foreach name $supply_only_layers {
  if {![dict exists $supply_layers $name]} {
    lappend layer_faults "no supply wire on $name"
  }
}
if {[llength $layer_faults] == 0} {
  pass routing.layers "signals $signal_layers, clocks $clock_layers, $supply_only_layers supply only"
} else {
  foreach fault [lrange $layer_faults 0 9] {
    fail routing.layers $fault
  }
}

finish
