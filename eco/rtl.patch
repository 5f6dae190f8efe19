diff -ruN a/rtl/htl_rx_buffer.sv b/rtl/htl_rx_buffer.sv
--- a/rtl/htl_rx_buffer.sv
+++ b/rtl/htl_rx_buffer.sv
@@ -820,6 +820,7 @@
   logic [2:0]          next_passpw;
   ahead_t [2:0]        head_entry;
   logic [1:0]          fetch_turn_reg;
+  logic [2:0]          ahead_idle;
   logic                pull_port;
   logic [6:0]          head_command_row;
 
@@ -886,6 +887,8 @@
       place    = count_reg - 2'(consumed);
     end
 
+    assign ahead_idle[v] = (count_reg == 2'd0) & ~flight_reg;
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count_reg  <= '0;
@@ -1479,6 +1482,24 @@
          & ((vc == VC_POSTED) | passpw | cleared);
   endfunction
 
+  // A committed head whose row is in the memory but whose command has not
+  // been read ahead yet cannot be offered, and the round robin would pass
+  // over its VC. While any VC has such a head, no head of the sublink is
+  // offered, so the choice waits for the read-ahead. The hold is judged from
+  // registers and acts a cycle later, when the VC that just started is last
+  // in turn anyway.
+  logic [2:0] head_unread;
+  (* keep *) logic hold_heads;
+
+  always_comb begin
+    for (int v = 0; v < 3; v++) begin
+      head_unread[v] = ahead_idle[v]
+                     & slot_cleared(commit_reg[v] - head_reg[v])
+                     & slot_cleared(written_reg[v] - head_reg[v]);
+    end
+    hold_heads = |head_unread;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       posted_departed_reg <= '0;
@@ -1486,7 +1507,7 @@
     end else begin
       posted_departed_reg <= posted_departed_next;
       for (int v = 0; v < 3; v++) begin
-        if (wr_discard) begin
+        if (wr_discard || hold_heads) begin
           head_ready_reg[v] <= 1'b0;
         end else if (started && read_vc == 2'(v)) begin
           head_ready_reg[v] <= slot_ready(2'(v), head_reg[v] + 6'd1, next_present[v],
