Clock tree skew inside the branches
===================================

Runs ``cts-cluster-*``: variants of the clock tree stage of commit 725679c on
the placement of run place-5ch-scan, in a development folder, four threads,
each followed by global routing and the trunk report on global-route
parasitics. The full runs include the repairs of the routing stage. The
shortened ones build the tree without timing repair and run a plain global
route with the same layers, clock spacing rule and adjustment.

Result
------

Skew / insertion in ps, clk_core, global-route parasitics:

==========================================  ==============  ==============
variant                                     SS              FF
==========================================  ==============  ==============
stage as committed (run main-scan-grt)      147.2 / 373.6   131.0 / 267.0
sink clusters of 10 within 15 um, full      164.2 / 390.4   139.5 / 277.9
same, leaf trims at their sinks' centre,    101.3 / 334.2   94.3 / 236.3
shortened
leaf trims at the centre only, shortened    201.8 / 429.4   180.2 / 316.8
==========================================  ==============  ==============

The clustered tree of the full run also cut the setup loss at global
routing from -119.5 ps (41 endpoints) to -25.5 ps (5), raised hold at FF
from -38.3 ps to +9.7 ps with 1,329 hold buffers against 1,750, and took
clk_fe skew from 62.9 ps to 46.4 ps, but clk_core skew rose. The shortened
runs do not line up with the full ones (the tree as committed reads 201.8 ps
there against 147.2 ps in the full run), so the 101.3 ps of the clustered
tree with centred trims is not confirmed.

Diagnosis
---------

* The leaf-trim buffers stand at the leaf driver, behind the latest sinks,
  so the last trim drives its sinks over a long wire (239 ps of slew and
  79 ps of wire on one trim of channel 0).
* Upper tree nets carry far more wire at global routing than their span
  suggests: loads 25 um from the root of channel 1's tree see 85 ps of wire
  and 257 ps of slew, and one readout net with no sinks of its own routes on
  M3 and M4 although clocks are set to M5 to M7.
* The router applies the clock layer range only to nets that drive no
  register, so leaf clock nets always route on M1 to M3, and the wire model
  of the tree builder is not where the mismatch is.

Next
----

Confirm the clustered tree with centred trims in a full run, check the
layers of the upper clock nets after the first global route (with
``-clock M4-M7`` or without the double-spacing rule), and add a branch
rebalance after global routing for what remains between branches. Not run:
``-distance_between_buffers``, ``-balance_levels`` and stronger root and
branch buffers.

Balance after global routing
----------------------------

Run ``cts-balance``: the routing stage of commit 4c0d8d7 up to the end of
global routing, four threads, on the clock tree of run full-pass-a (commit
31d1767, sink clusters of 10 within 15 um and centred trims). A new step,
``flow/clock_balance.tcl``, runs after the first global route and its
repairs. It reads clk_core arrivals on global-route parasitics, splits the
upper clock nets whose far loads see more than 35 ps of wire, and trims the
leaves that land early at either corner. The stage's own repair follows.

On the tree of run full-pass-a the spread came from inside the channel 2
branch, about 60 ps late as a whole, and from two more upper nets::

    clk_core before  SS 235.8..392.3 skew 156.5  FF 145.4..275.5 skew 130.2
    split clknet_0_channel\[2\].u_channel.clk_core_channel: 4 loads, 80.3 ps of wire, 2 groups
    split clknet_2_1_0_channel\[2\].u_channel.clk_core_channel: 13 loads, 70.1 ps of wire, 4 groups
    split clknet_2_3_0_channel\[1\].u_channel.clk_core_channel: 11 loads, 49.6 ps of wire, 5 groups
    clk_core after split  SS 235.8..317.3 skew 81.5  FF 145.4..201.2 skew 55.8
    trim pass 0: 38 buffers
    clk_core after trim pass 0  SS 252.3..317.3 skew 65.0  FF 154.7..201.2 skew 46.5

The first net is a BUFx12f driving four buffers over 71 um. Its far loads
saw 259 ps with 241 ps of slew at global routing, against 201 ps at the near
load, which the tree builder's placement estimate did not show.

Trunk report on global-route parasitics, clk_core skew / insertion in ps:

====================  ==============  ==============  ========  ========
run                   SS              FF              setup SS  hold FF
====================  ==============  ==============  ========  ========
full-pass-a           156.5 / 392.2   130.2 / 275.5   -1.4      +8.1
cts-balance           65.2 / 317.3    47.1 / 201.3    -0.8      +8.5
====================  ==============  ==============  ========  ========

Hold repair after the balance needed 333 buffers against 1,221, and clk_fe
and hclk were unchanged (49.2 and 20.7 ps of skew at SS).

What failed or is unconfirmed:

* Run as a separate session on the saved global-route database, the step
  measured and inserted correctly, but ``repair_timing`` then stopped with
  RSZ-0074 on a data net. It runs inside the routing stage for that reason.
* In a fresh session ``insert_buffer`` crashed in the legalizer's macro
  check until ``detailed_placement`` had run once, so the step calls it
  first.
* On the older placement of run place-5ch-scan the balance met skew (64.7 /
  337.7 ps at SS) but setup at global routing ended at -60.6 ps over seven
  endpoints, with 456 trims. There was no unbalanced baseline of that tree,
  so how much of the loss the balance caused is not known.
* The figures are at global routing. Run full-pass-b takes the step through
  detailed routing.
