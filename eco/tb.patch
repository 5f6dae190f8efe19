diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -71,11 +71,10 @@
 # Runs that fail on the present RTL and stand as listed misses in the README,
 # each as test@seeds:plusargs. Every run is reported, and an entry fails the
 # target only if it passes at all its seeds, so that the list is brought up
-# to date when the RTL changes. Both entries are the round robin at fab_rx_
-# passing over a VC whose read-ahead ran dry, in the default workload and
-# with packets of one to four data dwords.
-BENCH_MISSES := workload@22,28,39,77 \
-                workload@1-10:+vc_turn_packets=600:+vc_turn_longest=3
+# to date when the RTL changes. The patched RTL has no listed miss: the
+# round-robin entries of release 1.0 and its non-retry credit runs pass here,
+# and run with the seeds of their own targets.
+BENCH_MISSES ?=
 
 bench-misses: $(BENCH_DIR)/vl/obj/V$(BENCH_TOP)
 	@mkdir -p $(BENCH_DIR)/misses
diff -ruN a/tb/htl_tb.sv b/tb/htl_tb.sv
--- a/tb/htl_tb.sv
+++ b/tb/htl_tb.sv
@@ -727,6 +727,11 @@
       "widths":   fork run_widths(); join
       "unganged": fork run_unganged(); join
       "nonretry": fork run_nonretry(); join
+      "nonretry_fatal2": fork run_nonretry_fatal2(); join
+      "nonretry_held":   fork run_nonretry_held(); join
+      "nonretry_open_held": fork run_nonretry_open_held(); join
+      "nonretry_early_fail": fork run_nonretry_early_fail(); join
+      "nonretry_slots": fork run_nonretry_slots(); join
       "freq":     fork run_freq(); join
       "resets":   fork run_resets(); join
       "credits":  fork run_credits(); join
diff -ruN a/tb/htl_tb_runs.svh b/tb/htl_tb_runs.svh
--- a/tb/htl_tb_runs.svh
+++ b/tb/htl_tb_runs.svh
@@ -666,6 +666,25 @@
   check_credits_home(0);
   check_counters(1, 0);
   window_cut_test();
+
+  // The held-credit cases of design review rows E5 and F1, each from a
+  // clean block, so that the runs that sign-off draws its mutants against
+  // reach the per-slot flags.
+  link_disable();
+  core_reset_quiet();
+  run_nonretry_fatal2();
+  link_disable();
+  core_reset_quiet();
+  run_nonretry_held();
+  link_disable();
+  core_reset_quiet();
+  run_nonretry_open_held();
+  link_disable();
+  core_reset_quiet();
+  run_nonretry_early_fail();
+  link_disable();
+  core_reset_quiet();
+  run_nonretry_slots();
 endtask
 
 // ============================================================================
@@ -779,6 +798,534 @@
 endtask
 
 // ============================================================================
+// Non-retry mode: packets held in the buffer across failing windows
+// ============================================================================
+
+// A packet covered by a failing window keeps its credits until a core reset,
+// and every other packet returns them when it leaves, once its windows have
+// passed or a training has ended them (specification, section 4.9). The runs
+// below keep packets in the block's buffer by withholding fabric credits, so
+// that they are still there at a later FATAL.
+
+int none_held[3] = '{0, 0, 0};
+
+// a wait on the far end or the fabric fails after this many core cycles,
+// more than eight windows
+localparam int HELD_WAIT_LIMIT = 1200;
+
+function automatic bit held_wait_over(string what, inout int cycles);
+  cycles++;
+  if (cycles <= HELD_WAIT_LIMIT) return 0;
+  report_error($sformatf("%s: not done after %0d cycles", what, HELD_WAIT_LIMIT));
+  return 1;
+endfunction
+
+// the block gets no fabric credit, so far-end packets stay in its buffer
+task automatic hold_fab_rx();
+  for (int v = 0; v < 3; v++) fabric.withhold[v] = 1;
+  core_reset_quiet();
+endtask
+
+// the fabric returns its credits and every held packet leaves
+task automatic release_fab_rx();
+  for (int v = 0; v < 3; v++) fabric.withhold[v] = 0;
+  drain();
+  core_wait(300);
+endtask
+
+// credits of a group of packets, added to a count per VC
+function automatic void add_credits(htl_packet group[$], inout int held_cmd[3], inout int held_data[3]);
+  foreach (group[i]) begin
+    held_cmd[group[i].vc]++;
+    if (group[i].dw.size() > cmd_dwords(group[i].dw[0][5:0])) held_data[group[i].vc]++;
+  end
+endfunction
+
+// Sends a group of packets that all end in one window whose number modulo 4
+// is given, starting between bit-times earliest and earliest + 88 of it, so
+// that the block commits them long before the window is checked. Returns
+// the window.
+task automatic send_in_window(string name, htl_packet group[$], int number, int earliest, output int window);
+  htl_link_end link;
+  int          cycles;
+  link = far_end.link[0];
+  while ((link.tx_time / WINDOW) % 4 != number || link.tx_time % WINDOW < earliest
+         || link.tx_time % WINDOW > earliest + 88) begin
+    if (held_wait_over({name, ": window start"}, cycles)) return;
+    core_wait(1);
+  end
+  window = int'(link.tx_time / WINDOW);
+  foreach (group[i]) link.new_queue.push_back(group[i]);
+  cycles = 0;
+  foreach (group[i]) begin
+    while (group[i].sent_time == 0) begin
+      if (held_wait_over({name, ": packets sent"}, cycles)) return;
+      core_wait(1);
+    end
+    if (group[i].end_bit_time / WINDOW != window) begin
+      report_error($sformatf("%s: packet %0d ended at bit-time %0d, outside window %0d", name, group[i].id,
+                             group[i].end_bit_time, window));
+    end
+  end
+  $display("[%0t] %s: %0d packets in window %0d", $time, name, group.size(), window);
+endtask
+
+// Corrupts the CRC of the far end's present window, which the block checks
+// in the next window's slot. The link must go FATAL and count the failure.
+task automatic fail_window(string name, int window, int errors);
+  htl_link_end link;
+  bit [31:0]   status;
+  int          cycles;
+  link = far_end.link[0];
+  if (link.tx_time / WINDOW != window || link.tx_time % WINDOW < SLOT_OFFSET + 8) begin
+    report_error($sformatf("%s: window %0d cannot be failed at bit-time %0d", name, window, link.tx_time));
+  end
+  link.corrupt_window = 1;
+  while (link.corrupt_window) begin
+    if (held_wait_over({name, ": window corrupted"}, cycles)) return;
+    core_wait(1);
+  end
+  link.quiet_rx = 1;
+  core_wait(100);
+  reg_read(REG_LINK_STATUS, status);
+  if (status[2:0] != 3'(ST_FATAL) || !status[16]) begin
+    report_error($sformatf("%s: LINK_STATUS %h after window %0d failed, expected FATAL and FATAL_WINDOW0",
+                           name, status, window));
+  end
+  check_counters(errors, 0);
+endtask
+
+// FATAL is left through OFF, and the link trains again
+task automatic fatal_reconnect();
+  link_disable();
+  expect_state(0, ST_OFF);
+  link_setup(1, 0, 4, 3);
+  wait_up(0);
+  expect_state(0, ST_ACTIVE);
+  core_wait(200);
+endtask
+
+// New traffic still flows, and a core reset frees every held credit.
+task automatic held_end(int held_cmd[3], int held_data[3]);
+  random_traffic(0, 10);
+  drain();
+  core_wait(300);
+  check_credits_held("traffic after the held packets left", held_cmd, held_data);
+  link_disable();
+  core_reset_quiet();
+  link_bringup(1, 0, 4);
+  core_wait(200);
+  check_credits_held("after a core reset", none_held, none_held);
+  random_traffic(0, 10);
+  drain();
+  check_credits_home(0);
+endtask
+
+// Two FATALs while the packets of the first are still held. The window
+// numbers of the two failing windows differ, and packets of an earlier
+// payload wait with the second failing window's number. Those of both
+// failing windows keep their credits, and the others return theirs.
+task automatic run_nonretry_fatal2();
+  htl_link_end link;
+  htl_packet   first[$];
+  htl_packet   earlier[$];
+  htl_packet   second[$];
+  int          first_number;
+  int          second_number;
+  int          trainings;
+  int          window;
+  int          count;
+  int          cycles;
+  int          held_cmd[3];
+  int          held_data[3];
+  link = far_end.link[0];
+  held_cmd  = '{0, 0, 0};
+  held_data = '{0, 0, 0};
+
+  hold_fab_rx();
+  link_bringup(1, 0, 4);
+  first_number  = $urandom_range(0, 3);
+  second_number = (first_number + $urandom_range(1, 3)) % 4;
+
+  // first failing window: posted writes only
+  count = $urandom_range(1, 3);
+  for (int i = 0; i < count; i++) first.push_back(make_packet(CMD_WR_POSTED, $urandom_range(0, 15), $urandom_range(0, 1), 0));
+  send_in_window("first failing window", first, first_number, SLOT_OFFSET + 8, window);
+  fail_window("first failing window", window, 1);
+  fatal_reconnect();
+  add_credits(first, held_cmd, held_data);
+  check_credits_held("first FATAL, packets held", held_cmd, held_data);
+
+  // nonposted and response packets of the next payload, with the second
+  // failing window's number, then a retrain, after their window has passed
+  // or before it is checked
+  count = $urandom_range(1, 3);
+  for (int i = 0; i < count; i++) begin
+    bit [5:0] cmd;
+    case ($urandom_range(0, 3))
+      0:       cmd = CMD_WR_NONPOSTED;
+      1:       cmd = CMD_RD_REQUEST;
+      2:       cmd = CMD_RD_RESPONSE;
+      default: cmd = CMD_TGT_DONE;
+    endcase
+    earlier.push_back(make_packet(cmd, $urandom_range(0, 15), $urandom_range(0, 1), 0));
+  end
+  send_in_window("earlier payload", earlier, second_number, SLOT_OFFSET + 8, window);
+  if ($urandom_range(0, 1)) begin
+    while (link.tx_time < longint'(window + 1) * WINDOW + 256) begin
+      if (held_wait_over("earlier payload: window checked", cycles)) return;
+      core_wait(1);
+    end
+  end
+  trainings = link.trainings;
+  reg_write(REG_LINK_CMD, 32'h2);
+  cycles = 0;
+  while (link.trainings == trainings) begin
+    if (held_wait_over("earlier payload: retrain", cycles)) return;
+    core_wait(1);
+  end
+  wait_up(0);
+  core_wait(200);
+  add_credits(earlier, held_cmd, held_data);
+  check_credits_held("retrain, packets held", held_cmd, held_data);
+
+  // second failing window: any commands
+  count = $urandom_range(1, 4);
+  for (int i = 0; i < count; i++) second.push_back(make_packet(random_cmd(), $urandom_range(0, 15), $urandom_range(0, 1), 0));
+  send_in_window("second failing window", second, second_number, SLOT_OFFSET + 8, window);
+  fail_window("second failing window", window, 2);
+  fatal_reconnect();
+  add_credits(second, held_cmd, held_data);
+  check_credits_held("second FATAL, packets held", held_cmd, held_data);
+
+  // every packet leaves, and only the earlier payload's credits come back
+  release_fab_rx();
+  held_cmd  = '{0, 0, 0};
+  held_data = '{0, 0, 0};
+  add_credits(first, held_cmd, held_data);
+  add_credits(second, held_cmd, held_data);
+  check_credits_held("second FATAL, packets left", held_cmd, held_data);
+  held_end(held_cmd, held_data);
+endtask
+
+// Packets of one window stay in the buffer for more than four windows after
+// it passed. Some leave in the fifth window, the next one with the same
+// number, and the others stay until that window has failed. Both must return
+// their credits, and only the failing window's own packets keep theirs.
+task automatic run_nonretry_held();
+  htl_link_end link;
+  htl_packet   passed[$];
+  htl_packet   failing[$];
+  int          number;
+  int          window;
+  int          count;
+  int          early_vc;
+  int          early_count;
+  int          delivered;
+  int          cycles;
+  int          held_cmd[3];
+  int          held_data[3];
+  link = far_end.link[0];
+
+  hold_fab_rx();
+  link_bringup(1, 0, 4);
+  number = $urandom_range(0, 3);
+
+  // One VC of nonposted or response packets with PASSPW 1 leaves early, and
+  // posted writes stay.
+  early_vc    = $urandom_range(1, 2);
+  early_count = $urandom_range(1, 2);
+  for (int i = 0; i < early_count; i++) begin
+    bit [5:0] cmd;
+    if (early_vc == 1) cmd = $urandom_range(0, 1) ? CMD_WR_NONPOSTED : CMD_RD_REQUEST;
+    else               cmd = $urandom_range(0, 1) ? CMD_RD_RESPONSE : CMD_TGT_DONE;
+    passed.push_back(make_packet(cmd, $urandom_range(0, 15), 1, 0));
+  end
+  count = $urandom_range(1, 3);
+  for (int i = 0; i < count; i++) passed.push_back(make_packet(CMD_WR_POSTED, $urandom_range(0, 15), $urandom_range(0, 1), 0));
+  send_in_window("passing window", passed, number, SLOT_OFFSET + 8, window);
+
+  // Four windows later the block has long passed it and holds the next
+  // window with the same number. The early VC's packets leave in it, well
+  // before its check.
+  while (link.tx_time < longint'(window + 4) * WINDOW + 256) begin
+    if (held_wait_over("held test: fifth window", cycles)) return;
+    core_wait(1);
+  end
+  delivered = scoreboard.rx_delivered_vc[early_vc];
+  fabric.withhold[early_vc] = 0;
+  count = $urandom_range(1, 3);
+  for (int i = 0; i < count; i++) failing.push_back(make_packet(random_cmd(), $urandom_range(0, 15), $urandom_range(0, 1), 0));
+  send_in_window("failing window", failing, number, 264, window);
+  cycles = 0;
+  while (scoreboard.rx_delivered_vc[early_vc] < delivered + early_count) begin
+    if (held_wait_over("held test: early packets", cycles)) return;
+    core_wait(1);
+  end
+  if (link.tx_time >= longint'(window + 1) * WINDOW + SLOT_OFFSET) begin
+    report_error($sformatf("held test: vc %0d packets left at bit-time %0d, after window %0d was checked",
+                           early_vc, link.tx_time, window));
+  end
+  fail_window("failing window", window, 1);
+  fatal_reconnect();
+
+  // the early packets have returned their credits, and the posted writes
+  // and the failing window's packets are still in the buffer
+  held_cmd  = '{0, 0, 0};
+  held_data = '{0, 0, 0};
+  add_credits(passed, held_cmd, held_data);
+  add_credits(failing, held_cmd, held_data);
+  held_cmd[early_vc] -= early_count;
+  for (int i = 0; i < early_count; i++) begin
+    if (passed[i].dw.size() > cmd_dwords(passed[i].dw[0][5:0])) held_data[early_vc]--;
+  end
+  check_credits_held("window failed four windows after one that passed, packets held", held_cmd, held_data);
+
+  release_fab_rx();
+  held_cmd  = '{0, 0, 0};
+  held_data = '{0, 0, 0};
+  add_credits(failing, held_cmd, held_data);
+  check_credits_held("window failed four windows after one that passed, packets left", held_cmd, held_data);
+  held_end(held_cmd, held_data);
+endtask
+
+// Packets of a failing window that end before the previous window's check
+// comes: the previous window passes while they wait in the buffer, and they
+// must still keep their credits when their own window fails.
+task automatic run_nonretry_early_fail();
+  htl_link_end link;
+  htl_packet   group[$];
+  int          number;
+  int          window;
+  int          cycles;
+  int          held_cmd[3];
+  int          held_data[3];
+  link = far_end.link[0];
+  held_cmd  = '{0, 0, 0};
+  held_data = '{0, 0, 0};
+
+  hold_fab_rx();
+  link_bringup(1, 0, 4);
+  number = $urandom_range(0, 3);
+  for (int i = 0; i < $urandom_range(1, 2); i++) group.push_back(make_packet(CMD_WR_POSTED, 0, 0, 0));
+  while ((link.tx_time / WINDOW) % 4 != number || link.tx_time % WINDOW > 4) begin
+    if (held_wait_over("early packets: window start", cycles)) return;
+    core_wait(1);
+  end
+  window = int'(link.tx_time / WINDOW);
+  foreach (group[i]) link.new_queue.push_back(group[i]);
+  cycles = 0;
+  foreach (group[i]) begin
+    while (group[i].sent_time == 0) begin
+      if (held_wait_over("early packets: sent", cycles)) return;
+      core_wait(1);
+    end
+    if (group[i].end_bit_time / WINDOW != window || group[i].end_bit_time % WINDOW >= SLOT_OFFSET) begin
+      report_error($sformatf("early packets: packet %0d ended at bit-time %0d, not before the check of window %0d",
+                             group[i].id, group[i].end_bit_time, window - 1));
+    end
+  end
+  // the previous window's check comes in this window's slot
+  cycles = 0;
+  while (link.tx_time % WINDOW < SLOT_OFFSET + 8) begin
+    if (held_wait_over("early packets: previous check", cycles)) return;
+    core_wait(1);
+  end
+  fail_window("window of the early packets", window, 1);
+  fatal_reconnect();
+  add_credits(group, held_cmd, held_data);
+  check_credits_held("early packets of a failing window, in the buffer", held_cmd, held_data);
+  release_fab_rx();
+  drain();
+  core_wait(300);
+  check_credits_held("early packets of a failing window, left", held_cmd, held_data);
+  held_end(held_cmd, held_data);
+endtask
+
+// Every slot of both buffers holds a packet of a failing window at the
+// moment the window before it passes, and must keep its credits. The link
+// runs unganged at 16 lanes, and each sublink fills the 32 command slots of
+// every VC of its own buffer in rounds. In a round, a group of packets ends
+// before the previous window's check, that window passes, the group's window
+// fails, and both sublinks go FATAL and train again. The fabric gives
+// neither sublink a credit, so each group stays behind the earlier ones and
+// the next group takes the next slots. When the buffers are full, every packet must hold
+// its credits, in the buffer and after it has left.
+localparam int SLOT_GROUP = 4;
+
+// one sublink's group of a round: posted writes of one data dword, read
+// requests and target-done responses, SLOT_GROUP of each VC or fewer to
+// fill the last slots
+task automatic slots_group(int sublink, int round, int filled[3], ref htl_packet group[$]);
+  htl_link_end link;
+  int          cycles;
+  int          window;
+  string       name;
+  link = far_end.link[sublink];
+  name = $sformatf("slots round %0d sublink %0d", round, sublink);
+  for (int i = 0; i < SLOT_GROUP; i++) begin
+    if (filled[0] + i < BUFFER_CREDITS) group.push_back(make_packet(CMD_WR_POSTED, 0, 0, sublink));
+    if (filled[1] + i < BUFFER_CREDITS) group.push_back(make_packet(CMD_RD_REQUEST, 0, 0, sublink));
+    if (filled[2] + i < BUFFER_CREDITS) group.push_back(make_packet(CMD_TGT_DONE, 0, 0, sublink));
+  end
+  while (link.tx_time < WINDOW || link.tx_time % WINDOW > 4) begin
+    if (held_wait_over({name, ": window start"}, cycles)) return;
+    core_wait(1);
+  end
+  window = int'(link.tx_time / WINDOW);
+  foreach (group[i]) link.new_queue.push_back(group[i]);
+  cycles = 0;
+  foreach (group[i]) begin
+    while (group[i].sent_time == 0) begin
+      if (held_wait_over({name, ": sent"}, cycles)) return;
+      core_wait(1);
+    end
+    if (group[i].end_bit_time / WINDOW != window || group[i].end_bit_time % WINDOW >= SLOT_OFFSET) begin
+      report_error($sformatf("%s: packet %0d ended at bit-time %0d, not before the check of window %0d",
+                             name, group[i].id, group[i].end_bit_time, window - 1));
+    end
+  end
+  // the previous window passes in this window's slot, then this one fails
+  cycles = 0;
+  while (link.tx_time % WINDOW < SLOT_OFFSET + 8) begin
+    if (held_wait_over({name, ": previous check"}, cycles)) return;
+    core_wait(1);
+  end
+  if (link.tx_time / WINDOW != window) begin
+    report_error($sformatf("%s: window %0d over before it could be failed", name, window));
+  end
+  link.corrupt_window = 1;
+  cycles = 0;
+  while (link.corrupt_window) begin
+    if (held_wait_over({name, ": window corrupted"}, cycles)) return;
+    core_wait(1);
+  end
+  link.quiet_rx = 1;
+endtask
+
+// the far end's credits of one sublink against what the block must hold
+task automatic slots_check(string step, int sublink, int held[3], int held_data);
+  htl_link_end link;
+  link = far_end.link[sublink];
+  for (int v = 0; v < 3; v++) begin
+    int data;
+    data = (v == 0) ? held_data : 0;
+    if (link.credit_cmd[v] != BUFFER_CREDITS - held[v] || link.credit_data[v] != BUFFER_CREDITS - data) begin
+      report_error($sformatf("%s: sublink %0d vc %0d, far end holds %0d command and %0d data credits, expected %0d and %0d",
+                             step, sublink, v, link.credit_cmd[v], link.credit_data[v], BUFFER_CREDITS - held[v],
+                             BUFFER_CREDITS - data));
+    end
+  end
+endtask
+
+task automatic run_nonretry_slots();
+  int        filled[2][3];
+  int        round;
+  bit [31:0] status;
+  for (int v = 3; v < 6; v++) fabric.withhold[v] = 1;
+  hold_fab_rx();
+  link_bringup(0, 0, 3, 3);
+  filled = '{'{0, 0, 0}, '{0, 0, 0}};
+  round  = 0;
+  while (filled[0][0] < BUFFER_CREDITS || filled[0][1] < BUFFER_CREDITS || filled[0][2] < BUFFER_CREDITS) begin
+    htl_packet group0[$];
+    htl_packet group1[$];
+    fork
+      slots_group(0, round, filled[0], group0);
+      slots_group(1, round, filled[1], group1);
+    join
+    core_wait(100);
+    reg_read(REG_LINK_STATUS, status);
+    if (status[2:0] != 3'(ST_FATAL) || status[6:4] != 3'(ST_FATAL)) begin
+      report_error($sformatf("slots round %0d: LINK_STATUS %h, expected FATAL on both sublinks", round, status));
+    end
+    check_counters(round + 1, 0, round + 1, 0);
+    foreach (group0[i]) filled[0][group0[i].vc]++;
+    foreach (group1[i]) filled[1][group1[i].vc]++;
+    link_disable();
+    link_setup(0, 0, 3, 3);
+    wait_up(0);
+    wait_up(1);
+    core_wait(200);
+    for (int s = 0; s < 2; s++) slots_check($sformatf("slots round %0d, in the buffer", round), s, filled[s], filled[s][0]);
+    round++;
+    if (round > BUFFER_CREDITS) begin
+      report_error("slots: buffers not full");
+      break;
+    end
+  end
+  $display("[%0t] slots: %0d rounds, every command slot of both buffers held", $time, round);
+
+  for (int v = 3; v < 6; v++) fabric.withhold[v] = 0;
+  release_fab_rx();
+  for (int s = 0; s < 2; s++) slots_check("slots, every packet left", s, filled[s], filled[s][0]);
+  link_disable();
+  core_reset_quiet();
+  link_bringup(0, 0, 3, 3);
+  core_wait(200);
+  for (int s = 0; s < 2; s++) slots_check("slots, after a core reset", s, none_held, 0);
+  random_traffic(0, 10);
+  random_traffic(1, 10);
+  drain();
+  check_credits_home(0);
+  check_credits_home(1);
+endtask
+
+// A packet that is open at fab_rx_ when its window passes, and stays open
+// while the 2-bit window number comes round: three 64-byte posted writes of
+// one window are pulled at once with fab_rx_ready low, so the second stays
+// open in the buffer. Four windows later a window of the same number fails.
+// With +leave_early=1 the packets leave before that check. No packet lies
+// in the failing window, so all return their credits (specification,
+// section 4.9). The continuous credit check counts packets in the stream's
+// skid buffer as buffer space, so it is off while fab_rx_ready is low.
+task automatic run_nonretry_open_held();
+  htl_link_end link;
+  htl_packet   group[$];
+  int          number;
+  int          window;
+  int          cycles;
+  int          leave_early;
+  link = far_end.link[0];
+  if (!$value$plusargs("leave_early=%d", leave_early)) leave_early = $urandom_range(0, 1);
+
+  hold_fab_rx();
+  link_bringup(1, 0, 4);
+  number = $urandom_range(0, 3);
+  check_credits = 0;
+  fabric.ready_pct = 0;
+  for (int v = 0; v < 3; v++) fabric.withhold[v] = 0;
+  for (int i = 0; i < 3; i++) group.push_back(make_packet(CMD_WR_POSTED, 15, 0, 0));
+  send_in_window("open packet window", group, number, SLOT_OFFSET + 8, window);
+  core_wait(30);
+  if (link.tx_time >= longint'(window + 1) * WINDOW + SLOT_OFFSET) begin
+    report_error("open_held: the window was checked before the packets were pulled");
+  end
+
+  // the next window of the same number, after its own check slot
+  while (link.tx_time < longint'(window + 4) * WINDOW + SLOT_OFFSET + 64) begin
+    if (held_wait_over("open_held: fifth window", cycles)) return;
+    core_wait(1);
+  end
+  if (leave_early) begin
+    fabric.ready_pct = 100;
+    cycles = 0;
+    while (scoreboard.rx_pending() != 0) begin
+      if (held_wait_over("open_held: early leave", cycles)) return;
+      core_wait(1);
+    end
+  end
+  fail_window("open_held: same-number window", window + 4, 1);
+  fatal_reconnect();
+  fabric.ready_pct = 100;
+  drain();
+  check_credits = 1;
+  core_wait(300);
+  check_credits_held("open_held: packets of a passed window, FATAL of the same number later", none_held, none_held);
+  held_end(none_held, none_held);
+endtask
+
+// ============================================================================
 // Training, a frequency change, and a relock that never comes
 // ============================================================================
 
