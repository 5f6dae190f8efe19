// ----------------------------------------------------------------------------
// htl_latency_probe.sv            receive and replay latency probe
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_latency_probe;

  import htl_tb_pkg::*;

  // internal signals, from the RTL or a netlist
  htl_latency_tap tap ();

  // Every signal is sampled at the falling edge, where the RTL's registers
  // and a netlist's flops have both settled from the rising edge.
  longint cycle;

  always @(negedge htl_tb.core_clk) cycle++;

  // ==========================================================================
  // Receive latency: last word out of the deskew FIFO to fab_rx
  // ==========================================================================

  longint    last_read[bit [31:0]];
  bit        presented[bit [31:0]];
  int        need[2];
  bit [31:0] head[2];
  int        got[2];
  longint    timed[bit [31:0]];
  longint    left_port[bit [31:0]];
  bit [31:0] at_port[2];
  longint    rx_max;
  longint    rx_clear_max;
  int        rx_count;
  int        rx_clear;
  longint    held_from = -1;
  int        rx_held;

  always @(negedge htl_tb.core_clk) begin
    if (tap.beat_valid === 1'b1) begin
      for (int j = 0; j < 4; j++) begin
        if (tap.beat_dword_valid[j] === 1'b1) begin
          int        s;
          bit [31:0] dword;
          bit        ctl;
          s     = tap.beat_sublink[j];
          dword = tap.beat_dword[32 * j +: 32];
          ctl   = tap.beat_ctl[j];
          // a command where data was due starts a new packet
          if (got[s] == need[s] || (ctl && got[s] >= cmd_dwords(head[s][5:0]))) begin
            got[s]  = 0;
            need[s] = (ctl && cmd_known(dword[5:0])) ? packet_dwords(dword) : 1;
            head[s] = dword;
            if (htl_tb.link_ctrl[2]) need[s]++;
          end
          got[s]++;
          // the packet's last word on the link, its CRC dword in retry mode
          if (got[s] == need[s] && head[s][5:0] != CMD_NOP && cmd_known(head[s][5:0])) begin
            last_read[head[s]] = cycle - tap.deskew_cycles;
          end
          if (replay_armed && !replay_started && s == 0 && ctl && dword[5:0] == CMD_NOP) begin
            replay_started = 1;
            replay_start   = cycle - tap.deskew_cycles;
          end
        end
      end
    end

    // Timing stops when the fabric first holds fab_rx_ after packets have
    // flowed: from then on packets wait on the fabric or on the backlog it
    // leaves, and that wait is not the block's latency.
    if (htl_tb.fab_rx_ready !== 1'b1 && rx_count > 0 && held_from < 0) held_from = cycle;
    if (htl_tb.fab_rx_valid === 1'b1) begin
      for (int j = 0; j < 4; j++) begin
        if (htl_tb.fab_rx_dw_valid[j] && htl_tb.fab_rx_dw_start[j]) begin
          bit [31:0] dword;
          dword = htl_tb.fab_rx_data[32 * j +: 32];
          at_port[htl_tb.fab_rx_sublink] = dword;
          if (!presented.exists(dword) && last_read.exists(dword)) begin
            longint latency;
            presented[dword] = 1;
            latency = cycle - last_read[dword];
            if (held_from >= 0) begin
              rx_held++;
            end else begin
              rx_count++;
              timed[dword] = latency;
              if (latency > rx_max) rx_max = latency;
            end
          end
        end
        if (htl_tb.fab_rx_dw_valid[j] && htl_tb.fab_rx_dw_end[j]) begin
          left_port[at_port[htl_tb.fab_rx_sublink]] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Replay latency: first NOP after the retraining marker to the replay
  // ==========================================================================

  bit     replay_armed;
  bit     replay_started;
  bit     replay_done;
  bit     replay_flag_done;
  longint replay_start;
  longint replay_latency;
  longint replay_flag_latency;
  int     trainings_seen;

  // arm once the far end has sent the marker of a retraining
  always @(negedge htl_tb.core_clk) begin
    if (htl_tb.far_end.link[0] != null) begin
      if (htl_tb.far_end.link[0].trainings > 1 && htl_tb.far_end.link[0].marker_sent
          && trainings_seen != htl_tb.far_end.link[0].trainings && !replay_done) begin
        trainings_seen = htl_tb.far_end.link[0].trainings;
        replay_armed   = 1;
        replay_started = 0;
      end
    end
  end

  // The first replayed beat is the first half at the transmit FIFO write
  // that carries a command other than NOP, since only NOPs go out before
  // link-up and the replay goes ahead of new packets. This needs no replay
  // flag, which synthesis removes. A 32-lane ganged half holds dwords 0 to 3
  // bit-time by bit-time, bit 8r+i of dword t at lane_cad bit 32r+4i+t.
  function automatic bit replayed_command();
    for (int t = 0; t < 4; t++) begin
      bit [31:0] dword;
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < 8; i++) dword[8 * r + i] = tap.lane_cad[32 * r + 4 * i + t];
      end
      if (tap.lane_ctl[t] === 1'b1 && cmd_known(dword[5:0]) && dword[5:0] != CMD_NOP) return 1;
    end
    return 0;
  endfunction

  always @(negedge htl_tb.core_clk) begin
    if (replay_started && htl_tb.link_ctrl[1] && htl_tb.link_ctrl[6:4] == 3'd4) begin
      if (!replay_done && tap.lane_valid === 1'b1 && replayed_command()) begin
        replay_done    = 1;
        replay_latency = cycle - replay_start;
        $display("[%0t] probe: replay written %0d cycles after the first NOP left the deskew FIFO",
                 $time, replay_latency);
      end
      if (!replay_flag_done && tap.replay_write === 1'b1) begin
        replay_flag_done    = 1;
        replay_flag_latency = cycle - replay_start;
      end
    end
  end

  // A packet has nothing ahead of it when every packet read before it has
  // left fab_rx_ by the cycle of its own last word.
  function automatic void find_clear();
    foreach (timed[packet]) begin
      bit ahead;
      ahead = 0;
      foreach (left_port[other]) begin
        if (other != packet && last_read[other] <= last_read[packet] && left_port[other] > last_read[packet]) ahead = 1;
      end
      if (!ahead) begin
        rx_clear++;
        if (timed[packet] > rx_clear_max) rx_clear_max = timed[packet];
      end
    end
  endfunction

  function automatic void report();
    find_clear();
    $display("probe: %0d packets timed from the deskew FIFO to fab_rx, %0d with nothing ahead, %0d left out after fab_rx was held",
             rx_count, rx_clear, rx_held);
    if (rx_count > 0) $display("FIGURE rx_latency_max_cycles %0d", rx_max);
    if (rx_clear > 0) $display("FIGURE rx_latency_clear_max_cycles %0d", rx_clear_max);
    if (replay_done) $display("FIGURE replay_latency_cycles %0d", replay_latency);
    // the RTL's replay flag must mark the same beat
    if (tap.HAS_REPLAY_FLAG && replay_done && (!replay_flag_done || replay_flag_latency != replay_latency)) begin
      report_error($sformatf("probe: the replay flag gives %0d cycles, the first command %0d",
                                    replay_flag_done ? replay_flag_latency : -1, replay_latency));
    end
  endfunction

endmodule
