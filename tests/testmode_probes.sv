// Test-mode clocking probes for the bench's merge run with +test_mode_phase
//
// With test_mode high every clock gate must pass the clock, whatever its functional enable. No port sequence
// shows a gate that stays shut in test mode, so the probes are bound into the kit's clock gate cell and into
// the compactor's output register. They stay out of the bench that sign-off compiles, which must not reach
// inside the design.

package testmode_probes_pkg;

  // Window
  bit window = 1'b0;
  int windows = 0;
  int window_edges = 0;

  // Results
  int gate_probes = 0;
  int gates_checked = 0;
  int gates_passed = 0;
  int register_probes = 0;
  int loads_checked = 0;
  int loads_passed = 0;
  string faults[$];

endpackage

// The window is open while test_mode is high and scan_en low. The bench moves both on a falling core edge.
module test_mode_window (
  input logic clock,
  input logic test_mode,
  input logic scan_enable
);
  import testmode_probes_pkg::*;

  always @(test_mode or scan_enable) window = test_mode && !scan_enable;

  always @(posedge window) begin
    windows++;
    window_edges = 0;
  end

  always @(posedge clock) begin
    if (window) window_edges++;
  end

  final begin
    $display("TESTMODE window %0d %0d", windows, window_edges);
    $display("TESTMODE gates %0d %0d %0d", gate_probes, gates_checked, gates_passed);
    $display("TESTMODE registers %0d %0d %0d", register_probes, loads_checked, loads_passed);
    foreach (faults[i]) $display("TESTMODE fault %s", faults[i]);
  end
endmodule

// Every clock edge in the window must reach the gated clock while the functional enable is low
module clock_gate_probe (
  input logic clock,
  input logic enable,
  input logic gated_clock
);
  import testmode_probes_pkg::*;

  int clock_edges = 0;
  int enabled_edges = 0;
  int gated_edges = 0;

  initial gate_probes++;

  always @(posedge window) begin
    clock_edges = 0;
    enabled_edges = 0;
    gated_edges = 0;
  end

  always @(posedge clock) begin
    if (window) begin
      clock_edges++;
      if (enable) enabled_edges++;
    end
  end

  always @(posedge gated_clock) begin
    if (window) gated_edges++;
  end

  always @(negedge window) begin
    gates_checked++;
    if (clock_edges == 0)
      faults.push_back($sformatf("gate %m saw no clock edge"));
    else if (enabled_edges != 0)
      faults.push_back($sformatf("gate %m had its enable high at %0d of %0d edges, so the block was not idle",
                                 enabled_edges, clock_edges));
    else if (gated_edges != clock_edges)
      faults.push_back($sformatf("gate %m passed %0d of %0d clock edges with its enable low", gated_edges,
                                 clock_edges));
    else
      gates_passed++;
  end
endmodule

// While the queue is empty the output register holds an end-of-event word or its reset value, and its D is
// a request word with bit 31 set. Its first edge in test mode must therefore load a new value.
module output_register_probe (
  input logic        clock,
  input logic        enable,
  input logic [63:0] next_word,
  input logic [63:0] held_word
);
  import testmode_probes_pkg::*;

  logic [63:0] expected = '0;
  bit armed = 1'b0;
  bit loaded = 1'b0;

  initial register_probes++;

  // Window opening, ahead of its first rising edge
  always @(posedge window) begin
    if (enable) begin
      faults.push_back($sformatf("register %m: enable high as test mode began"));
    end else if (next_word == held_word) begin
      faults.push_back($sformatf("register %m: D equals Q (%016h), so a load cannot be seen", held_word));
    end else begin
      expected = next_word;
      armed = 1'b1;
    end
  end

  always @(posedge clock) begin
    if (armed) begin
      armed = 1'b0;
      loaded = 1'b1;
      if (enable) faults.push_back($sformatf("register %m: enable high at the first edge in test mode"));
    end
  end

  always @(negedge clock) begin
    if (loaded) begin
      loaded = 1'b0;
      loads_checked++;
      if (held_word != expected)
        faults.push_back($sformatf("register %m holds %016h after the first edge in test mode, expected D %016h",
                                   held_word, expected));
      else
        loads_passed++;
    end
  end
endmodule

bind coboconk_rrg test_mode_window u_test_mode_window (
  .clock       (clk_core),
  .test_mode   (test_mode),
  .scan_enable (scan_en)
);

bind sg13g2_slgcp_1 clock_gate_probe u_test_mode_probe (
  .clock       (CLK),
  .enable      (GATE),
  .gated_clock (GCLK)
);

bind request_compactor output_register_probe u_test_mode_probe (
  .clock     (clk),
  .enable    (emit),
  .next_word (word),
  .held_word (fifo_wr_data)
);
