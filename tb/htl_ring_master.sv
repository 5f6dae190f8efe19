// ----------------------------------------------------------------------------
// htl_ring_master.sv              register ring master and frame checker
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module htl_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [3:0] ring_node_id,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  import htl_tb_pkg::*;

  localparam int DELAY = 8;

  // ==========================================================================
  // Byte timing: every byte leaves exactly 8 cycles after it entered
  // ==========================================================================

  longint    edge_count;
  longint    in_edges[$];
  bit [7:0]  in_bytes[$];
  bit [7:0]  out_bytes[$];
  int        frames_checked;
  bit        drop_expected;

  // The node enters reset on the third edge after ring_rst_n falls, and its
  // output register clears on the fourth, so the output is judged from the
  // fifth edge on.
  int        reset_edges;

  always @(posedge ring_clk) begin
    edge_count++;
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (!ring_rst_n) begin
      if (reset_edges > 4 && ring_out_valid === 1'b1) report_error("ring_out_valid high during ring reset");
      in_edges.delete();
      in_bytes.delete();
    end else begin
      if (ring_out_valid === 1'b1) begin
        if (in_edges.size() == 0) begin
          if (!drop_expected) report_error($sformatf("ring: byte %h out with no byte in", ring_out_data));
        end else begin
          longint entered;
          entered = in_edges.pop_front();
          void'(in_bytes.pop_front());
          if (edge_count - entered != DELAY) begin
            report_error($sformatf("ring: byte %h took %0d cycles", ring_out_data, edge_count - entered));
          end
          out_bytes.push_back(ring_out_data);
        end
      end else if (ring_out_valid !== 1'b0) begin
        report_error("ring_out_valid unknown");
      end
      if (ring_in_valid) begin
        in_edges.push_back(edge_count);
        in_bytes.push_back(ring_in_data);
      end
    end
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Bytes change 100 ps after the edge: a nonblocking update from a waiting
  // task was seen to reach the node's input logic one edge late.
  task automatic send_frame(bit [7:0] frame[7]);
    for (int i = 0; i < 7; i++) begin
      @(posedge ring_clk);
      #100ps;
      ring_in_valid = 1'b1;
      ring_in_data  = frame[i];
    end
    @(posedge ring_clk);
    #100ps;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // one request; returns the response's data and status
  task automatic access(bit write, bit [3:0] node, bit [7:0] address, bit [31:0] wdata,
                        output bit [31:0] rdata, output bit [7:0] status);
    bit [7:0] frame[7];
    bit [7:0] response[7];
    int       guard;
    frame[0] = {write ? 2'b10 : 2'b01, 2'b00, node};
    frame[1] = address;
    frame[2] = write ? wdata[7:0]   : 8'h00;
    frame[3] = write ? wdata[15:8]  : 8'h00;
    frame[4] = write ? wdata[23:16] : 8'h00;
    frame[5] = write ? wdata[31:24] : 8'h00;
    frame[6] = 8'h00;
    out_bytes.delete();
    send_frame(frame);
    guard = 0;
    while (out_bytes.size() < 7 && guard < 40) begin
      @(posedge ring_clk);
      guard++;
    end
    if (out_bytes.size() < 7) begin
      report_error($sformatf("ring: no response to %s of %h", write ? "write" : "read", address));
      rdata  = 0;
      status = 8'hFF;
      return;
    end
    foreach (response[i]) response[i] = out_bytes[i];
    out_bytes.delete();
    frames_checked++;

    if (node == ring_node_id) begin
      if (response[0] != {2'b11, frame[0][5:0]}) begin
        report_error($sformatf("ring: response header %h to request %h", response[0], frame[0]));
      end
    end else begin
      foreach (frame[i]) begin
        if (response[i] != frame[i]) begin
          report_error($sformatf("ring: frame to node %0d changed in byte %0d (%h to %h)", node, i,
                                 frame[i], response[i]));
        end
      end
    end
    if (response[1] != address) report_error($sformatf("ring: address %h came back as %h", address, response[1]));
    if (write && {response[5], response[4], response[3], response[2]} != wdata) begin
      report_error($sformatf("ring: write data %h came back as %h", wdata,
                             {response[5], response[4], response[3], response[2]}));
    end
    rdata  = {response[5], response[4], response[3], response[2]};
    status = response[6];
  endtask

  // request frame as one word, byte i in bits [8i+7:8i]
  function automatic bit [55:0] request(bit write, bit [3:0] node, bit [7:0] address, bit [31:0] wdata);
    return {8'h00, write ? wdata : 32'h0, address, write ? 2'b10 : 2'b01, 2'b00, node};
  endfunction

  // frames back to back with no idle cycle, after the first bytes of a
  // broken frame and one idle cycle
  task automatic send_train(bit [55:0] frames[$], bit [55:0] broken_frame, int broken,
                            output bit [55:0] responses[$]);
    int guard;
    int total;
    out_bytes.delete();
    responses.delete();
    for (int i = 0; i < broken; i++) begin
      @(posedge ring_clk);
      #100ps;
      ring_in_valid = 1'b1;
      ring_in_data  = broken_frame[8 * i +: 8];
    end
    if (broken != 0) begin
      @(posedge ring_clk);
      #100ps;
      ring_in_valid = 1'b0;
    end
    foreach (frames[f]) begin
      for (int i = 0; i < 7; i++) begin
        @(posedge ring_clk);
        #100ps;
        ring_in_valid = 1'b1;
        ring_in_data  = frames[f][8 * i +: 8];
      end
    end
    @(posedge ring_clk);
    #100ps;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    total = broken + 7 * frames.size();
    guard = 0;
    while (out_bytes.size() < total && guard < 40) begin
      @(posedge ring_clk);
      guard++;
    end
    if (out_bytes.size() < total) begin
      report_error($sformatf("ring: %0d of %0d bytes back from a train of frames", out_bytes.size(), total));
      return;
    end
    for (int f = 0; f < frames.size(); f++) begin
      bit [55:0] response;
      for (int i = 0; i < 7; i++) response[8 * i +: 8] = out_bytes[broken + 7 * f + i];
      responses.push_back(response);
    end
    out_bytes.delete();
    frames_checked += frames.size();
  endtask

  task automatic read(bit [7:0] address, output bit [31:0] data, output bit [7:0] status);
    access(0, ring_node_id, address, 0, data, status);
  endtask

  task automatic write(bit [7:0] address, bit [31:0] data, output bit [7:0] status);
    bit [31:0] ignored;
    access(1, ring_node_id, address, data, ignored, status);
  endtask

  // read with the expected outcome
  task automatic expect_read(bit [7:0] address, bit [31:0] mask, bit [31:0] value, bit [7:0] want_status = 0);
    bit [31:0] data;
    bit [7:0]  status;
    read(address, data, status);
    if (status != want_status || (data & mask) != (value & mask)) begin
      report_error($sformatf("ring: read %h gave %h status %0d, expected %h (mask %h) status %0d",
                             address, data, status, value, mask, want_status));
    end
  endtask

  task automatic expect_write(bit [7:0] address, bit [31:0] data, bit [7:0] want_status = 0);
    bit [7:0] status;
    write(address, data, status);
    if (status != want_status) begin
      report_error($sformatf("ring: write %h to %h gave status %0d, expected %0d", data, address,
                             status, want_status));
    end
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  end

endmodule
