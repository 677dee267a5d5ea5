#==============================================================================
# ide_slice_func_common.sdc  Functional mode constraints of both speed grades
#==============================================================================

# The grade's file sets the core period and the port budgets, then reads this
foreach grade_value {core_period core_budget fabric_budget} {
  if {![info exists $grade_value]} {
    error "$grade_value is not set: read the constraints of a speed grade"
  }
}

source /opt/signoff/sdc.tcl

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# On-chip variation
#------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports -filter {direction == output} fab_*]

#------------------------------------------------------------------------------
# clk: PCIe ingress and read requests (west)
#------------------------------------------------------------------------------
set core_edge [at_mean_arrival clk]

set pcie_inputs  [get_ports -filter {direction == input}  pcie_*]
set pcie_outputs [get_ports -filter {direction == output} pcie_*]

set_input_delay  {*}$core_edge -max $core_budget $pcie_inputs
set_input_delay  {*}$core_edge -min 0   $pcie_inputs
set_output_delay {*}$core_edge -max $core_budget $pcie_outputs
set_output_delay {*}$core_edge -min 0   $pcie_outputs

#------------------------------------------------------------------------------
# clk: AES engine (north)
#------------------------------------------------------------------------------
set aes_inputs  [get_ports -filter {direction == input}  aes_*]
set aes_outputs [get_ports -filter {direction == output} aes_*]

set_input_delay  {*}$core_edge -max $core_budget $aes_inputs
set_input_delay  {*}$core_edge -min 0   $aes_inputs
set_output_delay {*}$core_edge -max $core_budget $aes_outputs
set_output_delay {*}$core_edge -min 0   $aes_outputs

#------------------------------------------------------------------------------
# clk: fabric write port (east)
#------------------------------------------------------------------------------
set fabric_inputs  [get_ports -filter {direction == input}  fab_*]
set fabric_outputs [get_ports -filter {direction == output} fab_*]

set_input_delay  {*}$core_edge -max $fabric_budget $fabric_inputs
set_input_delay  {*}$core_edge -min 0   $fabric_inputs
set_output_delay {*}$core_edge -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_edge -min 0   $fabric_outputs

#------------------------------------------------------------------------------
# clk: scan ports (south)
#------------------------------------------------------------------------------
set_input_delay  {*}$core_edge -max $core_budget [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max $core_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

#------------------------------------------------------------------------------
# pclk: APB4 registers (south)
#------------------------------------------------------------------------------
set apb_edge [at_mean_arrival pclk]

set apb_inputs  [get_ports -filter {direction == input}  apb_*]
set apb_outputs [get_ports -filter {direction == output} apb_*]

set_input_delay  {*}$apb_edge -max 4500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

#------------------------------------------------------------------------------
# Crossings between clk and pclk
#------------------------------------------------------------------------------
# The two clocks are asynchronous and meet only at synchronizers and at data
# held stable by the request and acknowledge handshake. Bound each crossing to
# one core period, so the held data settles before its synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]  $core_period

# Hold has no meaning between asynchronous clocks, while the bounds above stay
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

#------------------------------------------------------------------------------
# Asynchronous resets
#------------------------------------------------------------------------------
# Both resets are asserted asynchronously and reach only reset synchronizers.
# Bound their wires to one core period in place of a port budget.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period

# Release is synchronized, so the inputs need no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]
