Closure of the four sign-off misses
===================================

Run full-pass-b left four misses: clock-pin slew (13 pins over 60 ps at TT),
signal slew (22 pins over 320 ps at SS), no buffer on ``scan_clk``, and 57.3%
utilization against the final check's 57%. Each is fixed here in the stage
that made it. The experiments start from the placed database of run
full-pass-b (commit 2dc76ec's placement, which the current placement script
reproduces: the clean rebuild found the same 4,317 leaf steps) and stop at
global route, on eight threads.

Clock-pin slew
--------------

Sign-off on run full-pass-b::

    slew/func/TT  fail  102.99 ps (at most 60), channel[0].u_channel.u_event_fifo.write_pointer_gray[2]$_SDFFE_PP0P_/CLK; 13 of 6741 pins over

The seven worst pins hang on one leaf net of channel 0's front-end branch,
whose BUFx12f stood at (25, 68) um while its sinks sat at (54 to 63, 9 to
28) um, 97 um of half-perimeter. The tree builder placed the leaf at a tap
of its own topology. The same read on the placed tree (5_cts, placement
parasitics) already showed 89 ps there, so the cause is visible at the
tree stage. With the bar applied to every tree pin, the trunk report found
42 buffer inputs and one gate over 60 ps at TT as well. The gate outputs in
the south-centre fence drive the first buffer of their region alone: 120 um
of wire for the output region (151 ps at SS), about 100 um for the
north-west front-end channels (127 and 135 ps).

Fix: the tree is characterized to 50 ps at SS and every tree net over that
is mended after the tree is built and again on global routes
(``repair_clock_slew``): repeaters from a gate or root mux every 40 um along
a long wire, a far buffer moved to its sinks, a heavy BUFx12f net halved.
The plan's clock-path slew section gives the bar and why.

One trap cost three tree runs: in the tree stage's session a pin's slew
property reads the stored value, which a tree edit leaves stale, so the
first repairs looped over the same nets with unchanged figures and stacked
repeaters (runs cts-slew-a, three tree runs, the last two stopped). A fresh
session on the same database read the repaired nets correctly (151.6 ps
before a buffer at the output gate, 77.2 ps after). The repair now makes
one pass in the tree stage and reads slews only after
``sta::delays_invalid`` and ``sta::find_delays``, and the planned delays
measure after the repair (run cts-slew-c still planned them on the old
latencies, run cts-slew-d does not).

Signal slew
-----------

The two worst pins (``_71210_/A``, ``_70703_/A``, 384 ps extracted) read
403 ps on the global routes of run full-pass-b's own routed-stage database.
The routing stage had repaired 84 slew violations, but timing repair after
it removed and resized buffers and nothing repaired slew again. The stage now
runs ``repair_design`` once more after timing repair, then a hold-only
repair. Run cts-slew-c: 46 violations before that last repair, 0 after.

Port buffer
-----------

``scan_clk`` now gets a BUFx4 at its pin in the clock tree stage, ahead of
the trees, because ``buffer_ports`` leaves clock ports alone.

Utilization
-----------

Of run full-pass-b's 4,272 hold buffers, 2,531 chains ended on a scan-in
pin. Chains were stitched in bands across the clock leaves, so 4,317 shift
steps went from one leaf to another, each a hold path across up to 76 ps of
leaf skew. After the tree, each chain now keeps its flops but takes them
leaf by leaf. Shift hold in the flow is timed with both modes merged and
``scan_en`` free, and scan_clk reaches the flops through the same trees with
the same 8 ps hold uncertainty, so the merged timing asks for the same
delays as the shift mode alone. No over-fix was found there, and the modes
stay merged.

Figures
-------

====================================  ============  ===========  ===========  ===========
figure                                full-pass-b   cts-reorder  cts-slew-c   cts-slew-d
====================================  ============  ===========  ===========  ===========
leaf steps in the chains              4,317         856          851          851
hold endpoints, tree stage            2,988         702          --           --
hold buffers, tree stage              3,939         1,517        1,377        1,508
hold buffers, global route            4,272         --           1,959        1,981
cell area at global route, um2        6,632         --           6,482        6,486
utilization at global route           57.3%         --           56.4%        56.4%
setup SS at global route, ps          -0.8          --           +8.9         +8.6
hold FF at global route, ps           +8.5          --           +15.0        +14.8
signal slew violations, SS            22 (final)    --           0            0
tree nets over 50 ps at SS            --            --           3            0
tree pins over 60 ps at TT            56 (final)    --           3 (79.2)     0 (47.0)
clk_core skew SS after balance, ps    76.6 (final)  --           64.0         56.2
====================================  ============  ===========  ===========  ===========

Run cts-reorder is the first tree of commit f14dfe4's line of work, with the
reorder and the first slew repair. Runs cts-slew-c and cts-slew-d are the
tree and global route of the repair in one pass, before and after the fresh
reads of the planned delays. Run cts-slew-d ran on four threads and is what
commit f14dfe4 builds. Figures at global route are on global-route
parasitics, and the TT pin figures come from the trunk report's TT session
on the global routes. The worst twenty
clk_core setup paths of run cts-slew-c (+8.9 to +16.0 ps) are the
estimator's class compare (stage 1 sums to ``stage2_class``, and the range
checks into ``stage1_in_range`` and ``stage1_out_of_range``), the
accumulator's increment into the histogram SRAM's write data
(``wdata_in``), and one AHB response register. None is a crossing or an
enable path.

Not checked at global route: the trunk report at SS and FF and in the shift
mode. Figures after detailed routing come from the clean rebuild below.

ECO stage on run full-pass-b
----------------------------

The ECO stage was rewritten for register clock pins only, buffers sized to
their load at sign-off's own bar (60 ps at TT, with TT loaded as a third
corner), and long-wire slew pins mended by a stronger driver or a buffer at
the wire's midpoint before ``repair_design``. Run ``eco-b`` (commit
d4409f7, three threads, 7,263 s, about 100 minutes of it detailed routing)
took the finished database of run full-pass-b:

===============================  ==============  ==============
figure (sign-off on the result)  full-pass-b     eco-b
===============================  ==============  ==============
setup SS, func                   +2.7 ps         +5.8 ps
hold FF, func and shift          +0.09 ps        +0.11 ps
signal slew pins over 320 ps     22              0 (289.9 ps)
clock pins over 60 ps at TT      13 (103.0 ps)   0 (57.35 ps)
scan_clk port buffer             missing         present
cells                            47,663          47,677
===============================  ==============  ==============

It placed four clock-pin buffers (three BUFx2, one BUFx3), resized four
drivers, put five midpoint buffers in and three hold buffers, and routed
with 0 violations. The stage itself then stopped on its own guard, so its
outputs carry the name ``7_eco_failed``: in the flow's merged-mode view,
hold at FF fell from -0.01 to -0.8 ps on the output path to ``ahb_hresp``
timed on scan_clk. Sign-off's shift mode reads +11.1 ps on that port. The
guard is left as written, because the stage should not pass on a worse
figure in the view it repairs in. Not run on the ECO database: the trunk
report, the scan shift simulation, the idle ratio and the views. The
sign-off command's skew figure (registers only) rose from 155.5 to
163.7 ps, because the clock-pin buffers delay their pins by 8 to 10 ps.

The clean rebuild below carries the fixes in the stages that made the
misses, so the ECO stage is not needed on it.

Clean rebuild (run clean-1)
---------------------------

``make signoff`` ran in a fresh clone of commit f14dfe4 with ``build/`` an
empty link under /var/cache and eight threads (``FLOW_THREADS=8``). Stage
times: synthesis to placement 10 minutes, clock tree 365 s, routing
6,312 s (global route overflow 0, detailed routing 17,603 / 2,054 / 1,383 /
47 / 0 violations), finish 74 s.

The sign-off step of that run failed three checks, and nothing in the
design: ``clocks`` and ``electrical`` on rows of ``signoff/pending`` under
which nothing failed any more (``remove the row``), and ``record`` on the
figures of run full-pass-b. With the rows removed, ``signoff run
signoff/quadrille_hist.toml -D build=<clean-1> --record`` on the same
database gave::

    SIGNOFF PASS quadrille_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============
figure                          full-pass-b     clean-1
==============================  ==============  ==============
setup, worst (sign-off)         +2.7 ps         +23.6 ps
hold, worst (sign-off)          +0.1 ps         +4.6 ps (shift, FF)
clock pins over 60 ps at TT     13              0 (38.7 ps)
signal slew pins over 320 ps    22              0 (274.8 ps)
scan_clk port buffer            missing         present
hold buffers, area              4,272, 311 um2  2,025, 148 um2
cells, finished                 47,663          45,549
cell area (sign-off)            6,507.5 um2     6,373.0 um2
utilization (final check)       57.3%           56.5%
clk_core skew / insertion, SS   76.6 / 296.6    63.3 / 302.8
clk_fe skew / insertion, SS     48.3 / 290.3    54.3 / 320.2
hclk skew / insertion, SS       22.1 / 147.9    41.2 / 178.2
idle ratio (TT)                 11.35%          11.84%
SLVT share                      8.7%            9.3%
power, workload (TT)            84.3 mW         84.6 mW
IR drop VDD / VSS               0.84 / 0.91%    0.91 / 0.87%
==============================  ==============  ==============

The worst setup path is again the estimator's class compare (channel 2,
``stage1_pair_sums`` to ``stage2_class``). The worst hold is an input path
from ``fe_event[150]`` in the shift mode at FF and a scan-in step
(``summary_done`` to ``out_of_range_count[8]/SI``) in the functional mode at
FF (+8.0 ps). Hold keeps 4.6 ps, under the 5 ps aimed at for margin across
rebuilds; setup keeps 23.6 ps. clk_fe's insertion rose by 30 ps with the
repeaters between the fence and the north-west strips, and stays 30 ps
inside the limit.

A second ``make signoff`` in the same checkout, pulled to commit dc27ed6
(rows removed, figures recorded), found every stage up to date and rebuilt
nothing. Its sign-off step gave ``SIGNOFF PASS quadrille_hist: 28 passed``,
and ``signoff run signoff/quadrille_hist.toml -D build=<clean-1> --release``
gave ``SIGNOFF PASS quadrille_hist: 29 passed`` with the release bars.
The second run's own checks all passed: the testbench with the four-state
check and both bad cases, the trunk report (six sessions), the idle ratio
(11.84%), the final checks, the scan shift simulation (8 chains, 1,024 of
1,024 samples) and, new in it, ``make views`` and the views read-back (SS,
TT and FF, port timing within 1 ps, early outputs at most 23.1 ps
optimistic against the 30 ps allowed). The ECO stage was not run on run
clean-1, since nothing was left for it.
