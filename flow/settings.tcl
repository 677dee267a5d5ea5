#==============================================================================
# settings.tcl  Layout settings of the IDE slice by stage
#==============================================================================

set design_name ide_slice

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
# Cells at first placement over the core less the macros. Placement adds
# buffers and upsizes cells, so the synthesized area is raised by the
# growth seen from synthesis to the placed design.
set utilization_target     0.47
set utilization_tolerance  0.02
set placement_growth       0.025

# Die width over height. The top receives the die, so the 3:2 ratio is
# held on the die, and its width may miss it by at most one site.
set aspect_ratio           1.5
set aspect_tolerance_um    0.054

set core_margin            2.16
set site_name              asap7sc7p5t

# Macro origins sit on this grid (rows, sites and the M4 tracks of their pins)
set macro_grid_x           0.432
set macro_grid_y           2.16

set signal_layers          M2-M7
set clock_layers           M4-M7
set top_signal_layer       M7
set supply_only_layers     {M8 M9}

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set bank_master            fakeram_256x128
set key_master             fakeram7_64x256
set tracker_master         fakeregfile_128x64

# Pin edges of a pair face this channel
set pair_channel           6.0

# Standard-cell columns between the west and east core edges and the macros
set west_column            20.0
set east_column            20.0

# Rows cut around each macro, and row pieces too short for a tap
set macro_halo             2.16
set row_min_width          14.0

# Instance patterns of the macro groups
set macro_patterns {
  windows  *u_win_bank*
  holds    *u_hold_bank*
  keys     *u_key_set*
  tracker  *u_tracker*
}

set allowed_orientations   {R0 MY}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
# Per side: the span along the edge as fractions of it, the two layers that
# alternate from pin to pin, and the port groups in order of rising x or y.
# Buses keep the order of the port list, and bits rise within a bus.
set pin_sides {
  west  {0.02 0.98} {M4 M6} {pcie_rreq_* pcie_t*}
  north {0.40 0.98} {M5 M7} {aes_tx_* aes_rx_*}
  east  {0.02 0.70} {M4 M6} {fab_aw* fab_w* fab_b*}
  south {0.02 0.98} {M5 M7} {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr*
                             apb_pwdata* apb_pstrb* clk rst_n test_mode scan_en
                             apb_prdata* apb_pready apb_pslverr apb_irq}
}

# One scan_in and scan_out pair per chain, spread along this side in chain
# order between the other pins
set scan_pin_side          south
set scan_in_pattern        scan_in*
set scan_out_pattern       scan_out*

#------------------------------------------------------------------------------
# Taps and power grid
#------------------------------------------------------------------------------
set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

set supply_voltage         0.63

# Straps: layer, width, spacing between the VDD and VSS strap, pitch, offset
set grid_straps {
  M5  0.216  0.072  5.4   0.30
  M6  0.288  0.096  5.4   0.513
  M7  0.544  0.128  10.8  1.0
  M8  1.6    1.0    5.2   0.8
  M9  1.6    1.0    5.2   0.8
}

# Vias of the M6 to M7 and higher connections need wider cut pitches than
# the generator's default, or they break the spacing of V6 and V8.
set grid_cut_pitch {
  M6 M7  0.078
  M7 M8  0.078
  M8 M9  0.114
}

# Straps over the macros that join their M4 supply pins
set macro_strap_layer      M5
set macro_strap_width      0.12
set macro_strap_pitch      1.08

# M8 and M9 have no resistance in the platform's RC settings
set supply_layer_rc {
  M8  8.4e-3
  M9  8.9e-3
}

# Bumps over the block, VDD and VSS in a checkerboard centred on the core
set bump_pitch             48.0
set bump_pad               16.0
set bump_layer             M9

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
set scan_chains            16
set scan_balance           0.10
set scan_enable_port       scan_en

# Flop masters and their scan twins. A Q-type flop gets an inverter on D.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_inverter          INVx1_ASAP7_75t_R

# Synchronizers are not scanned. Their modules, and the names of their
# flops and of their first stage in a flat netlist
set synchronizer_modules   {ide_sync ide_reset_sync}
set synchronizer_flops     {\.stage[12](\[[0-9]+\])?(\$.*)?$}
set apb_clock_mux          u_apb_clock_mux
set synchronizer_first_stage {\.stage1(\[[0-9]+\])?(\$.*)?$}

# Scan enable tree: loads per buffer at the leaves and above
set scan_enable_buffer     BUFx4_ASAP7_75t_R
set scan_enable_leaf_loads 40
set scan_enable_fanout     12

set scan_out_buffer        BUFx2_ASAP7_75t_R

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set place_density          0.60
set place_seed             1

#------------------------------------------------------------------------------
# Static IR drop
#------------------------------------------------------------------------------
# The specification's 3 % at 1.25 times full load is 2.4 % at full load
set ir_limit_percent       2.4

# Full load: every data input toggles in half the cycles (random payload)
set ir_input_activity      0.5

# Macro power in mW on top of each macro's Liberty power
set macro_extra_power {
  fakeram_256x128     4.0
  fakeram7_64x256     4.0
  fakeregfile_128x64  2.0
}

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------
# The platform's weakest cells stay barred, but the hold buffers (HB*) are
# freed, because one of them replaces several plain buffers on a short path.
# The clock gates of the DC kind load their clock pin with 5.7 fF against
# 2.1, and gates upsized to them after the tree slow the clock edges. Only
# the macro gates named under the ECO get one.
set dont_use_patterns      {*x1p*_ASAP7* *xp*_ASAP7* ICG*DC_ASAP7*}
set dont_use_exceptions    {HB*}

# Setup slack aimed past zero, for what the later stages take away. It aims
# past the release's +42 ps at SS in sign-off, which the tree stage's repair
# otherwise leaves on the window banks' compare path.
set setup_margin           50

# Hold is repaired on extracted wires in the ECO stage. On global routes only
# misses beyond this are repaired, up to it, so that the routes hold room for
# the largest delay chains.
set route_hold_margin      -20

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
set input_port_buffer      BUFx2_ASAP7_75t_L
set output_port_buffer     BUFx4_ASAP7_75t_L

# The estimate for clock wires is taken from M5, where the tree's upper levels
# run, instead of the platform's mean of all layers (51 ohm/um against 19).
set core_clock             clk
set clock_wire_layer       M5
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L

# The tree is built with the LVT root buffer, and the ECO stage swaps it for
# its SLVT twin. Every register's clock passes it, so the same delay comes
# off each latency and skew stays.
set clock_root_twin        BUFx12_ASAP7_75t_SL

# Sign-off holds register clock pins to 60 ps of slew at the typical corner,
# and the tree is built to it at the slow one. Registers on port paths must
# lie within 47 ps (5 % of the period) of the mean arrival.
set clock_max_slew         60
set clock_max_skew         30
set clock_sink_cluster     24

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Share of each layer's global routing capacity held back for the detailed
# router's pin access and detours
set route_adjustments {
  M2  0.25
  M3  0.25
  M4  0.25
  M5  0.25
  M6  0.25
  M7  0.25
}

# A strip of M5 over the tracker's pin column is kept free. Its pins stand
# three M4 tracks apart, and stacked vias dropped onto neighbouring pins from
# above break the cut and end-of-line rules, so they are reached on M4.
set pin_guard_masters      {fakeregfile_128x64}
set pin_guard_layer        M5
set pin_guard_width        0.3

# Every threshold flavour, because each brings its own implant layer
set filler_cells           {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}

#------------------------------------------------------------------------------
# ECO
#------------------------------------------------------------------------------
# Slacks aimed for on extracted wires, where little changes any more
set eco_setup_margin       3
set eco_hold_margin        3

# Gate of the macro clocks of these groups, set on the routed design. The
# four window bank gates share one leaf net of the tree, which the larger
# clock pins would slow, and the banks' output paths set the block's setup.
# The hold banks meet the slew aim with the plain gate.
set macro_gate_cell        ICGx8DC_ASAP7_75t_SL
set macro_gate_groups      {keys tracker}

# Register skew aimed for at SS by the clock cell changes, under the clock
# plan's 51.6 ps, the rounds of changes, and the sizes that a clock cell
# steps up through
set skew_trim_aim          48.0
set skew_trim_rounds       3
set skew_trim_sizes {
  BUF  {BUFx4 BUFx6f BUFx8 BUFx12}
  ICG  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
