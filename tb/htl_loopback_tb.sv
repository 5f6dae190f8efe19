// ----------------------------------------------------------------------------
// htl_loopback_tb.sv              far-end model against itself
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_loopback_tb;

  import htl_tb_pkg::*;

  // ==========================================================================
  // Clocks and the two link ends
  // ==========================================================================

  logic [3:0]       clock_a = '0;
  logic [3:0]       clock_b = '0;
  logic [3:0][63:0] cad_ab;
  logic [3:0][7:0]  ctl_ab;
  logic [3:0][63:0] cad_ba;
  logic [3:0][7:0]  ctl_ba;

  for (genvar k = 0; k < 4; k++) begin : g_clock
    initial begin
      #(100 * k + 37);
      forever #714 clock_a[k] = ~clock_a[k];
    end
    initial begin
      #(173 * k + 500);
      forever #714 clock_b[k] = ~clock_b[k];
    end
  end

  htl_far_end end_a (
    .tx_clk (clock_a),
    .tx_cad (cad_ab),
    .tx_ctl (ctl_ab),
    .rx_clk (clock_b),
    .rx_cad (cad_ba),
    .rx_ctl (ctl_ba)
  );

  htl_far_end end_b (
    .tx_clk (clock_b),
    .tx_cad (cad_ba),
    .tx_ctl (ctl_ba),
    .rx_clk (clock_a),
    .rx_cad (cad_ab),
    .rx_ctl (ctl_ab)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic htl_packet random_packet(int sublink);
    int pick;
    pick = $urandom_range(0, 5);
    case (pick)
      0:       return make_packet(CMD_WR_POSTED, 15, 0, sublink);
      1:       return make_packet(CMD_WR_POSTED, $urandom_range(0, 15), 0, sublink);
      2:       return make_packet(CMD_WR_NONPOSTED, $urandom_range(0, 15), $urandom_range(0, 1), sublink);
      3:       return make_packet(CMD_RD_REQUEST, 0, $urandom_range(0, 1), sublink);
      4:       return make_packet(CMD_RD_RESPONSE, $urandom_range(0, 15), $urandom_range(0, 1), sublink);
      default: return make_packet(CMD_TGT_DONE, 0, 0, sublink);
    endcase
  endfunction

  task automatic wait_up(int links);
    int guard;
    guard = 0;
    while (!(end_a.link[0].link_up && end_b.link[0].link_up
             && (links < 2 || (end_a.link[1].link_up && end_b.link[1].link_up)))) begin
      #1428;
      guard++;
      if (guard > 20000) begin
        report_error("link never came up");
        return;
      end
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (scoreboard.rx_pending() + scoreboard.tx_pending() != 0
           || end_a.link[0].new_queue.size() + end_b.link[0].new_queue.size()
              + end_a.link[1].new_queue.size() + end_b.link[1].new_queue.size() != 0) begin
      #1428;
      guard++;
      if (guard > 40000) begin
        report_error("traffic never drained");
        return;
      end
    end
  endtask

  task automatic scenario(string label, bit ganged, bit retry, int width0, int width1,
                          int count, bit inject);
    int links;
    links = ganged ? 1 : 2;
    $display("loopback %s: ganged %0d retry %0d widths %0d %0d", label, ganged, retry, width0, width1);
    end_a.configure(ganged, retry, width0, width1);
    end_b.configure(ganged, retry, width0, width1);
    for (int l = 0; l < 2; l++) begin
      end_b.link[l].window_failures = 0;
      end_a.link[l].disconnects = 0;
      end_b.link[l].disconnects = 0;
      end_a.link[l].cold_reset();
      end_b.link[l].cold_reset();
      end_b.link[l].mirror = 1;
      end_a.link[l].initiator = 1;
    end
    #20000;
    for (int l = 0; l < links; l++) end_a.link[l].enter_train();
    wait_up(links);
    for (int i = 0; i < count; i++) begin
      for (int l = 0; l < links; l++) begin
        end_a.link[l].new_queue.push_back(random_packet(l));
        end_b.link[l].new_queue.push_back(random_packet(l));
      end
    end
    if (inject) begin
      #30000;
      if (retry) begin
        end_b.link[0].quiet_rx = 1;
        end_a.link[0].quiet_rx = 1;
        end_a.link[0].new_queue[0].corrupt = 1;
        end_a.link[0].corrupt_credit_nop = 1;
      end else begin
        end_b.link[0].expect_window_fail = 1;
        end_a.link[0].corrupt_window = 1;
      end
    end
    drain();
    if (inject && !retry && end_b.link[0].window_failures != 1) begin
      report_error($sformatf("corrupted window seen %0d times", end_b.link[0].window_failures));
    end
    if (inject && retry && end_a.link[0].disconnects + end_b.link[0].disconnects == 0) begin
      report_error("forced crc error caused no disconnect");
    end
    $display("loopback %s: %0d and %0d packets delivered, disconnects %0d %0d, busy %0d of %0d",
             label, scoreboard.rx_delivered, scoreboard.tx_delivered,
             end_a.link[0].disconnects, end_b.link[0].disconnects,
             end_a.link[0].busy_bit_times, end_a.link[0].total_bit_times);
    for (int l = 0; l < 2; l++) begin
      end_a.link[l].quiet_rx = 0;
      end_b.link[l].quiet_rx = 0;
      end_b.link[l].expect_window_fail = 0;
    end
  endtask

  initial begin
    scoreboard = new();
    #1;
    end_a.set_skew(11, 3, 1, 1);
    end_b.set_skew(29, 3, 0, 0);
    scenario("32 retry", 1, 1, 32, 0, 60, 1);
    scenario("32 nonretry", 1, 0, 32, 0, 60, 1);
    scenario("2 retry", 1, 1, 2, 0, 6, 1);
    scenario("4 nonretry", 1, 0, 4, 0, 10, 1);
    scenario("8 retry", 1, 1, 8, 0, 20, 0);
    scenario("16 nonretry", 1, 0, 16, 0, 30, 0);
    scenario("unganged retry", 0, 1, 16, 8, 30, 1);
    scoreboard.final_check();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    #60ms;
    report_error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
