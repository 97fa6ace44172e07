Quadrille-HIST design review
============================

Each row is a fault shown by working a concrete case through the design:
DR rows from the review of the plan before design work, SR rows from the
second review of the revised design, RR rows from the review of release 1.0,
ER rows from the reviews of the functional ECO, first planned on release
1.0 and made on release 1.1's spares as release 1.2, and PR rows from the
reviews of the power recovery of release 1.3, and RS rows from gate-level
simulations of resets that arrive inside a flop's setup window. The fix is in
Quadrille-HIST design plan unless the row gives a reason for none. A run named ``test=NAME`` is a run of
the top-level testbench, and the other runs are flow or sign-off reports.

======  ==============================================  ========  ==============================================  ======================
id      failing case                                    severity  fix, or reason for none                         covered by
======  ==============================================  ========  ==============================================  ======================
DR-1    With every channel idle right after reset, a    high      The handshake request, synchronized on the      test=review
        walk-table write finds the readout gate shut.             ungated branch, keeps the readout enable up
        The table gets no clock, no acknowledge                   until its read data is registered. Offsets and
        returns and ``ahb_hreadyout`` stays low.                  configuration are covered the same way.
DR-2    One record is queued with ``m_axis_tready``     high      The output enable includes a queue read issued  test=review,
        high. The output gate closes after the read is            on the last edge. The channel enable holds      test=backpressure
        issued, and the record with ``m_axis_tlast``              readout until the last clear write. Every
        never reaches the skid buffer. A channel gate             issued SRAM access completes before its gate
        that closes in readout also loses the clear of            closes.
        address 127.
DR-3    After ``rst_core_n`` alone, an idle channel's   high      Every gate enable contains each reset that      test=reset_alone
        FIFO write pointer sits behind a closed clk_fe            reaches flops behind the gate, synchronized
        gate and keeps its value. The old frame's                 into that gate's clock.
        events pop out after release and give records
        for a frame that never ran.
DR-4    A reset of one domain in mid-frame leaves the   high      One channel state machine in clk_core with an   test=reset_alone,
        others running. The histogram is cleared under            ABORTING state. Commands complete only once     test=reset_handshake
        live events, a later STOP reports a partial               the core accepts or refuses them. ``rst_fe_n``
        frame, and an ARM during ``rst_fe_n`` gets                and ``rst_core_n`` abort frames, ``rst_ahb_n``
        OKAY.                                                     leaves them running.
DR-5    A frame stopped under full traffic leaves a     medium    The armed level is captured with the bus, an    test=review
        late event in the capture register when the               event is written only when both captured bits
        clk_fe gate closes, and that event enters the             are set, and the valid bit clears on the
        next frame at re-arm.                                     marker edge.
DR-6    An empty frame, or an empty class, divides 0    medium    A class with peak count 0 is empty. It is not   test=review
        by 0. The walk stage then indexes the table               divided, gives no record, and no offset steps
        with the divider's divide-by-zero result and              from or toward it. Without saturated events
        steps every offset.                                       the mean ``tot3`` is skipped. An all-empty
                                                                  frame gives one no-return record with
                                                                  ``m_axis_tlast``.
DR-7    Events to bins 2a and 2a+1 on consecutive       medium    The compare uses ``bin[7:0]`` and is qualified  test=hits, test=forward
        cycles share one address. A forward compare on            by a write on the previous edge.
        ``bin[7:1]`` hits, and bin 2a+1 is written
        with bin 2a's count plus one.
DR-8    Gates sit near 60 ps and far channel leaves     high      Each short branch gets a planned delay below    trunk report after
        near 300 ps, while ungated sinks land near 100            its gate that brings its sinks to the far       clock tree
        ps. Trees built region by region are not                  channel's latency, inside 350 ps.
        balanced, which gives about 200 ps of skew
        against 80 ps.
DR-9    The sign-off cell ceiling of 100,000 lets a     medium    None. The ceiling is twice the estimate         cell count of the
        design far above the planned 50,000 cells pass            because synthesis settings alone move the       first synthesis
        the size check.                                           count by about half. ``CHANNELS`` is set from
                                                                  the first synthesis count, and the outline
                                                                  goal added at RTL freeze bounds the area.
DR-10   With a throughput goal of 0.99, a channel can   medium    The figure counts events taken over events      test=workload
        lose 49 events in 5,000 driven cycles and                 driven per channel from the first driven cycle
        still pass, although the west bus has no                  after the arm is accepted. The goal is 1.0.
        ready.
DR-11   With a 2.0 ns bound on crossings, two bits of   medium    The bound is 1.0 ns, the fastest source period  sign-off sdc and
        a Gray pointer that steps every 1 ns can                  on a multi-bit crossing.                        constrained checks
        arrive in different steps, so clk_fe samples
        pointer 3 while the pointer is 2.
DR-12   The sign-off limits bound neither skew nor      medium    None. The sign-off clock figures count          trunk report after
        insertion delay.                                          registers only, without SRAM clock pins, and    clock tree
                                                                  are not split by domain. The trunk report
                                                                  measures both per domain over every sink and
                                                                  fails ``make signoff`` when either is over.
SR-1    After a reset the channel gate can close while  high      CLEARING and ABORTING are terms of the channel  test=reset_alone
        CLEARING or ABORTING still has clear writes to            enable until the last clear write has
        issue. The histogram is left partly cleared               completed.
        and the channel does not reach IDLE.
SR-2    ``rst_fe_n`` during READOUT cuts a frame short  high      ``rst_fe_n`` aborts only ARMED and DRAINING. A  test=reset_alone
        on the stream, and the partial frame has no               READOUT frame has no events left in the FIFO
        ``m_axis_tlast``.                                         and completes with its ``m_axis_tlast``.
SR-3    With clk_fe at half the core rate the FIFO      medium    A testbench run drives clk_fe faster than       test=forward
        never delivers events on consecutive core                 clk_core in bursts that the FIFO holds, so
        cycles, so back-to-back hits never reach the              events pop on consecutive core cycles.
        forward register.
SR-4    In armed idle the open clk_fe gate clocks the   medium    Each FIFO entry has its own clk_fe gate,        test=workload (armed
        FIFO storage of every channel each cycle, with            opened only by a write to that entry. The       idle window), idle
        no event to store.                                        storage has no reset, since only written        ratio script
                                                                  entries are read.
SR-5    ``rst_ahb_n`` arriving while an ARM copies the  medium    The configuration registers are held on the     test=reset_handshake
        configuration can give the frame a mix of old             core side, where the ARM and the reset of the
        and reset values, since the reset and the copy            configuration are in one clock domain. The
        run in different domains.                                 copy is all old values or the ARM is refused.
RR-1    In shift mode ``scan_clk`` reaches every sink   high      A planned delay on the ``scan_clk`` leg of      trunk report of
        through the three root muxes, so it is one                each root mux, built in the clock tree stage    release 1.1's clean
        domain. The trunk report measured the                     after the ``scan_clk`` port buffer and aligned  rebuild (shift
        functional domains only, and in release 1.0               again on global routes, brings each tree's      sessions)
        the hclk sinks arrive 100 to 140 ps before                arrivals to the latest tree's. The trunk
        the others, so sign-off's clock skew reads                report measures the ``scan_clk`` domain at SS,
        174.6 ps against the 80 ps of a domain.                   TT and FF.
ER-1    A ``WALK_TABLE`` write is decoded in the cycle  high      The refusal is decided in the grant cycle: the  test=locked,
        in which a channel pops its frame-end marker              ``WALK_STEP`` load select and the table's       test=backpressure (ECO
        and is granted one cycle later, with the                  write term are gated by the any-READOUT net,    testbench)
        channel already in READOUT. Decided at decode,            and the response error is set in that cycle.
        the write lands and gets OKAY.
ER-2    New logic from an unrepaired netlist drives     high      The ECO is placed on spares ahead of the        ECO sign-off timing,
        the walk-table pins, which need hold time at              release's gates at the table pins, and the ECO  both modes, SS and FF
        every corner, from flops on the ungated                   stage reports setup and hold at every changed
        branch. Hold at FF fails.                                 endpoint. Spare and hold buffers remain for
                                                                  repair.
ER-3    With the release's design file, gate            high      The ECO configuration has its own design file,  CI on the ECO
        simulation runs the 1.1 testbench on the ECO              written by make with the patched RTL and        configuration
        netlist and rtl compares it with the 1.1 RTL,             testbench. CI builds the copies before it runs
        so both fail while equivalence passes.                    that configuration's design and bench checks.
ER-4    Whole fan-in cones of the response error, read  medium    The change is cut at nets that exist in the     cells_added of the ECO
        data and grant bring in the register decode,              release, and the new gates connect to them.     sign-off
        well over 100 cells for a change of about 15
        gates.
ER-5    An ``except`` entry for fill matches no change  medium    None needed since the change moved to release   frozen check of the
        and fails the frozen check.                               1.2: base layers and fill are frozen whole,     ECO configuration
                                                                  and the configuration has no ``except``.
ER-6    Cut cone by cone, each of about eleven          high      The any-READOUT term is built once from the     ECO record (spares by
        endpoints rebuilds the five-input READOUT OR,             channels' READOUT decodes and gates the shared  kind and cluster),
        and each ``WALK_STEP`` bit gets its own mux,              terms (load select, table write term, response  cells_added
        50 to 60 gates against one NAND2 and one NOR2             error), never a register's D input.
        a cluster.
ER-7    The nearest release net to a table pin is the   high      The write term is gated at its source, ahead    hold at the four table
        pin's own net, so a new AND there takes its               of the release's write-enable gates at both     pins in the ECO record
        READOUT input without delay, against about 50             banks.                                          and sign-off
        ps of hold at the fake SRAM pins.
ER-8    The router moves wires near the new logic,      high      Only the changed nets are routed. Every other   ECO stage wiring
        clock wires and the release's worst paths                 net is held as special wiring for the route,    report, trunk report
        included, and the frozen clock tree check                 and the ECO stage compares every held net's     of the ECO database
        compares cells, places and sinks, not wires.              shapes before and after and stops on a change.
PR-1    Synthesis forms a leaf gate with its SE pin     high      Every leaf gate is an instance of the           check-floorplan rule
        tied to 0, and the scan step connects SE on               ``leaf_clock_gate`` wrapper with its test       gate_enable and its
        flops only. In shift mode the bank behind it              enable on ``scan_en``, as the regional gates    bad case, leaf-gate
        gets a ``scan_clk`` edge only when its                    have, and no gate is formed by synthesis. The   monitor in shift
        functional enable happens to be 1, so chains              floorplan and scan check fails on a clock gate
        through it lose bits. Equivalence holds                   whose SE pin is not driven from the
        ``scan_en`` at 0 and does not see it.                     ``scan_en`` port through buffers.
PR-2    The locked gate monitor binds to every ICGx2    high      Leaf gates are ICGx1 cells. ICG cells are on    test=gating on RTL and
        and the gating run expects ``CHANNELS`` + 2               the flow's don't-use list, so no repair step    netlists, leaf-gate
        clk_core gates, so a leaf gate of that cell               resizes one. The leaf gates have their own      monitor runs
        fails the gating run in RTL, mutants and gate             monitor.
        simulation.
PR-3    ``scan_clk``'s latest sink is at 321.9 ps at    high      A leaf gate hangs at the leaf level, where an   trunk report insertion
        SS, and an ICG of 35 to 50 ps with a leaf                 ungated macro's buffer hangs, and drives a      at SS, both modes
        buffer below the regional trees puts it near              buffer at its macro pin. The plan gives the
        375 ps against the 350 ps limit.                          insertion budget stage by stage.
PR-4    Run over the whole design, synthesis gates the  high      Leaf gates stand only inside the clk_core       trunk report leaf-gate
        AHB request registers at the hclk root, and               channel regions. The trunk report judges an     table and its bad case
        the trunk report fails hclk for a gate that               ICG inside a region as a leaf gate and fails
        the plan does not place.                                  one on hclk, an ungated branch or a root.
PR-5    ``make signoff`` at release 1.2's commit        medium    None in the flow. Each release is judged        README, rebuilding the
        compares its testbench and limits with the                against the limits committed with it, and the   releases
        release 1.3 lock, so its lock check fails, and            README says that an earlier commit rebuilt
        with that lock copied in the power goal fails             beside the release 1.3 lock fails the lock
        at 85.1 mW.                                               check while its other checks stand.
PR-6    The plan puts about 63 mW of release 1.2's      high      The histogram banks' port clocks are gated per  power table of release
        85.1 mW in standard cells, but the power table            port by leaf gates opened by the port's         1.2, sign-off power of
        gives 12.8 mW there. The ten histogram banks              enable. Measures on registers are sized from    release 1.3
        take 55.7 mW in their own Liberty, 1.345 pJ on            the table.
        every ``rclk`` and ``wclk`` edge whether or
        not the port is enabled, at each edge of the
        channel's clock while it is armed. Measures on
        register banks would have to save 5.1 mW of
        the 12.8 mW.
PR-7    The plan times the leaf gate and its pin        medium    The clock tree stage places each leaf gate      trunk report
        buffer at a 20 ps input slew with no wire. At             beside its pin buffer. The budget takes the     insertion, skew and
        the 40 ps that the tree allows they take 64               Liberty at a 40 ps input slew (pin at 267 ps    pin slew at SS and TT
        ps, and an ICGx1 more than about 10 um from               in func, 306 ps in shift), and the cycle 3 and
        its buffer breaks the 50 ps slew bar, whose               read-bus paths take the later pin.
        only repair adds a stage and puts the pin past
        the domain's latest sink.
PR-8    The power table counts each bank twice, once    low       None. The goal bounds sign-off's power figure,  sign-off power
        in its Liberty and once at its stated power,              which adds each macro's stated power to its
        so the baseline is 15 mW high.                            Liberty power, and the table follows that
                                                                  figure.
PR-9    Measures on register banks lower the standard   low       The idle ratio is measured again after each     idle ratio of each
        cells' power under load more than their idle              measure, and a measure that breaks it is        release 1.3 run
        power, so a 15% idle ratio that held in                   dropped.
        release 1.2 can fail.
RS-1    ``rst_fe_n`` falls 20 ps before a clk_core      high      One flop reads each clk_core synchronizer       reset split sweep
        edge while channel 0 is ARMED. The raw                    output, and the channel state, the ARM          (rst_fe_n in ARMED and
        ``fe_reset_core`` reaches the three state                 refusal, the FIFO read end and the gate         DRAINING)
        flops at different times, and the state                   enables read only that flop. The unused codes
        register takes 6. The channel waits for a                 6 and 7 lead to ABORTING.
        ``clear_done`` that never comes, STATE reads
        6 and ARM gets ERROR until ``rst_core_n``.
        A split to READOUT sends the aborted frame's
        records.
RS-2    ``rst_core_n`` falls 20 ps before an hclk       high      One hclk flop reads the ``rst_core_n``          reset split sweep
        edge while a read of ``EVENT_COUNT`` waits.               synchronizer, and the bus state machine and     (rst_core_n case) on
        ``bus_state`` takes BUS_ERROR_FIRST but                   the request toggle read only that flop.         the generic netlist
        ``ahb_hresp`` stays 0, and the read ends OKAY
        with the previous read's data.
RS-3    ``rst_core_n`` falls so that its raw            medium    The stream's flops take ``core_reset`` from     reasoning on the RTL;
        synchronizer output rises inside the setup                the one clk_core flop, so they agree on the     the sweep's netlist
        window of the stream output. ``m_axis_tvalid``            edge.                                           shows one reader of
        keeps 1 while the record flops clear, and a                                                               each clk_core
        valid beat carries a cleared record for one                                                               synchronizer output
        cycle.
RS-4    ``rst_ahb_n`` falls while the register          medium    The core end of the handshake and the           reasoning on the RTL;
        handshake is idle. The raw ``ahb_reset_core``             configuration registers both take               the sweep's netlist
        clears the request synchronizer before the                ``ahb_reset_core`` from one flop.               shows one reader of
        acknowledge toggle, the core sees a request                                                               each clk_core
        for a cycle and repeats the last access (a                                                                synchronizer output
        ``STATUS`` write can clear FRAME_DONE).
RS-5    With the flop behind ``rst_core_n``'s hclk      high      The core's response registers keep their        reset split sweep
        synchronizer, the bus side acts on the reset              value through a reset, so an acknowledge that   (rst_core_n case, fall
        from the second hclk edge after the fall. A               reaches the bus side at the first edge after    at the second edge)
        read whose acknowledge reaches it at the                  the fall ends with its own result.
        first ends OKAY, but the core's reset has
        already cleared the response: a RANGE_START
        read returns 0.
======  ==============================================  ========  ==============================================  ======================
