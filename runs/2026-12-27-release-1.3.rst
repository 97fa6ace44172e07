Release 1.3: power recovery on new base layers
===============================================

Release 1.3 is a full-layer spin of specification 1.2 (release 1.2's
function, now in ``rtl/``) that lowers the power on the testbench's workload
window, with the outline and every target of release 1.1 held. The goal is
at most 80.0 mW at TT (sign-off's ``power_mw``), and we aimed at 76.6 mW.
This record covers the power table of release 1.2, the one measure that it
justified, the clock-tree runs that placed the new gates (run dev13), run
clean-6, the first clean-checkout ``make signoff`` of the release, stopped
in routing, run dev14, which carried the fixes that followed to a finished
layout (picture ``layout-dev14.png`` beside this record), run dev15 on the
frozen outline, run exp1 on two area measures, the reset change and its
sweep, run clean-7, stopped in routing, and run clean-8, the
clean-checkout ``make signoff`` on which release 1.3 is signed off.

Power of release 1.2
--------------------

``make power-table`` on run clean-5's sign-off of the ECO database
(``scripts/power_table.py``, TT, workload window 10,381 to 18,784 ns, loads
counted in an RTL run of the workload on release 1.2's sources)::

    group                    cells  internal  switching  stated   power      %
    clock network             1631     3.143      2.100       -   5.243    6.2
    register clock pins       6765     2.969      0.000       -   2.969    3.5
    register data             6765     0.568      0.364       -   0.932    1.1
    combinational            37377     1.437      2.117       -   3.554    4.2
    SRAM fakeram7_64x28          2     0.000      0.000   0.800   0.800    0.9
    SRAM fakeregfile_128x64     10    53.878      0.027  15.000  68.905   80.9
    SRAM fakeregfile_32x46       2     0.000      0.000   0.800   0.800    0.9
    leakage (all groups)         -         -          -       -   1.918    2.3
    total                    45787    61.996      4.608  16.600  85.122  100.0

By region, each channel takes 16.0 to 16.2 mW, of which 13.8 mW is its two
banks; readout 2.2 mW (its walk tables and queue at their stated power),
output, the ungated branches, the five clk_fe channels and hclk together
2.5 mW. The banks' Liberty charges 1.345 pJ on every ``rclk`` and ``wclk``
edge whatever the enables, and each bank's two clocks ran on every edge of
its channel's gated clock, which stays open for the whole armed frame
(clk 99.9% of the window). That is 2.69 mW a clock pin, 53.8 mW over the
ten banks, where the plan had put about 63 mW in standard cells (review row
PR-6).

The register banks are small against this. The largest by power are each
channel's FIFO output register (49 flops, 0.09 mW, loads in 50.0% of
cycles), the forward word (64 flops, 0.08 mW, 43 to 49%), the estimator's
first stage (30 flops, 0.05 mW, 50%) and the boundaries of the
configuration copy (48 flops, 0.06 mW, never loaded in the window). All
register clock pins of the five channel regions take 2.44 mW, and the data
side of every register 0.93 mW.

Measures
--------

==============================================  ====================  ===============================
measure                                         expected saving       taken
==============================================  ====================  ===============================
leaf gates on the banks' port clocks            about 40 mW (three    yes
                                                quarters of 53.8 mW)
leaf gates on channel register banks that       at most about 1 mW    no: 2.44 mW of register clock
load in half the cycles                         (their clock pins,    pins in all, each gate adds its
                                                less the gates)       own clock load, and the idle
                                                                      ratio falls with it (PR-9)
data gating of the estimator and accumulator    well under 1 mW       no: 0.93 mW of register data
pipeline                                        (data side and its    and 3.55 mW of combinational
                                                cone on empty         power in all, against a goal
                                                cycles)               that the port gates meet by
                                                                      35 mW
size and threshold recovery                     under 0.1 mW of       no: standard-cell leakage is
                                                leakage               0.11 mW in all, and setup was
                                                                      at +10 ps after the clock tree
clock tree trims                                a share of 5.2 mW     no: skew and insertion hold the
                                                                      trees where they are (below)
==============================================  ====================  ===============================

The port gates were expected to cut the banks' clock energy by about three
quarters (plan, section Power recovery), since in a workload cycle a port
is enabled in about one cycle out of four. The placement of run dev13
measured it first: the idle ratio's power session, on placement wires with
ideal clocks, gave 15.15 mW for the SRAMs' own Liberty over the load window
(55.68 mW in release 1.2's finished database), 40.5 mW less.

Leaf gates in the clock tree (run dev13)
----------------------------------------

Run dev13 is the development build of the port gates, from commit
ac0e518 on (synthesis 44,920 cells, 72 clock gates of which 20 are the new
ICGx1). Its clock tree was built five times on the same placement, each
judged by the trunk report at SS on placement parasitics (insertion / skew,
ps):

=====  ==========================================  ============  ============  ============  ======
tree   change                                      clk_core      clk_fe        scan_clk      result
=====  ==========================================  ============  ============  ============  ======
a      gates on the net above the nearest leaf     289.6 / 58.7  337.3 / 50.6  364.1 / 58.7  fail
       buffer, beside their pin buffer
b      gates one net higher; far sinks over 25 um  337.4 / 94.7  312.5 / 26.8  359.4 / 94.7  fail
       with a buffer of their own (100 sinks)
c      as b, far sinks over 60 um only (10)        337.4 / 94.7  312.3 / 26.7  359.4 / 94.7  fail
d      as a, with the far sinks of c               289.6 / 58.7  312.6 / 26.9  336.4 / 62.7  pass
e      gate and pin buffer one level up, beside    289.2 / 58.1  312.6 / 26.9  336.4 / 62.4  fail
       the buffer of that level                                                              (slew)
=====  ==========================================  ============  ============  ============  ======

In tree a, clk_fe's latest sink was channel 0's captured armed bit: the
placer had pulled it 80 um from its strip toward the south centre, the tree
builder left it on a leaf in the north-west, and a slew split put it 70 um
from its buffer (337.3 ps). Through the scan legs, which align the other
trees to clk_fe's latest sink, it set ``scan_clk`` at 364.1 ps. A buffer of
its own on the net above its leaf buffer (trees c to e) brought clk_fe to
312.6 ps. In tree a the latest clk_core sink was channel 2's bank 1 write
pin, behind a slew split, the leaf gate and its pin buffer (289.6 ps). Hung
one net higher (b and c) the gates sat at their pins far from that net's
other loads, and channels 0 to 2 came last at 334 to 337 ps. Tree e put the
gate and its buffer beside the upper buffer, and the pin buffers' long wires
gave 70 to 82 ps of slew at ten bank pins against the 60 ps bar. Tree d is
the committed one (344ac6e). The first clock-tree run of dev13 stopped on a
Tcl error after its script was edited while it ran, and was run again.

Setup at the clock tree stage was +10.1 ps at SS (release 1.2: +28.0 ps),
on an estimator path from a FIFO output flop whose output drives 14 loads;
the routing stage repairs it as before.

Run clean-6: the balance on global routes
-----------------------------------------

Run clean-6 is ``make signoff`` in a clean clone of commit 344ac6e (tree d),
build/ an empty link under /var/cache, twelve threads. Synthesis (165 s),
floorplan and grid (90 s), placement (331 s) and the clock tree (424 s) gave
the same database as dev13's tree d. The routing stage's clock balance on
global routes then went wrong (``6_clock_balance.rpt``)::

    clk_core before trims  SS 233.7..310.8 skew 77.0  FF 149.3..201.6 skew 52.3
    clk_core late trims removed: 0
    clk_core trim pass 0: 261 buffers
    clk_core after trim pass 0  SS 265.8..325.0 skew 59.1  FF 169.6..209.8 skew 40.1
    clk_core trim pass 1: 231 buffers
    clk_core after trim pass 1  SS 280.0..355.9 skew 75.9  FF 178.0..228.6 skew 50.6
    scan_clk  SS 308.9..384.9 skew 75.9  FF 194.0..244.6 skew 50.6

In release 1.2 the first pass had needed 81 trims and the second none. Here
the latest sink had no trim to lose, the first pass overshot it by 14 ps
(a trim can delay more than its 22 ps step), and the second pass took the
overshoot as its new target. With ``scan_clk`` at 384.9 ps on global routes
the layout could not meet the 350 ps limit, so the run was stopped in
detailed routing. Two fixes followed (commit a54950d):

* The early-leaf passes aim at the latest sink without a trim, fixed before
  the first pass.
* The tree builder's repair of the nets outside the trees had put a BUFx16f
  0.5 um behind the clk_fe root buffer, in front of all five clk_fe gates
  (20 ps on every clk_fe sink, the gates two buffers below the root). Such a
  buffer is removed after the trees are built.

Run dev14 rebuilt the clock tree and routing from clean-6's placement with
both fixes. At the clock tree (SS, placement parasitics) clk_core read
289.4 / 57.2 ps, clk_fe 298.2 / 23.7 ps and ``scan_clk`` 331.0 / 57.2 ps,
every session passing. On global routes::

    clk_core before trims  SS 236.2..311.6 skew 75.4  FF 147.7..197.9 skew 50.2
    clk_core trim pass 0: 240 buffers
    clk_core after trim pass 0  SS 266.6..311.6 skew 45.0  FF 164.1..197.9 skew 33.8
    clk_core trim pass 1: 11 buffers
    clk_fe after trim pass 0  SS 283.3..328.7 skew 45.3  FF 183.5..215.2 skew 31.7
    scan_clk  SS 308.3..356.5 skew 48.2  FF 191.4..228.9 skew 37.6

Run dev14 carried on to the finished layout (routing 5,473 s beside other
runs, 0 router violations, 46,674 cells, 335,290 um of signal wire). Finish
stage report, extracted parasitics::

    clock      corner check      wns_ps       tns_ps   failing
    clk_core   SS   setup        24.1          0.0         0
    clk_core   FF   hold          8.7          0.0         0
    scan_clk   FF   hold          6.7          0.0         0

Trunk report, all six sessions passing (insertion / skew, ps)::

    domain      sinks   SS_ins/skew   TT_ins/skew   FF_ins/skew
    clk_core     4307    293.6/47.9    224.7/36.8    187.8/34.1
    clk_fe       2394    314.8/51.8    238.6/33.8    199.0/25.2
    hclk           90    194.3/31.3    150.7/23.3    128.0/19.4
    scan_clk     6791    336.4/51.8    253.9/37.0    210.9/34.5

    leaf gates, func        gates SS_clk_min/max/ena_slack TT_clk_min/max/ena_slack FF_clk_min/max/ena_slack
    clk_core channel0           4        204.0/204.8/172.8        157.4/157.8/429.6        132.8/133.1/570.8
    clk_core channel1           4        220.4/220.6/211.1        168.8/169.0/441.4        141.5/141.7/572.6
    clk_core channel2           4        236.5/239.1/397.7        182.3/184.2/571.0        153.5/155.2/672.7
    clk_core channel3           4        221.2/221.3/269.8        166.4/166.5/484.6        136.5/136.5/608.0
    clk_core channel4           4        220.4/223.5/312.7        168.8/171.6/510.6        141.3/143.9/624.9

Every regional gate stands one buffer below its root (54 to 59 ps at SS),
and the worst clock-tree pin slew is 43.1 ps at TT. ``scan_clk``'s
insertion is 14.5 ps above release 1.2's (321.9 ps) and 13.6 ps inside the
limit. The worst enable path of a leaf gate has 172.8 ps at SS (channel 0).
The balance put 251 trims into clk_core against release 1.2's 81, because
the bank pins behind their leaf gates and pin buffers are now among the
latest sinks of their regions.

Final checks: SLVT 10.3% (4,826 of 46,674 cells), utilization 56.6% (56.3%
without the spares) against the final check's 57%. Spare report: 534 spare
cells in 54 clusters and 24 spare flops.

Idle ratio on the routed netlist with its SPEF, at TT, from the locked
testbench's workload run::

    window      from_ns      to_ns  internal_mw switching_mw   leakage_mw     cells_mw    macros_mw
    idle       1981.411  10381.411       1.0105       0.3756       0.1474       1.5335       1.8046
    load      10381.411  18783.637       8.3643       4.4557       0.1222      12.9422      15.1459
    idle_power_mw 1.5335
    load_power_mw 12.9422
    idle_ratio_pct 11.85 limit 15

Release 1.2 read 1.4554 of 12.8050 mW (11.37%). The port gates leave the
standard cells' load power nearly where it was (12.94 against 12.81 mW,
the 20 gates and their buffers against the 10 buffers they replace, and
the added trims), so the ratio holds.

Own checks on run dev14's finished database: the trunk report (above), the
idle ratio (above), the final checks, the spare report and the scan shift
simulation (1,024 of 1,024 samples over the eight chains) passed. The views
and their read-back were not built. The leaf-gate runs passed on the RTL and
on the synthesized netlist in CI (commit 344ac6e, 21.8 minutes from a clean
clone with an empty HOME, beside run clean-6), with both bad cases
rejected.

Sign-off of run dev14 (``signoff run`` on its build folder, from a checkout
of commit 344ac6e with the two fixes of a54950d)::

    SIGNOFF FAIL quadrille_hist (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  goals        2 of 4 items passed, 0 s
            fail die_area_um2: 19106 (at most 19000)
            fail pending/power_mw: nothing fails under the pending row quadrille_hist:goals:power_mw: remove the row
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 44.721, recorded as 85.121 (within 1.7)

Every other check passed: bench 18 of 18 (the leaf-gate monitor in the
extra bench), gate simulation 24 of 24, mutants (93.3% of all and 85.0% in
control logic by the design's own bench, the estimator's stage-2 marker
reset surviving as in release 1.2), coverage, equivalence, crossings,
slack (setup +21.8 ps at SS, hold +8.9 ps at FF, both modes), clocks,
electrical, routing, DRC, LVS, IR drop and power. The power goal is met at
44.721 mW, 40.4 mW (47.5%) below release 1.2, so its pending row went.

* The die grew by one row step (0.54 um in height) over release 1.1's
  168.48 x 112.32 um outline. The floorplan sizes the die for 54% of the
  synthesized area, and release 1.3's netlist (44,920 cells, specification
  1.2 and the port gates) is 1.6% larger than release 1.1's. Holding
  release 1.1's outline alone is not enough: run dev14's cells and macros
  (56.6% of its 17,320 um2 core) would fill 57.2% of release 1.1's 17,146
  um2 core, over the final check's 57%. The finished standard-cell area
  grew by 85 um2 over release 1.2 (6,495 against 6,410 um2), of which the
  170 more trims of the clock balance take about 35 um2, and synthesis
  gave 717 more cells. The next run must hold the outline and take that
  area back, and the goal stands in ``tb/pending``.
* The record check compares with ``runs/signoff.csv``, which holds release
  1.2's figures. The move of ``power_mw`` is the release's purpose, and a
  clean-checkout run is to be recorded with ``--record``; until then the
  check stands in ``tb/pending``.

Power after
-----------

``make power-table`` on the sign-offs of runs dev14 and clean-8 (each equal
to its sign-off ``power_mw``), against release 1.2 (run clean-5), mW at TT
over the workload window:

=======================  ===========  =========  ===========  ==========
group                    release 1.2  run dev14  run clean-8  difference
=======================  ===========  =========  ===========  ==========
clock network            5.243        5.309      4.968        -0.275
register clock pins      2.969        2.969      2.972        +0.003
register data            0.932        0.920      0.938        +0.006
combinational            3.554        3.626      3.555        +0.001
histogram banks          68.905       28.369     28.368       -40.537
(of it, their clocks)    53.878       13.341     13.341       -40.537
other SRAMs              1.600        1.600      1.600        0.000
leakage                  1.918        1.927      1.922        +0.004
total                    85.122       44.721     44.323       -40.799
=======================  ===========  =========  ===========  ==========

The difference is run clean-8's against release 1.2. By region each
channel falls from 16.0 to 16.2 mW to 7.9 to 8.1 mW, its
banks from 13.8 to 5.6 to 5.7 mW; the other regions stay within 0.05 mW.
The port gates were expected to save about 40 mW (three quarters of
53.8 mW) and saved 40.5 mW of the banks' clock energy, which leaves a port
clocked in 24.8% of the window's cycles on average. In run dev14 the gates,
their pin buffers and the extra trims added 0.07 mW to the clock network.
Run clean-8's balance needed 101 trims where run dev14's needed 251 in
clk_core alone, and its clock network takes 0.28 mW less than release
1.2's.

Run dev15: the frozen outline
-----------------------------

Run dev15 built the working tree of commit 1bfaa73 with the outline held at
release 1.1's 168.48 x 112.32 um (the change of commit ea01e2b), from an
empty build folder on twelve threads: synthesis 70 s, floorplan 14 s, grid
32 s, placement 151 s, clock tree 180 s, routing 2,004 s and finish 89 s.
Its RTL is that of 1bfaa73, before the reset change below. The floorplan
put the cells and macros at 54.4% of the 162.0 x 105.84 um core, placement
at 54.7% and the finished layout at 57.3% (cells, taps and macros), over
the final check's 57%. The finished database by group of cells (a probe on
``6_route.odb``):

=====================  ======  =========
group                  cells   area, um2
=====================  ======  =========
logic                  35,751  3,536.3
flops                  6,741   2,457.3
clock tree             1,170   229.9
of it, dummy loads     275     36.3
taps and end caps      4,272   124.6
hold buffers (BUFx2)   1,616   117.8
repair buffers         620     63.2
spare cells            543     56.3
balance trims          317     32.4
clock gates            72      19.7
macros                 14      3,188.8
=====================  ======  =========

Sign-off of its finished database (``signoff run`` from the working tree of
244c65f, whose crossing configuration names the new reset flops): the die
area goal passed at 18,924 um2, setup +9.5 ps at SS, power 45.125 mW, DRC,
LVS, IR drop, clocks and electrical passed; hold failed in shift at FF by
2.4 ps, on ``scan_in[5]`` to the first flop of chain 5, against the flow's
15 ps margin on global routes. Crossings and the RTL comparison failed, as
expected of a netlist that predates the reset change.

Run exp1 (stopped): no dummy loads, hold cells
-----------------------------------------------

Run exp1 rebuilt the clock tree and routing on run dev15's placement with
two area measures: ``clock_tree_synthesis -dont_use_dummy_load`` and the
kit's HBxp67 hold cells freed for hold repair alone. At the clock tree
stage the hold repair took 586 HB4xp67 cells (59.8 um2) where run dev15
took 980 BUFx2 (71.4 um2), and the tree lost its 275 dummy loads: 0.25
points of utilization together. On global routes the tree without dummy
loads came out 30 ps later at its latest sink (SS 237.6 to 346.5 ps, skew
108.9 ps, with one leaf net left at 227 ps of slew), and the balance then
put 790 trims into clk_core and left it at 297.9 to 398.9 ps::

    clk_core before trims  SS 237.6..346.5 skew 108.9  FF 152.1..227.4 skew 75.4
    clk_core trim pass 0: 790 buffers
    clk_core after trim pass 0  SS 297.9..398.9 skew 101.0  FF 193.1..266.8 skew 73.7

The run was stopped in global routing and both measures were dropped: the
hold cells saved 0.07 points, and the tree needs its dummy loads for the
balance to hold. The area came back from the floorplan instead (commit
35c1b4a): the core now stands eight rows inside the die in place of twelve,
164.16 x 108.00 um, 3.4% more core in the same outline. The flow also takes
the scan inputs 30 ps early in its merged timing, for the shift hold miss.

The reset change
----------------

A reset synchronizer sets its output through the asynchronous set of its
flops, so the output rises anywhere in the cycle. Where it was data for
several flops, they could take the reset at different edges. Commit
ae03265 puts one plain flop behind each clk_core synchronizer and behind
``rst_core_n``'s hclk synchronizer, and the rest of the block reads only
that flop; commit 7f92ab0 holds the core's response through a reset. The
reset split sweep (``make reset-split``) puts every reader of each
synchronizer output behind a select between the net and a 30 ps late copy
in a generic gate-level netlist, and sweeps the resets across a clock edge
in 4 ps steps:

=====================  ===============================  ===================================
RTL                    rst_fe_n, channel 0 ARMED        rst_core_n, RANGE_START read waiting
=====================  ===============================  ===================================
1bfaa73 (before)       8 of 21 steps fail in splits 0   16 of 42 fail in splits 2 and 3
                       and 3: CLEARING or IDLE, no      (a malformed ERROR, no response)
                       ABORTED
ae03265 (flops only)   every step passes                10 or 18 of 42 fail in every split:
                                                        OKAY with 0
7f92ab0 (response      every step passes, 12 splits     every step passes, 12 splits
held)
=====================  ===============================  ===================================

At ae03265 the bus side acted on the fall one hclk edge later than before,
and a read whose acknowledge arrived at the first edge after the fall found
the response already cleared by the core's reset. That is a window in time
and not a split, so it failed in every split, at the fall times that the
late copy shifts into it. The locked testbench
passed its fifteen runs and the four-state check at ae03265 and at 7f92ab0.
After run clean-8 the sweep gained two cases on the same RTL: ``rst_fe_n``
across a clk_core edge while channel 0 is DRAINING (the fall 16 edges after
the STOP's address phase, inside DRAINING by a placement measured on the
netlist), and ``rst_ahb_n`` across a clk_core edge with the handshake idle
and channel 0 ARMED (the ERROR window after the release, STATUS and
WALK_STEP kept, the configuration cleared, and the frame's one record made
with the configuration captured at ARM). Every step of the twelve splits
passes (105 steps each). On 1bfaa73 they pass too: there one reader of the
raw ``fe_reset_core`` decides the exit from DRAINING, where three decide the
exit from ARMED, and the raw ``ahb_reset_core`` has two readers. Scratch mutants (DRAINING ignoring the reset, WALK_STEP or the
configuration registers wrong at ``rst_ahb_n``, no ERROR window) failed
every step of the new cases; none is kept as a bad case.

With the core's decisions one flop later, the locked reset handshake sweep
at the rated clocks no longer caught the mutant that releases
``u_fe_reset_fe`` one clk_fe edge early; the extra bench's run at a 2.2 ns
clk_fe catches it (commit 244c65f).

Run clean-7 (stopped): EST-0104 in the clock slew repair
---------------------------------------------------------

Run clean-7 is ``make signoff`` in a clean clone of commit e40ca6c (the
reset change, the new core, the scan-input budget and the guarded buffer
removal), build/ an empty link under /var/cache, twelve threads. Synthesis
(64 s), floorplan, grid, placement (155 s, 52.7% utilized) and the clock
tree (175 s) went through. The routing stage stopped in the clock balance's
first slew pass on global routes::

    [ERROR EST-0104] inconsistent parasitics state
    Error: route.tcl, 105 EST-0104

Run again from clean-7's clock tree database with the Tcl stack printed,
the error came from ``insert_buffer`` in ``repair_clock_slew`` halving a
net after the same pass had moved two tree drivers with ``setLocation``.
Such moves, and the size swaps of the same repair, edit the database
directly and leave the parasitics of their nets stale until the next
estimate; the insertion's incremental session refuses to start on them.
Commit 8bec7f2 makes the pass's moves and swaps after its insertions. On
the same database the pass then went through in the failing order (two
moves, then a halving), and the balance came out at::

    clk_core before trims  SS 237.9..301.8 skew 63.9  FF 145.5..194.6 skew 49.1
    clk_core trim pass 0: 91 buffers
    clk_core after trim pass 0  SS 254.9..298.9 skew 44.1  FF 162.6..194.6 skew 31.9
    clk_fe trim pass 0: 10 buffers

That rerun was stopped in timing repair, and ``make signoff`` started again
in a clean clone of 8bec7f2 (run clean-8).

Run clean-8: release 1.3
------------------------

Run clean-8 is ``make signoff`` in a clean clone of commit 8bec7f2, build/
an empty link under /var/cache, twelve threads. Synthesis took 60 s (44,586
cells), floorplan 12 s (52.4%), grid 28 s, placement 154 s (52.7%), the
clock tree 179 s, routing 1,796 s (0 router violations, 46,069 cells,
333,122 um of signal wire) and finish 84 s. The global route ended without
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              399173        154690           38.75%             0 /  0 /  0
    M3              540757        202541           37.46%             0 /  0 /  0
    M4              417727         98272           23.53%             0 /  0 /  0
    M5              430523         63528           14.76%             0 /  0 /  0
    M6              308258         57386           18.62%             0 /  0 /  0
    M7              310654          4113            1.32%             0 /  0 /  0

The balance put 91 trims into clk_core and 10 into clk_fe (317 in run
dev15). At the end of the routing stage's global-route part the flow's own
table read -45.0 ps of setup on 11 clk_core endpoints; the finished and
extracted layout reads +15.2 ps, and sign-off the same. The worst setup path
at SS is the AHB read-data mux from a channel's walk offsets into
``response_data``, as in every release::

    Startpoint: offset_channel[0]$_DFFE_PP_
    Endpoint: u_ahb_regs.response_data[4]$_DFFE_PP_
      246.8 ps launch clock, 1166.1 ps data arrival, +15.2 ps slack (SS, 5% OCV)

Trunk report of the finished database, extracted parasitics, six sessions
passing (insertion / skew, ps)::

    domain      sinks   SS_ins/skew   TT_ins/skew   FF_ins/skew
    clk_core     4309    282.7/43.6    216.4/33.6    182.1/29.7
    clk_fe       2394    308.4/43.8    233.0/29.3    196.6/24.9
    hclk           91    171.6/34.1    132.8/26.6    112.3/22.5
    scan_clk     6794    330.4/50.1    248.5/36.1    208.6/33.1

Every regional gate stands one buffer below its root (53.0 to 58.8 ps at SS),
the worst clock-tree pin slew is 38.2 ps at TT over 9,796 pins, and the
worst enable path of a leaf gate has 243.4 ps at SS (channel 1).

Sign-off on the build folder gave ``SIGNOFF OPEN quadrille_hist: 27
passed; open: record``, the record failing on ``power_mw`` (44.323 against
85.121) and ``core_area_um2`` (17,729 against 17,146). Every own check of
``make signoff`` passed: the power table (44.323 mW, equal to sign-off's),
the testbench's fifteen runs with the four-state check and both bad cases,
the reset split sweep (12 splits of 63 steps) and its bad case, the trunk
report, the idle ratio (11.70%, 1.468 of 12.546 mW at TT), the final checks
(SLVT 10.1%, 4,639 of 46,069 cells; utilization 55.0%, 54.7% without the
spares), the spare report (561 spare cells in 57 clusters and 24 spare
flops, farthest cell 19.06 um from a cluster), the scan shift simulation
(1,024 of 1,024 samples over the eight chains) and the views with their
read-back. ``signoff run --record`` from commit 8bec7f2 then wrote the
figures into ``runs/signoff.csv`` (commit 22cea16), and ``signoff run
--release`` from 22cea16 on the same folder gave ``SIGNOFF PASS
quadrille_hist: 29 passed``, with the lock compared. ``make signoff`` ended
with status 0 after 4,216 s.

===========================  ============  ============  ============
figure                       release 1.2   run dev14     run clean-8
===========================  ============  ============  ============
setup, SS (func)             +11.2 ps      +21.8 ps      +15.2 ps
hold, FF, func / shift       +7.0 / +7.0   +8.9          +8.4 / +6.1
clk_core skew / insertion    50.5 / 283.2  47.9 / 293.6  43.6 / 282.7
clk_fe skew / insertion      28.0 / 290.8  51.8 / 314.8  43.8 / 308.4
``scan_clk`` skew / ins.     50.5 / 321.9  51.8 / 336.4  50.1 / 330.4
clk_core balance trims       81            251           91
idle ratio                   11.36%        11.85%        11.70%
utilization, finished        56.7%         56.6%         55.0%
die area                     18,924 um2    19,106 um2    18,924 um2
cells                        45,773        46,674        46,069
power, workload (TT)         85.122 mW     44.721 mW     44.323 mW
===========================  ============  ============  ============

Not run
-------

* Leaf gates on register banks (Yosys ``clockgate``) were not built, so the
  synthesis log has no gated bank to check.
* The scan shift simulation has no chain behind a leaf gate to run through:
  the port gates clock only SRAM pins, and the chains through the clk_fe
  FIFO entry gates' banks are the ones it ran.
* Run exp1 was stopped in global routing, so its hold cells were never
  detail-routed or signed off.
* The reset split sweep runs on a zero-delay generic netlist with one 30 ps
  late copy; the ASAP7-mapped netlist is not used. Writes meeting
  ``rst_core_n``, ``rst_ahb_n`` near an hclk edge or during a transfer, the
  clk_fe side and reset releases are not swept, and a repeated last access
  at ``rst_ahb_n`` is not looked for.
