include = ["signoff/quadrille_hist.limits.toml", "signoff/quadrille_hist.common.toml"]

# The ECO's design file names the patched RTL and testbench, which make
# writes into the ECO's build folder (make eco-sources).
design = "$build/design.json"

# The build folders of make; runs in other folders are judged with
# -D build=FOLDER -D release=FOLDER.
[vars]
build = "build/quadrille_hist_eco"
release = "build/quadrille_hist"

[files]
synth = "$build/1_synth.v"
odb = "$build/eco.odb"
gds = "$build/eco.gds"

# BENCH
# As for the release, with the patched testbench. The locked run sweeps
# WALK_STEP and walk-table writes across a channel's entry into READOUT and
# its exit, on the bus case's configuration. Its 8 ns clk_fe puts the entry
# about eight core cycles after the earliest write.
[[extra_bench]]
top = "quadrille_hist_tb"
files = ["$build/src/tb/quadrille_hist_tb.sv", "$build/src/tb/quadrille_hist_gates.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gating", "+test=backpressure +bus_period_ps=7000", "+test=locked +case=bus +fe_period_ps=8000"]

# METAL-ONLY CHANGE
# The ECO is made on spare cells and metal alone, over the finished database
# of release 1.1, which its base layers, clock trees and pins must keep.
[frozen]
start = "$release/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "specification 1.2 is a metal-only change of release 1.1, made on its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
