Quadrille-HIST interface
========================

This note defines what is seen at the ports and in the registers of one
Quadrille-HIST slice, in enough detail to verify the block from outside.
``CHANNELS`` is the number of SiPM channels in the slice (5 in the built
configuration, 3 to 5 supported). Channel numbers run from 0 to
``CHANNELS-1``.

This is specification 1.2. Release 1.2 implements it with each reset reaching
the core one ``clk_core`` edge earlier, so that ``m_axis_tvalid`` falls and
CLEARING and ABORTING end one edge sooner than given here. Releases 1.0 and
1.1 implement specification 1.1, which differs in two points:

* ``ID[7:0]`` reads 0x01.
* A write to ``WALK_STEP`` or to a ``WALK_TABLE`` entry while a channel is in
  READOUT gets OKAY and is performed, and a frame in READOUT then uses either
  the old or the new value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``clk_fe``
     - in
     -
     - front-end clock, 500 MHz, asynchronous to the others
   * - ``hclk``
     - in
     -
     - bus clock, 250 MHz, asynchronous to the others
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_fe_n``
     - in
     - async
     - front-end reset, active low
   * - ``rst_ahb_n``
     - in
     - async
     - bus reset, active low
   * - ``fe_valid[CHANNELS-1:0]``
     - in
     - clk_fe
     - one event on channel n in this cycle
   * - ``fe_event[48*CHANNELS-1:0]``
     - in
     - clk_fe
     - channel n's event in bits ``48n+47:48n``
   * - ``m_axis_tvalid``
     - out
     - clk_core
     - AXI4-Stream return record valid
   * - ``m_axis_tready``
     - in
     - clk_core
     - AXI4-Stream ready
   * - ``m_axis_tdata[63:0]``
     - out
     - clk_core
     - return record (see Return records)
   * - ``m_axis_tlast``
     - out
     - clk_core
     - last record of one channel's frame
   * - ``ahb_hsel`` ... ``ahb_hrdata[31:0]``
     - 
     - hclk
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]`` out
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every clock root
   * - ``scan_en``
     - in
     - scan_clk
     - 1 shifts the scan chains and holds every clock gate open
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - scan chains

Every output is driven from a flop. In functional mode ``test_mode`` and
``scan_en`` must be 0, and ``scan_out`` carries no function.

The figures of this note hold at the rated frequencies, with any phase
between the clocks. Slower clocks keep the function. Each reset is then held
for four periods of the slowest clock that it reaches, and events that arrive
faster than one per ``clk_core`` cycle can fill the event FIFO. Those lost are
counted in ``DROPPED``.

Events
------

An event is taken on every rising edge of ``clk_fe`` at which ``fe_valid[n]``
is 1 while channel n is armed (see Frame protocol). The bus has no ready and
the block never stalls it.

.. list-table::
   :header-rows: 1

   * - bits of the 48-bit event
     - field
     - meaning
   * - 23:0
     - ``rise``
     - rise time at the lowest threshold, TDC units, relative to the shot
   * - 29:24
     - ``tot0``
     - time over threshold 0, zero when the threshold was not crossed
   * - 35:30
     - ``tot1``
     - time over threshold 1
   * - 41:36
     - ``tot2``
     - time over threshold 2
   * - 47:42
     - ``tot3``
     - time over threshold 3

Estimator
---------

Each event of an armed channel is mapped with the configuration that the
channel captured when it was armed:

* ``offset = rise - RANGE_START``. The event is out of range, and is counted
  in ``OUT_OF_RANGE`` and not histogrammed, when ``rise < RANGE_START`` or
  ``offset >> BIN_SHIFT`` is above 255. Otherwise ``bin = offset >> BIN_SHIFT``
  (0 to 255).
* ``photons = w0*tot0 + w1*tot1 + w2*tot2 + w3*tot3`` (unsigned, 16 bits,
  cannot overflow).
* ``class`` is the number of the boundaries ``b0``, ``b1``, ``b2`` that
  ``photons`` is strictly greater than (0 to 3). Class 3 means saturated. The
  boundaries need not be in order.
* For every in-range event of class 3, ``tot3`` is added to the channel's
  saturated sum (16 bits) and the saturated count (12 bits) is incremented.
  When either would overflow, neither changes for the rest of the frame.

Every event popped from the channel's event FIFO, in range or not, is
counted in ``EVENT_COUNT``.

Histogram
---------

Each channel holds 256 bins by 4 classes of 16-bit counters. An in-range
event adds 1 to the counter of its bin and class, saturating at 65535. Every
event counts, including events to the same bin in consecutive core cycles
and alternating events to bins 2a and 2a+1. A counter reaches its value at
most 7 core cycles after the event leaves the event FIFO (4 in this design).
The histogram is cleared during CLEARING, ABORTING and READOUT (behind the
read), so every frame starts from zero.

Peak and centroid
-----------------

At the end of a frame each class c is searched for the bin ``p`` with the
largest count ``n(p)``; on a tie the lower bin wins. Counts of bins outside 0
to 255 are 0. A class whose largest count is 0 is empty.

For a non-empty class the position, in bins with 8 fraction bits, is::

    num = n(p+1) - n(p-1)                   (signed)
    den = n(p-1) + n(p) + n(p+1)
    q   = trunc(num * 256 / den)            (rounded toward zero, |q| < 256)
    P   = 256 * p + q                       (0 to 65535)

and the time relative to ``RANGE_START``, in 1/16 TDC units, is
``T = (P << BIN_SHIFT) >> 4``, limited to 2^23 - 1 (which can be reached only
with ``BIN_SHIFT`` above 11).

Walk correction
---------------

For classes 0 to 2 the corrected time is ``T - WALK_OFFSETc`` of the channel
(a signed 16-bit value in 1/16 TDC units), limited to 0 to 2^23 - 1.

For class 3 the walk comes from the walk table. The mean ``tot3`` of the
frame's saturated events is ``M = trunc(sum * 16 / count)`` (10 bits, 4
fraction bits, 0 to 1008). With ``i = M >> 3`` (0 to 126) and
``f = M & 7``, the walk is::

    W = E(i) + floor((E(i+1) - E(i)) * f / 8)

where ``E(i)`` is table entry i (28 bits, unsigned, 1/16 TDC units) and the
difference is signed. The corrected time is ``T - W``, limited to 0 to
2^23 - 1. Class 3 is never empty when its count is nonzero, since both come
from the same events.

Offset update
-------------

After a frame, the strongest class ``s`` is the non-empty class among 0 to 2
with the largest peak count (the lower class on a tie). If there is one, then
for every other non-empty class c among 0 to 2, with corrected times from the
offsets before the update:

* corrected time of c above that of s: ``WALK_OFFSETc += WALK_STEP``;
* below: ``WALK_OFFSETc -= WALK_STEP``;
* equal: unchanged.

Offsets saturate at -32768 and 32767. The offset of s, and offsets of empty
classes, do not change. Class 3 has no offset.

Return records
--------------

After each frame the channel sends one record for each non-empty class, in
class order, or a single no-return record when every class is empty. The last
record of the frame has ``m_axis_tlast`` set. Frames of different channels
never interleave.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tdata`` bits
     - field
     - meaning
   * - 22:0
     - ``time``
     - corrected time relative to ``RANGE_START``, 1/16 TDC units
   * - 38:23
     - ``count``
     - peak count ``n(p)`` of the class
   * - 40:39
     - ``class``
     - photon-number class
   * - 43:41
     - ``channel``
     - channel number
   * - 44
     - ``no_return``
     - 1 for the record of a frame with every class empty (``channel`` and
       ``last`` as usual, other fields 0)
   * - 45
     - ``last``
     - equal to ``m_axis_tlast``
   * - 63:46
     - reserved
     - 0

A record is one AXI4-Stream beat. ``m_axis_tvalid``, once high, stays high
with ``m_axis_tdata`` and ``m_axis_tlast`` stable until ``m_axis_tready`` is
seen high. Up to 66 records wait inside the block, 64 in the return queue and
two in the output buffer. When they are all taken, the readout of later frames
stops until the stream takes records again; nothing is lost.

Channel states
--------------

.. list-table::
   :header-rows: 1

   * - code
     - state
     - meaning
   * - 0
     - CLEARING
     - histogram being cleared after ``rst_core_n`` (128 core cycles, over at
       most 133 core cycles after ``rst_core_n`` rises)
   * - 1
     - IDLE
     - ready to be configured and armed
   * - 2
     - ARMED
     - events are taken
   * - 3
     - DRAINING
     - stopped; events already taken are being histogrammed
   * - 4
     - READOUT
     - waiting for or in peak search, walk correction and record output
   * - 5
     - ABORTING
     - histogram being cleared without records after ``rst_fe_n`` (128 core
       cycles, over at most 132 core cycles after ``rst_fe_n`` falls)

Frame protocol
--------------

* ARM (CONTROL bit 0) is accepted only in IDLE while none of the three
  resets is active. It clears the channel's ``EVENT_COUNT``,
  ``OUT_OF_RANGE``, ``SAT_TOT3`` and ``DROPPED``, captures the channel's
  configuration and moves to ARMED. Events are taken from at most 16 core
  cycles after the bus response (the time for the armed level to reach
  ``clk_fe``); a source that waits 16 core cycles after the OKAY loses no
  event.
* STOP (CONTROL bit 1) is accepted only in ARMED and moves to DRAINING.
  Events are taken until the armed level has fallen in ``clk_fe``, at most 16
  core cycles after the response. Every event taken before that is counted.
* When the last event of the frame has been histogrammed the channel moves to
  READOUT. Channels in READOUT are served one at a time, in the order in which
  they entered READOUT (the lower channel first when they entered together).
  The histogram is read and cleared, the records are written, the walk
  offsets are updated, FRAME_DONE is set and the channel returns to IDLE.
* A command that is not accepted gets an ERROR response and changes nothing.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Each must be held low for at least 16 ns, four cycles of ``hclk``, the
slowest clock that every reset reaches. In ``hclk``, ``rst_core_n`` passes two
synchronizer stages and the flop behind them, and the synchronous resets take
it at the next edge. In ``clk_core`` the same path and one cycle for the clock
gates to open take five cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_core_n``
     - Resets all core logic: every channel's state, status and captured
       configuration, the event FIFOs at both ends, the peak search, walk
       stage, return queue and stream (``m_axis_tvalid`` falls; records not
       yet taken are lost), the walk offsets (to 0), ``WALK_STEP`` (to 0) and
       the core end of the bus handshake. The configuration registers are
       reset. The walk table is not. After release every channel is in
       CLEARING, then IDLE.
   * - ``rst_fe_n``
     - Resets the front-end logic and the event FIFOs at both ends. Channels
       in ARMED or DRAINING move to ABORTING, then to IDLE with ABORTED set,
       and send no record. A channel in READOUT completes its frame normally.
       Other states are unchanged.
   * - ``rst_ahb_n``
     - Resets the bus interface, both ends of the bus handshake and the
       configuration registers (RANGE_START, BIN_SHIFT, WEIGHTS, BOUNDARY01,
       BOUNDARY2). Frames in progress continue with the configuration they
       captured at ARM, and their records are sent.

While ``rst_fe_n`` is low no event is taken. After it rises, the ``clk_fe``
side leaves reset on the second rising edge of ``clk_fe``, and the armed level
then needs two more edges through its synchronizer and one into the capture
register. The first event that can be taken is therefore the one sampled at
the fifth rising edge of ``clk_fe`` after the release. It is taken when the
channel's ARM was accepted before the third of those edges, and no event
sampled earlier is ever taken. ``rst_core_n`` reaches ``clk_fe`` through the
same two stages, but after it a channel can be armed only once CLEARING has
ended. ``rst_ahb_n`` does not stop an armed channel from taking events.

From the second ``hclk`` edge after ``rst_ahb_n`` falls, ``ahb_hreadyout`` is
1 and ``ahb_hresp`` is 0 until the bus interface leaves reset, while no
transfer is presented. Masters drive IDLE while the bus is in reset. A
transfer in progress when ``rst_ahb_n`` falls, or sampled at the first
``hclk`` edge after the fall, is abandoned and may or may not take effect. One
sampled at a later edge gets the two-cycle ERROR and changes nothing.

From the third ``clk_core`` edge after ``rst_core_n`` falls (the fourth when
the fall meets an edge), ``m_axis_tvalid`` is 0, and a record taken before
that edge is whole.

A bus access that needs the core end (every register except ``ID``) gets
ERROR while ``rst_core_n`` is active or has not yet been seen released by the
bus side. The bus side sees the fall at the second ``hclk`` edge after it
(the third when the fall meets an edge). An access that ends at an earlier
edge was performed before the fall and ends with its own response. ARM gets
ERROR while any reset is active.

Bus interface
-------------

The slave takes 32-bit accesses (``ahb_hsize`` = 2) to word-aligned
addresses. Any other size, an unaligned address, or an unmapped address gets
the two-cycle ERROR response and changes nothing. IDLE and BUSY transfers get
a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are
ignored. ``ID`` is answered without wait states. Every other access waits
(``ahb_hreadyout`` low) while it is passed to the core clock and back, and
completes with OKAY or ERROR. A write completes only when the core has
performed or refused it, so a following read sees its effect. Reads of
reserved bits return 0. A write to a read-only register gets OKAY and changes
nothing.

Every access whose address phase is sampled at the first or second rising
``hclk`` edge after ``rst_ahb_n`` rises (also the third, when the release
meets the first edge), ``ID`` included, gets ERROR and changes nothing,
because the release is still passing the bus side's reset synchronizer.
While the bus side has not yet seen ``rst_core_n`` released, every access
other than ``ID`` gets ERROR.

Registers
---------

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - R
     - [31:16] 0x5148, [15:8] ``CHANNELS``, [7:0] 0x02
   * - 0x004
     - ``WALK_STEP``
     - R/W
     - [7:0] offset step, 1/16 TDC units (0 disables the update)
   * - 0x008
     - ``STATUS``
     - R/W1C
     - [n] FRAME_DONE of channel n, [8+n] ABORTED of channel n; writing 1
       clears a bit
   * - 0x800 + 4i
     - ``WALK_TABLE[i]``
     - R/W
     - [27:0] entry i (i = 0 to 127)

Channel registers, at 0x100 + 0x40 n for channel n:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x00
     - ``CONTROL``
     - W
     - [0] ARM, [1] STOP, [31:2] ignored. Exactly one of ARM and STOP must be
       set, or ERROR. Reads 0.
   * - 0x04
     - ``STATE``
     - R
     - [2:0] state code
   * - 0x08
     - ``RANGE_START``
     - R/W
     - [23:0]
   * - 0x0C
     - ``BIN_SHIFT``
     - R/W
     - [3:0]
   * - 0x10
     - ``WEIGHTS``
     - R/W
     - [7:0] w0, [15:8] w1, [23:16] w2, [31:24] w3
   * - 0x14
     - ``BOUNDARY01``
     - R/W
     - [15:0] b0, [31:16] b1
   * - 0x18
     - ``BOUNDARY2``
     - R/W
     - [15:0] b2
   * - 0x1C
     - ``EVENT_COUNT``
     - R
     - [31:0] events taken in the current or last frame
   * - 0x20
     - ``OUT_OF_RANGE``
     - R
     - [15:0] out-of-range events, saturating
   * - 0x24
     - ``SAT_TOT3``
     - R
     - [15:0] saturated sum of ``tot3``, [27:16] saturated count
   * - 0x28
     - ``DROPPED``
     - R
     - [15:0] events lost to a full event FIFO in the last frame, saturating
   * - 0x2C
     - ``WALK_OFFSET0``
     - R/W
     - [15:0] signed walk offset of class 0 ([31:16] read 0)
   * - 0x30
     - ``WALK_OFFSET1``
     - R/W
     - [15:0] class 1
   * - 0x34
     - ``WALK_OFFSET2``
     - R/W
     - [15:0] class 2

Reset values are 0. ``STATE`` reads 0 (CLEARING) right after ``rst_core_n``.
After a frame aborted by ``rst_fe_n``, ``EVENT_COUNT``, ``OUT_OF_RANGE``,
``SAT_TOT3`` and ``DROPPED`` hold what the frame had counted when the reset
arrived, until the next ARM.
``DROPPED`` is updated when the frame's last event reaches the core; the
block takes one event per core cycle, twice the peak event rate, so it stays
0 in normal use.

Accesses that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two events to one bin and class in consecutive core cycles
     - both count
   * - events alternating between bins 2a and 2a+1
     - each counts in its own bin
   * - write to ``RANGE_START``, ``BIN_SHIFT``, ``WEIGHTS``, ``BOUNDARY01``,
       ``BOUNDARY2`` or ``WALK_OFFSETc`` of a channel that is not IDLE
     - ERROR, nothing changes
   * - write to ``WALK_STEP`` or to a ``WALK_TABLE`` entry while any channel
       is in READOUT
     - ERROR, nothing changes. The check is made in the core cycle that
       grants the write, which for ``WALK_STEP`` is the cycle in which the
       core executes the request and for the table the cycle in which the
       table is granted to the bus access. A write is therefore also refused
       when a channel enters READOUT between its address phase and that
       cycle. Reads get OKAY as usual. Software can change the table and
       ``WALK_STEP`` between frames, and a refused write can be retried once
       no channel is in READOUT.
   * - ``WALK_TABLE`` access in the core cycle of a class-3 walk lookup
     - the lookup reads the table first, with the entries as they were before
       the access. The access waits that one core cycle and is then granted,
       and a read completes with its own entry. A write is checked against
       READOUT at that grant, after the wait. Nothing else in the walk stage
       delays a table access. A write is seen by lookups that start after its
       response.
   * - ``WALK_TABLE`` write waiting in the core when ``rst_core_n`` is
       asserted
     - the entry is written on the first core clock edge of the reset,
       unless a channel is in READOUT at that edge, and the bus gets ERROR.
       The walk table is not reset, so a retry writes the same entry.
   * - ARM or STOP during any reset
     - ERROR (ARM); STOP gets ERROR unless the channel is ARMED and the core
       end is out of reset
   * - a full return queue
     - readout pauses; events of armed channels are still taken
   * - W1C of a STATUS bit in the cycle it is set
     - the bit stays set
