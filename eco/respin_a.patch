--- a/rtl/chain_sweeper.sv
+++ b/rtl/chain_sweeper.sv
@@ -35,8 +35,9 @@
   output logic       stall_cycle
 );
 
-  // The metal-only respin raises this threshold to 24.
-  localparam logic signed [10:0] STALL_FREE_WORDS = 11'sd8;
+  // Raised from 8 to 24 in revision 2, for the link block's next stepping, which answers a pause within
+  // 20 link cycles.
+  localparam logic signed [10:0] STALL_FREE_WORDS = 11'sd24;
 
   // Words that one entry may still produce, eight of windows and an end word
   localparam logic [3:0] ENTRY_WORDS = 4'd9;
