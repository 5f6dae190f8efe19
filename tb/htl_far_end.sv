// ----------------------------------------------------------------------------
// htl_far_end.sv                  far-end link partner at the PHY lanes
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_far_end (
  input  logic [3:0]       tx_clk,
  output logic [3:0][63:0] tx_cad,
  output logic [3:0][7:0]  tx_ctl,
  input  logic [3:0]       rx_clk,
  input  logic [3:0][63:0] rx_cad,
  input  logic [3:0][7:0]  rx_ctl
);

  import htl_tb_pkg::*;

  // ==========================================================================
  // Links and lane ownership
  // ==========================================================================

  htl_link_end link[2];
  bit          ganged = 1;
  int          owner[4] = '{0, 0, 0, 0};
  int          config_seen[2];

  // skews: transmit side models our own PHY, receive side the block's PHY
  int          tx_skew[4];
  int          tx_delay[32];
  int          rx_skew[4];
  int          rx_delay[32];

  initial begin
    link[0] = new("sublink0", 0);
    link[1] = new("sublink1", 1);
    link[1].base = 2;
  end

  function automatic void update_owners();
    for (int k = 0; k < 4; k++) owner[k] = -1;
    for (int l = 0; l < 2; l++) begin
      if (l == 1 && ganged) continue;
      if (!link[l].enabled) continue;
      for (int j = 0; j < link[l].byte_lanes(); j++) owner[link[l].base + j] = l;
    end
  endfunction

  function automatic void configure(bit is_ganged, bit retry, int width0, int width1);
    ganged = is_ganged;
    link[0].width   = width0;
    link[0].retry   = retry;
    link[0].enabled = 1;
    link[1].width   = width1;
    link[1].retry   = retry;
    link[1].enabled = !is_ganged;
    update_owners();
  endfunction

  // ==========================================================================
  // Transmit lanes
  // ==========================================================================

  bit [71:0] tx_fifo[4][$];
  bit [7:0]  tx_prev[32];
  bit [7:0]  tx_prev_ctl[4];

  function automatic void generate_word(int k);
    int l;
    l = owner[k];
    if (l < 0) begin
      tx_fifo[k].push_back('0);
      return;
    end
    link[l].tx_word();
    for (int j = 0; j < 4; j++) begin
      if (owner[j] == l) begin
        bit [63:0] cad;
        for (int b = 0; b < 8; b++) cad[8 * b +: 8] = link[l].out_lane[8 * j + b];
        tx_fifo[j].push_back({link[l].out_ctl[j], cad});
      end
    end
  endfunction

  function automatic bit [7:0] delay_word(bit [7:0] word, bit [7:0] previous, int delay);
    bit [15:0] joined;
    joined = {word, previous};
    return joined[15 - delay -: 8];
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_tx
    always @(posedge tx_clk[k]) begin
      bit [71:0] word;
      bit [63:0] cad;
      bit [7:0]  ctl;
      if (link[0] != null) begin
        check_config();
        if (tx_fifo[k].size() == 0) generate_word(k);
        word = tx_fifo[k].pop_front();
        for (int b = 0; b < 8; b++) begin
          cad[8 * b +: 8] = delay_word(word[8 * b +: 8], tx_prev[8 * k + b], tx_delay[8 * k + b]);
          tx_prev[8 * k + b] = word[8 * b +: 8];
        end
        ctl = delay_word(word[71:64], tx_prev_ctl[k], tx_delay[8 * k]);
        tx_prev_ctl[k] = word[71:64];
        tx_cad[k] <= cad;
        tx_ctl[k] <= ctl;
      end
    end
  end

  // ==========================================================================
  // Receive lanes: skew, bit alignment, marker, deskew
  // ==========================================================================

  bit [71:0] rx_fifo[4][$];
  bit [7:0]  rx_prev_raw[36];
  bit [7:0]  rx_prev_delayed[36];
  int        rx_run[36][8];
  int        rx_rotation[36];
  bit        rx_locked[36];
  bit        rx_marker[4];
  int        rx_epoch[4];
  bit [71:0] rx_deskew[4][$];
  bit [7:0]  aligned[36];

  // word skew is the depth of each byte lane's queue
  function automatic void refill();
    for (int k = 0; k < 4; k++) begin
      tx_fifo[k].delete();
      rx_fifo[k].delete();
      repeat (tx_skew[k]) tx_fifo[k].push_back('0);
      repeat (rx_skew[k]) rx_fifo[k].push_back('0);
    end
  endfunction

  // xorshift, so both simulators draw the same skews from one seed
  int unsigned skew_state;

  function automatic int draw(int range);
    skew_state ^= skew_state << 13;
    skew_state ^= skew_state >> 17;
    skew_state ^= skew_state << 5;
    return int'(skew_state % range);
  endfunction

  // within one byte lane the bit lanes must stay under 8 bit-times apart
  function automatic void set_skew(int unsigned seed, int max_word_skew, bit tx_bits, bit rx_bits);
    skew_state = seed | 1;
    for (int k = 0; k < 4; k++) begin
      tx_skew[k] = draw(max_word_skew + 1);
      rx_skew[k] = draw(max_word_skew + 1);
    end
    for (int i = 0; i < 32; i++) begin
      tx_delay[i] = tx_bits ? draw(8) : 0;
      rx_delay[i] = rx_bits ? draw(8) : 0;
    end
    refill();
    $display("far end skew: tx words %0d %0d %0d %0d, rx words %0d %0d %0d %0d",
             tx_skew[0], tx_skew[1], tx_skew[2], tx_skew[3],
             rx_skew[0], rx_skew[1], rx_skew[2], rx_skew[3]);
  endfunction

  bit        check_pattern_count = 1;
  int        rx_last_run[36];

  function automatic int rx_run_before_marker(int k);
    return rx_last_run[8 * k];
  endfunction

  // index 32 + k is the CTL lane of byte lane k
  function automatic void align_lane(int i, bit [7:0] raw, int delay, bit search);
    bit [7:0]  delayed;
    bit [15:0] joined;
    delayed = delay_word(raw, rx_prev_raw[i], delay);
    rx_prev_raw[i] = raw;
    joined = {delayed, rx_prev_delayed[i]};
    rx_prev_delayed[i] = delayed;
    if (i < 32) begin
      rx_last_run[i] = rx_run[i][rx_rotation[i]];
      for (int r = 0; r < 8; r++) begin
        if (joined[r +: 8] == PATTERN) rx_run[i][r]++;
        else rx_run[i][r] = 0;
        if (search && rx_run[i][r] >= 4) begin
          rx_rotation[i] = r;
          rx_locked[i]   = 1;
        end
      end
    end
    aligned[i] = joined[rx_rotation[i] +: 8];
  endfunction

  bit lane_zero_reported;

  function automatic bit all_active();
    for (int l = 0; l < 2; l++) begin
      if (link[l].enabled && !(l == 1 && ganged) && link[l].state != FS_ACTIVE) return 0;
    end
    return 1;
  endfunction

  // bit lanes of a byte lane beyond a link of fewer than 8 lanes
  function automatic bit [63:0] unused_bits(int k);
    bit [63:0] mask;
    int        l;
    l = owner[k];
    mask = '0;
    for (int b = lanes_in(l, k); b < 8; b++) mask[8 * b +: 8] = 8'hFF;
    return rx_cad[k] & mask;
  endfunction

  function automatic int lanes_in(int l, int k);
    int lanes;
    lanes = link[l].width - 8 * (k - link[l].base);
    return lanes > 8 ? 8 : lanes;
  endfunction

  function automatic void sync_epoch(int k);
    int l;
    l = owner[k];
    if (l < 0) return;
    if (rx_epoch[k] != link[l].rx_epoch) begin
      rx_epoch[k]  = link[l].rx_epoch;
      rx_marker[k] = 0;
      rx_deskew[k].delete();
      for (int b = 0; b < 8; b++) rx_locked[8 * k + b] = 0;
    end
  endfunction

  function automatic void deskew(int l);
    bit [7:0] lane_word[32];
    bit [7:0] ctl_word[4];
    bit       ready;
    int       epoch;
    for (int k = 0; k < 4; k++) begin
      if (owner[k] == l) begin
        sync_epoch(k);
        if (!rx_marker[k]) return;
      end
    end
    if (!link[l].rx_payload) link[l].rx_start_payload();
    epoch = link[l].rx_epoch;
    while (1) begin
      ready = 1;
      for (int k = 0; k < 4; k++) begin
        if (owner[k] == l && rx_deskew[k].size() == 0) ready = 0;
      end
      if (!ready || link[l].rx_epoch != epoch) return;
      foreach (lane_word[i]) lane_word[i] = 0;
      foreach (ctl_word[i]) ctl_word[i] = 0;
      for (int k = 0; k < 4; k++) begin
        if (owner[k] == l) begin
          bit [71:0] word;
          word = rx_deskew[k].pop_front();
          for (int b = 0; b < 8; b++) lane_word[8 * k + b] = word[8 * b +: 8];
          ctl_word[k] = word[71:64];
        end
      end
      link[l].rx_word(lane_word, ctl_word);
    end
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_rx
    always @(posedge rx_clk[k]) begin
      bit [71:0] word;
      int        l;
      bit        search;
      bit        marker;
      bit [71:0] aligned_word;
      if (link[0] != null) begin
        check_config();
        if (all_active() && (owner[k] < 0 ? {rx_ctl[k], rx_cad[k]} != '0 : unused_bits(k) != '0)) begin
          if (!lane_zero_reported) begin
            report_error($sformatf("far end: byte lane %0d outside the link carries %h %h", k, rx_ctl[k], rx_cad[k]));
          end
          lane_zero_reported = 1;
        end
        rx_fifo[k].push_back({rx_ctl[k], rx_cad[k]});
        word = rx_fifo[k].pop_front();
        l = owner[k];
        if (l >= 0) sync_epoch(k);
        search = (l >= 0) && !rx_marker[k];
        for (int b = 0; b < 8; b++) begin
          align_lane(8 * k + b, word[8 * b +: 8], rx_delay[8 * k + b], search);
        end
        rx_rotation[32 + k] = rx_rotation[8 * k];
        align_lane(32 + k, word[71:64], rx_delay[8 * k], 0);

        if (l >= 0) begin
          if (link[l].measure && k == link[l].base) link[l].rx_total_bit_times += 8;
          for (int b = 0; b < 8; b++) aligned_word[8 * b +: 8] = aligned[8 * k + b];
          aligned_word[71:64] = aligned[32 + k];
          if (search) begin
            marker = 1;
            for (int b = 0; b < lanes_in(l, k); b++) begin
              if (!rx_locked[8 * k + b] || aligned[8 * k + b] != MARKER) marker = 0;
            end
            if (marker) begin
              rx_marker[k] = 1;
              rx_deskew[k].delete();
              if (check_pattern_count && rx_run_before_marker(k) != 64) begin
                report_error($sformatf("far end: byte lane %0d saw %0d PATTERN words before MARKER, expected 64",
                                       k, rx_run_before_marker(k)));
              end
            end else if (k == link[l].base && rx_locked[8 * k]
                         && rx_run[8 * k][rx_rotation[8 * k]] >= 4) begin
              link[l].peer_pattern_seen();
            end
          end else begin
            rx_deskew[k].push_back(aligned_word);
          end
          deskew(l);
        end
      end
    end
  end

  // ==========================================================================
  // Width changes take effect at the next training
  // ==========================================================================

  function automatic void check_config();
    for (int l = 0; l < 2; l++) begin
      if (config_seen[l] != link[l].trainings) begin
        config_seen[l] = link[l].trainings;
        update_owners();
      end
    end
  endfunction

endmodule
