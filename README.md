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

![Routed layout of run clean-3, standard cells coloured by design region](runs/layout.png)

The picture shows run clean-3's routed layout with routing and power straps
hidden. Standard cells are coloured by the design region that connectivity
assigns them to (channels 0 to 4 in green, yellow, cyan, magenta and orange,
peak, walk and readout in red, the AXI output in pink, the AHB registers in
brown, clock and reset control in lime, clock-tree cells grey). The labelled
boxes are the 14 SRAMs (ten histogram banks, two walk tables, two return
queue banks), and the small box at the bottom centre is the clock fence. A
cross marks each spare-cell cluster and a circle each spare flop.

The block is signed off on run clean-3, and release 1.1 is that run's
database. `make signoff` in a clean checkout of commit e215f34 (build/ an
empty link under /var/cache, twelve threads) built every stage to GDS and
gave `SIGNOFF PASS quadrille_hist: 28 passed`, with every one of the
project's own checks passing. `signoff run signoff/quadrille_hist.toml
--record` on that database gave SIGNOFF PASS and wrote `runs/signoff.csv`,
and `--release` gave SIGNOFF PASS (28 checks). The table gives each target
against run clean-3's figures.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | >= 0 ps (aim +10) | +10.8 ps (func; shift +6,041 ps) (sign-off, extracted) | clean-3 |
| hold at SS and FF, both modes | >= 0 ps (aim +5 at FF) | +6.6 ps (func and shift, FF) (sign-off, extracted) | clean-3 |
| clock skew per domain, SRAM pins included | 80 ps | clk_core 50.5, clk_fe 28.0, hclk 10.3 ps (SS); 34.2 / 21.8 / 6.7 ps at FF | clean-3, trunk report |
| `scan_clk` skew in shift mode, every sink | 80 ps (aim 70) | 50.5 ps at SS, 40.2 at TT, 34.9 at FF over 6,791 sinks (release 1.0: 187.9 ps at SS); sign-off's clock skew 46.9 ps | clean-3, trunk report |
| insertion delay, gates included | 350 ps | clk_core 283.2, clk_fe 290.8, hclk 146.6 ps (SS); `scan_clk` 321.9 ps | clean-3, trunk report |
| regional gates below the root | 2 buffer levels | 1 for every gate (54.5 to 59.6 ps from its root at SS) | clean-3, trunk report |
| clock-tree pin slew | 60 ps at TT | 43.3 ps worst over 9,739 tree pins; sign-off's clock pins 36.2 ps | clean-3, trunk report and sign-off |
| idle standard-cell power against sustained load | 15% | 11.37% (TT, extracted, routed netlist) | clean-3, idle ratio |
| SLVT share of cells | 35% | 9.6% (4,400 of 45,773 cells) | clean-3, final checks |
| static IR drop per rail | 3% | 0.91% VDD, 0.87% VSS (estimate: SRAMs at their stated power) | clean-3, sign-off |
| events taken per channel and clk_fe cycle | 1.0 | 1.0 | clean-3, sign-off bench |
| utilization of the 3:2 outline | 54% (final check 57%) | 54.3% placed (53.9% without spares), 56.7% finished (56.4% without spares) | clean-3, placement report and final checks |
| spare cells | about 1%, a cluster within 20 um | 543 cells (1.2%) in 55 clusters and 24 spare flops, farthest cell 18.2 um | clean-3, spare report |
| die area of the outline | 19,000 um2 | 18,924 um2 (168.5 x 112.3 um) | clean-3, sign-off |
| cells | about 50,000 | 45,773 placed and routed (44,203 synthesized, 543 spare) | clean-3 |

Runs and their commits are in `runs/runs.rst`. Release 1.1's changes and
their runs are in `runs/2026-12-26-release-1.1.rst`, with the trunk report
and spare report of run clean-3. The closure of release 1.0 is in
`runs/2026-12-25-closure.rst`.

The RTL is frozen at commit 037d436 (see the plan, section RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

Closed: the RTL and its freeze; the testbench (fourteen runs, 30 of 30
mutants and 19 of 20 in control logic with the gating bench, 100% of lines
and branches, coverage in CI); constraints for both modes; the flow from
synthesis through scan, spare cells, clock tree, clock balance, routing and
finish to GDS; the clock trunk's skew, insertion, gate levels and pin slew,
the `scan_clk` domain in shift mode included; timing, slew, port buffers,
equivalence, crossings, DRC, LVS, power and IR drop at sign-off; utilization
inside the final check; the spare cells and their report; the hand-off views
and their read-back.

Open:

- Setup keeps +10.8 ps, above the +10 ps aimed at, against +23.6 ps in
  release 1.0.
- The `scan_clk` legs are aligned at SS. The FF figures are read, not aimed
  at.
- One control mutant survives (the estimator's stage-2 marker reset to 1).
  Its spurious marker always meets an idle channel, which reads it only
  while draining, so no port shows it (testbench record). By the design's
  own twelve-run bench alone, control mutants score 17 of 20 (85%); the
  gating and slow-bus runs kill the rest. The plan's gate-enable rules give
  no count of edges for a channel gate to close after a clear, so no check
  can tell the mutant's one extra channel-gate edge from the design's. A
  probe bound inside the channel (not committed) counted one edge after the
  channel turns IDLE for the design and two for the mutant in the gating
  run.
- Figures that rest on the SRAMs' typical-only views are estimates: power,
  IR drop and paths through the macros.
- The late-trim step of the clock balance computes a domain span that it
  never reads. It sits in an input of the signed-off routing stage and is
  left until that stage next changes.

## Release 1.1

Release 1.1 is the layout of run clean-3, built by commit e215f34 in a
clean checkout on twelve threads, and tagged `v1.1` on the commit that
records it. The commits after e215f34 change only records and documents. It
keeps release 1.0's RTL and outline and changes the base layers: planned
delays on the root muxes' `scan_clk` legs that bring the shift-mode domain
inside the skew limit, a leaf-by-leaf balance of clk_core and clk_fe on
global routes, spare cells for metal-only changes, and a thread count
pinned in the Makefile. `make views` in a build of that commit writes what
integration receives, and `doc/integration.rst` describes it. Run clean-2,
the first clean rebuild of the release, is tagged `v1.1-rc1`.

## Release 1.0

Release 1.0 is the layout of run clean-1, built by commit f14dfe4 and
tagged `v1.0` (commit c189dd5). It is rebuilt from the tag in a clean
checkout with the thread count it was built with, which its Makefile does
not pin:

    git checkout v1.0
    mkdir -p /var/cache/quadrille/build-1.0 && ln -s /var/cache/quadrille/build-1.0 build
    FLOW_THREADS=8 make signoff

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
Every stage runs on twelve threads, which the Makefile pins, since placement,
the clock tree and routing repeat exactly only at a fixed count.

| command | does |
|---|---|
| `make test` | the testbench's fourteen runs on the RTL, the four-state check and the bad cases of both |
| `make place` | synthesis, floorplan, power grid and placement |
| `make flow-ci` | placement plus the floorplan, constraint, scan shift and spare checks |
| `make finish` | clock tree (with the scan chains ordered by clock leaf), clock balance, routing and finish to GDS |
| `make eco` | the ECO stage on the finished database, for violations that the stages leave (not needed by runs clean-1 to clean-3) |
| `make views` | the hand-off views: GDS, netlists, SPEF, both SDCs at the clock ports, LEF and a Liberty model per corner (SS, TT, FF) |
| `make views-check` | the views read back as a macro, with their port timing held against the flat netlist |
| `make trunk-report` | the trunk report at SS, TT and FF in both modes, the `scan_clk` domain in shift mode included |
| `make spare-report` | spare cells by kind, region and clock leaf, cluster places and the farthest cell, on the latest stage database |
| `make picture` | the layout picture of the finished database |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks (trunk report, idle ratio, SLVT share and utilization, spare report, scan shift simulation, testbench with the four-state check, views and their read-back) |

The test command is `make test`.
