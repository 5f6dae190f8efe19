// ----------------------------------------------------------------------------
// htl_tb_runs.svh                 the testbench's runs
// ----------------------------------------------------------------------------

// ============================================================================
// Sustained workload: 32 lanes, retry mode, 64-byte posted writes both ways
// ============================================================================

int saturated_cycles = 1500;
bit feeding;

task automatic keep_fed(int sublink, int depth);
  while (feeding) begin
    while (far_end.link[sublink].new_queue.size() < depth) far_send(sublink, CMD_WR_POSTED, 15);
    while (fabric.tx_waiting() < depth) fab_send(sublink, CMD_WR_POSTED, 15);
    core_wait(4);
  end
endtask

task automatic run_workload();
  longint start_cycle;
  real    rx_busy;
  real    tx_busy;

  link_bringup(1, 1, 4);
  feeding = 1;
  fork
    keep_fed(0, 12);
  join_none

  // warm up, then measure over the saturated window
  core_wait(400);
  start_cycle = core_cycle;
  far_end.link[0].measure = 1;
  core_wait(saturated_cycles);
  far_end.link[0].measure = 0;
  rx_busy = 100.0 * far_end.link[0].busy_bit_times / far_end.link[0].total_bit_times;
  tx_busy = 100.0 * far_end.link[0].rx_busy_bit_times / far_end.link[0].rx_total_bit_times;
  $display("saturated window: %0d core cycles, %0d bit-times received by the block, %0d sent",
           core_cycle - start_cycle, far_end.link[0].total_bit_times, far_end.link[0].rx_total_bit_times);
  $display("FIGURE rx_link_busy_pct %0.2f", rx_busy);
  $display("FIGURE tx_link_busy_pct %0.2f", tx_busy);

  // one forced CRC error after the window: the far end discards a packet of
  // the block's, so the block replays from the far end's acknowledge
  far_end.link[0].corrupt_rx_packet = 1;
  core_wait(600);
  feeding = 0;
  drain();
  check_counters(0, -1);
  check_credits_home(0);
  if (far_end.link[0].forced_errors != 1) report_error("the forced CRC error never happened");
  $display("far end replayed %0d packets after the forced error", far_end.link[0].replayed_packets);
endtask

// ============================================================================
// Widths 2, 4, 8 and 16, ganged, each trained by a retrain
// ============================================================================

task automatic run_widths();
  link_bringup(1, 1, 0);
  for (int code = 0; code < 4; code++) begin
    if (code > 0) begin
      link_ctrl = ctrl_value(1, 1, 1, code, 0);
      reg_write(REG_LINK_CTRL, link_ctrl);
      far_end.link[0].next_width = lanes(code);
      reg_write(REG_LINK_CMD, 32'h2);
      core_wait(100);
      wait_up(0);
    end
    $display("[%0t] width %0d lanes", $time, lanes(code));
    for (int i = 0; i < 3 + 3 * code; i++) begin
      far_send(0, random_cmd(), $urandom_range(0, 3), 0);
      fab_send(0, random_cmd(), $urandom_range(0, 3), 0);
    end
    far_send(0, CMD_WR_POSTED, 15);
    fab_send(0, CMD_WR_POSTED, 15);
    drain();
  end
  check_credits_home(0);
  check_counters(0, 0);
endtask

// ============================================================================
// Unganged sublinks: traffic on both, a blocked sublink, a frequency change
// ============================================================================

task automatic run_unganged();
  int delivered_before;

  link_bringup(0, 1, 3, 2);
  random_traffic(0, 20);
  random_traffic(1, 20);
  drain();

  // sublink 0 retrains and its far end does not answer: sublink 1 must go on
  $display("[%0t] sublink 0 blocked in training", $time);
  far_end.link[0].hold_quiet = 1;
  reg_write(REG_LINK_CMD, 32'h2);
  core_wait(200);
  for (int i = 0; i < 12; i++) fab_send(0, CMD_WR_POSTED, 15);
  delivered_before = scoreboard.tx_delivered;
  for (int i = 0; i < 40; i++) fab_send(1, CMD_WR_POSTED, 7);
  core_wait(1200);
  if (scoreboard.tx_delivered - delivered_before < 40) begin
    report_error($sformatf("sublink 1 delivered %0d of 40 packets while sublink 0 was blocked",
                           scoreboard.tx_delivered - delivered_before));
  end
  far_end.link[0].hold_quiet = 0;
  far_end.link[0].enter_train();
  wait_up(0);
  drain();

  // a frequency change while sublink 1 is busy
  $display("[%0t] frequency change with traffic on sublink 1", $time);
  random_traffic(1, 30);
  random_traffic(0, 5);
  core_wait(100);
  expected_freq = 4'd3;
  link_ctrl = ctrl_value(1, 0, 1, 3, 2, 3);
  reg_write(REG_LINK_CTRL, link_ctrl);
  reg_write(REG_LINK_CMD, 32'h1);
  core_wait(200);
  wait_up(0, 8000);
  wait_up(1, 8000);
  drain();
  if (freq_changes != 1) report_error($sformatf("%0d frequency requests, expected 1", freq_changes));
  check_credits_home(0);
  check_credits_home(1);
endtask

// ============================================================================
// Non-retry mode: a corrupted window is fatal and loses nothing
// ============================================================================

task automatic run_nonretry();
  bit [31:0] status;

  link_bringup(1, 0, 4);
  random_traffic(0, 40);
  drain();
  for (int i = 0; i < 20; i++) far_send(0, random_cmd(), $urandom_range(0, 15), $urandom_range(0, 1));

  // the last packets are on the link before the window that fails
  while (far_end.link[0].new_queue.size() != 0) core_wait(1);
  far_end.link[0].send_packets = 0;
  far_end.link[0].corrupt_window = 1;
  while (far_end.link[0].corrupt_window) core_wait(1);
  far_end.link[0].quiet_rx = 1;
  core_wait(400);
  drain();
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_FATAL) || !status[16]) begin
    report_error($sformatf("LINK_STATUS %h after a bad window, expected FATAL and FATAL_WINDOW0", status));
  end
  check_counters(1, 0);

  // FATAL is left only through OFF
  link_disable();
  expect_state(0, ST_OFF);
endtask

// ============================================================================
// Training, a frequency change, and a relock that never comes
// ============================================================================

task automatic run_freq();
  bit [31:0] status;

  link_bringup(1, 1, 3);
  random_traffic(0, 30);
  core_wait(60);
  expected_freq = 4'd9;
  link_ctrl = ctrl_value(1, 1, 1, 3, 0, 9);
  reg_write(REG_LINK_CTRL, link_ctrl);
  reg_write(REG_LINK_CMD, 32'h1);
  core_wait(200);
  wait_up(0, 8000);
  drain();
  if (freq_changes != 1) report_error($sformatf("%0d frequency requests, expected 1", freq_changes));

  // no acknowledge: TIMEOUT within 4096 cycles of the request
  $display("[%0t] frequency change without relock", $time);
  freq_ack_enable = 0;
  expected_freq = 4'd2;
  link_ctrl = ctrl_value(1, 1, 1, 3, 0, 2);
  reg_write(REG_LINK_CTRL, link_ctrl);
  far_end.link[0].quiet_rx = 1;
  reg_write(REG_LINK_CMD, 32'h1);
  wait (sb_freq_req === 1'b1);
  core_wait(4096 + 300);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_TIMEOUT)) report_error($sformatf("LINK_STATUS %h, expected TIMEOUT", status));
  if (sb_freq_req !== 1'b0) report_error("phy_sb_freq_req still high in TIMEOUT");

  // TIMEOUT is left by clearing ENABLE, then a first training
  link_disable();
  expect_state(0, ST_OFF);
  freq_ack_enable = 1;
  link_bringup(1, 1, 3);
  random_traffic(0, 20);
  drain();
  check_credits_home(0);
endtask

// ============================================================================
// Each reset alone in mid-traffic, and an access right after it
// ============================================================================

task automatic ring_reset_test();
  bit [31:0] data;
  bit [7:0]  status;
  bit [7:0]  frame[7];

  // a frame in flight is dropped
  $display("[%0t] ring reset", $time);
  frame = '{8'h45, REG_SCRATCH, 8'h11, 8'h22, 8'h33, 8'h44, 8'h00};
  fork
    ring.send_frame(frame);
  join_none
  repeat (3) @(posedge ring_clk);
  ring.drop_expected = 1;
  ring_rst_n = 0;
  repeat (6) @(posedge ring_clk);
  #1ns;
  ring_rst_n = 1;

  // the node leaves reset on the third edge, and the frame's first byte is
  // driven just after that edge, into the first cycle out of reset
  repeat (2) @(posedge ring_clk);
  ring.out_bytes.delete();
  ring.read(REG_ID, data, status);
  ring.drop_expected = 0;
  if (status != 0 || data != ID_VALUE) begin
    report_error($sformatf("ring: first read after ring reset gave %h status %0d", data, status));
  end
  ring.expect_read(REG_LINK_CTRL, 32'hFFFF_FFFF, link_ctrl);
endtask

task automatic phy_reset_test();
  $display("[%0t] phy reset", $time);
  far_end.link[0].quiet_rx = 1;
  phy_rst_n = 0;
  repeat (8) @(posedge phy_tx_clk);
  phy_rst_n = 1;
  core_wait(100);
  wait_up(0, 8000);
  far_end.link[0].quiet_rx = 0;
endtask

task automatic core_reset_test();
  bit [31:0] data;
  bit [7:0]  status;

  $display("[%0t] core reset", $time);
  far_end.link[0].quiet_rx = 1;
  fabric.initial_credits = 1;
  core_rst_n = 0;
  scoreboard.flush();
  far_end.link[0].cold_reset();
  fabric.tx_source[0] = new();
  fabric.tx_source[1] = new();
  fabric.tx_source[2] = new();

  // a ring request to a core in reset is answered with an error
  ring.read(REG_SCRATCH, data, status);
  if (status != 1 || data != 0) report_error($sformatf("ring: read during core reset gave %h status %0d", data, status));
  core_rst_n = 1;

  // The fabric returns one credit per index in the first cycle out of reset,
  // and a posted write then needs exactly that credit.
  wait (fab_tx_ready === 1'b1);
  ring.expect_read(REG_LINK_CTRL, 32'hFFFF_FFFF, 0);
  ring.expect_read(REG_SCRATCH, 32'hFFFF_FFFF, 0);
  far_end.link[0].quiet_rx = 0;
  link_bringup(1, 1, 3);
  far_send(0, CMD_WR_POSTED, 3);
  drain();
  fabric.initial_credits = 32;
  for (int i = 0; i < 6; i++) fabric.credit_pending[i] += 31;
endtask

task automatic run_resets();
  link_bringup(1, 1, 3);
  reg_write(REG_SCRATCH, 32'h1234_5678);

  random_traffic(0, 30);
  core_wait(150);
  ring_reset_test();
  drain();

  random_traffic(0, 30);
  core_wait(150);
  phy_reset_test();
  drain();
  ring.expect_read(REG_SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678);

  random_traffic(0, 30);
  core_wait(150);
  core_reset_test();
  random_traffic(0, 20);
  drain();
  check_credits_home(0);
endtask

// ============================================================================
// Credits withheld: by the far end on one VC, and by the fabric (posted)
// ============================================================================

task automatic run_credits();
  int delivered_before;

  link_bringup(1, 1, 4);

  // the far end frees no posted entry: the other VCs keep flowing
  $display("[%0t] far end withholds posted credits", $time);
  far_end.link[0].withhold[0] = 1;
  for (int i = 0; i < 45; i++) fab_send(0, CMD_WR_POSTED, 15);
  core_wait(500);
  delivered_before = scoreboard.tx_delivered;
  for (int i = 0; i < 20; i++) begin
    fab_send(0, CMD_RD_REQUEST);
    fab_send(0, CMD_RD_RESPONSE, 3);
  end
  core_wait(600);
  if (scoreboard.tx_delivered - delivered_before < 40) begin
    report_error($sformatf("only %0d of 40 nonposted and response packets passed withheld posted credits",
                           scoreboard.tx_delivered - delivered_before));
  end
  far_end.link[0].withhold[0] = 0;
  far_end.link[0].release_held();
  drain();

  // the fabric stops returning posted credits and the far end keeps sending
  $display("[%0t] fabric withholds posted credits", $time);
  fabric.withhold[0] = 1;
  for (int i = 0; i < 48; i++) far_send(0, CMD_WR_POSTED, 15);
  core_wait(1500);
  if (far_end.link[0].credit_cmd[0] != 0 || far_end.link[0].credit_data[0] != 0) begin
    report_error($sformatf("far end holds %0d posted credits while the block's buffer is full",
                           far_end.link[0].credit_cmd[0]));
  end
  fabric.withhold[0] = 0;
  drain();
  check_credits_home(0);
  check_counters(0, 0);
endtask

// ============================================================================
// PassPW: nonposted and response packets wait for earlier posted writes
// ============================================================================

task automatic run_passpw();
  link_bringup(1, 1, 4);
  fabric.withhold[0] = 1;
  core_wait(20);
  for (int round = 0; round < 4; round++) begin
    for (int i = 0; i < 3; i++) far_send(0, CMD_WR_POSTED, $urandom_range(0, 15));
    far_send(0, CMD_RD_REQUEST, 0, 0);
    far_send(0, CMD_WR_NONPOSTED, 3, 0);
    far_send(0, CMD_TGT_DONE, 0, 0);
    far_send(0, CMD_RD_RESPONSE, 1, 1);
    far_send(0, CMD_RD_REQUEST, 0, 1);
  end
  core_wait(400);
  fabric.withhold[0] = 0;
  drain();

  // posted credits back but trickling, with mixed PassPW on every VC
  fabric.ready_pct = 60;
  random_traffic(0, 60);
  drain();
  check_credits_home(0);
endtask

// ============================================================================
// Back-to-back smallest packets at 32 lanes, and a failing packet in a beat
// ============================================================================

task automatic run_small();
  htl_packet first;
  htl_packet second;

  link_bringup(1, 1, 4);
  for (int i = 0; i < 300; i++) far_send(0, CMD_TGT_DONE);
  drain();

  // packet n fails and n + 1 passes in the same beat: both are replayed once
  first  = make_packet(CMD_TGT_DONE, 0, 0, 0);
  second = make_packet(CMD_TGT_DONE, 0, 0, 0);
  first.align_beat = 1;
  first.corrupt    = 1;
  far_end.link[0].new_queue.push_back(first);
  far_end.link[0].new_queue.push_back(second);
  for (int i = 0; i < 20; i++) far_send(0, CMD_TGT_DONE);
  drain();
  wait_up(0);

  // and with the good packets in the beats after the failing one
  first = make_packet(CMD_RD_REQUEST, 0, 0, 0);
  first.corrupt = 1;
  far_end.link[0].new_queue.push_back(first);
  for (int i = 0; i < 20; i++) far_send(0, CMD_TGT_DONE);
  drain();
  check_counters(2, 2);

  // four one-dword packets a beat in non-retry mode
  link_disable();
  link_bringup(1, 0, 4);
  for (int i = 0; i < 400; i++) far_send(0, CMD_TGT_DONE);
  drain();
endtask

// ============================================================================
// Sequence numbers wrap with acknowledges held back
// ============================================================================

task automatic run_seqwrap();
  link_bringup(1, 1, 4);
  far_end.link[0].hold_ack = 1;
  for (int i = 0; i < 200; i++) fab_send(0, CMD_TGT_DONE);
  for (int i = 0; i < 150; i++) far_send(0, CMD_RD_REQUEST);
  core_wait(800);

  // An old acknowledge is only honest until the next training, so the
  // forced replay comes with the release.
  far_end.link[0].hold_ack = 0;
  far_end.link[0].corrupt_rx_packet = 1;
  for (int i = 0; i < 200; i++) fab_send(0, CMD_RD_REQUEST);
  for (int i = 0; i < 200; i++) far_send(0, CMD_TGT_DONE);
  drain();
  check_credits_home(0);
  check_counters(0, -1);
endtask

// ============================================================================
// Register ring: every register, unknown addresses, write against event
// ============================================================================

task automatic run_ring();
  bit [31:0] data;
  bit [7:0]  status;
  bit [31:0] rdata;
  bit [31:0] patterns[4] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0};
  bit [7:0]  unknown[5]  = '{8'h1C, 8'h20, 8'h40, 8'h80, 8'hFC};

  ring.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  ring.expect_write(REG_ID, 32'h0);
  ring.expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  ring.expect_read(REG_LINK_CTRL, 32'hFFFF_FFFF, 0);
  ring.expect_write(REG_LINK_CTRL, 32'hFFFF_FBCE);
  ring.expect_read(REG_LINK_CTRL, 32'hFFFF_FFFF, 32'h0000_F346);
  ring.expect_write(REG_LINK_CTRL, 32'h0000_5122);
  ring.expect_read(REG_LINK_CTRL, 32'hFFFF_FFFF, 32'h0000_5122);
  ring.expect_write(REG_LINK_CTRL, 32'h0);
  ring.expect_read(REG_LINK_CMD, 32'hFFFF_FFFF, 0);
  ring.expect_write(REG_LINK_CMD, 32'h0);
  ring.expect_read(REG_LINK_STATUS, 32'h0003_0077, 0);
  ring.expect_write(REG_LINK_STATUS, 32'hFFFF_FFFF);
  ring.expect_read(REG_LINK_STATUS, 32'h0003_0077, 0);
  ring.expect_read(REG_CRC_ERRORS, 32'hFFFF_FFFF, 0);
  ring.expect_read(REG_RETRY_COUNT, 32'hFFFF_FFFF, 0);
  foreach (patterns[i]) begin
    ring.expect_write(REG_SCRATCH, patterns[i]);
    ring.expect_read(REG_SCRATCH, 32'hFFFF_FFFF, patterns[i]);
  end
  foreach (unknown[i]) begin
    ring.expect_read(unknown[i], 32'hFFFF_FFFF, 0, 1);
    ring.expect_write(unknown[i], 32'hDEAD_BEEF, 1);
  end

  // frames to other nodes pass unchanged
  ring.access(0, NODE + 1, REG_ID, 0, rdata, status);
  ring.access(1, NODE + 2, REG_SCRATCH, 32'h1357_9BDF, rdata, status);
  ring.expect_read(REG_SCRATCH, 32'hFFFF_FFFF, 0);

  // lock status follows the PHY once the link is enabled
  link_bringup(1, 1, 4);
  ring.expect_read(REG_LINK_STATUS, 32'h0000_1F07, {19'b0, 4'hF, 1'b1, 5'b0, 3'(ST_ACTIVE)});
  ring.expect_read(REG_LINK_CMD, 32'hFFFF_FFFF, 0);

  // counters: each error counted once, a write clears, an event after the clear counts
  for (int trial = 0; trial < 3; trial++) begin
    far_send(0, CMD_WR_POSTED, 3);
    far_end.link[0].new_queue[0].corrupt = 1;
    drain();
    wait_up(0);
  end
  check_counters(3, 3);
  for (int offset = 0; offset < 4; offset++) begin
    fork
      begin
        repeat (offset * 3) @(posedge core_clk);
        far_send(0, CMD_TGT_DONE);
        far_end.link[0].new_queue[0].corrupt = 1;
      end
      ring.expect_write(REG_CRC_ERRORS, 32'h1234);
    join
    drain();
    wait_up(0);
    reg_read(REG_CRC_ERRORS, data);
    if (data > 1) report_error($sformatf("CRC_ERRORS %h after a clear next to one error", data));
    ring.expect_write(REG_CRC_ERRORS, 0);
    ring.expect_read(REG_CRC_ERRORS, 32'hFFFF_FFFF, 0);
  end
  ring.expect_write(REG_RETRY_COUNT, 32'h0);
  ring.expect_read(REG_RETRY_COUNT, 32'hFFFF_FFFF, 0);
  far_send(0, CMD_TGT_DONE);
  far_end.link[0].new_queue[0].corrupt = 1;
  drain();
  wait_up(0);
  check_counters(1, 1);
endtask

// ============================================================================
// Transmit lanes seen through wide PHY skew, and a lost credit NOP
// ============================================================================

task automatic run_skew();
  far_end.set_skew(977, 3, 1, 1);
  for (int k = 0; k < 4; k++) far_end.rx_skew[k] = 3 * (k % 2);
  far_end.refill();
  link_bringup(1, 1, 4);
  random_traffic(0, 60);
  drain();

  // The block's NOP with credits arrives corrupted: the credits return after
  // the reconnect, and repeated losses leak nothing.
  for (int round = 0; round < 4; round++) begin
    far_end.link[0].corrupt_credit_nop = 1;
    random_traffic(0, 15);
    drain();
    wait_up(0);
  end
  check_credits_home(0);
  check_counters(0, -1);
  if (far_end.link[0].forced_errors != 4) report_error("a credit NOP was not corrupted");

  // The far end's first NOP after its marker, then a NOP with credits while the
  // block may still be training, reach the block corrupted. The block's
  // receiver then discards until the next marker, so it may come up only
  // after one restart of TRAIN, and its new training words end the far end's
  // payload with a receive error.
  far_end.link[0].corrupt_rx_packet = 1;
  far_end.link[0].corrupt_first_nop_tx = 1;
  far_end.link[0].quiet_rx = 1;
  random_traffic(0, 15);
  drain(8192 + 4000);
  wait_up(0, 8192 + 4000);
  far_end.link[0].corrupt_rx_packet = 1;
  far_end.link[0].corrupt_credit_nop_tx = 1;
  random_traffic(0, 15);
  drain(8192 + 4000);
  wait_up(0, 8192 + 4000);
  far_end.link[0].quiet_rx = 0;
  check_credits_home(0);
  if (far_end.link[0].forced_errors != 8) begin
    report_error($sformatf("%0d of 8 forced errors happened", far_end.link[0].forced_errors));
  end

  // and again on a 16-lane link with other skews
  link_disable();
  far_end.set_skew(4099, 3, 1, 1);
  link_bringup(1, 1, 3);
  random_traffic(0, 40);
  drain();
  check_credits_home(0);
endtask
