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

![routed layout, run full-pass-b](runs/layout.png)

The design is **not signed off**. Its first full pass (run full-pass-b)
reached GDS with both modes timed clean at sign-off, and the sign-off
command failed two checks on it, clock-pin slew and electrical. The table gives each target against the latest
measured figure, with the run that made it.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | >= 0 ps | +2.7 ps (sign-off, extracted) | full-pass-b |
| hold at SS and FF, both modes | >= 0 ps | +0.1 ps (sign-off, extracted) | full-pass-b |
| clock skew per domain, SRAM pins included | 80 ps | clk_core 76.6, clk_fe 48.3, hclk 22.1 ps (SS, extracted); 53.7 / 45.3 / 19.3 ps at FF | full-pass-b, trunk report |
| insertion delay, gates included | 350 ps | clk_core 296.6, clk_fe 290.3, hclk 147.9 ps (SS, extracted) | full-pass-b, trunk report |
| idle standard-cell power against sustained load | 15% | 11.35% (TT, extracted, routed netlist) | full-pass-b, idle ratio |
| SLVT share of cells | 35% | 8.7% | full-pass-b, final checks |
| static IR drop per rail | 3% | 0.84% VDD, 0.91% VSS (estimate: SRAMs at their stated power) | full-pass-b, sign-off |
| events taken per channel and clk_fe cycle | 1.0 | 1.000000 | full-pass-b, sign-off bench |
| utilization of the 3:2 outline | 54% | **not met**: 53.9% placed, 57.3% finished (limit of the final check 57%) | place-fixes, full-pass-b |
| cells | about 50,000 | 47,663 finished (44,203 synthesized) | full-pass-b |

Runs and their commits are in `runs/runs.rst`, the full pass in
`runs/2026-12-25-full-pass.rst`.

The RTL is frozen at commit 037d436 (see the plan, section RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

Closed: the RTL and its freeze; the testbench (twelve runs, 26 of 30
mutants and 17 of 20 in control logic, 100% of lines and 99.7% of
branches, coverage in CI); constraints for both modes; the flow from
synthesis through scan, clock tree, clock balance, routing and finish to
GDS; the clock trunk's skew and insertion; equivalence, crossings, DRC,
LVS, power, IR drop and timing at sign-off.

Open:

- Clock-pin slew (13 of 6,741 pins over 60 ps at TT) and signal slew (22
  pins over 320 ps at SS), and a buffer on scan_clk, fail sign-off on the
  finished database. The first ECO run buffered scan_clk but clocked two
  SRAMs late and failed setup, hold and skew, so the finished database
  stays the judged one (full-pass record, section ECO).
- Utilization ends at 57.3% against 54% planned. Most of the growth is hold
  buffers on scan-in paths, because chains are stitched by place across
  clock leaves. Listed in `signoff/pending`.
- A walk-table access that waits for a lookup is the one RTL branch no
  testbench run reaches, and seven mutants survive (testbench record).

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
| `make finish` | clock tree, clock balance, routing and finish to GDS |
| `make eco` | the ECO stage on the finished database (not yet the judged one, see the full-pass record) |
| `make views` | the hand-off views: GDS, netlist, SPEF, both SDCs, LEF and a Liberty model per corner |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks (trunk report, idle ratio, SLVT share and utilization, scan shift simulation, testbench with the four-state check) |

The test command is `make test`.
