// ----------------------------------------------------------------------------
// htl_rx_buffer_tb.sv             receive buffers and stream at fab_rx
// ----------------------------------------------------------------------------

`timescale 1ps / 100fs

module htl_rx_buffer_tb;

  import htl_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int    seed;
  int    cycles;
  int    unganged;
  int    dwords;
  int    retry;
  int    ready_percent;
  int    rollback_period;
  int    reset_cycle;
  int    credit_delay;
  int    fabric_credits;
  int    credit_burst1;
  int    passpw_mode;
  int    weight       [2][3];
  int    weight_total [2];
  int    min_data     [2];
  int    max_data     [2];
  int    idle_percent [2];
  string text;

  // VC shares as "posted,nonposted,response"
  task automatic read_weights(string name, int sublink);
    if ($value$plusargs({name, "=%s"}, text)) begin
      void'($sscanf(text, "%d,%d,%d", weight[sublink][0], weight[sublink][1], weight[sublink][2]));
    end
    weight_total[sublink] = weight[sublink][0] + weight[sublink][1] + weight[sublink][2];
    if (weight_total[sublink] <= 0) $fatal(1, "+%s=%s gives no VC a share", name, text);
  endtask

  task automatic read_settings();
    if (!$value$plusargs("seed=%d", seed))                     seed            = 1;
    if (!$value$plusargs("cycles=%d", cycles))                 cycles          = 20000;
    if (!$value$plusargs("unganged=%d", unganged))             unganged        = 0;
    if (!$value$plusargs("dwords=%d", dwords))                 dwords          = 4;
    if (!$value$plusargs("retry=%d", retry))                   retry           = 1;
    if (!$value$plusargs("ready=%d", ready_percent))           ready_percent   = 100;
    if (!$value$plusargs("rollback=%d", rollback_period))      rollback_period = 0;
    if (!$value$plusargs("reset_cycle=%d", reset_cycle))       reset_cycle     = -1;
    if (!$value$plusargs("credit_delay=%d", credit_delay))     credit_delay    = 0;
    if (!$value$plusargs("fabric_credits=%d", fabric_credits)) fabric_credits  = 100;
    if (!$value$plusargs("credit_burst1=%d", credit_burst1))   credit_burst1   = 0;
    if (!$value$plusargs("min_data=%d", min_data[0]))          min_data[0]     = 1;
    if (!$value$plusargs("max_data=%d", max_data[0]))          max_data[0]     = 4;
    if (!$value$plusargs("idle=%d", idle_percent[0]))          idle_percent[0] = 5;
    if (!$value$plusargs("min_data1=%d", min_data[1]))         min_data[1]     = min_data[0];
    if (!$value$plusargs("max_data1=%d", max_data[1]))         max_data[1]     = max_data[0];
    if (!$value$plusargs("idle1=%d", idle_percent[1]))         idle_percent[1] = idle_percent[0];

    weight[0] = '{1, 1, 1};
    read_weights("weights", 0);
    weight[1] = weight[0];
    read_weights("weights1", 1);

    passpw_mode = -1;
    if ($value$plusargs("passpw=%s", text) && text != "random") passpw_mode = text.atoi();

    if (dwords < 1 || dwords > 4) $fatal(1, "+dwords=%0d is outside 1 to 4", dwords);
  endtask

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clock = 0;
  logic rst_n;
  int   cycle = 0;

  always #354.5 clock = ~clock;

  always @(posedge clock) cycle <= cycle + 1;

  // ==========================================================================
  // Buffers and stream
  // ==========================================================================

  logic                  cfg_retry;
  logic [1:0][3:0][31:0] wr_dword;
  logic [1:0][3:0]       wr_keep;
  logic [1:0][3:0]       wr_command;
  logic [1:0][3:0]       wr_start;
  logic [1:0][3:0]       wr_end;
  logic [1:0][3:0]       wr_commit;
  logic [1:0][3:0][1:0]  wr_vc;
  logic [1:0][3:0][1:0]  wr_commit_vc;
  logic [1:0][1:0]       wr_window;
  logic [1:0]            wr_first;
  logic [1:0]            wr_discard;
  logic [1:0]            window_pass;
  logic [1:0][1:0]       window_pass_number;

  logic [1:0][2:0]       credit_ok;
  logic [1:0][2:0]       credit_second;
  logic [1:0]            can_pull;
  logic [1:0]            chain_ok;
  logic [1:0]            pull_valid;
  logic [1:0]            pull_started;
  logic [1:0][1:0]       pull_vc;
  logic [1:0]            pull_open;
  logic [1:0]            beat_valid;
  logic [1:0][3:0][31:0] beat_data;
  logic [1:0][3:0]       beat_dw_valid;
  logic [1:0][3:0]       beat_dw_start;
  logic [1:0][3:0]       beat_dw_end;
  logic [1:0][3:0][1:0]  beat_dw_vc;
  logic [1:0]            release_valid;
  logic [1:0][11:0]      release_fields;
  logic [1:0][20:0]      free_command;
  logic [1:0][20:0]      free_data;

  logic                  fab_rx_valid;
  logic                  fab_rx_ready;
  logic [127:0]          fab_rx_data;
  logic [3:0]            fab_rx_dw_valid;
  logic [3:0]            fab_rx_dw_start;
  logic [3:0]            fab_rx_dw_end;
  logic [7:0]            fab_rx_dw_vc;
  logic                  fab_rx_sublink;
  logic [5:0]            fab_rx_credit;

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    htl_rx_buffer u_rx_buffer (
      .clk                (clock),
      .rst_n              (rst_n),
      .cfg_retry          (cfg_retry),
      .wr_dword           (wr_dword[s]),
      .wr_keep            (wr_keep[s]),
      .wr_command         (wr_command[s]),
      .wr_start           (wr_start[s]),
      .wr_end             (wr_end[s]),
      .wr_vc              (wr_vc[s]),
      .wr_window          (wr_window[s]),
      .wr_first           (wr_first[s]),
      .wr_commit          (wr_commit[s]),
      .wr_commit_vc       (wr_commit_vc[s]),
      .wr_discard         (wr_discard[s]),
      .window_pass        (window_pass[s]),
      .window_pass_number (window_pass_number[s]),
      .window_fail        (1'b0),
      .credit_ok          (credit_ok[s]),
      .credit_second      (credit_second[s]),
      .can_pull           (can_pull[s]),
      .chain_ok           (chain_ok[s]),
      .pull_valid         (pull_valid[s]),
      .pull_started       (pull_started[s]),
      .pull_vc            (pull_vc[s]),
      .pull_open          (pull_open[s]),
      .beat_valid         (beat_valid[s]),
      .beat_data          (beat_data[s]),
      .beat_dw_valid      (beat_dw_valid[s]),
      .beat_dw_start      (beat_dw_start[s]),
      .beat_dw_end        (beat_dw_end[s]),
      .beat_dw_vc         (beat_dw_vc[s]),
      .rx_release_valid   (release_valid[s]),
      .rx_release_fields  (release_fields[s]),
      .rx_free_cmd        (free_command[s]),
      .rx_free_data       (free_data[s])
    );
  end

  htl_rx_stream u_rx_stream (
    .clk               (clock),
    .rst_n             (rst_n),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_ready      (fab_rx_ready),
    .fab_rx_data       (fab_rx_data),
    .fab_rx_dw_valid   (fab_rx_dw_valid),
    .fab_rx_dw_start   (fab_rx_dw_start),
    .fab_rx_dw_end     (fab_rx_dw_end),
    .fab_rx_dw_vc      (fab_rx_dw_vc),
    .fab_rx_sublink    (fab_rx_sublink),
    .fab_rx_credit     (fab_rx_credit),
    .buf_credit_ok     (credit_ok),
    .buf_credit_second (credit_second),
    .buf_can_pull      (can_pull),
    .buf_chain_ok      (chain_ok),
    .buf_pull_valid    (pull_valid),
    .buf_pull_vc       (pull_vc),
    .buf_pull_started  (pull_started),
    .buf_pull_open     (pull_open),
    .buf_beat_valid    (beat_valid),
    .buf_beat_data     (beat_data),
    .buf_beat_dw_valid (beat_dw_valid),
    .buf_beat_dw_start (beat_dw_start),
    .buf_beat_dw_end   (beat_dw_end),
    .buf_beat_dw_vc    (beat_dw_vc)
  );

  // internal views
  logic [1:0]      started;
  logic [1:0][1:0] start_vc;
  logic [1:0][2:0] head_ready;
  logic [1:0]      hold;

  for (genvar s = 0; s < 2; s++) begin : g_view
    assign started[s]    = g_buffer[s].u_rx_buffer.started;
    assign start_vc[s]   = g_buffer[s].u_rx_buffer.read_vc;
    assign head_ready[s] = g_buffer[s].u_rx_buffer.head_ready_reg;
  end

  // Only a buffer whose round robin waits for the read-ahead has the hold,
  // and the runner defines RX_BUFFER_HOLD for it.
`ifdef RX_BUFFER_HOLD
  localparam bit HOLD_READ = 1;

  for (genvar s = 0; s < 2; s++) begin : g_hold
    assign hold[s] = g_buffer[s].u_rx_buffer.hold_heads;
  end
`else
  localparam bit HOLD_READ = 0;

  assign hold = '0;
`endif

  // ==========================================================================
  // Packets
  // ==========================================================================

  typedef struct {
    int vc;
    int command;
    int command_dwords;
    int data_dwords;
    int passpw;
    int command_end;     // cycle of the last command dword at the buffer
    int commit;          // cycle of the commit at the buffer
    int start;           // cycle of the start at the buffer
    int posted_ahead;    // posted packets committed ahead of it
  } packet_t;

  packet_t packets [];
  int      packet_count;

  function automatic int link_dwords(int id);
    return packets[id].command_dwords + packets[id].data_dwords + (retry ? 1 : 0);
  endfunction

  // Every dword names its packet, so a stale dword shows whose it is.
  function automatic logic [31:0] dword_of(int id, int index);
    logic [31:0] dword;
    if (index == 0) begin
      dword                     = {id[19:0], 12'h000};
      dword[5:0]                = 6'(packets[id].command);
      dword[CMD_PASSPW_BIT]     = packets[id].passpw[0];
      dword[CMD_COUNT_LSB +: 4] = 4'(packets[id].data_dwords == 0 ? 0 : packets[id].data_dwords - 1);
    end else if (index == 1 && packets[id].command_dwords == 2) begin
      dword = {id[19:0], 12'hC1C};
    end else begin
      dword = {id[15:0], 8'(index), 8'hDA};
    end
    return dword;
  endfunction

  // A largest data length of 0 gives the smallest packet of each VC.
  function automatic int new_packet(int sublink);
    int      id;
    int      pick;
    int      vc;
    int      shortest;
    bit      smallest;
    packet_t packet;

    id       = packet_count++;
    pick     = $urandom_range(0, weight_total[sublink] - 1);
    vc       = (pick < weight[sublink][0]) ? 0 : (pick < weight[sublink][0] + weight[sublink][1]) ? 1 : 2;
    smallest = (max_data[sublink] == 0);
    shortest = (min_data[sublink] < 1) ? 1 : min_data[sublink];

    packet.vc          = vc;
    packet.passpw      = (passpw_mode < 0) ? $urandom_range(0, 1) : passpw_mode;
    packet.data_dwords = 0;
    case (vc)
      0: begin
        packet.command        = CMD_WR_POSTED;
        packet.command_dwords = 2;
        packet.data_dwords    = smallest ? 1 : $urandom_range(shortest, max_data[sublink]);
      end
      1: begin
        packet.command_dwords = 2;
        if (smallest || $urandom_range(0, 1) == 0) begin
          packet.command = CMD_RD_REQUEST;
        end else begin
          packet.command     = CMD_WR_NONPOSTED;
          packet.data_dwords = $urandom_range(shortest, max_data[sublink]);
        end
      end
      default: begin
        packet.command_dwords = 1;
        if (smallest || $urandom_range(0, 1) == 0) begin
          packet.command = CMD_TGT_DONE;
        end else begin
          packet.command     = CMD_RD_RESPONSE;
          packet.data_dwords = $urandom_range(shortest, max_data[sublink]);
        end
      end
    endcase
    packet.command_end  = -1;
    packet.commit       = -1;
    packet.start        = -1;
    packet.posted_ahead = 0;
    packets[id]         = packet;
    return id;
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  int send_queue      [2][$];       // to send, in order
  int sent_queue      [2][$];       // sent, not committed
  int current         [2];          // packet on the link, -1 none
  int position        [2];          // its next dword
  int far_command     [2][3];       // far end's link credits
  int far_data        [2][3];
  int down_until      [2];          // link down after a rollback
  int reload_at       [2];          // credit reload at training
  int commit_queue    [2][3][$];    // committed, not started at the buffer
  int out_queue       [2][3][$];    // committed, not started at fab_rx
  int posted_committed[2];
  int posted_started  [2];
  int posted_out      [2];
  int posted_start_at [2][$];
  int last_vc         [2];
  int out_packet      [2];          // packet leaving fab_rx, -1 none
  int out_position    [2];
  int wait_since      [2];
  int wait_beats      [2];
  int fabric_credit   [6];
  int return_cycle    [$];
  int return_credit   [$];
  int fabric_grants_left;
  int traffic_start;

  // figures
  int starts          [2];
  int passovers       [2];
  int hold_cycles     [2];
  int hold_run        [2];
  int longest_hold    [2];
  int longest_wait    [2];
  int passover_age    [64];
  int latency_count   [64];
  int errors;
  int data_errors;
  int bubbles;
  int beats;
  int window_beats;
  int packets_out;
  int clear_packets;
  int clear_latency;
  int last_end        = -100;
  int rollback_at     = -1;
  int restart_longest;
  int restart_sum;
  int restart_count;

  localparam int PRINTED = 10;     // pass-overs and errors printed in full

  task automatic error(string message);
    errors++;
    if (errors <= PRINTED) $display("[%0d] ERROR %s", cycle, message);
  endtask

  task automatic clear_model();
    for (int s = 0; s < 2; s++) begin
      send_queue[s].delete();
      sent_queue[s].delete();
      current[s]  = -1;
      position[s] = 0;
      for (int v = 0; v < 3; v++) begin
        far_command[s][v] = 32;
        far_data[s][v]    = 32;
        commit_queue[s][v].delete();
        out_queue[s][v].delete();
      end
      down_until[s]       = -1;
      reload_at[s]        = -1;
      posted_committed[s] = 0;
      posted_started[s]   = 0;
      posted_out[s]       = 0;
      posted_start_at[s].delete();
      last_vc[s]          = 2;
      out_packet[s]       = -1;
      out_position[s]     = 0;
      wait_since[s]       = -1;
      wait_beats[s]       = 0;
    end
    for (int q = 0; q < 6; q++) fabric_credit[q] = 0;
    return_cycle.delete();
    return_credit.delete();
  endtask

  // ==========================================================================
  // Reference order
  // ==========================================================================

  // A committed head may go from the second cycle after its commit at the
  // buffer, a cycle later when its command ends in the commit beat, six
  // cycles after the start of the last posted packet that a PASSPW 0 head
  // waits for, and only with a fabric credit. The wait check counts a head
  // from one cycle earlier.
  localparam int LAG = 2;

  function automatic bit may_go(int s, int v, int after);
    int id;
    if (commit_queue[s][v].size() == 0) return 0;
    id = commit_queue[s][v][0];
    if (packets[id].commit < 0) return 0;
    if (cycle - packets[id].commit < after + (packets[id].command_end == packets[id].commit ? 1 : 0)) return 0;
    if (v != 0 && !packets[id].passpw) begin
      if (posted_started[s] < packets[id].posted_ahead) return 0;
      if (packets[id].posted_ahead > 0
          && cycle - posted_start_at[s][packets[id].posted_ahead - 1] < after + 4) return 0;
    end
    return (pull_started[s] && pull_vc[s] == 2'(v)) ? credit_second[s][v] : credit_ok[s][v];
  endfunction

  // ==========================================================================
  // Start, reset and end
  // ==========================================================================

  int reset_hold;

  initial begin
    read_settings();
    packets    = new[8 * cycles + 64];
    cfg_retry  = retry[0];
    rst_n      = 0;
    reset_hold = 4;
    clear_model();

    wr_dword           = '0;
    wr_keep            = '0;
    wr_command         = '0;
    wr_start           = '0;
    wr_end             = '0;
    wr_commit          = '0;
    wr_vc              = '0;
    wr_commit_vc       = '0;
    wr_window          = '0;
    wr_first           = '0;
    wr_discard         = '0;
    window_pass        = '0;
    window_pass_number = '0;
    fab_rx_ready       = 1;
    fab_rx_credit      = '0;
  end

  // fab_rx idle during a core reset and the first cycle after it
  logic reset_before;

  always @(posedge clock) begin
    reset_before <= rst_n;
    if (reset_before === 1'b0 && (fab_rx_valid || (u_rx_stream.credit_reg != '0 && !rst_n))) begin
      error($sformatf("fab_rx valid=%b during or just after a core reset", fab_rx_valid));
    end
  end

  // A core reset lasts four cycles. Fabric credits are granted again at
  // every reset release, and traffic starts 110 cycles later.
  task automatic reset_control();
    if (cycle == reset_cycle) begin
      rst_n      <= 0;
      reset_hold  = 4;
      $display("[%0d] core reset", cycle);
    end
    if (rst_n) return;

    reset_hold--;
    if (reset_hold < 0) begin
      rst_n <= 1;
      clear_model();
      for (int q = 0; q < 6; q++) fabric_credit[q] = 1;
      fab_rx_credit     <= 6'h3F;
      fabric_grants_left = fabric_credits - 1;
      traffic_start      = cycle + 110;
    end
    wr_keep     <= '0;
    wr_commit   <= '0;
    wr_discard  <= '0;
    wr_first    <= '0;
    window_pass <= '0;
    if (reset_hold >= 0) fab_rx_credit <= '0;
  endtask

  // ==========================================================================
  // Starts at the buffer against the reference order
  // ==========================================================================

  task automatic check_starts();
    if ($isunknown(hold) || $isunknown(head_ready) || $isunknown(can_pull) || $isunknown(fab_rx_valid)) begin
      error($sformatf("unknown control: hold=%b ready=%b can_pull=%b fab_rx_valid=%b",
                      hold, head_ready, can_pull, fab_rx_valid));
    end
    if (cycle == traffic_start) begin
      for (int q = 0; q < 6; q++) begin
        if (u_rx_stream.credit_reg[q] != 7'(fabric_credit[q])) begin
          error($sformatf("fabric credit %0d: block %0d, fabric gave %0d", q, u_rx_stream.credit_reg[q],
                          fabric_credit[q]));
        end
      end
    end

    // first start after a rollback, sublink 0
    if (wr_discard[0]) rollback_at = cycle;
    if (rollback_at >= 0 && started[0]) begin
      if (cycle - rollback_at > restart_longest) restart_longest = cycle - rollback_at;
      restart_sum += cycle - rollback_at;
      restart_count++;
      rollback_at = -1;
    end

    for (int s = 0; s < 2; s++) begin
      // hold lengths
      if (hold[s]) begin
        hold_cycles[s]++;
        hold_run[s]++;
        if (hold_run[s] > longest_hold[s]) longest_hold[s] = hold_run[s];
      end else begin
        hold_run[s] = 0;
      end

      if (started[s]) begin
        int vc;
        int id;
        int turn;
        vc = start_vc[s];
        starts[s]++;
        if (commit_queue[s][vc].size() == 0) begin
          error($sformatf("sublink %0d starts VC %0d with nothing committed", s, vc));
          continue;
        end
        id = commit_queue[s][vc].pop_front();
        packets[id].start = cycle;

        // every VC ahead in turn whose head may go is passed over
        turn = (last_vc[s] + 1) % 3;
        for (int n = 0; n < 3; n++) begin
          int other;
          int head;
          int age;
          other = (turn + n) % 3;
          if (other == vc) break;
          if (!may_go(s, other, LAG)) continue;
          head = commit_queue[s][other][0];
          age  = cycle - packets[head].commit;
          passovers[s]++;
          passover_age[age < 63 ? age : 63]++;
          if (passovers[0] + passovers[1] <= PRINTED) begin
            $display("[%0d] PASSOVER sublink %0d starts VC %0d (packet %0d), VC %0d packet %0d committed at %0d (age %0d, passpw %0d)",
                     cycle, s, vc, id, other, head, packets[head].commit, age, packets[head].passpw);
          end
        end
        last_vc[s] = vc;
        if (vc == 0) begin
          posted_started[s]++;
          posted_start_at[s].push_back(cycle);
        end
      end
    end

    // cycles without a pull while a head may go
    begin
      bit waiting;
      waiting = 0;
      for (int s = 0; s < 2; s++) begin
        for (int v = 0; v < 3; v++) begin
          if (may_go(s, v, LAG) && fabric_credit[3 * s + v] > 1) waiting = 1;
        end
      end
      if (pull_valid == '0 && waiting && u_rx_stream.space && !pull_open[0] && !pull_open[1]) bubbles++;
    end
  endtask

  // ==========================================================================
  // Every dword at fab_rx, order, PASSPW and latency
  // ==========================================================================

  task automatic check_fabric_port();
    int sublink;
    if (!(fab_rx_valid && fab_rx_ready)) return;

    sublink = fab_rx_sublink;
    beats++;
    if (cycle >= 1000 && cycle < cycles - 2000) window_beats++;

    for (int j = 0; j < 4; j++) begin
      logic [31:0] dword;
      int          id;
      if (!fab_rx_dw_valid[j]) continue;
      dword = fab_rx_data[32 * j +: 32];

      if (fab_rx_dw_start[j]) begin
        int vc;
        vc = fab_rx_dw_vc[2 * j +: 2];
        if (out_packet[sublink] >= 0) error($sformatf("sublink %0d start inside packet %0d", sublink, out_packet[sublink]));
        if (out_queue[sublink][vc].size() == 0) begin
          error($sformatf("sublink %0d VC %0d packet out with none expected", sublink, vc));
          out_packet[sublink] = -2;
        end else begin
          int latency;
          id                    = out_queue[sublink][vc].pop_front();
          out_packet[sublink]   = id;
          out_position[sublink] = 0;

          // The commit at the buffer is cycle 5 of the receive latency.
          latency = cycle - packets[id].commit + 5;
          if (last_end <= packets[id].commit - 5) begin
            clear_packets++;
            if (latency > clear_latency) clear_latency = latency;
            latency_count[latency < 63 ? latency : 63]++;
            if (latency > 12) begin
              $display("[%0d] LATENCY sublink %0d packet %0d VC %0d: %0d cycles with nothing ahead",
                       cycle, sublink, id, vc, latency);
            end
          end

          if (vc != 0 && !packets[id].passpw && posted_out[sublink] < packets[id].posted_ahead) begin
            error($sformatf("sublink %0d PASSPW: packet %0d left after %0d of its %0d posted packets",
                            sublink, id, posted_out[sublink], packets[id].posted_ahead));
          end
          if (vc == 0) posted_out[sublink]++;
          packets_out++;
        end
      end

      id = out_packet[sublink];
      if (id < 0) begin
        if (fab_rx_dw_end[j]) out_packet[sublink] = -1;
        continue;
      end

      if (dword !== dword_of(id, out_position[sublink])) begin
        data_errors++;
        if (data_errors <= PRINTED) begin
          $display("[%0d] ERROR sublink %0d packet %0d dword %0d: %h, expected %h (VC %0d, %0d+%0d dwords, commit %0d, start %0d)",
                   cycle, sublink, id, out_position[sublink], dword, dword_of(id, out_position[sublink]),
                   packets[id].vc, packets[id].command_dwords, packets[id].data_dwords, packets[id].commit,
                   packets[id].start);
        end
      end
      out_position[sublink]++;

      if (fab_rx_dw_end[j]) begin
        last_end = cycle;
        if (out_position[sublink] != packets[id].command_dwords + packets[id].data_dwords) begin
          error($sformatf("sublink %0d packet %0d ends after %0d dwords", sublink, id, out_position[sublink]));
        end
        return_cycle.push_back(cycle + $urandom_range(0, credit_delay));
        return_credit.push_back(3 * sublink + packets[id].vc);
        out_packet[sublink] = -1;
      end
    end
  endtask

  // Beats of one sublink that leave while the other has a head that may go
  task automatic check_waits();
    for (int s = 0; s < 2; s++) begin
      bit ready;
      bit sent;
      ready = 0;
      for (int v = 0; v < 3; v++) begin
        if (may_go(s, v, LAG - 1) && fabric_credit[3 * s + v] > 1) ready = 1;
      end
      sent = fab_rx_valid && fab_rx_ready && fab_rx_sublink == s[0];
      if (sent) begin
        if (wait_since[s] >= 0 && wait_beats[s] > longest_wait[s]) longest_wait[s] = wait_beats[s];
        if (wait_since[s] >= 0 && wait_beats[s] > 8) begin
          $display("[%0d] WAIT sublink %0d waited from %0d behind %0d beats", cycle, s, wait_since[s], wait_beats[s]);
        end
        wait_since[s] = -1;
        wait_beats[s] = 0;
      end else if (fab_rx_valid && fab_rx_ready && wait_since[s] >= 0) begin
        wait_beats[s]++;
      end
      if (wait_since[s] < 0 && ready && !sent) begin
        wait_since[s] = cycle;
        wait_beats[s] = 0;
      end
    end
  endtask

  // ==========================================================================
  // Fabric and far-end credits
  // ==========================================================================

  // With credit_burst1, sublink 1 gets its credits back in the first three
  // cycles of every credit_burst1 cycles only.
  task automatic return_fabric_credits();
    logic [5:0] grant;
    grant = '0;
    if (fabric_grants_left > 0) begin
      grant = 6'h3F;
      fabric_grants_left--;
    end
    for (int k = 0; k < return_cycle.size(); k++) begin
      if (return_cycle[k] <= cycle && grant[return_credit[k]] == 0
          && !(credit_burst1 > 0 && return_credit[k] >= 3 && (cycle % credit_burst1) > 2)) begin
        grant[return_credit[k]] = 1;
        return_cycle.delete(k);
        return_credit.delete(k);
        k--;
      end
    end
    for (int q = 0; q < 6; q++) fabric_credit[q] += grant[q];
    for (int s = 0; s < 2; s++) begin
      if (!started[s]) continue;
      fabric_credit[3 * s + start_vc[s]]--;
      if (fabric_credit[3 * s + start_vc[s]] < 0) error($sformatf("sublink %0d VC %0d started without a fabric credit", s, start_vc[s]));
    end
    fab_rx_credit <= grant;
    fab_rx_ready  <= ($urandom_range(0, 99) < ready_percent);
  endtask

  // Releases are ignored in the cycle of a reload at training.
  task automatic count_link_credits();
    for (int s = 0; s < 2; s++) begin
      if (release_valid[s] && cycle != reload_at[s]) begin
        for (int v = 0; v < 3; v++) begin
          far_command[s][v] += release_fields[s][4 * v +: 2];
          far_data[s][v]    += release_fields[s][4 * v + 2 +: 2];
        end
      end
      if (cycle == reload_at[s]) begin
        for (int v = 0; v < 3; v++) begin
          far_command[s][v] = free_command[s][7 * v +: 7];
          far_data[s][v]    = free_data[s][7 * v +: 7];
        end
      end
      for (int v = 0; v < 3; v++) begin
        if (far_command[s][v] > 32 || far_data[s][v] > 32) begin
          error($sformatf("sublink %0d VC %0d far-end credits %0d and %0d over 32", s, v, far_command[s][v], far_data[s][v]));
        end
      end
    end
  endtask

  // ==========================================================================
  // Beats from decode
  // ==========================================================================

  // A rollback cuts the beat at a random dword. Dwords from there on are not
  // kept, every packet sent and not committed is sent again, and the link is
  // down for 20 to 80 cycles with the credit reload 10 cycles in.
  task automatic drive_beats();
    logic [1:0][3:0][31:0] dword;
    logic [1:0][3:0]       keep;
    logic [1:0][3:0]       command;
    logic [1:0][3:0]       start;
    logic [1:0][3:0]       last;
    logic [1:0][3:0]       commit;
    logic [1:0][3:0][1:0]  vc;
    logic [1:0]            first;
    logic [1:0]            discard;

    dword   = '0;
    keep    = '0;
    command = '0;
    start   = '0;
    last    = '0;
    commit  = '0;
    vc      = '0;
    first   = '0;
    discard = '0;

    for (int s = 0; s < (unganged ? 2 : 1); s++) begin
      int cut;
      cut = 4;
      if (rollback_period > 0 && cycle > 200 && down_until[s] < cycle
          && $urandom_range(0, rollback_period - 1) == 0) begin
        cut = $urandom_range(0, dwords - 1);
      end

      if (cycle >= down_until[s] && cycle >= traffic_start) begin
        if (cycle == down_until[s]) first[s] = 1;

        for (int l = 0; l < dwords; l++) begin
          int id;
          int length;

          // next packet, if the far end has its credits
          if (current[s] < 0) begin
            while (send_queue[s].size() < 4) send_queue[s].push_back(new_packet(s));
            if ($urandom_range(0, 99) >= idle_percent[s] && cycle < cycles - 2000) begin
              int v;
              id = send_queue[s][0];
              v  = packets[id].vc;
              if (far_command[s][v] > 0 && (packets[id].data_dwords == 0 || far_data[s][v] > 0)) begin
                far_command[s][v]--;
                if (packets[id].data_dwords > 0) far_data[s][v]--;
                void'(send_queue[s].pop_front());
                current[s]  = id;
                position[s] = 0;
                sent_queue[s].push_back(id);
              end
            end
          end
          if (current[s] < 0) continue;

          // its next dword, the CRC dword last in retry mode
          id        = current[s];
          length    = packets[id].command_dwords + packets[id].data_dwords;
          vc[s][l]  = packets[id].vc;
          if (position[s] < length) begin
            dword[s][l]   = dword_of(id, position[s]);
            keep[s][l]    = (l < cut);
            command[s][l] = (position[s] < packets[id].command_dwords);
            start[s][l]   = (position[s] == 0);
            last[s][l]    = (position[s] == length - 1);
            if (position[s] == packets[id].command_dwords - 1) packets[id].command_end = cycle + 1;
            if (!retry && position[s] == length - 1 && l < cut) commit[s][l] = 1;
          end else begin
            dword[s][l] = 32'hC8C0_0000;
            if (l < cut) commit[s][l] = 1;
          end

          if (commit[s][l]) begin
            packets[id].commit = cycle + 1;
            if (packets[id].vc == 0) posted_committed[s]++;
            packets[id].posted_ahead = posted_committed[s] - (packets[id].vc == 0 ? 1 : 0);
            commit_queue[s][packets[id].vc].push_back(id);
            out_queue[s][packets[id].vc].push_back(id);
            if (sent_queue[s][0] != id) error($sformatf("sublink %0d commits packet %0d out of order", s, id));
            void'(sent_queue[s].pop_front());
          end
          position[s]++;
          if (position[s] == link_dwords(id)) current[s] = -1;
        end

        if (cut < 4) begin
          discard[s] = 1;
          for (int k = sent_queue[s].size() - 1; k >= 0; k--) send_queue[s].push_front(sent_queue[s][k]);
          sent_queue[s].delete();
          current[s]    = -1;
          down_until[s] = cycle + 1 + $urandom_range(20, 80);
          reload_at[s]  = cycle + 1 + 10;
        end
      end

      // non-retry windows of 128 cycles
      wr_window[s]          <= 2'((cycle + 1) / 128);
      window_pass[s]        <= ((cycle + 1) % 128 == 17) && (cycle + 1 > 128);
      window_pass_number[s] <= 2'((cycle + 1) / 128 - 1);
    end

    wr_dword     <= dword;
    wr_keep      <= keep;
    wr_command   <= command;
    wr_start     <= start;
    wr_end       <= last;
    wr_vc        <= vc;
    wr_commit    <= commit;
    wr_commit_vc <= vc;
    wr_first     <= first;
    wr_discard   <= discard;
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================

  bit seeded;

  always @(posedge clock) begin
    if (!seeded) begin
      process::self().srandom(seed);
      seeded = 1;
    end

    reset_control();
    if (rst_n) begin
      check_starts();
      check_fabric_port();
      check_waits();
      return_fabric_credits();
      count_link_credits();
      drive_beats();
    end

    if (cycle == cycles) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic finish_run();
    for (int s = 0; s < (unganged ? 2 : 1); s++) begin
      for (int v = 0; v < 3; v++) begin
        if (far_command[s][v] != 32 || far_data[s][v] != 32 || out_queue[s][v].size() != 0) begin
          error($sformatf("at the end, sublink %0d VC %0d: far-end credits %0d and %0d, %0d packets not out",
                          s, v, far_command[s][v], far_data[s][v], out_queue[s][v].size()));
        end
      end
    end

    $display("SUMMARY seed=%0d cycles=%0d unganged=%0d dwords=%0d retry=%0d idle=%0d ready=%0d rollback=%0d hold=%0d",
             seed, cycles, unganged, dwords, retry, idle_percent[0], ready_percent, rollback_period, HOLD_READ);
    $display("SUMMARY packets_out=%0d beats=%0d starts=%0d/%0d passovers=%0d/%0d hold_cycles=%0d/%0d longest_hold=%0d/%0d bubbles=%0d longest_wait=%0d/%0d errors=%0d data_errors=%0d",
             packets_out, beats, starts[0], starts[1], passovers[0], passovers[1], hold_cycles[0], hold_cycles[1],
             longest_hold[0], longest_hold[1], bubbles, longest_wait[0], longest_wait[1], errors, data_errors);
    $display("SUMMARY window beats %0d of %0d cycles", window_beats, cycles - 3000);
    $display("SUMMARY latency nothing ahead: %0d packets, max %0d", clear_packets, clear_latency);
    for (int a = 0; a < 64; a++) begin
      if (latency_count[a] > 0) $display("SUMMARY latency %0d: %0d", a, latency_count[a]);
    end
    $display("SUMMARY restart after rollback: max %0d mean x100 %0d over %0d", restart_longest,
             restart_count ? 100 * restart_sum / restart_count : 0, restart_count);
    for (int a = 0; a < 64; a++) begin
      if (passover_age[a] > 0) $display("SUMMARY passover age %0d: %0d", a, passover_age[a]);
    end

    if (errors + data_errors == 0) begin
      $display("RX BUFFER PASS");
    end else begin
      $error("%0d data errors and %0d other errors", data_errors, errors);
      $display("RX BUFFER FAIL");
    end
    $finish;
  endtask

endmodule
