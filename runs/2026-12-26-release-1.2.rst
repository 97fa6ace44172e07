Release 1.2: specification 1.2 as a metal-only ECO
===================================================

Release 1.2 implements specification 1.2 on release 1.1's finished database
by a change of the metal and via masks alone. A write to ``WALK_STEP`` or to
the walk table is refused while a channel is in READOUT, decided in the
cycle that grants it, and ``ID[7:0]`` reads 0x02. rtl/ and the flow stay
those of release 1.1, the change is the patches in ``eco/``, and the ECO
stage maps it onto spare cells. This record covers the tests of the new
function, the runs that decided the ECO stage (eco-e3 and eco-e4, on run
clean-3's database), the rebuild of release 1.1 that the release starts
from (run clean-4), the ECO on it (run eco-1.2), and run clean-5, one
``make signoff`` in a clean checkout that built and signed off both
releases.

Tests first
-----------

The testbench patch adds the run ``+test=locked +case=bus
+fe_period_ps=8000``. It stops empty frames and sweeps a ``WALK_STEP`` write,
a ``WALK_TABLE`` write and a ``STATE`` read across the channel's entry into
READOUT and its exit, in 0.25 ns steps over three hclk cycles (one low phase
of hclk is stretched to move the access against clk_core). Every write's
response must agree with its read-back, each kind must change outcome
exactly once, ``WALK_STEP`` must be refused exactly when the ``STATE`` read
decoded in the same cycle sees READOUT, and the table write must change
outcome earlier, since it is decided at the grant one cycle after decode.
Two frames then sit in READOUT for writes in the middle of READOUT, with
one channel left in READOUT, and just after the last one leaves. A sweep of
``rst_core_n`` over a waiting table write covers the stated reset outcome.
The 8 ns clk_fe puts the entry about eight core cycles after the earliest
write; at 2 ns an empty frame is already in READOUT when its STOP completes.
Every run now checks ``ID[7:0]``. The two backpressure runs wrote the table
against a class-3 lookup, with the channel in READOUT, and now expect
ERROR with the entry unchanged. The reference model needed no change.

On release 1.1's RTL every run stops at its first check (``BENCH FAIL ID
reads revision 0x01, expected 0x02``). With ``+keep_going`` the locked run
gives 99 failed checks, among them::

    WALK_STEP write in READOUT: write of 0x004 got OKAY, expected ERROR
    WALK_STEP after the refused write: 0x004 reads 0x000000fc, expected 0x00000003
    WALK_STEP write got OKAY, but the STATE read at its decode finds READOUT   (30 delays)
    outcome at 148.00 ns, the start of the sweep, is already the final one

On the patched RTL every run of ``make eco-test`` passes (release 1.1's
fourteen runs and the locked run, the four-state check and the two bad
cases; the bench runs take about 11 s together). Sign-off's coverage and mutants on the patched RTL
(``--only coverage,mutants``): 100% of lines and branches, 93.3% of all
mutants and 85.0% in control logic by the design's own bench, the one
survivor being the estimator's stage-2 marker reset that release 1.1
already lists, outside the changed logic.

The change on spares
--------------------

The change needs no register. The release holds each channel's READOUT
decode as a net, so the any-READOUT term takes two NAND2 and two NOR2
(readout01, idle34, readout234, no_readout), and it gates three shared
terms: the ``WALK_STEP`` load select ahead of its buffer, the table's write
term (the grant and write AND3 that feeds both banks' write-enable gates)
and the response error. The ID takes five gates on the two read-data bits.
Where the release buffers a term for a large fanout, the net ahead of the
buffer is read, so that no large net is routed again. The 17 gates take the
nearest free spare of their kind (run eco-1.2):

==============  ======  =================  ================  ========
gate            kind    spare              place (um)        distance
==============  ======  =================  ================  ========
readout01       nand2   cluster 25         108.4, 74.4       14.3
idle34          nor2    cluster 14         102.2, 38.5       15.1
readout234      nand2   cluster 20         119.9, 56.3       15.5
no_readout      nor2    cluster 25         108.7, 74.1       14.2
step_gated_n    nand2   cluster 50         118.6, 78.2       8.1
step_gated      inv     cluster 50         118.3, 79.0       3.3
table_gated_n   nand2   cluster 31         116.3, 92.2       11.7
table_gated     inv     cluster 48         133.2, 90.9       9.7
locked_idle     nor2    cluster 31         116.5, 91.9       3.2
refused         nor2    cluster 50         118.6, 79.2       9.8
error_next_n    aoi21   cluster 50         118.6, 78.7       3.2
error_gated     inv     cluster 31         115.5, 91.9       7.2
id_load         nor2    cluster 49         84.5, 108.7       10.3
hrdata0_n       oai21   cluster 49         85.3, 108.7       11.9
hrdata0_gated   inv     cluster 49         83.2, 108.1       10.1
hrdata1_n       aoi21   cluster 41         95.9, 84.9        13.5
hrdata1_gated   inv     cluster 36         100.8, 107.6      13.4
==============  ======  =================  ================  ========

The distance is from the spare to the mean place of the cells that the gate
connects to. By kind: four NAND2, five NOR2, five inverters, two AOI21 and
one OAI21, from nine clusters (14, 20, 25, 31, 36, 41, 48, 49, 50). Cluster
50 gave four gates and clusters 31 and 49 three each.

No spare buffer was needed: the any-READOUT net drives three gates, the
farthest 25.7 um (``|dx| + |dy|``) from its driver. No hold buffer was needed either, and no gate was left without a
load.

Equivalence
-----------

The first RTL patch set the refusal inside the core state machine's
CORE_EXECUTE and CORE_TABLE branches. Run eco-e3's sign-off then failed
equivalence on one register::

    fail registers: 1 of 6748 registers' next states differ from the synthesised netlist: u_ahb_regs.response_error

Both forms agree in every reachable state, but synthesis codes the state
machine one-hot and the check compares next states over all register
values. Where CORE_EXECUTE and CORE_TABLE are both set, the synthesized
case gives CORE_EXECUTE priority and keeps the register's value, while the
metal change ORs the refusal in. The RTL now sets the refusal after the case, as
one term, which is what the metal change builds. A random-vector comparison
of every register's next state (4,096 vectors) then showed no difference,
and sign-off's equivalence passed (below).

Routing with held wiring
------------------------

The router moves any wire it reaches, so every net but the changed ones is
held for the route as special wiring, with its own wire detached, and the
stage stops if any held net's shapes differ from the release's afterwards.
Two traps came up:

- Run on the release's routed database, ``detailed_route`` crashes when it
  writes access points (``odb::dbITerm::setAccessPoint``), and the spares'
  outputs have none, since the release routed no net to them. The edit
  session runs ``pin_access`` once the spares are connected, and the route
  runs with ``-no_pin_access``. A router session keeps the nets as it first
  read them, so the route needs a session of its own after the edit.
- The router does not check corner spacing at the corners of fixed shapes,
  and held wiring is fixed for it. Run eco-e3 routed with 0 router
  violations, and sign-off found 11 corner-spacing markers between new and
  held wires (M2.S.6, M3.S.6)::

      fail rules/Corner_Spacing/M2: 5 in .../routing/violations.txt: _00259_ and eco_table_gated_n at 116.376 92.241 um, ...
      fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (91.03, 103.04) ...

  The stage now checks each round's wiring as ordinary nets in a session
  of its own (``drt::check_drc`` over the routed nets' cells). A marker
  between a routed and a held net becomes a keep-out for the next round,
  and where a keep-out did not help, the held net is routed again as well,
  never a clock tree net or a net of the release's 20 worst setup paths.
  Run eco-e4 on clean-3's database needed three rounds (11, then 4 markers,
  then none), with 14 keep-outs and one held net routed again (net303).

A first attempt that routed the neighbours again at once (run eco-e4a)
spread: the second round's new route of net4201 broke corner spacing
against a clock leaf net, which may not move. Keep-outs first keep the
change local.

Run eco-1.2, the ECO stage on run clean-4's database (``make eco-layout``,
twelve threads, 2,221 s with three sign-off runs and CI beside it):

::

    nets rerouted 41 (40 changed, 1 held nets freed beside new wires: net303), 14 keep-outs
    router violations 0 (2 more against keep-outs, gone with them), held nets 46076 with their wiring unchanged (clock tree nets 1345 among them)
    layer      before    after
    M2            191      312
    M3            135      323
    M4             40      135
    M5             11       53
    M6              2       23
    M7              0        2
    VIA12         186      203
    VIA23         191      429
    VIA34          62      201
    VIA45          17       65
    VIA56           4       40
    VIA67           0        4

The layer table counts the shapes of the 41 rerouted nets, before in the
release and after. Routing layers M2 to M7 and via layers VIA12 to VIA67
changed; M1 and every layer above M7 did not, and no held net changed a
shape on any layer. The stage compares every held net's shapes with
release 1.1's database and stops on a difference, so the 1,345 nets of the
clock trees (from the clock ports and root muxes through every buffer and
gate to the leaves) and the nets of the release's 20 worst setup paths kept
their wiring exactly. The 40 changed nets are the 17 new gates' outputs,
the 14 release nets that the gates read or whose loads moved, and the tie
nets of the nine clusters whose gates left them.

Timing through the changed logic
--------------------------------

Sign-off's setup report of run eco-1.2 (func, SS, extracted, propagated
clocks) keeps release 1.1's worst paths at its head: offset_channel[0] to
``u_ahb_regs.response_data[6]`` at +11.2 ps, then the divider from the peak
finder's job register at +18.1 and +25.1 ps. Neither passes through the
changed logic. The report opens with the paths from
``u_ahb_regs.response_error`` to the ``ahb_hrdata`` bits, among which
``ahb_hrdata[1]`` and ``ahb_hrdata[0]``, the bits that the ID change feeds,
are the nearest at +348.7 and +388.1 ps.

The ECO stage's report (both corners loaded, worst over SS and FF, ps; run
eco-1.2), before on release 1.1's extracted database and after on the ECO's
own extraction. The stage sessions read the SDC before they mark the clock
trees as built, so these slacks are on ideal clocks: they compare the logic
and wires through the change, while the sign-off figures above and the
table-pin probe below are on the propagated trees.

::

    endpoint                                       setup_before  setup_after  hold_before   hold_after
    u_ahb_regs.response_error$_SDFFE_PP0P_/D              375.7        295.1         58.5         87.5
    ahb_hrdata[0]$_SDFFE_PP0P_/D                          486.6        392.4         47.0         68.9
    ahb_hrdata[1]$_SDFFE_PP0P_/D                          476.6        349.4         43.3         72.0
    u_ahb_regs.walk_step[0]$_SDFFE_PP0P_/D                469.2        196.9        107.7        107.7
    u_ahb_regs.walk_step[6]$_SDFFE_PP0P_/D                465.1        190.9        106.0        106.0
    u_walk_stage.table_bank0.macro/we_in                  429.0        211.3         47.3         44.5
    u_walk_stage.table_bank1.macro/we_in                  431.8        206.4         69.1         74.0
    design worst                                           25.6         25.6         13.1         13.6

The eight ``WALK_STEP`` bits lie between 190.9 and 199.4 ps of setup. The
new logic costs up to 275 ps of setup on the load select, which had 470 ps
to spare, and adds delay to every hold path through it. No path through the
changed logic comes near the +10 ps of setup or the +5 ps of hold that the
release aims at, so no repair was needed.

Hold at the four walk-table pins at FF, each mode in a session of its own
with one corner loaded and the extracted parasitics (ps; in shift mode
``scan_en`` is left free, since OpenSTA passes no rising edge through a
clock gate whose enable is held at 1):

=======================  ============  ============  ============  ============
pin                      func, 1.1     func, 1.2     shift, 1.1    shift, 1.2
=======================  ============  ============  ============  ============
bank 0 ``we_in``         40.3          37.4          40.3          37.4
bank 0 ``ce_in``         46.1          44.0          46.1          44.0
bank 1 ``we_in``         63.8          67.4          63.8          67.4
bank 1 ``ce_in``         43.7          43.7          43.7          43.7
=======================  ============  ============  ============  ============

The write term is gated at its source, the AND3 of grant and write, ahead
of the release's write-enable gates at the banks, so the bank gates still
delay the new input. The release has no hold buffer on these pins. Bank 0's
write enable loses 2.9 ps and its enable 2.1 ps. The enable's logic did not
change, so a change of coupling to the new wires nearby is the likely cause
of both, but it was not traced.

Sign-off
--------

Run clean-4 is ``make finish`` in a clean clone of commit 20e800c (build/
an empty link under /var/cache, twelve threads; detailed routing 5,861 s
with other runs beside it). Its stage inputs are those of e215f34, and its
finished netlist and DEF are identical to run clean-3's (``cmp`` on the
netlist, ``diff`` on the DEF without its header), so the ECO starts from
release 1.1 as ``make`` builds it. The release half of ``make signoff``
(commit cb734e5, whose release files are those of the final commit) gave::

    SIGNOFF PASS quadrille_hist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with every own check passing (testbench, trunk report, idle ratio 11.37%,
final checks, spare report, scan shift, views and read-back).

``make eco-signoff``'s parts on run eco-1.2 (commit 9e64750) ran side by
side: the sign-off command, and the own checks in the target's order. The
sign-off run failed only its record check, since runs/signoff.csv had no
row for the new level::

    SIGNOFF FAIL quadrille_hist_eco (not signed off): 28 passed; failed: record; ...
    error run: runs/signoff.csv has no row for quadrille_hist_eco: run once with --record, and commit it

Every other check passed: equivalence with the ECO's reference netlist (6 of
6), rtl against the patched RTL, gate simulation of the patched testbench on
both netlists (24 of 24), frozen (6 of 6: base layers, clock tree, ports,
pins, pin order, outline), goals (cells added, moved, removed and resized
0), routing (5 of 5), DRC (3 of 3), LVS, slack (setup +11.2 ps at SS, hold
+7.0 ps at FF, both modes), clocks, IR drop (0.91%), coverage and mutants.
Sign-off counts 41 nets rerouted, as the stage does. ``--record`` then
wrote the level's row, and ``--release`` passed::

    SIGNOFF PASS quadrille_hist_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS quadrille_hist_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults           (--release)

A plain run started beside ``--release`` after the record was stopped by the
kernel's out-of-memory killer, as was the first ``--record`` of the release
configuration; with four sign-off runs, the ECO's checks and CI at once the
machine's 47 GB ran out. Neither was needed for the verdict, since
``--release`` runs every check and the record; the release configuration's
``--record`` was run again beside the ECO's ``--release`` (``SIGNOFF PASS quadrille_hist: 27 passed``).

Own checks on the ECO database: the patched testbench (every run, the
four-state check and its bad case), the trunk report in six sessions with
figures equal to clean-3's (hclk at FF 96.2/6.8 ps against 96.1/6.7), idle
ratio 11.36% from the patched testbench, final checks (SLVT 9.6%,
utilization 56.7%), spare report (17 used spares listed, farthest cell
18.19 um from a cluster with free gates), scan shift (1,024 of 1,024
samples), views and their read-back.

Clean-checkout build (run clean-5)
----------------------------------

Run clean-5 is one ``make signoff`` in a clean clone of commit c6d1fad,
with build/ an empty link under /var/cache and the Makefile's twelve
threads. It built release 1.1 to GDS, signed it off with every own check,
then ran the ECO stage on that database and signed the ECO off with every
own check, as the target does. Stage times (s):

=====================  ======
stage                  time
=====================  ======
synthesis              167
floorplan, grid        86
placement              341
clock tree             499
routing                4,957
finish                 150
ECO layout (3 rounds)  1,317
=====================  ======

The whole target took 15,733 s (4 h 22 min, 22:33 to 02:55 UTC). The
release's layout was done after about 6,200 s, its sign-off run and own checks
took about an hour, the ECO's synthesis and layout 25 minutes, and its
sign-off run and own checks 70 minutes. Beside the target, at most two
sign-off runs at once, ``--release`` and then ``--record`` ran on each
configuration, each in its own output folder, and CI's script ran once in
another clean clone.

The release database is identical to run clean-4's (``cmp`` on the
finished netlist, the DEF the same without its header), which was
identical to clean-3's, and the ECO's database to run eco-1.2's (netlist
and DEF), with the same three rounds,
the same 14 keep-outs and net303 freed in the second round. The figures
of both levels therefore equal those recorded for runs clean-3 and
eco-1.2, and the record check held them within its 2%.

The target's verdicts, then those beside it::

    SIGNOFF PASS quadrille_hist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS quadrille_hist_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS quadrille_hist: 28 passed; ...                          (--release)
    SIGNOFF PASS quadrille_hist: 27 passed; not applicable: ..., record  (--record)
    SIGNOFF PASS quadrille_hist_eco: 29 passed; ...                      (--release)
    SIGNOFF PASS quadrille_hist_eco: 28 passed; not applicable: ..., record  (--record)

Both ``--record`` runs left runs/signoff.csv as committed. The lock check is
not applicable in a clone that stands alone, and ``signoff lock`` in the
working checkout gave LOCK PASS. Every own check passed on both
databases and ``make signoff`` ended with status 0: the testbench (fourteen
runs on release 1.1's RTL, fifteen with the locked run on the patched RTL,
the four-state check and the bad cases), the trunk reports (six sessions
each, figures as run clean-3's), idle ratio (11.37% and 11.36%), final
checks (SLVT 9.6%, utilization 56.7%), spare reports (17 spares used on the
ECO database, farthest cell 18.19 um from a cluster with free gates), scan
shift (1,024 of 1,024 samples on both netlists), and the views with their
read-back. The ECO stage's report of slacks through the changed logic is
the same as run eco-1.2's, and the layout picture of the ECO database
came out byte for byte as committed. The table-pin hold probe was not run
again, since the database is the same as run eco-1.2's.

Runs
----

=========  =========================================================  =========================================
run        what                                                       result
=========  =========================================================  =========================================
eco-e3     ECO stage, one route, on clean-3's database                router 0 violations; sign-off FAIL: equiv
                                                                      (response_error), 11 corner-spacing
                                                                      markers in routing and DRC
eco-e4a    rounds that routed neighbours again at once                stopped: a corner against a clock leaf net
eco-e4     rounds with keep-outs, on clean-3's database               3 rounds, no marker, 41 nets rerouted
clean-4    ``make finish`` in a clean clone of 20e800c, then the      database identical to clean-3 (netlist and
           release half of ``make signoff`` at cb734e5                DEF); SIGNOFF PASS (28), every own check
eco-1.2    ``make eco-signoff``'s parts on clean-4 at 9e64750         SIGNOFF PASS (28) after --record; every own
                                                                      check; 41 nets rerouted, 0 cells changed
clean-5    ``make signoff`` in a clean clone of c6d1fad: release      both levels SIGNOFF PASS (28 and 29), every
           1.1 to GDS and its sign-off, then the ECO and its          own check; databases equal to clean-3 and
           sign-off                                                   eco-1.2; --record and --release PASS
=========  =========================================================  =========================================
