--- a/rtl/region_expander.sv
+++ b/rtl/region_expander.sv
@@ -38,6 +38,7 @@
   output logic         group_last,
   output logic         object_has_groups,
   output logic         object_cut,
+  output logic         object_cut_late,
 
   input  logic         table_req,
   input  logic         table_write,
@@ -297,6 +298,8 @@
     end
   end
 
+  assign object_cut_late = count_cut;
+
   // Group total
   logic [GW-1:0] group_sum;
   logic [GW-1:0] group_total;
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -44,6 +44,7 @@
   input  logic         object_take,
   input  logic         marker_take,
   input  logic         object_cut,
+  input  logic         object_cut_late,
   input  logic         stall_cycle,
   input  logic [1:0]   request_count,
   input  logic [7:0]   object_latency_max,
@@ -239,6 +240,25 @@
     end
   end
 
+  // Run cut, sticky, on the core clock beside the cut counter
+  // The clear comes from control flops and lasts both core cycles of its control cycle. The cut is
+  // taken in its own cycle and again in the next one (object_cut_late), so a cut in the first half of
+  // that control cycle is set again at its second edge and wins over the clear.
+  logic run_cut_clear;
+  logic run_cut;
+
+  assign run_cut_clear = status_write && write_data[8];
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      run_cut <= 1'b0;
+    end else if (object_cut || object_cut_late) begin
+      run_cut <= 1'b1;
+    end else if (run_cut_clear) begin
+      run_cut <= 1'b0;
+    end
+  end
+
   logic [31:0] status_rdata;
 
   always_comb begin
@@ -247,6 +267,7 @@
     status_rdata[1] = link_ready;
     status_rdata[2] = sweep_busy;
     status_rdata[3] = table_error;
+    status_rdata[8] = run_cut;
   end
 
   // Counter clear request, one control cycle long
--- a/rtl/coboconk_rrg.sv
+++ b/rtl/coboconk_rrg.sv
@@ -126,6 +126,7 @@
   logic [8:0]   mark_first_half;
   logic [8:0]   mark_last_half;
   logic         object_cut;
+  logic         object_cut_late;
   logic         table_req;
   logic         table_write;
   logic         table_select;
@@ -167,6 +168,7 @@
     .mark_first_half (mark_first_half),
     .mark_last_half  (mark_last_half),
     .object_cut      (object_cut),
+    .object_cut_late (object_cut_late),
     .table_req       (table_req),
     .table_write     (table_write),
     .table_select    (table_select),
@@ -454,6 +456,7 @@
     .object_take   (object_take),
     .marker_take   (marker_take),
     .object_cut    (object_cut),
+    .object_cut_late (object_cut_late),
     .stall_cycle   (stall_cycle),
     .request_count (request_count),
     .object_latency_max (object_latency_max),
