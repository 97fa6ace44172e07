Quadrille-HIST design plan
==========================

Quadrille-HIST is one slice of the histogram engine in an automotive SiPM
lidar receiver. Each of its ``CHANNELS`` channels takes TDC events, builds a
time-by-amplitude histogram over a frame, and at frame end sends one
walk-corrected return per photon-number class on an AXI4-Stream port. The
receiver carries 24 slices. The block is one flat level, ``quadrille_hist``,
built in ASAP7 for 1.0 GHz on ``clk_core`` at SS (0.63 V, 100 C). What is
seen at the ports and in the registers is defined in Quadrille-HIST
interface.

Units
-----

Data flows west to east. The per-channel units form ``hist_channel``, which
is instantiated ``CHANNELS`` times. The shared units sit between the channels
and the east edge.

====================  ===========  ================  ==========================================
unit                  copies       clock region      job
====================  ===========  ================  ==========================================
``event_capture``     per channel  clk_fe channel    bus and armed level captured together
``event_fifo``        per channel  clk_fe to core    8 x 49-bit flops, Gray pointers
``estimator``         per channel  core channel      bin, range check, class, saturated ``tot3``
``accumulator``       per channel  core channel      saturating read-modify-write, clears
``channel_ctrl``      per channel  core root         state machine and armed level
``peak_finder``       shared       core readout      read-and-clear, peak and neighbours
``divider``           shared       core readout      centroids and mean saturated ``tot3``
``walk_stage``        shared       core readout      walk correction, table, offsets, records
``return_queue``      shared       readout, output   64 records of 46 bits, two banks
``axis_output``       shared       core output       two-entry skid buffer driving the stream
``ahb_regs``          shared       hclk, readout     AHB-Lite slave, handshake, configuration
``clock_reset_ctrl``  one          every root        reset synchronizers, scan muxes, enables
====================  ===========  ================  ==========================================

The clk_core regions are ``clk_core_channel[n]``, ``clk_core_readout``,
``clk_core_output`` and the ungated ``clk_core_root``. The clk_fe regions are
``clk_fe_channel[n]`` and the ungated ``clk_fe_root``. hclk has one ungated
tree.

Accumulator pipeline
--------------------

Cycle 0 is the cycle in which an event sits in the FIFO output register.

=====  ==================================================  ==================================
cycle  work                                                captured at the end
=====  ==================================================  ==================================
0      event popped from the FIFO, marker flag decoded     stage 1 register
1      ``rise - RANGE_START``, weighted photon sum         stage 2 register
2      shift by ``BIN_SHIFT``, range check, class          SRAM read address (bank ``bin[0]``,
                                                           address ``bin[7:1]``), bin, class
3      SRAM read data, compare with the forward            SRAM write port, forward register
       register, 64-bit forward mux, class select,
       saturating increment
=====  ==================================================  ==================================

The count is written on the fourth edge after cycle 0. The event-to-count
latency is therefore 4 core cycles against the specification's limit of 7. Out-of-range
events leave the pipeline in cycle 2 and only bump ``OUT_OF_RANGE``.

The forward register holds the last written word with its ``bin[7:0]`` and a
flag for a write on the previous edge. It covers one case: a read captured on
the same edge as the write to the same bin. A read one edge later sees the
written word in the SRAM. The compare uses the full ``bin[7:0]`` because bins
2a and 2a+1 share an address in different banks. The SRAM model returns X for
a read and write of one address on one edge, so a missing forward shows in
simulation.

The channel takes one event every core cycle and never stalls. That is twice
the front end's peak rate of one event per clk_fe cycle, and the FIFO cannot
fill during accumulation. An overflow is still counted and reported in
``DROPPED``.

During CLEARING and ABORTING the pipeline is dropped and the accumulator
writes zeros to the 128 addresses of both banks, one address per cycle.
During READOUT the SRAM ports are handed to the peak finder, which reads an
address in both banks (two bins) and writes the clear behind the read, never
to the address read in the same cycle.

Channel state machine
---------------------

``channel_ctrl`` holds the state in flops on the ungated clk_core branch. The
codes are those of the ``STATE`` register (Quadrille-HIST interface, section
Channel states).

==========  ==========================================  ===========================================
state       does                                        leaves
==========  ==========================================  ===========================================
CLEARING    clears both banks                           to IDLE once the write of address 127 has
                                                        completed
IDLE        takes configuration writes and ARM          to ARMED on an accepted ARM
ARMED       armed level high, events are taken          to DRAINING on STOP, to ABORTING on
                                                        ``rst_fe_n``
DRAINING    armed level low, FIFO drains to the marker  to READOUT when the marker leaves cycle 3,
                                                        to ABORTING on ``rst_fe_n``
READOUT     requests the peak finder, waits its turn    to IDLE with FRAME_DONE when its records
                                                        are written and offsets updated
ABORTING    clears both banks, sends no record          to IDLE with ABORTED once the write of
                                                        address 127 has completed
==========  ==========================================  ===========================================

``rst_core_n`` puts every channel in CLEARING from any state. ``rst_fe_n``
does not touch a channel in READOUT, CLEARING, ABORTING or IDLE.

Frame protocol
--------------

Every bus access other than ``ID`` crosses into clk_core through one request
and acknowledge handshake. Only the request and acknowledge bits pass through
synchronizers. Address, write data, read data and response are held in flops
while they cross. A command completes on the bus once the core has accepted
it (OKAY) or refused it (ERROR), so the response is exact. The timing seen at
the ports is given in Quadrille-HIST interface, section Frame protocol.

* ARM is accepted in IDLE with none of the three resets active. On the
  accepting edge the state goes to ARMED and ``config_load`` rises for one
  cycle, so the channel copies its configuration and clears its status
  counters on the next edge. The armed level is synchronized into clk_fe on
  the ungated branch and opens the channel's clk_fe gate.
* STOP is accepted in ARMED. The armed level falls, and ``event_capture``
  writes the frame-end marker behind the last event it took.
* The marker travels the FIFO and the pipeline behind every event of the
  frame. When it leaves cycle 3, ``frame_end`` pulses and the channel enters
  READOUT. No separate frame-end crossing is needed.
* The peak finder serves channels in the order in which they entered
  READOUT, the lower channel first on a tie. It holds ``readout_select`` from
  the grant until the channel's records are written and its offsets updated.
* A full return queue stalls the walk stage and then the peak finder. Waiting
  channels stay in READOUT and nothing is lost.
* A configuration write to a channel that is not IDLE gets ERROR and changes
  nothing. A frame runs on the values it was armed with.

The configuration registers are held on the core side, in the readout region,
and reset there by ``rst_core_n`` or by ``ahb_reset_core``, the flop behind
``rst_ahb_n``'s clk_core synchronizer. The ARM decision reads the same flop,
so the ARM and the reset of the configuration are decided in one clock
domain from one clean signal. An ARM accepted on edge E0 saw
``ahb_reset_core`` low, so the registers cannot be
cleared on E0. The channel copies them on E1, the earliest edge on which a
later reset can clear them, so the copy holds only old values. A reset seen
before E0 refuses the ARM. The synchronizer output itself rises part way
through a core cycle and is never read by the ARM decision, because a reset
rising in the cycle before E0 would otherwise clear the registers on the
accepting edge and leave the channel to copy zeros.

Frame-end marker
~~~~~~~~~~~~~~~~

A FIFO entry with bit 48 set is a marker. Its bits 15:0 carry the frame's
count of events lost to a full FIFO, from a saturating clk_fe counter that
restarts at each marker write. The count is loaded into ``DROPPED`` when the
marker is popped.

``event_capture`` registers ``fe_valid``, ``fe_event`` and the armed level on
one edge. An event is written only when the captured valid and armed bits are
both set. On the edge after the captured armed bit falls, the marker is
written and the captured valid bit is cleared, so an event that arrived after
STOP cannot enter the next frame. When the FIFO is full the marker waits and
the clk_fe gate stays open until it is written.

Resets
------

Each reset is asserted asynchronously and released synchronously by a
two-flop ``reset_sync`` on the ungated branch of each clock it reaches. Every
other flop resets synchronously or, in the datapath, not at all, because no
ASAP7 scan flop has an asynchronous reset. A reset of one domain resets both
ends of every crossing of that domain, and is synchronized into the other
domain for that purpose.

A synchronizer output rises through the asynchronous set of its flops, at any
point in the cycle. Flops that decide on it would each take the edge at which
it arrives differently, and a channel could land between ARMED and ABORTING
or a waiting bus access end OKAY. So in clk_core, and for ``rst_core_n`` in
hclk, one plain flop reads each synchronizer output and the rest of the block
reads only that flop (``core_reset``, ``fe_reset_core``, ``ahb_reset_core``,
``core_reset_ahb``). ``ahb_reset`` and ``fe_reset`` are used raw: they only
reset the flops they reach and hold the clk_fe gates open, and
``reset_held`` alone takes ``ahb_reset`` as data. The channel state codes 6
and 7 are unused and lead to ABORTING, which clears.

``rst_core_n``
   Resets every clk_core flop that has a reset, and through clk_fe the FIFO
   write ends and the capture registers. Synchronized into hclk, it makes the
   bus side refuse core accesses until the release is seen. Channels restart
   in CLEARING (128 cycles), the return queue and skid buffer are emptied,
   and the offsets and ``WALK_STEP`` go to 0. The walk tables keep their
   contents.

``rst_fe_n``
   Resets the capture registers, the FIFOs at both ends and the dropped
   counters. ARMED and DRAINING channels go to ABORTING. A READOUT frame
   completes with its records and ``m_axis_tlast``, since its events have all
   left the FIFO.

``rst_ahb_n``
   Resets the bus interface, both ends of the handshake and the configuration
   registers. Frames keep the configuration they copied at ARM and send their
   records.

When resets overlap, each applies its own effect and ``rst_core_n`` decides
the channel state. They may be released in any order. A channel can be armed
only once all three are released and it has left CLEARING.

Every gate enable contains each reset that reaches flops behind the gate,
synchronized into that gate's clock, because a synchronous reset needs
edges. No port takes a transfer while the logic behind it is in reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset input is held until the last flop it reaches has taken it. In each
clock it reaches, that is two synchronizer stages, the flop behind them where
there is one, one cycle for a gate enable to open its gate, and one edge on
which the synchronous resets act. That is five cycles in clk_core (2 + 1 + 1
+ 1) and four in clk_fe (2 + 1 + 1) and hclk (2 + 1 + 1 for ``rst_core_n``,
which has no gate there), so the slowest clock sets the length::

    t_min = 4 x T_slowest

================  =========================  ============  ===============================
reset             clocks reached             slowest       minimum
================  =========================  ============  ===============================
``rst_core_n``    clk_core, clk_fe, hclk     hclk, 4 ns    4 x 4 ns = 16 ns
``rst_fe_n``      clk_fe, clk_core           clk_fe, 2 ns  4 x 2 ns = 8 ns, specified 16 ns
``rst_ahb_n``     hclk, clk_core             hclk, 4 ns    4 x 4 ns = 16 ns
================  =========================  ============  ===============================

The hclk count holds one cycle of margin, since hclk has no gate. The specification
gives one figure, 16 ns, for every reset, which also covers the three driven
together.

Clock trunk
-----------

All clocks are mutually asynchronous and enter at the south centre. In front
of each root stands a wrapped ``clock_mux`` that selects ``scan_clk`` when
``test_mode`` is 1.

clk_core is a planned trunk. The root buffer stands at the south centre next
to the clock pins. The regional gates (one per channel, one for readout and
one for output, seven at five channels) are clustered at the root, at most two
buffer levels below it. Each is a wrapped ICGx2 with its SE pin on
``scan_en``. Below each gate the region gets its own tree. The ungated branch
feeds ``channel_ctrl``, ``clock_reset_ctrl`` and the synchronizers.

Each region's tree is built alone, and the tool does not balance trees
against each other. The far channel's leaves land near 300 ps, while the
ungated sinks beside the root would land near 100 ps and the readout sinks 60
to 90 ps earlier than channel 0. We therefore give each short branch
(ungated, readout, output and the near channels) a planned delay that brings
its sinks to the far channel's latency (Quadrille-HIST design review, DR-8).
The delay is placed at the head of the region's tree, below its gate, so
every gate stays within two levels of the root and its clock pin stays near
60 ps.

The tree builder can leave a lone register far from the rest of its region
on a leaf across the block (channel 0's captured armed bit, which the
placer pulls 80 um toward the south centre). A sink more than 60 um from its
leaf buffer, with no other leaf of its branch at half the distance, gets a
buffer of its own at its place, hung on the net above its leaf buffer, so it
lands with the leaves.

Planned delays are set on placement parasitics, so the routing stage
balances clk_core and clk_fe again on global routes, leaf by leaf. A leaf
that lands more than 45 ps (32 ps at FF) before its clock's latest sink gets
small buffers in front of its flops, never so many that it passes that sink.
A leaf that earlier trims have put after the latest leaf without a trim
loses trims first.

The budgets hold per domain, for clk_core, clk_fe and hclk alike. Insertion is
at most 350 ps, gates included. Skew is at most 80 ps over every sink of the
domain, gated or not, SRAM clock pins (``rclk``, ``wclk``, ``clk``) included.
Both are measured by the trunk report after the clock tree, which also gives
each region's gate latency. Clock nets are routed on M5 and above with a
non-default rule.

clk_fe has a root gate per channel at the clk_fe root and a tree from each
gate to the channel's west strip. Below the channel gate, each FIFO entry's
storage flops sit behind their own clk_fe gate, opened by a write to that
entry or by the front-end reset. In armed idle only the capture and control
flops are clocked. The armed-level, read-pointer and reset synchronizers run
on the ungated clk_fe branch, which gets a planned delay like the clk_core
short branches. hclk is not gated.

Every crossing and asynchronous input is bounded by a datapath delay of
1.0 ns, the fastest source period. A Gray pointer that steps every core
cycle is then never sampled with bits from two different steps.

Gate enables
~~~~~~~~~~~~

Each enable is an OR of flop outputs and small compares of flop outputs,
computed in ``clock_reset_ctrl`` beside the gate cluster. A region clocks on
the cycle after its enable term rises. A gated flop whose pulse or level is
used by another region keeps its region's enable up until it is back at its
idle value, since it holds its value while the gate is closed. Every SRAM
access that has been issued completes before its gate closes. The enable path
has about 650 ps, derived under Margins.

A gate is open only while its channel is armed or its work is pending. Once
the block is idle, with every channel IDLE or ARMED, no event offered, no bus
access in progress and no record waiting in the stream, every gate is closed
within 16 cycles of its own clock. The clk_fe gate of an armed channel is the
one exception, and it passes every edge. With ``scan_en`` high every gate
passes every edge of its clock.

==========  ===============================================  ==============================================
gate        term                                             needed because
==========  ===============================================  ==============================================
channel n   synchronized write pointer differs from the      the region clocks on the cycle after its FIFO
            read pointer                                     turns non-empty
\           pipeline busy (FIFO output register, any stage   every popped event is counted and
            valid, ``frame_end``)                            ``frame_end`` returns to 0
\           ``config_load``                                  the copied configuration and the status
                                                             counters sit behind the gate
\           CLEARING or ABORTING, until the write of         the clear after a reset finishes before the
            address 127 has completed                        gate closes
\           readout, from the request until the edge that    the peak finder reads and clears this
            writes the last clear                            channel's banks on its clock
\           ``rst_core_n``, ``rst_fe_n`` into clk_core       FIFO read end and pipeline see their reset
readout     a channel requests readout                       the peak finder starts on the next cycle
\           peak finder, divider or walk stage busy,         records, offsets and queue writes complete
            ``readout_done`` high
\           handshake request pending, synchronized on the   walk table, offsets and configuration answer
            ungated branch, until its read data is           while no channel is active
            registered
\           ``rst_core_n``, ``rst_ahb_n`` into clk_core      configuration and handshake core end see
                                                             their reset
output      return queue not empty                           records leave as soon as they are written
\           queue read issued on the last edge               its data reach the skid buffer on the next
                                                             edge, so a frame's last record, with
                                                             ``m_axis_tlast``, never stays inside
\           skid buffer holds data                           ``m_axis_tvalid`` stays up until taken
\           ``rst_core_n`` into clk_core                     queue read side and skid buffer see it
fe n        armed level (clk_fe synchronizer)                events are taken while armed
\           captured armed bit set or marker not written     the marker is written behind the last event
\           ``rst_fe_n``, ``rst_core_n`` into clk_fe         FIFO write end and capture see their reset
FIFO entry  write to this entry, or the front-end reset      storage is clocked only when it changes
==========  ===============================================  ==============================================

Scan
----

Every flop except the reset synchronizers is an SDFHx1 scan flop. SDFHx1 has
only a QN output. Every chain inverts once per flop, and the shift test must
expect the parity of each chain's length. Each chain stays in one clock
domain, and no lock-up latch is needed.

Chains 0 to 4 run on clk_core, chains 5 and 6 on clk_fe and chain 7 on hclk,
each set balanced within its domain. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``.

Flops are swapped and stitched by location in OpenROAD by the project's own
script after global placement, which fixes each chain's flops. Once the
clock tree is built, each chain takes its flops again leaf by leaf: the flops
of one leaf net follow each other, and the leaves follow each other by
place. A shift step inside one leaf has no clock skew to cover, so only the
steps between leaves can need hold buffers (4,317 such steps before and 856
after, run cts-reorder). No chain ends on a synchronizer's first stage, and
a first stage stays right before its second, to keep that stage's output
free of the long route to a ``scan_out`` pin. In shift mode
(``test_mode`` and ``scan_en`` at 1) the root muxes select ``scan_clk`` and
``scan_en`` holds every clock gate open. Shift runs at 100 MHz with the
specification's 3.0 ns port budgets. The functional SDC defines ``clk_core``,
``clk_fe`` and ``hclk`` on their ports. The shift SDC defines ``scan_clk``
only.

In shift mode ``scan_clk`` reaches every sink through the three root muxes,
so the three trees form one domain, and the domain budgets (80 ps of skew,
350 ps of insertion) hold for it too (Quadrille-HIST design review, RR-1).
The ``scan_clk`` pin drives one BUFx6f, which drives the three muxes. Each
mux's ``scan_clk`` input gets a chain of BUFx2 after that buffer, so the
functional legs are untouched. The chains place every tree's ``scan_clk``
arrivals inside a window as wide as the widest tree that ends at the latest
sink of a tree without a chain: the widest tree ends with the window, and a
narrower one sits at its middle. The clock tree stage builds the chains, and
the routing stage aligns them again on global routes after the clk_core
balance. The trunk report measures the domain in shift mode at SS, TT and FF.

Spare cells
-----------

The base layers carry spare cells, so that a late logic change can be made
on the metal and via masks alone. After scan stitching the placement stage
adds clusters of an inverter, two buffers (one of them the hold buffer that
hold repair uses), NAND2, NOR2, AOI21, OAI21 and XOR2 gates with a tie cell
that holds every input low, so that every standard cell lies within 20 um
(``|dx| + |dy|``) of a cluster. Each gated region of clk_core and clk_fe also
gets two spare scan flops on its own clock, outside the chains, which the
clock tree stage hangs on the region's leaves. Spare gates and tie cells are
dont_touch. The spares are about 1% of the cells and 0.3% of the core.

Metal-only change (release 1.2)
-------------------------------

Specification 1.2 was first made on release 1.1's finished database on the
metal and via masks alone, as patches to a copy of the RTL and testbench and
an ECO stage that mapped the 17 gates of the change onto the nearest spare
cells. That release is built from its own commit (README, rebuilding the
releases). From release 1.3 on, specification 1.2 is part of ``rtl/`` and
the testbench.

Power recovery (release 1.3)
----------------------------

Release 1.3 is a full-layer spin of the same function, outline and targets
that lowers the power on the testbench's workload window. The goal is at
most 80.0 mW at TT, and we aim at 76.6 mW, 10% below release 1.2.

Release 1.2 takes 85.1 mW at TT over the workload window (sign-off power,
run clean-5). The power table of its finished database splits it as below.
Nearly two thirds is the clock energy of the ten histogram banks: their
Liberty charges 1.345 pJ on every ``rclk`` and ``wclk`` edge whether or not
the port is enabled, and each bank's two ports are clocked on every edge of
its channel's gated clock, which runs for the whole armed frame.

=====================================================  ========
group (release 1.2, TT, workload window)               mW
=====================================================  ========
histogram banks, Liberty (clock energy and leakage)    55.7
SRAMs at their stated power (1.5 and 0.4 mW each)      16.6
clock network (buffers, root muxes, gates)             5.3
flops                                                  3.9
combinational cells                                    3.6
total                                                  85.1
=====================================================  ========

Standard cells thus take 12.8 mW in all. Leaf gates on register banks and
data gating can only save part of that, while the goal asks for 5.1 mW, so
the measure goes to the banks' port clocks.

Port clock gates
~~~~~~~~~~~~~~~~

Each histogram bank's read and write clocks are gated apart by leaf gates in
the bank's wrapper: the read gate opens for the edge that captures a read
(``ren_in``) and the write gate for the edge that writes (``wen_in``). The
enables are the macro's own enable pins, so every access gets its edge and
the macro sees no edge without one. An access of the accumulator, of the
clear sequencer or of the peak finder's read-and-clear is therefore clocked
exactly as before. In a workload cycle a port is enabled in about one cycle
out of four, so the banks' clock energy falls by about three quarters. With
``scan_en`` high both gates pass every edge, as the regional gates do.

A leaf gate is an ICGx1 cell in the ``leaf_clock_gate`` wrapper, below the
channel's regional gate and inside its region. It never replaces or joins
the regional gates, which are ICGx2 cells, and ICG cells are on the flow's
don't-use list, so no repair step resizes one. The trunk report lists leaf
gates by region and fails one that stands outside a region.

The enable of a leaf gate is the port enable that the macro captures on the
same edge. It must meet the gate's setup at the gate's clock pin, which
lands about 60 ps before the macro pin, so the enable path loses that much
against the path to the macro's own enable pin. The later macro pin gives
back about 25 ps to the paths that start at the banks' read data (cycle 3
and the peak finder's read bus) and asks as much more hold at the banks'
input pins.

Leaf gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM clock pin loads 25 fF. An ICGx1 would take about 130 ps to drive it
at SS, so each leaf gate drives a BUFx12f at its macro pin. The gate hangs
where the bank's own buffer hung in release 1.2, on the net above the
nearest leaf buffer of its region. The gate and its buffer drive one pin
each instead of a buffer driving both, and the pin lands about 25 ps later
than in release 1.2, near the region's latest leaves.

Insertion budget to the far channel's bank pins, at SS, from release 1.2's
stage delays (run clean-5, channel 3) with the leaf gate and pin buffer
taken from the SS Liberty at a 40 ps input slew. The gate is placed beside
its pin buffer, since its slew passes the 50 ps bar beyond about 10 um of
wire.

===============================================  ========  ========
stage                                            func      shift
===============================================  ========  ========
``scan_clk`` port buffer and planned leg         0         45 ps
root mux                                         30 ps     24 ps
trunk (root buffer and wire to the gate)         28 ps     28 ps
regional gate                                    16 ps     16 ps
branch (planned delay and tree levels)           129 ps    129 ps
leaf gate (ICGx1, one buffer load)               29 ps     29 ps
pin buffer (BUFx12f, one macro pin)              35 ps     35 ps
bank clock pin                                   267 ps    306 ps
latest sink of the domain (release 1.2)          283 ps    322 ps
limit                                            350 ps    350 ps
===============================================  ========  ========

By this budget the bank pins stay below the domain's latest sink, the
ungated clk_core sinks. On global routes in run dev14 they were among their
regions' latest sinks, so the clock balance brought the other leaves up to
them with 170 more trims than in release 1.2, and ``scan_clk``'s insertion
rose from 321.9 to 336.4 ps (record of release 1.3). The skew budget of 80
ps holds as long as the bank pins land within the region's leaves, which
the clock balance on global routes checks leaf by leaf.

Other measures
~~~~~~~~~~~~~~

The power table also lists the register banks by the share of workload
cycles in which they load. Leaf gates on register banks, data gating of the
pipeline registers and recovery of sizes and thresholds on paths with slack
are taken only where the table of a layout with the port gates shows a
saving worth their risk to the margins (run record of release 1.3). Each of
them lowers the standard cells' power under load more than their idle
power, so the idle ratio is measured again after each one.

Sign-off's power figure, which the goal bounds, is each macro's Liberty
power plus its stated power, so the table counts both for the banks.

Memories
--------

=========================  ====================================  ===========  ====================  ==========================
memory                     macro                                 count        owner                 clocks
=========================  ====================================  ===========  ====================  ==========================
histogram banks 0 and 1    ``fakeregfile_128x64``, two-port,     2 per        ``accumulator``       both ports on
                           8.36 x 33.6 um                        channel, 10                        ``clk_core_channel[n]``
walk table, bank by        ``fakeram7_64x28``, single-port,      2            ``walk_stage``, bus   ``clk_core_readout``
index bit 0                14.63 x 6.0 um                                     through handshake
return queue, bank by      ``fakeregfile_32x46``, two-port,      2            ``return_queue``      write on readout, read on
entry parity               6.08 x 16.8 um                                                           output
=========================  ====================================  ===========  ====================  ==========================

Each macro is used through one wrapper with a behavioural model of our own.
The platform gives only a typical Liberty (0.7 V, 25 C) for these macros, so
sign-off derates them by 10%. Every figure that rests on them is an estimate:
the cycle 3 and readout budgets, the SRAM clock pin loads in the trunk report,
the IR drop and the idle power ratio.

Floorplan
---------

The outline is a 3:2 rectangle, long west to east, at 54% utilization of
standard cells and macros together. The area counts the synthesized cell area
and the macros (561.8 um² per channel plus 379.8 um² shared, 3,189 um² at
five channels)::

    width  = sqrt(1.5 x area / 0.54)
    height = width / 1.5

==============================  ==========  ==========  ========  ========
source                          cell area   area        width     height
==============================  ==========  ==========  ========  ========
planning estimate, 4 channels   6,000 um²   8,627 um²   155 um    103 um
first synthesis, 5 channels     5,514 um²   8,703 um²   155 um    104 um
same, scan flops swapped in     6,135 um²   9,324 um²   161 um    107 um
==============================  ==========  ==========  ========  ========

The outline was sized from the netlist after the scan swap, because the scan
flops are 10% larger and would otherwise push utilization three points above
the plan, and it is frozen since RTL freeze at 168.48 x 112.32 um (18,924
um²). The core stands eight rows (2.16 um) inside it, 164.16 x 108.00 um,
which leaves the edge pins their escape. The larger netlist of release 1.3
fills it to 52.4% at the floorplan.

::

     north: ahb_* pins (centre)
    +-----------+------------------------+------------+-----------------+
    | ch0 fe    |  ch0 cell   ch1 cell   |  ahb_regs  |  walk + tables  |
    | ch1 fe    |  [B0|acc|B1] x 2       |   peak     |                 |
    | ch2 fe    |  ch2 cell   ch3 cell   |   finder   |  return queue   | east:
    | ch3 fe    |  [B0|acc|B1] x 2       |  divider   |  axis_output    | m_axis_*
    +-----------+-------[ clock root, gates, ctrl ]----+-----------------+
     south: clocks, resets, test pins (centre)

* The west strip holds each channel's capture flops, event FIFO and
  estimator, north to south in channel order, beside that channel's ``fe_``
  pins.
* A channel cell is about 31 x 34 um. Bank 0 is mirrored (pins east) and
  bank 1 unmirrored (pins west), facing each other across the accumulator.
  Cells stand in two rows, the north row filled first. We keep about 5 um
  beside each macro pin edge for hold buffers.
* Macros obstruct M1 to M4. The read buses cross them on M5 to M7.
* The peak finder stands where the channel cells' read buses meet, east of
  the channel block. The walk stage and its tables sit north-east next to
  ``ahb_regs``. The return queue and ``axis_output`` sit at the east edge.
* The gate cluster, root buffers and ``clock_reset_ctrl`` are fenced at the
  south centre.
* West and east pins are on M4, north and south pins on M5. Signals use M1
  to M7.
* The scripts find macros and regions by instance query. Three or five
  channels need no edit.

Power grid
----------

M1 and M2 carry the rails along the rows. M5 vertical and M6 horizontal
straps stand at a 5.4 um pitch. M7 vertical
straps carry the block's VDD and VSS pins. The macros' supply pins are on M4
and are joined by M5 straps laid across each macro.

Static IR drop is at most 3% per rail, 18.9 mV at 0.63 V, at the workload's
power. Each 128x64 macro counts 1.5 mW and each smaller one 0.4 mW, which is
16.6 mW at five channels, mostly in the channel block.

Margins
-------

The budgets below use the setup uncertainty of 3% of the period, 5% OCV (late
launch, early capture) and the planned leaf latency of about 300 ps. ICG setup
is read from the SS Liberty.

Accumulator cycle 3, from the SRAM read clock to the write port:

=================================================  ========
period                                             1000 ps
SRAM clock to output, 218 ps + 10%                 -240 ps
SRAM write-port setup                              -50 ps
setup uncertainty                                  -30 ps
OCV, 5% of the 240 ps region tree, both sides      -24 ps
left for compare, mux, increment and wires         656 ps
the same before the 5% late derate (656 / 1.05)    625 ps
=================================================  ========

The peak finder's read bus has the same budget, spent mostly on the route
from the far channel cell and the channel select.

Gate enable, from a flop on the ungated branch to the gate's enable pin:

=================================================  ========
period                                             1000 ps
launch at the leaf latency, 300 ps + 5%            -315 ps
capture at the gate clock pin, 60 ps - 5%          +57 ps
setup uncertainty                                  -30 ps
ICGx2 enable setup at SS                           -60 ps
left for clock to output, logic and wires          652 ps
=================================================  ========

We take this as about 650 ps. It holds only while the gate stays near the
root, which is why the planned delays go below the gates.

Port budgets count from the mean clock arrival at the registers, so the
clock latency inside the block cancels and each budget is what is left of
the period after the external delay and the setup uncertainty:

======================  ======  ======================  ================================================
ports                   period  external delay          left inside the block
======================  ======  ======================  ================================================
``fe_*`` in             2 ns    800 ps max, 50 ps min   1,140 ps for the input buffer, the route and
                                                        setup of the capture flops at the west pins
``m_axis_tready`` in    1 ns    500 ps max, 0 min       470 ps for the route and the fanout into the
                                                        skid buffer's load enables
``m_axis_*`` out        1 ns    500 ps max, 0 min       470 ps for clock to output and the route, so
                                                        the output flops stand at the east pins
``ahb_*``               4 ns    1.8 ns max, 0 min       2,080 ps in and out
``scan_*`` (func)       chain   half the period, 0 min  the scan ports carry no function with
                                                        ``scan_en`` low
======================  ======  ======================  ================================================

With a minimum external delay of 0, each input's own path must cover the
8 ps hold uncertainty and the hold time, which hold repair adds near the
pins.

Size
----

``CHANNELS`` (3 to 5, default 5) is the only size parameter. It is chosen from
the first synthesis, which gave 30,071, 37,722 and 44,242 cells for 3, 4 and
5 channels (runs, channels trial), so the built value is 5. The count splits into a per-channel part (one
``hist_channel`` with its share of the enables) and a shared part, and we
take the value whose total is nearest the planned 50,000 cells. No logic is
added to reach a size. The macros, the channel cells and the outline follow
``CHANNELS`` through the formula above.

Flat timing across a hierarchy
------------------------------

The block is one flat level with no hardened partition inside it. There are
no budgets between levels to hold against each other, and a check of flat
timing across a hierarchy does not apply. The sign-off configuration covers
the one level, and the IR-drop limit is not shared out.

RTL freeze
----------

The RTL is frozen at commit 037d436, the last change to ``rtl/`` and to the
file list of ``design.json``. At the freeze the testbench passes its twelve
runs, covers 100% of lines and 99.7% of branches, and catches 26 of 30
mutants and 17 of 20 in control logic. Equivalence, the RTL match,
structure, crossings and the gate-level runs pass on the placed netlist (run
freeze-logic). CI runs the coverage check from the freeze on. A later
change to the RTL needs a reason from a report, a review finding or a
failing test, named in its commit message.

Clock-path slew
---------------

Sign-off holds every register and SRAM clock pin to 60 ps at the typical
corner. The constraints set no clock-path transition limit, so the SDC
leaves the tree to the flow, and we build it to a tighter bar: 50 ps at the
slow corner on every pin of every tree (buffers, gates, root muxes and clock
pins). The slow corner's slew is the larger, so a tree that meets this has
10 ps and the corner difference in hand at the typical corner, which covers
the step from a placement or global-route estimate to the extracted wires
(up to 15 ps on the leaf nets of run full-pass-b).

The bar is applied in three places:

* The tree builder characterizes its buffers up to the bar
  (``configure_cts_characterization -max_slew``).
* After the trees are built, and again on global routes before the clock
  balance, every tree net whose slowest load is over the bar is mended at its
  cause. A gate or root mux driving a long wire gets a buffer of the largest
  size beside it, a far single load gets a buffer halfway, a buffer far from
  its loads moves to their centre, a smaller buffer grows to BUFx12f, and a
  BUFx12f whose slew comes from its load pins has its loads halved with a
  buffer at the centre of each half. The SRAM clock pins hang on BUFx12f
  buffers of their own.
* The trunk report reads the slew at every tree pin on the final layout at
  SS, TT and FF in both modes, and fails where a pin is over 60 ps at TT.

Rebuild margins
---------------

A rebuild of the same commit repeats exactly only at the same thread count,
and a change anywhere in the flow moves slack by a few ps. At sign-off we
therefore aim at +10 ps of setup at SS and +5 ps of hold at FF, in both
modes, over the zero that the specification requires. The routing stage
repairs setup with a margin of 10 ps and hold with 15 ps on global routes.
