diff -ruN a/rtl/htl_rx_buffer.sv b/rtl/htl_rx_buffer.sv
--- a/rtl/htl_rx_buffer.sv
+++ b/rtl/htl_rx_buffer.sv
@@ -392,6 +392,7 @@
 
   posted_count_t [ORDERED-1:0] slot_tag_next;
   logic [95:0][1:0]        slot_window_next;
+  logic [95:0]             slot_ended;
   slot_pointer_t [2:0]     written_reg;
   slot_pointer_t [2:0]     written_next;
   logic [1:0]       marked_write_reg;
@@ -460,6 +461,7 @@
 
     slot_tag_next     = slot_tag_reg;
     slot_window_next  = slot_window_reg;
+    slot_ended        = '0;
     row_in_b_next     = row_in_b_reg;
     row_both_next     = row_both_reg;
 
@@ -500,6 +502,7 @@
         for (int k = -1; k < ((v == 2) ? 4 : 2); k++) begin
           if (rank_end[v][k + 1] && alloc_onehot_reg[v][(e - k) & 31]) begin
             slot_window_next[32*v + e] = wr_window;
+            slot_ended[32*v + e]       = 1'b1;
           end
         end
       end
@@ -587,6 +590,11 @@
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
@@ -669,9 +677,10 @@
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
@@ -820,6 +829,7 @@
   logic [2:0]          next_passpw;
   ahead_t [2:0]        head_entry;
   logic [1:0]          fetch_turn_reg;
+  logic [2:0]          ahead_idle;
   logic                pull_port;
   logic [6:0]          head_command_row;
 
@@ -886,6 +896,8 @@
       place    = count_reg - 2'(consumed);
     end
 
+    assign ahead_idle[v] = (count_reg == 2'd0) & ~flight_reg;
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count_reg  <= '0;
@@ -918,42 +930,27 @@
   // it cut short is never checked. Every packet committed before the first
   // beat of the new payload therefore returns its credits when it leaves,
   // whatever its window. The packets of a failing window keep theirs until
-  // a core reset. Each group is a range of slots per VC that ends at the
-  // commit pointer of its event and that the head leaves in order.
-  logic                fail_now;
-  logic [2:0]          stale_valid_reg;
-  slot_pointer_t [2:0] stale_end_reg;
-  logic [2:0]          frozen_valid_reg;
-  slot_pointer_t [2:0] frozen_end_reg;
-  logic [1:0]          frozen_window_reg;
+  // a core reset. Each slot keeps this in two flags and not as a window
+  // number, because a packet can stay while the 2-bit number comes round
+  // again, and a second FATAL can come before the packets of the first
+  // leave. A passing window marks every slot of its number, since no later
+  // window of that number has started yet.
+  logic        fail_now;
+  logic [95:0] slot_passed_reg;
+  logic [95:0] slot_frozen_reg;
 
   assign fail_now = window_fail & ~cfg_retry;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      stale_valid_reg   <= '0;
-      stale_end_reg     <= '0;
-      frozen_valid_reg  <= '0;
-      frozen_end_reg    <= '0;
-      frozen_window_reg <= '0;
+      slot_passed_reg <= '0;
+      slot_frozen_reg <= '0;
     end else begin
-      for (int v = 0; v < 3; v++) begin
-        if (wr_first) begin
-          stale_valid_reg[v] <= 1'b1;
-          stale_end_reg[v]   <= commit_reg[v];
-        end else if (head_reg[v] == stale_end_reg[v]) begin
-          stale_valid_reg[v] <= 1'b0;
-        end
-
-        if (fail_now) begin
-          frozen_valid_reg[v] <= 1'b1;
-          frozen_end_reg[v]   <= commit_next[v];
-        end else if (head_reg[v] == frozen_end_reg[v]) begin
-          frozen_valid_reg[v] <= 1'b0;
-        end
-      end
-      if (fail_now) begin
-        frozen_window_reg <= window_pass_number;
+      for (int e = 0; e < 96; e++) begin
+        logic match;
+        match              = (slot_window_reg[e] == window_pass_number);
+        slot_passed_reg[e] <= ~slot_ended[e] & (slot_passed_reg[e] | wr_first | (window_pass & match));
+        slot_frozen_reg[e] <= ~slot_ended[e] & (slot_frozen_reg[e] | (fail_now & ~slot_passed_reg[e] & match));
       end
     end
   end
@@ -976,10 +973,10 @@
       head_cleared[v] = (v != 0) & slot_cleared(clear_reg[v / 2] - head_reg[v]);
       next_cleared[v] = (v != 0) & slot_cleared(clear_reg[v / 2] - head_reg[v] - 6'd1);
       head_window[v]  = slot_window_reg[{2'(v), head_reg[v][4:0]}];
-      head_stale[v]   = wr_first | (stale_valid_reg[v] & slot_cleared(stale_end_reg[v] - head_reg[v]));
-      head_frozen[v]  = (fail_now & (head_window[v] == window_pass_number))
-                      | (frozen_valid_reg[v] & slot_cleared(frozen_end_reg[v] - head_reg[v])
-                         & (head_window[v] == frozen_window_reg));
+      head_stale[v]   = wr_first | slot_passed_reg[{2'(v), head_reg[v][4:0]}];
+      head_frozen[v]  = slot_frozen_reg[{2'(v), head_reg[v][4:0]}]
+                      | (fail_now & ~slot_passed_reg[{2'(v), head_reg[v][4:0]}]
+                         & (head_window[v] == window_pass_number));
     end
   end
 
@@ -1085,8 +1082,10 @@
   logic                open_stale_now;
   logic                open_frozen_now;
 
-  assign open_stale_now  = open_stale_reg | wr_first;
-  assign open_frozen_now = open_frozen_reg | (fail_now & (open_window_reg == window_pass_number));
+  // A window that passes while its packet is open marks it passed, like
+  // the slots of that window.
+  assign open_stale_now  = open_stale_reg | wr_first | (window_pass & (open_window_reg == window_pass_number));
+  assign open_frozen_now = open_frozen_reg | (fail_now & ~open_stale_reg & (open_window_reg == window_pass_number));
 
   logic                carry_valid_reg;
   logic [1:0]          carry_vc_reg;
@@ -1479,6 +1478,25 @@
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
@@ -1486,7 +1504,7 @@
     end else begin
       posted_departed_reg <= posted_departed_next;
       for (int v = 0; v < 3; v++) begin
-        if (wr_discard) begin
+        if (wr_discard || hold_heads) begin
           head_ready_reg[v] <= 1'b0;
         end else if (started && read_vc == 2'(v)) begin
           head_ready_reg[v] <= slot_ready(2'(v), head_reg[v] + 6'd1, next_present[v],
