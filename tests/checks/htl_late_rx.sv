// ----------------------------------------------------------------------------
// htl_late_rx.sv                  block with one extra fab_rx register stage
// ----------------------------------------------------------------------------

// Stands in for a netlist whose receive path is one cycle longer than the
// RTL's. The fabric is always ready in the sustained workload, so the stage
// needs no flow control.

module htl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         phy_rx_clk0,
  input  logic         phy_rx_clk1,
  input  logic         phy_rx_clk2,
  input  logic         phy_rx_clk3,
  input  logic [63:0]  phy_rx_cad0,
  input  logic [63:0]  phy_rx_cad1,
  input  logic [63:0]  phy_rx_cad2,
  input  logic [63:0]  phy_rx_cad3,
  input  logic [7:0]   phy_rx_ctl0,
  input  logic [7:0]   phy_rx_ctl1,
  input  logic [7:0]   phy_rx_ctl2,
  input  logic [7:0]   phy_rx_ctl3,
  input  logic         phy_tx_clk,
  input  logic         phy_rst_n,
  output logic [63:0]  phy_tx_cad0,
  output logic [63:0]  phy_tx_cad1,
  output logic [63:0]  phy_tx_cad2,
  output logic [63:0]  phy_tx_cad3,
  output logic [7:0]   phy_tx_ctl0,
  output logic [7:0]   phy_tx_ctl1,
  output logic [7:0]   phy_tx_ctl2,
  output logic [7:0]   phy_tx_ctl3,
  output logic [3:0]   phy_sb_rx_en,
  output logic [3:0]   phy_sb_tx_en,
  output logic [3:0]   phy_sb_freq_sel,
  output logic         phy_sb_freq_req,
  input  logic         phy_sb_freq_ack,
  input  logic [3:0]   phy_sb_rx_lock,
  input  logic         phy_sb_tx_lock,
  output logic         fab_rx_valid,
  input  logic         fab_rx_ready,
  output logic [127:0] fab_rx_data,
  output logic [3:0]   fab_rx_dw_valid,
  output logic [3:0]   fab_rx_dw_start,
  output logic [3:0]   fab_rx_dw_end,
  output logic [7:0]   fab_rx_dw_vc,
  output logic         fab_rx_sublink,
  input  logic [5:0]   fab_rx_credit,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [127:0] fab_tx_data,
  input  logic [3:0]   fab_tx_dw_valid,
  input  logic [3:0]   fab_tx_dw_start,
  input  logic [3:0]   fab_tx_dw_end,
  input  logic [7:0]   fab_tx_dw_vc,
  input  logic         fab_tx_sublink,
  output logic [5:0]   fab_tx_credit,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out
);

  logic         early_valid;
  logic [127:0] early_data;
  logic [3:0]   early_dw_valid;
  logic [3:0]   early_dw_start;
  logic [3:0]   early_dw_end;
  logic [7:0]   early_dw_vc;
  logic         early_sublink;

  htl_core u_core (
    .*,
    .fab_rx_valid    (early_valid),
    .fab_rx_data     (early_data),
    .fab_rx_dw_valid (early_dw_valid),
    .fab_rx_dw_start (early_dw_start),
    .fab_rx_dw_end   (early_dw_end),
    .fab_rx_dw_vc    (early_dw_vc),
    .fab_rx_sublink  (early_sublink)
  );

  always_ff @(posedge core_clk) begin
    fab_rx_valid    <= early_valid;
    fab_rx_data     <= early_data;
    fab_rx_dw_valid <= early_dw_valid;
    fab_rx_dw_start <= early_dw_start;
    fab_rx_dw_end   <= early_dw_end;
    fab_rx_dw_vc    <= early_dw_vc;
    fab_rx_sublink  <= early_sublink;
  end

endmodule
