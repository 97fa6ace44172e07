Quadrille-HIST integration notes
================================

Quadrille-HIST is delivered as one flat hard block, ``quadrille_hist``, in
ASAP7. It measures 168.48 x 112.32 um and is routed on M1 to M7. The receiver
places 24 of them, one per group of ``CHANNELS`` SiPM channels (five in the
built configuration). Each slice needs its own event buses, stream port and
bus select. Clocks, resets and scan control can be shared between slices.
Behaviour at the ports is defined in Quadrille-HIST interface, and the design
inside the block in Quadrille-HIST design plan.

The figures in these notes come from run clean-8, the ``make signoff`` of
release 1.3 (commit 8bec7f2 in a clean checkout): its finished database,
the views that ``make views`` wrote from it, its sign-off and its record
(Release 1.3, section Run clean-8: release 1.3). Release 1.3 is a
full-layer spin of the same 168.48 x 112.32 um outline on new base layers,
so its pins, clock trees, scan chains and spare cells are its own. Release
1.2 changed only the metal and via masks of release 1.1's layout (section
Release 1.2).

Pins
----

Signal pins stand on the block edge, west and east on M4 and north and south
on M5. Spans are measured along the edge from the south-west corner of the
outline.

=====  =====  ==================================================  ==================
side   layer  ports                                               span (um)
=====  =====  ==================================================  ==================
west   M4     ``fe_valid[4:0]``, ``fe_event[239:0]``              y 29.3 to 97.0
east   M4     ``m_axis_tvalid``, ``m_axis_tready``,               y 54.6 to 60.9
              ``m_axis_tlast``, ``m_axis_tdata[63:0]``
north  M5     ``ahb_*`` except the unread inputs below            x 80.2 to 88.3
north  M5     ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,            x 116.2 to 117.0
              ``ahb_hmastlock``, ``ahb_htrans[0]`` (unread)
south  M5     ``clk_core``, ``clk_fe``, ``hclk``, ``scan_clk``,   x 83.5 to 85.0
              ``rst_*``, ``test_mode``, ``scan_en``,
              ``scan_out[7:0]``
south  M5     ``scan_in[7:0]``                                    x 69.3 to 69.9
=====  =====  ==================================================  ==================

The supply pins are vertical M7 straps, 15 for VDD and 16 for VSS, 0.544 um
wide at a pitch of 10.8 um, from y 2.2 to 110.2 um. Routes across the block
must use M8 and above.

Clocks
------

============  =========  ==========================  =========================================
clock         frequency  source                      use
============  =========  ==========================  =========================================
``clk_core``  1.0 GHz    SoC PLL                     histograms, readout, AXI4-Stream
``clk_fe``    500 MHz    TDC front-end PLL           event buses
``hclk``      250 MHz    fabric                      AHB-Lite
``scan_clk``  100 MHz    tester                      scan shift only, with ``test_mode`` at 1
============  =========  ==========================  =========================================

The clocks need no phase relation, since every crossing is synchronized
inside the block. Each tree was built for at most 350 ps of insertion delay,
gates included, and 80 ps of skew. The jitter of the SoC clocks must fit
within the block's setup uncertainty of 3% of each period and its hold
uncertainty of 8 ps.

Insertion delay from the clock pin to the registers, as the timing models
give it (earliest to latest register, rise and fall, no derate, no driver at
the pin), in ps:

============  ===========  ===========  ===========
clock         SS           TT           FF
============  ===========  ===========  ===========
``clk_core``  210 to 280   163 to 209   137 to 174
``clk_fe``    231 to 307   180 to 224   153 to 189
``hclk``      115 to 160   91 to 123    78 to 105
============  ===========  ===========  ===========

With the 5% derates, the trunk report of run clean-8 puts the latest
clk_core sink at 282.7 ps at SS, the latest clk_fe sink at 308.4 ps and the
latest hclk sink at 171.6 ps, with skews of 43.6, 43.8 and 34.1 ps.

In shift mode ``scan_clk`` reaches every sink through the three root muxes.
Its pin drives one BUFx6f, and each mux's ``scan_clk`` input has a chain of
BUFx2 behind that buffer (eight for hclk, one for clk_core and none for
clk_fe in run clean-8) that aligns the trees. Over all 6,794 sinks the
trunk report gives 330.4 ps of insertion and 50.1 ps of skew at SS, 248.5
and 36.1 ps at TT and 208.6 and 33.1 ps at FF. A tester that shares
``scan_clk`` between slices sees each slice's shift registers within that
window.

Resets
------

The three resets are active low. They may be asserted at any time, are
released synchronously inside the block by two-flop synchronizers, need no
sequencing and may be released in any order. In clk_core, and for
``rst_core_n`` in hclk, one flop behind each synchronizer feeds the rest of
the block. What each one resets is given in Quadrille-HIST interface,
section Resets.

==============  =========================  ==============
reset           clocks reached             minimum low
==============  =========================  ==============
``rst_core_n``  clk_core, clk_fe, hclk     16 ns
``rst_fe_n``    clk_fe, clk_core           16 ns
``rst_ahb_n``   hclk, clk_core             16 ns
==============  =========================  ==============

The minimum is four cycles of the slowest clock that a reset reaches
(Quadrille-HIST design plan, section Minimum reset length). ``rst_fe_n``
would need 8 ns, and 16 ns is specified for all three. After ``rst_core_n``
every channel clears its histogram (state CLEARING, 128 core cycles) before
it can be armed.

In release 1.2 a reset whose synchronizer output rises inside the setup
window of the core flops that decide on it can split their decision. A
channel that is ARMED or DRAINING at the fall of ``rst_fe_n`` can then stay
in an unused state until ``rst_core_n`` or send the aborted frame's
records, and an access that waits for the core end at the fall of
``rst_core_n`` can end OKAY with the previous read's data. Systems on
release 1.2 should stop every channel and let it reach IDLE before they
assert ``rst_fe_n``, and keep the bus idle while they assert
``rst_core_n``. Release 1.3 reads each such synchronizer through one flop
(section Release 1.3).

Inside the block each reset pin is bounded by a 1 ns maximum delay to its
synchronizers, with no hold check. The top should treat the resets as
asynchronous. The timing models carry setup arcs on the reset pins, which
are the synchronizers' recovery counted from the clock pin through the
insertion delay, and they are not a budget.

Port budgets
------------

Each budget is the external delay of a port, counted from the mean clock
arrival at the block's registers, so the insertion delay inside the block
cancels. Inputs are timed as driven by a BUFx2_ASAP7_75t_R and outputs into
5 fF. Every output is driven from a flop.

Functional mode (``test_mode`` and ``scan_en`` at 0, ``scan_clk`` idle):

=============================================  ========  ===================  ====================
ports                                          clock     input max, min (ps)  output max, min (ps)
=============================================  ========  ===================  ====================
``fe_valid``, ``fe_event``                     clk_fe    800, 50
``m_axis_tready``                              clk_core  500, 0
``m_axis_tvalid``, ``_tdata``, ``_tlast``      clk_core                       500, 0
``ahb_*`` inputs                               hclk      1,800, 0
``ahb_hreadyout``, ``_hresp``, ``_hrdata``     hclk                           1,800, 0
``scan_in``, ``scan_out`` 0 to 4               clk_core  500, 0               500, 0
``scan_in``, ``scan_out`` 5 and 6              clk_fe    1,000, 0             1,000, 0
``scan_in[7]``, ``scan_out[7]``                hclk      2,000, 0             2,000, 0
``rst_*``                                      none      1 ns maximum delay
=============================================  ========  ===================  ====================

Shift mode (``test_mode``, ``scan_en`` and the resets at 1, ``clk_core``,
``clk_fe`` and ``hclk`` at 0): every other input has 3,000 ps and 0 on
``scan_clk``, and every output 3,000 ps and 0.

The delivered SDCs give these budgets at the clock ports, one file for each
mode and corner. The clock arrival at the register nearest the mean is added
to each input delay and taken from each output delay, late for the maximum
and early for the minimum:

==================  ===============  ===============  ===============
clock               SS (late/early)  TT               FF
==================  ===============  ===============  ===============
``clk_core``        252.5 / 216.3    194.1 / 166.7    162.7 / 140.2
``clk_fe``          279.2 / 237.0    213.9 / 183.2    179.0 / 154.4
``hclk``            143.2 / 122.5    111.6 / 96.1     95.3 / 82.4
``scan_clk``        302.8 / 259.8    228.7 / 197.1    187.7 / 162.9
==================  ===============  ===============  ===============

These arrivals include the 5% derates and the BUFx2 at the clock pin, as
the SDCs do. The event buses have no ready. The delay from the response to
an ARM until events are taken is given in Quadrille-HIST interface, section
Frame protocol.

Configuration bus
-----------------

The AHB-Lite slave takes 32-bit word accesses in a 4 KB window
(``ahb_haddr[11:0]``). The register map is in Quadrille-HIST interface,
section Registers. ``ID`` answers without wait states and reports
``CHANNELS``. Its low byte reads 0x01 in releases 1.0 and 1.1 and 0x02 in
releases 1.2 and 1.3, so it does not tell release 1.3 from release 1.2.
Every other access waits while it is passed to ``clk_core`` and back.
``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]`` are
not read.

Return stream
-------------

The AXI4-Stream master has only ``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tdata[63:0]`` and ``m_axis_tlast``. One beat carries one return
record, with bits 63:46 at 0. ``m_axis_tlast`` marks the last record of one
channel's frame, and frames of different channels never interleave. The
record layout is in Quadrille-HIST interface, section Return records. The
``channel`` field counts within the slice, so the SoC tells slices apart by
their stream port.

The block holds up to 66 records, 64 in the return queue and 2 in the
output buffer. A longer stall pauses readout but events are still taken, so
a low ``m_axis_tready`` costs latency and never data.

Scan
----

In functional mode ``test_mode`` and ``scan_en`` must be 0. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]`` and stays inside one clock domain, so
no lock-up latch is needed. The scan flops have only an inverting output, so
each chain inverts its data once per flop:

=====  ========  =====  ============
chain  domain    flops  at scan_out
=====  ========  =====  ============
0      clk_core  853    inverted
1      clk_core  852    true
2      clk_core  853    inverted
3      clk_core  852    true
4      clk_core  853    inverted
5      clk_fe    1,190  true
6      clk_fe    1,190  true
7      hclk      87     inverted
=====  ========  =====  ============

To shift, hold ``clk_core``, ``clk_fe`` and ``hclk`` at 0 and the three
resets at 1, set ``test_mode`` and ``scan_en`` to 1, and clock ``scan_clk``
at up to 100 MHz. The muxes in front of the clock roots then pass
``scan_clk`` and every clock gate is held open. A full load takes 1,190
cycles, the longest chain. The lengths are those of the chain list of run
clean-8, which the clock tree stage re-orders without moving a flop to
another chain, and a later layout can change them. Only shift has a sign-off
mode and a delivered SDC. Capture (``scan_en`` at 0 with ``test_mode`` at 1)
is timed only in the flow, where both are left free.

Spare cells
-----------

From release 1.1 the base layers carry spare cells, so that a late logic
fix can be made by a change of the metal and via masks alone. The spares
are inserted by the placement stage after scan stitching, so none of them
is on a scan chain. Every spare input is tied low, every output is open,
and the gates, their tie cells and tie nets are dont_touch, so that repair
and the later stages leave them alone.

Spare gates stand in clusters. Each cluster holds one cell of each kind
below and a TIELOx1_ASAP7_75t_L that holds all their inputs:

=========  =====================  ==========================================
kind       cell                   typical use
=========  =====================  ==========================================
inv        INVx2_ASAP7_75t_L      inversion, polarity fix
buf        BUFx4_ASAP7_75t_L      drive for a new or longer net
hold       BUFx2_ASAP7_75t_R      hold fix, the buffer that hold repair uses
nand2      NAND2x1_ASAP7_75t_L    gating, decode
nor2       NOR2x1_ASAP7_75t_L     gating, decode
aoi21      AOI21x1_ASAP7_75t_L    and-or with inversion
oai21      OAI21x1_ASAP7_75t_L    or-and with inversion
xor2       XOR2x2_ASAP7_75t_L     compare, parity
=========  =====================  ==========================================

Clusters are placed on a checkerboard of 18 um steps over the core, moved
clear of the macros, their halos and the clock fence, and more are added
where a cell is still beyond the step. The limit is that every standard
cell lies within 20 um of a cluster, measured as ``|dx| + |dy|`` from the
centre of the cell to the mean centre of the cluster's tie cell and free
gates, so that a cluster that a change has used up no longer counts. The
finished database of run clean-8 has 57 clusters (456 spare gates and 57
tie cells), and its farthest cell lies 19.1 um from a cluster.

Each gated region has two spare scan flops (SDFHx1_ASAP7_75t_L) on its own
clock, placed among the region's registers. These are the clk_core regions
channel0 to channel4, readout and output and the clk_fe regions fe_channel0
to fe_channel4, 24 flops in all. D, SI and SE are tied low through a tie
cell of their own, and QN is open. The clock tree stage gives them leaves
of their region's tree like any other register, so the flops themselves are
not dont_touch. Only their tie cells and nets are.

The spares add 561 cells and 58.0 um2, 0.3% of the core. In run clean-8
placed utilization is 52.7% with them and 52.4% without, and finished
utilization 55.0% and 54.7%.

A metal-only change uses spares as follows:

- pick the nearest spare of the needed kind, take dont_touch off it and its
  tie net, and move its inputs from the tie net onto the new logic, leaving
  unused inputs tied
- connect its output, reroute the changed nets incrementally and write a
  new database, with every cell and place of the base layers unchanged
- for a new register, take a spare flop of the register's region, which is
  already on the right clock leaf, and keep SE tied low

The flops stay off the scan chains unless a change stitches them in. A
spare whose inputs leave the tie net counts as used, and ``make
spare-report`` lists the spares of a build by kind, region and clock leaf,
the cluster places and the farthest cell. It fails when a spare is missing
or floating, has lost dont_touch, a spare flop is on a chain or off its
region's tree, or a cell lies beyond the limit.

Power
-----

The block has one supply, VDD and VSS, with no power gating inside. The SoC
grid connects to the M7 supply straps from M8. Sign-off measured, at TT
(0.7 V, 25 C) over the workload window of the testbench:

===============================  ==================
figure                           run clean-8
===============================  ==================
total power                      44.3 mW
of it in the clock               5.02 mW
static IR drop, VDD              0.59% (4.1 mV)
static IR drop, VSS              0.82% (5.8 mV)
===============================  ==================

The limit is 3% per rail, from the M7 pins to the cells. The drop in the SoC
grid up to those pins adds to it and belongs to the SoC budget. Both figures
are estimates, since the SRAMs count at their stated power (1.5 mW for each
128x64 bank and 0.4 mW for each smaller macro).

Hand-off views
--------------

``make views`` writes every view from the finished database and its SPEF
into the build folder, each corner in sessions of its own (about 4 minutes
for run clean-8's database, on twelve threads). Nothing of it is committed.

==================================  ===============================================
file                                content
==================================  ===============================================
``quadrille_hist.gds``              routed layout. The SRAMs are the platform's
                                    fake macros, which have no layout, and appear
                                    as empty cells.
``quadrille_hist.lef``              abstract: outline, signal pins as above, VDD
                                    and VSS on M7, the whole outline obstructed on
                                    M1 to M7 (and on the Vt implant layers)
``quadrille_hist.v``                routed netlist with clock tree and scan chains,
                                    without taps, fill and decap
``quadrille_hist_physical.v``       the same with taps, fill and decap and their
                                    supply connections
``quadrille_hist.spef``             parasitics of the routed layout
``quadrille_hist_C.lib``            timing model of the ports, functional mode
``quadrille_hist_func_C.sdc``       functional constraints, port budgets at the
                                    clock ports, first line naming the script
``quadrille_hist_shift_C.sdc``      shift constraints, likewise
==================================  ===============================================

C is each of the corners SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). One SPEF serves all three, because the platform's extraction
rules have a single corner. The SDCs are written by ``write_sdc`` from a
session that read the project's SDC, and need nothing else.

The timing models are written from the functional SDC without its boundary
driver and load, which the parent supplies:

* A model carries no derate, since OpenSTA sets derates aside while it
  writes one. Integration applies its own.
* Each input has a setup and a hold requirement on its clock pin, and each
  output one clock-to-output, the late one. Hold at the outputs reads
  optimistic through the model by the spread between the late and the early
  launch, which comes from Liberty's pin capacitance ranges. Integration
  should keep 30 ps of hold margin at the block's outputs.
* The 18 constant outputs (``m_axis_tdata[63:46]``) and the nine unread AHB
  inputs have no arcs.

``make views-check`` reads the LEF and each model back in an OpenROAD session
with the block as a macro inside a wrapper, and checks the pins by side and
layer, the supply pins and the obstructions. It then compares every port's
slack through the model with the slack of the delivered netlist and SPEF
timed flat with the cell Liberty of the same corner, both under the
delivered functional SDC without driver, load and derates. Requirements and
late clock-to-output must agree within 1 ps. That is far above rounding, and
below what a model would be off by if it were written with the BUFx2 at the
clock pin (3 to 5 ps), with the derates (5% of the path) or at another
corner (30 ps and more). The early clock-to-output may read at most 30 ps
optimistic. The largest differences on the views of run clean-8 (the check
took about 2.5 minutes):

======  ==========================  ===================
corner  setup, hold and late (ps)   early (ps)
======  ==========================  ===================
SS      0.001                       27.1
TT      0.001                       18.6
FF      0.001                       14.4
======  ==========================  ===================

The reset pins are left out of the comparison, since their 1 ns bound ignores
clock latency and no model arc can carry it.

Release 1.2
-----------

Release 1.2 implements specification 1.2 (Quadrille-HIST interface, section
Accesses that meet). Software sees two changes:

* A write to ``WALK_STEP`` or to a ``WALK_TABLE`` entry while any channel is
  in READOUT gets ERROR and changes nothing. Driver code should write the
  walk table and ``WALK_STEP`` between frames, or retry a refused write once
  the channels have left READOUT (``STATE`` of each channel, or
  FRAME_DONE). Reads are unchanged.
* ``ID[7:0]`` reads 0x02.

The change is made on spare cells and metal alone, so the LEF, the pins and
the clock insertion of release 1.1 stand. At commit c6d1fad, ``make
eco-views`` writes the same set of files as ``make views`` from the ECO's
database into the ECO's build folder, and ``make eco-views-check`` reads
them back. The netlist, SPEF, GDS and the Liberty models change; a system
on release 1.2 takes all four from it together.

Release 1.3
-----------

Release 1.3 keeps the function of release 1.2 (specification 1.2,
``ID[7:0]`` 0x02), the outline and the pin sides, and lowers the power on
new base layers. Two changes reach integration:

* Each histogram bank's read and write clocks pass through a leaf clock
  gate of their own (an ICGx1 below the channel's regional gate), opened
  only in the cycles that access that port. ``scan_en`` holds every leaf
  gate open, as it does the regional gates, so scan shift and the tester
  see no change. The 20 leaf gates hang in the trees where release 1.2's
  bank clock buffers hung, and each drives its bank clock pin through one
  buffer.
* Each clk_core reset synchronizer, and the hclk synchronizer of
  ``rst_core_n``, is read by one flop, and the rest of the block reads only
  that flop. The resets therefore reach the core one clk_core edge later
  than in release 1.2. The edges are given in Quadrille-HIST interface,
  section Resets. The minimum low time stays 16 ns.

Sign-off's power check gives 44.3 mW at TT over the workload window, against
85.1 mW for release 1.2. Nearly all of the saving is clock energy at the
histogram banks' clock pins.

Integration now takes every view of release 1.3 (section Hand-off views) in
place of release 1.2's, since the pins, the clock insertion and the mean
arrivals have all moved.

Estimates resting on the SRAM models
------------------------------------

The SRAM macros have a typical Liberty only (0.7 V, 25 C), which every corner
uses and which sign-off derates by 10%. Every figure that rests on it is an
estimate:

* the timing of the histogram and readout paths inside the block,
* the clock insertion and the mean arrivals above, since the SRAM clock pins
  load the trees with their typical capacitance, and the SRAM clock pins in
  the skew figure,
* the power and IR drop figures, with the armed idle ratio.

No port path passes through an SRAM, so the port arcs of the models rest on
the SRAMs only through the clock trees.
