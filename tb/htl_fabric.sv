// ----------------------------------------------------------------------------
// htl_fabric.sv                   fabric stream model, both directions
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_fabric (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  input  logic [127:0] fab_rx_data,
  input  logic [3:0]   fab_rx_dw_valid,
  input  logic [3:0]   fab_rx_dw_start,
  input  logic [3:0]   fab_rx_dw_end,
  input  logic [7:0]   fab_rx_dw_vc,
  input  logic         fab_rx_sublink,
  output logic [5:0]   fab_rx_credit,

  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  output logic [3:0]   fab_tx_dw_valid,
  output logic [3:0]   fab_tx_dw_start,
  output logic [3:0]   fab_tx_dw_end,
  output logic [7:0]   fab_tx_dw_vc,
  output logic         fab_tx_sublink,
  input  logic [5:0]   fab_tx_credit
);

  import htl_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          ready_pct   = 100;
  int          sparse_pct;
  int          beat_plan[$];
  int          initial_credits = 32;
  bit          withhold[6];
  bit          offer       = 1;
  bit          measure;
  longint      cycle;
  longint      rx_beats;
  longint      tx_beats;

  htl_packet_queue tx_source[6];
  int              tx_credit[6];
  int              tx_credit_max[6];
  int              tx_granted[6];
  htl_packet       tx_current;
  int              tx_position;
  int              tx_next_vc[2];
  int              tx_next_sublink;
  int              tx_started;

  // ==========================================================================
  // Receive stream: check beats, rebuild packets, return credits
  // ==========================================================================

  int          credit_pending[6];
  int          credit_held[6];
  int          credit_returned[6];
  bit          credits_armed;
  int          edges_out_of_reset;
  bit [31:0]   rx_packet[2][$];
  int          rx_need[2];
  int          rx_vc[2];
  int          in_reset_cycles;

  // ==========================================================================
  // Round robin among the VCs of a sublink at fab_rx_
  // ==========================================================================

  // Interface specification, Order at fab_rx_: among the VCs whose head may
  // go, the block picks round robin, starting after the VC it started last.
  // While vc_turn_check is set, every packet start is held against that
  // rule: no VC that the rule puts ahead of the started one may have been
  // certain to be able to go when the block chose.
  //
  // The port shows the start, not the choice. The output register and the
  // skid buffer hold at most five beats and the fabric takes one a cycle
  // while fab_rx_ready is high, so only starts after VC_TURN_CHOICE cycles in
  // a row of fab_rx_ready high are judged, and the choice is then taken to
  // lie no more than VC_TURN_CHOICE cycles back. A VC is certain to be able
  // to go when its oldest packet left the far end VC_TURN_READY cycles
  // before that (link, deskew and CRC, as for the sublink wait), its oldest
  // unused fabric credit was returned VC_TURN_CREDIT cycles before it (the
  // pulse and the block's credit register), and it is posted or has PASSPW
  // set, so that no posted packet holds it back.
  localparam int VC_TURN_CHOICE = 12;
  localparam int VC_TURN_READY  = 40;
  localparam int VC_TURN_CREDIT = 4;

  bit     vc_turn_check;
  int     vc_turn_ready_run;
  int     vc_turn_last[2] = '{-1, -1};
  longint vc_turn_judged;
  longint vc_turn_misses;
  longint credit_cycle[6][$];
  longint vc_start_cycle[6];

  function automatic bit vc_turn_certain(int s, int v);
    htl_packet_queue queue;
    htl_packet       head;
    queue = scoreboard.rx_expected[3 * s + v];
    if (queue.items.size() == 0) return 0;
    head = queue.items[0];
    if (head.sent_time == 0) return 0;
    if (v != 0 && !head.passpw) return 0;
    if ($realtime - head.sent_time < (VC_TURN_READY + VC_TURN_CHOICE) * scoreboard.core_period) return 0;
    if (credit_cycle[3 * s + v].size() == 0) return 0;
    return credit_cycle[3 * s + v][0] <= cycle - VC_TURN_CHOICE - VC_TURN_CREDIT;
  endfunction

  function automatic string vc_turn_head(int s, int v);
    htl_packet_queue queue;
    queue = scoreboard.rx_expected[3 * s + v];
    return $sformatf("%s, left the far end %0.0f cycles before", queue.items[0].show(),
                     ($realtime - queue.items[0].sent_time) / scoreboard.core_period);
  endfunction

  // start of a packet of VC v on sublink s, before its credit is counted used
  function automatic void vc_turn_start(int s, int v, bit [31:0] dword);
    int last;
    last = vc_turn_last[s];
    vc_turn_last[s] = v;
    vc_start_cycle[3 * s + v] = cycle;
    if (!vc_turn_check || last < 0 || vc_turn_ready_run < VC_TURN_CHOICE) return;
    vc_turn_judged++;
    for (int n = 1; n < 3; n++) begin
      int ahead;
      ahead = (last + n) % 3;
      if (ahead == v) break;
      if (vc_turn_certain(s, ahead)) begin
        vc_turn_misses++;
        report_error($sformatf("fab_rx: sublink %0d started vc %0d (%h) after vc %0d while vc %0d could go (%s; its last start %0d cycles before)",
                               s, v, dword, last, ahead, vc_turn_head(s, ahead), cycle - vc_start_cycle[3 * s + ahead]));
        break;
      end
    end
  endfunction

  function automatic void rx_beat();
    int  s;
    bit  ended;
    int  used;
    s = fab_rx_sublink;
    rx_beats++;
    case (fab_rx_dw_valid)
      4'b0001, 4'b0011, 4'b0111, 4'b1111: ;
      default: report_error($sformatf("fab_rx: dw_valid %b has a hole or is empty", fab_rx_dw_valid));
    endcase
    for (int j = 0; j < 4; j++) begin
      bit [31:0] dword;
      if (!fab_rx_dw_valid[j]) begin
        if (fab_rx_dw_start[j] || fab_rx_dw_end[j]) begin
          report_error($sformatf("fab_rx: start or end flag on invalid dword %0d", j));
        end
        continue;
      end
      dword = fab_rx_data[32 * j +: 32];
      if (fab_rx_dw_start[j]) begin
        int v;
        if (rx_packet[s].size() != 0) begin
          report_error($sformatf("fab_rx: sublink %0d packet starts inside another (%h)", s, rx_packet[s][0]));
          rx_packet[s].delete();
        end
        v = fab_rx_dw_vc[2 * j +: 2];
        if (v != cmd_vc(dword[5:0])) begin
          report_error($sformatf("fab_rx: dw_vc %0d for command %h", v, dword));
        end
        if (v > 2) v = 2;
        rx_vc[s] = v;
        vc_turn_start(s, v, dword);
        if (credit_cycle[3 * s + v].size() != 0) void'(credit_cycle[3 * s + v].pop_front());
        if (credit_held[3 * s + v] <= 0) begin
          report_error($sformatf("fab_rx: packet %h presented without a fabric credit (sublink %0d vc %0d)",
                                 dword, s, v));
        end else begin
          credit_held[3 * s + v]--;
        end
        rx_need[s] = packet_dwords(dword);
      end else if (rx_packet[s].size() == 0) begin
        report_error($sformatf("fab_rx: dword %h outside a packet on sublink %0d", dword, s));
        continue;
      end
      rx_packet[s].push_back(dword);
      ended = rx_packet[s].size() == rx_need[s];
      if (ended != fab_rx_dw_end[j]) begin
        report_error($sformatf("fab_rx: end flag %0d at dword %0d of %h (length %0d)", fab_rx_dw_end[j],
                               rx_packet[s].size(), rx_packet[s][0], rx_need[s]));
        ended = 1;
      end
      if (ended) begin
        bit [31:0] dws[$];
        dws = rx_packet[s];
        scoreboard.rx_got(s, rx_vc[s], dws);
        rx_packet[s].delete();
        credit_pending[3 * s + rx_vc[s]]++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit [5:0] pulses;
    cycle++;

    // no transfer and no credit while the core is in reset
    if (!core_rst_n) begin
      // the domain enters reset on the third edge after the port falls
      in_reset_cycles++;
      if (in_reset_cycles > 4) begin
        if (fab_rx_valid === 1'b1) report_error("fab_rx_valid high during core reset");
        if (fab_tx_ready === 1'b1) report_error("fab_tx_ready high during core reset");
        if (fab_tx_credit !== 6'b0) report_error("fab_tx_credit pulse during core reset");
      end
      for (int i = 0; i < 6; i++) begin
        credit_pending[i] = 0;
        credit_held[i]    = 0;
        tx_credit[i]      = 0;
        credit_cycle[i].delete();
      end
      vc_turn_last      = '{-1, -1};
      vc_turn_ready_run = 0;
      rx_packet[0].delete();
      rx_packet[1].delete();
      credits_armed = 0;
      edges_out_of_reset = 0;
      tx_current    = null;
      fab_rx_credit <= 6'b0;
      fab_tx_valid  <= 1'b0;
      fab_rx_ready  <= 1'b0;
    end else begin
      // The core leaves reset on the third edge after the port rises: credits
      // are returned from that cycle, and fab_tx_ready rises one cycle later.
      edges_out_of_reset++;
      in_reset_cycles = 0;
      if (edges_out_of_reset == 3) begin
        credits_armed = 1;
        for (int i = 0; i < 6; i++) credit_pending[i] += initial_credits;
      end
      if (edges_out_of_reset == 4 && fab_tx_ready !== 1'b0) begin
        report_error("fab_tx_ready high in the first cycle after core reset");
      end
      if (edges_out_of_reset == 5 && fab_tx_ready !== 1'b1) begin
        report_error("fab_tx_ready not high in the second cycle after core reset");
      end

      vc_turn_ready_run = fab_rx_ready ? vc_turn_ready_run + 1 : 0;
      if (fab_rx_valid === 1'b1 && fab_rx_ready) rx_beat();

      pulses = 6'b0;
      if (credits_armed) begin
        for (int i = 0; i < 6; i++) begin
          if (credit_pending[i] > 0 && !withhold[i]) begin
            pulses[i] = 1'b1;
            credit_pending[i]--;
            credit_held[i]++;
            credit_returned[i]++;
            credit_cycle[i].push_back(cycle);
          end
        end
      end
      fab_rx_credit <= pulses;
      fab_rx_ready  <= ($urandom_range(0, 99) < ready_pct);

      tx_cycle();
    end
  end

  // ==========================================================================
  // Transmit stream: offer packets densely under the granted credits
  // ==========================================================================

  initial begin
    foreach (tx_source[i]) tx_source[i] = new();
  end

  function automatic string state_text();
    string text;
    htl_packet_queue queue;
    text = "";
    for (int i = 0; i < 6; i++) begin
      queue = tx_source[i];
      text = {text, $sformatf("[%0d] %0d waiting %0d credits %0d granted; ", i, queue.items.size(),
                              tx_credit[i], tx_granted[i])};
    end
    return {text, $sformatf("current %s", tx_current == null ? "none" : tx_current.show())};
  endfunction

  function automatic void send(htl_packet packet);
    htl_packet_queue queue;
    queue = tx_source[3 * packet.sublink + packet.vc];
    queue.push(packet);
  endfunction

  function automatic int tx_waiting();
    int total;
    htl_packet_queue queue;
    foreach (tx_source[i]) begin
      queue = tx_source[i];
      total += queue.items.size();
    end
    return total + (tx_current != null ? 1 : 0);
  endfunction

  // next packet of sublink s whose vc holds a credit, round robin over vcs
  function automatic htl_packet pick(int s);
    htl_packet_queue queue;
    for (int n = 0; n < 3; n++) begin
      int v;
      v = (tx_next_vc[s] + n) % 3;
      queue = tx_source[3 * s + v];
      if (queue.items.size() != 0 && tx_credit[3 * s + v] > 0) begin
        tx_credit[3 * s + v]--;
        tx_next_vc[s] = (v + 1) % 3;
        tx_started++;
        scoreboard.tx_expect(queue.items[0]);
        return queue.items.pop_front();
      end
    end
    return null;
  endfunction

  function automatic void tx_cycle();
    bit [127:0] data;
    bit [3:0]   valid;
    bit [3:0]   starts;
    bit [3:0]   ends;
    bit [7:0]   vcs;
    int         s;
    int         count;
    int         limit;

    for (int i = 0; i < 6; i++) begin
      if (fab_tx_credit[i] === 1'b1) begin
        tx_credit[i]++;
        tx_granted[i]++;
        if (tx_credit[i] > tx_credit_max[i]) tx_credit_max[i] = tx_credit[i];
        if (tx_credit[i] > BUFFER_CREDITS) begin
          report_error($sformatf("fab_tx_credit: fabric holds %0d credits for index %0d, more than the far end's buffer",
                                 tx_credit[i], i));
        end
      end
    end

    if (fab_tx_valid && fab_tx_ready !== 1'b1) return;
    if (fab_tx_valid) tx_beats++;

    data   = '0;
    valid  = '0;
    starts = '0;
    ends   = '0;
    vcs    = '0;
    count  = 0;

    // The fabric may send short beats and idle cycles inside a packet. A
    // beat plan gives the dwords of each coming beat that carries any.
    limit  = 4;
    if (beat_plan.size() != 0) begin
      limit = beat_plan[0];
    end else if (sparse_pct != 0 && $urandom_range(0, 99) < sparse_pct) begin
      limit = $urandom_range(0, 3);
    end

    if (tx_current != null) begin
      s = tx_current.sublink;
    end else begin
      s = tx_next_sublink;
      if (offer) begin
        tx_current = pick(s);
        if (tx_current == null) begin
          s = 1 - s;
          tx_current = pick(s);
        end
      end
      tx_position = 0;
      tx_next_sublink = 1 - s;
    end

    while (count < limit && tx_current != null) begin
      data[32 * count +: 32] = tx_current.dw[tx_position];
      valid[count] = 1'b1;
      if (tx_position == 0) begin
        starts[count] = 1'b1;
        vcs[2 * count +: 2] = 2'(tx_current.vc);
      end
      tx_position++;
      if (tx_position == tx_current.dw.size()) begin
        ends[count] = 1'b1;
        tx_current  = offer ? pick(s) : null;
        tx_position = 0;
      end
      count++;
    end

    if (count != 0 && beat_plan.size() != 0) void'(beat_plan.pop_front());
    fab_tx_valid    <= count != 0;
    fab_tx_data     <= data;
    fab_tx_dw_valid <= valid;
    fab_tx_dw_start <= starts;
    fab_tx_dw_end   <= ends;
    fab_tx_dw_vc    <= vcs;
    fab_tx_sublink  <= s[0];
  endfunction

  initial begin
    fab_rx_ready    = 1'b0;
    fab_rx_credit   = 6'b0;
    fab_tx_valid    = 1'b0;
    fab_tx_data     = '0;
    fab_tx_dw_valid = '0;
    fab_tx_dw_start = '0;
    fab_tx_dw_end   = '0;
    fab_tx_dw_vc    = '0;
    fab_tx_sublink  = 1'b0;
  end

endmodule
