# ----------------------------------------------------------------------------
# htl_shift.sdc                   scan shift mode constraints
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The tester drives every clock port at the
# shift period, so each clock keeps its own source.

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

foreach clock {core_clk phy_rx_clk0 phy_rx_clk1 phy_rx_clk2 phy_rx_clk3 phy_tx_clk ring_clk} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}

set_clock_uncertainty -setup 100 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# ============================================================================
# Test inputs
# ============================================================================

# Scan enable is held on for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Port delays, 40% of the shift period against each port's own clock
# ============================================================================

set port_delay [expr {0.4 * $shift_period}]

proc constrain_ports {clock inputs outputs} {
  upvar port_delay port_delay
  set reference [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay  {*}$reference -max $port_delay $inputs
    set_input_delay  {*}$reference -min 0           $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $port_delay $outputs
    set_output_delay {*}$reference -min 0           $outputs
  }
}

# core_clk: fabric streams, credits, test inputs and core chains
constrain_ports core_clk \
  [get_ports {fab_rx_* fab_tx_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"] \
  [get_ports {fab_rx_* fab_tx_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} -filter "direction == output"]

# phy_rx_clk0 to phy_rx_clk3: receive byte lanes and their chains
foreach lane {0 1 2 3} {
  set chain [expr {8 + $lane}]
  constrain_ports phy_rx_clk$lane [get_ports "phy_rx_cad$lane phy_rx_ctl$lane scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}

# phy_tx_clk: transmit byte lanes and their chain
constrain_ports phy_tx_clk [get_ports {scan_in[12]}] [get_ports {phy_tx_cad* phy_tx_ctl* scan_out[12]}]

# ring_clk: register ring and its chain
constrain_ports ring_clk [get_ports {ring_in_valid ring_in_data scan_in[13]}] [get_ports {ring_out_valid ring_out_data scan_out[13]}]

# ============================================================================
# Asynchronous inputs and sideband levels
# ============================================================================

set asynchronous_inputs [get_ports {core_rst_n phy_rst_n ring_rst_n phy_sb_freq_ack phy_sb_rx_lock phy_sb_tx_lock ring_node_id}]
set sideband_outputs    [get_ports {phy_sb_rx_en phy_sb_tx_en phy_sb_freq_sel phy_sb_freq_req}]

# Resets and PHY status enter through synchronizers and the node address is a static strap, so only the wire delay is bounded.
set_max_delay $shift_period -ignore_clock_latency -from $asynchronous_inputs
# No hold check on asynchronous inputs, since no clock launches them.
set_false_path -hold -from $asynchronous_inputs

# The sideband outputs are register levels that the PHY synchronizes, so only their delay to the pins is bounded.
set_max_delay $shift_period -ignore_clock_latency -to $sideband_outputs
# No hold check on the sideband outputs, since the PHY samples them on its own clock.
set_false_path -hold -to $sideband_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

set other_clocks [get_clocks {phy_rx_clk* phy_tx_clk ring_clk}]

# Crossings out of the core pass synchronizers or Gray-coded pointers, so only the delay is bounded, to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to $other_clocks
# Crossings into the core pass synchronizers or Gray-coded pointers, so only the delay is bounded, to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from $other_clocks -to [get_clocks core_clk]
# No hold check between clocks that the tester does not align, out of the core.
set_false_path -hold -from [get_clocks core_clk] -to $other_clocks
# No hold check between clocks that the tester does not align, into the core.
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
