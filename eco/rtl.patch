diff -ruN a/rtl/htl_rx_buffer.sv b/rtl/htl_rx_buffer.sv
--- a/rtl/htl_rx_buffer.sv
+++ b/rtl/htl_rx_buffer.sv
@@ -587,6 +587,11 @@
   data_pointer_t [2:0]   readable_next;
   logic [2:0]            spill_blocked;
 
+  // A rollback keeps the write of a spill that a commit in the same beat
+  // needs. The term carries the reset as well, so that it stands alone as
+  // one net that sets the pending flag.
+  (* keep *) logic [2:0] spill_kept;
+
   always_comb begin
     for (int v = 0; v < 3; v++) begin
       logic [3:0][31:0] fresh;
@@ -669,9 +674,10 @@
       // follows a rollback before the next training, so nothing overtakes
       // the reload.
       restore_read_next[v] = 1'b0;
+      spill_kept[v]        = rst_n & wr_discard & spill_blocked[v];
       if (wr_discard) begin
         write_pointer_next[v] = data_commit_next[v];
-        spill_pending_next[v] = 1'b0;
+        spill_pending_next[v] = spill_kept[v];
         readable_next[v]      = data_commit_next[v];
         if (committed && 3'(offset) + commit_count >= 3'd4) begin
           stage_next[v] = spill;
@@ -820,6 +826,7 @@
   logic [2:0]          next_passpw;
   ahead_t [2:0]        head_entry;
   logic [1:0]          fetch_turn_reg;
+  logic [2:0]          ahead_idle;
   logic                pull_port;
   logic [6:0]          head_command_row;
 
@@ -886,6 +893,8 @@
       place    = count_reg - 2'(consumed);
     end
 
+    assign ahead_idle[v] = (count_reg == 2'd0) & ~flight_reg;
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count_reg  <= '0;
@@ -1479,6 +1488,25 @@
          & ((vc == VC_POSTED) | passpw | cleared);
   endfunction
 
+  // A committed head whose command is in the memory, or waits there as a
+  // lone even response for a write port, but is not read ahead yet cannot
+  // be offered, and the round robin would pass over its VC. While any VC
+  // has such a head, no head of the sublink is offered, so the choice waits
+  // for the command. The hold is judged from registers and acts a cycle
+  // later, when the VC that just started is last in turn anyway.
+  logic [2:0] head_unread;
+  logic       pair_waiting;
+  (* keep *) logic hold_heads;
+
+  always_comb begin
+    pair_waiting = pair_valid_reg & ~pair_written_reg & (pair_slot_reg == head_reg[VC_RESPONSE]);
+    for (int v = 0; v < 3; v++) begin
+      head_unread[v] = ahead_idle[v] & slot_cleared(commit_reg[v] - head_reg[v])
+                     & (slot_cleared(written_reg[v] - head_reg[v]) | ((v == VC_RESPONSE) & pair_waiting));
+    end
+    hold_heads = |head_unread;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       posted_departed_reg <= '0;
@@ -1486,7 +1514,7 @@
     end else begin
       posted_departed_reg <= posted_departed_next;
       for (int v = 0; v < 3; v++) begin
-        if (wr_discard) begin
+        if (wr_discard || hold_heads) begin
           head_ready_reg[v] <= 1'b0;
         end else if (started && read_vc == 2'(v)) begin
           head_ready_reg[v] <= slot_ready(2'(v), head_reg[v] + 6'd1, next_present[v],
