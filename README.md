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

![Routed layout of run clean-1, standard cells coloured by design region](runs/layout.png)

The picture shows run clean-1's routed layout with routing and power straps
hidden. Standard cells are coloured by the design region that connectivity
assigns them to (channels 0 to 4 in green, yellow, cyan, magenta and orange,
peak, walk and readout in red, the AXI output in pink, the AHB registers in
brown, clock and reset control in lime, clock-tree cells grey). The labelled
boxes are the 14 SRAMs (ten histogram banks, two walk tables, two return
queue banks), and the small box at the bottom centre is the clock fence.

The block is signed off on run clean-1, and release 1.0 is that run's
database. `make signoff` in a clean checkout of commit f14dfe4 rebuilt every
stage to GDS on eight threads. Its sign-off step failed only on three stale
rows of `signoff/pending` and on the record of the previous run's figures;
with the rows removed, `signoff run ... --record` on the same database gave
SIGNOFF PASS and wrote `runs/signoff.csv`. A second `make signoff` in that
checkout at commit dc27ed6, whose stages were all up to date, gave SIGNOFF
PASS with every one of the project's own checks passing, and `signoff run
signoff/quadrille_hist.toml --release` on the database gave SIGNOFF PASS
(29 checks). The table gives each target against run clean-1's figures.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | >= 0 ps | +23.6 ps (sign-off, extracted) | clean-1 |
| hold at SS and FF, both modes | >= 0 ps | +4.6 ps (shift, FF), +8.0 ps (func, FF) (sign-off, extracted) | clean-1 |
| clock skew per domain, SRAM pins included | 80 ps | clk_core 63.3, clk_fe 54.3, hclk 41.2 ps (SS); 40.7 / 38.3 / 26.5 ps at FF | clean-1, trunk report |
| insertion delay, gates included | 350 ps | clk_core 302.8, clk_fe 320.2, hclk 178.2 ps (SS) | clean-1, trunk report |
| regional gates below the root | 2 buffer levels | 1 for every gate (58.1 to 59.2 ps from the clk_core root at SS) | clean-1, trunk report |
| clock-tree pin slew | 60 ps at TT | 41.8 ps worst over 9,400 tree pins; sign-off's clock pins 38.7 ps | clean-1, trunk report and sign-off |
| idle standard-cell power against sustained load | 15% | 11.84% (TT, extracted, routed netlist) | clean-1, idle ratio |
| SLVT share of cells | 35% | 9.3% (4,233 of 45,549 cells) | clean-1, final checks |
| static IR drop per rail | 3% | 0.91% VDD, 0.87% VSS (estimate: SRAMs at their stated power) | clean-1, sign-off |
| events taken per channel and clk_fe cycle | 1.0 | 1.0 | clean-1, sign-off bench |
| utilization of the 3:2 outline | 54% (final check 57%) | 53.9% placed, 56.5% finished | clean-1, final checks |
| die area of the outline | 19,000 um2 | 18,924 um2 (168.5 x 112.3 um) | clean-1, sign-off |
| cells | about 50,000 | 45,549 placed and routed (44,203 synthesized) | clean-1 |

Runs and their commits are in `runs/runs.rst`. The closure of the first full
pass's misses is in `runs/2026-12-25-closure.rst`, the trunk report of run
clean-1 in `runs/2026-12-25-trunk-report.rst`, and the first full pass in
`runs/2026-12-25-full-pass.rst`.

The RTL is frozen at commit 037d436 (see the plan, section RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

Closed: the RTL and its freeze; the testbench (fourteen runs, 30 of 30
mutants and 19 of 20 in control logic with the gating bench, 100% of lines
and branches, coverage in CI); constraints for both modes; the flow from
synthesis through scan, clock tree, clock balance, routing and finish to
GDS; the clock trunk's skew, insertion, gate levels and pin slew; timing,
slew, port buffers, equivalence, crossings, DRC, LVS, power and IR drop at
sign-off; utilization inside the final check; the hand-off views and their
read-back.

Open:

- One control mutant survives (the estimator's stage-2 marker reset to 1).
  Its spurious marker always meets an idle channel, which reads it only
  while draining, so no port shows it (testbench record). By the design's
  own twelve-run bench alone, control mutants score 17 of 20 (85%); the
  gating and slow-bus runs kill the rest.
- Hold at FF keeps 4.6 ps, under the 5 ps the closure aimed at for margin
  across rebuilds (closure record).
- Figures that rest on the SRAMs' typical-only views are estimates: power,
  IR drop and paths through the macros.

## Release 1.0

Release 1.0 is the layout of run clean-1, built by commit f14dfe4 and
tagged `v1.0` on the commit that records it. `make views` in a build of
that commit writes what integration receives (GDS, netlists, SPEF, the SDC
of both modes, LEF and a Liberty model for SS, TT and FF), and
`doc/integration.rst` describes them. Nothing listed under Open blocks the
release bars. Later commits change `flow/backend.tcl` without changing
what it builds (a tree and global-route rerun on clean-1's placement gave
the same reports), so a build of a later commit reruns the stages from the
clock tree on.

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
| `make test` | the testbench's fourteen runs on the RTL, the four-state check and the bad cases of both |
| `make place` | synthesis, floorplan, power grid and placement |
| `make flow-ci` | placement plus the floorplan and constraint checks |
| `make finish` | clock tree (with the scan chains ordered by clock leaf), clock balance, routing and finish to GDS |
| `make eco` | the ECO stage on the finished database, for violations that the stages leave (not needed by run clean-1) |
| `make views` | the hand-off views: GDS, netlists, SPEF, both SDCs at the clock ports, LEF and a Liberty model per corner (SS, TT, FF) |
| `make views-check` | the views read back as a macro, with their port timing held against the flat netlist |
| `make trunk-report` | the trunk report at SS, TT and FF in both modes |
| `make picture` | the layout picture of the finished database |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks (trunk report, idle ratio, SLVT share and utilization, scan shift simulation, testbench with the four-state check, views and their read-back) |

The test command is `make test`.
