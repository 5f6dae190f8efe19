// ----------------------------------------------------------------------------
// htl_latency_tap.sv              latency probe signals in the RTL
// ----------------------------------------------------------------------------

module htl_latency_tap;

  localparam bit HAS_REPLAY_FLAG = 1'b1;

  int deskew_cycles;

  initial deskew_cycles = htl_tb.dut.u_rx_gearbox.PROBE_DESKEW_CYCLES;

  // gearbox beat register
  wire         beat_valid       = htl_tb.dut.u_rx_gearbox.probe_valid;
  wire [3:0]   beat_dword_valid = htl_tb.dut.u_rx_gearbox.probe_dword_valid;
  wire [3:0]   beat_ctl         = htl_tb.dut.u_rx_gearbox.probe_ctl;
  wire [3:0]   beat_sublink     = htl_tb.dut.u_rx_gearbox.probe_sublink_of_dword;
  wire [127:0] beat_dword       = htl_tb.dut.u_rx_gearbox.probe_dword;

  // transmit FIFO write
  wire         lane_valid       = htl_tb.dut.u_tx_crc.lane_valid;
  wire [127:0] lane_cad         = htl_tb.dut.u_tx_crc.lane_cad;
  wire [15:0]  lane_ctl         = htl_tb.dut.u_tx_crc.lane_ctl;
  wire         replay_write     = htl_tb.dut.u_tx_gearbox.probe_fifo_write_replay;

endmodule
