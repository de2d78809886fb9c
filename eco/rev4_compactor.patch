--- a/rtl/request_compactor.sv
+++ b/rtl/request_compactor.sv
@@ -84,6 +84,10 @@
   logic [15:0][13:0]      slot_fields [SLOTS];
   logic [8:0]             slot_addr [SLOTS];
   logic [1:0]             slot_tag [SLOTS];
+  logic [15:0]            head_windows_q;
+  logic [15:0]            next_windows_q;
+  logic                   head_last_q;
+  logic                   next_last_q;
 
   assign tail = head + count[1:0];
   assign next = head + 2'd1;
@@ -136,8 +140,8 @@
 
   assign head_valid = count != 3'd0;
   assign next_valid = count > 3'd1;
-  assign head_windows = slot_windows[head];
-  assign next_windows = next_valid ? slot_windows[next] : '0;
+  assign head_windows = head_windows_q;
+  assign next_windows = next_valid ? next_windows_q : '0;
   assign head_fields = slot_fields[head];
   assign next_fields = slot_fields[next];
 
@@ -148,7 +152,7 @@
 
   assign head_any = |head_windows;
   assign head_pair = |head_rest;
-  assign next_pair = head_any & !head_pair & !slot_last[head] & (|next_windows);
+  assign next_pair = head_any & !head_pair & !head_last_q & (|next_windows);
   assign end_word = head_valid & !head_any;
 
   assign head_left = head_rest & ~second_onehot;
@@ -201,19 +205,62 @@
 
   assign output_free = !output_valid | fifo_ready;
   assign emit = output_free & head_valid;
-  assign head_retire = emit & (end_word | (!slot_last[head] & head_left == '0));
-  assign next_retire = emit & next_pair & !slot_last[next] & next_left == '0;
+  assign head_retire = emit & (end_word | (!head_last_q & head_left == '0));
+  assign next_retire = emit & next_pair & !next_last_q & next_left == '0;
   assign retire_count = 2'(head_retire) + 2'(next_retire);
 
+  // Head and next copies
+  // The window search starts at flop copies of the head and next entries, since the slot select by head
+  // and its fanout put about a nanosecond in front of it. Each copy is loaded with what its slot holds after
+  // this cycle's update, and index i of held_windows and updated_windows is the entry i places after the
+  // head. Every write of slot_windows or slot_last must also be made in updated_windows and updated_last,
+  // which head_copy and next_copy check.
+  logic [SLOTS-1:0][15:0] held_windows;
+  logic [SLOTS-1:0]       held_last;
+  logic [SLOTS-1:0][15:0] updated_windows;
+  logic [SLOTS-1:0]       updated_last;
+
+  assign held_windows[0] = head_windows_q;
+  assign held_windows[1] = next_windows_q;
+  assign held_windows[2] = slot_windows[head + 2'd2];
+  assign held_windows[3] = slot_windows[head + 2'd3];
+  assign held_last[0] = head_last_q;
+  assign held_last[1] = next_last_q;
+  assign held_last[2] = slot_last[head + 2'd2];
+  assign held_last[3] = slot_last[head + 2'd3];
+
+  always_comb begin
+    updated_windows = held_windows;
+    updated_last = held_last;
+    if (emit) begin
+      updated_windows[0] = head_left;
+    end
+    if (emit && next_pair) begin
+      updated_windows[1] = next_left;
+    end
+    if (entry_take && entry_store) begin
+      updated_windows[count[1:0]] = entry_windows;
+      updated_last[count[1:0]] = entry_last;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       head <= '0;
       count <= '0;
       slot_windows <= '0;
       slot_last <= '0;
+      head_windows_q <= '0;
+      next_windows_q <= '0;
+      head_last_q <= 1'b0;
+      next_last_q <= 1'b0;
     end else begin
       head <= head + retire_count;
       count <= count + 3'(entry_take & entry_store) - 3'(retire_count);
+      head_windows_q <= updated_windows[retire_count];
+      next_windows_q <= updated_windows[retire_count + 2'd1];
+      head_last_q <= updated_last[retire_count];
+      next_last_q <= updated_last[retire_count + 2'd1];
       for (int s = 0; s < SLOTS; s++) begin
         if (entry_take && entry_store && tail == 2'(s)) begin
           slot_windows[s] <= entry_windows;
@@ -289,6 +336,8 @@
   entry_bound : assert property (@(posedge clk) disable iff (!rst_n) queue_words <= 6'd9 * 6'(count));
   word_pays : assert property (@(posedge clk) disable iff (!rst_n) !$past(rst_n) || 7'(queue_words) + 7'($past(emit)) <= 7'($past(queue_words)) + 7'd9 * 7'($past(entry_take & entry_store)));
   head_owes : assert property (@(posedge clk) disable iff (!rst_n) !head_valid || head_any || slot_last[head]);
+  head_copy : assert property (@(posedge clk) disable iff (!rst_n) head_windows_q == slot_windows[head] && head_last_q == slot_last[head]);
+  next_copy : assert property (@(posedge clk) disable iff (!rst_n) next_windows_q == slot_windows[next] && next_last_q == slot_last[next]);
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
