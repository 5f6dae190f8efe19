# ----------------------------------------------------------------------------
# htl_func.sdc                    functional mode constraints
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk    -period 709  [get_ports core_clk]
create_clock -name phy_rx_clk0 -period 1428 [get_ports phy_rx_clk0]
create_clock -name phy_rx_clk1 -period 1428 [get_ports phy_rx_clk1]
create_clock -name phy_rx_clk2 -period 1428 [get_ports phy_rx_clk2]
create_clock -name phy_rx_clk3 -period 1428 [get_ports phy_rx_clk3]
create_clock -name phy_tx_clk  -period 1428 [get_ports phy_tx_clk]
create_clock -name ring_clk    -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 21  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 43  [get_clocks {phy_rx_clk* phy_tx_clk}]
set_clock_uncertainty -hold  8   [get_clocks {phy_rx_clk* phy_tx_clk}]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

# ============================================================================
# Test inputs
# ============================================================================

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [get_ports {fab_rx_* fab_tx_*} -filter "direction == output"]
set_load 5  [get_ports {phy_tx_* phy_sb_*} -filter "direction == output"]
set_load 10 [get_ports ring_out_*]
set_load 10 [get_ports scan_out*]

# Fabric, ring and scan budgets count from the registers' mean clock arrival
# once the tree is built; before it they count from the clock edge.
source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk: fabric streams and credits
# ============================================================================

set core_reference [at_mean_arrival core_clk]
set fabric_inputs  [get_ports {fab_rx_* fab_tx_*} -filter "direction == input"]
set fabric_outputs [get_ports {fab_rx_* fab_tx_*} -filter "direction == output"]

set_input_delay  {*}$core_reference -max 285 $fabric_inputs
set_input_delay  {*}$core_reference -min 0   $fabric_inputs
set_output_delay {*}$core_reference -max 285 $fabric_outputs
set_output_delay {*}$core_reference -min 0   $fabric_outputs

# ============================================================================
# phy_rx_clk0 to phy_rx_clk3: receive byte lanes, at the pins
# ============================================================================

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "phy_rx_cad$lane phy_rx_ctl$lane"]
  set_input_delay -clock phy_rx_clk$lane -max 500 $lane_inputs
  set_input_delay -clock phy_rx_clk$lane -min 0   $lane_inputs
}

# ============================================================================
# phy_tx_clk: transmit byte lanes, at the pins
# ============================================================================

set lane_outputs [get_ports {phy_tx_cad* phy_tx_ctl*}]
set_output_delay -clock phy_tx_clk -max 500 $lane_outputs
set_output_delay -clock phy_tx_clk -min 0   $lane_outputs

# ============================================================================
# ring_clk: register ring
# ============================================================================

set ring_reference [at_mean_arrival ring_clk]
set ring_inputs    [get_ports {ring_in_valid ring_in_data}]
set ring_outputs   [get_ports {ring_out_valid ring_out_data}]

set_input_delay  {*}$ring_reference -max 2000 $ring_inputs
set_input_delay  {*}$ring_reference -min 0    $ring_inputs
set_output_delay {*}$ring_reference -max 2000 $ring_outputs
set_output_delay {*}$ring_reference -min 0    $ring_outputs

# ============================================================================
# Scan and test ports, 40% of each chain's clock period
# ============================================================================

set test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_reference -max 284 $test_inputs
set_input_delay  {*}$core_reference -min 0   $test_inputs
set_output_delay {*}$core_reference -max 284 $test_outputs
set_output_delay {*}$core_reference -min 0   $test_outputs

# chains of the other clocks
foreach {chain clock} {8 phy_rx_clk0 9 phy_rx_clk1 10 phy_rx_clk2 11 phy_rx_clk3 12 phy_tx_clk 13 ring_clk} {
  set chain_reference [at_mean_arrival $clock]
  set chain_delay     [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay  {*}$chain_reference -max $chain_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$chain_reference -min 0            [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_reference -max $chain_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_reference -min 0            [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Asynchronous inputs and sideband levels
# ============================================================================

set asynchronous_inputs [get_ports {core_rst_n phy_rst_n ring_rst_n phy_sb_freq_ack phy_sb_rx_lock phy_sb_tx_lock ring_node_id}]
set sideband_outputs    [get_ports {phy_sb_rx_en phy_sb_tx_en phy_sb_freq_sel phy_sb_freq_req}]

# Resets and PHY status enter through synchronizers and the node address is a static strap, so only the wire delay is bounded.
set_max_delay 709 -ignore_clock_latency -from $asynchronous_inputs
# No hold check on asynchronous inputs, since no clock launches them.
set_false_path -hold -from $asynchronous_inputs

# The sideband outputs are register levels that the PHY synchronizes, so only their delay to the pins is bounded.
set_max_delay 709 -ignore_clock_latency -to $sideband_outputs
# No hold check on the sideband outputs, since the PHY samples them on its own clock.
set_false_path -hold -to $sideband_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

set other_clocks [get_clocks {phy_rx_clk* phy_tx_clk ring_clk}]

# Crossings out of the core pass synchronizers or Gray-coded pointers, so only the delay is bounded, to one core period.
set_max_delay 709 -ignore_clock_latency -from [get_clocks core_clk] -to $other_clocks
# Crossings into the core pass synchronizers or Gray-coded pointers, so only the delay is bounded, to one core period.
set_max_delay 709 -ignore_clock_latency -from $other_clocks -to [get_clocks core_clk]
# No hold check between unrelated clocks out of the core.
set_false_path -hold -from [get_clocks core_clk] -to $other_clocks
# No hold check between unrelated clocks into the core.
set_false_path -hold -from $other_clocks -to [get_clocks core_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take twice the cells' margin.
set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells
