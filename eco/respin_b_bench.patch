--- a/tb/coboconk_rrg_tb.sv
+++ b/tb/coboconk_rrg_tb.sv
@@ -366,6 +366,30 @@
   int last_holdoff = 0;
   int max_holdoff = 0;
 
+  // STATUS.RUN_CUT of revision 2 with change B. A cut is counted, in CUT_COUNT and RUN_CUT together, at the
+  // third core edge after its object's transfer, and a clear acts at the two core edges that end at the
+  // control edge raising BVALID. A read returns the bit as it stood after the core edge before the control
+  // edge raising RVALID.
+  localparam logic [31:0] STATUS_RUN_CUT = 32'h100;
+  localparam int CUT_COUNT_DELAY = 3;
+
+  typedef struct {
+    longint counted;
+    bit sure;
+  } cut_entry_t;
+
+  typedef struct {
+    longint first;
+    longint last;
+    bit sure;
+  } clear_entry_t;
+
+  cut_entry_t cut_log[$];
+  clear_entry_t clear_log[$];
+  longint run_cut_reset_cycle = -1000;
+  longint write_response_cycle = 0;
+  longint read_data_cycle = 0;
+
   function automatic int min_int(int a, int b);
     return (a < b) ? a : b;
   endfunction
@@ -418,6 +442,8 @@
     expected_objects++;
     if (r.before_write.cut && r.after_write.cut) expected_cut_low++;
     if (r.before_write.cut || r.after_write.cut) expected_cut_high++;
+    if (r.before_write.cut || r.after_write.cut)
+      cut_log.push_back('{cycle + CUT_COUNT_DELAY, r.before_write.cut && r.after_write.cut});
     object_log.push_back(cycle);
   endfunction
 
@@ -493,6 +519,46 @@
     return list.fields.size() - 1;
   endfunction
 
+  // A cut is kept unless a clear acts at a core edge two or more after the one that counted it, since the
+  // set is applied at that edge and the next. The bit is 0 from three core cycles after the core reset pin
+  // falls.
+  function automatic void check_run_cut(logic [31:0] value, longint read_edge, string what);
+    bit must;
+    bit may;
+    if (core_in_reset || read_edge < run_cut_reset_cycle + 3) return;
+    must = 1'b0;
+    may = 1'b0;
+    foreach (cut_log[i]) begin
+      bit cleared;
+      bit perhaps;
+      if (cut_log[i].counted > read_edge - 1) continue;
+      cleared = 1'b0;
+      perhaps = 1'b0;
+      foreach (clear_log[k]) begin
+        if (clear_log[k].last >= cut_log[i].counted + 2 && clear_log[k].first <= read_edge - 1
+            && cut_log[i].counted + 2 <= read_edge - 1) begin
+          if (clear_log[k].sure) cleared = 1'b1;
+          else perhaps = 1'b1;
+        end
+      end
+      if (!cleared) may = 1'b1;
+      if (!cleared && !perhaps && cut_log[i].sure) must = 1'b1;
+    end
+    if (value[8] && !may) fail($sformatf("STATUS.RUN_CUT reads 1 %s, with no cut since the last clear", what));
+    if (!value[8] && must) fail($sformatf("STATUS.RUN_CUT reads 0 %s, after a cut that no clear has reached", what));
+  endfunction
+
+  // Race rounds of RUN_CUT: each cut offset from W - 3 to W must meet the clear three times, once with a
+  // read at W. The offset that needs most is aimed at next.
+  function automatic int race_need(int hits, int reads);
+    return (reads > 0 ? 8 : 0) + min_int(hits, 3);
+  endfunction
+
+  function automatic bit race_done(int hits[4], int reads[4]);
+    foreach (hits[i]) if (hits[i] < 3 || reads[i] < 1) return 1'b0;
+    return 1'b1;
+  endfunction
+
   // Trigger input driver
   typedef struct {
     logic [63:0] data;
@@ -516,6 +582,9 @@
   function automatic void core_reset_fell();
     core_in_reset = 1'b1;
     core_fall_cycle = core_cycle;
+    run_cut_reset_cycle = core_cycle;
+    cut_log.delete();
+    clear_log.delete();
     event_objects.delete();
     event_open = 1'b0;
   endfunction
@@ -968,8 +1037,10 @@
       bit data_ready_seen;
       bit response_valid_seen;
       logic [1:0] response_seen;
+      longint started;
       while (write_busy) @(negedge clk_core);
       write_busy = 1'b1;
+      started = core_cycle;
       order = rng_axi.range(0, 3);
       address_delay = (order == 3) ? rng_axi.range(1, 3) : 0;
       data_delay = (order == 2) ? rng_axi.range(1, 3) : 0;
@@ -993,7 +1064,11 @@
           completed = 1'b1;
           break;
         end
-        if (!rst_ctrl_n) break;
+        if (!rst_ctrl_n) begin
+          if (address == ADDR_STATUS && data[8] && !response_valid_seen)
+            clear_log.push_back('{started, core_cycle + 8, 1'b0});
+          break;
+        end
         if (response_valid_seen && (!s_axi_bvalid || s_axi_bresp != response_seen))
           fail("bvalid or bresp changed before the response was taken");
         drive_axi_awvalid = !address_done && cycles >= address_delay;
@@ -1006,6 +1081,10 @@
         -> axi_drive;
         address_ready_seen = s_axi_awready;
         data_ready_seen = s_axi_wready;
+        if (s_axi_bvalid && !response_valid_seen) begin
+          write_response_cycle = core_cycle;
+          if (address == ADDR_STATUS && data[8]) clear_log.push_back('{core_cycle - 1, core_cycle, 1'b1});
+        end
         response_valid_seen = s_axi_bvalid;
         response_seen = s_axi_bresp;
         cycles++;
@@ -1061,6 +1140,7 @@
         drive_axi_rready = rng_axi.chance(axi_ready_percent);
         -> axi_drive;
         address_ready_seen = s_axi_arready;
+        if (s_axi_rvalid && !data_valid_seen) read_data_cycle = core_cycle;
         data_valid_seen = s_axi_rvalid;
         data_seen = s_axi_rdata;
         response_seen = s_axi_rresp;
@@ -1099,16 +1179,25 @@
       axi_read(address, value, response, completed);
       if (!completed && ctrl_resets == resets_before) fail($sformatf("read of %03h was not completed", address));
       else if (response != RESP_OKAY) fail($sformatf("read of %03h answered %0d", address, response));
+      if (completed && address == ADDR_STATUS)
+        check_run_cut(value, read_data_cycle, $sformatf("at control edge %0d", read_data_cycle));
     endtask
 
     task expect_register(input logic [11:0] address, input logic [31:0] expected,
                                    input logic [31:0] mask, input string name);
       logic [31:0] value;
       read_register(address, value);
+      if (address == ADDR_STATUS) mask &= ~STATUS_RUN_CUT;
       if ((value & mask) != (expected & mask))
         fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
     endtask
 
+    task expect_run_cut(input bit expected, input string what);
+      logic [31:0] value;
+      read_register(ADDR_STATUS, value);
+      if (value[8] != expected) fail($sformatf("STATUS.RUN_CUT reads %0d %s, expected %0d", value[8], what, expected));
+    endtask
+
     // Table access through the staging registers
     task lock_table();
       while (table_busy) @(negedge clk_core);
@@ -1359,7 +1448,8 @@
             if (ctrl_resets == resets_before && rst_ctrl_n && rst_core_n && !write_pending
                 && value[3] != table_error_expected)
               fail($sformatf("STATUS.TABLE_ERROR reads %0d, expected %0d", value[3], table_error_expected));
-            if (value[31:4] != '0) fail($sformatf("STATUS reads %08h, with bits above 3 set", value));
+            if ((value & ~(32'hF | STATUS_RUN_CUT)) != '0)
+              fail($sformatf("STATUS reads %08h, with bits other than 0 to 3 and 8 set", value));
           end
           default: read_register(ADDR_REQUEST_COUNT, value);
         endcase
@@ -2371,6 +2461,148 @@
       send_plan(plan_random_event(pool, 8, 0, 1000, 1));
       wait_idle(4000, "traffic after the core reset");
       check_counters(1'b1, "after the core reset");
+      run_cut_cases();
+    endtask
+
+    // STATUS.RUN_CUT: set by a cut object, kept through reads, other writes and a counter clear, cleared by a
+    // write of 1 to bit 8 alone, and kept when a cut is counted in the control cycle of its clear
+    task run_cut_cases();
+      int cut_bin;
+      int plain_bin;
+      int hits[4];
+      int reads[4];
+      int rounds;
+      longint read_edge;
+      int write_latency;
+      int object_lead;
+      int read_lead;
+      logic [1:0] response;
+      bit completed;
+      cut_bin = allocate_bin();
+      load_region(cut_bin, entry_of('{rng.range(0, MODULES - 1), rng.range(0, MODULES - 1)}, '{40, 40}));
+      plain_bin = allocate_bin();
+      load_region(plain_bin, entry_of('{rng.range(0, MODULES - 1), rng.range(0, MODULES - 1)}, '{30, 34}));
+      link_ready_percent = 100;
+      write_register(ADDR_STATUS, STATUS_RUN_CUT);
+      expect_run_cut(1'b0, "after writing 1 to bit 8");
+      send_object(random_object(plain_bin));
+      send_marker();
+      wait_idle(3000, "an object of 64 modules");
+      expect_run_cut(1'b0, "after an object of 64 modules");
+
+      send_object(random_object(cut_bin));
+      send_marker();
+      wait_idle(3000, "a cut object");
+      expect_run_cut(1'b1, "after a cut object");
+      expect_run_cut(1'b1, "on a second read");
+      write_register(ADDR_STATUS, ~STATUS_RUN_CUT);
+      expect_run_cut(1'b1, "after writing every bit but bit 8");
+      clear_counters();
+      expect_run_cut(1'b1, "after a counter clear");
+      write_register(ADDR_STATUS, STATUS_RUN_CUT);
+      expect_run_cut(1'b0, "after writing 1 to bit 8 again");
+      check_counters(1'b1, "after the RUN_CUT clears");
+
+      // TABLE_ERROR and RUN_CUT are cleared each by its own bit
+      set_reset(CORE_RESET, 1'b1);
+      async_wait(RESET_MIN_NS);
+      table_write(1'b0, plain_bin, tables.region[plain_bin], response, completed);
+      if (!completed || response != RESP_SLVERR) fail($sformatf("table write in core reset answered %0d", response));
+      set_reset(CORE_RESET, 1'b0);
+      wait_core_ready();
+      load_region(plain_bin, tables.region[plain_bin]);
+      send_object(random_object(cut_bin));
+      send_marker();
+      wait_idle(3000, "a cut object with TABLE_ERROR set");
+      expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, "TABLE_ERROR before the clears");
+      expect_run_cut(1'b1, "with TABLE_ERROR set");
+      write_register(ADDR_STATUS, STATUS_RUN_CUT);
+      expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, "TABLE_ERROR after writing 1 to bit 8");
+      expect_run_cut(1'b0, "after writing 1 to bit 8 with TABLE_ERROR set");
+      send_object(random_object(cut_bin));
+      send_marker();
+      wait_idle(3000, "a second cut object with TABLE_ERROR set");
+      write_register(ADDR_STATUS, STATUS_TABLE_ERROR);
+      expect_register(ADDR_STATUS, 32'd0, STATUS_TABLE_ERROR, "TABLE_ERROR after writing 1 to bit 3");
+      expect_run_cut(1'b1, "after writing 1 to bit 3");
+
+      // A cut counted at the control edge that starts the clear's control cycle is cleared. One counted at
+      // the core edge inside that cycle or at the edge that ends it, where BVALID rises, wins over the clear.
+      // Each round aims the object at the offset, from W - 3 to W, that is furthest from done, and aims a
+      // read of STATUS at W, each from the shortest write latency and its own delay seen so far. The
+      // earliest object counts its cut two core cycles before the shortest write's W, so the write waits a
+      // control cycle where the object must come earlier. A read at W tells the bit after W - 1 from the
+      // bit after W, so every offset must meet one, and the RUN_CUT check judges it. Index i of hits and
+      // reads is the offset i - 3.
+      hits = '{0, 0, 0, 0};
+      reads = '{0, 0, 0, 0};
+      rounds = 0;
+      write_latency = 10;
+      object_lead = 6;
+      read_lead = 3;
+      while (rounds < 120 && !race_done(hits, reads)) begin
+        longint start;
+        longint counted;
+        longint offset;
+        int target;
+        int aim;
+        int write_wait;
+        int delay;
+        int read_delay;
+        bit expected;
+        logic [31:0] value;
+        target = 0;
+        for (int i = 1; i < 4; i++)
+          if (race_need(hits[i], reads[i]) < race_need(hits[target], reads[target])) target = i;
+        aim = write_latency + target - 3 - object_lead;
+        write_wait = (aim < 0) ? 2 * ((1 - aim) / 2) : 0;
+        delay = aim + write_wait;
+        read_delay = max_int(0, write_latency + write_wait - read_lead);
+        write_register(ADDR_STATUS, STATUS_RUN_CUT);
+        wait_ctrl_middle();
+        start = core_cycle;
+        fork
+          begin
+            wait_ctrl_middle();
+            wait_core_cycles(write_wait);
+            write_register(ADDR_STATUS, STATUS_RUN_CUT);
+          end
+          begin
+            wait_core_cycles(delay);
+            send_object(random_object(cut_bin));
+          end
+          begin
+            logic [31:0] ignored;
+            wait_core_cycles(read_delay);
+            read_register(ADDR_STATUS, ignored);
+            read_edge = read_data_cycle;
+          end
+        join
+        while (beats_pending()) @(negedge clk_core);
+        wait_core_cycles(8);
+        counted = object_log[$] + CUT_COUNT_DELAY;
+        offset = counted - write_response_cycle;
+        write_latency = min_int(write_latency, int'(write_response_cycle - start) - write_wait);
+        object_lead = int'(counted - start) - delay;
+        read_lead = int'(read_edge - start) - read_delay;
+        expected = offset >= -1;
+        if (offset >= -3 && offset <= 0) begin
+          hits[offset + 3]++;
+          if (read_edge == write_response_cycle) reads[offset + 3]++;
+        end
+        read_register(ADDR_STATUS, value);
+        if (value[8] != expected)
+          fail($sformatf("STATUS.RUN_CUT reads %0d after a cut counted %0d core cycles from the clear's BVALID edge",
+                         value[8], offset));
+        send_marker();
+        wait_idle(3000, "a cut racing its clear");
+        rounds++;
+      end
+      note($sformatf("in %0d rounds, cuts counted 3, 2, 1 and 0 core cycles before the clear's BVALID edge: %0d, %0d, %0d and %0d, with a read at that edge %0d, %0d, %0d and %0d times",
+                     rounds, hits[0], hits[1], hits[2], hits[3], reads[0], reads[1], reads[2], reads[3]));
+      if (!race_done(hits, reads))
+        fail("bench: a cut offset from W - 3 to W did not meet its clear three times, or met no read at W");
+      check_counters(1'b1, "after the cuts racing their clears");
     endtask
 
     // Resets of one domain alone in mid-traffic, each followed by an access in its first cycle
@@ -2561,6 +2793,50 @@
       end
       send_plan(plan_random_event(pool, 8, 100, 300, 10));
       wait_idle(6000, "events after the control reset during a table write");
+      run_cut_resets(pool);
+    endtask
+
+    // RUN_CUT across each reset alone, in traffic with cut objects. Expected: a core reset clears it and it
+    // reads 0 in the first control cycle after release, while a control or link reset leaves it set, and a
+    // read in the first control cycle after either returns 1. A clear right after each reset works.
+    task run_cut_resets(input int pool[$]);
+      int cut_bin;
+      string names[3] = '{"core", "control", "link"};
+      cut_bin = allocate_bin();
+      load_region(cut_bin, entry_of('{rng.range(0, MODULES - 1), rng.range(0, MODULES - 1), rng.range(0, MODULES - 1)},
+                                    '{30, 30, 30}));
+      for (int domain = 0; domain < 3; domain++) begin
+        link_ready_percent = 100;
+        send_object(random_object(cut_bin));
+        send_marker();
+        wait_idle(3000, $sformatf("a cut object before the %s reset", names[domain]));
+        expect_run_cut(1'b1, $sformatf("before the %s reset", names[domain]));
+        link_ready_percent = 50;
+        for (int e = 0; e < 3; e++) begin
+          event_plan plan;
+          plan = plan_random_event(pool, 5, 50, 300, 5);
+          plan.objects.push_back(random_object(cut_bin));
+          send_plan(plan);
+        end
+        wait_core_cycles(rng.range(60, 400));
+        async_wait(rng.range(0, 8000) / 1000.0);
+        set_reset(domain, 1'b1);
+        if (domain == CORE_RESET) beat_queue.delete();
+        async_wait(RESET_MIN_NS + rng.range(0, 40000) / 1000.0);
+        set_reset(domain, 1'b0);
+        expect_run_cut(domain != CORE_RESET, $sformatf("in the first control cycle after the %s reset", names[domain]));
+        write_register(ADDR_STATUS, STATUS_RUN_CUT);
+        if (domain == CORE_RESET) begin
+          expect_run_cut(1'b0, "after a clear during the bank clear");
+          wait_core_ready();
+        end
+        send_object(random_object(cut_bin));
+        send_marker();
+        link_ready_percent = 100;
+        wait_idle(12000, $sformatf("traffic after the %s reset", names[domain]));
+        wait_ready_bits($sformatf("the %s reset with cut objects", names[domain]));
+        expect_run_cut(1'b1, $sformatf("after the traffic that followed the %s reset", names[domain]));
+      end
     endtask
 
     // Resets at their minimum length of 70 ns, alone and together, and swept over the phases of a crossing
@@ -2590,7 +2866,7 @@
         read_register(ADDR_STATUS, status);
         polls++;
       end
-      if (status != (STATUS_CORE_READY | STATUS_LINK_READY))
+      if ((status & ~STATUS_RUN_CUT) != (STATUS_CORE_READY | STATUS_LINK_READY))
         fail($sformatf("STATUS after %s reads %08h, expected %08h", what, status, STATUS_CORE_READY | STATUS_LINK_READY));
     endtask
 
