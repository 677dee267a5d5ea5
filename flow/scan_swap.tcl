#==============================================================================
# scan_swap.tcl  Flops swapped for their scan twins
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_grid

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]

#------------------------------------------------------------------------------
# Synchronizer flops
#------------------------------------------------------------------------------
# Synchronizer flops are left out by name, whatever their cell: one whose
# reset is tied off is built as a plain flop. Where the netlist keeps its
# hierarchy, the flops of synchronizer modules are also left out by module.
set kept [dict create]
foreach inst [$block getInsts] {
  if {[regexp -- $synchronizer_flops [$inst getName]]} {
    dict set kept [$inst getName] 1
  }
}
foreach module_inst [$block getModInsts] {
  set module [[$module_inst getMaster] getName]
  foreach pattern $synchronizer_modules {
    if {[string match $pattern* $module]} {
      foreach inst [[$module_inst getMaster] getInsts] {
        dict set kept [$inst getName] 1
      }
    }
  }
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------
# The twins have QN and no reset. A Q-type flop gets an inverter on D, so
# that its twin's QN gives the same value as the Q it replaces.
set swapped  0
set inverted 0
set skipped  0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.*?)(_ASAP7_.*)$} $master_name -> base suffix]
      || ![dict exists $scan_twins $base]} {
    continue
  }
  if {[dict exists $kept $name]} {
    incr skipped
    continue
  }

  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  if {[$inst findITerm QN] ne "NULL"} {
    set output_net [[$inst findITerm QN] getNet]
    set invert 0
  } else {
    set output_net [[$inst findITerm Q] getNet]
    set invert 1
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]

  if {$invert} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_scan_data]
    set inverted_net [odb::dbNet_create $block ${name}_scan_data]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }

  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D]   connect $data_net
  [$flop findITerm SE]  connect $scan_enable
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  incr swapped
}

#------------------------------------------------------------------------------
# Clock gates open in shift
#------------------------------------------------------------------------------
# Gates that synthesis inferred have their test pin tied low. They take
# scan_en like the RTL's own gates, so every chain shifts with its clock on.
# A gate that clocks only SRAM macros keeps its test pin low, as the RTL
# ties it, because the macros hold no scan flops and need no shift clock.
proc clocks_only_macros {gate} {
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set gates_tied 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clocks_only_macros $inst]} {
    incr macro_gates
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_tied
  if {$test_net ne "NULL" && [llength [$test_net getITerms]] == 1} {
    set tie [[lindex [$test_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $test_net
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

#------------------------------------------------------------------------------
# Flops left without scan
#------------------------------------------------------------------------------
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    lappend unscanned [format "%-60s %s" [$inst getName] [$master getName]]
  }
}

write_report scan_swap.rpt [format "Flops swapped     %6d\nQ-type, inverted  %6d\nSynchronizer, kept %5d\nGates on scan_en  %6d\nMacro gates       %6d\nNot scanned       %6d\n%s" \
  $swapped $inverted $skipped $gates_tied $macro_gates [llength $unscanned] [join $unscanned \n]]

save_stage 5_scan_swap
