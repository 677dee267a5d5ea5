#==============================================================================
# hold_cells.tcl  Hold repair cells by place, area, power and need
#==============================================================================

source [file join [file dirname [info script]] tally.tcl]

set mode      [require_env MODE]
set corner    [require_env CORNER]
set def_file  [require_file DEF]
set sdc_file  [require_file MODE_SDC]
set spef_file [require_file SPEF]
set data_file [require_env DATA_FILE]
if {$mode ni {func scan} || $corner ni {SS FF}} {
  stop inputs "no mode $mode or corner $corner"
}

#------------------------------------------------------------------------------
# Design, corner, mode and wires
#------------------------------------------------------------------------------
# One corner and one mode a session, set up as for the routed timing reports,
# because the port budgets count from the clock arrival of the loaded corner
set block [read_layout $def_file]
if {[catch {
  foreach lib [require_env [dict get {SS LIB_FILES FF LIB_FILES_FAST} $corner]] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef_file
} message]} {
  stop inputs "cannot read the libraries, $sdc_file or $spef_file: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    stop inputs "clock [get_name $clock] is not propagated"
  }
}
figure scene "$mode $corner, [file tail $def_file], [file tail $sdc_file], [file tail $spef_file]"

set data [open $data_file w]

proc record {args} {
  puts $::data [join $args \t]
}

proc um {value} {
  return [expr {double($value) / [$::block getDefUnits]}]
}

#------------------------------------------------------------------------------
# Hold cells
#------------------------------------------------------------------------------
# Kind of each master from Liberty
set master_kinds [dict create]
proc master_kind {master} {
  if {![dict exists $::master_kinds $master]} {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] == 0} {
      set kind none
    } elseif {[[lindex $cells 0] is_buffer]} {
      set kind buffer
    } elseif {[[lindex $cells 0] is_inverter]} {
      set kind inverter
    } else {
      set kind other
    }
    dict set ::master_kinds $master $kind
  }
  return [dict get $::master_kinds $master]
}

# Hold cells by name, checked by master
set hold_pattern {^hold[0-9]+$}
set holds [dict create]
set wrong {}
set other_hold_buffers [dict create]
set standard_area 0.0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![$master isBlock] && [master_kind [$master getName]] ne "none"} {
    set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {[regexp $hold_pattern $name]} {
    if {![regexp {^(HB|BUF)} [$master getName]] || [master_kind [$master getName]] ne "buffer"} {
      lappend wrong "$name ([$master getName])"
    }
    dict set holds $name $inst
  } elseif {[string match HB* [$master getName]]} {
    dict incr other_hold_buffers [regsub {[0-9_]+$} $name ""]
  }
}
check [expr {[dict size $holds] > 0 && [llength $wrong] == 0}] cells.buffers \
  [format "%d cells named hold<N>%s" [dict size $holds] \
    [expr {[llength $wrong] ? ", not a buffer or delay cell: [join [lrange $wrong 0 9] {, }]" : ", all buffers or delay cells"}]]
if {$failed > 0} {
  finish
}
figure hb_cells_not_hold [join [lmap {prefix count} $other_hold_buffers {string cat $prefix: $count}] " "]
record area $standard_area

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
# Input and output of a buffer
proc ends_of {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    stop chains "cannot follow [$inst getName] ([[$inst getMaster] getName]):\
      [llength $inputs] inputs, [llength $outputs] outputs"
  }
  foreach iterm [concat $inputs $outputs] {
    if {[$iterm getNet] eq "NULL"} {
      stop chains "cannot follow [$inst getName]: [[$iterm getMTerm] getName] is unconnected"
    }
  }
  return [list [lindex $inputs 0] [lindex $outputs 0]]
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] != 1} {
    stop chains "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc passes_on {inst} {
  return [expr {[dict exists $::holds [$inst getName]] \
    || [master_kind [[$inst getMaster] getName]] in {buffer inverter}}]
}

# Driver behind buffers and inverters, with the hold cells passed
proc source_of {net} {
  set upstream {}
  for {set step 0} {$step < 1000} {incr step} {
    lassign [driver_of $net] type term
    if {$type eq "port"} {
      return [list port $term $upstream]
    }
    set inst [$term getInst]
    if {![passes_on $inst]} {
      return [list cell $term $upstream]
    }
    if {[dict exists $::holds [$inst getName]]} {
      lappend upstream [$inst getName]
    }
    set net [[lindex [ends_of $inst] 0] getNet]
  }
  stop chains "more than 1000 buffers before [$net getName]"
}

# Registers by layout name, without macros
set registers [dict create]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] 1
  }
}

# Kind and name of a chain's end
proc end_kind {type term} {
  if {$type eq "port"} {
    return port
  }
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {![dict exists $::registers [$inst getName]]} {
    return logic
  }
  if {[[$term getMTerm] getName] eq "SI"} {
    return si
  }
  if {[get_property [[sta::db_to_sta_pin $term] liberty_port] is_register_clock]} {
    return clock
  }
  return data
}

proc end_name {type term} {
  if {$type eq "port"} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Forward from the first cell of a chain through hold cells, buffers and
# inverters. Each end keeps the hold cells on its way with the parity of the
# inverters before them, so that a rise at the end is matched to the right
# edge at each cell.
proc follow {first} {
  set cells {}
  set ends {}
  set stack [list [list $first 0 {}]]
  set steps 0
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] inst parity way
    set stack [lrange $stack 0 end-1]
    if {[incr steps] > 100000} {
      stop chains "more than 100000 cells after [$first getName]"
    }
    set name [$inst getName]
    if {[dict exists $::holds $name]} {
      lappend cells $name
      lappend way [list $name $parity]
    } elseif {[master_kind [[$inst getMaster] getName]] eq "inverter"} {
      set parity [expr {1 - $parity}]
    }
    set net [[lindex [ends_of $inst] 1] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[passes_on $load]} {
        lappend stack [list $load $parity $way]
      } else {
        lappend ends [list cell $iterm $parity $way]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port $bterm $parity $way]
      }
    }
  }
  if {[llength $ends] == 0} {
    stop chains "the chain from [$first getName] reaches no pin"
  }
  return [list $cells $ends]
}

proc chain_class {kinds} {
  set kinds [lsort -unique $kinds]
  if {$kinds eq "si"} {
    return scan
  }
  if {"si" in $kinds} {
    return mixed
  }
  foreach kind $kinds {
    if {$kind ni {data macro port}} {
      return other
    }
  }
  return functional
}

# First cells of chains
set firsts {}
dict for {name inst} $holds {
  lassign [source_of [[lindex [ends_of $inst] 0] getNet]] type term upstream
  if {[llength $upstream] == 0} {
    lappend firsts $inst
  }
}

# Chains and their ends
set chains [dict create]
set in_chains 0
foreach first $firsts {
  lassign [follow $first] cells ends
  incr in_chains [llength $cells]
  dict set chains [$first getName] [list $cells $ends]
}
check [expr {$in_chains == [dict size $holds]}] chains.followed \
  "[dict size $chains] chains hold $in_chains of [dict size $holds] hold cells"
if {$failed > 0} {
  finish
}

#------------------------------------------------------------------------------
# Delay of each cell and slack at each end
#------------------------------------------------------------------------------
# Timer values in ps, a dash where untimed
proc timed {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return $value
}

proc cell_delay {name edge} {
  if {![dict exists $::delays $name $edge]} {
    lassign [ends_of [dict get $::holds $name]] input output
    set from [timed [sta::db_to_sta_pin $input] arrival_min_$edge]
    set to   [timed [sta::db_to_sta_pin $output] arrival_min_$edge]
    dict set ::delays $name $edge [expr {$from eq "-" || $to eq "-" ? "-" : $to - $from}]
  }
  return [dict get $::delays $name $edge]
}

proc end_slack {type term edge} {
  if {$type eq "port"} {
    return [timed [get_ports [$term getName]] slack_min_$edge]
  }
  return [timed [sta::db_to_sta_pin $term] slack_min_$edge]
}

# One row for every end
set delays [dict create]
set unmeasured {}
set timed_ends 0
set end_count 0
dict for {first chain} $chains {
  lassign $chain cells ends
  set end_kinds {}
  foreach end $ends {
    lassign $end type term parity way
    set kind [end_kind $type $term]
    lappend end_kinds $kind
    set row [list [end_name $type $term] $kind [llength $way]]
    foreach edge {rise fall} {
      set sum 0.0
      foreach step $way {
        lassign $step name cell_parity
        set cell_edge [expr {$cell_parity == $parity ? $edge : ($edge eq "rise" ? "fall" : "rise")}]
        set delay [cell_delay $name $cell_edge]
        if {$delay eq "-"} {
          set sum -
          break
        }
        set sum [expr {$sum + $delay}]
      }
      lappend row [expr {$sum eq "-" ? "-" : [format %.2f $sum]}]
    }
    foreach edge {rise fall} {
      set slack [end_slack $type $term $edge]
      lappend row [expr {$slack eq "-" ? "-" : [format %.2f $slack]}]
    }
    incr end_count
    if {[lindex $row 5] ne "-" || [lindex $row 6] ne "-"} {
      incr timed_ends
      if {"-" in [lrange $row 3 4]} {
        lappend unmeasured [lindex $row 0]
      }
    }
    record end $first {*}$row
  }
  set area 0.0
  foreach name $cells {
    set master [[dict get $holds $name] getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    record cell $name [$master getName] [format %.4f $cell_area] $first
  }
  record chain $first [chain_class $end_kinds] [llength $cells] [format %.4f $area]
}
check [expr {[llength $unmeasured] == 0 && $timed_ends > 0}] delays.$mode.$corner \
  [format "%d of %d chain ends timed%s" $timed_ends $end_count \
    [expr {[llength $unmeasured] ? ", no arrival at the cells before [join [lrange $unmeasured 0 9] {, }]" : ", every cell delay measured"}]]

#------------------------------------------------------------------------------
# Scan hops
#------------------------------------------------------------------------------
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [[sta::db_to_sta_pin $iterm] liberty_port] is_register_clock]} {
      return $iterm
    }
  }
  stop hops "no clock pin on [$inst getName]"
}

# Clock arrival after the clock edge
proc clock_arrival {inst side} {
  set edge [expr {[regexp {^(SDF|DFF)L} [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set pin [sta::db_to_sta_pin [clock_pin $inst]]
  set clocks [get_property $pin clocks]
  set arrival [timed $pin arrival_${side}_$edge]
  if {[llength $clocks] != 1 || $arrival eq "-"} {
    stop hops "no single clock arrival at [$inst getName]"
  }
  set waveform [[lindex $clocks 0] waveform]
  return [expr {$arrival - 1e12 * [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]}]
}

# Gate or other driver of a register's clock branch
proc clock_gate {inst} {
  lassign [source_of [[clock_pin $inst] getNet]] type term
  return [expr {$type eq "port" ? [$term getName] : [[$term getInst] getName]}]
}

# Each hop is timed as its hold check sees it: early launch, late capture and
# the reconvergence credit of their common clock path
if {$mode eq "scan"} {
  set hops 0
  set launch_kinds [dict create]
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    set input [$inst findITerm SI]
    if {$input eq "NULL"} {
      continue
    }
    if {[$input getNet] eq "NULL"} {
      stop hops "$name/SI is unconnected"
    }
    lassign [source_of [$input getNet]] type term upstream
    set launch [expr {$type eq "port" ? [$term getName] : [[$term getInst] getName]}]
    set row [list - - - -]
    if {$type eq "port"} {
      set kind port
    } elseif {[dict exists $registers $launch]} {
      set kind register
      set path [lindex [sta::find_timing_paths -to [sta::db_to_sta_pin $input] -path_delay min] 0]
      if {$path eq "" || [$path check_role] ne "hold"} {
        stop hops "no hold check at $name/SI"
      }
      set row [list [format %.2f [clock_arrival [$term getInst] min]] [format %.2f [clock_arrival $inst max]] \
        [format %.2f [expr {-1e12 * [$path check_crpr]}]] \
        [expr {[clock_gate [$term getInst]] eq [clock_gate $inst]}]]
    } else {
      set kind logic
    }
    dict incr launch_kinds $kind
    record hop $name/SI $launch $kind [llength $upstream] {*}$row
    incr hops
  }
  check [expr {$hops > 0}] hops.$corner "$hops scan hops, launched by [join [lmap {kind count} $launch_kinds {string cat "$count $kind"}] {, }]"
}

#------------------------------------------------------------------------------
# Power at full load
#------------------------------------------------------------------------------
# Power of each cell
proc instance_power {instances} {
  set report [report_text report_power -instances $instances -digits 6]
  set number {[0-9.]+e[-+][0-9]+}
  set powers [dict create]
  foreach line [split $report \n] {
    if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*\$" $line -> \
          internal switching leakage total name]} {
      if {[dict exists $powers $name]} {
        stop power "$name is reported twice"
      }
      dict set powers $name [list $internal $switching $leakage $total]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(Internal\s+Switching.*|Power\s+Power.*|-+|\[(INFO|WARNING) .*)$} $line]} {
      stop power "power report line not understood: $line"
    }
  }
  return $powers
}

if {$mode eq "func" && $corner eq "SS"} {
  # Workload dump
  set activity_dir [require_env ACTIVITY_DIR]
  set scope        [require_env ACTIVITY_SCOPE]
  lassign [read_window_dump $activity_dir workload $scope] from_ns to_ns header vcd_file

  # A hold cell whose output takes a default activity would be priced on a guess
  set guessed {}
  dict for {name inst} $holds {
    set origin [lindex [get_property [sta::db_to_sta_pin [lindex [ends_of $inst] 1]] activity] 2]
    if {$origin ne "vcd"} {
      lappend guessed "$name ($origin)"
    }
  }
  check [expr {[llength $guessed] == 0}] activity.hold_cells \
    [format "%s, %s to %s ns%s" [file tail $vcd_file] $from_ns $to_ns \
      [expr {[llength $guessed] ? ", not from the dump: [join [lrange $guessed 0 9] {, }]" : ", every hold cell output from the dump"}]]
  figure activity_run "$header, $from_ns to $to_ns ns of [file tail $vcd_file]"

  # Every standard cell in one report, so that the hold cells' share and the
  # total come from the same figures
  set names {}
  set instances {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [master_kind [[$inst getMaster] getName]] ne "none"} {
      lappend names [$inst getName]
      lappend instances [sta::db_inst_to_sta $inst]
    }
  }
  set powers [instance_power $instances]
  set missing {}
  foreach name $names {
    if {![dict exists $powers $name]} {
      lappend missing $name
    }
  }
  check [expr {[llength $missing] == 0 && [dict size $powers] == [llength $instances]}] power.instances \
    [format "%d of %d standard cells priced one by one%s" [dict size $powers] [llength $instances] \
      [expr {[llength $missing] ? ", none for [join [lrange $missing 0 9] {, }]" : ""}]]

  set total 0.0
  dict for {name values} $powers {
    set total [expr {$total + [lindex $values 3]}]
  }
  record cell_power $total
  dict for {name inst} $holds {
    if {![dict exists $powers $name]} {
      stop power "no power for $name"
    }
    record power $name {*}[dict get $powers $name]
  }
  figure cell_power_mw [format %.3f [expr {1e3 * $total}]]
}

close $data
finish
