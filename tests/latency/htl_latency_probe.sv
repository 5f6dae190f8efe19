// ----------------------------------------------------------------------------
// htl_latency_probe.sv            receive and replay latency probe
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_latency_probe;

  import htl_tb_pkg::*;

  int deskew_cycles;

  initial deskew_cycles = htl_tb.dut.u_rx_gearbox.PROBE_DESKEW_CYCLES;

  // ==========================================================================
  // Receive latency: last dword out of the deskew FIFO to fab_rx
  // ==========================================================================

  longint   cycle;
  longint   last_read[bit [31:0]];
  bit       presented[bit [31:0]];
  int       need[2];
  bit [31:0] head[2];
  int       got[2];
  longint   rx_max;
  int       rx_count;
  longint   held_from = -1;
  int       rx_held;

  bit     replay_armed;
  bit     replay_started;
  bit     replay_done;
  longint replay_start;
  longint replay_latency;
  int     trainings_seen;

  always @(posedge htl_tb.core_clk) begin
    cycle++;

    if (htl_tb.dut.u_rx_gearbox.probe_valid === 1'b1) begin
      for (int j = 0; j < 4; j++) begin
        if (htl_tb.dut.u_rx_gearbox.probe_dword_valid[j] === 1'b1) begin
          int        s;
          bit [31:0] dword;
          bit        ctl;
          s     = htl_tb.dut.u_rx_gearbox.probe_sublink_of_dword[j];
          dword = htl_tb.dut.u_rx_gearbox.probe_dword[32 * j +: 32];
          ctl   = htl_tb.dut.u_rx_gearbox.probe_ctl[j];
          // a command where data was due starts a new packet
          if (got[s] == need[s] || (ctl && got[s] >= cmd_dwords(head[s][5:0]))) begin
            got[s]  = 0;
            need[s] = (ctl && cmd_known(dword[5:0])) ? packet_dwords(dword) : 1;
            head[s] = dword;
            if (htl_tb.link_ctrl[2]) need[s]++;
          end
          got[s]++;
          // the packet's last dword, before its CRC dword
          if (got[s] == packet_dwords(head[s]) && head[s][5:0] != CMD_NOP && cmd_known(head[s][5:0])) begin
            last_read[head[s]] = cycle - deskew_cycles;
          end
          if (replay_armed && !replay_started && ctl && dword[5:0] == CMD_NOP) begin
            replay_started = 1;
            replay_start   = cycle - deskew_cycles;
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
          if (!presented.exists(dword) && last_read.exists(dword)) begin
            longint latency;
            presented[dword] = 1;
            latency = cycle - last_read[dword];
            if (held_from >= 0) begin
              rx_held++;
            end else begin
              rx_count++;
              if (latency > rx_max) rx_max = latency;
            end
          end
        end
      end
    end

    if (replay_started && !replay_done && htl_tb.dut.u_tx_gearbox.probe_fifo_write_replay === 1'b1) begin
      replay_done    = 1;
      replay_latency = cycle - replay_start;
      $display("[%0t] probe: replay written %0d cycles after the first NOP left the deskew FIFO",
               $time, replay_latency);
    end
  end

  // ==========================================================================
  // Replay latency: first NOP after the retraining marker to the replay
  // ==========================================================================

  // arm once the far end has sent the marker of a retraining
  always @(posedge htl_tb.core_clk) begin
    if (htl_tb.far_end.link[0] != null) begin
      if (htl_tb.far_end.link[0].trainings > 1 && htl_tb.far_end.link[0].marker_sent
          && trainings_seen != htl_tb.far_end.link[0].trainings && !replay_done) begin
        trainings_seen = htl_tb.far_end.link[0].trainings;
        replay_armed   = 1;
        replay_started = 0;
      end
    end
  end

  function automatic void report();
    $display("probe: %0d packets timed from the deskew FIFO to fab_rx, %0d left out after fab_rx was held",
             rx_count, rx_held);
    if (rx_count > 0) $display("FIGURE rx_latency_max_cycles %0d", rx_max);
    if (replay_done) $display("FIGURE replay_latency_cycles %0d", replay_latency);
  endfunction

endmodule
