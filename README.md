# Quadrille-HIST

Quadrille-HIST is the time-amplitude histogram engine slice of an automotive
SiPM lidar receiver. Each slice serves five SiPM channels: it takes 48-bit TDC
events on four-threshold buses, maps each to a time bin and a photon-number
class, counts them in 16-bit saturating histograms held in SRAM, finds each
class's peak by a three-bin centroid at frame end, corrects it for walk and
sends the returns on a 64-bit AXI4-Stream port. Configuration is AHB-Lite.
The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with a
regionally gated clock trunk, from hand-written SystemVerilog through our own
Yosys and OpenROAD scripts.

![placed layout, run place-fixes](runs/layout.png)

The design is **not signed off**. The table below gives each target against
the latest measured figure, with the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup at SS, 5% OCV | >= 0 ps | +36.0 ps placed (ideal clocks); on the netlist before the RTL timing fixes, +5.0 ps after the clock tree and -119.5 ps at global route | place-fixes, main-scan-grt |
| clk_fe and hclk setup at SS | >= 0 ps | +706 ps and +1493 ps placed | place-fixes |
| hold at SS and FF | >= 0 ps | +9.1 ps after the clock tree; -38.3 ps at FF at global route | main-scan-grt |
| clock skew per domain, SRAM pins included | 80 ps | **not met**: clk_core 147.2 ps, clk_fe 62.9 ps, hclk 39.8 ps (SS, global-route parasitics) | main-scan-grt |
| insertion delay, gates included | 350 ps | **not met**: clk_core 373.6 ps (SS, global route) | main-scan-grt |
| idle standard-cell power against sustained load | 15% | 8.59% (placement estimate, TT) | idle ratio on place-5ch-scan |
| SLVT share of cells | 35% | 6.1% placed | place-fixes |
| static IR drop per rail | 3% | not measured | |
| events taken per channel and clk_fe cycle | 1.0 | 1.000000 | testbench workload run, 10ae704 |
| utilization of the 3:2 outline | 54% | 53.9% (169.3 x 112.9 um die) | place-fixes |
| cells | about 50,000 | 46,131 placed; 51,550 after the clock tree before the fixes | place-fixes, main-scan-grt |

Runs and their commits are in `runs/runs.rst`.

The RTL is frozen at commit 037d436 (see the plan, section RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

Closed: the RTL of every unit at five channels; the testbench (twelve
runs passing, 26 of 30 mutants caught and 17 of 20 in control logic, 100%
of lines and 99.7% of branches); the constraints for both modes; the flow
through placement with scan chains, whose placed timing is within the 5%
band; the floorplan, scan, flow and early sign-off checks that CI runs.

Open:

- The clock tree misses skew and insertion on clk_core once wires are
  routed. Single leaf nets hanging off long upper tree nets land about
  100 ps late, which the tree builder does not see on its placement
  estimate. This also costs the setup lost between the tree and global
  routing. Listed in `signoff/pending`; the tree variants tried so far are
  in `runs/2026-12-25-clock-tree-skew.rst`.
- No pass with scan has reached GDS yet, and the full sign-off run in both
  modes has not been made, so static IR drop, DRC, LVS, equivalence and
  the final power are unmeasured.
- The RTL timing fixes of commit 037d436 (estimator stage 2, accumulator
  carries) placed at +36 ps on a branch, but the main build has not been
  rerun with them (`runs/2026-12-25-rtl-timing-fixes.rst`).
- A walk-table access that waits for a lookup is the one RTL branch no
  testbench run reaches.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking.
- `doc/interface.rst`: ports, registers, records and the outcome where
  requests meet, complete enough to verify from.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings with their fixes and covering tests.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The installed `signoff` command is the project's sign-off and is required;
only its SIGNOFF PASS counts as signed off. The flow also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Building

`build/` is a link to a folder outside the checkout (`mkdir -p
/var/cache/quadrille/build && ln -s /var/cache/quadrille/build build`).

| command | does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL and the four-state check |
| `make place` | synthesis, floorplan, power grid and placement |
| `make flow-ci` | placement plus the floorplan and constraint checks |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks |

The test command is `make test`.
