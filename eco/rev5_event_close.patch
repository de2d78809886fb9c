--- a/rtl/latency_monitor.sv
+++ b/rtl/latency_monitor.sv
@@ -121,7 +121,8 @@
 
   // Event cycles
   // The event opens with its first object, or with its marker when it has none, and closes at the first
-  // accept_idle after the marker. The timer starts at 2 for the same reason as above.
+  // accept_idle after the marker: the first cycle in which obj_ready could rise again, for an object or
+  // for a marker that waits (obj_in). The timer starts at 2 for the same reason as above.
   logic        event_open;
   logic        event_closing;
   logic [15:0] event_timer;
@@ -166,4 +167,9 @@
     end
   end
 
+  // No beat is taken while an event is closing, since a beat needs the accept_idle that ends it, so no
+  // event is lost
+  no_beat_while_closing : assert property (@(posedge clk) disable iff (!rst_n)
+                                           !((object_take || marker_take) && event_closing));
+
 endmodule
--- a/rtl/obj_in.sv
+++ b/rtl/obj_in.sv
@@ -71,7 +71,11 @@
   assign marker_allowed = pipeline_idle;
   assign object_allowed = accept_object;
   assign ready_next     = peek_valid & open_common & (peek_marker ? marker_allowed : object_allowed);
-  assign accept_idle    = open_common & object_allowed;
+
+  // The latency monitor ends an event in the first cycle in which obj_ready could rise again: for an
+  // object, or for a marker that waits, which needs only an empty pipeline and may be taken before an
+  // object could be.
+  assign accept_idle    = open_common & (object_allowed | (peek_valid & peek_marker & marker_allowed));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
