--- a/rtl/chain_sweeper.sv
+++ b/rtl/chain_sweeper.sv
@@ -32,7 +32,9 @@
   output logic       sweep_busy,
   output logic       sweep_drained,
   output logic       init_busy,
-  output logic       stall_cycle
+  output logic       stall_cycle,
+
+  input  logic       test_mode
 );
 
   // Raised from 8 to 24 in revision 2, for the link block's next stepping, which answers a pause within
@@ -119,12 +121,42 @@
     end
   end
 
+  // Each group of 16 flags changes only when the group is cleared or a mark falls in it, so every group
+  // has a clock gate of its own. A crossing mark sets the half after its first, as the flags do, rather
+  // than its last half, so that the enable does not rest on the two being adjacent.
+  logic [8:0]  mark_next_half;
+  logic [31:0] touched_enable;
+  logic [31:0] touched_clock;
+
+  assign mark_next_half = mark_first_half + 9'd1;
+
+  always_comb begin
+    for (int g = 0; g < 32; g++) begin
+      touched_enable[g] = group_clear[g] || (mark_valid && (mark_first_half[8:4] == 5'(g) || (mark_cross && mark_next_half[8:4] == 5'(g))));
+    end
+  end
+
+  for (genvar g = 0; g < 32; g++) begin : g_touched
+    rrg_clock_gate u_touched_gate (
+      .clk         (clk),
+      .enable      (touched_enable[g]),
+      .test_enable (test_mode),
+      .gclk        (touched_clock[g])
+    );
+
+    always_ff @(posedge touched_clock[g] or negedge rst_n) begin
+      if (!rst_n) begin
+        touched[16*g +: 16] <= '0;
+      end else begin
+        touched[16*g +: 16] <= touched_next[16*g +: 16];
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      touched <= '0;
       group_occupied <= '0;
     end else begin
-      touched <= touched_next;
       for (int g = 0; g < 32; g++) begin
         group_occupied[g] <= |chain_map[8*g +: 8];
       end
--- a/rtl/coboconk_rrg.sv
+++ b/rtl/coboconk_rrg.sv
@@ -179,7 +179,8 @@
     .const_tbl_write (const_tbl_write),
     .const_tbl_addr  (const_tbl_addr),
     .const_tbl_wdata (const_tbl_wdata),
-    .const_tbl_rdata (const_tbl_rdata)
+    .const_tbl_rdata (const_tbl_rdata),
+    .test_mode       (test_mode)
   );
 
   // Constants table, two copies
@@ -342,7 +343,8 @@
     .sweep_busy      (sweep_busy),
     .sweep_drained   (sweep_drained),
     .init_busy       (init_busy),
-    .stall_cycle     (stall_cycle)
+    .stall_cycle     (stall_cycle),
+    .test_mode       (test_mode)
   );
 
   request_compactor u_request_compactor (
@@ -459,7 +461,8 @@
     .object_latency_max (object_latency_max),
     .eoe_latency_max    (eoe_latency_max),
     .event_cycles_max   (event_cycles_max),
-    .counter_clear      (counter_clear)
+    .counter_clear      (counter_clear),
+    .test_mode          (test_mode)
   );
 
   // Scan chains are stitched after placement; until then the outputs are held low
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -49,7 +49,9 @@
   input  logic [7:0]   object_latency_max,
   input  logic [7:0]   eoe_latency_max,
   input  logic [15:0]  event_cycles_max,
-  output logic         counter_clear
+  output logic         counter_clear,
+
+  input  logic         test_mode
 );
 
   localparam logic [11:0] ID_OFFSET                 = 12'h000;
@@ -274,30 +276,104 @@
   end
 
   // Counters
+  // Each counter has a clock gate that opens on its increment and on a clear, since the counters hold in
+  // most cycles.
   logic [31:0] object_counter;
-  logic [31:0] event_counter;
-  logic [31:0] request_counter;
-  logic [31:0] cut_counter;
-  logic [31:0] stall_counter;
+  logic        object_counter_clock;
 
-  always_ff @(posedge clk_core or negedge rst_core_n) begin
+  rrg_clock_gate u_object_counter_gate (
+    .clk         (clk_core),
+    .enable      (counter_clear || object_take),
+    .test_enable (test_mode),
+    .gclk        (object_counter_clock)
+  );
+
+  always_ff @(posedge object_counter_clock or negedge rst_core_n) begin
     if (!rst_core_n) begin
       object_counter <= '0;
-      event_counter <= '0;
-      request_counter <= '0;
-      cut_counter <= '0;
-      stall_counter <= '0;
     end else if (counter_clear) begin
       object_counter <= '0;
-      event_counter <= '0;
-      request_counter <= '0;
-      cut_counter <= '0;
-      stall_counter <= '0;
     end else begin
       object_counter <= object_counter + {31'd0, object_take};
+    end
+  end
+
+  logic [31:0] event_counter;
+  logic        event_counter_clock;
+
+  rrg_clock_gate u_event_counter_gate (
+    .clk         (clk_core),
+    .enable      (counter_clear || marker_take),
+    .test_enable (test_mode),
+    .gclk        (event_counter_clock)
+  );
+
+  always_ff @(posedge event_counter_clock or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      event_counter <= '0;
+    end else if (counter_clear) begin
+      event_counter <= '0;
+    end else begin
       event_counter <= event_counter + {31'd0, marker_take};
+    end
+  end
+
+  logic [31:0] request_counter;
+  logic        request_counter_clock;
+
+  rrg_clock_gate u_request_counter_gate (
+    .clk         (clk_core),
+    .enable      (counter_clear || request_count != 2'd0),
+    .test_enable (test_mode),
+    .gclk        (request_counter_clock)
+  );
+
+  always_ff @(posedge request_counter_clock or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      request_counter <= '0;
+    end else if (counter_clear) begin
+      request_counter <= '0;
+    end else begin
       request_counter <= request_counter + {30'd0, request_count};
+    end
+  end
+
+  logic [31:0] cut_counter;
+  logic        cut_counter_clock;
+
+  rrg_clock_gate u_cut_counter_gate (
+    .clk         (clk_core),
+    .enable      (counter_clear || object_cut),
+    .test_enable (test_mode),
+    .gclk        (cut_counter_clock)
+  );
+
+  always_ff @(posedge cut_counter_clock or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      cut_counter <= '0;
+    end else if (counter_clear) begin
+      cut_counter <= '0;
+    end else begin
       cut_counter <= cut_counter + {31'd0, object_cut};
+    end
+  end
+
+  logic [31:0] stall_counter;
+  logic        stall_counter_clock;
+
+  rrg_clock_gate u_stall_counter_gate (
+    .clk         (clk_core),
+    .enable      (counter_clear || stall_cycle),
+    .test_enable (test_mode),
+    .gclk        (stall_counter_clock)
+  );
+
+  always_ff @(posedge stall_counter_clock or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      stall_counter <= '0;
+    end else if (counter_clear) begin
+      stall_counter <= '0;
+    end else begin
       stall_counter <= stall_counter + {31'd0, stall_cycle};
     end
   end
--- a/rtl/region_expander.sv
+++ b/rtl/region_expander.sv
@@ -52,7 +52,9 @@
   output logic         const_tbl_write,
   output logic [8:0]   const_tbl_addr,
   output logic [63:0]  const_tbl_wdata,
-  input  logic [127:0] const_tbl_rdata
+  input  logic [127:0] const_tbl_rdata,
+
+  input  logic         test_mode
 );
 
   localparam int RUN_GROUPS = (64 + LANES - 1) / LANES;
@@ -157,10 +159,18 @@
     entry <= region_rdata;
   end
 
-  always_ff @(posedge clk) begin
-    if (table_capture) begin
-      table_rdata <= table_select ? const_tbl_rdata : entry;
-    end
+  // The readback register loads only when a table read completes
+  logic table_rdata_clock;
+
+  rrg_clock_gate u_table_gate (
+    .clk         (clk),
+    .enable      (table_capture),
+    .test_enable (test_mode),
+    .gclk        (table_rdata_clock)
+  );
+
+  always_ff @(posedge table_rdata_clock) begin
+    table_rdata <= table_select ? const_tbl_rdata : entry;
   end
 
   // Entry stage
