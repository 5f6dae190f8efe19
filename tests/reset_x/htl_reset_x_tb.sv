// ----------------------------------------------------------------------------
// htl_reset_x_tb.sv               no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_reset_x_tb;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic       core_clk   = 0;
  logic       phy_clk    = 0;
  logic       ring_clk   = 0;
  logic       core_rst_n = 0;
  logic       phy_rst_n  = 0;
  logic       ring_rst_n = 0;

  always #354.5ps core_clk = ~core_clk;
  always #714ps   phy_clk  = ~phy_clk;
  always #2000ps  ring_clk = ~ring_clk;

  logic [63:0]  phy_tx_cad [4];
  logic [7:0]   phy_tx_ctl [4];
  logic [3:0]   phy_sb_rx_en;
  logic [3:0]   phy_sb_tx_en;
  logic [3:0]   phy_sb_freq_sel;
  logic         phy_sb_freq_req;
  logic         fab_rx_valid;
  logic [127:0] fab_rx_data;
  logic [3:0]   fab_rx_dw_valid;
  logic [3:0]   fab_rx_dw_start;
  logic [3:0]   fab_rx_dw_end;
  logic [7:0]   fab_rx_dw_vc;
  logic         fab_rx_sublink;
  logic         fab_tx_ready;
  logic [5:0]   fab_tx_credit;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [13:0]  scan_out;

  htl dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .phy_rx_clk0     (phy_clk),
    .phy_rx_clk1     (phy_clk),
    .phy_rx_clk2     (phy_clk),
    .phy_rx_clk3     (phy_clk),
    .phy_rx_cad0     (64'b0),
    .phy_rx_cad1     (64'b0),
    .phy_rx_cad2     (64'b0),
    .phy_rx_cad3     (64'b0),
    .phy_rx_ctl0     (8'b0),
    .phy_rx_ctl1     (8'b0),
    .phy_rx_ctl2     (8'b0),
    .phy_rx_ctl3     (8'b0),
    .phy_tx_clk      (phy_clk),
    .phy_rst_n       (phy_rst_n),
    .phy_tx_cad0     (phy_tx_cad[0]),
    .phy_tx_cad1     (phy_tx_cad[1]),
    .phy_tx_cad2     (phy_tx_cad[2]),
    .phy_tx_cad3     (phy_tx_cad[3]),
    .phy_tx_ctl0     (phy_tx_ctl[0]),
    .phy_tx_ctl1     (phy_tx_ctl[1]),
    .phy_tx_ctl2     (phy_tx_ctl[2]),
    .phy_tx_ctl3     (phy_tx_ctl[3]),
    .phy_sb_rx_en    (phy_sb_rx_en),
    .phy_sb_tx_en    (phy_sb_tx_en),
    .phy_sb_freq_sel (phy_sb_freq_sel),
    .phy_sb_freq_req (phy_sb_freq_req),
    .phy_sb_freq_ack (1'b0),
    .phy_sb_rx_lock  (4'b0),
    .phy_sb_tx_lock  (1'b0),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (1'b1),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_dw_valid (fab_rx_dw_valid),
    .fab_rx_dw_start (fab_rx_dw_start),
    .fab_rx_dw_end   (fab_rx_dw_end),
    .fab_rx_dw_vc    (fab_rx_dw_vc),
    .fab_rx_sublink  (fab_rx_sublink),
    .fab_rx_credit   (6'b0),
    .fab_tx_valid    (1'b0),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_data     (128'b0),
    .fab_tx_dw_valid (4'b0),
    .fab_tx_dw_start (4'b0),
    .fab_tx_dw_end   (4'b0),
    .fab_tx_dw_vc    (8'b0),
    .fab_tx_sublink  (1'b0),
    .fab_tx_credit   (fab_tx_credit),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_node_id    (4'h3),
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'h00),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (14'b0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Check: every output but the two data buses (fab_rx_data, ring_out_data)
  // ==========================================================================

  int errors;
  int checks;

  task automatic check(string when);
    string unknown;
    unknown = "";
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(phy_tx_cad[k])) unknown = {unknown, $sformatf(" phy_tx_cad%0d", k)};
      if ($isunknown(phy_tx_ctl[k])) unknown = {unknown, $sformatf(" phy_tx_ctl%0d", k)};
    end
    if ($isunknown(phy_sb_rx_en))    unknown = {unknown, " phy_sb_rx_en"};
    if ($isunknown(phy_sb_tx_en))    unknown = {unknown, " phy_sb_tx_en"};
    if ($isunknown(phy_sb_freq_sel)) unknown = {unknown, " phy_sb_freq_sel"};
    if ($isunknown(phy_sb_freq_req)) unknown = {unknown, " phy_sb_freq_req"};
    if ($isunknown(fab_rx_valid))    unknown = {unknown, " fab_rx_valid"};
    if ($isunknown(fab_rx_dw_valid)) unknown = {unknown, " fab_rx_dw_valid"};
    if ($isunknown(fab_rx_dw_start)) unknown = {unknown, " fab_rx_dw_start"};
    if ($isunknown(fab_rx_dw_end))   unknown = {unknown, " fab_rx_dw_end"};
    if ($isunknown(fab_rx_dw_vc))    unknown = {unknown, " fab_rx_dw_vc"};
    if ($isunknown(fab_rx_sublink))  unknown = {unknown, " fab_rx_sublink"};
    if ($isunknown(fab_tx_ready))    unknown = {unknown, " fab_tx_ready"};
    if ($isunknown(fab_tx_credit))   unknown = {unknown, " fab_tx_credit"};
    if ($isunknown(ring_out_valid))  unknown = {unknown, " ring_out_valid"};
    // In a netlist scan_out comes from the chains' last flops, which have no
    // reset; +netlist leaves it out.
    if (!$test$plusargs("netlist") && $isunknown(scan_out))
      unknown = {unknown, " scan_out"};
    checks++;
    if (unknown != "") begin
      errors++;
      if (errors <= 10) $display("[%0t] unknown %s:%s", $time, when, unknown);
    end
  endtask

  // ==========================================================================
  // Sequence: reset held 10 ring cycles, then 200 core cycles idle
  // ==========================================================================

  // +before_reset checks once before any clock edge, where the check must fail
  initial begin
    if ($test$plusargs("before_reset")) begin
      #1ns;
      check("before reset");
    end
    #40ns;
    repeat (8) @(negedge ring_clk);
    check("in reset");
    core_rst_n = 1;
    phy_rst_n  = 1;
    ring_rst_n = 1;
    repeat (200) begin
      @(negedge core_clk);
      check("after reset");
    end
    $display("%0d checks, %0d with an unknown control output", checks, errors);
    if (errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL");
    $finish;
  end

endmodule
