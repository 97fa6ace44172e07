`timescale 1ns/1ps

module quadrille_hist_leaf_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  string name;
  logic latched_enable = '0;
  int passed_edges = '0;
  int closed_edges = '0;
  int clock_edges = '0;
  int gated_edges = '0;
  bit reported = '0;

  // A failure goes through the bench's own fail(), so the run ends on BENCH FAIL at once, or
  // with +keep_going at the bench's verdict, which counts it among the failed checks.
  function automatic void report(string message);
    quadrille_hist_tb.u_leaf_gates.faults++;
    if (!reported) quadrille_hist_tb.fail($sformatf("leaf gate %s %s", name, message));
    reported = 1;
  endfunction

  initial begin
    name = $sformatf("%m");
    quadrille_hist_tb.u_leaf_gates.monitors++;
  end

  // CLOSED WHILE THE PORT IS IDLE
  // The copy of the cell's latch follows ENA and SE while CLK is low and holds while it is high.
  always_latch begin
    if (!clk) latched_enable = enable || test_enable;
  end

  always @(posedge gated_clk) begin
    if (!latched_enable) report("passed a clock edge with ENA and SE low");
  end

  always @(posedge clk) begin
    if (!test_enable && !quadrille_hist_tb.gates_forced) begin
      if (latched_enable) passed_edges++;
      else closed_edges++;
    end
  end

  always @(posedge quadrille_hist_tb.test_done) begin
    if (closed_edges == 0 || passed_edges == 0)
      report($sformatf("passed %0d and held back %0d clock edges with scan_en low", passed_edges, closed_edges));
    else
      quadrille_hist_tb.u_leaf_gates.checked++;
  end

  // OPEN IN SHIFT MODE
  always @(posedge clk) begin
    if (quadrille_hist_tb.gates_forced) clock_edges++;
  end

  always @(posedge gated_clk) begin
    if (quadrille_hist_tb.gates_forced) gated_edges++;
  end

  always @(negedge quadrille_hist_tb.gates_forced) begin
    if (gated_edges != clock_edges || clock_edges == 0)
      report($sformatf("passed %0d of %0d edges with scan_en high", gated_edges, clock_edges));
    else
      quadrille_hist_tb.u_leaf_gates.shifted++;
    clock_edges = 0;
    gated_edges = 0;
  end

endmodule

module quadrille_hist_leaf_gate_census #(
  parameter int CHANNELS = 1
) (
  input logic setup_done,
  input logic test_done
);

  localparam int EXPECTED = 4 * CHANNELS;       // two banks of two ports in each channel

  int monitors = '0;
  int faults = '0;
  int checked = '0;
  int shifted = '0;

  always @(posedge setup_done) begin
    if (monitors != EXPECTED)
      quadrille_hist_tb.fail($sformatf("leaf gate monitors bound: %0d, expected %0d", monitors, EXPECTED));
  end

  // The bench waits for the stream to settle before its verdict, which leaves time for every
  // monitor's own check at test_done to land first.
  always @(posedge test_done) begin
    #1;
    if (monitors == EXPECTED && faults == 0 && checked == EXPECTED)
      $display("LEAF GATES PASS %0d gates closed and passed, %0d shift windows passed every edge", checked, shifted);
  end

endmodule

// The netlists keep the ICG cells as instances, and the clock tree stage may swap in other threshold
// flavours of the same cell. A bind to a cell that the build does not contain is ignored.
bind ICGx1_ASAP7_75t_L quadrille_hist_leaf_gate_monitor u_leaf_gate_monitor (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind ICGx1_ASAP7_75t_R quadrille_hist_leaf_gate_monitor u_leaf_gate_monitor (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind ICGx1_ASAP7_75t_SL quadrille_hist_leaf_gate_monitor u_leaf_gate_monitor (
  .clk         (CLK),
  .enable      (ENA),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind quadrille_hist_tb quadrille_hist_leaf_gate_census #(.CHANNELS(CHANNELS)) u_leaf_gates (
  .setup_done (setup_done),
  .test_done  (test_done)
);
