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

![Routed layout of run clean-5 (release 1.2), standard cells coloured by design region, spares taken marked](runs/layout.png)

The picture shows the routed layout of release 1.2 (run clean-5) with
routing and power straps hidden. Standard cells are coloured by the design
region that connectivity assigns them to (channels 0 to 4 in green, yellow,
cyan, magenta and orange, peak, walk and readout in red, the AXI output in
pink, the AHB registers in brown, clock and reset control in lime,
clock-tree cells grey). The labelled boxes are the 14 SRAMs (ten histogram
banks, two walk tables, two return queue banks), and the small box at the
bottom centre is the clock fence. A cross marks each spare-cell cluster, a
circle each spare flop, and a red x each spare that release 1.2 takes.

The block is signed off on release 1.2, run clean-5: one `make signoff` in
a clean clone of commit c6d1fad, from an empty build folder on twelve
threads. It built release 1.1 to GDS and gave `SIGNOFF PASS quadrille_hist:
28 passed` with every own check passing, then ran the ECO stage on that
database and gave `SIGNOFF PASS quadrille_hist_eco: 29 passed` with every
own check on the ECO database passing. `--release` and `--record` then
passed on both configurations. Release 1.1's database came out identical
to runs clean-3 and clean-4, and the ECO's to run eco-1.2. The table gives
each target against run clean-5's figures. The clock figures are those of
release 1.1, whose trees the ECO holds.

Release 1.3, a full-layer spin that lowers the power, is in progress on
this branch and is not signed off. Release 1.2 remains the signed-off
release. Specification 1.2 is now part of `rtl/`, the testbench is that of
specification 1.2, and sign-off's limits add a goal of at most 80.0 mW at TT
over the workload window (`power_mw`), which release 1.2 misses at 85.1 mW.
Run dev14 meets that goal at 44.7 mW. Each
histogram bank's read and write clocks now pass a leaf clock gate opened
only by that port's accesses, since the banks' Liberty charges their clock
energy on every edge (plan, section Power recovery). The development build
of release 1.3 (run dev14, not a clean checkout) gave these figures, which
no clean-checkout run has yet repeated:

| target | limit | run dev14 |
|---|---|---|
| power at TT over the workload window | 80.0 mW (aim 76.6) | 44.7 mW (sign-off's power check; release 1.2 85.1 mW) |
| setup at SS / hold at FF, both modes | >= 0 (aim +10 / +5 ps) | +21.8 / +8.9 ps (sign-off, extracted) |
| skew / insertion, SS | 80 / 350 ps | clk_core 47.9 / 293.6, clk_fe 51.8 / 314.8, hclk 31.3 / 194.3, `scan_clk` 51.8 / 336.4 ps (trunk report, six sessions passing) |
| SLVT, utilization | 35%, 57% at the final check | 10.3%, 56.6% |
| idle standard-cell power against sustained load | 15% | 11.85% (1.534 of 12.942 mW, TT, extracted) |
| die area of the outline | 19,000 um2 | 19,106 um2, over the goal (listed in `tb/pending`) |

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | >= 0 ps (aim +10) | +11.2 ps (func; shift +5,914 ps) (sign-off, extracted); release 1.1 +10.8 | clean-5 |
| hold at SS and FF, both modes | >= 0 ps (aim +5 at FF) | +7.0 ps (func and shift, FF) (sign-off, extracted); release 1.1 +6.6 | clean-5 |
| setup and hold through the changed logic | aim +10 / +5 ps | +190.9 ps setup (WALK_STEP bits), +37.4 ps hold at FF (walk-table write enable, both modes) | clean-5, ECO stage report; table-pin probe on run eco-1.2, whose database is the same |
| clock skew per domain, SRAM pins included | 80 ps | clk_core 50.5, clk_fe 28.0, hclk 10.3 ps (SS); 34.2 / 21.8 / 6.8 ps at FF | clean-5, trunk report |
| `scan_clk` skew in shift mode, every sink | 80 ps (aim 70) | 50.5 ps at SS, 40.2 at TT, 34.9 at FF over 6,791 sinks; sign-off's clock skew 46.9 ps | clean-5, trunk report |
| insertion delay, gates included | 350 ps | clk_core 283.2, clk_fe 290.8, hclk 146.6 ps (SS); `scan_clk` 321.9 ps | clean-5, trunk report |
| regional gates below the root | 2 buffer levels | 1 for every gate (54.5 to 59.6 ps from its root at SS) | clean-5, trunk report |
| clock-tree pin slew | 60 ps at TT | 43.3 ps worst over 9,739 tree pins; sign-off's clock pins 36.2 ps | clean-5, trunk report and sign-off |
| idle standard-cell power against sustained load | 15% | 11.36% (TT, extracted, routed netlist, patched testbench) | clean-5, idle ratio |
| SLVT share of cells | 35% | 9.6% (4,400 of 45,773 cells) | clean-5, final checks |
| static IR drop per rail | 3% | 0.91% (estimate: SRAMs at their stated power) | clean-5, sign-off |
| events taken per channel and clk_fe cycle | 1.0 | 1.0 | clean-5, sign-off bench |
| utilization of the 3:2 outline | 54% (final check 57%) | 56.7% finished (56.4% without spares) | clean-5, final checks |
| spare cells | about 1%, a cluster within 20 um | 543 cells in 55 clusters and 24 spare flops; release 1.2 takes 17 gates from 9 clusters, farthest cell 18.2 um from a cluster with free gates | clean-5, spare report |
| metal-only change | 0 cells added, moved, removed, resized | 0 / 0 / 0 / 0; 41 nets rerouted; base layers, clock tree, ports, pins, pin order and outline frozen | clean-5, sign-off frozen and goals |
| die area of the outline | 19,000 um2 | 18,924 um2 (168.5 x 112.3 um) | clean-5, sign-off |
| cells | about 50,000 | 45,773 placed and routed (44,203 synthesized for release 1.1, 44,299 for the ECO's reference netlist) | clean-5 |
| power at TT over the workload window (release 1.3 goal) | 80.0 mW (aim 76.6) | 85.1 mW (55.7 in the histogram banks' own Liberty, 16.6 at the SRAMs' stated power, 12.8 in standard cells) | clean-5, sign-off and power table |

Runs and their commits are in `runs/runs.rst`. Release 1.3's power table,
measure and runs so far are in `runs/2026-12-27-release-1.3.rst`. Release 1.2's change and its
runs are in `runs/2026-12-26-release-1.2.rst`; release 1.1's changes and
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
and their read-back. For release 1.2: specification 1.2 with its tests
(the locked run fails on release 1.1's RTL and passes on the patched one),
mutants and coverage of the patched RTL, the metal-only ECO with 0 cells
added, moved, removed or resized, every unchanged net's wiring kept, and its
own sign-off configuration with every own check. For release 1.3:
specification 1.2 folded into `rtl/` with the testbench of specification 1.2
(fifteen runs and the four-state check passing); the power table of release
1.2 and its generator; the histogram banks' port clock gates with their
monitor runs on the RTL and the synthesized netlist, the floorplan check's
test-enable rule, the trunk report's leaf-gate table and rules, each with
a bad case; the power goal met in run dev14 (44.7 mW); the review rows
PR-1 to PR-9.

Open:

- The die of run dev14 is one row step (0.54 um in height) larger than
  release 1.1's outline, 19,106 um2 against the 19,000 um2 goal, because
  the floorplan sizes the die for 54% of the synthesized area and release
  1.3's netlist is 1.6% larger. Release 1.1's 168.48 x 112.32 um outline
  would hold run dev14's cells at 57.2%, over the final check's 57%, so
  the next run must hold the outline and take back area (the clock
  balance's 170 extra trims, and 717 more synthesized cells). Until then
  the goal stands in `tb/pending`.
- Release 1.3 is not signed off. Run clean-6, the first clean-checkout
  `make signoff` of it (commit 344ac6e), was stopped in detailed routing
  after its clock balance put `scan_clk` at 384.9 ps on global routes. The
  fix (commit a54950d) was built in run dev14 from clean-6's placement,
  where the trunk report, idle ratio, final checks, spare report and scan
  shift simulation passed (the views were not built), and sign-off passed
  26 checks and failed two: the die area goal and the record, whose
  `power_mw` moved from 85.1 to 44.7 mW. A clean-checkout `make signoff`, `--record` of its
  figures into `runs/signoff.csv` (which holds release 1.2's), and
  `--release` remain, and the hand-off views of release 1.3 are not built.
- The bank pins of release 1.3 sit behind a leaf gate and a pin buffer, one
  stage more than release 1.2's buffer, so the clock balance adds 251 trims
  to clk_core (81 in release 1.2) and `scan_clk`'s insertion rises to
  336.4 ps in run dev14.
- The clock tree stage removes a buffer behind a root buffer with an
  unguarded `remove_buffers [get_cells NAME]`, where the clock balance and
  the scan legs first check that exactly one cell matches (an empty match
  strips every buffer). The three places should share one guarded proc;
  left until the stage next runs, since the change could not be run here.
- Of the release 1.3 measures, only the banks' port gates were taken. Leaf
  gates on register banks, data gating of the pipeline, size and threshold
  recovery and clock-tree trims were sized from the power table and left
  out (record of release 1.3), so no gate is formed by synthesis.
- Setup keeps +11.2 ps in release 1.2 (+10.8 ps in release 1.1), above the
  +10 ps aimed at, against +23.6 ps in release 1.0.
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
- The late-trim step of the clock balance computed a domain span that it
  never read. Release 1.2's routing stage keeps it; release 1.3 drops it.
- The router does not check corner spacing at the corners of fixed shapes,
  which release 1.2's held wiring is. The ECO stage therefore checks each
  route in a session of its own and steers the next round away with
  keep-outs. The router's own count includes markers against those
  keep-outs (2 in runs eco-1.2 and clean-5), which go with them, and
  sign-off's routing and DRC checks judge the result.
- Release 1.2's ECO check counts only markers between a routed and a held net.
  Markers on routed nets alone are left to sign-off's routing check,
  because the edge of the checked box gives such markers too.
- The spare report's rule that a used-up cluster no longer counts has no
  bad case of its own: the case files name their rule, and this rule
  fails as the distance rule, whose case moves the clusters instead.
- Release 1.2's ECO stage sessions read the SDC before they mark the clock
  trees as built, so its before-and-after slacks through the change are on ideal
  clocks, and the release's 20 worst setup paths that it protects from a
  second route were chosen on ideal clocks too. Sign-off and the table-pin
  probe time the change on the propagated trees (record of release 1.2).
  The stage is left as it built the release, since the fix changes its
  inputs.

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
database with every cell frozen. These files left the main branch with
release 1.3, which builds specification 1.2 from `rtl/`.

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
| `make leaf-gates` | the gating, workload and traffic runs with a monitor on every leaf clock gate, on the RTL and the synthesized netlist, and the monitor's two bad cases |
| `make power-table` | sign-off's power by group, clock region and register bank, from a sign-off run (`SIGNOFF_RUN`, default `build/signoff/quadrille_hist`), with each bank's load share in an RTL run of the workload |
| `make finish` | clock tree (with the scan chains ordered by clock leaf), clock balance, routing and finish to GDS |
| `make eco` | the timing ECO stage on the finished database, for violations that the stages leave (not needed by runs clean-1 to clean-5) |
| `make views` | the hand-off views: GDS, netlists, SPEF, both SDCs at the clock ports, LEF and a Liberty model per corner (SS, TT, FF) |
| `make views-check` | the views read back as a macro, with their port timing held against the flat netlist |
| `make trunk-report` | the trunk report at SS, TT and FF in both modes, the `scan_clk` domain in shift mode included |
| `make spare-report` | spare cells by kind, region and clock leaf, cluster places and the farthest cell, on the latest stage database |
| `make picture` | the layout picture of the finished database |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks (trunk report, idle ratio, SLVT share and utilization, spare report, scan shift simulation, testbench with the four-state check, views and their read-back) and the power table |

The test command is `make test`. CI (`.ci/run`) runs it with sign-off's
lock, design, bench, mutant and coverage checks, and the flow through
placement beside them with the leaf-gate runs, then the early sign-off on
the placed database. From a clean clone with an empty HOME, the script took
20.9 minutes alone at commit 12ea851, about a minute over the 20 minutes
aimed at. The leaf-gate runs are new in it, and their netlist build alone
takes about 3.5 minutes (15.1 minutes at commit d3453fc, before them).
