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
