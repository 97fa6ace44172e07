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

![Routed layout of run clean-8 (release 1.3), standard cells coloured by design region](runs/layout.png)

The picture shows the routed layout of release 1.3 (run clean-8) with
routing and power straps hidden. Standard cells are coloured by the design
region that connectivity assigns them to (channels 0 to 4 in green, yellow,
cyan, magenta and orange, peak, walk and readout in red, the AXI output in
pink, the AHB registers in brown, clock and reset control in lime,
clock-tree cells grey). The labelled boxes are the 14 SRAMs (ten histogram
banks, two walk tables, two return queue banks), and the small box at the
bottom centre is the clock fence. A cross marks each spare-cell cluster and
a circle each spare flop.

The block is signed off on release 1.3, run clean-8: one `make signoff` in
a clean clone of commit 8bec7f2, from an empty build folder on twelve
threads (4,216 s). It built the layout to GDS, and the sign-off command gave
`SIGNOFF OPEN quadrille_hist: 27 passed; open: record`, the one open item
being the record of figures, which still held release 1.2's. Every own
check of `make signoff` passed, and the target ended with status 0.
`signoff run --record` on that build folder then stored release 1.3's
figures in `runs/signoff.csv` (commit 22cea16, which also empties
`tb/pending`), and `signoff run --release` on the same folder from that
commit gave `SIGNOFF PASS quadrille_hist: 29 passed`. The table
gives each target against run clean-8's figures.

| target | limit | measured (run clean-8) |
|---|---|---|
| setup at SS, 5% OCV, both modes | >= 0 ps (aim +10) | +15.2 ps (func; shift +6,114 ps), sign-off, extracted |
| hold at SS and FF, both modes | >= 0 ps (aim +5 at FF) | +8.4 ps func and +6.1 ps shift at FF (+26.7 / +21.4 ps at SS), sign-off, extracted |
| clock skew per domain, SRAM pins included | 80 ps | clk_core 43.6, clk_fe 43.8, hclk 34.1 ps at SS; 29.7 / 24.9 / 22.5 ps at FF (trunk report) |
| `scan_clk` skew in shift mode, every sink | 80 ps | 50.1 ps at SS, 36.1 at TT, 33.1 at FF over 6,794 sinks; sign-off's clock skew 46.9 ps |
| insertion delay, gates included | 350 ps | clk_core 282.7, clk_fe 308.4, hclk 171.6 ps, `scan_clk` 330.4 ps at SS (trunk report) |
| regional gates below the root | 2 buffer levels | 1 for every gate (53.0 to 58.8 ps from its root at SS) |
| leaf gates of the histogram ports | ICGx1 below a regional gate, SE on `scan_en` | 20 (four per channel); worst enable slack 243.4 ps at SS |
| clock-tree pin slew | 60 ps at TT | 38.2 ps worst over 9,796 tree pins; sign-off's clock pins 37.0 ps |
| idle standard-cell power against sustained load | 15% | 11.70% (1.468 of 12.546 mW, TT, extracted, routed netlist) |
| SLVT share of cells | 35% | 10.1% (4,639 of 46,069 cells) |
| static IR drop per rail | 3% | 0.82% (5.8 mV; estimate: SRAMs at their stated power) |
| power at TT over the workload window | 80.0 mW (aim 76.6) | 44.3 mW (release 1.2 85.1 mW), sign-off |
| events taken per channel and clk_fe cycle | 1.0 | 1.0 (sign-off bench) |
| utilization of the 3:2 outline | 54% (final check 57%) | 55.0% finished (54.7% without spares), 52.4% at the floorplan |
| spare cells | about 1%, a cluster within 20 um | 561 spare cells, in 57 clusters and 24 spare flops; farthest cell 19.06 um from a cluster |
| die area of the outline | 19,000 um2 | 18,924 um2 (168.48 x 112.32 um), sign-off |
| cells | about 50,000 | 46,069 placed and routed (44,586 synthesized) |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass (sign-off) |

Runs and their commits are in `runs/runs.rst`. Release 1.3's power table,
measures and runs are in `runs/2026-12-27-release-1.3.rst`, with run
clean-8's trunk report, worst path and global-route congestion. Release 1.2's change and its runs
are in `runs/2026-12-26-release-1.2.rst`; release 1.1's changes and their
runs are in `runs/2026-12-26-release-1.1.rst`. The closure of release 1.0 is
in `runs/2026-12-25-closure.rst`.

The RTL is frozen at commit 037d436 (see the plan, section RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message.

Closed: the RTL and its freeze with specification 1.2 and the reset change;
the testbench (the locked fifteen runs and the four-state check, the
leaf-gate monitor runs, the reset split sweep, each with its bad case;
mutants 30 of 30 and 19 of 20 in control logic with the extra bench, 27 of
30 and 17 of 20 by the design's own bench; lines 99.8% and branches 99.7%);
constraints for both modes; the flow from synthesis through scan, spare
cells, clock tree, clock balance, routing and finish to GDS on the frozen
outline; the trunk's skew, insertion, gate levels and pin slew in both
modes; timing, slew, port buffers, equivalence, crossings, DRC, LVS, power
and IR drop at sign-off; the power goal (44.3 mW against 80.0); utilization
inside the final check; the spare cells and their report; the hand-off
views and their read-back; the review rows up to RS-5.

Open:

- One control mutant survives the design's own bench (the estimator's
  stage-2 marker reset to 1). Its spurious marker always meets an idle
  channel, which reads it only while draining, so no port shows it
  (testbench record). The plan's gate-enable rules give no count of edges
  for a channel gate to close after a clear, so no check can tell the
  mutant's one extra channel-gate edge from the design's. A probe bound
  inside the channel (not committed) counted one edge after the channel
  turns IDLE for the design and two for the mutant in the gating run.
- The mutant that releases `u_fe_reset_fe` one clk_fe edge early survives
  the locked testbench, whose reset handshake sweep at the rated clocks no
  longer brings an accepted ARM close enough to the release now that the
  core decides on resets one flop later. The extra bench's run at a 2.2 ns
  clk_fe catches it, but the extra bench does not count at a release.
- The reset split sweep runs on a zero-delay generic netlist with one 30 ps
  late copy of each synchronizer output. It sweeps `rst_fe_n` with a
  channel ARMED and DRAINING, `rst_core_n` with a read waiting, and
  `rst_ahb_n` with the handshake idle and a channel ARMED, each across a
  clk_core or hclk edge. Writes meeting `rst_core_n`, `rst_ahb_n` near an
  hclk edge or during a transfer, the clk_fe side and reset releases are not
  swept. A repeat of the last access at `rst_ahb_n` (review row RS-4) is
  idempotent at the ports in the swept sequence and is not looked for, so
  RS-3 and RS-4 rest on reasoning on the RTL. `ahb_reset` and `fe_reset`
  stay raw by design (plan, section Resets), so the sweep's netlist shows 41
  readers of `ahb_reset`, which only reset their flops. The DRAINING and
  `rst_ahb_n` cases were added after run clean-8, on the same RTL, and pass
  there; they do not fail on the RTL before the reset change either, whose
  DRAINING exit and `ahb_reset_core` have only one or two readers.
- Of the power measures, only the banks' port gates were taken. Leaf gates
  on register banks, data gating of the pipeline, size and threshold
  recovery and clock-tree trims were sized from the power table and left
  out (record of release 1.3), so no gate is formed by synthesis.
- The tree builder's dummy loads (275 cells, 36 um2 in run dev15) stay: run
  exp1 without them came out 30 ps later on global routes and the balance
  ran away (record of release 1.3).
- The routing stage repairs setup before its last slew and hold repairs on
  global routes and not after them. In run clean-8 its table then read
  -45.0 ps on 11 clk_core endpoints, where the finished, extracted layout
  and sign-off read +15.2 ps. Which of the late repairs or the estimate
  moved those paths was not looked into.
- The `scan_clk` legs are aligned at SS. The FF figures are read, not aimed
  at.
- The timing views read the early clock-to-output up to 27.1 ps optimistic
  at SS (`scan_out[5]`), inside the read-back's 30 ps bar with 2.9 ps to
  spare (integration notes, section Hand-off views).
- Figures that rest on the SRAMs' typical-only views are estimates: power,
  IR drop and paths through the macros.
- The reset split testbench repeats the register map and the port list of
  the locked testbench, which cannot be edited to share them.
- Release 1.2's ECO notes stand for that release (record of release 1.2):
  the router's corner-spacing blind spot at held wiring, markers on routed
  nets left to sign-off, and slacks through the change read on ideal
  clocks in its stage.
- The spare report's rule that a used-up cluster no longer counts has no
  bad case of its own: the case files name their rule, and this rule
  fails as the distance rule, whose case moves the clusters instead.

## Release 1.3

Release 1.3 is a full-layer spin of the frozen outline with the function of
specification 1.2 (`ID[7:0]` 0x02) and two changes inside the block:

- Each histogram bank's read and write clocks pass a leaf clock gate of
  their own (an ICGx1 below the channel's regional gate), opened only in the
  cycles that access that port, since the banks' Liberty charges their
  clock energy on every edge (plan, section Power recovery). `scan_en`
  holds every leaf gate open.
- Each clk_core reset synchronizer, and `rst_core_n`'s hclk synchronizer,
  is read by one flop, and the rest of the block reads only that flop, so a
  reset that rises inside a flop's setup window can no longer split a
  channel's abort or a bus access's response (design review RS-1 to RS-5).
  The resets reach the core one clk_core edge later, and Quadrille-HIST
  interface, section Resets, gives the edges.

The RTL change to the resets has its reason in the reset split sweep
(`make reset-split`), which fails on the RTL before it and passes after.
Release 1.2's metal ECO (patches, stage scripts, make fragment and sign-off
configuration) stays in `eco/release-1.2/`, outside the build and CI; it
runs at commit c6d1fad, from `eco/`, `flow/` and `signoff/` there.

## Release 1.2

Release 1.2 implements specification 1.2 (Quadrille-HIST interface): a
write to `WALK_STEP` or to a `WALK_TABLE` entry while any channel is in
READOUT gets ERROR and changes nothing, decided in the cycle that grants it,
and `ID[7:0]` reads 0x02. It is a metal-only change of release 1.1's
finished database. At commit c6d1fad, rtl/, tb/ and the flow are those of
release 1.1, so that `make` rebuilds that database, and the change is the
patches in `eco/` (RTL and testbench), which make applies to a copy in
`build/quadrille_hist_eco/src`. That commit's ECO stage maps the 17 gates
of the change onto spare cells and routes only the changed nets, and its
`signoff/quadrille_hist_eco.toml` signs it off against release 1.1's
database with every cell frozen. Release 1.3 builds specification 1.2 from
`rtl/`, and those files stay in `eco/release-1.2/` outside its build and CI.

Release 1.2 is the layout of run clean-5, built with release 1.1 by one
`make signoff` in a clean clone of commit c6d1fad, and tagged `v1.2` on the
commit that records it. The commits after c6d1fad and up to that tag change
only records, documents and the CI script. `make eco-views` in a build of
that commit writes what integration receives (`doc/integration.rst`,
section Release 1.2).

## Rebuilding the releases

A fresh clone may not carry the tags, so each release is named by commit
as well. Each builds from a clean checkout with `build/` an empty link
under /var/cache, and each was judged against the limits and testbench
committed with it. Rebuilt beside the limits of release 1.3, an earlier
commit's lock check fails, because its testbench and limits differ from
release 1.3's (release 1.1's testbench expects `ID[7:0]` 0x01, and no
earlier limits hold the power goal), and with release 1.3's limits copied
in, its power goal fails (85.1 mW in release 1.2). Its other checks stand.

| release | built by | tag (commit) | command |
|---|---|---|---|
| 1.3 | 8bec7f2 | `v1.3` (the commit that records run clean-8) | `make signoff` |
| 1.2 | c6d1fad | `v1.2` (the commit that records run clean-5) | `make signoff` (release 1.1's stages, then the ECO) |
| 1.1 | e215f34 | `v1.1` (51cb803) | `make signoff`; `make finish` at c6d1fad builds the same database (run clean-5) |
| 1.0 | f14dfe4 | `v1.0` (c189dd5) | `FLOW_THREADS=8 make signoff`, since its Makefile pins no thread count |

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
tagged `v1.0` (commit c189dd5). It is rebuilt from commit f14dfe4 (or the
tag) in a clean checkout with the thread count it was built with, which its
Makefile does not pin:

    git checkout f14dfe4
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
| `make test` | the testbench's fifteen runs on the RTL, the four-state check and the bad cases of both |
| `make place` | synthesis, floorplan, power grid and placement |
| `make flow-ci` | placement plus the floorplan, constraint, scan shift and spare checks, and the leaf-gate runs |
| `make reset-split` | the reset split sweep on a generic gate-level netlist, then its bad case, which reads the synchronizers raw |
| `make leaf-gates` | the gating, workload and traffic runs with a monitor on every leaf clock gate, on the RTL and the synthesized netlist, and the monitor's two bad cases |
| `make power-table` | sign-off's power by group, clock region and register bank, from a sign-off run (`SIGNOFF_RUN`, default `build/signoff/quadrille_hist`), with each bank's load share in an RTL run of the workload |
| `make finish` | clock tree (with the scan chains ordered by clock leaf), clock balance, routing and finish to GDS |
| `make eco` | the timing ECO stage on the finished database, for violations that the stages leave (not needed by any signed-off release) |
| `make views` | the hand-off views: GDS, netlists, SPEF, both SDCs at the clock ports, LEF and a Liberty model per corner (SS, TT, FF) |
| `make views-check` | the views read back as a macro, with their port timing held against the flat netlist |
| `make trunk-report` | the trunk report at SS, TT and FF in both modes, the `scan_clk` domain in shift mode included |
| `make spare-report` | spare cells by kind, region and clock leaf, cluster places and the farthest cell, on the latest stage database |
| `make picture` | the layout picture of the finished database |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks (power table, testbench with the four-state check, reset split sweep, trunk report, idle ratio, SLVT share and utilization, spare report, scan shift simulation, views and their read-back) |

The test command is `make test`. CI (`.ci/run`) runs it and the reset split
sweep with sign-off's lock, design, bench, mutant and coverage checks, and
the flow through placement beside them with the leaf-gate runs, then the
early sign-off on the placed database. From a clean clone with an empty
HOME, the script passed in 560 s (9.3 minutes) at commit 8bec7f2, beside
run clean-8's synthesis, placement and clock tree, and in 718 s (12.0
minutes) at commit 9759c5c, with the sweep's two later cases (`make
reset-split` takes 6.7 minutes alone with its bad case).