#==============================================================================
# cts.tcl  Clock trees, timing repair after the tree
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_detail_place read_corner_libraries
read_constraints [require_env SDC] func
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and the logic behind
# it. Ports under case analysis and the clock inputs get none.
buffer_ports -inputs  -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer
detailed_placement

# A port whose net already ends at one buffer from placement gets no new one,
# and the setup repair may later fold that buffer into logic. The buffer next
# to each port is therefore kept as it is.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers kept: $port_buffers"

# The scan enable carries a constant in both modes, so the repairs see no
# timing on its tree and may shrink its buffers, and the router then reports
# no slew there, while sign-off checks it. The tree's buffers, found from the
# port forward, are therefore kept as the scan stitch sized them.
set enable_buffers {}
set nets [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $enable_buffers [$inst getName]] < 0} {
      lappend enable_buffers [$inst getName]
      $inst setDoNotTouch 1
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $enable_buffers] == 0} {
  error "no buffers behind $scan_enable_port"
}
puts "scan enable buffers kept: [llength $enable_buffers]"

#------------------------------------------------------------------------------
# Macro gates
#------------------------------------------------------------------------------
# A gate in an SRAM wrapper clocks one macro. Balanced like any other gate,
# it gets a root buffer of its own in front of the macro and must be reached
# a buffer and a gate delay ahead of the registers. As a leaf of the tree its
# clock pin is balanced like a register's, and it drives its macro directly.
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set macros 0
  set others 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } else {
      incr others
    }
  }
  if {$macros > 0 && $others == 0} {
    lappend macro_gates [$inst getName]
  }
}
if {[llength $macro_gates] == 0} {
  error "no gates that clock only macros"
}
puts "[llength $macro_gates] macro gates as leaves of the tree"
set_cts_config -leaf_gates [get_cells $macro_gates]

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------
# A trial tree, in a session of its own, finds the clock gates whose enables
# come too late against the tree. They take their SLVT cells before the real
# tree is built, which then balances their faster clock-to-output delay too.
set trial [expr {[info exists ::env(CTS_TRIAL)] && $::env(CTS_TRIAL) eq "1"}]
set late_gate_file [file join $report_dir late_clock_gates.txt]
if {!$trial} {
  set channel [open $late_gate_file]
  speed_up_gates [split [string trim [read $channel]] \n]
  close $channel
}

clock_tree_synthesis \
  -buf_list             $clock_buffers \
  -root_buf             $clock_root_buffer \
  -max_slew             $clock_max_slew \
  -max_skew             $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster

# Root buffer
# The tree builder leaves the root buffer at the centre of the sinks, which
# can lie well away from the buffers and gates that it drives, and the clk
# port sits on the south edge. It is moved to the centroid of its loads,
# which shortens both the port's wire and its own net (run record of r21).
set root_pins [[[[ord::get_db_block] findBTerm $core_clock] getNet] getITerms]
if {[llength $root_pins] != 1} {
  error "the $core_clock port drives [llength $root_pins] pins, not the root buffer alone"
}
set root_buffer [[lindex $root_pins 0] getInst]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  error "the root buffer [$root_buffer getName] drives no pins"
}
lassign [$root_buffer getLocation] old_x old_y
$root_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
puts "clock root [$root_buffer getName] moved from $old_x $old_y to [$root_buffer getLocation], centroid of $count loads"

#------------------------------------------------------------------------------
# Port budgets against the tree
#------------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again, on the
# placement's wire estimate.
set ::clock_tree_built 1
read_modes placement

if {$trial} {
  estimate_parasitics -placement
  set late_gates [late_gate_enables $setup_margin]
  set channel [open $late_gate_file w]
  puts $channel [join $late_gates \n]
  close $channel
  puts "clock gates with late enables on the trial tree: [llength $late_gates]"
  exit
}

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------
# No hold repair runs on the tree, beyond the hold cells that the setup
# repair inserts where its own changes would break hold. Cells chosen here on
# estimated wires were mostly found unneeded on the routed design, because
# the setup repair at global routing resizes the paths again and each pass
# padded ends that already met hold.
estimate_parasitics -placement
report_tns_summary cts_before_repair

repair_timing -setup -setup_margin $setup_margin

repair_design
detailed_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose -report_file_name [file join $report_dir cts_legality.rpt]

save_stage 9_cts

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage cts
save_result
