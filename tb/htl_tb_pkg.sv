// ----------------------------------------------------------------------------
// htl_tb_pkg.sv                   link layer reference model and scoreboard
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

package htl_tb_pkg;

  // ==========================================================================
  // Protocol constants
  // ==========================================================================

  localparam bit [31:0] POLY          = 32'h04C1_1DB7;
  localparam bit [7:0]  PATTERN       = 8'h07;
  localparam bit [7:0]  MARKER        = 8'hF8;
  localparam int        WINDOW        = 512;
  localparam int        SLOT_OFFSET   = 64;
  localparam int        BUFFER_CREDITS = 32;
  localparam int        MAX_OUTSTANDING = 128;

  localparam bit [5:0]  CMD_NOP          = 6'b000000;
  localparam bit [5:0]  CMD_WR_POSTED    = 6'b101100;
  localparam bit [5:0]  CMD_WR_NONPOSTED = 6'b001100;
  localparam bit [5:0]  CMD_RD_REQUEST   = 6'b010000;
  localparam bit [5:0]  CMD_RD_RESPONSE  = 6'b110000;
  localparam bit [5:0]  CMD_TGT_DONE     = 6'b110011;

  // far-end link control states
  localparam int FS_QUIET  = 0;
  localparam int FS_TRAIN  = 1;
  localparam int FS_ACTIVE = 2;
  localparam int FS_DISCON = 3;
  localparam int FS_STOP   = 4;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    error_count;
  int    error_limit = 20;
  string run_name;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("[%0t] BENCH ERROR %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // CRC and scrambler
  // ==========================================================================

  function automatic bit [31:0] crc_bit(bit [31:0] crc, bit data_bit);
    bit feedback;
    feedback = crc[31] ^ data_bit;
    return {crc[30:0], 1'b0} ^ (feedback ? POLY : 32'h0);
  endfunction

  function automatic bit [31:0] crc_dword(bit [31:0] crc, bit [31:0] data);
    bit [31:0] state;
    state = crc;
    for (int i = 0; i < 32; i++) begin
      state = crc_bit(state, data[i]);
    end
    return state;
  endfunction

  function automatic bit [14:0] lfsr_seed(int lane);
    bit [4:0] lane_bits;
    lane_bits = lane[4:0];
    return {lane_bits, 10'h2A5};
  endfunction

  function automatic bit [14:0] lfsr_next(bit [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  // ==========================================================================
  // Command table
  // ==========================================================================

  function automatic bit cmd_known(bit [5:0] cmd);
    return cmd inside {CMD_NOP, CMD_WR_POSTED, CMD_WR_NONPOSTED, CMD_RD_REQUEST,
                       CMD_RD_RESPONSE, CMD_TGT_DONE};
  endfunction

  function automatic int cmd_vc(bit [5:0] cmd);
    case (cmd)
      CMD_WR_POSTED:                       return 0;
      CMD_WR_NONPOSTED, CMD_RD_REQUEST:    return 1;
      CMD_RD_RESPONSE, CMD_TGT_DONE:       return 2;
      default:                             return -1;
    endcase
  endfunction

  function automatic int cmd_dwords(bit [5:0] cmd);
    case (cmd)
      CMD_WR_POSTED, CMD_WR_NONPOSTED, CMD_RD_REQUEST: return 2;
      default:                                         return 1;
    endcase
  endfunction

  function automatic bit cmd_has_data(bit [5:0] cmd);
    return cmd inside {CMD_WR_POSTED, CMD_WR_NONPOSTED, CMD_RD_RESPONSE};
  endfunction

  // packet length in dwords from its first dword, CRC not included
  function automatic int packet_dwords(bit [31:0] dword0);
    int length;
    length = cmd_dwords(dword0[5:0]);
    if (cmd_has_data(dword0[5:0])) begin
      length += int'(dword0[11:8]) + 1;
    end
    return length;
  endfunction

  // credit fields: vc v command at [4v+1:4v], data at [4v+3:4v+2]
  function automatic bit [31:0] make_nop(bit discon, bit [11:0] credits, bit [7:0] ack);
    return {ack, 4'b0, credits, 1'b0, discon, CMD_NOP};
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  class htl_packet;
    bit [31:0] dw[$];
    int        sublink;
    int        vc;
    int        id;
    bit        passpw;
    int        posted_before;
    bit [7:0]  seq;
    bit        first_sent;
    bit        accepted;
    bit        corrupt;
    bit        align_beat;
    realtime   sent_time;
    longint    end_bit_time;

    function bit [31:0] crc();
      bit [31:0] state;
      state = 32'hFFFF_FFFF;
      foreach (dw[i]) begin
        state = crc_dword(state, dw[i]);
      end
      return ~state;
    endfunction

    function bit same(bit [31:0] other[$]);
      if (other.size() != dw.size()) return 0;
      foreach (dw[i]) begin
        if (dw[i] != other[i]) return 0;
      end
      return 1;
    endfunction

    function string show();
      return $sformatf("id %0d sublink %0d vc %0d cmd %b len %0d dw0 %h", id, sublink, vc,
                       dw[0][5:0], dw.size(), dw[0]);
    endfunction
  endclass

  int packet_id;

  // packet tag rides in the carried bits [31:12] of dword 0
  function automatic htl_packet make_packet(bit [5:0] cmd, int count, bit passpw, int sublink);
    htl_packet packet;
    packet = new();
    packet_id++;
    packet.id      = packet_id;
    packet.sublink = sublink;
    packet.vc      = cmd_vc(cmd);
    packet.passpw  = passpw;
    packet.dw.push_back({packet_id[19:0], 4'(count), passpw, 1'b0, cmd});
    if (cmd_dwords(cmd) == 2) begin
      packet.dw.push_back($urandom());
    end
    if (cmd_has_data(cmd)) begin
      for (int i = 0; i <= count; i++) begin
        packet.dw.push_back($urandom());
      end
    end
    return packet;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Arrays of queues inside a class lose their contents in one of the
  // simulators, so every queue of an array sits in an object of its own and
  // is reached through a plain handle.
  class htl_packet_queue;
    htl_packet items[$];

    function void push(htl_packet packet);
      items.push_back(packet);
    endfunction
  endclass

  class htl_scoreboard;
    htl_packet_queue rx_expected[6];
    htl_packet_queue tx_expected[6];
    int        rx_posted_sent[2];
    int        rx_posted_delivered[2];
    int        rx_delivered;
    int        tx_delivered;
    int        rx_sent;
    int        tx_sent;
    int        rx_delivered_vc[6];
    real       rx_latency_max;
    real       rx_latency_sum;
    realtime   core_period = 709ps;

    function new();
      foreach (rx_expected[i]) begin
        rx_expected[i] = new();
        tx_expected[i] = new();
      end
    endfunction

    // far end puts a packet on the link for the first time
    function void rx_expect(htl_packet packet);
      htl_packet_queue queue;
      if (packet.vc == 0) begin
        rx_posted_sent[packet.sublink]++;
        packet.posted_before = rx_posted_sent[packet.sublink] - 1;
      end else begin
        packet.posted_before = rx_posted_sent[packet.sublink];
      end
      queue = rx_expected[3 * packet.sublink + packet.vc];
      queue.push(packet);
      rx_sent++;
    endfunction

    function void tx_expect(htl_packet packet);
      htl_packet_queue queue;
      queue = tx_expected[3 * packet.sublink + packet.vc];
      queue.push(packet);
      tx_sent++;
    endfunction

    function htl_packet compare(string direction, htl_packet_queue expected, int sublink, int vc,
                                bit [31:0] dws[$]);
      if (expected.items.size() == 0) begin
        report_error($sformatf("%s sublink %0d vc %0d: unexpected packet dw0 %h len %0d",
                               direction, sublink, vc, dws[0], dws.size()));
        return null;
      end
      if (expected.items[0].same(dws)) begin
        return expected.items.pop_front();
      end
      for (int i = 1; i < expected.items.size(); i++) begin
        if (expected.items[i].same(dws)) begin
          report_error($sformatf("%s sublink %0d vc %0d: packet %0d arrived before %0d (loss or reorder)",
                                 direction, sublink, vc, expected.items[i].id, expected.items[0].id));
          return null;
        end
      end
      report_error($sformatf("%s sublink %0d vc %0d: packet dw0 %h len %0d matches nothing expected (next %s)",
                             direction, sublink, vc, dws[0], dws.size(), expected.items[0].show()));
      return null;
    endfunction

    // packet seen at fab_rx
    function void rx_got(int sublink, int vc, bit [31:0] dws[$]);
      htl_packet found;
      real latency;
      found = compare("fab_rx", rx_expected[3 * sublink + vc], sublink, vc, dws);
      if (found == null) return;
      if (vc != 0 && !found.passpw && rx_posted_delivered[sublink] < found.posted_before) begin
        report_error($sformatf("fab_rx: %s passed a posted packet (%0d of %0d posted delivered)",
                               found.show(), rx_posted_delivered[sublink], found.posted_before));
      end
      if (vc == 0) rx_posted_delivered[sublink]++;
      rx_delivered++;
      rx_delivered_vc[3 * sublink + vc]++;
      latency = ($realtime - found.sent_time) / core_period;
      if (latency > rx_latency_max) rx_latency_max = latency;
      rx_latency_sum += latency;
    endfunction

    // packet accepted by the far end
    function void tx_got(int sublink, bit [31:0] dws[$]);
      htl_packet found;
      int vc;
      vc = cmd_vc(dws[0][5:0]);
      found = compare("far end", tx_expected[3 * sublink + vc], sublink, vc, dws);
      if (found == null) return;
      tx_delivered++;
    endfunction

    function int rx_pending();
      int total;
      htl_packet_queue queue;
      foreach (rx_expected[i]) begin
        queue = rx_expected[i];
        total += queue.items.size();
      end
      return total;
    endfunction

    function int tx_pending();
      int total;
      htl_packet_queue queue;
      foreach (tx_expected[i]) begin
        queue = tx_expected[i];
        total += queue.items.size();
      end
      return total;
    endfunction

    // a core reset loses what the block held
    function void flush();
      foreach (rx_expected[i]) rx_expected[i] = new();
      foreach (tx_expected[i]) tx_expected[i] = new();
      rx_posted_sent = '{0, 0};
      rx_posted_delivered = '{0, 0};
    endfunction

    function void final_check();
      htl_packet_queue queue;
      foreach (rx_expected[i]) begin
        queue = rx_expected[i];
        if (queue.items.size() != 0) begin
          report_error($sformatf("fab_rx sublink %0d vc %0d: %0d packets never delivered, first %s",
                                 i / 3, i % 3, queue.items.size(), queue.items[0].show()));
        end
      end
      foreach (tx_expected[i]) begin
        queue = tx_expected[i];
        if (queue.items.size() != 0) begin
          report_error($sformatf("far end sublink %0d vc %0d: %0d packets never delivered, first %s",
                                 i / 3, i % 3, queue.items.size(), queue.items[0].show()));
        end
      end
    endfunction
  endclass

  htl_scoreboard scoreboard;

  // ==========================================================================
  // Link end: far-end coding, link layer and link control for one link
  // ==========================================================================

  class htl_link_end;
    string     name;
    int        sublink;
    int        width       = 32;
    int        next_width;
    int        base        = 0;
    bit        retry       = 1;
    int        train_words = 64;
    int        stop_words  = 8;
    bit        enabled;
    bit        mirror;
    bit        initiator;

    // link control
    int        state;
    int        word_count;
    bit        marker_sent;
    bit        tx_payload;
    bit        peer_training;
    bit        hold_quiet;
    int        good_nops;
    bit        link_up;
    int        rx_epoch;
    int        trainings;
    int        discon_sent;
    bit        discon_done;
    bit        fatal_seen;
    bit        quiet_rx;

    // transmit coding
    bit [14:0] tx_lfsr[32];
    longint    tx_time;
    int        tx_pos;
    bit [31:0] tx_dword;
    bit        tx_ctl;
    bit [31:0] tx_window_crc[4];
    bit [31:0] tx_window_last[4];
    bit        corrupt_window;
    bit        corrupt_credit_nop_tx;
    bit        corrupt_first_nop_tx;
    bit        first_nop_tx;
    bit [7:0]  out_lane[32];
    bit [7:0]  out_ctl[4];
    bit [32:0] tx_queue[$];
    bit        tx_queue_busy[$];
    bit        tx_queue_busy_now;
    htl_packet tx_queue_packet[$];
    longint    tx_dword_index;

    // transmit link layer
    htl_packet new_queue[$];
    htl_packet retry_queue[$];
    int        resend_index;
    bit [7:0]  last_seq;
    bit [7:0]  peer_ack;
    int        credit_cmd[3];
    int        credit_data[3];
    int        advertise_cmd[3];
    int        advertise_data[3];
    int        free_cmd[3];
    int        free_data[3];
    bit        withhold[3];
    htl_packet held_queue[$];
    bit [7:0]  last_ack_sent;
    bit        last_was_nop;
    bit        send_packets = 1;
    int        sent_packets;
    int        sent_vc[3];
    int        credits_received[3];
    int        replayed_packets;

    // receive coding
    bit        rx_payload;
    bit [14:0] rx_lfsr[32];
    longint    rx_time;
    int        rx_pos;
    bit [31:0] rx_dword;
    bit        rx_ctl_first;
    bit [31:0] rx_window_crc[4];
    bit [31:0] rx_window_last[4];
    bit [31:0] rx_slot[4];
    bit        rx_window_valid;

    // receive link layer
    bit [32:0] rx_packet[$];
    int        rx_need;
    bit        rx_failed;
    bit        counting_discon;
    int        discon_nops_rx;
    bit [7:0]  rx_last_accepted;
    bit        first_nop;
    bit        corrupt_credit_nop;
    bit        ack_reported;
    bit        rx_item_busy;
    bit [7:0]  rx_last_nop_ack;
    bit        corrupt_rx_packet;
    bit        inject_unknown;
    bit        hold_ack;
    bit        expect_window_fail;

    // statistics
    bit        measure;
    longint    busy_bit_times;
    longint    total_bit_times;
    longint    rx_busy_bit_times;
    longint    rx_total_bit_times;
    int        crc_failures;
    int        window_failures;
    int        disconnects;
    int        received_packets;
    int        received_nops;
    int        forced_errors;

    function new(string name, int sublink);
      this.name    = name;
      this.sublink = sublink;
      for (int v = 0; v < 3; v++) begin
        free_cmd[v]  = BUFFER_CREDITS;
        free_data[v] = BUFFER_CREDITS;
      end
      state = FS_QUIET;
    endfunction

    function string state_text();
      return $sformatf("state %0d credits cmd %0d/%0d/%0d data %0d/%0d/%0d, since training sent %0d/%0d/%0d got %0d/%0d/%0d credits, to advertise %0d/%0d/%0d, free %0d/%0d/%0d, %0d queued, %0d outstanding",
                       state, credit_cmd[0], credit_cmd[1], credit_cmd[2], credit_data[0], credit_data[1],
                       credit_data[2], sent_vc[0], sent_vc[1], sent_vc[2], credits_received[0],
                       credits_received[1], credits_received[2], advertise_cmd[0], advertise_cmd[1],
                       advertise_cmd[2], free_cmd[0], free_cmd[1], free_cmd[2], new_queue.size(),
                       retry_queue.size());
    endfunction

    function int lanes_per_group();
      return width < 8 ? width : 8;
    endfunction

    function int byte_lanes();
      return width < 8 ? 1 : width / 8;
    endfunction

    // first training of both ends, or after a reset of the far end
    function void cold_reset();
      counting_discon = 0;
      new_queue.delete();
      retry_queue.delete();
      held_queue.delete();
      tx_queue.delete();
      tx_queue_busy.delete();
      tx_queue_packet.delete();
      resend_index     = 0;
      last_seq         = 0;
      peer_ack         = 0;
      rx_last_accepted = 0;
      last_ack_sent    = 0;
      for (int v = 0; v < 3; v++) begin
        credit_cmd[v]     = 0;
        credit_data[v]    = 0;
        advertise_cmd[v]  = 0;
        advertise_data[v] = 0;
        free_cmd[v]       = BUFFER_CREDITS;
        free_data[v]      = BUFFER_CREDITS;
      end
      go_quiet();
    endfunction

    function void go_quiet();
      state         = FS_QUIET;
      tx_payload    = 0;
      rx_payload    = 0;
      link_up       = 0;
      peer_training = 0;
      tx_queue.delete();
      tx_queue_busy.delete();
      tx_queue_packet.delete();
      rx_epoch++;
    endfunction

    // ------------------------------------------------------------------------
    // Link control
    // ------------------------------------------------------------------------

    function void peer_pattern_seen();
      if (state == FS_QUIET || state == FS_STOP || state == FS_DISCON) begin
        peer_training = 1;
      end
      if (state == FS_QUIET && enabled && !hold_quiet) begin
        enter_train();
      end
    endfunction

    function void enter_train();
      if (next_width != 0) width = next_width;
      next_width    = 0;
      state         = FS_TRAIN;
      sent_vc          = '{0, 0, 0};
      ack_reported     = 0;
      credits_received = '{0, 0, 0};
      word_count    = 0;
      marker_sent   = 0;
      tx_payload    = 0;
      peer_training = 0;
      good_nops     = 0;
      link_up       = 0;
      discon_sent   = 0;
      discon_done   = 0;
      resend_index  = 0;
      trainings++;
      tx_queue.delete();
      tx_queue_busy.delete();
      tx_queue_packet.delete();
      for (int v = 0; v < 3; v++) begin
        credit_cmd[v]     = 0;
        credit_data[v]    = 0;
        advertise_cmd[v]  = free_cmd[v];
        advertise_data[v] = free_data[v];
      end
    endfunction

    function void enter_discon(string reason);
      if (state != FS_ACTIVE && !(state == FS_TRAIN && tx_payload)) return;
      state       = FS_DISCON;
      discon_sent = 0;
      discon_done = 0;
      link_up     = 0;
      if (!counting_discon) begin
        rx_payload = 0;
        rx_epoch++;
      end
      disconnects++;
      $display("[%0t] far end %s: disconnect (%s)", $time, name, reason);
    endfunction

    function void check_link_up();
      if (state == FS_TRAIN && marker_sent && good_nops >= 4) begin
        state   = FS_ACTIVE;
        link_up = 1;
        $display("[%0t] far end %s: link up, %0d to replay after ack %0d", $time, name,
                 retry_queue.size(), peer_ack);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit: one lane-clock word (8 bit-times) on the link's lanes
    // ------------------------------------------------------------------------

    function void tx_word();
      foreach (out_lane[i]) out_lane[i] = 8'h00;
      foreach (out_ctl[i]) out_ctl[i] = 8'h00;
      if (measure) total_bit_times += 8;
      if (!enabled) return;

      if (state == FS_QUIET || state == FS_STOP) begin
        if (state == FS_STOP) begin
          word_count++;
          if (word_count >= stop_words) begin
            state = FS_QUIET;
            if ((peer_training || initiator) && !hold_quiet) enter_train();
          end
        end
        return;
      end

      if (state == FS_TRAIN && !tx_payload) begin
        for (int lane = 0; lane < width; lane++) begin
          out_lane[8 * base + lane] = (word_count < train_words) ? PATTERN : MARKER;
        end
        if (word_count < train_words) begin
          word_count++;
        end else begin
          marker_sent  = 1;
          tx_payload   = 1;
          first_nop_tx = 1;
          tx_time     = 0;
          tx_pos      = 0;
          tx_dword_index = 0;
          for (int lane = 0; lane < 32; lane++) tx_lfsr[lane] = lfsr_seed(lane);
          for (int g = 0; g < 4; g++) tx_window_crc[g] = 32'hFFFF_FFFF;
          check_link_up();
        end
        return;
      end

      for (int bit_time = 0; bit_time < 8; bit_time++) begin
        tx_bit_time(bit_time);
      end

      if (state == FS_DISCON && discon_done) begin
        state      = FS_STOP;
        word_count = 0;
        tx_payload = 0;
        tx_queue.delete();
        tx_queue_busy.delete();
        tx_queue_packet.delete();
      end
    endfunction

    function bit slot_time(longint t, output int slot_bit_time);
      longint offset;
      slot_bit_time = 0;
      if (retry || t < WINDOW) return 0;
      offset = t % WINDOW;
      if (offset >= SLOT_OFFSET && offset < SLOT_OFFSET + 32 / lanes_per_group()) begin
        slot_bit_time = int'(offset - SLOT_OFFSET);
        return 1;
      end
      return 0;
    endfunction

    function void tx_bit_time(int bit_time);
      int  slot_bt;
      bit  slot;
      bit  ctl;
      int  wb;
      bit  lane_bit;
      bit  busy;
      wb   = lanes_per_group();
      slot = slot_time(tx_time, slot_bt);
      ctl  = 0;
      busy = 0;

      for (int lane = 0; lane < width; lane++) begin
        int group;
        int physical;
        group    = lane / 8;
        physical = 8 * base + lane;
        if (slot) begin
          lane_bit = tx_window_last[group][slot_bt * wb + lane % 8];
          if (corrupt_window && slot_bt == 0 && lane == 0) lane_bit = !lane_bit;
        end else begin
          if (tx_pos == 0 && lane == 0) next_dword();
          lane_bit = tx_dword[tx_pos + lane];
          tx_window_crc[group] = crc_bit(tx_window_crc[group], lane_bit);
        end
        lane_bit = lane_bit ^ tx_lfsr[physical][14];
        tx_lfsr[physical] = lfsr_next(tx_lfsr[physical]);
        out_lane[physical][bit_time] = lane_bit;
      end

      if (!slot) begin
        ctl  = tx_ctl;
        busy = tx_queue_busy_now;
        tx_pos += width;
        if (tx_pos == 32) tx_pos = 0;
      end else if (slot_bt == 32 / wb - 1) begin
        if (corrupt_window) begin
          corrupt_window = 0;
          $display("[%0t] far end %s: window crc corrupted at bit-time %0d", $time, name, tx_time);
        end
      end

      if (width < 8) begin
        out_ctl[base][bit_time] = ctl;
      end else begin
        for (int k = 0; k < width / 8; k++) out_ctl[base + k][bit_time] = ctl;
      end
      if (measure && busy) busy_bit_times++;

      tx_time++;
      if (tx_time % WINDOW == 0) begin
        for (int g = 0; g < 4; g++) begin
          tx_window_last[g] = ~tx_window_crc[g];
          tx_window_crc[g]  = 32'hFFFF_FFFF;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transmit link layer
    // ------------------------------------------------------------------------

    function void next_dword();
      htl_packet packet;
      if (tx_queue.size() == 0) build_item();
      {tx_ctl, tx_dword} = tx_queue.pop_front();
      tx_queue_busy_now  = tx_queue_busy.pop_front();
      packet             = tx_queue_packet.pop_front();
      if (packet != null) begin
        packet.sent_time    = $realtime;
        packet.end_bit_time = tx_time + 32 / width - 1;
      end
      tx_dword_index++;
    endfunction

    function bit has_credit(htl_packet packet);
      if (credit_cmd[packet.vc] == 0) return 0;
      if (packet.dw.size() > cmd_dwords(packet.dw[0][5:0]) && credit_data[packet.vc] == 0) return 0;
      return 1;
    endfunction

    function void take_credit(htl_packet packet);
      sent_vc[packet.vc]++;
      credit_cmd[packet.vc]--;
      if (packet.dw.size() > cmd_dwords(packet.dw[0][5:0])) credit_data[packet.vc]--;
    endfunction

    function bit outstanding_full();
      return retry && retry_queue.size() >= MAX_OUTSTANDING;
    endfunction

    function bit return_pending();
      for (int v = 0; v < 3; v++) begin
        if (link_up && (advertise_cmd[v] != 0 || advertise_data[v] != 0)) return 1;
      end
      return retry && !hold_ack && rx_last_accepted != last_ack_sent;
    endfunction

    function void push_nop(bit discon);
      bit [11:0] credits;
      bit [7:0]  ack;
      bit [31:0] nop;
      bit        useful;
      credits = 0;
      if (link_up && !discon) begin
        for (int v = 0; v < 3; v++) begin
          int c;
          int d;
          c = advertise_cmd[v] > 3 ? 3 : advertise_cmd[v];
          d = advertise_data[v] > 3 ? 3 : advertise_data[v];
          advertise_cmd[v]  -= c;
          advertise_data[v] -= d;
          credits[4 * v +: 2]     = 2'(c);
          credits[4 * v + 2 +: 2] = 2'(d);
        end
      end
      ack    = retry ? (hold_ack ? last_ack_sent : rx_last_accepted) : 8'h00;
      useful = (credits != 0) || (retry && ack != last_ack_sent);
      last_ack_sent = ack;
      nop = make_nop(discon, credits, ack);
      tx_queue.push_back({1'b1, nop});
      tx_queue_busy.push_back(useful);
      tx_queue_packet.push_back(null);
      if (retry) begin
        bit [31:0] crc;
        crc = ~crc_dword(32'hFFFF_FFFF, nop);
        if ((corrupt_credit_nop_tx && credits != 0) || (corrupt_first_nop_tx && first_nop_tx)) begin
          crc[0] = !crc[0];
          corrupt_credit_nop_tx = 0;
          corrupt_first_nop_tx  = 0;
          forced_errors++;
          $display("[%0t] far end %s: nop %h sent with a bad crc", $time, name, nop);
        end
        first_nop_tx = 0;
        tx_queue.push_back({1'b0, crc});
        tx_queue_busy.push_back(useful);
        tx_queue_packet.push_back(null);
      end
      last_was_nop = 1;
    endfunction

    function void push_packet(htl_packet packet);
      int        commands;
      bit [31:0] crc;
      commands = cmd_dwords(packet.dw[0][5:0]);
      foreach (packet.dw[i]) begin
        tx_queue.push_back({(i < commands) ? 1'b1 : 1'b0, packet.dw[i]});
        tx_queue_busy.push_back(1);
        tx_queue_packet.push_back((i == packet.dw.size() - 1) ? packet : null);
      end
      if (retry) begin
        crc = packet.crc();
        if (packet.corrupt) begin
          crc[5] = !crc[5];
          packet.corrupt = 0;
          forced_errors++;
          $display("[%0t] far end %s: packet %0d sent with a bad crc", $time, name, packet.id);
        end
        tx_queue.push_back({1'b0, crc});
        tx_queue_busy.push_back(1);
        tx_queue_packet.push_back(null);
      end
      last_was_nop = 0;
    endfunction

    // a command code outside the table, with a good CRC in retry mode
    function void push_unknown();
      bit [31:0] dword;
      dword = {packet_id[19:0], 6'b0, 6'b111111};
      tx_queue.push_back({1'b1, dword});
      tx_queue_busy.push_back(1);
      tx_queue_packet.push_back(null);
      if (retry) begin
        tx_queue.push_back({1'b0, ~crc_dword(32'hFFFF_FFFF, dword)});
        tx_queue_busy.push_back(1);
        tx_queue_packet.push_back(null);
      end
      inject_unknown = 0;
      forced_errors++;
      last_was_nop = 0;
      $display("[%0t] far end %s: unknown command %h sent", $time, name, dword);
    endfunction

    function void build_item();
      htl_packet packet;
      bit        blocked[3];
      int        pick;

      if (state == FS_DISCON) begin
        push_nop(1);
        discon_sent++;
        if (discon_sent >= 8) discon_done = 1;
        return;
      end

      if (state == FS_ACTIVE && inject_unknown) begin
        push_unknown();
        return;
      end

      if (state != FS_ACTIVE || !send_packets) begin
        push_nop(0);
        return;
      end

      if (return_pending() && !last_was_nop) begin
        push_nop(0);
        return;
      end

      // replay first, in order
      if (retry && resend_index < retry_queue.size()) begin
        packet = retry_queue[resend_index];
        if (has_credit(packet)) begin
          take_credit(packet);
          resend_index++;
          replayed_packets++;
          push_packet(packet);
        end else begin
          push_nop(0);
        end
        return;
      end

      // new packets: first one per vc in queue order that holds credit
      pick = -1;
      if (!outstanding_full()) begin
        foreach (new_queue[i]) begin
          int v;
          v = new_queue[i].vc;
          if (!blocked[v]) begin
            if (has_credit(new_queue[i])) begin
              pick = i;
              break;
            end
            blocked[v] = 1;
          end
        end
      end
      if (pick < 0) begin
        push_nop(0);
        return;
      end

      packet = new_queue[pick];
      if (packet.align_beat && tx_dword_index_after_queue() % 4 != 0) begin
        push_nop(0);
        return;
      end
      new_queue.delete(pick);
      take_credit(packet);
      if (!packet.first_sent) begin
        packet.first_sent = 1;
        if (mirror) scoreboard.tx_expect(packet);
        else scoreboard.rx_expect(packet);
      end
      if (!retry) packet.accepted = 1;
      if (retry) begin
        last_seq   = last_seq + 1;
        packet.seq = last_seq;
        retry_queue.push_back(packet);
        resend_index = retry_queue.size();
      end
      sent_packets++;
      push_packet(packet);
    endfunction

    function longint tx_dword_index_after_queue();
      return tx_dword_index + tx_queue.size();
    endfunction

    // ------------------------------------------------------------------------
    // Receive: payload start and one deskewed lane-clock word
    // ------------------------------------------------------------------------

    function void rx_start_payload();
      if (counting_discon) end_discon_count(0);
      rx_payload      = 1;
      rx_time         = 0;
      rx_pos          = 0;
      rx_failed       = 0;
      first_nop       = 1;
      good_nops       = 0;
      rx_window_valid = 0;
      rx_packet.delete();
      rx_need = 0;
      for (int lane = 0; lane < 32; lane++) rx_lfsr[lane] = lfsr_seed(lane);
      for (int g = 0; g < 4; g++) rx_window_crc[g] = 32'hFFFF_FFFF;
      $display("[%0t] far end %s: marker received", $time, name);
    endfunction

    function void rx_word(bit [7:0] lane_word[32], bit [7:0] ctl_word[4]);
      for (int bit_time = 0; bit_time < 8; bit_time++) begin
        if (!rx_payload) return;
        rx_bit_time(lane_word, ctl_word, bit_time);
      end
    endfunction

    function void rx_bit_time(bit [7:0] lane_word[32], bit [7:0] ctl_word[4], int bit_time);
      int  slot_bt;
      bit  slot;
      int  wb;
      bit  lane_bit;
      wb   = lanes_per_group();
      slot = slot_time(rx_time, slot_bt);

      for (int lane = 0; lane < width; lane++) begin
        int group;
        int physical;
        group    = lane / 8;
        physical = 8 * base + lane;
        lane_bit = lane_word[physical][bit_time] ^ rx_lfsr[physical][14];
        rx_lfsr[physical] = lfsr_next(rx_lfsr[physical]);
        if (slot) begin
          rx_slot[group][slot_bt * wb + lane % 8] = lane_bit;
        end else begin
          if (rx_pos == 0 && lane == 0) rx_ctl_first = ctl_word[base][bit_time];
          rx_dword[rx_pos + lane] = lane_bit;
          rx_window_crc[group] = crc_bit(rx_window_crc[group], lane_bit);
        end
      end

      if (slot && slot_bt == 32 / wb - 1) begin
        for (int g = 0; g < byte_lanes(); g++) begin
          if (rx_slot[g] != rx_window_last[g]) begin
            window_failures++;
            if (!expect_window_fail && !quiet_rx) begin
              report_error($sformatf("far end %s: window crc failure, byte lane group %0d, bit-time %0d",
                                     name, g, rx_time));
            end
          end
        end
      end

      if (!slot) begin
        rx_pos += width;
        if (rx_pos == 32) begin
          rx_pos = 0;
          rx_dword_in(rx_ctl_first, rx_dword);
        end
      end

      rx_time++;
      if (rx_time % WINDOW == 0) begin
        for (int g = 0; g < 4; g++) begin
          rx_window_last[g] = ~rx_window_crc[g];
          rx_window_crc[g]  = 32'hFFFF_FFFF;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Receive link layer
    // ------------------------------------------------------------------------

    function void end_discon_count(bit restart = 1);
      counting_discon = 0;
      if (restart) begin
        rx_payload = 0;
        rx_epoch++;
      end
      $display("[%0t] far end %s: %0d DISCON NOPs received", $time, name, discon_nops_rx);
      if (discon_nops_rx != 8) begin
        report_error($sformatf("far end %s: %0d DISCON NOPs before the zeros, expected 8",
                               name, discon_nops_rx));
      end
    endfunction

    function void rx_fail(string reason);
      if (counting_discon) begin
        end_discon_count();
        return;
      end
      crc_failures++;
      rx_failed = 1;
      if (!quiet_rx) begin
        report_error($sformatf("far end %s: %s (payload bit-time %0d)", name, reason, rx_time));
      end
      if (retry) enter_discon(reason);
    endfunction

    function void rx_dword_in(bit ctl, bit [31:0] dword);
      bit [5:0] cmd;
      int       length;
      if (rx_failed || !rx_payload) return;

      if (rx_packet.size() == 0) begin
        cmd = dword[5:0];
        if (!ctl) begin
          rx_fail($sformatf("framing: data dword %h where a command was due", dword));
          return;
        end
        if (!cmd_known(cmd)) begin
          rx_fail($sformatf("framing: unknown command %b", cmd));
          return;
        end
        rx_need = packet_dwords(dword) + (retry ? 1 : 0);
        if (cmd != CMD_NOP) begin
          rx_item_busy = 1;
        end else begin
          rx_item_busy = dword[19:8] != 0 || (retry && dword[31:24] != rx_last_nop_ack);
          rx_last_nop_ack = dword[31:24];
        end
      end else begin
        int commands;
        commands = cmd_dwords(rx_packet[0][5:0]);
        if (ctl != (rx_packet.size() < commands)) begin
          rx_fail($sformatf("framing: ctl %0d at dword %0d of %h", ctl, rx_packet.size(), rx_packet[0][31:0]));
          return;
        end
      end
      rx_packet.push_back({ctl, dword});
      if (measure && rx_item_busy) rx_busy_bit_times += 32 / width;
      if (rx_packet.size() < rx_need) return;

      rx_complete();
      rx_packet.delete();
    endfunction

    function void rx_complete();
      bit [31:0] dws[$];
      bit [31:0] crc;
      int        data_dwords;
      bit [5:0]  cmd;
      int        vc;
      int        payload;
      payload = retry ? rx_packet.size() - 1 : rx_packet.size();
      for (int i = 0; i < payload; i++) dws.push_back(rx_packet[i][31:0]);
      cmd = dws[0][5:0];

      if (retry) begin
        crc = 32'hFFFF_FFFF;
        foreach (dws[i]) crc = crc_dword(crc, dws[i]);
        crc = ~crc;
        if (cmd == CMD_NOP && corrupt_credit_nop && dws[0][19:8] != 0) begin
          corrupt_credit_nop = 0;
          forced_errors++;
          $display("[%0t] far end %s: nop %h with credits taken as corrupted", $time, name, dws[0]);
          crc_failures++;
          rx_failed = 1;
          enter_discon("forced nop crc failure");
          return;
        end
        if (cmd != CMD_NOP && corrupt_rx_packet) begin
          corrupt_rx_packet = 0;
          forced_errors++;
          $display("[%0t] far end %s: packet %h taken as corrupted", $time, name, dws[0]);
          crc_failures++;
          rx_failed = 1;
          enter_discon("forced packet crc failure");
          return;
        end
        if (crc != rx_packet[payload][31:0]) begin
          rx_fail($sformatf("crc failure on %h", dws[0]));
          return;
        end
      end

      if (cmd == CMD_NOP) begin
        rx_nop(dws[0]);
        return;
      end
      if (counting_discon) begin
        report_error($sformatf("far end %s: packet %h after a DISCON NOP", name, dws[0]));
        end_discon_count();
        return;
      end

      good_nops = 0;
      vc = cmd_vc(cmd);
      data_dwords = dws.size() - cmd_dwords(cmd);
      if (free_cmd[vc] == 0 || (data_dwords > 0 && free_data[vc] == 0)) begin
        report_error($sformatf("far end %s: block sent %h on vc %0d without credit", name, dws[0], vc));
      end else begin
        free_cmd[vc]--;
        if (data_dwords > 0) free_data[vc]--;
      end
      if (retry) begin
        bit [7:0] unacknowledged;
        rx_last_accepted = rx_last_accepted + 1;
        unacknowledged = rx_last_accepted - last_ack_sent;
        if (unacknowledged > MAX_OUTSTANDING || unacknowledged == 0) begin
          report_error($sformatf("far end %s: block has %0d packets outstanding, more than %0d",
                                 name, unacknowledged == 0 ? 256 : unacknowledged, MAX_OUTSTANDING));
        end
      end
      received_packets++;
      if (mirror) scoreboard.rx_got(sublink, vc, dws);
      else scoreboard.tx_got(sublink, dws);
      consume(vc, data_dwords > 0);
    endfunction

    function void consume(int vc, bit has_data);
      htl_packet token;
      if (withhold[vc]) begin
        token = new();
        token.vc = vc;
        token.dw.push_back({26'b0, has_data ? CMD_WR_POSTED : CMD_RD_REQUEST});
        held_queue.push_back(token);
        return;
      end
      free_cmd[vc]++;
      advertise_cmd[vc]++;
      if (has_data) begin
        free_data[vc]++;
        advertise_data[vc]++;
      end
    endfunction

    function void release_held();
      htl_packet token;
      int count;
      count = held_queue.size();
      repeat (count) begin
        token = held_queue.pop_front();
        if (withhold[token.vc]) begin
          held_queue.push_back(token);
        end else begin
          consume(token.vc, token.dw[0][5:0] == CMD_WR_POSTED);
        end
      end
    endfunction

    function void rx_nop(bit [31:0] nop);
      bit [7:0] ack;
      received_nops++;
      // The block's DISCON NOPs are counted up to the zeros that follow them.
      if (nop[6]) begin
        if (counting_discon) begin
          discon_nops_rx++;
          return;
        end
        if (state == FS_ACTIVE && !quiet_rx) begin
          counting_discon = 1;
          discon_nops_rx  = 1;
        end
        enter_discon("disconnect nop received");
        return;
      end
      if (counting_discon) begin
        report_error($sformatf("far end %s: nop %h without DISCON after a DISCON NOP", name, nop));
        end_discon_count();
        return;
      end
      ack = nop[31:24];
      if (nop[23:20] != 0 || nop[7] != 0) begin
        report_error($sformatf("far end %s: nop %h has reserved bits set", name, nop));
      end
      if (retry) take_ack(ack);
      if (!retry && ack != 0) begin
        report_error($sformatf("far end %s: nop %h carries an ack in non-retry mode", name, nop));
      end
      for (int v = 0; v < 3; v++) begin
        credits_received[v] += int'(nop[8 + 4 * v +: 2]);
        credit_cmd[v]  += int'(nop[8 + 4 * v +: 2]);
        credit_data[v] += int'(nop[10 + 4 * v +: 2]);
      end
      first_nop = 0;
      good_nops++;
      check_link_up();
    endfunction

    function void take_ack(bit [7:0] ack);
      bit [7:0] distance;
      distance = last_seq - ack;
      if (distance > retry_queue.size()) begin
        if (ack_reported) return;
        ack_reported = 1;
        report_error($sformatf("far end %s: ack %0d outside the outstanding range (last sent %0d, %0d outstanding)",
                               name, ack, last_seq, retry_queue.size()));
        return;
      end
      while (retry_queue.size() > distance) begin
        htl_packet done;
        done = retry_queue.pop_front();
        done.accepted = 1;
        if (resend_index > 0) resend_index--;
      end
      peer_ack = ack;
    endfunction

  endclass

endpackage
