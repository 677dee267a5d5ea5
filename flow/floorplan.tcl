#==============================================================================
# floorplan.tcl  Outline of the slice from its cell and macro area
#==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_layout_libraries
read_timing_libraries
read_verilog [require_env NETLIST]
link_design $design_name
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

#------------------------------------------------------------------------------
# Area at first placement
#------------------------------------------------------------------------------
# Flops are counted at the size of their scan twin, which replaces them
# before placement, and the total is raised by the placement growth.
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set flop_count 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    continue
  }
  regexp {^(.*?)(_ASAP7_.*)?$} [$master getName] -> base suffix
  if {[dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]$suffix]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  incr cell_count
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
# The core height is put on the macro grid, so that macros at the top edge
# stay on it. The die width is then 3:2 of the die height on the site grid,
# since the top receives the die, not the core.
set placed_area [expr {$cell_area * (1.0 + $placement_growth)}]
set core_area   [expr {$macro_area + $placed_area / $utilization_target}]
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL" && $site ne ""} {
    break
  }
}
set site_width  [micron [$site getWidth]]
set core_height [expr {$macro_grid_y * round(sqrt($core_area / $aspect_ratio) / $macro_grid_y)}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
set core_width  [expr {$die_width - 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name

source [file join $platform_dir openRoad make_tracks.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------
set planned [expr {$placed_area / ($core_width * $core_height - $macro_area)}]

write_report floorplan.rpt [format {Outline of %s
  cells                 %8d
  flops (scan twins)    %8d
  cell area             %10.1f um2
  placed cell area      %10.1f um2   growth %.1f %%
  macro area            %10.1f um2
  core area             %10.1f um2   %.3f x %.3f um
  die area              %10.1f um2   %.3f x %.3f um
  die aspect ratio      %10.4f
  planned utilization   %10.2f %%} \
  $design_name $cell_count $flop_count $cell_area $placed_area \
  [expr {100.0 * $placement_growth}] $macro_area \
  [expr {$core_width * $core_height}] $core_width $core_height \
  [expr {$die_width * $die_height}] $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {100.0 * $planned}]]

save_stage 1_floorplan
