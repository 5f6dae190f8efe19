// ----------------------------------------------------------------------------
// htl_scan_shift_tb.sv            shifts random bits through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module htl_scan_shift_tb;

  // ==========================================================================
  // Ports of the layout's netlist
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         phy_rx_clk0;
  logic         phy_rx_clk1;
  logic         phy_rx_clk2;
  logic         phy_rx_clk3;
  logic [63:0]  phy_rx_cad0;
  logic [63:0]  phy_rx_cad1;
  logic [63:0]  phy_rx_cad2;
  logic [63:0]  phy_rx_cad3;
  logic [7:0]   phy_rx_ctl0;
  logic [7:0]   phy_rx_ctl1;
  logic [7:0]   phy_rx_ctl2;
  logic [7:0]   phy_rx_ctl3;
  logic         phy_tx_clk;
  logic         phy_rst_n;
  wire  [63:0]  phy_tx_cad0;
  wire  [63:0]  phy_tx_cad1;
  wire  [63:0]  phy_tx_cad2;
  wire  [63:0]  phy_tx_cad3;
  wire  [7:0]   phy_tx_ctl0;
  wire  [7:0]   phy_tx_ctl1;
  wire  [7:0]   phy_tx_ctl2;
  wire  [7:0]   phy_tx_ctl3;
  wire  [3:0]   phy_sb_rx_en;
  wire  [3:0]   phy_sb_tx_en;
  wire  [3:0]   phy_sb_freq_sel;
  wire          phy_sb_freq_req;
  logic         phy_sb_freq_ack;
  logic [3:0]   phy_sb_rx_lock;
  logic         phy_sb_tx_lock;
  wire          fab_rx_valid;
  logic         fab_rx_ready;
  wire  [127:0] fab_rx_data;
  wire  [3:0]   fab_rx_dw_valid;
  wire  [3:0]   fab_rx_dw_start;
  wire  [3:0]   fab_rx_dw_end;
  wire  [7:0]   fab_rx_dw_vc;
  wire          fab_rx_sublink;
  logic [5:0]   fab_rx_credit;
  logic         fab_tx_valid;
  wire          fab_tx_ready;
  logic [127:0] fab_tx_data;
  logic [3:0]   fab_tx_dw_valid;
  logic [3:0]   fab_tx_dw_start;
  logic [3:0]   fab_tx_dw_end;
  logic [7:0]   fab_tx_dw_vc;
  logic         fab_tx_sublink;
  wire  [5:0]   fab_tx_credit;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [3:0]   ring_node_id;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [13:0]  scan_in;
  wire  [13:0]  scan_out;

  htl dut (.*);

  // ==========================================================================
  // Shift mode: every clock at 10 ns from its own port
  // ==========================================================================

  logic clock = 1'b0;

  always #5 clock = ~clock;

  assign core_clk    = clock;
  assign phy_rx_clk0 = clock;
  assign phy_rx_clk1 = clock;
  assign phy_rx_clk2 = clock;
  assign phy_rx_clk3 = clock;
  assign phy_tx_clk  = clock;
  assign ring_clk    = clock;

  initial begin
    {core_rst_n, phy_rst_n, ring_rst_n} = 3'b111;
    {phy_rx_cad0, phy_rx_cad1, phy_rx_cad2, phy_rx_cad3} = '0;
    {phy_rx_ctl0, phy_rx_ctl1, phy_rx_ctl2, phy_rx_ctl3} = '0;
    {phy_sb_freq_ack, phy_sb_rx_lock, phy_sb_tx_lock} = '0;
    {fab_rx_ready, fab_rx_credit} = '0;
    {fab_tx_valid, fab_tx_data, fab_tx_dw_valid, fab_tx_dw_start} = '0;
    {fab_tx_dw_end, fab_tx_dw_vc, fab_tx_sublink} = '0;
    {ring_node_id, ring_in_valid, ring_in_data} = '0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
  end

  // ==========================================================================
  // Random bits in, every cycle's bits out
  // ==========================================================================

  // Each line holds the outputs after cycle N's rising edge and the inputs
  // that the next rising edge takes, so a chain of length L repeats in its
  // output the input of L lines before.
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR no +cycles given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      scan_in = 14'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
