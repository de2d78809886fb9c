`timescale 1ns/1ps

// Scoreboard and stimulus classes of the top-level testbench
package coboconk_rrg_tb_pkg;
  import coboconk_rrg_model::*;

  // A seed gives the same stimulus whatever seed the simulator itself was given
  class random_source;
    longint unsigned state = 64'd1;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] bits64();
      return {next(), next()};
    endfunction
  endclass

  class event_plan;
    object_t objects[$];
  endclass

  // One accepted object with its windows from the tables before and after a table write in flight
  class object_record;
    object_t obj = '0;
    longint cycle = 0;
    bit ambiguous = 1'b0;
    expansion before_write;
    expansion after_write;

    function int min_groups();
      return (after_write.groups < before_write.groups) ? after_write.groups : before_write.groups;
    endfunction
  endclass

  // Request fields expected from one event; a table write in flight can leave several candidates
  class expected_event;
    int number = 0;
    logic [1:0] tag = 2'd0;
    field_list candidates[$];
    int position[$];
    bit alive[$];
    longint first_cycle = 0;
    longint marker_cycle = 0;
    realtime marker_time = 0.0;
    realtime first_word_time = 0.0;
    bit started = 1'b0;
    bit sealed = 1'b0;

    function void add(field_list list);
      foreach (candidates[i]) begin
        if (candidates[i].fields == list.fields) return;
      end
      candidates.push_back(list);
      position.push_back(0);
      alive.push_back(1'b1);
    endfunction

    function int first_alive();
      foreach (alive[i]) begin
        if (alive[i]) return i;
      end
      return 0;
    endfunction

    function int requests();
      return candidates[first_alive()].fields.size() - 1;
    endfunction
  endclass

  // Matches request fields from the link against the expected events in order. After a link reset the
  // next field may skip a contiguous block of lost fields, and only forward.
  class scoreboard;
    expected_event events[$];
    expected_event finished[$];
    bit resync = 1'b0;
    longint completed_requests = 0;
    int completed_events = 0;
    int lost_events = 0;

    function void push(expected_event e);
      events.push_back(e);
    endfunction

    function void flush();
      lost_events += events.size();
      events.delete();
      resync = 1'b0;
    endfunction

    function int outstanding();
      return events.size();
    endfunction

    function void note_word(expected_event e, realtime now);
      if (!e.started) begin
        e.started = 1'b1;
        e.first_word_time = now;
      end
    endfunction

    function void complete();
      expected_event e;
      e = events.pop_front();
      completed_requests += e.requests();
      completed_events++;
      finished.push_back(e);
    endfunction

    function string take(logic [31:0] field, realtime now);
      expected_event e;
      bit matched;
      int h;
      if (events.size() == 0) return $sformatf("%s arrived with no event outstanding", field_text(field));
      if (resync) return take_after_loss(field, now);
      e = events[0];
      matched = 1'b0;
      foreach (e.candidates[i]) begin
        if (e.alive[i] && e.position[i] < e.candidates[i].fields.size()
            && field_matches(e.candidates[i].fields[e.position[i]], field)) matched = 1'b1;
      end
      if (!matched) begin
        string expected_text;
        h = e.first_alive();
        expected_text = (e.position[h] < e.candidates[h].fields.size())
                        ? field_text(e.candidates[h].fields[e.position[h]]) : "nothing";
        resync = 1'b1;
        return $sformatf("event %0d field %0d: saw %s, expected %s", e.number, e.position[h], field_text(field),
                         expected_text);
      end
      foreach (e.candidates[i]) begin
        if (e.alive[i] && e.position[i] < e.candidates[i].fields.size()
            && field_matches(e.candidates[i].fields[e.position[i]], field)) e.position[i]++;
        else e.alive[i] = 1'b0;
      end
      note_word(e, now);
      if (is_end_field(field)) complete();
      return "";
    endfunction

    function string take_after_loss(logic [31:0] field, realtime now);
      for (int k = 0; k < events.size(); k++) begin
        expected_event e;
        int landing[$];
        bit found;
        e = events[k];
        found = 1'b0;
        if (e.sealed) continue;
        foreach (e.candidates[i]) begin
          int start;
          landing.push_back(-1);
          start = (k == 0) ? e.position[i] : 0;
          if (e.alive[i]) begin
            for (int p = start; p < e.candidates[i].fields.size(); p++) begin
              if (field_matches(e.candidates[i].fields[p], field)) begin
                landing[i] = p;
                found = 1'b1;
                break;
              end
            end
          end
        end
        if (found) begin
          for (int j = 0; j < k; j++) begin
            void'(events.pop_front());
            lost_events++;
          end
          foreach (e.candidates[i]) begin
            if (landing[i] < 0) e.alive[i] = 1'b0;
            else e.position[i] = landing[i] + 1;
          end
          resync = 1'b0;
          note_word(e, now);
          if (is_end_field(field)) complete();
          return "";
        end
      end
      return $sformatf("%s matches no outstanding request", field_text(field));
    endfunction
  endclass

endpackage

module coboconk_rrg_tb;
  import coboconk_rrg_model::*;
  import coboconk_rrg_tb_pkg::*;

  // The bench runs the plan's LANES. A run of another accepted configuration defines BENCH_LANES, on a copy
  // of the design whose LANES defaults to as many (scripts/bench_variant.py, make lanes4-bench).
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = DEFAULT_LANES;
`endif
  localparam int OBJECT_CYCLES = 64 / LANES;
  localparam int BANK_CLEAR_CYCLES = 512;
  localparam real LINK_PERIOD_NS = 12.475;
  localparam real RESET_MIN_NS = 70.0;
  localparam real EVENT_PERIOD_CYCLES = 293.75;
  localparam int EOE_LATENCY_LIMIT = 7;
  localparam real EVENT_BUDGET_NS = 2500.0;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic        obj_valid = 1'b0;
  logic        obj_ready;
  logic [63:0] obj_data = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        req_valid;
  logic        req_ready = 1'b0;
  logic [63:0] req_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  coboconk_rrg dut (.*);

  // Run control
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.5106;
  real link_phase_ns = 0.0;
  real watchdog_ns = 1.0e6;
  bit clocks_started = 1'b0;
  bit checks_on = 1'b0;
  int errors = 0;
  random_source rng;
  random_source rng_link;
  random_source rng_axi;
  random_source rng_beat;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  longint core_cycle = 0;
  longint link_cycle = 0;
  realtime core_rise_time = 0.0;
  realtime link_rise_time = 0.0;

  // The control clock toggles on every core rising edge, so its rising edge falls on every second one
  initial begin : core_clock
    longint k;
    wait (clocks_started);
    k = 0;
    forever begin
      k++;
      #(k * period_ns / 2.0 - $realtime);
      if (k % 2 == 1) begin
        clk_core = 1'b1;
        core_cycle++;
        core_rise_time = $realtime;
        clk_ctrl = ~clk_ctrl;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  initial begin : link_clock
    longint k;
    wait (clocks_started);
    k = 0;
    forever begin
      #(link_phase_ns + k * LINK_PERIOD_NS / 2.0 - $realtime);
      clk_link = ~clk_link;
      if (clk_link) begin
        link_cycle++;
        link_rise_time = $realtime;
      end
      k++;
    end
  end

  initial begin : watchdog
    wait (clocks_started);
    #(watchdog_ns);
    $display("ERROR at %0.3f ns: watchdog expired", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Asynchronous inputs are moved at least 0.1 ns away from every clock edge
  function automatic bit near_edge(real t);
    real half;
    real offset;
    half = period_ns / 2.0;
    offset = t - $floor(t / half) * half;
    if (offset < 0.1 || half - offset < 0.1) return 1'b1;
    half = LINK_PERIOD_NS / 2.0;
    offset = (t - link_phase_ns) - $floor((t - link_phase_ns) / half) * half;
    if (offset < 0.1 || half - offset < 0.1) return 1'b1;
    return 1'b0;
  endfunction

  // Model state of the core domain
  table_model tables;
  scoreboard board;
  object_record event_objects[$];
  logic [1:0] event_tag = 2'd0;
  int event_number = 0;
  bit event_open = 1'b0;
  longint event_first_cycle = 0;
  bit core_in_reset = 1'b1;
  longint core_release_cycle = 0;

  bit write_pending = 1'b0;
  bit pending_select = 1'b0;
  int pending_row = 0;
  logic [127:0] pending_data = '0;

  longint expected_objects = 0;
  longint expected_markers = 0;
  longint expected_cut_low = 0;
  longint expected_cut_high = 0;
  bit table_error_expected = 1'b0;
  int counter_epoch = 0;
  longint object_log[$];
  int last_holdoff = 0;
  int max_holdoff = 0;

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void reset_expected_counts();
    counter_epoch++;
    expected_objects = 0;
    expected_markers = 0;
    expected_cut_low = 0;
    expected_cut_high = 0;
    board.completed_requests = 0;
  endfunction

  function automatic void object_transferred(logic [63:0] beat, longint cycle);
    object_record r;
    table_model next_tables;
    r = new();
    r.obj = decode_object(beat);
    r.cycle = cycle;
    r.ambiguous = write_pending;
    r.before_write = tables.expand_object(r.obj, LANES);
    r.after_write = r.before_write;
    if (write_pending) begin
      next_tables = tables.copy();
      next_tables.write_row(pending_select, pending_row, pending_data);
      r.after_write = next_tables.expand_object(r.obj, LANES);
      if (!tables.object_ready(r.obj, LANES) && !next_tables.object_ready(r.obj, LANES))
        fail($sformatf("bench: object on bin %0d uses table rows that were never loaded", r.obj.bin));
    end else if (!tables.object_ready(r.obj, LANES)) begin
      fail($sformatf("bench: object on bin %0d uses table rows that were never loaded", r.obj.bin));
    end
    if (event_objects.size() > 0) begin
      object_record previous;
      int spacing;
      previous = event_objects[$];
      spacing = max_int(OBJECT_CYCLES, previous.min_groups());
      if (cycle - previous.cycle < spacing)
        fail($sformatf("object accepted %0d cycles after the previous one of G = %0d", cycle - previous.cycle,
                       previous.min_groups()));
    end
    if (!event_open) begin
      event_open = 1'b1;
      event_first_cycle = cycle;
    end
    event_objects.push_back(r);
    expected_objects++;
    if (r.before_write.cut && r.after_write.cut) expected_cut_low++;
    if (r.before_write.cut || r.after_write.cut) expected_cut_high++;
    object_log.push_back(cycle);
  endfunction

  function automatic void marker_transferred(longint cycle, realtime when);
    expected_event e;
    int ambiguous_count;
    if (!event_open) event_first_cycle = cycle;
    // The last window write of an object of G groups is 8 + G cycles after its transfer
    if (event_objects.size() > 0) begin
      object_record last;
      longint writes_done;
      last = event_objects[$];
      last_holdoff = int'(cycle - last.cycle);
      max_holdoff = max_int(max_holdoff, last_holdoff);
      writes_done = 0;
      foreach (event_objects[i]) begin
        if (event_objects[i].min_groups() > 0
            && event_objects[i].cycle + 8 + event_objects[i].min_groups() > writes_done)
          writes_done = event_objects[i].cycle + 8 + event_objects[i].min_groups();
      end
      if (cycle < writes_done)
        fail($sformatf("marker accepted %0d cycles after the last object of G = %0d, before the last window write",
                       last_holdoff, last.min_groups()));
    end
    e = new();
    e.number = event_number;
    e.tag = event_tag;
    e.first_cycle = event_first_cycle;
    e.marker_cycle = cycle;
    e.marker_time = when;
    ambiguous_count = 0;
    foreach (event_objects[i]) begin
      if (event_objects[i].ambiguous) ambiguous_count++;
    end

    // Objects before the table access use the old contents and later ones the new, so the candidates
    // differ only in how many of the ambiguous objects came before it
    for (int k = 0; k <= ambiguous_count; k++) begin
      event_model m;
      int rank;
      m = new(event_tag);
      rank = 0;
      foreach (event_objects[i]) begin
        if (!event_objects[i].ambiguous) begin
          m.add_object(event_objects[i].before_write);
        end else begin
          m.add_object((rank < k) ? event_objects[i].before_write : event_objects[i].after_write);
          rank++;
        end
      end
      e.add(m.requests());
    end
    board.push(e);
    event_tag++;
    event_number++;
    event_objects.delete();
    event_open = 1'b0;
    expected_markers++;
  endfunction

  function automatic void beat_transferred(logic [63:0] beat, longint cycle, realtime when);
    if (core_in_reset) return;
    if (beat[63]) marker_transferred(cycle, when);
    else object_transferred(beat, cycle);
  endfunction

  function automatic int predict_requests(event_plan plan);
    event_model m;
    field_list list;
    m = new(2'd0);
    foreach (plan.objects[i]) m.add_object(tables.expand_object(plan.objects[i], LANES));
    list = m.requests();
    return list.fields.size() - 1;
  endfunction

  // Trigger input driver
  typedef struct {
    logic [63:0] data;
    longint earliest;
    int gap;
  } beat_t;

  beat_t beat_queue[$];
  beat_t current_beat;
  bit beat_active = 1'b0;
  longint beat_shown_cycle = 0;
  longint last_beat_cycle = 0;
  bit ready_seen = 1'b0;
  bit ready_seen_before = 1'b0;
  bit core_pin_was = 1'b0;
  int core_low_count = 0;
  longint core_fall_cycle = 0;
  longint marker_ready_cycle = 0;
  bit beat_fill_random = 1'b1;

  function automatic void core_reset_fell();
    core_in_reset = 1'b1;
    core_fall_cycle = core_cycle;
    event_objects.delete();
    event_open = 1'b0;
  endfunction

  // Expected after a core reset: tag 0, counters and monitors at 0, and no event outstanding
  function automatic void core_reset_rose();
    core_in_reset = 1'b0;
    core_release_cycle = core_cycle;
    event_tag = 2'd0;
    event_objects.delete();
    event_open = 1'b0;
    reset_expected_counts();
  endfunction

  function automatic bit core_blocked(longint cycle);
    return (core_low_count >= 4) || (rst_core_n && cycle < core_release_cycle + BANK_CLEAR_CYCLES);
  endfunction

  always @(negedge clk_core) begin : trigger_driver
    bit transferred;
    transferred = obj_valid && ready_seen;

    if (!rst_core_n) begin
      if (core_pin_was) core_reset_fell();
      core_low_count++;
    end else begin
      if (!core_pin_was) core_reset_rose();
      core_low_count = 0;
    end
    core_pin_was = rst_core_n;

    if (checks_on && transferred) begin
      if (beat_shown_cycle == core_cycle) fail("beat accepted in the cycle in which it first appeared");
      if (core_blocked(core_cycle)) fail("beat accepted while the core is in reset or clearing its banks");
      last_beat_cycle = core_cycle;
      beat_active = 1'b0;
      beat_transferred(current_beat.data, core_cycle, core_rise_time);
    end
    if (checks_on && rst_core_n && core_cycle > core_fall_cycle + 4 && core_cycle > core_release_cycle + 4) begin
      if (ready_seen && !obj_valid) fail("obj_ready high with no beat waiting");
      if (ready_seen && ready_seen_before) fail("obj_ready high for two cycles in a row");
    end
    if (checks_on && obj_ready && core_blocked(core_cycle + 1))
      fail("obj_ready high while the core is in reset or clearing its banks");

    // An upstream in reset withdraws its beat
    if (!rst_core_n) begin
      beat_active = 1'b0;
    end else if (!beat_active && beat_queue.size() > 0 && beat_queue[0].earliest <= core_cycle + 1
                 && core_cycle >= last_beat_cycle + beat_queue[0].gap) begin
      current_beat = beat_queue.pop_front();
      beat_active = 1'b1;
      beat_shown_cycle = core_cycle + 1;
    end
    obj_valid = beat_active;
    if (beat_active) obj_data = current_beat.data;
    else if (beat_fill_random) obj_data = rng_beat.bits64();
    ready_seen_before = ready_seen;
    ready_seen = obj_ready;
  end

  function automatic logic [63:0] filler();
    return rng_beat.bits64();
  endfunction

  function automatic void send_object(object_t o, int idle = 0, longint earliest = 0);
    beat_t b;
    b.data = object_beat(o, filler());
    b.gap = idle;
    b.earliest = earliest;
    beat_queue.push_back(b);
  endfunction

  function automatic void send_marker(int idle = 0, longint earliest = 0);
    beat_t b;
    b.data = marker_beat(filler());
    b.gap = idle;
    b.earliest = earliest;
    beat_queue.push_back(b);
  endfunction

  function automatic void send_plan(event_plan plan, longint earliest = 0, int marker_gap = 0);
    foreach (plan.objects[i]) send_object(plan.objects[i], 0, (i == 0) ? earliest : 0);
    send_marker(marker_gap, (plan.objects.size() == 0) ? earliest : 0);
  endfunction

  function automatic bit beats_pending();
    return beat_queue.size() > 0 || beat_active;
  endfunction

  // Request output monitor
  bit link_pin_was = 1'b0;
  int link_low_count = 0;
  int core_low_link_count = 0;
  bit req_valid_seen = 1'b0;
  logic [63:0] req_data_seen = '0;
  bit link_stable = 1'b0;
  bit link_hold = 1'b0;
  int link_ready_percent = 100;
  longint words_received = 0;
  longint hold_at_word = -1;
  bit ready_pattern[$];
  int pattern_step = 0;

  // Once the next event's first beat is accepted, the sweep of an event has read its last chain half, and
  // 32 cycles later all of its words are in the FIFO. A link reset after that can only lose its tail.
  function automatic void seal_written_events(longint fall_cycle);
    for (int k = 0; k < board.events.size(); k++) begin
      longint next_first;
      if (k + 1 < board.events.size()) next_first = board.events[k + 1].first_cycle;
      else if (event_open) next_first = event_first_cycle;
      else continue;
      if (fall_cycle - next_first >= 32) board.events[k].sealed = 1'b1;
    end
  endfunction

  function automatic void take_field(logic [31:0] field, realtime when);
    string message;
    message = board.take(field, when);
    if (message != "") fail(message);
  endfunction

  longint requests_received = 0;
  longint word_request_log[$];
  bit log_words = 1'b0;

  function automatic void take_word(logic [63:0] word, realtime when);
    words_received++;
    requests_received += word[31] + word[63];
    if (log_words) word_request_log.push_back(requests_received);
    if (word[31]) begin
      if (word[30] || word[27:26] != 2'b00) fail($sformatf("malformed request field %08h", word[31:0]));
      take_field(word[31:0], when);
      if (word[63]) begin
        if (word[62] || word[59:58] != 2'b00) fail($sformatf("malformed request field %08h", word[63:32]));
        take_field(word[63:32], when);
      end else if (word[63:32] != '0) begin
        fail($sformatf("word with one request has %08h in bits 63:32", word[63:32]));
      end
    end else if (word[30]) begin
      if (word[63:32] != '0 || word[27:26] != 2'b00) fail($sformatf("malformed end-of-event word %016h", word));
      take_field(word[31:0], when);
    end else begin
      fail($sformatf("word %016h carries neither a request nor an end-of-event field", word));
    end
  endfunction

  always @(negedge clk_link) begin : link_monitor
    bit transferred;
    transferred = req_valid_seen && req_ready;
    if (rst_link_n) link_low_count = 0;
    else link_low_count++;
    if (rst_core_n) core_low_link_count = 0;
    else core_low_link_count++;

    if (checks_on && transferred) take_word(req_data_seen, link_rise_time);
    if (hold_at_word >= 0 && words_received >= hold_at_word) begin
      link_hold = 1'b1;
      hold_at_word = -1;
    end
    if (checks_on && link_stable && rst_link_n && rst_core_n && req_valid_seen && !req_ready) begin
      if (!req_valid) fail("req_valid fell before its word was transferred");
      else if (req_data !== req_data_seen) fail("req_data changed before its word was transferred");
    end
    if (checks_on && req_valid && (link_low_count >= 4 || core_low_link_count >= 4))
      fail("req_valid high while the request FIFO is in reset");

    // A link reset loses a contiguous block of words once it has acted; a core reset loses every
    // outstanding event. Words taken before that continue the sequence.
    if (checks_on && link_low_count >= 4) board.resync = 1'b1;
    if (checks_on && link_low_count == 1) seal_written_events(core_cycle);
    if (checks_on && core_low_link_count == 4) board.flush();

    if (!checks_on) req_ready = 1'b0;
    else if (rst_link_n && !link_pin_was) req_ready = 1'b1;
    else if (link_hold) req_ready = 1'b0;
    else if (ready_pattern.size() > 0) begin
      req_ready = ready_pattern[pattern_step % ready_pattern.size()];
      pattern_step++;
    end else req_ready = rng_link.chance(link_ready_percent);
    link_pin_was = rst_link_n;
    link_stable = rst_link_n && rst_core_n;
    req_valid_seen = req_valid;
    req_data_seen = req_data;
  end

  // Inputs of the design are written only by module processes. The sequences run in a class, and the
  // simulator does not re-evaluate logic that reads a variable written there.
  logic        drive_axi_awvalid = 1'b0;
  logic [11:0] drive_axi_awaddr = '0;
  logic [2:0]  drive_axi_awprot = '0;
  logic        drive_axi_wvalid = 1'b0;
  logic [31:0] drive_axi_wdata = '0;
  logic [3:0]  drive_axi_wstrb = '0;
  logic        drive_axi_bready = 1'b0;
  logic        drive_axi_arvalid = 1'b0;
  logic [11:0] drive_axi_araddr = '0;
  logic [2:0]  drive_axi_arprot = '0;
  logic        drive_axi_rready = 1'b0;
  event axi_drive;

  always @(axi_drive) begin : axi_pins
    s_axi_awvalid = drive_axi_awvalid;
    s_axi_awaddr = drive_axi_awaddr;
    s_axi_awprot = drive_axi_awprot;
    s_axi_wvalid = drive_axi_wvalid;
    s_axi_wdata = drive_axi_wdata;
    s_axi_wstrb = drive_axi_wstrb;
    s_axi_bready = drive_axi_bready;
    s_axi_arvalid = drive_axi_arvalid;
    s_axi_araddr = drive_axi_araddr;
    s_axi_arprot = drive_axi_arprot;
    s_axi_rready = drive_axi_rready;
  end

  localparam int CORE_RESET = 0;
  localparam int CONTROL_RESET = 1;
  localparam int LINK_RESET = 2;
  bit reset_held [3] = '{1'b1, 1'b1, 1'b1};
  event reset_drive;

  int ctrl_resets = 0;

  always @(reset_drive) begin : reset_pins
    if (rst_ctrl_n && reset_held[CONTROL_RESET]) ctrl_resets++;
    rst_core_n = !reset_held[CORE_RESET];
    rst_ctrl_n = !reset_held[CONTROL_RESET];
    rst_link_n = !reset_held[LINK_RESET];
  end

  function automatic void set_reset(int domain, bit held);
    reset_held[domain] = held;
    -> reset_drive;
  endfunction

  // AXI4-Lite master, driven in the middle of each control cycle
  int ctrl_low_count = 0;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit table_busy = 1'b0;
  int axi_ready_percent = 80;
  bit staging_known = 1'b1;
  logic [31:0] staged_address = '0;
  logic [31:0] staged_data [4] = '{default: '0};

  always @(negedge clk_core) begin : control_monitor
    if (clk_ctrl) begin
      if (rst_ctrl_n) begin
        ctrl_low_count = 0;
      end else begin
        ctrl_low_count++;
        staging_known = 1'b1;
        staged_address = '0;
        staged_data = '{default: '0};
        table_error_expected = 1'b0;
      end
      if (checks_on && ctrl_low_count >= 4
          && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI4-Lite port active while the control logic is in reset");
    end
  end

  function automatic logic [127:0] random_constants_row();
    return {64'd0, rng.bits64()};
  endfunction

  // Stimulus
  int next_bin = 0;
  bit bin_used [ROWS] = '{default: 1'b0};

  function automatic int allocate_bin();
    for (int i = 0; i < ROWS; i++) begin
      int bin;
      bin = (next_bin + i) % ROWS;
      if (!bin_used[bin]) begin
        bin_used[bin] = 1'b1;
        next_bin = (bin + 1 + rng.range(0, 3)) % ROWS;
        return bin;
      end
    end
    fail("bench: no free bin left");
    return 0;
  endfunction

  function automatic logic [127:0] entry_of(int firsts[$], int lengths[$]);
    logic [127:0] entry;
    for (int r = 0; r < 4; r++) begin
      if (r < firsts.size()) entry[32*r +: 32] = region_run(firsts[r] % MODULES, lengths[r], 13'(rng.next()));
      else entry[32*r +: 32] = region_run(rng.range(0, MODULES - 1), 0, 13'(rng.next()));
    end
    return entry;
  endfunction

  function automatic logic [127:0] random_entry(int min_total, int max_total, int low = 0, int high = MODULES - 1);
    int firsts[$];
    int lengths[$];
    int runs;
    int total;
    int left;
    runs = rng.range(1, 4);
    total = rng.range(max_int(min_total, runs), max_total);
    left = total;
    for (int r = 0; r < runs; r++) begin
      int length;
      if (r == runs - 1) length = left;
      else length = rng.range(1, max_int(1, min_int(left - (runs - 1 - r), 2 * left / (runs - r))));
      length = min_int(length, 127);
      left -= length;
      firsts.push_back(rng.range(low, high));
      lengths.push_back(length);
    end
    return entry_of(firsts, lengths);
  endfunction

  function automatic object_t make_object(int bin, int z0, int time_stamp, int resolution);
    object_t o;
    o.bin = 9'(bin);
    o.z0 = 8'(z0);
    o.time_stamp = 7'(time_stamp);
    o.resolution = 4'(resolution);
    return o;
  endfunction

  function automatic object_t random_object(int bin);
    return make_object(bin, rng.range(-128, 127), rng.range(0, 127), rng.range(0, 15));
  endfunction

  function automatic event_plan plan_random_event(int bin_list[$], int count, int request_low, int request_high,
                                                  int tries);
    event_plan best;
    int best_distance;
    best = null;
    best_distance = 1 << 30;
    for (int t = 0; t < tries; t++) begin
      event_plan p;
      int n;
      int distance;
      p = new();
      for (int i = 0; i < count; i++) p.objects.push_back(random_object(bin_list[rng.range(0, bin_list.size() - 1)]));
      n = predict_requests(p);
      if (n >= request_low && n <= request_high) return p;
      distance = (n < request_low) ? request_low - n : n - request_high;
      if (distance < best_distance) begin
        best = p;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // The worst event: eight objects of G = 11, each with three two-module runs from position 15 in low
  // chains and one 58-module run. Windows of one module overlap across the objects, so the long runs
  // give 252 requests over their union and the short runs 48, 300 in all.
  int worst_bins[$];
  int worst_long_base = 0;

  function automatic event_plan worst_plan();
    event_plan p;
    int z0;
    int base;
    p = new();
    z0 = rng.range(-128, 127);
    base = rng.range(30, 60);
    for (int o = 0; o < 8; o++) p.objects.push_back(make_object(worst_bins[o], z0, base + o, 8));
    if (predict_requests(p) != 300) fail($sformatf("bench: worst event gives %0d requests", predict_requests(p)));
    return p;
  endfunction

  // Background register reads, run alongside traffic
  bit background_on = 1'b0;

  // Tests

  // Merge rules on one module whose constants are zero, so a window is [time - resolution, time + resolution]
  int merge_module = 0;
  int merge_bin = 0;

  function automatic object_t window_object(int bin, int low, int high);
    return make_object(bin, rng.range(-128, 127), (low + high) / 2, (high - low) / 2);
  endfunction

  function automatic window_t window_of(int low, int high);
    window_t w;
    w.valid = 1'b1;
    w.low = 7'(low);
    w.high = 7'(high);
    return w;
  endfunction

  // The model against the merge table, before the design is compared with it
  function automatic void check_merge_case(int windows[$], int slot0_low, int slot0_high, int slot1_low,
                                           int slot1_high);
    bank_word_t word;
    window_t expected0;
    window_t expected1;
    word = '0;
    for (int i = 0; i + 1 < windows.size(); i += 2) word = merge(word, window_of(windows[i], windows[i + 1]), 2'd1);
    expected0 = (slot0_low < 0) ? '0 : window_of(slot0_low, slot0_high);
    expected1 = (slot1_low < 0) ? '0 : window_of(slot1_low, slot1_high);
    if (word.window0 != expected0 || word.window1 != expected1)
      fail($sformatf("model: merge case gives slots %h %h", word.window0, word.window1));
  endfunction

  // Test-mode phase, for the project's test-mode clocking check, which probes the clock gates. Nothing is sent
  // and no output is judged, since traffic has no defined outcome in test mode. The ports are driven here and not
  // from the sequences: Verilator does not re-evaluate the kit's clock gate model at once after a write from a
  // class task, and the gates would then miss the first edge.
  bit test_mode_request = 1'b0;
  bit test_mode_done = 1'b0;

  initial begin : test_mode_driver
    wait (test_mode_request);
    @(negedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b1;
    repeat (16) @(negedge clk_core);
    test_mode = 1'b0;
    test_mode_done = 1'b1;
  end

  // Sequences run from the main process. Tasks live in a class so that the simulator builds each once
  // instead of copying it into every caller.
  class sequences;

    task async_wait(real ns);
      real target;
      target = $realtime + ns;
      while (near_edge(target)) target += 0.137;
      #(target - $realtime);
    endtask

    task wait_core_cycles(int count);
      repeat (count) @(negedge clk_core);
    endtask

    task wait_ctrl_middle();
      @(negedge clk_core);
      while (!clk_ctrl) @(negedge clk_core);
    endtask

    task axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                             output bit completed);
      int order;
      int address_delay;
      int data_delay;
      int cycles;
      bit address_done;
      bit data_done;
      bit address_ready_seen;
      bit data_ready_seen;
      bit response_valid_seen;
      logic [1:0] response_seen;
      while (write_busy) @(negedge clk_core);
      write_busy = 1'b1;
      order = rng_axi.range(0, 3);
      address_delay = (order == 3) ? rng_axi.range(1, 3) : 0;
      data_delay = (order == 2) ? rng_axi.range(1, 3) : 0;
      address_done = 1'b0;
      data_done = 1'b0;
      address_ready_seen = 1'b0;
      data_ready_seen = 1'b0;
      response_valid_seen = 1'b0;
      response_seen = RESP_OKAY;
      response = RESP_OKAY;
      completed = 1'b0;
      cycles = 0;
      wait_ctrl_middle();
      forever begin
        if (checks_on && response_valid_seen && !(address_done && data_done))
          fail($sformatf("write response at %03h before its address and data were taken", address));
        if (drive_axi_awvalid && address_ready_seen) address_done = 1'b1;
        if (drive_axi_wvalid && data_ready_seen) data_done = 1'b1;
        if (drive_axi_bready && response_valid_seen) begin
          response = response_seen;
          completed = 1'b1;
          break;
        end
        if (!rst_ctrl_n) break;
        if (response_valid_seen && (!s_axi_bvalid || s_axi_bresp != response_seen))
          fail("bvalid or bresp changed before the response was taken");
        drive_axi_awvalid = !address_done && cycles >= address_delay;
        drive_axi_awaddr = drive_axi_awvalid ? address : 12'(rng_axi.next());
        drive_axi_awprot = 3'(rng_axi.next());
        drive_axi_wvalid = !data_done && cycles >= data_delay;
        drive_axi_wdata = drive_axi_wvalid ? data : rng_axi.next();
        drive_axi_wstrb = 4'(rng_axi.next());
        drive_axi_bready = rng_axi.chance(axi_ready_percent);
        -> axi_drive;
        address_ready_seen = s_axi_awready;
        data_ready_seen = s_axi_wready;
        response_valid_seen = s_axi_bvalid;
        response_seen = s_axi_bresp;
        cycles++;
        if (cycles > 3000) begin
          fail($sformatf("write to %03h got no response", address));
          break;
        end
        wait_ctrl_middle();
      end
      drive_axi_awvalid = 1'b0;
      drive_axi_wvalid = 1'b0;
      drive_axi_bready = 1'b0;
      -> axi_drive;
      write_busy = 1'b0;
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output bit completed);
      int cycles;
      bit address_done;
      bit address_ready_seen;
      bit data_valid_seen;
      logic [31:0] data_seen;
      logic [1:0] response_seen;
      while (read_busy) @(negedge clk_core);
      read_busy = 1'b1;
      address_done = 1'b0;
      address_ready_seen = 1'b0;
      data_valid_seen = 1'b0;
      data_seen = '0;
      response_seen = RESP_OKAY;
      data = '0;
      response = RESP_OKAY;
      completed = 1'b0;
      cycles = 0;
      wait_ctrl_middle();
      forever begin
        if (checks_on && data_valid_seen && !address_done)
          fail($sformatf("read data for %03h before its address was taken", address));
        if (drive_axi_arvalid && address_ready_seen) address_done = 1'b1;
        if (drive_axi_rready && data_valid_seen) begin
          data = data_seen;
          response = response_seen;
          completed = 1'b1;
          break;
        end
        if (!rst_ctrl_n) break;
        if (data_valid_seen && (!s_axi_rvalid || s_axi_rdata != data_seen || s_axi_rresp != response_seen))
          fail("rvalid, rdata or rresp changed before the data was taken");
        drive_axi_arvalid = !address_done;
        drive_axi_araddr = drive_axi_arvalid ? address : 12'(rng_axi.next());
        drive_axi_arprot = 3'(rng_axi.next());
        drive_axi_rready = rng_axi.chance(axi_ready_percent);
        -> axi_drive;
        address_ready_seen = s_axi_arready;
        data_valid_seen = s_axi_rvalid;
        data_seen = s_axi_rdata;
        response_seen = s_axi_rresp;
        cycles++;
        if (cycles > 3000) begin
          fail($sformatf("read of %03h got no data", address));
          break;
        end
        wait_ctrl_middle();
      end
      drive_axi_arvalid = 1'b0;
      drive_axi_rready = 1'b0;
      -> axi_drive;
      read_busy = 1'b0;
    endtask

    task write_register(input logic [11:0] address, input logic [31:0] value,
                                  input logic [1:0] expected = RESP_OKAY);
      logic [1:0] response;
      bit completed;
      int resets_before;
      resets_before = ctrl_resets;
      axi_write(address, value, response, completed);
      if (completed && address == ADDR_STATUS && value[3]) table_error_expected = 1'b0;
      if (!completed && ctrl_resets == resets_before)
        fail($sformatf("write of %08h to %03h was not completed", value, address));
      else if (response != expected)
        fail($sformatf("write of %08h to %03h answered %0d, expected %0d", value, address, response, expected));
    endtask

    task read_register(input logic [11:0] address, output logic [31:0] value);
      logic [1:0] response;
      bit completed;
      int resets_before;
      resets_before = ctrl_resets;
      axi_read(address, value, response, completed);
      if (!completed && ctrl_resets == resets_before) fail($sformatf("read of %03h was not completed", address));
      else if (response != RESP_OKAY) fail($sformatf("read of %03h answered %0d", address, response));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string name);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
    endtask

    // Table access through the staging registers
    task lock_table();
      while (table_busy) @(negedge clk_core);
      table_busy = 1'b1;
    endtask

    task stage(input bit select_constants, input int row, input logic [127:0] data, input int words);
      logic [31:0] address_value;
      address_value = (select_constants ? TABLE_SELECT_CONSTANTS : 32'd0) | 32'(row);
      if (!staging_known || staged_address != address_value) begin
        write_register(ADDR_TABLE_ADDR, address_value);
        staged_address = address_value;
      end
      for (int i = 0; i < words; i++) begin
        if (!staging_known || staged_data[i] != data[32*i +: 32]) begin
          write_register(ADDR_TABLE_DATA0 + 12'(4 * i), data[32*i +: 32]);
          staged_data[i] = data[32*i +: 32];
        end
      end
      staging_known = 1'b1;
    endtask

    // The model takes the new contents when the response arrives; objects accepted while the command is
    // outstanding may have seen either
    task table_write(input bit select_constants, input int row, input logic [127:0] data,
                               output logic [1:0] response, output bit completed);
      int resets_before;
      lock_table();
      resets_before = ctrl_resets;
      stage(select_constants, row, data, select_constants ? 2 : 4);
      completed = 1'b0;
      response = RESP_SLVERR;
      if (ctrl_resets == resets_before) begin
        pending_select = select_constants;
        pending_row = row;
        pending_data = data;
        write_pending = 1'b1;
        axi_write(ADDR_TABLE_CMD, CMD_WRITE, response, completed);
        if (completed && response == RESP_OKAY) begin
          tables.write_row(select_constants, row, data);
        end else begin
          tables.forget_row(select_constants, row);
          if (completed) table_error_expected = 1'b1;
        end
        write_pending = 1'b0;
      end
      table_busy = 1'b0;
    endtask

    task table_read(input bit select_constants, input int row, output logic [127:0] data,
                              output logic [1:0] response);
      logic [31:0] address_value;
      bit completed;
      lock_table();
      address_value = (select_constants ? TABLE_SELECT_CONSTANTS : 32'd0) | 32'(row);
      if (!staging_known || staged_address != address_value) begin
        write_register(ADDR_TABLE_ADDR, address_value);
        staged_address = address_value;
      end
      axi_write(ADDR_TABLE_CMD, CMD_READ, response, completed);
      for (int i = 0; i < 4; i++) begin
        read_register(ADDR_TABLE_DATA0 + 12'(4 * i), data[32*i +: 32]);
        staged_data[i] = data[32*i +: 32];
      end
      staging_known = 1'b1;
      table_busy = 1'b0;
    endtask

    task load_row(input bit select_constants, input int row, input logic [127:0] data);
      logic [1:0] response;
      bit completed;
      table_write(select_constants, row, data, response, completed);
      if (!completed || response != RESP_OKAY)
        fail($sformatf("table write of %s row %0d answered %0d", select_constants ? "constants" : "region", row,
                       response));
    endtask

    task check_row(input bit select_constants, input int row);
      logic [127:0] data;
      logic [1:0] response;
      table_read(select_constants, row, data, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("table read of row %0d answered %0d", row, response));
      end else if (select_constants) begin
        if (data[63:0] != tables.constants[row] || data[127:64] != tables.constants[row])
          fail($sformatf("constants row %0d reads %032h, expected both copies %016h", row, data,
                         tables.constants[row]));
      end else if (data != tables.region[row]) begin
        fail($sformatf("region entry %0d reads %032h, expected %032h", row, data, tables.region[row]));
      end
    endtask

    task ensure_constants(input logic [127:0] entry);
      for (int r = 0; r < 4; r++) begin
        for (int i = 0; i < kept_length(entry, r); i++) begin
          int row;
          row = ((run_first(entry, r) + i) % MODULES) / 8;
          if (!tables.constants_loaded[row]) load_row(1'b1, row, random_constants_row());
        end
      end
    endtask

    task load_region(input int bin, input logic [127:0] entry);
      ensure_constants(entry);
      load_row(1'b0, bin, entry);
    endtask

    task set_constant(input int module_number, input logic [7:0] value);
      logic [63:0] row_data;
      int row;
      row = module_number / 8;
      row_data = tables.constants_loaded[row] ? tables.constants[row] : rng.bits64();
      row_data[8 * (module_number % 8) +: 8] = value;
      load_row(1'b1, row, {64'd0, row_data});
    endtask

    // Spot checks of the rows loaded so far
    task check_some_rows(input int count);
      int region_rows[$];
      int constants_rows[$];
      for (int i = 0; i < ROWS; i++) begin
        if (tables.region_loaded[i]) region_rows.push_back(i);
        if (tables.constants_loaded[i]) constants_rows.push_back(i);
      end
      for (int i = 0; i < count && region_rows.size() > 0; i++)
        check_row(1'b0, region_rows[rng.range(0, region_rows.size() - 1)]);
      for (int i = 0; i < count && constants_rows.size() > 0; i++)
        check_row(1'b1, constants_rows[rng.range(0, constants_rows.size() - 1)]);
    endtask

    task load_worst_event();
      int offsets[8] = '{0, 28, 56, 84, 112, 140, 168, 194};
      worst_bins.delete();
      worst_long_base = rng.range('h800, 'hE00);
      for (int o = 0; o < 8; o++) begin
        int bin;
        bin = allocate_bin();
        worst_bins.push_back(bin);
        load_region(bin, entry_of('{(3 * o) * 16 + 15, (3 * o + 1) * 16 + 15, (3 * o + 2) * 16 + 15,
                                    worst_long_base + offsets[o]}, '{2, 2, 2, 58}));
      end
    endtask

    task wait_idle(input int limit_cycles, input string what);
      int cycles;
      cycles = 0;
      while ((beats_pending() || board.outstanding() > 0) && cycles < limit_cycles) begin
        @(negedge clk_core);
        cycles++;
      end
      if (beats_pending() || board.outstanding() > 0)
        fail($sformatf("%s: %0d beats and %0d events still outstanding after %0d cycles", what, beat_queue.size(),
                       board.outstanding(), limit_cycles));
    endtask

    task wait_core_ready();
      logic [31:0] status;
      int polls;
      polls = 0;
      status = '0;
      while (!status[0] && polls < 40) begin
        wait_core_cycles(64);
        read_register(ADDR_STATUS, status);
        polls++;
      end
      if (!status[0]) fail("STATUS.CORE_READY did not rise after the core reset");
    endtask

    task power_on_reset();
      int order;
      set_reset(CORE_RESET, 1'b1);
      set_reset(CONTROL_RESET, 1'b1);
      set_reset(LINK_RESET, 1'b1);
      async_wait(100.0 + rng.range(0, 40000) / 1000.0);
      order = rng.range(0, 2);
      if (order == 0) set_reset(CORE_RESET, 1'b0);
      else if (order == 1) set_reset(CONTROL_RESET, 1'b0);
      else set_reset(LINK_RESET, 1'b0);
      async_wait(rng.range(0, 30000) / 1000.0);
      set_reset(CONTROL_RESET, 1'b0);
      async_wait(rng.range(0, 30000) / 1000.0);
      set_reset(CORE_RESET, 1'b0);
      set_reset(LINK_RESET, 1'b0);
      wait_core_cycles(2);
      checks_on = 1'b1;
      wait_core_ready();
      expect_register(ADDR_ID, ID_VALUE, '1, "ID");
    endtask

    // Counters against the model, read while idle
    task check_counters(input bit requests_exact, input string what);
      logic [31:0] value;
      read_register(ADDR_OBJECT_COUNT, value);
      if (value != 32'(expected_objects)) fail($sformatf("%s: OBJECT_COUNT %0d, expected %0d", what, value,
                                                         expected_objects));
      read_register(ADDR_EVENT_COUNT, value);
      if (value != 32'(expected_markers)) fail($sformatf("%s: EVENT_COUNT %0d, expected %0d", what, value,
                                                         expected_markers));
      read_register(ADDR_CUT_COUNT, value);
      if (value < 32'(expected_cut_low) || value > 32'(expected_cut_high))
        fail($sformatf("%s: CUT_COUNT %0d, expected %0d to %0d", what, value, expected_cut_low, expected_cut_high));
      if (requests_exact) begin
        read_register(ADDR_REQUEST_COUNT, value);
        if (value != 32'(board.completed_requests))
          fail($sformatf("%s: REQUEST_COUNT %0d, expected %0d", what, value, board.completed_requests));
      end
    endtask

    task clear_counters();
      write_register(ADDR_CONTROL, 32'd1);
      reset_expected_counts();
      max_holdoff = 0;
      expect_register(ADDR_OBJECT_COUNT, 32'd0, '1, "OBJECT_COUNT after clear");
      expect_register(ADDR_EVENT_COUNT, 32'd0, '1, "EVENT_COUNT after clear");
      expect_register(ADDR_REQUEST_COUNT, 32'd0, '1, "REQUEST_COUNT after clear");
      expect_register(ADDR_CUT_COUNT, 32'd0, '1, "CUT_COUNT after clear");
      expect_register(ADDR_STALL_COUNT, 32'd0, '1, "STALL_COUNT after clear");
      expect_register(ADDR_OBJECT_LATENCY_MAX, 32'd0, 32'hFF, "OBJECT_LATENCY_MAX after clear");
      expect_register(ADDR_EOE_LATENCY_MAX, 32'd0, 32'hFF, "EOE_LATENCY_MAX after clear");
      expect_register(ADDR_EVENT_CYCLES_MAX, 32'd0, 32'hFFFF, "EVENT_CYCLES_MAX after clear");
    endtask

    task background_reads();
      logic [31:0] value;
      logic [31:0] last_objects;
      int epoch;
      last_objects = '0;
      epoch = counter_epoch;
      while (background_on) begin
        wait_core_cycles(rng_axi.range(20, 300));
        if (!background_on || !rst_ctrl_n) continue;
        case (rng_axi.range(0, 3))
          0: begin
            read_register(ADDR_ID, value);
            if (rst_ctrl_n && value != ID_VALUE) fail($sformatf("ID reads %08h during traffic", value));
          end
          1: begin
            read_register(ADDR_OBJECT_COUNT, value);
            if (epoch == counter_epoch && rst_core_n && value < last_objects)
              fail($sformatf("OBJECT_COUNT went back from %0d to %0d", last_objects, value));
            last_objects = value;
            epoch = counter_epoch;
          end
          2: begin
            int resets_before;
            resets_before = ctrl_resets;
            read_register(ADDR_STATUS, value);
            if (ctrl_resets == resets_before && rst_ctrl_n && rst_core_n && !write_pending
                && value[3] != table_error_expected)
              fail($sformatf("STATUS.TABLE_ERROR reads %0d, expected %0d", value[3], table_error_expected));
            if (value[31:4] != '0) fail($sformatf("STATUS reads %08h, with bits above 3 set", value));
          end
          default: read_register(ADDR_REQUEST_COUNT, value);
        endcase
      end
    endtask

    // Latency monitors and their agreement with port timing
    task read_monitors(output int object_latency, output int eoe_latency, output int event_cycles);
      logic [31:0] value;
      read_register(ADDR_OBJECT_LATENCY_MAX, value);
      object_latency = int'(value[7:0]);
      read_register(ADDR_EOE_LATENCY_MAX, value);
      eoe_latency = int'(value[7:0]);
      read_register(ADDR_EVENT_CYCLES_MAX, value);
      event_cycles = int'(value[15:0]);
    endtask

    task check_monitors(input int from_event, input int object_latency, input int eoe_latency,
                                  input int event_cycles);
      int port_eoe;
      int longest_span;
      int next_gap;
      port_eoe = 0;
      longest_span = 0;
      next_gap = 0;
      for (int i = from_event; i < board.finished.size(); i++) begin
        expected_event e;
        e = board.finished[i];
        port_eoe = max_int(port_eoe, int'($ceil((e.first_word_time - e.marker_time) / period_ns)));
        longest_span = max_int(longest_span, int'(e.marker_cycle - e.first_cycle));
        if (i + 1 < board.finished.size())
          next_gap = max_int(next_gap, int'(board.finished[i + 1].first_cycle - e.first_cycle));
      end
      note($sformatf("port timing: marker hold-off up to %0d cycles, first word on the link up to %0d cycles after the marker, events span up to %0d cycles to their marker",
                     max_holdoff, port_eoe, longest_span));
      if (object_latency == 0 || object_latency > max_holdoff)
        fail($sformatf("OBJECT_LATENCY_MAX %0d does not fit the longest marker hold-off of %0d cycles", object_latency,
                       max_holdoff));
      if (eoe_latency == 0 || eoe_latency > port_eoe)
        fail($sformatf("EOE_LATENCY_MAX %0d does not fit the first words seen on the link up to %0d cycles after the marker",
                       eoe_latency, port_eoe));
      if (event_cycles <= longest_span || (next_gap > 0 && event_cycles > next_gap + 1))
        fail($sformatf("EVENT_CYCLES_MAX %0d does not fit the event spans of up to %0d cycles and restarts after %0d",
                       event_cycles, longest_span, next_gap));
    endtask

    task test_workload();
      int burst_bins[$];
      int pool[$];
      int base;
      int first_object;
      int phase_from;
      longint start;
      real interval;
      int object_latency;
      int eoe_latency;
      int event_cycles;
      longint requests_before;
      power_on_reset();
      link_ready_percent = 100;
      axi_ready_percent = 100;
      beat_fill_random = 1'b0;
  
      base = rng.range(0, 3) * 1024;
      for (int i = 0; i < 32; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, entry_of('{base + rng.range(0, 1023)}, '{64}));
        burst_bins.push_back(bin);
      end
      for (int i = 0; i < 40; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, random_entry(16, 56));
        pool.push_back(bin);
      end
      load_worst_event();
      check_some_rows(3);
  
      // Burst of back-to-back objects of 64 modules
      first_object = object_log.size();
      foreach (burst_bins[i]) send_object(random_object(burst_bins[i]));
      send_marker();
      wait_idle(20000, "burst");
      interval = real'(object_log[object_log.size() - 1] - object_log[first_object]) / real'(burst_bins.size() - 1);
      $display("FIGURE object_interval_cycles %0.2f", interval);
  
      // Events at 400 kHz; the monitors restart here
      clear_counters();
      phase_from = board.finished.size();
      start = core_cycle + 16;
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      for (int k = 0; k < 20; k++) begin
        event_plan plan;
        longint earliest;
        earliest = start + longint'($floor(k * EVENT_PERIOD_CYCLES));
        if (k == 4 || k == 11 || k == 12) plan = worst_plan();
        else plan = plan_random_event(pool, 8, 270, 300, 40);
        send_plan(plan, earliest);
      end
      send_marker(0, start + longint'($floor(20 * EVENT_PERIOD_CYCLES)));
      wait_idle(12000, "400 kHz events");
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      requests_before = board.completed_requests;
      note($sformatf("%0d events at 400 kHz with %0d requests", board.finished.size() - phase_from, requests_before));
  
      read_monitors(object_latency, eoe_latency, event_cycles);
      $display("FIGURE object_latency_cycles %0d", object_latency);
      $display("FIGURE eoe_latency_cycles %0d", eoe_latency);
      $display("FIGURE event_cycles %0d", event_cycles);
      check_monitors(phase_from, object_latency, eoe_latency, event_cycles);
      check_counters(1'b1, "workload");
    endtask

    // Region expansion: offsets, G = 11, the cut, odd lengths, chain crossings and bank hazards
    task test_expansion();
      int bin_list[$];
      event_plan plan;
      logic [31:0] cut_before;
      logic [31:0] cut_after;
      int cut_expected;
      int x_bin;
      int xx_bin;
      int y_bin;
      int g11_bin;
      int g11_next_bin;
      int crossing_bins[$];
      int later_bins[$];
      int revisit_bins[$];
      longint first_object;
      power_on_reset();
      link_ready_percent = 70;
  
      // Runs of 64 at every start offset
      plan = new();
      for (int offset = 0; offset < 8; offset++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, entry_of('{rng.range(0, 255) * 16 + rng.range(0, 1) * 8 + offset}, '{64}));
        plan.objects.push_back(random_object(bin));
      end
      send_plan(plan);
      wait_idle(6000, "runs of 64 at every offset");
  
      // Four-run objects with G = 10 and 11
      plan = new();
      begin
        int b;
        int p;
        b = allocate_bin();
        load_region(b, entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                                '{1, 1, 1, 61}));
        plan.objects.push_back(random_object(b));
        b = allocate_bin();
        load_region(b, entry_of('{rng.range(0, 255) * 16 + 15, rng.range(0, 255) * 16 + 15, rng.range(0, 255) * 16 + 15,
                                  rng.range(0, 4095)}, '{2, 2, 2, 58}));
        plan.objects.push_back(random_object(b));
        b = allocate_bin();
        load_region(b, entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                                '{9, 9, 9, 37}));
        plan.objects.push_back(random_object(b));
        b = allocate_bin();
        load_region(b, entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                                '{3, 3, 3, 55}));
        plan.objects.push_back(random_object(b));
        b = allocate_bin();
        p = rng.range(0, 7);
        load_region(b, entry_of('{rng.range(0, 511) * 8 + p, rng.range(0, 511) * 8 + p, rng.range(0, 511) * 8 + p,
                                  rng.range(0, 511) * 8 + p}, '{17, 17, 15, 15}));
        plan.objects.push_back(random_object(b));
        b = allocate_bin();
        load_region(b, entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                                '{1, 1, 1, 127}));
        plan.objects.push_back(random_object(b));
      end
      send_plan(plan);
      wait_idle(6000, "four-run objects");
  
      // The cut at 64 modules: seven of these twelve objects are cut
      read_register(ADDR_CUT_COUNT, cut_before);
      cut_expected = 0;
      begin
        int lengths[12][4] = '{'{64, 10, 0, 0}, '{100, 0, 0, 0}, '{30, 30, 10, 0}, '{32, 32, 0, 0},
                               '{0, 0, 0, 64}, '{64, 0, 0, 1}, '{127, 127, 127, 127}, '{65, 0, 0, 0},
                               '{63, 1, 0, 0}, '{63, 2, 0, 0}, '{0, 0, 0, 0}, '{16, 16, 16, 16}};
        plan = new();
        for (int i = 0; i < 12; i++) begin
          int b;
          logic [127:0] entry;
          b = allocate_bin();
          entry = entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                           '{lengths[i][0], lengths[i][1], lengths[i][2], lengths[i][3]});
          if (is_cut(entry)) cut_expected++;
          load_region(b, entry);
          plan.objects.push_back(random_object(b));
          if (i == 5 || i == 11) begin
            send_plan(plan);
            plan = new();
          end
        end
      end
      wait_idle(6000, "cut objects");
      read_register(ADDR_CUT_COUNT, cut_after);
      if (cut_expected != 7) fail($sformatf("bench: %0d cut objects planned", cut_expected));
      if (cut_after - cut_before != 32'(cut_expected))
        fail($sformatf("CUT_COUNT rose by %0d for %0d cut objects", cut_after - cut_before, cut_expected));
  
      // Run lengths that are not multiples of eight
      plan = new();
      begin
        int lengths[9] = '{10, 1, 7, 9, 15, 17, 33, 63, 5};
        for (int i = 0; i < 9; i++) begin
          int b;
          b = allocate_bin();
          load_region(b, entry_of('{(i == 0) ? 'h100 : rng.range(0, 4095)}, '{lengths[i]}));
          plan.objects.push_back(random_object(b));
        end
        begin
          int b;
          b = allocate_bin();
          load_region(b, entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                                  '{5, 6, 7, 11}));
          plan.objects.push_back(random_object(b));
        end
      end
      send_plan(plan);
      wait_idle(6000, "odd run lengths");
  
      // Runs across chain boundaries, then three other events, then a fourth with the same tag that writes
      // beside the crossed halves: a half that was not swept and cleared would come back here
      begin
        int b;
        b = allocate_bin();
        load_region(b, entry_of('{'h05C, 'h0FF, 'hFFA, 'h3AD}, '{8, 2, 10, 20}));
        crossing_bins.push_back(b);
        b = allocate_bin();
        load_region(b, entry_of('{'h1F9, 'h2FE, 'h14D, 'h24B}, '{16, 3, 5, 13}));
        crossing_bins.push_back(b);
        for (int i = 0; i < 6; i++) begin
          b = allocate_bin();
          load_region(b, random_entry(8, 40, 'h500, 'hEC0));
          later_bins.push_back(b);
        end
        b = allocate_bin();
        load_region(b, entry_of('{'h066, 'h061, 'h102, 'h001}, '{1, 1, 2, 1}));
        revisit_bins.push_back(b);
        b = allocate_bin();
        load_region(b, entry_of('{'h3C5, 'h203, 'h150, 'h258}, '{2, 2, 1, 3}));
        revisit_bins.push_back(b);
      end
      plan = new();
      foreach (crossing_bins[i]) plan.objects.push_back(random_object(crossing_bins[i]));
      send_plan(plan);
      for (int e = 0; e < 3; e++) send_plan(plan_random_event(later_bins, 3, 0, 1000, 1));
      plan = new();
      foreach (revisit_bins[i]) plan.objects.push_back(random_object(revisit_bins[i]));
      send_plan(plan);
      wait_idle(8000, "chain crossings");
  
      // Bank hazards: the last group of one object and the first two of the next hit one bank at X, Y, X and
      // at X, X in consecutive cycles, with G = 8 and G = 11 before them
      x_bin = allocate_bin();
      load_region(x_bin, entry_of('{'h500}, '{64}));
      y_bin = allocate_bin();
      load_region(y_bin, entry_of('{'h640, 'h538}, '{8, 8}));
      xx_bin = allocate_bin();
      load_region(xx_bin, entry_of('{'h538, 'h640}, '{8, 8}));
      g11_bin = allocate_bin();
      load_region(g11_bin, entry_of('{'h700, 'h710, 'h720, 'h740}, '{1, 1, 1, 61}));
      g11_next_bin = allocate_bin();
      load_region(g11_next_bin, entry_of('{'h7C0, 'h778}, '{8, 8}));
      for (int round = 0; round < 3; round++) begin
        int z0;
        z0 = rng.range(-128, 127);
        first_object = object_log.size();
        plan = new();
        plan.objects.push_back(make_object(x_bin, z0, 20, 2));
        plan.objects.push_back(make_object(y_bin, z0, 90, 2));
        plan.objects.push_back(make_object(x_bin, z0, 55, 3));
        plan.objects.push_back(make_object(xx_bin, z0, 100, 1));
        plan.objects.push_back(make_object(g11_bin, z0, 15, 2));
        plan.objects.push_back(make_object(g11_next_bin, z0, 80, 2));
        send_plan(plan);
        wait_idle(4000, "bank hazards");
        for (int i = 1; i < 6; i++) begin
          longint spacing;
          spacing = object_log[first_object + i] - object_log[first_object + i - 1];
          if (spacing != ((i == 5) ? 11 : 8))
            note($sformatf("bank hazard objects %0d and %0d came %0d cycles apart, so that pattern was not back to back",
                           i - 1, i, spacing));
        end
      end
  
      // An object with no modules, an event with no objects and two markers in a row
      begin
        int b;
        b = allocate_bin();
        load_region(b, entry_of('{}, '{}));
        plan = new();
        plan.objects.push_back(random_object(b));
        send_plan(plan);
        plan = new();
        send_plan(plan);
        send_plan(plan);
      end
      wait_idle(3000, "empty events");
  
      load_worst_event();
      send_plan(worst_plan());
      wait_idle(3000, "worst event");
      check_counters(1'b1, "expansion");
    endtask

    task merge_case(input int windows[$], input int slot0_low, input int slot0_high, input int slot1_low,
                              input int slot1_high);
      event_plan plan;
      check_merge_case(windows, slot0_low, slot0_high, slot1_low, slot1_high);
      plan = new();
      for (int i = 0; i + 1 < windows.size(); i += 2) plan.objects.push_back(window_object(merge_bin, windows[i],
                                                                                          windows[i + 1]));
      send_plan(plan);
    endtask

    // Two disjoint windows with lows at most four bins apart, then a third below both, across both or
    // above both. The run covers one whole chain half, so every bank sees each case.
    task bank_merge_cases(input int bin, input int count);
      for (int c = 0; c < count; c++) begin
        int low1;
        int high1;
        int low0;
        int high0;
        int new_low;
        int new_high;
        int kind;
        event_plan plan;
        low1 = rng.range(12, 90);
        high1 = low1 + 2 * rng.range(0, 1);
        low0 = high1 + rng.range(1, low1 + 4 - high1);
        high0 = low0 + 2 * rng.range(0, 6);
        kind = rng.range(0, 2);
        if (kind == 0) begin
          new_high = low1 - rng.range(1, 8);
          new_low = new_high - 2 * rng.range(0, min_int(4, new_high / 2));
        end else if (kind == 1) begin
          new_low = rng.range(low1, high1);
          new_high = rng.range(low0, high0 + 6);
          if ((new_high - new_low) % 2 != 0) new_high++;
        end else begin
          new_low = high0 + rng.range(1, 8);
          new_high = new_low + 2 * rng.range(0, 4);
        end
        plan = new();
        if (rng.chance(75)) begin
          plan.objects.push_back(window_object(bin, low0, high0));
          plan.objects.push_back(window_object(bin, low1, high1));
        end else begin
          plan.objects.push_back(window_object(bin, low1, high1));
          plan.objects.push_back(window_object(bin, low0, high0));
        end
        plan.objects.push_back(window_object(bin, new_low, new_high));
        send_plan(plan);
      end
    endtask

    task test_merge();
      int twice_bin;
      int triple_bin;
      int clamp_bin_number;
      int floor_bin;
      int stress_bin;
      int clamp_module;
      int floor_module;
      event_plan plan;
      window_t example;
      power_on_reset();
      link_ready_percent = 60;
  
      // Examples of the specification, on the model alone
      example = compute_window(make_object(0, 50, 40, 3), {5'd10, 3'b110});
      if (example.low != 40 || example.high != 46) fail($sformatf("model: window example gives [%0d, %0d]", example.low,
                                                                example.high));
      check_merge_case('{10, 20, 40, 50, 25, 30}, 10, 30, 40, 50);
      check_merge_case('{10, 20, 40, 50, 25, 30, 28, 41}, 10, 50, -1, 0);
  
      merge_module = rng.range(8, 4080);
      clamp_module = (merge_module + 16 + rng.range(0, 7)) % MODULES;
      floor_module = (merge_module + 32 + rng.range(0, 7)) % MODULES;
      set_constant(merge_module, 8'h00);
      set_constant(clamp_module, {5'd31, 3'b100});
      set_constant(floor_module, {5'd10, 3'b111});
      merge_bin = allocate_bin();
      load_region(merge_bin, entry_of('{merge_module}, '{1}));
      twice_bin = allocate_bin();
      load_region(twice_bin, entry_of('{merge_module, merge_module - 3}, '{1, 5}));
      triple_bin = allocate_bin();
      load_region(triple_bin, entry_of('{merge_module, merge_module + 8, merge_module}, '{1, 1, 1}));
      clamp_bin_number = allocate_bin();
      load_region(clamp_bin_number, entry_of('{clamp_module}, '{1}));
      floor_bin = allocate_bin();
      load_region(floor_bin, entry_of('{floor_module}, '{1}));
      stress_bin = allocate_bin();
      load_region(stress_bin, entry_of('{rng.range(0, 4095)}, '{24}));
  
      // Every row of the merge table
      merge_case('{10, 20}, 10, 20, -1, 0);
      merge_case('{10, 20, 14, 24}, 10, 24, -1, 0);
      merge_case('{10, 20, 40, 50, 12, 18}, 10, 20, 40, 50);
      merge_case('{10, 20, 40, 50, 46, 56}, 10, 20, 40, 56);
      merge_case('{10, 20, 40, 50, 18, 42}, 10, 50, -1, 0);
      merge_case('{10, 20, 40, 50, 18, 42, 60, 60}, 10, 50, 60, 60);
      merge_case('{10, 20, 40, 50}, 10, 20, 40, 50);
      merge_case('{10, 20, 40, 50, 24, 28}, 10, 28, 40, 50);
      merge_case('{10, 20, 40, 50, 32, 36}, 10, 20, 32, 50);
      merge_case('{10, 20, 40, 50, 30, 30}, 10, 30, 40, 50);
      merge_case('{40, 50, 10, 20, 30, 30}, 30, 50, 10, 20);
      merge_case('{10, 20, 20, 30}, 10, 30, -1, 0);
      merge_case('{10, 20, 21, 31}, 10, 20, 21, 31);
      merge_case('{10, 20, 40, 50, 26, 30, 28, 42}, 10, 50, -1, 0);
      merge_case('{60, 70, 10, 20, 80, 90, 35, 45}, 35, 90, 10, 20);
      merge_case('{100, 110, 20, 30, 64, 66, 0, 4, 120, 126}, 64, 126, 0, 30);
      wait_idle(8000, "merge table");

      // Nearer slot and three-way union in every bank, with the two slots close together
      begin
        int half;
        int bank_bin;
        half = (merge_module / 8 + 8 + rng.range(0, 400)) % ROWS;
        load_row(1'b1, half, 128'd0);
        bank_bin = allocate_bin();
        load_region(bank_bin, entry_of('{half * 8}, '{8}));
        bank_merge_cases(bank_bin, 64);
        wait_idle(12000, "merges in every bank");
      end
  
      // Two windows on one module within one object, and X, Y, X inside one object
      plan = new();
      plan.objects.push_back(window_object(merge_bin, 10, 20));
      plan.objects.push_back(window_object(twice_bin, 40, 50));
      plan.objects.push_back(window_object(triple_bin, 60, 62));
      plan.objects.push_back(window_object(twice_bin, 24, 26));
      send_plan(plan);
      plan = new();
      plan.objects.push_back(window_object(triple_bin, 30, 40));
      plan.objects.push_back(window_object(twice_bin, 44, 48));
      plan.objects.push_back(window_object(merge_bin, 38, 46));
      send_plan(plan);
  
      // Clamping and the floor of the slope correction
      plan = new();
      plan.objects.push_back(make_object(clamp_bin_number, 127, 0, 0));
      plan.objects.push_back(make_object(clamp_bin_number, -128, 127, 15));
      plan.objects.push_back(make_object(clamp_bin_number, 127, 40, 3));
      send_plan(plan);
      begin
        int z_values[8] = '{1, -1, 17, -17, 16, -16, 127, -128};
        for (int i = 0; i < 8; i++) begin
          plan = new();
          plan.objects.push_back(make_object(floor_bin, z_values[i], 50, 0));
          send_plan(plan);
        end
      end
      wait_idle(6000, "clamp and floor");
  
      // Random windows on one module and on a run of 24 modules, with many ties and overlaps
      for (int e = 0; e < 12; e++) begin
        plan = new();
        for (int i = 0; i < rng.range(3, 8); i++) begin
          int low;
          low = rng.range(0, 110);
          plan.objects.push_back(window_object(merge_bin, low, low + 2 * rng.range(0, 8)));
        end
        send_plan(plan);
      end
      for (int e = 0; e < 6; e++) begin
        plan = new();
        for (int i = 0; i < 8; i++) plan.objects.push_back(make_object(stress_bin, rng.range(-128, 127),
                                                                       rng.range(30, 70), rng.range(0, 6)));
        send_plan(plan);
      end
      wait_idle(12000, "random merges");
      check_counters(1'b1, "merge");
      if ($test$plusargs("test_mode_phase")) test_mode_phase();
    endtask

    task test_mode_phase();
      wait_core_cycles(8);
      note("test-mode phase: test_mode high for 16 core edges");
      test_mode_request = 1'b1;
      wait (test_mode_done);
      wait_core_cycles(4);
      note("test-mode phase: done");
    endtask

    task test_backpressure();
      int pool[$];
      logic [31:0] value;
      logic [31:0] stall_before;
      logic [31:0] stall_after;
      longint objects_before;
      int polls;
      power_on_reset();
      for (int i = 0; i < 24; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, random_entry(16, 56));
        pool.push_back(bin);
      end
  
      // Hold req_ready low until the FIFO fills, the sweep stalls and then the trigger input stalls
      link_hold = 1'b1;
      word_request_log.delete();
      log_words = 1'b1;
      requests_received = 0;
      for (int e = 0; e < 6; e++) send_plan(plan_random_event(pool, 8, 270, 300, 40));
      polls = 0;
      value = '0;
      while (value == 0 && polls < 100) begin
        wait_core_cycles(100);
        read_register(ADDR_STALL_COUNT, value);
        polls++;
      end
      if (value == 0) fail("the sweep never stalled with req_ready held low");
      expect_register(ADDR_STATUS, STATUS_SWEEP_BUSY | STATUS_CORE_READY | STATUS_LINK_READY, 32'h7,
                      "STATUS while stalled");
      if (!req_valid) fail("req_valid low with a full request FIFO");
      objects_before = expected_objects + expected_markers;
      read_register(ADDR_STALL_COUNT, stall_before);
      wait_core_cycles(1500);
      read_register(ADDR_STALL_COUNT, stall_after);
      if (expected_objects + expected_markers != objects_before) fail("a beat was accepted while the sweep was stalled");
      if (!beats_pending()) fail("bench: no beat was waiting during the stall");
      if (stall_after - stall_before < 1400)
        fail($sformatf("STALL_COUNT rose by %0d over 1500 stalled cycles", stall_after - stall_before));
      read_register(ADDR_REQUEST_COUNT, value);
      if (requests_received != 0) fail("bench: words were taken while req_ready was held low");
      link_hold = 1'b0;
      link_ready_percent = 100;
      wait_idle(20000, "release after the stall");
      log_words = 1'b0;

      // The words that carried the requests written before the stall were all in the FIFO. With its
      // queue drained the sweep stops with 8 to 17 of the 514 words free, so 497 to 506 were held.
      begin
        int held;
        held = 0;
        while (held < word_request_log.size() && word_request_log[held] < longint'(value)) held++;
        held++;
        note($sformatf("%0d requests in %0d words were held while the link was stopped", value, held));
        if (held < 497 || held > 506) fail($sformatf("the stalled request FIFO held %0d words", held));
      end
      check_counters(1'b1, "after the stall");
  
      // Random req_ready with long pauses, while the next event's objects follow each marker
      background_on = 1'b1;
      fork
        background_reads();
      join_none
      for (int e = 0; e < 10; e++) send_plan(plan_random_event(pool, rng.range(4, 8), 100, 300, 10));
      while (beats_pending() || board.outstanding() > 0) begin
        link_ready_percent = rng.range(30, 100);
        link_hold = rng.chance(30);
        wait_core_cycles(rng.range(50, 1500));
      end
      link_hold = 1'b0;
      wait_idle(20000, "random req_ready");
      background_on = 1'b0;
      wait_core_cycles(400);
      check_counters(1'b1, "random req_ready");
    endtask

    // Events whose every chain half holds exactly one request, so each swept half writes one word
    int single_bins[$];
    bit stream_on = 1'b0;
    bit stream_paused = 1'b0;

    function automatic event_plan single_event(int count);
      event_plan plan;
      int order[$];
      plan = new();
      foreach (single_bins[i]) order.push_back(single_bins[i]);
      for (int i = 0; i < count && order.size() > 0; i++) begin
        int k;
        k = rng.range(0, order.size() - 1);
        plan.objects.push_back(random_object(order[k]));
        order.delete(k);
      end
      return plan;
    endfunction

    task single_stream();
      while (stream_on) begin
        if (!stream_paused && beat_queue.size() < 40) send_plan(single_event(24));
        wait_core_cycles(50);
      end
    endtask

    // The last hold leaves an even number of words free before events of one request, each of which writes
    // its request word and its end-of-event word. The free count then falls two words at a time and stops
    // one word below the top of the range, so an output stage left empty behind the lone first word would
    // put it one word above.
    task last_hold(output longint target);
      int one_request_bins[$];
      stream_paused = 1'b1;
      wait_idle(20000, "drain before the last hold");
      for (int b = 0; b < 4; b++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, entry_of('{rng.range(0, MODULES - 1)}, '{1}));
        one_request_bins.push_back(bin);
      end

      // One end-of-event word alone, then 449 more, so that 64 of the 514 words are free
      target = words_received;
      link_hold = 1'b1;
      send_marker();
      send_marker(40);
      for (int e = 0; e < 448; e++) send_marker();
      for (int e = 0; e < 40; e++) begin
        event_plan plan;
        plan = new();
        plan.objects.push_back(random_object(one_request_bins[rng.range(0, one_request_bins.size() - 1)]));
        send_plan(plan);
      end
    endtask

    // Sweep stops with req_ready held low, and req_ready patterns on a nearly empty FIFO
    task test_fifo_limits();
      int halves[$];
      longint phase_words;
      longint hold_words[$];
      longint hold_requests[$];
      logic [31:0] value;
      power_on_reset();
      link_ready_percent = 100;
      axi_ready_percent = 100;
      for (int h = 0; h < ROWS; h++) halves.push_back(h);
      halves.shuffle();
      for (int b = 0; b < 40; b++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, entry_of('{halves[4 * b] * 8 + rng.range(0, 7), halves[4 * b + 1] * 8 + rng.range(0, 7),
                                    halves[4 * b + 2] * 8 + rng.range(0, 7), halves[4 * b + 3] * 8 + rng.range(0, 7)},
                                  '{1, 1, 1, 1}));
        single_bins.push_back(bin);
      end
      axi_ready_percent = 80;

      // Expected at each stop: with its queue drained the sweep leaves 8 to 17 of the 514 words free, so
      // 497 to 506 words are held. Odd holds begin at every word count modulo 8, so the stops fall on every
      // low bit pattern of the FIFO pointers. Even holds begin on an empty FIFO with one end-of-event word
      // ahead of the stream, so that both output stages must fill while req_ready is low.
      clear_counters();
      requests_received = 0;
      word_request_log.delete();
      log_words = 1'b1;
      phase_words = words_received;
      stream_on = 1'b1;
      fork
        single_stream();
      join_none
      for (int round = 0; round < 17; round++) begin
        longint target;
        logic [31:0] stall_before;
        logic [31:0] requests_before;
        int polls;
        if (round == 16) begin
          last_hold(target);
        end else if (round % 2 == 0) begin
          stream_paused = 1'b1;
          wait_idle(20000, "drain before a hold");
          target = words_received;
          link_hold = 1'b1;
          send_marker();
          stream_paused = 1'b0;
        end else begin
          target = words_received + 8;
          target += (round / 2 - target) % 8 + ((round / 2 - target) % 8 < 0 ? 8 : 0);
          hold_at_word = target;
        end
        polls = 0;
        while (!link_hold && polls < 20000) begin
          @(negedge clk_core);
          polls++;
        end
        if (!link_hold) fail("bench: the link hold never began");
        polls = 0;
        value = '0;
        requests_before = '1;
        stall_before = '0;
        read_register(ADDR_STALL_COUNT, stall_before);
        while (polls < 100) begin
          wait_core_cycles(200);
          read_register(ADDR_REQUEST_COUNT, value);
          if (value == requests_before) begin
            logic [31:0] stall_now;
            read_register(ADDR_STALL_COUNT, stall_now);
            if (stall_now != stall_before) break;
          end
          read_register(ADDR_STALL_COUNT, stall_before);
          requests_before = value;
          polls++;
        end
        if (polls >= 100) fail("the sweep did not stop with req_ready held low");
        if (!beats_pending()) fail("bench: the stream ran dry during a stop");
        hold_words.push_back(target - phase_words);
        hold_requests.push_back(longint'(value));
        link_hold = 1'b0;
        link_ready_percent = rng.range(40, 100);
        wait_core_cycles(rng.range(100, 1200));
      end
      stream_on = 1'b0;
      link_ready_percent = 100;
      beat_queue.delete();
      wait_idle(20000, "single-request events");
      log_words = 1'b0;
      foreach (hold_words[k]) begin
        int written;
        int held_low;
        int held_high;
        written = 0;
        while (written < word_request_log.size() && word_request_log[written] < hold_requests[k]) written++;
        written++;
        held_low = written - int'(hold_words[k]);
        held_high = held_low;
        if (written < word_request_log.size() && word_request_log[written] == word_request_log[written - 1])
          held_high++;
        note($sformatf("stop %0d after %0d words taken: %0d requests written, %0d to %0d words held", k,
                       hold_words[k], hold_requests[k], held_low, held_high));
        if (held_high < 497 || held_low > 506)
          fail($sformatf("stop %0d after %0d words taken held %0d to %0d words, so %0d to %0d of 514 were free", k,
                         hold_words[k], held_low, held_high, 514 - held_high, 514 - held_low));
      end
      check_counters(1'b1, "single-request events");

      // Ready high for one cycle and low for one or two, with one, two or three words waiting
      begin
        bit patterns[5][$] = '{'{1, 0}, '{1, 0, 0}, '{1, 1, 0, 0}, '{0, 1}, '{1, 0, 1, 0, 0}};
        for (int p = 0; p < 5; p++) begin
          ready_pattern = patterns[p];
          for (int words = 1; words <= 3; words++) begin
            event_plan plan;
            for (int e = 0; e < words; e++) send_marker();
            wait_idle(2000, "empty events on a ready pattern");
            plan = single_event(1);
            send_plan(plan);
            wait_idle(2000, "one-object event on a ready pattern");
            for (int e = 0; e < words; e++) begin
              plan = single_event(1);
              send_plan(plan, 0, rng.range(0, 3));
            end
            wait_idle(4000, "short events on a ready pattern");
          end
        end
        ready_pattern.delete();
      end
      check_counters(1'b1, "ready patterns");
    endtask

    // A second write presented while the response of the first waits with bready low. Expected: no beat of
    // the second write is taken until the first response has been, and both writes land.
    task overlapped_writes(input logic [11:0] first_address, input logic [31:0] first_data,
                           input logic [11:0] second_address, input logic [31:0] second_data, input int order,
                           input int response_hold);
      int first_address_delay;
      int first_data_delay;
      int second_delay;
      int cycles;
      int waited;
      int after_first;
      int responses;
      bit first_address_done;
      bit first_data_done;
      bit second_address_done;
      bit second_data_done;
      bit second_open;
      bit address_ready_seen;
      bit data_ready_seen;
      bit response_valid_seen;
      logic [1:0] response_seen;
      while (write_busy) @(negedge clk_core);
      write_busy = 1'b1;
      first_address_delay = rng_axi.chance(50) ? rng_axi.range(1, 3) : 0;
      first_data_delay = (first_address_delay == 0) ? rng_axi.range(0, 3) : 0;
      second_delay = rng_axi.range(0, 2);
      first_address_done = 1'b0;
      first_data_done = 1'b0;
      second_address_done = 1'b0;
      second_data_done = 1'b0;
      second_open = 1'b0;
      address_ready_seen = 1'b0;
      data_ready_seen = 1'b0;
      response_valid_seen = 1'b0;
      response_seen = RESP_OKAY;
      responses = 0;
      waited = 0;
      after_first = 0;
      cycles = 0;
      wait_ctrl_middle();
      forever begin
        if (responses > 0) after_first++;
        if (drive_axi_awvalid && address_ready_seen) begin
          if (!first_address_done) first_address_done = 1'b1;
          else second_address_done = 1'b1;
          if (second_address_done && responses == 0)
            fail($sformatf("write address %03h taken while the response of the write to %03h was waiting",
                           second_address, first_address));
        end
        if (drive_axi_wvalid && data_ready_seen) begin
          if (!first_data_done) first_data_done = 1'b1;
          else second_data_done = 1'b1;
          if (second_data_done && responses == 0)
            fail($sformatf("write data for %03h taken while the response of the write to %03h was waiting",
                           second_address, first_address));
        end
        if (drive_axi_bready && response_valid_seen) begin
          if (response_seen != RESP_OKAY) fail($sformatf("overlapped write answered %0d", response_seen));
          responses++;
          waited = 0;
          if (responses == 2) break;
        end else if (response_valid_seen) begin
          if (!s_axi_bvalid || s_axi_bresp != response_seen) fail("bvalid or bresp changed before the response was taken");
          waited++;
        end
        if (response_valid_seen && responses == 0) second_open = 1'b1;
        drive_axi_awvalid = (!first_address_done && cycles >= first_address_delay)
                            || (first_address_done && !second_address_done && second_open
                                && (order != 0 || responses > 0));
        drive_axi_awaddr = !first_address_done ? first_address : second_address;
        drive_axi_wvalid = (!first_data_done && cycles >= first_data_delay)
                           || (first_data_done && !second_data_done && second_open
                               && (order != 1 || after_first > second_delay));
        drive_axi_wdata = !first_data_done ? first_data : second_data;
        drive_axi_awprot = 3'(rng_axi.next());
        drive_axi_wstrb = 4'(rng_axi.next());
        drive_axi_bready = response_valid_seen && waited >= response_hold;
        -> axi_drive;
        address_ready_seen = s_axi_awready;
        data_ready_seen = s_axi_wready;
        response_valid_seen = s_axi_bvalid;
        response_seen = s_axi_bresp;
        cycles++;
        if (cycles > 500) begin
          fail($sformatf("overlapped writes to %03h and %03h did not complete", first_address, second_address));
          break;
        end
        wait_ctrl_middle();
      end
      drive_axi_awvalid = 1'b0;
      drive_axi_wvalid = 1'b0;
      drive_axi_bready = 1'b0;
      -> axi_drive;
      write_busy = 1'b0;
    endtask

    task test_axi();
      logic [31:0] value;
      logic [127:0] data;
      logic [1:0] response;
      bit completed;
      int pool[$];
      int stream_bin;
      logic [127:0] old_entry;
      logic [127:0] new_entry;
      int row;
      power_on_reset();
      link_ready_percent = 80;
  
      // Identifier, unmapped addresses, write-only and read-write registers
      expect_register(ADDR_ID, ID_VALUE, '1, "ID");
      begin
        logic [11:0] unmapped[7] = '{12'h00C, 12'h018, 12'h030, 12'h054, 12'h064, 12'h100, 12'hFFC};
        for (int i = 0; i < 7; i++) begin
          write_register(unmapped[i], rng.next());
          expect_register(unmapped[i], 32'd0, '1, $sformatf("unmapped %03h", unmapped[i]));
        end
      end
      expect_register(ADDR_ID, ID_VALUE, '1, "ID after writes to unmapped addresses");
      expect_register(ADDR_CONTROL, 32'd0, '1, "CONTROL");
      expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_LINK_READY, '1, "STATUS when idle");
      write_register(ADDR_TABLE_ADDR, 32'hFFFF_FFFF);
      expect_register(ADDR_TABLE_ADDR, TABLE_ADDR_MASK, TABLE_ADDR_MASK, "TABLE_ADDR");
      staged_address = 32'hFFFF_FFFF;
      staging_known = 1'b0;
      for (int i = 0; i < 4; i++) begin
        value = rng.next();
        write_register(ADDR_TABLE_DATA0 + 12'(4 * i), value);
        expect_register(ADDR_TABLE_DATA0 + 12'(4 * i), value, '1, $sformatf("TABLE_DATA%0d", i));
      end
  
      // A second write offered while the first response waits, in each order, then the registers read back
      for (int r = 0; r < 4; r++) read_register(ADDR_TABLE_DATA0 + 12'(4 * r), staged_data[r]);
      for (int i = 0; i < 15; i++) begin
        int first_register;
        int second_register;
        logic [31:0] first_value;
        logic [31:0] second_value;
        first_register = rng.range(0, 3);
        second_register = rng.chance(25) ? first_register : rng.range(0, 3);
        first_value = rng.next();
        second_value = rng.next();
        overlapped_writes(ADDR_TABLE_DATA0 + 12'(4 * first_register), first_value,
                          ADDR_TABLE_DATA0 + 12'(4 * second_register), second_value, i % 3, rng.range(2, 6));
        staged_data[first_register] = first_value;
        staged_data[second_register] = second_value;
        for (int r = 0; r < 4; r++)
          expect_register(ADDR_TABLE_DATA0 + 12'(4 * r), staged_data[r], '1, $sformatf("TABLE_DATA%0d after overlapped writes", r));
      end

      // Loads and readback of both tables
      for (int i = 0; i < 12; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, random_entry(4, 70));
        pool.push_back(bin);
      end
      for (int i = 0; i < ROWS; i++) begin
        if (tables.region_loaded[i]) check_row(1'b0, i);
        if (tables.constants_loaded[i] && rng.chance(50)) check_row(1'b1, i);
      end
  
      // Commands other than 1 and 2 change nothing and are answered with SLVERR
      row = pool[0];
      stage(1'b0, row, ~tables.region[row], 4);
      begin
        logic [31:0] commands[5] = '{32'd0, 32'd3, 32'd4, 32'h8000_0001, 32'hFFFF_FFFF};
        for (int i = 0; i < 5; i++) write_register(ADDR_TABLE_CMD, commands[i], RESP_SLVERR);
      end
      expect_register(ADDR_TABLE_ADDR, 32'(row), TABLE_ADDR_MASK, "TABLE_ADDR after bad commands");
      expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_LINK_READY, '1, "STATUS after bad commands");
      for (int i = 0; i < 4; i++)
        expect_register(ADDR_TABLE_DATA0 + 12'(4 * i), staged_data[i], '1, "TABLE_DATA after bad commands");
      check_row(1'b0, row);
  
      // Counters, then CONTROL clears them
      for (int e = 0; e < 3; e++) send_plan(plan_random_event(pool, 6, 0, 1000, 1));
      wait_idle(6000, "traffic before the counter clear");
      check_counters(1'b1, "before the clear");
      clear_counters();
      expect_register(ADDR_CONTROL, 32'd0, '1, "CONTROL after the clear");
  
      // Readback of entries and constants rows while beats wait to enter
      for (int i = 0; i < 9; i++) begin
        event_plan plan;
        int bin;
        plan = new();
        for (int k = 0; k < 6; k++) plan.objects.push_back(random_object(pool[rng.range(0, pool.size() - 1)]));
        send_plan(plan);
        while (!beat_active) @(negedge clk_core);
        wait_core_cycles(rng.range(0, 30));
        bin = pool[rng.range(0, pool.size() - 1)];
        if (i % 3 == 2) check_row(1'b1, run_first(tables.region[bin], 0) / 8);
        else check_row(1'b0, bin);
        wait_idle(4000, "readback while beats wait");
      end

      // Table writes and reads during traffic: objects before the access use the old entry, later ones the new
      background_on = 1'b1;
      fork
        background_reads();
      join_none
      stream_bin = pool[1];
      for (int round = 0; round < 4; round++) begin
        old_entry = tables.region[stream_bin];
        new_entry = random_entry(8, 64);
        ensure_constants(new_entry);
        for (int e = 0; e < 4; e++) begin
          event_plan plan;
          plan = new();
          for (int i = 0; i < 6; i++) plan.objects.push_back(random_object((i % 2 == 0) ? stream_bin :
                                                                           pool[rng.range(0, pool.size() - 1)]));
          send_plan(plan);
        end
        wait_core_cycles(rng.range(20, 250));
        if (round % 2 == 0) begin
          table_write(1'b0, stream_bin, new_entry, response, completed);
          if (!completed || response != RESP_OKAY) fail("region write during traffic was not answered OKAY");
        end else begin
          int module_number;
          module_number = run_first(tables.region[stream_bin], 0);
          row = module_number / 8;
          table_write(1'b1, row, random_constants_row(), response, completed);
          if (!completed || response != RESP_OKAY) fail("constants write during traffic was not answered OKAY");
        end
        check_row(round % 2 == 1, (round % 2 == 1) ? row : stream_bin);
        wait_idle(8000, "table writes during traffic");
      end
      background_on = 1'b0;
      wait_core_cycles(400);
      check_counters(1'b1, "table writes during traffic");
  
      // A table access while the core is in reset gets SLVERR and sets TABLE_ERROR, which is write 1 to clear
      async_wait(rng.range(0, 8000) / 1000.0);
      set_reset(CORE_RESET, 1'b1);
      async_wait(60.0);
      expect_register(ADDR_STATUS, 32'd0, STATUS_CORE_READY, "STATUS.CORE_READY in core reset");
      table_write(1'b0, pool[2], tables.region[pool[2]], response, completed);
      if (!completed || response != RESP_SLVERR) fail($sformatf("table write in core reset answered %0d", response));
      async_wait(40.0);
      set_reset(CORE_RESET, 1'b0);
      expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR | STATUS_CORE_READY,
                      "STATUS after the failed access");
      wait_core_ready();
      expect_register(ADDR_OBJECT_COUNT, 32'd0, '1, "OBJECT_COUNT after the core reset");
      write_register(ADDR_STATUS, 32'h7);
      expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, "TABLE_ERROR after writing 0x7");
      write_register(ADDR_STATUS, STATUS_TABLE_ERROR);
      expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_LINK_READY, '1, "STATUS after writing 1 to TABLE_ERROR");
      load_region(pool[2], tables.region[pool[2]]);
      send_plan(plan_random_event(pool, 8, 0, 1000, 1));
      wait_idle(4000, "traffic after the core reset");
      check_counters(1'b1, "after the core reset");
    endtask

    // Resets of one domain alone in mid-traffic, each followed by an access in its first cycle
    task test_reset_domains();
      int pool[$];
      logic [31:0] value;
      logic [1:0] response;
      bit completed;
      longint objects_seen;
      longint markers_seen;
      int lost_before;
      logic [127:0] old_entry;
      logic [127:0] new_entry;
      power_on_reset();
      for (int i = 0; i < 16; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, random_entry(16, 56));
        pool.push_back(bin);
      end
  
      // Core reset alone. Expected: obj_ready low within three core cycles and until the banks are cleared
      // 512 cycles after release, req_valid low within three link cycles, the request FIFO emptied so that no
      // word of an earlier event is sent afterwards, tag, counters and monitors back to 0, the tables kept,
      // and a table access during the reset answered with SLVERR and TABLE_ERROR set. A beat presented in the
      // first cycle after release is accepted after the bank clear and its event carries tag 0.
      link_ready_percent = 30;
      for (int e = 0; e < 5; e++) send_plan(plan_random_event(pool, 8, 150, 300, 10));
      while (board.completed_events < 1 || board.outstanding() < 1) wait_core_cycles(10);
      async_wait(rng.range(0, 20000) / 1000.0);
      set_reset(CORE_RESET, 1'b1);
      beat_queue.delete();
      for (int e = 0; e < 2; e++) send_plan(plan_random_event(pool, 8, 150, 300, 10));
      async_wait(80.0);
      expect_register(ADDR_STATUS, 32'd0, STATUS_CORE_READY | STATUS_SWEEP_BUSY, "STATUS in core reset");
      expect_register(ADDR_OBJECT_COUNT, 32'd0, '1, "OBJECT_COUNT in core reset");
      old_entry = tables.region[pool[0]];
      table_write(1'b0, pool[0], old_entry, response, completed);
      if (!completed || response != RESP_SLVERR) fail($sformatf("table write in core reset answered %0d", response));
      tables.write_row(1'b0, pool[0], old_entry);
      async_wait(rng.range(0, 100000) / 1000.0);
      set_reset(CORE_RESET, 1'b0);
      expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR | STATUS_CORE_READY,
                      "STATUS right after the core reset");
      link_ready_percent = 100;
      wait_core_ready();
      write_register(ADDR_STATUS, STATUS_TABLE_ERROR);
      wait_idle(6000, "events after the core reset");
      check_counters(1'b1, "after the core reset");
  
      // Link reset alone. Expected: req_valid low within three link cycles and until release, the words in
      // the request FIFO lost as one block, and then the rest of the event and every later event sent with no
      // word repeated. The core goes on accepting beats and counting. The link reads in the first cycle after.
      link_hold = 1'b1;
      for (int e = 0; e < 4; e++) send_plan(plan_random_event(pool, 8, 200, 300, 10));
      while (board.outstanding() < 2) wait_core_cycles(10);
      wait_core_cycles(rng.range(0, 200));
      link_hold = 1'b0;
      link_ready_percent = 50;
      wait_core_cycles(rng.range(0, 40));
      async_wait(rng.range(0, 20000) / 1000.0);
      set_reset(LINK_RESET, 1'b1);
      async_wait(100.0);
      expect_register(ADDR_STATUS, STATUS_CORE_READY, STATUS_CORE_READY | STATUS_LINK_READY, "STATUS in link reset");
      async_wait(rng.range(0, 100000) / 1000.0);
      set_reset(LINK_RESET, 1'b0);
      send_marker();
      wait_idle(12000, "events after the link reset");
      wait_ready_bits("the link reset");
      check_counters(1'b0, "after the link reset");
      if (board.lost_events == 0) note("the link reset lost no whole event");
  
      // Control reset alone, with TABLE_ERROR set before it. Expected: the AXI4-Lite port takes nothing within
      // three control cycles and until release, TABLE_ADDR, TABLE_DATA0 to TABLE_DATA3 and TABLE_ERROR read
      // 0 afterwards, an access in the first control cycle after release completes, and traffic goes on
      // with no request lost or repeated.
      async_wait(rng.range(0, 8000) / 1000.0);
      set_reset(CORE_RESET, 1'b1);
      async_wait(80.0);
      old_entry = tables.region[pool[1]];
      table_write(1'b0, pool[1], old_entry, response, completed);
      tables.write_row(1'b0, pool[1], old_entry);
      async_wait(rng.range(0, 8000) / 1000.0);
      set_reset(CORE_RESET, 1'b0);
      wait_core_ready();
      stage(1'b1, 7, {rng.bits64(), rng.bits64()}, 4);
      expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR, "TABLE_ERROR before the control reset");
      link_ready_percent = 60;
      objects_seen = expected_objects;
      markers_seen = expected_markers;
      lost_before = board.lost_events;
      for (int e = 0; e < 4; e++) send_plan(plan_random_event(pool, 8, 100, 300, 10));
      background_on = 1'b1;
      fork
        background_reads();
      join_none
      wait_core_cycles(rng.range(100, 400));
      background_on = 1'b0;
      while (read_busy) @(negedge clk_core);
      fork
        begin
          logic [31:0] ignored;
          read_register(ADDR_STATUS, ignored);
        end
      join_none
      wait_core_cycles(rng.range(1, 6));
      async_wait(rng.range(0, 8000) / 1000.0);
      set_reset(CONTROL_RESET, 1'b1);
      async_wait(RESET_MIN_NS + rng.range(0, 150000) / 1000.0);
      set_reset(CONTROL_RESET, 1'b0);
      expect_register(ADDR_ID, ID_VALUE, '1, "ID in the first control cycle after its reset");
      expect_register(ADDR_TABLE_ADDR, 32'd0, '1, "TABLE_ADDR after the control reset");
      for (int i = 0; i < 4; i++)
        expect_register(ADDR_TABLE_DATA0 + 12'(4 * i), 32'd0, '1, "TABLE_DATA after the control reset");
      expect_register(ADDR_STATUS, STATUS_CORE_READY | STATUS_LINK_READY, STATUS_CORE_READY | STATUS_LINK_READY |
                      STATUS_TABLE_ERROR, "STATUS after the control reset");
      wait_idle(12000, "events across the control reset");
      if (board.lost_events != lost_before) fail("events were lost across the control reset");
      check_counters(1'b0, "after the control reset");
      if (expected_objects == objects_seen || expected_markers == markers_seen) fail("bench: no traffic during the control reset");
  
      // Core reset while a table write waits behind the objects of an event. Expected: SLVERR with TABLE_ERROR
      // set if the reset reached the access before it was done, else OKAY with the new entry stored.
      old_entry = tables.region[pool[2]];
      new_entry = random_entry(16, 56);
      ensure_constants(new_entry);
      stage(1'b0, pool[2], new_entry, 4);
      for (int e = 0; e < 2; e++) send_plan(plan_random_event(pool, 8, 100, 300, 10));
      wait_core_cycles(rng.range(10, 60));
      fork
        begin
          table_write(1'b0, pool[2], new_entry, response, completed);
        end
        begin
          while (!write_pending) @(negedge clk_core);
          wait_core_cycles(rng.range(0, 40));
          async_wait(rng.range(0, 8000) / 1000.0);
          set_reset(CORE_RESET, 1'b1);
          beat_queue.delete();
          async_wait(RESET_MIN_NS + rng.range(0, 30000) / 1000.0);
          set_reset(CORE_RESET, 1'b0);
        end
      join
      begin
        logic [127:0] readback;
        logic [1:0] read_response;
        wait_core_ready();
        table_read(1'b0, pool[2], readback, read_response);
        if (!completed) fail("table write racing a core reset got no response");
        else if (response == RESP_OKAY && readback != new_entry) fail("table write answered OKAY did not store the entry");
        else if (response == RESP_SLVERR && readback != new_entry && readback != old_entry)
          fail("table write answered SLVERR left neither the old nor the new entry");
        note($sformatf("table write racing a core reset answered %s", (response == RESP_OKAY) ? "OKAY" : "SLVERR"));
        if (response == RESP_SLVERR) expect_register(ADDR_STATUS, STATUS_TABLE_ERROR, STATUS_TABLE_ERROR,
                                                      "TABLE_ERROR after the racing access");
        write_register(ADDR_STATUS, STATUS_TABLE_ERROR);
        load_region(pool[2], new_entry);
      end
      link_ready_percent = 100;
      send_plan(plan_random_event(pool, 8, 100, 300, 10));
      wait_idle(6000, "events after the racing core reset");
  
      // Control reset during a table write. Expected: the write may still complete, its response is dropped,
      // and the entry is either the old or the new one.
      old_entry = tables.region[pool[3]];
      new_entry = random_entry(16, 56);
      ensure_constants(new_entry);
      fork
        begin
          table_write(1'b0, pool[3], new_entry, response, completed);
        end
        begin
          while (!write_pending) @(negedge clk_core);
          wait_core_cycles(rng.range(0, 3));
          async_wait(rng.range(0, 8000) / 1000.0);
          set_reset(CONTROL_RESET, 1'b1);
          async_wait(RESET_MIN_NS);
          set_reset(CONTROL_RESET, 1'b0);
        end
      join
      begin
        logic [127:0] readback;
        logic [1:0] read_response;
        table_read(1'b0, pool[3], readback, read_response);
        if (readback != new_entry && readback != old_entry)
          fail("table write cut by a control reset left neither the old nor the new entry");
        load_region(pool[3], new_entry);
      end
      send_plan(plan_random_event(pool, 8, 100, 300, 10));
      wait_idle(6000, "events after the control reset during a table write");
    endtask

    // Resets at their minimum length of 70 ns, alone and together, and swept over the phases of a crossing
    task pulse_resets(input bit core, input bit control, input bit link, input real stagger);
      if (core) begin
        set_reset(CORE_RESET, 1'b1);
        beat_queue.delete();
      end
      if (stagger > 0.0) async_wait(stagger);
      if (control) set_reset(CONTROL_RESET, 1'b1);
      if (link) set_reset(LINK_RESET, 1'b1);
      async_wait(RESET_MIN_NS - stagger);
      if (core) set_reset(CORE_RESET, 1'b0);
      if (stagger > 0.0) async_wait(stagger);
      if (control) set_reset(CONTROL_RESET, 1'b0);
      if (link) set_reset(LINK_RESET, 1'b0);
    endtask

    // The ready bits cross from the core and link domains, so they are given 40 control cycles to rise
    task wait_ready_bits(input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      status = '0;
      while ((status & (STATUS_CORE_READY | STATUS_LINK_READY)) != (STATUS_CORE_READY | STATUS_LINK_READY)
             && polls < 20) begin
        read_register(ADDR_STATUS, status);
        polls++;
      end
      if (status != (STATUS_CORE_READY | STATUS_LINK_READY))
        fail($sformatf("STATUS after %s reads %08h, expected %08h", what, status, STATUS_CORE_READY | STATUS_LINK_READY));
    endtask

    // A link reset may take the rest of an event with its end-of-event word, so an event with no objects
    // follows it and the scoreboard skips what was lost. After a core reset a beat is waiting in its first
    // cycle and the banks must be cleared before it is taken.
    task recover(input bit core, input bit control, input bit link, input string what);
      if (control) expect_register(ADDR_ID, ID_VALUE, '1, $sformatf("ID right after %s", what));
      if (link) send_marker();
      if (core) begin
        wait_core_ready();
        write_register(ADDR_STATUS, STATUS_TABLE_ERROR);
      end
      wait_idle(12000, what);
      wait_ready_bits(what);
    endtask

    task test_reset_minimum();
      int pool[$];
      bit combinations[9][3] = '{'{1, 0, 0}, '{0, 0, 1}, '{0, 1, 0}, '{1, 0, 1}, '{1, 1, 0}, '{0, 1, 1}, '{1, 1, 1},
                                  '{1, 0, 1}, '{1, 1, 1}};
      power_on_reset();
      for (int i = 0; i < 16; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, random_entry(16, 56));
        pool.push_back(bin);
      end
  
      // Expected, alone or together: a core reset empties the pipeline, the chain map and the request FIFO,
      // holds obj_ready low through the bank clear, and the next event has tag 0. A link reset loses the words
      // in the FIFO as one block, after which the sweep goes on. A control reset leaves the traffic alone and
      // returns the registers to their reset values. Together the effects add up, and a core reset empties
      // the FIFO as a link reset would. Each starts from a random point of random traffic, and the last two
      // combinations are staggered by up to 40 ns.
      for (int c = 0; c < 9; c++) begin
        real stagger;
        stagger = (c >= 7) ? rng.range(5000, 40000) / 1000.0 : 0.0;
        link_ready_percent = rng.range(40, 100);
        for (int e = 0; e < 3; e++) send_plan(plan_random_event(pool, rng.range(1, 8), 50, 300, 5));
        wait_core_cycles(rng.range(50, 600));
        async_wait(rng.range(0, 20000) / 1000.0);
        pulse_resets(combinations[c][0], combinations[c][1], combinations[c][2], stagger);
        if (combinations[c][0]) send_plan(plan_random_event(pool, 4, 50, 300, 5));
        recover(combinations[c][0], combinations[c][1], combinations[c][2],
                $sformatf("minimum reset of core %0d, control %0d, link %0d", combinations[c][0], combinations[c][1],
                          combinations[c][2]));
      end
  
      // Reset instants swept over three link cycles while words cross: link alone, core alone, both
      link_ready_percent = 100;
      for (int kind = 0; kind < 3; kind++) begin
        int steps;
        steps = (kind == 0) ? 12 : 6;
        for (int step = 0; step < steps; step++) begin
          send_plan(plan_random_event(pool, 8, 150, 250, 10));
          while (board.outstanding() == 0 || !board.events[0].started) @(negedge clk_link);
          async_wait(step * 3.0 * LINK_PERIOD_NS / steps + rng.range(0, 500) / 1000.0);
          pulse_resets(kind != 0, 1'b0, kind != 1, 0.0);
          if (kind != 0) send_plan(plan_random_event(pool, 3, 20, 300, 5));
          recover(kind != 0, 1'b0, kind != 1, $sformatf("swept reset %0d step %0d", kind, step));
        end
      end

      first_event_after_core_reset(pool);
    endtask

    // A core reset returns the chain map to its reset state, so the first event after the bank clear reads
    // only its own chain halves. The reset cuts an event whose runs mark three halves in every eight chains,
    // either after its fifth object is accepted or just after its marker, when the sweep has read only the
    // lowest chains. The event after the bank clear is empty, or lies in chains 248 to 255, so that halves
    // left marked below it would be read ahead of its own and delay its first word past the bound.
    task first_event_after_core_reset(input int pool[$]);
      int spread_bins[$];
      int top_bins[$];
      int event_budget;
      event_budget = int'($floor(EVENT_BUDGET_NS / period_ns));

      // Run r of object o: 16 modules from position 4, within chains 32o + 8r to 32o + 8r + 7
      for (int o = 0; o < 8; o++) begin
        int firsts[$];
        int bin;
        for (int r = 0; r < 4; r++) firsts.push_back((8 * (4 * o + r) + rng.range(0, 6)) * 16 + 4);
        bin = allocate_bin();
        load_region(bin, entry_of(firsts, '{16, 16, 16, 16}));
        spread_bins.push_back(bin);
      end
      for (int i = 0; i < 2; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, entry_of('{rng.range(3968, 4060)}, '{rng.range(4, 32)}));
        top_bins.push_back(bin);
      end
      link_ready_percent = 100;

      for (int c = 0; c < 4; c++) begin
        bit in_sweep;
        bit empty;
        string what;
        longint markers_before;
        int cycles;
        int object_latency;
        int eoe_latency;
        int event_cycles;
        int eoe_again;
        int event_cycles_again;
        event_plan spread;
        event_plan first;
        in_sweep = c % 2 == 1;
        empty = c < 2;
        if (empty) what = "empty event";
        else what = "event in the top chains";
        if (in_sweep) what = {what, " after a core reset in a sweep"};
        else what = {what, " after a core reset while objects were accepted"};

        // Cut the second of three events
        spread = new();
        foreach (spread_bins[o]) spread.objects.push_back(random_object(spread_bins[o]));
        markers_before = expected_markers;
        send_plan(plan_random_event(pool, 8, 100, 300, 5));
        send_plan(spread);
        send_plan(plan_random_event(pool, 8, 100, 300, 5));
        cycles = 0;
        while (cycles < 4000 && (expected_markers < markers_before + (in_sweep ? 2 : 1)
                                 || (!in_sweep && event_objects.size() < 5))) begin
          @(negedge clk_core);
          cycles++;
        end
        if (cycles >= 4000) fail($sformatf("%s: the second event did not start in time", what));
        wait_core_cycles(rng.range(in_sweep ? 1 : 0, 6));
        async_wait(rng.range(0, 8000) / 1000.0);
        pulse_resets(1'b1, 1'b0, 1'b0, 0.0);
        wait_core_ready();
        read_monitors(object_latency, eoe_latency, event_cycles);
        if (object_latency != 0 || eoe_latency != 0 || event_cycles != 0)
          fail($sformatf("%s: OBJECT_LATENCY_MAX %0d, EOE_LATENCY_MAX %0d and EVENT_CYCLES_MAX %0d after the bank clear, expected 0",
                         what, object_latency, eoe_latency, event_cycles));

        // First event after the bank clear
        first = new();
        if (!empty) foreach (top_bins[i]) first.objects.push_back(random_object(top_bins[i]));
        send_plan(first);
        wait_idle(4000, what);
        read_monitors(object_latency, eoe_latency, event_cycles);
        note($sformatf("%s: EOE_LATENCY_MAX %0d, EVENT_CYCLES_MAX %0d", what, eoe_latency, event_cycles));
        if (eoe_latency == 0 || eoe_latency > EOE_LATENCY_LIMIT)
          fail($sformatf("%s: EOE_LATENCY_MAX %0d, expected 1 to %0d", what, eoe_latency, EOE_LATENCY_LIMIT));
        if (event_cycles == 0 || event_cycles > event_budget)
          fail($sformatf("%s: EVENT_CYCLES_MAX %0d, expected 1 to %0d", what, event_cycles, event_budget));
        check_counters(1'b1, what);

        // The same event again, from the same idle state, must take exactly as long. One or two halves left
        // marked would still meet the bound, but not this.
        clear_counters();
        send_plan(first);
        wait_idle(4000, what);
        read_monitors(object_latency, eoe_again, event_cycles_again);
        if (eoe_latency != eoe_again || event_cycles != event_cycles_again)
          fail($sformatf("%s: EOE_LATENCY_MAX %0d and EVENT_CYCLES_MAX %0d, where the same event sent again gives %0d and %0d",
                         what, eoe_latency, event_cycles, eoe_again, event_cycles_again));
      end
    endtask

    // A marker presented while the last object is still being written must wait for all of its windows
    task test_holdoff();
      int bin_list[4];
      int groups[4] = '{1, 4, 8, 11};
      int gaps[10] = '{0, 1, 2, 3, 5, 8, 10, 12, 16, 20};
      int filler_bin;
      int longest_immediate;
      int object_latency;
      int eoe_latency;
      int event_cycles;
      power_on_reset();
      link_ready_percent = 90;
      bin_list[0] = allocate_bin();
      load_region(bin_list[0], entry_of('{rng.range(0, 4095)}, '{1}));
      bin_list[1] = allocate_bin();
      load_region(bin_list[1], entry_of('{rng.range(0, 4095)}, '{30}));
      bin_list[2] = allocate_bin();
      load_region(bin_list[2], entry_of('{rng.range(0, 4095)}, '{64}));
      bin_list[3] = allocate_bin();
      load_region(bin_list[3], entry_of('{rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095), rng.range(0, 4095)},
                                    '{1, 1, 1, 61}));
      filler_bin = allocate_bin();
      load_region(filler_bin, random_entry(16, 64));
      longest_immediate = 0;
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 10; k++) begin
          event_plan plan;
          plan = new();
          if (k % 2 == 1) plan.objects.push_back(random_object(filler_bin));
          plan.objects.push_back(random_object(bin_list[g]));
          send_plan(plan, 0, gaps[k]);
          wait_idle(3000, "marker hold-off");
          if (gaps[k] == 0) begin
            note($sformatf("marker presented at once after an object of G = %0d was accepted %0d cycles after it",
                           groups[g], last_holdoff));
            longest_immediate = max_int(longest_immediate, last_holdoff);
          end
        end
      end
      read_monitors(object_latency, eoe_latency, event_cycles);
      note($sformatf("OBJECT_LATENCY_MAX %0d, EOE_LATENCY_MAX %0d", object_latency, eoe_latency));
      if (object_latency == 0 || object_latency > longest_immediate)
        fail($sformatf("OBJECT_LATENCY_MAX %0d exceeds the longest marker hold-off of %0d cycles", object_latency,
                       longest_immediate));
      check_counters(1'b1, "marker hold-off");
      markers_behind_short_events();
    endtask

    // An event ends in the first cycle in which obj_ready can be high again after its sweep, whatever beat
    // comes next. Behind an object with no modules, or with one, the event's marker and an empty event's
    // marker are presented at once. At LANES = 4 an object holds the expander for 16 cycles, so the second
    // marker may be taken before an object could be, and the first event must still be measured: at least
    // from its first transfer to its marker's transfer, plus one, and at most to the cycle before the
    // second marker's transfer, in which obj_ready was high.
    task markers_behind_short_events();
      int none[$];
      int short_bins[2];
      short_bins[0] = allocate_bin();
      load_region(short_bins[0], entry_of(none, none));
      short_bins[1] = allocate_bin();
      load_region(short_bins[1], entry_of('{rng.range(0, MODULES - 1)}, '{1}));
      link_ready_percent = 100;
      for (int c = 0; c < 2; c++) begin
        string what;
        expected_event first;
        expected_event second;
        longint low;
        longint high;
        int object_latency;
        int eoe_latency;
        int event_cycles;
        what = (c == 0) ? "event of an object with no modules" : "event of an object with one module";
        clear_counters();
        send_object(random_object(short_bins[c]));
        send_marker();
        send_marker();
        wait_idle(3000, what);
        if (board.finished.size() < 2) begin
          fail($sformatf("%s: %0d events finished, expected 2", what, board.finished.size()));
          continue;
        end
        first = board.finished[board.finished.size() - 2];
        second = board.finished[board.finished.size() - 1];
        low = first.marker_cycle - first.first_cycle + 1;
        high = second.first_cycle - first.first_cycle - 1;
        read_monitors(object_latency, eoe_latency, event_cycles);
        note($sformatf("%s and an empty event: markers %0d and %0d cycles after the object, EVENT_CYCLES_MAX %0d",
                       what, first.marker_cycle - first.first_cycle, second.first_cycle - first.first_cycle,
                       event_cycles));
        if (event_cycles < low || event_cycles > high)
          fail($sformatf("%s and an empty event: EVENT_CYCLES_MAX %0d, expected %0d to %0d", what, event_cycles,
                         low, high));
        check_counters(1'b1, what);
      end
    endtask

    // Random traffic with table writes, register reads and, in the reset variant, link and control resets
    task test_random(input bit with_resets);
      int pool[$];
      int events;
      bit lossy;
      power_on_reset();
      lossy = 1'b0;
      for (int i = 0; i < 48; i++) begin
        int bin;
        bin = allocate_bin();
        load_region(bin, random_entry(1, rng.chance(20) ? 127 : 60));
        pool.push_back(bin);
      end
      background_on = 1'b1;
      fork
        background_reads();
      join_none
      events = 36;
      for (int e = 0; e < events; e++) begin
        event_plan plan;
        int count;
        count = rng.chance(10) ? 0 : rng.range(1, 10);
        plan = new();
        for (int i = 0; i < count; i++) begin
          plan.objects.push_back(random_object(pool[rng.range(0, pool.size() - 1)]));
        end
        foreach (plan.objects[i]) send_object(plan.objects[i], rng.chance(70) ? 0 : rng.range(1, 30));
        send_marker(rng.chance(60) ? 0 : rng.range(1, 30));
        if (rng.chance(30)) link_ready_percent = rng.range(20, 100);
        if (e % 4 == 3) begin
          wait_core_cycles(rng.range(0, 300));
          if (rng.chance(50)) begin
            logic [127:0] entry;
            int bin;
            logic [1:0] response;
            bit completed;
            bin = pool[rng.range(0, pool.size() - 1)];
            entry = random_entry(1, 70);
            ensure_constants(entry);
            table_write(1'b0, bin, entry, response, completed);
            if (!completed || response != RESP_OKAY) fail("region write during random traffic failed");
          end else begin
            logic [1:0] response;
            bit completed;
            int row;
            row = rng.range(0, ROWS - 1);
            if (tables.constants_loaded[row]) begin
              table_write(1'b1, row, random_constants_row(), response, completed);
              if (!completed || response != RESP_OKAY) fail("constants write during random traffic failed");
            end
          end
        end
        if (with_resets && e % 6 == 5) begin
          wait_core_cycles(rng.range(0, 400));
          async_wait(rng.range(0, 20000) / 1000.0);
          if (rng.chance(60)) begin
            set_reset(LINK_RESET, 1'b1);
            lossy = 1'b1;
            async_wait(RESET_MIN_NS + rng.range(0, 200000) / 1000.0);
            set_reset(LINK_RESET, 1'b0);
            send_marker();
          end else begin
            while (table_busy) @(negedge clk_core);
            async_wait(rng.range(0, 8000) / 1000.0);
            set_reset(CONTROL_RESET, 1'b1);
            async_wait(RESET_MIN_NS + rng.range(0, 200000) / 1000.0);
            set_reset(CONTROL_RESET, 1'b0);
          end
        end
        while (beat_queue.size() > 12) wait_core_cycles(20);
      end
      link_ready_percent = 100;
      wait_idle(30000, "random traffic");
      background_on = 1'b0;
      wait_core_cycles(400);
      check_counters(!lossy, "random traffic");
      check_some_rows(4);
    endtask

  endclass

  sequences run;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(seed);
    rng_link = new(seed + 101);
    rng_axi = new(seed + 202);
    rng_beat = new(seed + 303);
    tables = new();
    board = new();
    run = new();
    link_phase_ns = rng.range(0, 12474) / 1000.0;
    next_bin = rng.range(0, ROWS - 1);
    case (test_name)
      "workload": watchdog_ns = 600_000.0;
      "reset_minimum": watchdog_ns = 600_000.0;
      "fifo_limits": watchdog_ns = 900_000.0;
      default: watchdog_ns = 500_000.0;
    endcase
    clocks_started = 1'b1;
    $display("test %s, seed %0d, core period %0.4f ns, link phase %0.3f ns", test_name, seed, period_ns, link_phase_ns);
    case (test_name)
      "workload": run.test_workload();
      "expansion": run.test_expansion();
      "merge": run.test_merge();
      "backpressure": run.test_backpressure();
      "axi": run.test_axi();
      "reset_domains": run.test_reset_domains();
      "reset_minimum": run.test_reset_minimum();
      "holdoff": run.test_holdoff();
      "random": run.test_random(1'b0);
      "random_resets": run.test_random(1'b1);
      "fifo_limits": run.test_fifo_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.wait_core_cycles(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
