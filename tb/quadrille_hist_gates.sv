`timescale 1ns/1ps

module quadrille_hist_gate_monitor (
  input logic clk,
  input logic gated_clk
);

  localparam int CORE_REGION = 0;
  localparam int FRONT_END = 1;
  localparam int FIFO_ENTRY = 2;

  string name;
  int kind = CORE_REGION;
  int clock_edges = '0;
  int gated_edges = '0;
  bit reported = '0;

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic void report(string message);
    quadrille_hist_tb.gate_faults++;
    if (!reported) $display("BENCH FAIL gate %s %s (at %0.3f ns)", name, message, $realtime);
    reported = 1;
  endfunction

  // The path holds the RTL instance names, in a flattened netlist too.
  initial begin
    name = $sformatf("%m");
    kind = contains(name, "u_fe_gate") ? FRONT_END : contains(name, "g_entry") ? FIFO_ENTRY : CORE_REGION;
    quadrille_hist_tb.gate_monitors[kind]++;
  end

  // CLOSED GATES
  always @(posedge gated_clk) begin
    if (kind == CORE_REGION && quadrille_hist_tb.gates_closed_core
        || kind != CORE_REGION && quadrille_hist_tb.gates_closed_fe
        || kind == FIFO_ENTRY && quadrille_hist_tb.gates_closed_entries)
      report("passed a clock edge while it must be closed");
  end

  // OPEN GATES
  // Every clock edge must pass while the window is open: all of them in shift mode, and in the
  // front-end gates of armed channels.
  always @(posedge clk) begin
    if (quadrille_hist_tb.gates_forced || kind == FRONT_END && quadrille_hist_tb.gates_fe_running) clock_edges++;
  end

  always @(posedge gated_clk) begin
    if (quadrille_hist_tb.gates_forced || kind == FRONT_END && quadrille_hist_tb.gates_fe_running) gated_edges++;
  end

  always @(negedge quadrille_hist_tb.gates_forced) begin
    if (gated_edges != clock_edges || clock_edges == 0)
      report($sformatf("passed %0d of %0d edges with scan_en high", gated_edges, clock_edges));
    clock_edges = 0;
    gated_edges = 0;
  end

  always @(negedge quadrille_hist_tb.gates_fe_running) begin
    if (kind == FRONT_END && (gated_edges != clock_edges || clock_edges == 0))
      report($sformatf("passed %0d of %0d edges with its channel armed", gated_edges, clock_edges));
    clock_edges = 0;
    gated_edges = 0;
  end

endmodule

// The ICG cell stays an instance in the RTL, in the flattened netlist of a mutant and in the gate-level
// netlists, so a monitor bound to it sees each gate's pins in all of them.
bind ICGx2_ASAP7_75t_L quadrille_hist_gate_monitor u_gate_monitor (
  .clk       (CLK),
  .gated_clk (GCLK)
);
