include = ["signoff/quadrille_hist.limits.toml", "signoff/quadrille_hist.common.toml"]
design = "design.json"

# The build folder of make; a run in another folder is judged with
# -D build=FOLDER.
[vars]
build = "build/quadrille_hist"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# BENCH
# The gating run checks the clock gates through monitors bound into the ICG cells, which the main
# bench leaves out because it never reaches inside the block. The back-pressure run at a 7 ns hclk
# puts a one-core-cycle wait of a table access across an hclk edge, which the 4:1 ratio never does.
# The locked run sweeps WALK_STEP and walk-table writes across a channel's entry into READOUT and
# its exit, on the bus case's configuration. Its 8 ns clk_fe puts the entry about eight core
# cycles after the earliest write. The leaf clock gates of the histogram ports are watched by a
# second set of monitors, bound to the ICGx1 cells. The reset handshake run at a 2.2 ns clk_fe
# brings an accepted ARM close enough to the clk_fe edges after a release of rst_fe_n that an
# event taken one edge early shows, where the sweep at the rated 2 ns puts no ARM.
[[extra_bench]]
top = "quadrille_hist_tb"
files = ["tb/quadrille_hist_tb.sv", "tb/quadrille_hist_gates.sv", "tb/quadrille_hist_leaf_gates.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gating", "+test=backpressure +bus_period_ps=7000", "+test=locked +case=bus +fe_period_ps=8000", "+test=reset_handshake +fe_period_ps=2200"]
