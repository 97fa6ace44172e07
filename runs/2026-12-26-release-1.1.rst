Release 1.1: scan clock, spare cells and a repeatable build
===========================================================

Release 1.1 keeps the RTL of release 1.0 and changes the base layers. The
three root muxes get planned delays on their ``scan_clk`` legs, the
placement stage adds spare cells, and every stage runs on a pinned thread
count. On global routes both register clocks are balanced leaf by leaf.
This record covers the runs that decided the changes, the first clean
rebuild (run clean-2), and the rebuild that became the release (run
clean-3).

Scan clock in shift mode
------------------------

In shift mode ``scan_clk`` reaches every sink through the three root muxes,
so the three trees form one domain, and the limits of a domain (80 ps of
skew, 350 ps of insertion) hold for it. The trunk report now measures it in
each shift session (review finding RR-1). On release 1.0's finished database
it fails:

::

    domain      sinks   SS_ins/skew   TT_ins/skew   FF_ins/skew
    scan_clk     6767   347.7/187.9   268.5/145.1   226.2/122.1

    scan_clk latency        sinks      SS_min/mean/max
    clk_core                 4293    267.2/282.3/330.5
    clk_fe                   2384    293.3/311.2/347.7
    hclk                       90    159.8/167.2/200.9

The hclk tree is about 130 ps shorter than the others, and clk_core and
clk_fe together already span 80.5 ps. The latest sink (clk_fe, channel 1)
left 2.3 ps of insertion, because the ``scan_clk`` leg carries the port
buffer that the functional legs lack (BUFx4, 26.6 ps at SS).

The fix has four parts, all in the clock tree stage unless stated:

- Each mux input on the ``scan_clk`` leg takes a chain of BUFx2 after the
  port buffer. The chain brings its tree's latest ``scan_clk`` arrival at SS
  to that of the latest tree without a chain, so the trees lie inside the
  widest one's span and the insertion stays that of the latest tree. The
  step is measured on the chain after the first pass. The routing stage
  aligns the legs again on global routes, after the clk_core balance.
- The port buffer is a BUFx6f (16.5 ps against 25.5 ps at SS on its load).
- A sink more than 25 um from its leaf buffer moves to the nearest leaf
  buffer of its own branch when that one is at most half as far. The
  tree builder had left the clk_fe channels' plain flops (FIFO pointers in
  the south, dropped-event counters in the north) on leaves up to 135 um
  across, and those sinks set the clk_fe insertion.
- A planned delay never takes a branch's latest sink past its clock's
  latest sink. Channel 1's spread plain-flop branch had one delay buffer in
  release 1.0 and held the clk_fe insertion with it.

Runs legs-a to legs-d ran the tree stage (and three of them global routing)
from placements outside the make flow, on eight threads:

=======  ==============================  ============  ===========  ===========
run      change                          stage         scan skew    insertion
                                                       SS / FF ps   SS ps
=======  ==============================  ============  ===========  ===========
legs-a   chains, release 1.0 placement   tree          56.7 / 48.2  356.2
legs-a                                   global route  67.1 / 54.0  360.7
legs-b   with spares, chains only grow   tree          68.2 / 52.5  369.4
         on global routes
legs-b                                   global route  95.6 / 61.3  402.6
legs-c   remove_buffers, BUFx6f, far     tree          70.9 / 49.6  344.1
         sinks
legs-c                                   global route  68.0 / 54.2  358.0
legs-d   no delay past the latest sink   tree          74.6 / 51.1  328.1
rel-a    rebuild of legs-d's commit      global route  65.4 / 57.4  361.4
=======  ==============================  ============  ===========  ===========

Figures at the tree stage are on placement parasitics, at global route on
global-route parasitics, both read by the stage itself (late rising
arrivals with the 5% derate). In release 1.0 the latest sinks read 13 to
16 ps later on global routes than once extracted (clk_core 319.2 against
302.8 ps, clk_fe 360.7 in run legs-a against 347.7 ps).

Run legs-a stopped at global route with EST-0104 (inconsistent parasitics
state) in the timing repair after a chain buffer had been taken out by odb.
Run legs-b therefore let the legs only grow on global routes, and there the
clk_core tree, which the balance step makes about 30 ps later, passed the
clk_fe tree by 25 ps with no way back. Through ``remove_buffers``, one named
instance at a time, a buffer comes out without the error (checked on
legs-b's global-route database with a timing repair after it), so run
legs-c and the flow take buffers out again where a leg overshoots. Run
legs-c left 358 ps of insertion at global route, too close to the limit, and
run legs-d took 16 ps more off the tree stage's insertion. legs-c's global
route was stopped during its hold repair once legs-d had been chosen.

Run rel-a, a ``make signoff`` in a clean clone of legs-d's commit (e6d3468),
was stopped in its global-route timing repair. Its legs had aligned every
tree's latest sink to clk_fe's (358.0 ps), and hclk, with eleven chain
buffers, ended at 361.4 ps. A chain's delay is mostly in its cells and
drops less than a tree's once extracted, so hclk would have set the
insertion near the limit.
The legs now place each tree in a window as wide as the widest tree, ending
at the latest sink of the latest tree without a chain: the widest tree ends
with the window and a narrower one sits at its middle. On legs-d's tree
database this moves hclk from 309.8..327.9 to 278.6..297.0 ps inside
253.5..326.8 ps. Run clean-2 is the rebuild of that commit (a204084).

Spare cells
-----------

The placement stage adds 55 clusters after scan stitching, each an
INVx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and XOR2x2 (LVT), the hold
buffer that hold repair uses (BUFx2, RVT) and a TIELOx1 that holds every
input low. Clusters stand on an 18 um checkerboard, clear of macros, halos
and the clock fence, with more added where a cell is still farther. Each
gated region (seven of clk_core, five of clk_fe) has two SDFHx1 on its own
clock, outside the chains. On the placement of run spares-place the
farthest standard cell is 18.0 um (``|dx| + |dy|``) from a cluster, against a
bar of 20 um, and the spares add 543 cells and 56.3 um2 (placed utilization
54.3% with them, 53.9% without).

The spare report (``make spare-report``) fails on a missing spare, a
floating input, lost dont_touch, a spare flop on a chain or off its region's
tree, and a cell beyond the bar, and its five bad cases are each rejected
for their own rule. Two faults were found while building it:
``global_connect`` skips dont_touch cells (ODB-0383), so spares are
connected to the supplies before dont_touch is set, and the tree builder
stops on a dont_touch flop (ODB-0370), so the spare flops are not
dont_touch.

Repeatable build
----------------

The Makefile now pins every stage to twelve threads and puts the count into
each stage's stamp. The stamps had also hashed the settings sections whose
names have two words (CLOCK TREE) as empty, because the section list was
split into words. A stamp now hashes every section whose whole name stands
in the list.

First clean rebuild, run clean-2
--------------------------------

Run clean-2 is ``make signoff`` in a clean clone of commit a204084, with
``build/`` an empty link under /var/cache, on the Makefile's twelve threads.
It built every stage to GDS (detailed routing 5,954 s, 0 violations). Its
sign-off step failed two checks, both on the same cause: the eight hclk
scan-leg buffers are dont_touch, ``global_connect`` skips dont_touch cells,
and their 16 supply pins were on no net (``grid``), so ``ir`` could not
count their current. Every other check passed, ``record`` included (20 of
20 within 2% of release 1.0's figures). Commit 8e2a99c lets the finish stage
connect the supply pins of any dont_touch cell that has one open. The same
checkout, pulled to 8e2a99c, whose only change is that stage, rebuilt the
finish stage alone with ``make signoff``.

The trunk report of run clean-2 (extracted parasitics, 5% derates, ps):

::

    domain      sinks   SS_ins/skew   TT_ins/skew   FF_ins/skew
    clk_core     4307    300.4/66.8    229.7/53.6    191.8/46.6
    clk_fe       2394    291.3/54.8    223.8/42.6    190.4/38.2
    hclk           90    147.2/10.1     113.9/7.6      96.9/6.6
    scan_clk     6791    321.3/66.8    244.6/53.6    203.3/46.6

    scan_clk latency        sinks      SS_min/mean/max      FF_min/mean/max
    clk_core                 4307    254.5/273.8/321.3    156.7/174.5/203.3
    clk_fe                   2394    257.1/298.1/311.8    163.5/188.6/201.7
    hclk                       90    285.1/289.7/295.2    178.5/181.9/185.1

    gate levels: 1 for every gate, 54.3 to 59.8 ps from the root at SS
    clock-tree pin slew: worst 42.6 ps at TT over 9,761 pins, none over 60

The hclk leg carries eight BUFx2 and the other two legs none. The
``scan_clk`` domain's skew is clk_core's own spread, with clk_fe and hclk
inside it.

The spare report of the finished database:

::

    clusters 55, spare cells 543 (55 each of INVx2, BUFx4, BUFx2 (RVT),
    NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2; 24 SDFHx1; 79 TIELOx1)
    spare flops: 2 in each of channel0..4, readout, output (clk_core) and
    fe_channel0..4 (clk_fe), each on a leaf of its own region's tree
    largest_distance_um 18.19 limit 20.0 (|dx| + |dy| between centres)
    failures 0

Run clean-2 passed sign-off after the finish-stage fix and every own check,
but two points stayed open: its functional skews were slightly worse than
release 1.0's while every insertion fell, and no clean checkout of one
commit had built it end to end. The scan-leg buffers also still got their
supply pins only in the finish stage.

Functional skew on global routes
--------------------------------

Run clean-2 left the functional skews slightly worse than release 1.0
(clk_core 66.8 against 63.3 ps at SS, 46.6 against 40.7 at FF; clk_fe 54.8
against 54.3), while every insertion fell. We read the latency of every
leaf on clean-2's finished database at SS and FF:

- The latest clk_core sinks were small leaves (one to four flops) behind two
  or three of the tree stage's trims, which had been counted on placement
  parasitics. The latest one, ``channel2_trim5431``, landed 16.6 ps after
  the latest leaf without a trim (300.4 against 283.8 ps at SS).
- The earliest clk_fe sinks were the six leaves of channel 1's plain flops
  (236.5 to 249.8 ps at SS), whose branch takes no planned delay because its
  own late leaf already held the clock's latest sink. Every other clk_fe leaf
  landed at 262.7 ps or later.
- The clock balance on global routes trimmed clk_core only, to a goal of
  65 ps.

The balance step on global routes now treats clk_core and clk_fe alike. A
trimmed leaf that lands after the latest leaf without a trim first loses as
many trims as bring it back, as long as it stays inside the goal at the
other corner. Then every leaf more than 45 ps (32 ps at FF) before its
clock's latest sink gets trims, as before never past that sink. Run
balance-a ran the routing stage to global route on clean-2's tree database
with the change (commit 1d96b61 with the change that became e215f34):

::

    clk_core before trims  SS 241.6..318.7 skew 77.1  FF 151.1..203.1 skew 52.0
    clk_core late trims removed: 14
    clk_core trim pass 0: 81 buffers
    clk_core after trim pass 0  SS 253.5..298.4 skew 44.9  FF 155.8..187.3 skew 31.5
    clk_fe before trims  SS 252.5..310.7 skew 58.2  FF 162.2..204.2 skew 42.0
    clk_fe trim pass 0: 6 buffers
    clk_fe after trim pass 0  SS 280.8..310.7 skew 29.9  FF 174.0..204.2 skew 30.2
    scan_clk  SS 295.9..340.8 skew 44.9  FF 180.0..217.3 skew 37.3

Clean-2's global route had ended clk_core at 64.9 ps (SS) and 46.8 ps (FF)
and left clk_fe at 58.2 and 42.0 ps. Setup at global route stayed at
+10.7 ps for clk_core at SS, and hold repair inserted 329 buffers against
334.

The supply fix moved to its cause at the same time. One procedure in the
back-end procedures connects every supply pin, dont_touch cells included,
and the scan legs call it before they set dont_touch on a new buffer. The
finish stage and the ECO stage call it too. On run clean-3's tree database
none of the 526 dont_touch cells (the seven scan-leg buffers of that stage
among them) has an open supply pin, and its finish stage found no
dont_touch cell left to connect, the two buffers added on global routes
included.

Clean rebuild, run clean-3
--------------------------

Run clean-3 is ``make signoff`` in a clean clone of commit e215f34, with
``build/`` an empty link under /var/cache, on the Makefile's twelve threads.
It built every stage to GDS in one pass (detailed routing 0 violations) and
gave ``SIGNOFF PASS quadrille_hist: 28 passed``, ``record`` included (20 of
20 within 2% of run clean-2's figures), and every own check passed. Its
global route repeated run balance-a line for line.

The trunk report of run clean-3 (extracted parasitics, 5% derates, ps):

::

    domain      sinks   SS_ins/skew   TT_ins/skew   FF_ins/skew
    clk_core     4307    283.2/50.5    215.6/40.2    178.8/34.2
    clk_fe       2394    290.8/28.0    223.9/21.5    190.3/21.8
    hclk           90    146.6/10.3     113.3/7.7      96.1/6.7
    scan_clk     6791    321.9/50.5    243.6/40.2    201.6/34.9

    scan_clk latency        sinks      SS_min/mean/max      FF_min/mean/max
    clk_core                 4307    271.4/290.9/321.9    166.7/184.9/200.9
    clk_fe                   2394    283.4/298.7/311.3    179.8/188.7/201.6
    hclk                       90    284.1/288.7/294.4    177.6/181.0/184.3

    gate levels: 1 for every gate, 54.5 to 59.6 ps from the root at SS
    clock-tree pin slew: worst 43.3 ps at TT over 9,739 pins, none over 60

The clk_core leg carries one BUFx2 and the hclk leg eight. The ``scan_clk``
domain's skew is again clk_core's own spread. The earliest clk_core sinks
are now channel 3's and channel 0's plain flops (232.7 ps at SS in the
functional mode), which the goal of 45 ps on global routes left untrimmed.

The spare report of the finished database is that of run clean-2 line for
line in its counts (55 clusters, 543 cells, two spare flops in each of the
twelve gated regions), and the farthest standard cell is again 18.19 um
from a cluster. Six spare flops hang on trimmed leaves (four in run
clean-2), the two of channel 1's clk_fe region among them.
The idle ratio reads 11.37% (limit 15%), the final checks 9.6% SLVT (4,400
cells) and 56.7% utilization (56.4% without spares).

Before and after, sign-off figures unless named otherwise:

===================================  ==============  ==============  ==============
figure                               clean-1 (1.0)   clean-2         clean-3 (1.1)
===================================  ==============  ==============  ==============
setup, SS (func)                     +23.6 ps        +11.3 ps        +10.8 ps
hold, FF, func / shift               +8.0 / +4.6 ps  +7.6 / +5.7 ps  +6.6 / +6.6 ps
sign-off ``clock_skew_ns``           174.6 ps        62.5 ps         46.9 ps
scan_clk skew SS / FF (trunk)        187.9 / 122.1   66.8 / 46.6     50.5 / 34.9
scan_clk insertion SS (trunk)        347.7 ps        321.3 ps        321.9 ps
clk_core skew / insertion SS         63.3 / 302.8    66.8 / 300.4    50.5 / 283.2
clk_core skew FF                     40.7            46.6            34.2
clk_fe skew / insertion SS           54.3 / 320.2    54.8 / 291.3    28.0 / 290.8
clk_fe skew FF                       38.3            38.2            21.8
hclk skew / insertion SS             41.2 / 178.2    10.1 / 147.2    10.3 / 146.6
hold buffers                         2,025           1,541           1,536
cells                                45,549          45,795          45,773 (543 spare)
utilization, placed                  53.9%           54.3%           54.3% (53.9% without spares)
utilization, finished (final check)  56.5%           56.7%           56.7%
power, workload (TT)                 84.6 mW         85.2 mW         85.1 mW
===================================  ==============  ==============  ==============

Every functional insertion and skew of the trunk report is better than
release 1.0's at every corner. Against run clean-2, hclk moved by 0.1 to 0.2 ps with the
routes (its tree is not changed by the balance step), and the ``scan_clk``
insertion rose by 0.6 ps, because the clk_core leg now carries one delay.

The worst twenty clk_core setup paths at SS (+10.8 to +33.8 ps) are the AHB
read-data mux into ``response_data`` from the channel offsets, the
divider's partial and divisor registers from the peak finder's job, the
walk stage's ``stepped_held`` from the return queue record, the estimator's
first and second stages (``stage1_pair_sums`` from the weights, the class
compare into ``stage2_class``), and channel 2's accumulator read from bank
0 into bank 1's write data. None is a crossing, an enable path or a
``scan_clk`` path. Setup keeps +10.8 ps, above the aim of +10 ps but
12.8 ps under release 1.0. The twenty paths are the classes of run
clean-2, less ``m_axis_tready`` into the output data, which has left them.

The ``scan_clk`` legs are aligned at SS, and their FF skew was read, not
aimed at.

The ECO stage is not part of the release. Since its supply step changed, it
was run once on clean-3's finished database (run eco-3, ``make eco`` in the
same checkout, 2,234 s). It found one net with pins over its slew bar at SS
and grew the driver (BUFx6f to BUFx8, 269.3 ps), rerouted 2 nets with 0
router violations, found no dont_touch cell to connect, and left setup at
+10.8 ps. Its hold figure at FF (+3.9 ps) is the flow's view with both modes
merged, which sign-off reads per mode as +6.6 ps on the finished database.
