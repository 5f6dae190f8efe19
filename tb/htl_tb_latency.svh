// ----------------------------------------------------------------------------
// htl_tb_latency.svh              short latency runs by width and mode
// ----------------------------------------------------------------------------

// Saturated posted writes both ways on one link setup, in retry mode a
// forced CRC error on sublink 0 and its replay, then mixed packets. Built
// with the latency probe only.
task automatic run_latency();
  int lanes;
  int ganged;
  int retry;
  int packets;
  int code;
  int target;
  int cycles;

  if (!$value$plusargs("lanes=%d", lanes)) lanes = 32;
  if (!$value$plusargs("ganged=%d", ganged)) ganged = 1;
  if (!$value$plusargs("retry=%d", retry)) retry = 1;
  if (!$value$plusargs("packets=%d", packets)) packets = 40;
  code = $clog2(lanes) - 1;
  if (!(lanes inside {2, 4, 8, 16, 32}) || (!ganged && lanes > 16)) begin
    report_error($sformatf("latency: no link of %0d lanes, ganged %0d", lanes, ganged));
    return;
  end
  $display("latency case: %0d lanes, ganged %0d, retry %0d", lanes, ganged, retry);

  // bring-up
  if (ganged) link_bringup(1, 1'(retry), code);
  else link_bringup(0, 1'(retry), code, code);

  // saturated traffic
  feeding = 1;
  fork
    keep_fed(0, 8);
    if (!ganged) keep_fed(1, 8);
  join_none
  target = scoreboard.rx_delivered + packets * (ganged ? 1 : 2);
  cycles = 0;
  while (scoreboard.rx_delivered < target && cycles < 40000) begin
    core_wait(8);
    cycles += 8;
  end
  if (scoreboard.rx_delivered < target) report_error("latency: too few packets reached fab_rx");

  // forced error and replay
  if (retry) begin
    far_end.link[0].corrupt_rx_packet = 1;
    cycles = 0;
    while (far_end.link[0].forced_errors == 0 && cycles < 20000) begin
      core_wait(8);
      cycles += 8;
    end
    if (far_end.link[0].forced_errors != 1) report_error("latency: the forced CRC error never happened");
    core_wait(400 * 32 / lanes);
  end
  feeding = 0;
  drain(40000);

  // Mixed commands, lengths and PassPW, streamed and then one at a time
  // with nothing ahead, reach the cases that take a cycle more.
  random_traffic(0, 20);
  if (!ganged) random_traffic(1, 20);
  drain(40000);
  for (int i = 0; i < 16; i++) begin
    far_send(ganged ? 0 : i % 2, random_cmd(), $urandom_range(0, 15), $urandom_range(0, 1));
    drain(8000);
  end
  check_counters(0, -1, 0, -1);
endtask
