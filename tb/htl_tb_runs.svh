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
  if (rx_busy < 95.0 || tx_busy < 95.0) report_error("a link busy figure of the saturated window is under 95");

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
  backlog_test();
  vc_turn_test();
endtask

// committed posted writes of sublink 0 not yet at fab_rx_
function automatic int posted_backlog();
  htl_packet_queue queue;
  int          count;
  queue = scoreboard.rx_expected[0];
  foreach (queue.items[i]) count += queue.items[i].accepted;
  return count;
endfunction

// A backlog of 64-byte writes, built while fab_rx_ is held and fed while it
// drains, leaves fab_rx_ packed with no idle cycle.
task automatic backlog_test();
  int gaps;
  int cycles;

  $display("[%0t] posted backlog drains without gaps", $time);
  check_credits = 0;
  fabric.ready_pct = 0;
  for (int i = 0; i < 100; i++) far_send(0, CMD_WR_POSTED, 15);
  core_wait(600);
  fabric.ready_pct = 100;
  core_wait(2);
  gaps   = 0;
  cycles = 0;
  while (pending_traffic() != 0 && cycles < 4000) begin
    @(posedge core_clk);
    cycles++;
    if (posted_backlog() >= 3 && fab_rx_valid !== 1'b1) gaps++;
  end
  drain();
  check_credits = 1;
  $display("fab_rx_: %0d idle cycles with a backlog", gaps);
  if (gaps != 0) report_error($sformatf("fab_rx_ idle in %0d cycles with 3 or more committed writes waiting", gaps));
  check_credits_home(0);
endtask

// Packets of all three VCs, with one to eight data dwords, fill the buffers
// while the fabric holds fab_rx_, and more wait at the far end for link
// credits. The buffers then drain under the round-robin check while the far
// end keeps them filled, so that packets are committed in the cycles in
// which the block chooses. Requests and responses carry PASSPW, so that only
// the VC rule orders them. +vc_turn_packets and +vc_turn_longest (the count
// field's largest value) change the traffic.
//
// The check fails on the present RTL when a VC's read-ahead of its next
// command runs dry and the round robin passes over it. The default run
// meets this at 4 of seeds 1 to 100, and packets of one to four data dwords
// (+vc_turn_packets=600 +vc_turn_longest=3) at about half of them. Both are
// listed misses (make bench-misses).
int vc_turn_packets = 1200;
int vc_turn_longest = 7;
task automatic vc_turn_test();
  $display("[%0t] fab_rx_ round robin among the VCs", $time);
  check_credits = 0;
  fabric.ready_pct = 0;
  void'($value$plusargs("vc_turn_packets=%d", vc_turn_packets));
  void'($value$plusargs("vc_turn_longest=%d", vc_turn_longest));
  for (int i = 0; i < vc_turn_packets; i++) begin
    case (i % 3)
      0:       far_send(0, CMD_WR_POSTED, $urandom_range(0, vc_turn_longest));
      1:       far_send(0, $urandom_range(0, 1) ? CMD_WR_NONPOSTED : CMD_RD_REQUEST, $urandom_range(0, vc_turn_longest), 1);
      default: far_send(0, $urandom_range(0, 1) ? CMD_RD_RESPONSE : CMD_TGT_DONE, $urandom_range(0, vc_turn_longest), 1);
    endcase
  end
  core_wait(600);
  fabric.vc_turn_judged = 0;
  fabric.vc_turn_misses = 0;
  fabric.vc_turn_check  = 1;
  fabric.ready_pct      = 100;
  drain();
  fabric.vc_turn_check = 0;
  check_credits = 1;
  $display("FIGURE fab_rx_vc_turn_judged %0d", fabric.vc_turn_judged);
  if (fabric.vc_turn_judged < vc_turn_packets * 5 / 6) begin
    report_error($sformatf("fab_rx_: only %0d of %0d starts judged by the round-robin check", fabric.vc_turn_judged, vc_turn_packets));
  end
  check_credits_home(0);
endtask

// ============================================================================
// Widths 2, 4, 8 and 16, ganged, each trained by a retrain
// ============================================================================

task automatic run_widths();
  longint    interval;
  int        cycles;
  bit [31:0] status;

  // The far end stays silent at first, so the first training at 2 lanes
  // restarts after 8192 cycles. The far end then answers the restart. The
  // lanes show the restart up to a transmit FIFO's depth later, 8 words of
  // 2 core cycles, than the first start.
  far_end.link[0].hold_quiet = 1;
  far_end.link[0].quiet_rx   = 1;
  pattern_starts.delete();
  link_setup(1, 1, 0, 0);
  cycles = 0;
  while (pattern_starts.size() < 2 && cycles < 12000) begin
    core_wait(10);
    cycles += 10;
  end
  if (pattern_starts.size() < 2) begin
    report_error("no restart of TRAIN at 2 lanes with a silent far end");
  end else begin
    interval = pattern_starts[1] - pattern_starts[0];
    $display("[%0t] TRAIN restarted after %0d cycles", $time, interval);
    if (interval < 8192 - 24 || interval > 8192 + 24) begin
      report_error($sformatf("TRAIN restarted after %0d cycles, expected 8192", interval));
    end
  end
  expect_state(0, ST_TRAIN);
  far_end.link[0].go_quiet();
  far_end.link[0].hold_quiet = 0;
  wait_up(0);
  far_end.link[0].quiet_rx = 0;
  expect_state(0, ST_ACTIVE);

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

  // A window that fails while the link disconnects is still fatal. At 2
  // lanes in non-retry mode the far end's 8 DISCON NOPs take 128 bit-times,
  // and the bad slot lies among them.
  $display("[%0t] non-retry window failure in DISCONNECT", $time);
  link_disable();
  link_bringup(1, 0, 0);
  random_traffic(0, 8);
  drain();
  while (far_end.link[0].tx_time < WINDOW || far_end.link[0].tx_time % WINDOW < 8
         || far_end.link[0].tx_time % WINDOW >= 40) begin
    core_wait(1);
  end
  far_end.link[0].quiet_rx = 1;
  far_end.link[0].corrupt_window = 1;
  far_end.link[0].enter_discon("window test");
  core_wait(400);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_FATAL) || !status[16]) begin
    report_error($sformatf("LINK_STATUS %h after a bad window in DISCONNECT, expected FATAL", status));
  end
  check_counters(1, 0);
  link_disable();
  expect_state(0, ST_OFF);
endtask

// ============================================================================
// Unganged sublinks: traffic on both, a blocked sublink, a frequency change
// ============================================================================

task automatic run_unganged();
  int        delivered_before;
  bit [31:0] status;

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

  // no relock: sublink 1 follows sublink 0 into TIMEOUT
  $display("[%0t] unganged frequency change without relock", $time);
  freq_ack_enable = 0;
  expected_freq = 4'd5;
  link_ctrl = ctrl_value(1, 0, 1, 3, 2, 5);
  reg_write(REG_LINK_CTRL, link_ctrl);
  far_end.link[0].quiet_rx = 1;
  far_end.link[1].quiet_rx = 1;
  reg_write(REG_LINK_CMD, 32'h1);
  wait (sb_freq_req === 1'b1);
  core_wait(4096 + 300);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_TIMEOUT) || status[6:4] != 3'(ST_TIMEOUT)) begin
    report_error($sformatf("LINK_STATUS %h, expected TIMEOUT on both sublinks", status));
  end
  if (sb_freq_req !== 1'b0) report_error("phy_sb_freq_req still high in TIMEOUT");
  link_disable();
  freq_ack_enable = 1;
  expect_state(0, ST_OFF);
  expect_state(1, ST_OFF);

  // Width codes above 16 lanes are taken as 16 on both sublinks, here in
  // non-retry mode, with short fabric beats.
  $display("[%0t] unganged non-retry, width codes 4 and 7", $time);
  far_end.configure(0, 0, 16, 16);
  far_end.link[0].cold_reset();
  far_end.link[1].cold_reset();
  expected_freq = 4'd0;
  link_ctrl = ctrl_value(1, 0, 0, 4, 7);
  reg_write(REG_LINK_CTRL, link_ctrl);
  wait_up(0);
  wait_up(1);
  expect_state(0, ST_ACTIVE);
  expect_state(1, ST_ACTIVE);
  if (sb_rx_en !== 4'b1111) report_error($sformatf("phy_sb_rx_en %b with two 16-lane sublinks", sb_rx_en));
  ring.expect_read(REG_LINK_CTRL, 32'hFFFF_FFFF, link_ctrl);
  fabric.sparse_pct = 30;
  random_traffic(0, 25);
  random_traffic(1, 25);
  drain();
  fabric.sparse_pct = 0;
  check_credits_home(0);
  check_credits_home(1);

  unganged_narrow_test();
  unganged_replay_test();
  sublink_turn_test();
  sublink_wait_test();
  far_retrain_test();

  // non-retry again for a failing window on sublink 1
  link_disable();
  link_setup(0, 0, 3, 3);
  wait_up(0);
  wait_up(1);
  window_hold_test();
endtask

// A failing window on sublink 1 in non-retry mode. The one response that it
// covers takes slot 2 of its buffer and ends a beat after its start, after
// such responses in earlier windows have filled the slots up to 1, and a
// posted write follows it. After FATAL and
// OFF the next training advertises every credit except those of the packets
// in the failing window, which stay held until a core reset.
// The failing window's number must differ, modulo 4, from that of the window
// in which the last leading response ended, or a slot left with the earlier
// window would hold the same credits as the right one. The leading
// responses must also have their credits back before the tail is sent, so
// that a leading response held under the failing window's number cannot
// stand in for the tail response.
task automatic window_hold_test();
  htl_link_end link;
  htl_packet   tail[$];
  htl_packet   last;
  int          leading;
  int          leading_window;
  int          window;
  int          held_cmd[3];
  int          held_data[3];
  bit [31:0]   status;

  $display("[%0t] failing window on sublink 1 holds its credits", $time);
  link = far_end.link[1];
  leading = (2 - scoreboard.rx_delivered_vc[5]) & 31;
  if (leading < 3) leading += 32;
  for (int i = 0; i < leading; i++) far_send(1, CMD_RD_RESPONSE, 3);
  last = link.new_queue[$];
  drain();
  leading_window = int'(last.end_bit_time / WINDOW);

  // Each window number passes once more, so every leading response has its
  // credits back, whatever window its slot was given.
  while (link.tx_time < longint'(leading_window + 5) * WINDOW + SLOT_OFFSET + 32) core_wait(1);
  check_credits_home(1);

  // start past the slot of a new window
  window = int'(link.tx_time / WINDOW) + 1;
  if ((window - leading_window) % 4 == 0) window++;
  while (link.tx_time < longint'(window) * WINDOW + 100) core_wait(1);
  tail.push_back(make_packet(CMD_RD_RESPONSE, 3, 0, 1));
  tail.push_back(make_packet(CMD_WR_POSTED, 1, 0, 1));
  foreach (tail[i]) link.new_queue.push_back(tail[i]);
  while (link.new_queue.size() != 0 || tail[1].end_bit_time == 0) core_wait(1);
  link.send_packets = 0;
  window = int'(tail[0].end_bit_time / WINDOW);
  if (tail[1].end_bit_time / WINDOW != window) report_error("the packets of the window test span two windows");
  $display("[%0t] window test: leading responses end in window %0d, the failing window is %0d", $time,
           leading_window, window);
  if ((window - leading_window) % 4 == 0) begin
    report_error($sformatf("window test: the failing window %0d has the number of window %0d modulo 4", window,
                           leading_window));
  end
  link.corrupt_window = 1;
  while (link.corrupt_window) core_wait(1);
  link.quiet_rx = 1;
  core_wait(400);
  drain();
  reg_read(REG_LINK_STATUS, status);
  if (status[6:4] != 3'(ST_FATAL) || !status[17]) begin
    report_error($sformatf("LINK_STATUS %h after a bad window on sublink 1, expected FATAL and FATAL_WINDOW1", status));
  end

  // the packets whose last dword lies in the failing window keep theirs
  held_cmd  = '{0, 0, 0};
  held_data = '{0, 0, 0};
  foreach (tail[i]) begin
    if (tail[i].end_bit_time / WINDOW >= window) begin
      held_cmd[tail[i].vc]++;
      if (tail[i].dw.size() > cmd_dwords(tail[i].dw[0][5:0])) held_data[tail[i].vc]++;
    end
  end
  link_disable();
  link.send_packets = 1;
  link_setup(0, 0, 3, 3);
  wait_up(0);
  wait_up(1);
  core_wait(200);
  for (int v = 0; v < 3; v++) begin
    int expected_cmd;
    int expected_data;
    expected_cmd  = BUFFER_CREDITS - held_cmd[v];
    expected_data = BUFFER_CREDITS - held_data[v];
    if (link.credit_cmd[v] != expected_cmd || link.credit_data[v] != expected_data) begin
      report_error($sformatf("sublink 1 vc %0d after a failing window: far end holds %0d/%0d credits, expected %0d/%0d",
                             v, link.credit_cmd[v], link.credit_data[v], expected_cmd, expected_data));
    end
  end

  // only a core reset returns the held credits
  link_disable();
  core_reset_quiet();
endtask

// retrain one sublink at a new width code, as the far end is told
task automatic retrain_width(int sublink, int code);
  int cycles;
  if (sublink == 0) link_ctrl[6:4] = 3'(code);
  else link_ctrl[10:8] = 3'(code);
  reg_write(REG_LINK_CTRL, link_ctrl);
  far_end.link[sublink].next_width = lanes(code);
  reg_write(REG_LINK_CMD, sublink == 0 ? 32'h2 : 32'h4);
  cycles = 0;
  while (far_end.link[sublink].state == FS_ACTIVE && cycles < 2000) begin
    core_wait(1);
    cycles++;
  end
  wait_up(sublink);
endtask

// Sublink 1 at 4 and 2 lanes, reached by its own retrains, with a receive
// error on sublink 1 at each width
task automatic unganged_narrow_test();
  htl_packet failing;

  $display("[%0t] sublink 1 at 4 and 2 lanes", $time);
  link_disable();
  reg_write(REG_CRC_ERRORS, 0);
  reg_write(REG_RETRY_COUNT, 0);
  link_bringup(0, 1, 3, 1);
  random_traffic(0, 10);
  random_traffic(1, 16);
  drain();
  for (int code = 1; code >= 0; code--) begin
    if (code == 0) retrain_width(1, 0);
    far_send(1, CMD_RD_RESPONSE, 2);
    far_send(1, CMD_TGT_DONE);
    failing = make_packet(CMD_TGT_DONE, 0, 0, 1);
    failing.corrupt = 1;
    far_end.link[1].new_queue.push_back(failing);
    random_traffic(1, 10);
    random_traffic(0, 4);
    drain();
    wait_up(1);
    random_traffic(1, 10);
    drain();
  end
  check_credits_home(0);
  check_credits_home(1);
  check_counters(0, 0, 2, 2);
endtask

// Replays on sublink 1 from deep in its half of the retry buffer: each round
// sends about 95 beats and loses an early packet, so six rounds replay from
// every part of the 512 beats.
task automatic unganged_replay_test();
  $display("[%0t] sublink 1 replays through its retry half", $time);
  retrain_width(1, 3);
  far_end.link[1].forced_errors = 0;
  for (int round = 0; round < 6; round++) begin
    for (int i = 0; i < 20; i++) fab_send(1, CMD_WR_POSTED, 15);
    fab_send(0, CMD_RD_REQUEST);
    core_wait(25);
    far_end.link[1].corrupt_rx_packet = 1;
    drain();
    wait_up(1);
  end
  if (far_end.link[1].forced_errors != 6) begin
    report_error($sformatf("%0d of 6 forced errors on sublink 1", far_end.link[1].forced_errors));
  end
  check_credits_home(1);
endtask

// With fab_rx_ held, both sublinks fill their buffers. Once it is released,
// the block must serve both in turn, not empty one first.
int  turn_record;
int  turn_starts[$];

always @(posedge core_clk) begin
  if (turn_record && fab_rx_valid === 1'b1 && fab_rx_ready && fab_rx_dw_start != 4'b0) begin
    turn_starts.push_back(fab_rx_sublink);
  end
end

// The far end disconnects sublink 1 and trains again at once with the
// fewest PATTERN words, so that its NOPs reach the block while the block is
// still sending its own PATTERN words. LINK_STATUS, read back to back, must
// not show ACTIVE again until the block's MARKER is out, less the transmit
// FIFO and its stations.
task automatic far_retrain_test();
  bit [55:0] frames[$];
  bit [55:0] responses[$];
  realtime   start;
  realtime   sample;
  bit        left_active;

  $display("[%0t] far end retrains sublink 1 first", $time);
  far_end.link[1].initiator   = 1;
  far_end.link[1].train_words = 32;
  for (int f = 0; f < 8; f++) frames.push_back(ring.request(0, NODE, REG_LINK_STATUS, 0));
  marker_time[2] = 0;
  far_end.link[1].enter_discon("far end retrain");
  start = $realtime;
  ring.send_train(frames, '0, 0, responses);
  wait_up(1);
  far_end.link[1].initiator   = 0;
  far_end.link[1].train_words = 64;
  if (marker_time[2] == 0) begin
    report_error("no MARKER on byte lane 2 after the far end's retrain");
    return;
  end

  // the ADDR byte of frame f enters the node at ring edge 7f + 3 at the latest
  left_active = 0;
  foreach (responses[f]) begin
    bit [2:0] state;
    state  = responses[f][22:20];
    sample = start + (7 * f + 4) * ring_period + 4 * core_period;
    if (responses[f][55:48] != 0) report_error($sformatf("ring: LINK_STATUS read %0d status %0d", f, responses[f][55:48]));
    if (state != 3'(ST_ACTIVE)) left_active = 1;
    if (left_active && state == 3'(ST_ACTIVE) && sample < marker_time[2] - 30 * core_period) begin
      report_error($sformatf("LINK_STATUS shows sublink 1 ACTIVE by %0t, its MARKER left at %0t", sample,
                             marker_time[2]));
    end
  end
  random_traffic(1, 10);
  drain();
endtask

task automatic sublink_turn_test();
  int count[2];

  $display("[%0t] fab_rx_ turns between sublinks", $time);
  // Packets held in the output stage have left their buffer entries and
  // may have their credits back, which the occupancy check does not know.
  check_credits = 0;
  fabric.ready_pct = 0;
  for (int i = 0; i < 16; i++) begin
    far_send(0, CMD_WR_POSTED, 3);
    far_send(1, CMD_WR_POSTED, 3);
  end
  core_wait(600);
  turn_starts.delete();
  turn_record = 1;
  fabric.ready_pct = 100;
  drain();
  turn_record = 0;
  check_credits = 1;
  count = '{0, 0};
  for (int i = 0; i < 16 && i < turn_starts.size(); i++) count[turn_starts[i]]++;
  if (count[0] < 5 || count[1] < 5) begin
    report_error($sformatf("fab_rx_: the first 16 packets after a stall took %0d from sublink 0 and %0d from sublink 1",
                           count[0], count[1]));
  end
endtask

// Sublink 0 brings a five-dword response and then six-dword responses, so
// that after the first each one ends inside a beat that can start the next.
// Sublink 1 brings posted writes. Both buffers fill while the fabric holds
// fab_rx_ and then drain under the wait check, first at once and then with
// random traffic and a fabric that takes 70% of the beats.
task automatic sublink_wait_test();
  $display("[%0t] fab_rx_ wait of one sublink behind the other", $time);
  check_credits = 0;
  fabric.ready_pct = 0;
  far_send(0, CMD_RD_RESPONSE, 3);
  for (int i = 0; i < 24; i++) far_send(0, CMD_RD_RESPONSE, 4);
  for (int i = 0; i < 12; i++) far_send(1, CMD_WR_POSTED, 7);
  core_wait(800);
  sublink_wait_run   = '{0, 0};
  sublink_wait_max   = 0;
  sublink_wait_check = 1;
  fabric.ready_pct   = 100;
  drain();
  fabric.ready_pct = 70;
  random_traffic(0, 40, 0);
  random_traffic(1, 40, 0);
  drain();
  sublink_wait_check = 0;
  fabric.ready_pct   = 100;
  check_credits      = 1;
  $display("FIGURE fab_rx_sublink_wait_beats %0d", sublink_wait_max);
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

  // A core reset starts the next part from a clean block.
  core_reset_quiet();
  far_end.link[0].send_packets = 1;

  // An unknown command is counted and discards the rest until a retrain,
  // and the link stays ACTIVE meanwhile. The retrain is a reconnect, and
  // the link must then stay ACTIVE with no error sent.
  $display("[%0t] non-retry unknown command", $time);
  link_bringup(1, 0, 4);
  random_traffic(0, 20);
  drain();
  far_end.link[0].send_packets   = 0;
  far_end.link[0].inject_unknown = 1;
  core_wait(300);
  if (far_end.link[0].forced_errors != 1) report_error("the unknown command was never sent");
  expect_state(0, ST_ACTIVE);
  check_counters(1, 0);
  reg_write(REG_LINK_CMD, 32'h2);
  core_wait(100);
  wait_up(0);
  far_end.link[0].quiet_rx = 1;
  core_wait(400);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_ACTIVE)) begin
    report_error($sformatf("LINK_STATUS %h: non-retry link left ACTIVE within 400 cycles of a reconnect with no error sent",
                           status));
    link_disable();
    return;
  end
  far_end.link[0].quiet_rx     = 0;
  far_end.link[0].send_packets = 1;
  random_traffic(0, 30);
  drain();
  check_credits_home(0);
  check_counters(1, 0);
  window_cut_test();
endtask

// ============================================================================
// Non-retry mode: credits of windows that are never checked
// ============================================================================

// far end packets of one window, each ending in it and left at fab_rx_
task automatic window_packets(int count, output int window, output int held_cmd[3],
                              output int held_data[3]);
  htl_link_end link;
  htl_packet   sent[$];
  link = far_end.link[0];
  held_cmd  = '{0, 0, 0};
  held_data = '{0, 0, 0};
  for (int i = 0; i < count; i++) begin
    far_send(0, random_cmd(), $urandom_range(0, 7), $urandom_range(0, 1));
    sent.push_back(link.new_queue[$]);
  end
  window = int'(link.tx_time / WINDOW);
  while (link.new_queue.size() != 0) core_wait(1);
  link.send_packets = 0;
  while (scoreboard.rx_pending() != 0) core_wait(1);
  foreach (sent[i]) begin
    if (sent[i].end_bit_time / WINDOW != window) begin
      report_error($sformatf("window test: packet %0d ended at bit-time %0d, outside window %0d", i,
                             sent[i].end_bit_time, window));
    end
    held_cmd[sent[i].vc]++;
    if (sent[i].dw.size() > cmd_dwords(sent[i].dw[0][5:0])) held_data[sent[i].vc]++;
  end
  if (link.tx_time >= longint'(window + 1) * WINDOW + SLOT_OFFSET) begin
    report_error($sformatf("window test: window %0d was checked before the test could cut it", window));
  end
endtask

// the far end's credits against what the block must hold back
task automatic check_credits_held(string step, int held_cmd[3], int held_data[3]);
  htl_link_end link;
  link = far_end.link[0];
  for (int v = 0; v < 3; v++) begin
    if (link.credit_cmd[v] != BUFFER_CREDITS - held_cmd[v]
        || link.credit_data[v] != BUFFER_CREDITS - held_data[v]) begin
      report_error($sformatf("%s: vc %0d, far end holds %0d command and %0d data credits, expected %0d and %0d",
                             step, v, link.credit_cmd[v], link.credit_data[v], BUFFER_CREDITS - held_cmd[v],
                             BUFFER_CREDITS - held_data[v]));
    end
  end
endtask

// A retrain ends the windows of the payload before it, so the credits of a
// window that it cut short come back with the reloaded credits, before any
// window of the new payload is checked. Window number 3 is cut, because the
// number restarts at 0 and window 3 of the new payload passes last. A window
// that failed keeps its packets' credits after FATAL is left through OFF.
task automatic window_cut_test();
  htl_link_end link;
  int          window;
  int          held_cmd[3];
  int          held_data[3];
  int          none[3];
  link = far_end.link[0];
  none = '{0, 0, 0};

  $display("[%0t] non-retry window cut short by a retrain", $time);
  while ((link.tx_time / WINDOW) % 4 != 3 || link.tx_time % WINDOW < SLOT_OFFSET + 8
         || link.tx_time % WINDOW > 160) core_wait(1);
  window_packets(4, window, held_cmd, held_data);
  link.initiator = 1;
  link.enter_discon("window cut test");
  wait_up(0);
  link.initiator    = 0;
  link.send_packets = 1;
  core_wait(100);
  if (link.tx_time >= 3 * WINDOW + SLOT_OFFSET) begin
    report_error($sformatf("window cut test: checked at bit-time %0d, after window 2 of the new payload", link.tx_time));
  end
  check_credits_held("window 3 cut short by a retrain", none, none);

  $display("[%0t] non-retry failing window, FATAL, OFF and a new training", $time);
  while ((link.tx_time / WINDOW) % 4 != 1 || link.tx_time % WINDOW < SLOT_OFFSET + 8
         || link.tx_time % WINDOW > 160) core_wait(1);
  window_packets(3, window, held_cmd, held_data);
  link.corrupt_window = 1;
  while (link.corrupt_window) core_wait(1);
  link.quiet_rx = 1;
  core_wait(100);
  expect_state(0, ST_FATAL);
  link_disable();
  expect_state(0, ST_OFF);
  link.send_packets = 1;
  link_setup(1, 0, 4, 3);
  wait_up(0);
  random_traffic(0, 20);
  drain();
  core_wait(800);
  check_credits_held("failing window after OFF", held_cmd, held_data);
  link_disable();
  core_reset_quiet();
endtask

// core reset with the link down and nothing in flight
task automatic core_reset_quiet();
  core_rst_n = 0;
  scoreboard.flush();
  far_end.link[0].cold_reset();
  far_end.link[1].cold_reset();
  core_wait(8);
  core_rst_n = 1;
  wait (fab_tx_ready === 1'b1);
  link_ctrl = 0;
endtask

// ============================================================================
// Training, a frequency change, and a relock that never comes
// ============================================================================

task automatic run_freq();
  bit [31:0] status;
  realtime   rated_lane_period;
  int        failures;

  rated_lane_period = lane_period;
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

  // A frequency change is taken in TRAIN as well. The far end stays silent
  // after a retrain, so the link waits in TRAIN, and it answers the training
  // that follows the relock.
  $display("[%0t] frequency change in TRAIN", $time);
  far_end.link[0].hold_quiet = 1;
  far_end.link[0].quiet_rx   = 1;
  reg_write(REG_LINK_CMD, 32'h2);
  core_wait(300);
  expect_state(0, ST_TRAIN);
  expected_freq = 4'd7;
  link_ctrl = ctrl_value(1, 1, 1, 3, 0, 7);
  reg_write(REG_LINK_CTRL, link_ctrl);
  reg_write(REG_LINK_CMD, 32'h1);
  wait (sb_freq_req === 1'b1);

  // The PHY relocks at half the rated lane rate. Against the fast core the
  // transmit FIFOs then stay at their full depth of 8 entries.
  lane_period = 2 * rated_lane_period;
  far_end.link[0].go_quiet();
  far_end.link[0].hold_quiet = 0;
  wait_up(0, 8000);
  far_end.link[0].quiet_rx = 0;
  random_traffic(0, 20);
  drain();
  if (freq_changes != 2) report_error($sformatf("%0d frequency requests, expected 2", freq_changes));

  // no acknowledge: TIMEOUT within 4096 cycles of the request
  $display("[%0t] frequency change without relock", $time);
  freq_ack_enable = 0;
  expected_freq = 4'd2;
  link_ctrl = ctrl_value(1, 1, 1, 3, 0, 2);
  reg_write(REG_LINK_CTRL, link_ctrl);
  far_end.link[0].quiet_rx = 1;
  failures = far_end.link[0].crc_failures;
  reg_write(REG_LINK_CMD, 32'h1);
  wait (sb_freq_req === 1'b1);

  // At half rate the transmit FIFOs are full when the link goes quiet, so the
  // last DISCON NOPs still wait in them while zeros are written behind them.
  // They must all reach the far end intact.
  if (far_end.link[0].crc_failures != failures) begin
    report_error($sformatf("far end saw %0d CRC failures in the disconnect before a frequency change",
                           far_end.link[0].crc_failures - failures));
  end
  core_wait(4096 + 300);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_TIMEOUT)) report_error($sformatf("LINK_STATUS %h, expected TIMEOUT", status));
  if (sb_freq_req !== 1'b0) report_error("phy_sb_freq_req still high in TIMEOUT");

  // TIMEOUT is left by clearing ENABLE, then a first training at the rated
  // rate
  link_disable();
  lane_period = rated_lane_period;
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

  // again at 32 lanes, so that receive byte lanes 2 and 3 are reset mid-link
  link_disable();
  link_bringup(1, 1, 4);
  random_traffic(0, 30);
  core_wait(150);
  phy_reset_test();
  drain();

  random_traffic(0, 30);
  core_wait(150);
  core_reset_test();
  random_traffic(0, 20);
  drain();
  check_credits_home(0);

  lock_loss_test();
endtask

// A link that loses lock goes to OFF from ACTIVE, TRAIN and DISCONNECT, and
// trains again once the lock is back. At 2 lanes DISCONNECT lasts long enough
// for the far end to see it begin.
task automatic lock_loss_test();
  bit [31:0] status;
  bit        written;
  int        cycles;

  link_disable();
  link_bringup(1, 1, 0);

  $display("[%0t] lock lost in ACTIVE", $time);
  random_traffic(0, 10);
  core_wait(100);
  far_end.link[0].quiet_rx = 1;
  rx_lock_lost = 4'b0001;
  core_wait(40);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_OFF) || status[12:9] != 4'b0000 || !status[8]) begin
    report_error($sformatf("LINK_STATUS %h with receive lock lost, expected OFF and RX_LOCK 0", status));
  end
  rx_lock_lost = 4'b0000;
  wait_up(0, 8000);
  far_end.link[0].quiet_rx = 0;
  drain();

  $display("[%0t] lock lost in TRAIN", $time);
  far_end.link[0].hold_quiet = 1;
  far_end.link[0].quiet_rx   = 1;
  reg_write(REG_LINK_CMD, 32'h2);
  core_wait(300);
  expect_state(0, ST_TRAIN);
  tx_lock_lost = 1;
  core_wait(40);
  reg_read(REG_LINK_STATUS, status);
  if (status[2:0] != 3'(ST_OFF) || status[8] || status[12:9] != 4'b0001) begin
    report_error($sformatf("LINK_STATUS %h with transmit lock lost, expected OFF and TX_LOCK 0", status));
  end
  far_end.link[0].go_quiet();
  far_end.link[0].hold_quiet = 0;
  tx_lock_lost = 0;
  wait_up(0, 8000);
  far_end.link[0].quiet_rx = 0;

  $display("[%0t] lock lost in DISCONNECT", $time);
  random_traffic(0, 10);
  drain();
  far_end.link[0].quiet_rx = 1;
  written = 0;
  fork
    begin
      reg_write(REG_LINK_CMD, 32'h2);
      written = 1;
    end
  join_none
  cycles = 0;
  while (far_end.link[0].state != FS_DISCON && cycles < 400) begin
    core_wait(1);
    cycles++;
  end
  if (far_end.link[0].state != FS_DISCON) report_error("far end saw no DISCON NOP after a retrain");
  rx_lock_lost = 4'b0001;
  wait (written);
  core_wait(20);
  expect_state(0, ST_OFF);
  rx_lock_lost = 4'b0000;
  wait_up(0, 8000);
  far_end.link[0].quiet_rx = 0;
  random_traffic(0, 10);
  drain();
  check_credits_home(0);
  check_counters(-1, 0);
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

  // Posted writes of 6 dwords reach the block in a full beat and two
  // one-dword beats. None may start on the link before its last dword.
  for (int i = 0; i < 8; i++) begin
    fab_send(0, CMD_WR_POSTED, 3);
    fabric.beat_plan.push_back(4);
    fabric.beat_plan.push_back(1);
    fabric.beat_plan.push_back(1);
  end
  drain();

  // posted credits back but trickling, with mixed PassPW on every VC
  fabric.ready_pct  = 60;
  fabric.sparse_pct = 40;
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

  // A response commits in the beat in which the next packet fails: its last
  // data dword completes an entry, so the rollback keeps that entry. No
  // response has carried data yet, so the response data starts at entry 0.
  first  = make_packet(CMD_RD_RESPONSE, 3, 0, 0);
  second = make_packet(CMD_TGT_DONE, 0, 0, 0);
  first.align_beat = 1;
  second.corrupt   = 1;
  far_end.link[0].new_queue.push_back(first);
  far_end.link[0].new_queue.push_back(second);
  for (int i = 0; i < 10; i++) far_send(0, CMD_TGT_DONE);
  drain();
  wait_up(0);

  // Long packets fail after their data has filled entries. They are 18
  // dwords with the CRC, so the stream stays at an even dword for the
  // beat-aligned packets below.
  first = make_packet(CMD_WR_NONPOSTED, 14, 0, 0);
  first.corrupt = 1;
  far_end.link[0].new_queue.push_back(first);
  for (int i = 0; i < 5; i++) far_send(0, CMD_TGT_DONE);
  drain();
  wait_up(0);
  first = make_packet(CMD_WR_POSTED, 14, 0, 0);
  first.corrupt = 1;
  far_end.link[0].new_queue.push_back(first);
  for (int i = 0; i < 5; i++) far_send(0, CMD_TGT_DONE);
  drain();
  wait_up(0);

  // Packet n fails and n + 1 passes in the same beat: both are replayed
  // once. In the later rounds fab_rx_ is held until the replay is over, so
  // that the responses before the failing one are still in the buffer when
  // the replay writes their command rows again, and 11 or 12 responses go
  // first, so that the failing one meets both parities of those rows.
  for (int round = 0; round < 3; round++) begin
    int cycles;
    if (round > 0) begin
      check_credits = 0;
      fabric.ready_pct = 0;
      for (int i = 0; i < 10 + round; i++) far_send(0, CMD_TGT_DONE);
    end
    first  = make_packet(CMD_TGT_DONE, 0, 0, 0);
    second = make_packet(CMD_TGT_DONE, 0, 0, 0);
    first.align_beat = 1;
    first.corrupt    = 1;
    far_end.link[0].new_queue.push_back(first);
    far_end.link[0].new_queue.push_back(second);
    for (int i = 0; i < 20; i++) far_send(0, CMD_TGT_DONE);
    cycles = 0;
    while (far_end.link[0].state == FS_ACTIVE && cycles < 2000) begin
      core_wait(1);
      cycles++;
    end
    wait_up(0);
    core_wait(200);
    fabric.ready_pct = 100;
    drain();
    check_credits = 1;
  end

  // and with the good packets in the beats after the failing one
  first = make_packet(CMD_RD_REQUEST, 0, 0, 0);
  first.corrupt = 1;
  far_end.link[0].new_queue.push_back(first);
  for (int i = 0; i < 20; i++) far_send(0, CMD_TGT_DONE);
  drain();
  check_counters(7, 7);

  // an unknown command with a good CRC is a receive error too
  far_end.link[0].inject_unknown = 1;
  for (int i = 0; i < 20; i++) far_send(0, CMD_TGT_DONE);
  drain();
  wait_up(0);
  check_counters(-1, 8);

  // four one-dword packets a beat in non-retry mode, then one- and two-dword
  // commands mixed, which can complete three command rows in one beat
  link_disable();
  link_bringup(1, 0, 4);
  for (int i = 0; i < 400; i++) far_send(0, CMD_TGT_DONE);
  drain();
  for (int i = 0; i < 400; i++) begin
    case ($urandom_range(0, 3))
      0:       far_send(0, CMD_RD_REQUEST);
      1:       far_send(0, CMD_WR_POSTED, 0);
      default: far_send(0, CMD_TGT_DONE);
    endcase
  end
  drain();
  check_credits_home(0);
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

// Frames back to back are all answered, after a broken write that has no
// effect. The expected responses follow the register model below.
task automatic ring_train_test();
  bit [55:0] frames[$];
  bit [55:0] responses[$];
  bit [55:0] broken;
  bit [31:0] scratch;

  broken = ring.request(1, NODE, REG_SCRATCH, 32'hBAD0_0BAD);
  frames.push_back(ring.request(0, NODE, REG_SCRATCH, 0));
  frames.push_back(ring.request(1, NODE, REG_SCRATCH, 32'h0123_4567));
  frames.push_back(ring.request(0, NODE, REG_SCRATCH, 0));
  frames.push_back(ring.request(0, NODE, REG_ID, 0));
  frames.push_back(ring.request(1, NODE + 1, REG_SCRATCH, 32'hFFFF_0000));
  frames.push_back(ring.request(1, NODE, REG_SCRATCH, 32'h89AB_CDEF));
  frames.push_back(ring.request(1, NODE, 8'h2C, 32'h5555_AAAA));
  frames.push_back(ring.request(0, NODE, REG_SCRATCH, 0));
  frames.push_back(ring.request(0, NODE, 8'h1A, 0));
  frames.push_back(ring.request(0, NODE, REG_LINK_CMD, 0));
  ring.send_train(frames, broken, 4, responses);
  if (responses.size() != frames.size()) return;

  scratch = 0;
  foreach (frames[f]) begin
    bit [55:0] expected;
    bit        write;
    bit        ours;
    bit        known;
    bit [7:0]  address;
    write    = frames[f][7:6] == 2'b10;
    ours     = frames[f][3:0] == NODE;
    address  = frames[f][15:8];
    known    = address inside {REG_ID, REG_LINK_CTRL, REG_LINK_CMD, REG_LINK_STATUS, REG_CRC_ERRORS,
                               REG_RETRY_COUNT, REG_SCRATCH};
    expected = frames[f];
    if (ours) begin
      expected[7:6]   = 2'b11;
      expected[55:48] = known ? 8'd0 : 8'd1;
      if (!write) begin
        case (address)
          REG_ID:      expected[47:16] = ID_VALUE;
          REG_SCRATCH: expected[47:16] = scratch;
          default:     expected[47:16] = 0;
        endcase
      end else if (address == REG_SCRATCH) begin
        scratch = frames[f][47:16];
      end
    end
    if (responses[f] != expected) begin
      report_error($sformatf("ring: frame %0d of a train %h came back as %h, expected %h", f, frames[f],
                             responses[f], expected));
    end
  end
  ring.expect_read(REG_SCRATCH, 32'hFFFF_FFFF, scratch);
endtask

// Reads against a slowed core_clk, so that answers return at every point of
// the response. A read whose answer comes back after its first DATA byte has
// left must show STATUS 1 and data 0, even if the answer beats the STATUS byte.
task automatic ring_late_test();
  bit [31:0] data;
  bit [7:0]  status;
  realtime   rated;
  int        answered;
  int        late;

  $display("[%0t] ring reads against a slow core clock", $time);
  ring.expect_write(REG_SCRATCH, 32'h5AC3_96E1);
  rated    = core_period;
  answered = 0;
  late     = 0;
  // two reads at each period, one in each response slot of the node
  for (int step = 0; step < 17; step++) begin
    core_period = 4ns + step * 500ps;
    repeat (2) @(posedge core_clk);
    for (int slot = 0; slot < 2; slot++) begin
      ring.read(REG_SCRATCH, data, status);
      if (status == 0 && data == 32'h5AC3_96E1) begin
        answered++;
      end else if (status == 1 && data == 0) begin
        late++;
      end else begin
        report_error($sformatf("ring: read at a core_clk period of %0t gave %h status %0d", core_period,
                               data, status));
      end
      repeat (30) @(posedge ring_clk);
    end
  end
  core_period = rated;
  repeat (2) @(posedge core_clk);
  $display("slow core: %0d reads answered in time, %0d late", answered, late);
  if (answered == 0 || late == 0) report_error("the core_clk sweep gave no late read or no timely one");
  ring.expect_write(REG_SCRATCH, 32'h0);
endtask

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
  ring_late_test();
  ring_train_test();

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
  // Each round waits for its corrupted NOP, so that the credits are checked
  // after the reconnect that follows it and not while it is still due.
  for (int round = 0; round < 4; round++) begin
    int cycles;
    far_end.link[0].corrupt_credit_nop = 1;
    random_traffic(0, 15);
    drain();
    cycles = 0;
    while (far_end.link[0].forced_errors <= round && cycles < 4000) begin
      core_wait(1);
      cycles++;
    end
    if (far_end.link[0].forced_errors <= round) report_error($sformatf("round %0d: no credit NOP was corrupted", round));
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

  // byte lane 1 three words behind byte lane 0, so that it runs empty first
  link_disable();
  reg_write(REG_CRC_ERRORS, 0);
  far_end.tx_skew = '{0, 3, 1, 2};
  far_end.refill();
  link_bringup(1, 1, 3);
  random_traffic(0, 30);
  drain();
  check_counters(0, -1);

  // every bit lane of byte lane 0 aligned at every bit delay
  $display("[%0t] bit delays swept on byte lane 0", $time);
  for (int shift = 0; shift < 8; shift++) begin
    link_disable();
    for (int i = 0; i < 8; i++) far_end.tx_delay[i] = (i + shift) % 8;
    link_bringup(1, 1, 2);
    random_traffic(0, 3);
    drain();
  end
  check_counters(0, -1);
  check_credits_home(0);
endtask
