// ----------------------------------------------------------------------------
// htl_tb.sv                       self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_tb;

  import htl_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [7:0]  REG_ID          = 8'h00;
  localparam bit [7:0]  REG_LINK_CTRL   = 8'h04;
  localparam bit [7:0]  REG_LINK_CMD    = 8'h08;
  localparam bit [7:0]  REG_LINK_STATUS = 8'h0C;
  localparam bit [7:0]  REG_CRC_ERRORS  = 8'h10;
  localparam bit [7:0]  REG_RETRY_COUNT = 8'h14;
  localparam bit [7:0]  REG_SCRATCH     = 8'h18;
  localparam bit [31:0] ID_VALUE        = 32'h4854_4C01;
  localparam bit [3:0]  NODE            = 4'h5;

  localparam int ST_OFF     = 0;
  localparam int ST_TRAIN   = 1;
  localparam int ST_ACTIVE  = 2;
  localparam int ST_FREQ    = 4;
  localparam int ST_FATAL   = 5;
  localparam int ST_TIMEOUT = 6;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  realtime core_period = 709ps;
  realtime lane_period = 1428ps;
  realtime ring_period = 4000ps;

  logic       core_clk = 0;
  logic [3:0] phy_rx_clk = '0;
  logic       phy_tx_clk = 0;
  logic       ring_clk = 0;
  bit         tx_clock_run = 1;
  logic       core_rst_n = 0;
  logic       phy_rst_n = 0;
  logic       ring_rst_n = 0;
  longint     core_cycle;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = period_ns * 1000.0 * 1ps;
    #(core_period / 3);
    forever begin
      #(core_period / 2) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) core_cycle++;

  // byte lanes run at one rate with phases of their own
  for (genvar k = 0; k < 4; k++) begin : g_rx_clock
    initial begin
      #(137ps * k + 50ps);
      forever #(lane_period / 2) phy_rx_clk[k] = ~phy_rx_clk[k];
    end
  end

  // the PHY may stop the transmit clock while it relocks
  initial begin
    #311ps;
    forever begin
      #(lane_period / 2);
      if (tx_clock_run || phy_tx_clk) phy_tx_clk = ~phy_tx_clk;
    end
  end

  initial begin
    #1000ps;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  logic [3:0][63:0] rx_cad;
  logic [3:0][7:0]  rx_ctl;
  logic [3:0][63:0] tx_cad;
  logic [3:0][7:0]  tx_ctl;
  logic [3:0]       sb_rx_en;
  logic [3:0]       sb_tx_en;
  logic [3:0]       sb_freq_sel;
  logic             sb_freq_req;
  logic             sb_freq_ack = 0;
  logic [3:0]       sb_rx_lock;
  logic             sb_tx_lock;

  logic         fab_rx_valid;
  logic         fab_rx_ready;
  logic [127:0] fab_rx_data;
  logic [3:0]   fab_rx_dw_valid;
  logic [3:0]   fab_rx_dw_start;
  logic [3:0]   fab_rx_dw_end;
  logic [7:0]   fab_rx_dw_vc;
  logic         fab_rx_sublink;
  logic [5:0]   fab_rx_credit;
  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic [127:0] fab_tx_data;
  logic [3:0]   fab_tx_dw_valid;
  logic [3:0]   fab_tx_dw_start;
  logic [3:0]   fab_tx_dw_end;
  logic [7:0]   fab_tx_dw_vc;
  logic         fab_tx_sublink;
  logic [5:0]   fab_tx_credit;

  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [13:0]  scan_out;

  htl dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .phy_rx_clk0     (phy_rx_clk[0]),
    .phy_rx_clk1     (phy_rx_clk[1]),
    .phy_rx_clk2     (phy_rx_clk[2]),
    .phy_rx_clk3     (phy_rx_clk[3]),
    .phy_rx_cad0     (rx_cad[0]),
    .phy_rx_cad1     (rx_cad[1]),
    .phy_rx_cad2     (rx_cad[2]),
    .phy_rx_cad3     (rx_cad[3]),
    .phy_rx_ctl0     (rx_ctl[0]),
    .phy_rx_ctl1     (rx_ctl[1]),
    .phy_rx_ctl2     (rx_ctl[2]),
    .phy_rx_ctl3     (rx_ctl[3]),
    .phy_tx_clk      (phy_tx_clk),
    .phy_rst_n       (phy_rst_n),
    .phy_tx_cad0     (tx_cad[0]),
    .phy_tx_cad1     (tx_cad[1]),
    .phy_tx_cad2     (tx_cad[2]),
    .phy_tx_cad3     (tx_cad[3]),
    .phy_tx_ctl0     (tx_ctl[0]),
    .phy_tx_ctl1     (tx_ctl[1]),
    .phy_tx_ctl2     (tx_ctl[2]),
    .phy_tx_ctl3     (tx_ctl[3]),
    .phy_sb_rx_en    (sb_rx_en),
    .phy_sb_tx_en    (sb_tx_en),
    .phy_sb_freq_sel (sb_freq_sel),
    .phy_sb_freq_req (sb_freq_req),
    .phy_sb_freq_ack (sb_freq_ack),
    .phy_sb_rx_lock  (sb_rx_lock),
    .phy_sb_tx_lock  (sb_tx_lock),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_dw_valid (fab_rx_dw_valid),
    .fab_rx_dw_start (fab_rx_dw_start),
    .fab_rx_dw_end   (fab_rx_dw_end),
    .fab_rx_dw_vc    (fab_rx_dw_vc),
    .fab_rx_sublink  (fab_rx_sublink),
    .fab_rx_credit   (fab_rx_credit),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_dw_valid (fab_tx_dw_valid),
    .fab_tx_dw_start (fab_tx_dw_start),
    .fab_tx_dw_end   (fab_tx_dw_end),
    .fab_tx_dw_vc    (fab_tx_dw_vc),
    .fab_tx_sublink  (fab_tx_sublink),
    .fab_tx_credit   (fab_tx_credit),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_node_id    (NODE),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (14'b0),
    .scan_out        (scan_out)
  );

  htl_far_end far_end (
    .tx_clk (phy_rx_clk),
    .tx_cad (rx_cad),
    .tx_ctl (rx_ctl),
    .rx_clk ({4{phy_tx_clk}}),
    .rx_cad (tx_cad),
    .rx_ctl (tx_ctl)
  );

  htl_fabric fabric (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_dw_valid (fab_rx_dw_valid),
    .fab_rx_dw_start (fab_rx_dw_start),
    .fab_rx_dw_end   (fab_rx_dw_end),
    .fab_rx_dw_vc    (fab_rx_dw_vc),
    .fab_rx_sublink  (fab_rx_sublink),
    .fab_rx_credit   (fab_rx_credit),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_dw_valid (fab_tx_dw_valid),
    .fab_tx_dw_start (fab_tx_dw_start),
    .fab_tx_dw_end   (fab_tx_dw_end),
    .fab_tx_dw_vc    (fab_tx_dw_vc),
    .fab_tx_sublink  (fab_tx_sublink),
    .fab_tx_credit   (fab_tx_credit)
  );

  htl_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

`ifdef HTL_LATENCY_PROBE
  htl_latency_probe probe ();
`endif

  // ==========================================================================
  // PHY sideband model
  // ==========================================================================

  bit      freq_ack_enable = 1;
  int      freq_changes;
  bit [3:0] expected_freq;
  realtime relock_time = 200ns;

  // locks follow the enables after a short settling time, and a run may
  // take a lock away
  logic [3:0] rx_lock_settled = '0;
  logic       tx_lock_settled = 0;
  bit   [3:0] rx_lock_lost;
  bit         tx_lock_lost;

  assign sb_rx_lock = rx_lock_settled & ~rx_lock_lost;
  assign sb_tx_lock = tx_lock_settled & !tx_lock_lost;

  always @(sb_rx_en or sb_tx_en) begin
    fork
      begin
        automatic logic [3:0] rx_en = sb_rx_en;
        automatic logic [3:0] tx_en = sb_tx_en;
        #50ns;
        if (sb_rx_en === rx_en) rx_lock_settled = rx_en;
        if (sb_tx_en === tx_en) tx_lock_settled = |tx_en;
      end
    join_none
  end

  always @(posedge sb_freq_req) begin
    freq_changes++;
    $display("[%0t] phy: frequency request, select %0d", $time, sb_freq_sel);
    if (sb_freq_sel !== expected_freq) begin
      report_error($sformatf("phy_sb_freq_sel %0d, LINK_CTRL.FREQ is %0d", sb_freq_sel, expected_freq));
    end
    for (int l = 0; l < 2; l++) begin
      if (far_end.link[l].enabled && far_end.link[l].state == FS_ACTIVE
          && !(l == 1 && far_end.ganged)) begin
        report_error($sformatf("phy_sb_freq_req raised while far-end sublink %0d is still active", l));
      end
    end
    if (freq_ack_enable) begin
      tx_clock_run = 0;
      #(relock_time);
      tx_clock_run = 1;
      #20ns;
      sb_freq_ack = 1;
    end
  end

  always @(negedge sb_freq_req) begin
    #20ns;
    sb_freq_ack = 0;
  end

  // ==========================================================================
  // Training starts on the transmit lanes
  // ==========================================================================

  // Four PATTERN words in a row on bit lanes 0 and 1 mark a training start,
  // recorded in core cycles.
  int     pattern_run;
  longint pattern_starts[$];

  always @(posedge phy_tx_clk) begin
    if (tx_cad[0][7:0] == PATTERN && tx_cad[0][15:8] == PATTERN) begin
      pattern_run++;
      if (pattern_run == 4) pattern_starts.push_back(core_cycle);
    end else begin
      pattern_run = 0;
    end
  end


  // MARKER after PATTERN on bit lane 0 of each byte lane
  realtime  marker_time[4];
  bit [7:0] tx_last_word[4];

  always @(posedge phy_tx_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tx_last_word[k] == PATTERN && tx_cad[k][7:0] == MARKER) marker_time[k] = $realtime;
      tx_last_word[k] = tx_cad[k][7:0];
    end
  end

  // ==========================================================================
  // Continuous checks
  // ==========================================================================

  bit  check_credits = 1;
  int  credit_checks;

  // the far end's credits never exceed the space the block's buffer has left
  always @(posedge core_clk) begin
    if (check_credits && core_cycle % 8 == 0) begin
      for (int l = 0; l < 2; l++) begin
        htl_link_end link;
        int used_cmd[3];
        int used_data[3];
        used_cmd  = '{0, 0, 0};
        used_data = '{0, 0, 0};
        link = far_end.link[l];
        if (link == null || !link.enabled) continue;
        for (int v = 0; v < 3; v++) begin
          htl_packet_queue queue;
          queue = scoreboard.rx_expected[3 * l + v];
          foreach (queue.items[i]) begin
            if (queue.items[i].accepted) begin
              used_cmd[v]++;
              if (queue.items[i].dw.size() > cmd_dwords(queue.items[i].dw[0][5:0])) used_data[v]++;
            end
          end
          if (link.credit_cmd[v] + used_cmd[v] > BUFFER_CREDITS
              || link.credit_data[v] + used_data[v] > BUFFER_CREDITS) begin
            report_error($sformatf("sublink %0d vc %0d: far end holds %0d/%0d credits with %0d/%0d entries occupied (%0d delivered; far end %s)",
                                   l, v, link.credit_cmd[v], link.credit_data[v], used_cmd[v], used_data[v],
                                   scoreboard.rx_delivered_vc[3 * l + v], link.state_text()));
            check_credits = 0;
          end
        end
        credit_checks++;
      end
    end
  end

  // ==========================================================================
  // Wait of one sublink behind the other at fab_rx_
  // ==========================================================================

  // A sublink waits once it has a packet whose last dword left the far end
  // SUBLINK_READY cycles ago, which covers the link, the deskew FIFO and the
  // CRC check. Beats of the other sublink that leave while it waits are
  // counted until one of its own leaves. The interface specification allows
  // 11; +sublink_wait_bound=N sets another bound.
  localparam int SUBLINK_READY = 40;

  bit  sublink_wait_check;
  int  sublink_wait_bound = 11;
  int  sublink_wait_run[2];
  int  sublink_wait_max;

  initial begin
    void'($value$plusargs("sublink_wait_bound=%d", sublink_wait_bound));
  end

  function automatic bit sublink_waiting(int sublink);
    for (int v = 0; v < 3; v++) begin
      htl_packet_queue queue;
      queue = scoreboard.rx_expected[3 * sublink + v];
      if (queue.items.size() != 0 && queue.items[0].sent_time != 0
          && $realtime - queue.items[0].sent_time >= SUBLINK_READY * core_period) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    if (sublink_wait_check && fab_rx_valid === 1'b1 && fab_rx_ready === 1'b1) begin
      int served;
      int other;
      served = int'(fab_rx_sublink);
      other  = 1 - served;
      sublink_wait_run[other] = 0;
      if (sublink_waiting(other)) begin
        sublink_wait_run[served]++;
      end else begin
        sublink_wait_run[served] = 0;
      end
      if (sublink_wait_run[served] > sublink_wait_max) sublink_wait_max = sublink_wait_run[served];
      if (sublink_wait_run[served] == sublink_wait_bound + 1) begin
        report_error($sformatf("fab_rx_: sublink %0d waited behind more than %0d beats of sublink %0d",
                               other, sublink_wait_bound, served));
      end
    end
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  bit [31:0] link_ctrl;

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit [7:0] status;
    ring.read(address, data, status);
    if (status != 0) report_error($sformatf("ring: read %h status %0d", address, status));
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    ring.expect_write(address, data, 0);
  endtask

  function automatic bit [31:0] ctrl_value(bit enable, bit ganged, bit retry, int width0, int width1,
                                           int freq = 0);
    return {16'b0, 4'(freq), 1'b0, 3'(width1), 1'b0, 3'(width0), 1'b0, retry, ganged, enable};
  endfunction

  function automatic int lanes(int code);
    return 2 << code;
  endfunction

  // program the link and the far end alike
  task automatic link_setup(bit ganged, bit retry, int code0, int code1, int freq = 0);
    far_end.configure(ganged, retry, lanes(code0), lanes(code1));
    far_end.link[0].cold_reset();
    far_end.link[1].cold_reset();
    expected_freq = 4'(freq);
    link_ctrl = ctrl_value(1, ganged, retry, code0, code1, freq);
    reg_write(REG_LINK_CTRL, link_ctrl);
  endtask

  task automatic wait_up(int sublink, int limit = 6000);
    int cycles;
    cycles = 0;
    while (!far_end.link[sublink].link_up || far_end.link[sublink].state != FS_ACTIVE) begin
      core_wait(1);
      cycles++;
      if (cycles > limit) begin
        report_error($sformatf("sublink %0d: link not up after %0d cycles", sublink, limit));
        return;
      end
    end
    // the block needs the far end's NOPs too
    core_wait(60);
    check_lane_enables();
  endtask

  // byte lanes of every link in use, as the interface's table gives them
  function automatic bit [3:0] link_lanes(int sublink);
    int width;
    width = far_end.link[sublink].width;
    if (sublink == 1) return width > 8 ? 4'b1100 : 4'b0100;
    return width > 16 ? 4'b1111 : (width > 8 ? 4'b0011 : 4'b0001);
  endfunction

  function automatic void check_lane_enables();
    bit [3:0] expected;
    expected = link_lanes(0);
    if (!far_end.ganged && far_end.link[1].state == FS_ACTIVE) expected |= link_lanes(1);
    if (far_end.ganged && (sb_rx_en !== expected || sb_tx_en !== expected)) begin
      report_error($sformatf("phy_sb_rx_en %b, phy_sb_tx_en %b with the link up, expected %b",
                             sb_rx_en, sb_tx_en, expected));
    end
    if ((sb_rx_en & expected) !== expected || (sb_tx_en & expected) !== expected) begin
      report_error($sformatf("phy_sb_rx_en %b, phy_sb_tx_en %b leave out byte lanes of %b", sb_rx_en,
                             sb_tx_en, expected));
    end
  endfunction

  task automatic expect_state(int sublink, int state);
    bit [31:0] status;
    reg_read(REG_LINK_STATUS, status);
    if ((sublink == 0 ? status[2:0] : status[6:4]) != 3'(state)) begin
      report_error($sformatf("LINK_STATUS %h: sublink %0d state %0d, expected %0d", status, sublink,
                             sublink == 0 ? status[2:0] : status[6:4], state));
    end
  endtask

  function automatic void far_send(int sublink, bit [5:0] cmd, int count = 0, bit passpw = 0);
    far_end.link[sublink].new_queue.push_back(make_packet(cmd, count, passpw, sublink));
  endfunction

  function automatic void fab_send(int sublink, bit [5:0] cmd, int count = 0, bit passpw = 0);
    fabric.send(make_packet(cmd, count, passpw, sublink));
  endfunction

  function automatic bit [5:0] random_cmd();
    case ($urandom_range(0, 5))
      0, 1:    return CMD_WR_POSTED;
      2:       return CMD_WR_NONPOSTED;
      3:       return CMD_RD_REQUEST;
      4:       return CMD_RD_RESPONSE;
      default: return CMD_TGT_DONE;
    endcase
  endfunction

  function automatic void random_traffic(int sublink, int count, bit both = 1);
    for (int i = 0; i < count; i++) begin
      bit [5:0] cmd;
      cmd = random_cmd();
      far_send(sublink, cmd, $urandom_range(0, 15), $urandom_range(0, 1));
      if (both) begin
        cmd = random_cmd();
        fab_send(sublink, cmd, $urandom_range(0, 15), $urandom_range(0, 1));
      end
    end
  endfunction

  function automatic int pending_traffic();
    return scoreboard.rx_pending() + scoreboard.tx_pending() + fabric.tx_waiting()
           + far_end.link[0].new_queue.size() + far_end.link[1].new_queue.size();
  endfunction

  task automatic drain(int limit = 8000);
    int cycles;
    cycles = 0;
    while (pending_traffic() != 0) begin
      core_wait(4);
      cycles += 4;
      if (cycles > limit) begin
        report_error($sformatf("traffic not drained after %0d cycles: %0d to fab_rx, %0d to far end, %0d at fabric, %0d at far end",
                               limit, scoreboard.rx_pending(), scoreboard.tx_pending(), fabric.tx_waiting(),
                               far_end.link[0].new_queue.size() + far_end.link[1].new_queue.size()));
        for (int l = 0; l < 2; l++) begin
          if (far_end.link[l].enabled) $display("  far end %0d: %s", l, far_end.link[l].state_text());
        end
        $display("  fabric: %s, fab_tx_ready %b", fabric.state_text(), fab_tx_ready);
        return;
      end
    end
  endtask

  // after a drain, every link credit must come home
  task automatic check_credits_home(int sublink);
    htl_link_end link;
    link = far_end.link[sublink];
    core_wait(200);
    for (int v = 0; v < 3; v++) begin
      if (link.credit_cmd[v] != BUFFER_CREDITS || link.credit_data[v] != BUFFER_CREDITS) begin
        report_error($sformatf("sublink %0d vc %0d: far end holds %0d command and %0d data credits when idle, expected %0d",
                               sublink, v, link.credit_cmd[v], link.credit_data[v], BUFFER_CREDITS));
      end
    end
  endtask

  // a count of -1 is not checked
  task automatic check_counters(int crc0, int retry0, int crc1 = 0, int retry1 = 0);
    bit [31:0] value;
    reg_read(REG_CRC_ERRORS, value);
    if ((crc0 >= 0 && value[15:0] != 16'(crc0)) || (crc1 >= 0 && value[31:16] != 16'(crc1))) begin
      report_error($sformatf("CRC_ERRORS %h, expected %0d and %0d", value, crc0, crc1));
    end
    reg_read(REG_RETRY_COUNT, value);
    if ((retry0 >= 0 && value[15:0] != 16'(retry0)) || (retry1 >= 0 && value[31:16] != 16'(retry1))) begin
      report_error($sformatf("RETRY_COUNT %h, expected %0d and %0d", value, retry0, retry1));
    end
  endtask

  // clearing ENABLE ends the link, and the next training is a first training
  task automatic link_disable();
    far_end.link[0].quiet_rx = 1;
    far_end.link[1].quiet_rx = 1;
    link_ctrl[0] = 1'b0;
    reg_write(REG_LINK_CTRL, link_ctrl);
    core_wait(100);
    far_end.link[0].cold_reset();
    far_end.link[1].cold_reset();
    far_end.link[0].quiet_rx = 0;
    far_end.link[1].quiet_rx = 0;
  endtask

  // ==========================================================================
  // Outputs fixed in every cycle
  // ==========================================================================

  int core_in_reset_cycles;
  int core_out_cycles;
  int phy_in_reset_edges;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_in_reset_cycles++;
      core_out_cycles = 0;
    end else begin
      core_in_reset_cycles = 0;
      core_out_cycles++;
    end
    if (sb_rx_en !== sb_tx_en) report_error($sformatf("phy_sb_rx_en %b and phy_sb_tx_en %b differ", sb_rx_en, sb_tx_en));
    if (core_in_reset_cycles > 4 && {sb_rx_en, sb_tx_en, sb_freq_sel, sb_freq_req} !== '0) begin
      report_error("phy_sb_ outputs not 0 during core reset");
    end
    if (core_out_cycles > 4) begin
      if (fab_tx_ready !== 1'b1) report_error("fab_tx_ready not 1 out of core reset");
      if (fab_rx_valid !== 1'b0 && fab_rx_valid !== 1'b1) report_error("fab_rx_valid unknown");
      if (^fab_tx_credit === 1'bx) report_error("fab_tx_credit unknown");
      if ($countones(fab_tx_credit[2:0]) > 1 || $countones(fab_tx_credit[5:3]) > 1) begin
        report_error($sformatf("fab_tx_credit %b grants two credits of one sublink in a cycle", fab_tx_credit));
      end
      if (far_end.ganged && fab_tx_credit[5:3] != 3'b0) begin
        report_error($sformatf("fab_tx_credit %b grants a sublink 1 credit in ganged mode", fab_tx_credit));
      end
    end
  end

  // bit lanes of a link of the given width from its base byte lane
  function automatic bit [31:0] width_lanes(bit ganged, int width0, int width1);
    bit [31:0] mask;
    if (ganged) return (64'd1 << (width0 > 32 ? 32 : width0)) - 1;
    mask = (32'd1 << (width0 > 16 ? 16 : width0)) - 1;
    mask |= ((32'd1 << (width1 > 16 ? 16 : width1)) - 1) << 16;
    return mask;
  endfunction

  // Lanes outside every link send zeros. A link's lanes are those of the far
  // end's width or of LINK_CTRL, which differ only around a retrain.
  // From a core reset the lanes send zeros from the third phy_tx_clk edge
  // after the fourth core_clk edge (interface, section 8); the bench sees an
  // output one edge after it is driven.
  int core_reset_phy_edges;

  always @(posedge phy_tx_clk) begin
    bit [31:0] allowed;
    if (!phy_rst_n) phy_in_reset_edges++;
    else phy_in_reset_edges = 0;
    if (core_in_reset_cycles >= 4) core_reset_phy_edges++;
    else core_reset_phy_edges = 0;
    allowed = width_lanes(far_end.ganged, far_end.link[0].width, far_end.link[1].width)
            | width_lanes(link_ctrl[1], lanes(link_ctrl[6:4]), lanes(link_ctrl[10:8]));
    if (core_reset_phy_edges >= 4 || phy_in_reset_edges > 4) allowed = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        if (!allowed[8 * k + i] && tx_cad[k][8 * i +: 8] !== 8'h00) begin
          report_error($sformatf("phy_tx_cad%0d lane %0d sends %h outside every link", k, i, tx_cad[k][8 * i +: 8]));
        end
      end
      if (!allowed[8 * k] && tx_ctl[k] !== 8'h00) begin
        report_error($sformatf("phy_tx_ctl%0d sends %h outside every link", k, tx_ctl[k]));
      end
    end
  end

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic power_up();
    core_rst_n = 0;
    phy_rst_n  = 0;
    ring_rst_n = 0;
    #20ns;
    core_rst_n = 1;
    phy_rst_n  = 1;
    ring_rst_n = 1;
    core_wait(20);
    ring.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  endtask

  task automatic link_bringup(bit ganged, bit retry, int code0, int code1 = 3);
    link_setup(ganged, retry, code0, code1);
    wait_up(0);
    if (!ganged) wait_up(1);
    expect_state(0, ST_ACTIVE);
    if (!ganged) expect_state(1, ST_ACTIVE);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "htl_tb_runs.svh"
`ifdef HTL_LATENCY_PROBE
  `include "htl_tb_latency.svh"
`endif

  // ==========================================================================
  // Run selection, watchdog and verdict
  // ==========================================================================

  realtime watchdog = 60us;

  initial begin
    string   test;
    int      seed;
    scoreboard = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_name = test;
    void'($urandom(seed));
    #1ps;
    far_end.set_skew(seed * 7919 + 13, 3, 1, 1);
    $display("run %s seed %0d", test, seed);

    // Plenty of fabric credits keep the receive latency free of credit waits;
    // the credit and PassPW runs need few, so that credits run short.
    fabric.initial_credits = (test == "credits" || test == "passpw") ? 4 : 32;
    power_up();

    // Each run is forked, so that the C++ from Verilator holds it as a
    // function of its own. Called directly, every run was inlined here, into
    // one coroutine that took over 20 minutes to compile. In the four-state
    // simulator the fork gets a random generator of its own, so the run's
    // draws differ there from a direct call.
    case (test)
`ifdef HTL_LATENCY_PROBE
      "latency":  fork run_latency(); join
`endif
      "workload": fork run_workload(); join
      "widths":   fork run_widths(); join
      "unganged": fork run_unganged(); join
      "nonretry": fork run_nonretry(); join
      "freq":     fork run_freq(); join
      "resets":   fork run_resets(); join
      "credits":  fork run_credits(); join
      "passpw":   fork run_passpw(); join
      "small":    fork run_small(); join
      "seqwrap":  fork run_seqwrap(); join
      "ring":     fork run_ring(); join
      "skew":     fork run_skew(); join
      default:    report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    scoreboard.final_check();
    $display("packets: %0d far end to fabric, %0d fabric to far end; ring frames %0d",
             scoreboard.rx_delivered, scoreboard.tx_delivered, ring.frames_checked);
    if (scoreboard.rx_delivered > 0) begin
      $display("receive latency at the ports, link end to fab_rx first dword: max %0.1f, mean %0.1f core cycles",
               scoreboard.rx_latency_max, scoreboard.rx_latency_sum / scoreboard.rx_delivered);
    end
    $display("FIGURE cycles %0d", core_cycle);
`ifdef HTL_LATENCY_PROBE
    probe.report();
`endif
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", run_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    realtime limit;
    #1ps;
    limit = watchdog;
    #(limit);
    report_error($sformatf("watchdog: run did not finish within %0t", limit));
    finish_run();
  end

endmodule
