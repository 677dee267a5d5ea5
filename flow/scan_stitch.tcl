#==============================================================================
# scan_stitch.tcl  Scan chains by location and the scan enable tree
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_global_place

set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
# The flops are cut into vertical stripes of equal count, west to east, one
# chain each. A chain runs up the west half of its stripe and down the east
# half, so that it starts and ends near its pins on the south edge.
# Falling-edge flops go last in their chain, so no lockup latch is needed.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 1 $flops]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]

  # Flops on one clock net are kept together, the groups in the order of
  # their mean place along the stripe. A hop between flops under different
  # clock gates sees tens of picoseconds of skew in shift and then needs
  # hold buffers, while a hop within a group sees almost none.
  set groups [dict create]
  set position 0
  foreach entry [concat $up $down] {
    set inst [lindex $entry 0]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend groups [$clock_net getName] [list $inst $position]
    incr position
  }
  set placed_groups {}
  dict for {clock_net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend placed_groups [list [expr {double($sum) / [llength $members]}] $members]
  }

  set ordered {}
  foreach group [lsort -real -index 0 $placed_groups] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 0]
    }
  }

  set rising  {}
  set falling {}
  foreach inst $ordered {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  lappend chains [concat $rising $falling]
}

#------------------------------------------------------------------------------
# Chain ends in the core domain
#------------------------------------------------------------------------------
# scan_out is timed on clk in the functional mode, so a chain that ended on
# an APB-domain flop would make a crossing at the port. The flops behind the
# test clock mux are found by following its output through clock gates,
# buffers and inverters, and each chain ends on its last core-domain flop.
set apb_flops [dict create]
set mux_outputs {}
foreach inst [$block getInsts] {
  if {[string match *${apb_clock_mux}* [$inst getName]]
      && [string match AO22* [[$inst getMaster] getName]]} {
    lappend mux_outputs [[$inst findITerm Y] getNet]
  }
}
if {[llength $mux_outputs] != 1} {
  error "expected one APB clock mux output, found [llength $mux_outputs]"
}
set pending $mux_outputs
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set apb_flops [$inst getName] 1
    }
  }
}

# Chains start on a core-domain flop as well. scan_in is timed on clk, and a
# first hop into an APB-domain flop was held between scan-mode hold and the
# functional clk-to-pclk bound.
proc core_position {members apb_flops from step} {
  for {set position $from} {$position >= 0 && $position < [llength $members]} {incr position $step} {
    if {![dict exists $apb_flops [[lindex $members $position] getName]]} {
      return $position
    }
  }
  error "a chain holds only APB-domain flops"
}

set core_ended {}
foreach members $chains {
  set first_core [core_position $members $apb_flops 0 1]
  set moved [lindex $members $first_core]
  set members [concat [list $moved] [lreplace $members $first_core $first_core]]

  set last_core [core_position $members $apb_flops [expr {[llength $members] - 1}] -1]
  set moved [lindex $members $last_core]
  lappend core_ended [concat [lreplace $members $last_core $last_core] [list $moved]]
}
set chains $core_ended

#------------------------------------------------------------------------------
# Scan outputs
#------------------------------------------------------------------------------
# The RTL ties the scan outputs low. Their tie logic is removed, and each
# output gets a buffer from the last flop of its chain.
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set busy 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set busy 1
      } elseif {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    if {$busy} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------
set buffer_master [$db findMaster $scan_out_buffer]
set chain_lines {}
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set in_name  [string map {* ""} $scan_in_pattern]\[$chain\]
  set out_name [string map {* ""} $scan_out_pattern]\[$chain\]
  set previous [port_net $in_name]

  foreach flop $members {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  set last [lindex $members end]
  if {[regexp $synchronizer_first_stage [$last getName]]} {
    error "chain $chain ends on the synchronizer stage [$last getName]"
  }

  set out_net [port_net $out_name]
  remove_drivers $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[centre $last]
  $buffer setPlacementStatus PLACED

  lappend lengths [llength $members]
  lappend chain_lines "chain $chain $in_name $out_name [llength $members]"
  set position 0
  foreach flop $members {
    lappend chain_lines "$position [$flop getName]"
    incr position
  }
}

#------------------------------------------------------------------------------
# Scan enable tree
#------------------------------------------------------------------------------
# The loads are split by halves along the longer side of their box until
# each group fits one buffer, which sits at the group's centre. The buffers
# are grouped the same way, level by level, until the port can drive them.
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

set enable_net [port_net $scan_enable_port]
set enable_master [$db findMaster $scan_enable_buffer]
$enable_net setDoNotTouch 0

set loads {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  lappend loads [list $iterm {*}[centre $inst]]
}

set level 0
set limit $scan_enable_leaf_loads
set buffer_count 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [split_loads $loads $limit] {
    set name scan_enable_buffer_${level}_$index
    set buffer [odb::dbInst_create $block $enable_master $name]
    set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffer_count
  }
  set loads $next
  set limit $scan_enable_fanout
  incr level
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]

set channel [open [file join $out_dir scan_chains.txt] w]
puts $channel "# Generated by flow/scan_stitch.tcl: scan chains of $design_name in shift order."
puts $channel "# Each flop's QN drives the next scan input, so the data inverts at every flop."
puts $channel [join $chain_lines \n]
close $channel

write_report scan_stitch.rpt [format "Scan flops          %6d\nChains              %6d\nShortest chain      %6d\nLongest chain       %6d\nEnable tree levels  %6d\nEnable buffers      %6d" \
  $flop_count $scan_chains $shortest $longest $level $buffer_count]

save_stage 7_scan_stitch
