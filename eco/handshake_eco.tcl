#==============================================================================
# handshake_eco.tcl  Handshake masks added on the routed 1.1 layout
#==============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage 12_eco read_corner_libraries
set ::clock_tree_built 1
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set rules [file join $platform_dir rcx_patterns.rules]

extract_parasitics -for_timing -ext_model_file $rules

#------------------------------------------------------------------------------
# Netlist queries
#------------------------------------------------------------------------------
proc output_iterm {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc cell_function {inst} {
  set output [output_iterm $inst]
  if {$output eq ""} {
    return ""
  }
  set pin [get_lib_pins -quiet [[$inst getMaster] getName]/[[$output getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  # The same cell comes from the library of each corner
  return [get_property [lindex $pin 0] function]
}

# buffer, inverter or an empty string for any other cell
proc stage_kind {inst} {
  set inputs [input_iterms $inst]
  if {[llength $inputs] != 1} {
    return ""
  }
  set pin [[[lindex $inputs 0] getMTerm] getName]
  set function [cell_function $inst]
  if {$function eq $pin} {
    return buffer
  }
  if {$function in [list "!$pin" "!($pin)"]} {
    return inverter
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_register {inst} {
  return [expr {[cell_function $inst] in {IQ IQN}}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Back from a net through buffers only, to the net that a logic cell drives
proc through_buffers_back {net} {
  while {[set source [driver $net]] ne "" && [stage_kind [$source getInst]] eq "buffer"} {
    set net [[lindex [input_iterms [$source getInst]] 0] getNet]
  }
  return $net
}

# The cell behind an output port's buffers
proc port_gate {port} {
  set net [through_buffers_back [[$::block findBTerm $port] getNet]]
  set source [driver $net]
  if {$source eq "" || [stage_kind [$source getInst]] ne ""} {
    error "$port: no logic cell behind the output buffers"
  }
  return [$source getInst]
}

# Every net of a buffer and inverter tree, with its polarity against the root
proc tree_polarity {net inverted} {
  dict set ::polarity [$net getName] $inverted
  foreach iterm [loads $net] {
    set kind [stage_kind [$iterm getInst]]
    if {$kind ne ""} {
      tree_polarity [[output_iterm [$iterm getInst]] getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
    }
  }
}

# Loads of logic cells behind a buffer and inverter tree, each with its net
# and polarity
proc tree_leaves {net inverted} {
  set leaves {}
  foreach iterm [loads $net] {
    set kind [stage_kind [$iterm getInst]]
    if {$kind eq ""} {
      lappend leaves [list $iterm $net $inverted]
    } else {
      lappend leaves {*}[tree_leaves [[output_iterm [$iterm getInst]] getNet] \
        [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
    }
  }
  return $leaves
}

#------------------------------------------------------------------------------
# Reset synchronizer copies
#------------------------------------------------------------------------------
# The synchronizer's select cell drives core_sync_n, and its tree of buffers
# and inverters gives the copies with their polarity.
set select [$block findInst u_core_reset.u_select]
if {$select eq "NULL" || [cell_function $select] ne "(A1*A2)+(B1*B2)"} {
  error "no AO22 select cell u_core_reset.u_select"
}
set polarity [dict create]
tree_polarity [[output_iterm $select] getNet] 0

proc sync_copy {net} {
  return [expr {[dict exists $::polarity [$net getName]] && [dict get $::polarity [$net getName]] == 0}]
}

proc sync_complement {net} {
  return [expr {[dict exists $::polarity [$net getName]] && [dict get $::polarity [$net getName]] == 1}]
}

#------------------------------------------------------------------------------
# Edits
#------------------------------------------------------------------------------
# Each entry: port, gate name, new master, input nets in pin order, load
# pins, the port whose gate gives the mask, and the mask nets
set edits {}

# Output readies. The unit's ready register carries the port's name. Every
# load behind it but the port gate and the scan chain moves to a copy of the
# port gate, whose register input is taken from the net of those loads.
foreach {port function master} {
  pcie_tready     A*B      AND2x2_ASAP7_75t_L
  pcie_rreq_ready A*B      AND2x2_ASAP7_75t_L
  fab_bready      (A*B)*C  AND3x1_ASAP7_75t_L
} {
  set gate [port_gate $port]
  if {[cell_function $gate] ne $function} {
    error "$port: port gate [$gate getName] is [cell_function $gate], not $function"
  }

  set registers [lmap inst [$block getInsts] \
    {expr {[string match "*.$port\$*" [$inst getName]] && [is_register $inst] ? $inst : [continue]}}]
  if {[llength $registers] != 1} {
    error "$port: [llength $registers] ready registers"
  }
  set register [lindex $registers 0]
  set inverted [expr {[cell_function $register] eq "IQN"}]

  set moved {}
  set leaf_nets {}
  set register_input ""
  foreach leaf [tree_leaves [[output_iterm $register] getNet] $inverted] {
    lassign $leaf iterm net leaf_inverted
    set load [$iterm getInst]
    if {$load eq $gate} {
      if {$leaf_inverted} {
        error "$port: port gate sees the ready register inverted"
      }
      set register_input $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_register $load]} {
      continue
    } elseif {$leaf_inverted} {
      error "$port: [pin_name $iterm] takes the ready register inverted"
    } else {
      lappend moved $iterm
      if {[$net getName] ni [lmap item $leaf_nets {$item getName}]} {
        lappend leaf_nets $net
      }
    }
  }
  if {$register_input eq "" || [llength $moved] == 0 || [llength $leaf_nets] != 1} {
    error "$port: expected the port gate and one net of other loads behind [$register getName]"
  }

  set inputs {}
  set masks {}
  foreach iterm [input_iterms $gate] {
    if {$iterm eq $register_input} {
      lappend inputs [lindex $leaf_nets 0]
    } else {
      lappend inputs [$iterm getNet]
      lappend masks [$iterm getNet]
    }
  }
  if {[llength [lmap net $masks {expr {[sync_copy $net] ? $net : [continue]}}]] != 1} {
    error "$port: port gate [$gate getName] has no single input from core_sync_n"
  }
  lappend edits [list $port ${port}_mask_gate $master $inputs $moved $port $masks]
}

# Input readies. The mask is the copy of core_sync_n that the matching valid
# port's gate uses. Where that gate is a NOR of the complements, the copy is
# taken ahead of the inverter that feeds its buffers. These paths start at
# the ports with the least setup slack of the design, so the gates are SLVT.
foreach {port valid} {
  aes_tx_ready  aes_tx_valid
  fab_awready   fab_awvalid
  fab_wready    fab_wvalid
} {
  set net [[$block findBTerm $port] getNet]
  while {[llength [loads $net]] == 1 && [stage_kind [[lindex [loads $net] 0] getInst]] eq "buffer"} {
    set net [[output_iterm [[lindex [loads $net] 0] getInst]] getNet]
  }
  set moved [loads $net]
  if {[$net getBTerms] ne "" || [llength $moved] == 0} {
    error "$port: no buffered net with logic loads"
  }
  foreach iterm $moved {
    if {[stage_kind [$iterm getInst]] eq "buffer"} {
      error "$port: buffered net [$net getName] branches into buffers"
    }
  }

  set gate [port_gate $valid]
  set mask ""
  switch -- [cell_function $gate] {
    A*B {
      foreach iterm [input_iterms $gate] {
        if {[sync_copy [$iterm getNet]]} {
          set mask [$iterm getNet]
        }
      }
    }
    !A*!B {
      foreach iterm [input_iterms $gate] {
        if {[sync_complement [$iterm getNet]]} {
          set source [driver [through_buffers_back [$iterm getNet]]]
          if {[stage_kind [$source getInst]] eq "inverter"} {
            set mask [[lindex [input_iterms [$source getInst]] 0] getNet]
          }
        }
      }
    }
  }
  if {$mask eq "" || ![sync_copy $mask]} {
    error "$valid: no copy of core_sync_n at port gate [$gate getName] ([cell_function $gate])"
  }
  lappend edits [list $port ${port}_mask_gate AND2x2_ASAP7_75t_SL [list $net $mask] $moved $valid [list $mask]]
}

#------------------------------------------------------------------------------
# Timing before
#------------------------------------------------------------------------------
# Worst functional slack of the paths through or to a set of pins: setup at
# SS, hold at SS and FF
proc path_slack {option objects} {
  set result {}
  foreach {side scene} {max SS min SS min FF} {
    with_output_to_variable text [list report_checks $option $objects -path_delay $side \
      -scenes $scene -format end]
    set worst ""
    foreach line [split $text \n] {
      if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      error "no $side path at $scene for [get_full_name $objects]"
    }
    lappend result $worst
  }
  return $result
}

# The moved loads, and the port whose gate gives the mask
proc edit_paths {edit} {
  lassign $edit port name master inputs moved valid
  return [list [path_slack -through [get_pins [lmap iterm $moved {pin_name $iterm}]]] \
    [path_slack -to [get_ports $valid]]]
}

set slack_before {}
foreach edit $edits {
  dict set slack_before [lindex $edit 0] [edit_paths $edit]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
# Each 1.1 cell as it stands, to prove afterwards that none moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc is_filler {inst} {
  foreach pattern $::filler_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Fillers by row, in rising x
set filler_rows [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lassign [$inst getLocation] x y
    dict lappend filler_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y row} $filler_rows {
  dict set filler_rows $y [lsort -integer -index 0 $row]
}

# The sites nearest the target that only fillers hold. Fillers that cover
# the cell exactly are preferred within a few microns, so that no gap is
# left to fill. Returns the fillers taken and the cell's origin.
proc filler_sites {width target_x target_y} {
  set reach [dbu 20.0]
  set exact_bonus [dbu 3.0]
  set best ""
  dict for {y row} $::filler_rows {
    if {abs($y - $target_y) > $reach} {
      continue
    }
    for {set first 0} {$first < [llength $row]} {incr first} {
      set start [lindex $row $first 0]
      set end $start
      set taken {}
      for {set index $first} {$index < [llength $row] && $end - $start < $width} {incr index} {
        lassign [lindex $row $index] x filler_width inst
        if {$x != $end} {
          break
        }
        lappend taken $inst
        set end [expr {$x + $filler_width}]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$end - $start == $width} {
        set cost [expr {$cost - $exact_bonus}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $taken $start $y]
      }
    }
  }
  if {$best eq ""} {
    error "no free sites within 20 um of ([micron $target_x], [micron $target_y])"
  }
  return [lrange $best 1 end]
}

# A new cell on the fillers nearest the centre of a set of instances
proc place_cell {name master_name neighbours} {
  set master [[ord::get_db] findMaster $master_name]
  set sum_x 0
  set sum_y 0
  foreach inst $neighbours {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$sum_x / [llength $neighbours]}]
  set target_y [expr {$sum_y / [llength $neighbours] - [$master getHeight] / 2}]

  lassign [filler_sites [$master getWidth] $target_x $target_y] taken x y
  set orient [[lindex $taken 0] getOrient]
  foreach filler $taken {
    lappend ::removed_fillers [list [$filler getName] [[$filler getMaster] getName] \
      [micron [lindex [$filler getLocation] 0]] [micron [lindex [$filler getLocation] 1]]]
    set row [dict get $::filler_rows $y]
    set index [lsearch -exact -index 2 $row $filler]
    dict set ::filler_rows $y [lreplace $row $index $index]
    odb::dbInst_destroy $filler
  }

  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Distance in microns from an instance to the nearest pin of a net
proc net_distance {inst net} {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [micron [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# A mask that would run far to its new gate is taken through a buffer beside
# its driver instead. The long wire would otherwise slow the port gate that
# the mask already drives, on port paths with little setup slack.
set mask_reach    30.0
set mask_buffer   BUFx4f_ASAP7_75t_L

set removed_fillers {}
set added_cells {}
set touched_extra {}
foreach edit $edits {
  lassign $edit port name master_name inputs moved valid masks
  set gate [place_cell $name $master_name [lmap iterm $moved {$iterm getInst}]]

  set gate_inputs {}
  foreach net $inputs {
    if {$net in $masks && [net_distance $gate $net] > $mask_reach} {
      set buffer_name ${port}_mask_buffer
      for {set index 2} {[$block findInst $buffer_name] ne "NULL"} {incr index} {
        set buffer_name ${port}_mask_buffer$index
      }
      set buffer [place_cell $buffer_name $mask_buffer [list [[driver $net] getInst]]]
      set buffered [odb::dbNet_create $block ${buffer_name}_out]
      [lindex [input_iterms $buffer] 0] connect $net
      [output_iterm $buffer] connect $buffered
      lappend added_cells [list $buffer_name $mask_buffer {*}[lmap value [$buffer getLocation] {micron $value}] \
        [$buffer getOrient] [$buffered getName] [list [$gate getName]] [list [$net getName]]]
      lappend touched_extra [$buffered getName]
      set net $buffered
    }
    lappend gate_inputs $net
  }

  set output [odb::dbNet_create $block ${port}_masked]
  foreach net $gate_inputs pin [lmap iterm [input_iterms $gate] {[$iterm getMTerm] getName}] {
    [$gate findITerm $pin] connect $net
  }
  [output_iterm $gate] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added_cells [list $name $master_name {*}[lmap value [$gate getLocation] {micron $value}] \
    [$gate getOrient] [$output getName] [lmap iterm $moved {pin_name $iterm}] [lmap net $gate_inputs {$net getName}]]
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires: the nets that gave up
# loads, the masks that gained one and the new outputs.
set touched $touched_extra
foreach edit $edits {
  lassign $edit port name master inputs moved
  foreach net [concat $inputs [list [$block findNet ${port}_masked]]] {
    if {[$net getName] ni $touched} {
      lappend touched [$net getName]
    }
  }
}

guard_macro_pins
global_route -start_incremental
global_route -end_incremental

set wire_lengths [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wire_lengths [$net getName] [[$net getWire] getLength]
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           [file join $report_dir handshake_eco_drc.rpt] \
  -verbose              1

release_macro_pins

#------------------------------------------------------------------------------
# Fill and legality
#------------------------------------------------------------------------------
set fillers_before [lmap inst [$block getInsts] {expr {[is_filler $inst] ? [$inst getName] : [continue]}}]
filler_placement $filler_cells
set added_fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst] && ![dict exists $start_cells [$inst getName]]} {
    lappend added_fillers [list [$inst getName] [[$inst getMaster] getName] \
      [micron [lindex [$inst getLocation] 0]] [micron [lindex [$inst getLocation] 1]]]
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name [file join $report_dir handshake_eco_legality.rpt]

# Every 1.1 cell but the removed fillers stands where it stood
set moved_cells {}
set lost_cells {}
set removed_names [lmap filler $removed_fillers {lindex $filler 0}]
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed_names} {
      lappend lost_cells $name
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $start} {
    lappend moved_cells $name
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set length [expr {[$net getWire] eq "NULL" ? "" : [[$net getWire] getLength]}]
  set before [expr {[dict exists $wire_lengths [$net getName]] ? [dict get $wire_lengths [$net getName]] : ""}]
  if {$length ne $before || [$net getName] in $touched} {
    lappend rerouted [$net getName]
  }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rules

set drc_report [file join $report_dir handshake_eco_drc.rpt]
if {![file exists $drc_report]} {
  error "the router wrote no $drc_report"
}
set violations [route_violations $drc_report]
set lines {}
lappend lines "Added cells"
foreach cell $added_cells {
  lassign $cell name master x y orient net loads inputs
  lappend lines [format "  %-26s %-20s (%8.3f, %8.3f) %-3s" $name $master $x $y $orient]
  lappend lines [format "    %-8s %s" inputs [join $inputs " "]]
  lappend lines [format "    %-8s %s" drives $net]
  lappend lines [format "    %-8s %s" loads [join $loads " "]]
}
lappend lines "" "Removed fillers"
foreach filler $removed_fillers {
  lappend lines [format "  %-30s %-24s (%8.3f, %8.3f)" {*}$filler]
}
lappend lines "" "Added fillers"
foreach filler $added_fillers {
  lappend lines [format "  %-30s %-24s (%8.3f, %8.3f)" {*}$filler]
}
lappend lines "" "Nets with wires taken out"
foreach name $touched {
  lappend lines "  $name"
}
lappend lines "" "Nets whose wire length changed or that were rerouted"
foreach name $rerouted {
  lappend lines "  $name"
}
lappend lines "" "Slack in ps of the moved loads' paths and of the masked port (setup SS, hold SS, hold FF)"
lappend lines [format "  %-16s %-6s %23s %23s" edit paths before after]
foreach edit $edits {
  lassign $edit port name master inputs moved valid
  foreach label [list loads $valid] before [dict get $slack_before $port] after [edit_paths $edit] {
    lappend lines [format "  %-16s %-14s %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f" $port $label {*}$before {*}$after]
  }
}
lappend lines "" "Totals"
lappend lines [format "  %-28s %6d" "cells added" [llength $added_cells]]
lappend lines [format "  %-28s %6d" "fillers added" [llength $added_fillers]]
lappend lines [format "  %-28s %6d" "fillers removed" [llength $removed_fillers]]
lappend lines [format "  %-28s %6d" "other cells removed" [llength $lost_cells]]
lappend lines [format "  %-28s %6d" "cells moved" [llength $moved_cells]]
lappend lines [format "  %-28s %6d" "nets with wires taken out" [llength $touched]]
lappend lines [format "  %-28s %6d" "nets rerouted" [llength $rerouted]]
lappend lines [format "  %-28s %6d" "router violations" $violations]
write_report handshake_eco.txt [join $lines \n]

if {[llength $moved_cells] > 0 || [llength $lost_cells] > 0} {
  error "1.1 cells moved ([join $moved_cells]) or removed ([join $lost_cells])"
}
if {$violations != 0} {
  error "the router left $violations violations"
}

save_stage 12_eco
save_result

report_stage handshake_eco
