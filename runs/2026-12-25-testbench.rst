Testbench, mutants and coverage
===============================

Runs ``bench-5ch``: ``signoff run signoff/quadrille_hist.toml --only
lock,design,bench``, then ``--only mutants`` and ``--only coverage``, each
with its own ``--out``, at commit 10ae704 (the RTL of a494182).

Run ``bench-survivors``: ``signoff run signoff/quadrille_hist.toml --only
bench,mutants,coverage`` and ``--only design``, each with its own ``--out``,
on the testbench of e7ed916 (RTL unchanged since the freeze). It adds the
walk-table sweep to the ``backpressure`` run, the release sweep to the
``reset_handshake`` run, and an extra bench of two runs (``gating``, and
``backpressure`` at a 7 ns hclk) that counts for mutants and coverage but not
at a release.

Result
------

=========================================  ====================  ==========================
figure                                     bench-5ch             bench-survivors
=========================================  ====================  ==========================
runs passing                               12 of 12              12 of 12, and 2 of 2 extra
wall time of the twelve runs               8.4 s                 22.0 s on a loaded machine
                                                                 (limit 40 s), extra 3.6 s
``channel_events_per_fe_cycle``            1.000000              1.000000 (goal at least 1.0)
mutants caught over all modules            26 of 30              30 of 30 (bar 26); 28 of 30
                                                                 by the twelve runs alone
mutants caught in control logic            17 of 20              19 of 20 (bar 14); 17 of 20
                                                                 by the twelve runs alone
lines covered                              638 of 638            638 of 638
branches covered                           334 of 335            335 of 335, by the twelve
                                                                 runs alone
=========================================  ====================  ==========================

Faults the testbench found
--------------------------

The ``reset_handshake`` run, which sweeps ``rst_ahb_n`` across an ARM, found
two faults in the bus unit before they were fixed in a494182:

* A reset rising in the core cycle before the ARM was accepted cleared the
  configuration on the accepting edge, so the frame ran on zeros (one
  no-return record where four returns were expected). The configuration is
  now reset one core flop after the synchronizer, and the ARM decision reads
  the same flop.
* The bus side finished a two-cycle ERROR response inside its own reset. It
  now returns to READY with OKAY on the first edge of the reset.

Surviving mutants
-----------------

Seven mutants survived ``bench-5ch``, and the draw of ``bench-survivors``
holds the same seven. None was removed by changing the design.

=================================================  ==========================  =====================================
mutant                                             killed by                   how
=================================================  ==========================  =====================================
a FIFO entry gate's test enable stuck at 0         ``gating`` (extra)          with ``test_mode`` and ``scan_en``
                                                                               high, each of the 52 gates must pass
                                                                               every ``scan_clk`` edge
walk-table bank 1 clocked on the falling edge      ``backpressure``            a bank-1 read granted in the cycle
                                                                               after a lookup returns the lookup's
                                                                               word
front-end reset synchronizer's first stage         ``reset_handshake``         an event at the fourth ``clk_fe``
stuck at 0                                                                     edge after ``rst_fe_n`` is taken
``pipeline_busy`` stuck at 1                       ``gating`` (extra)          channel 0's gate passes edges with
                                                                               the block idle
the channel enable's pointer compare stuck at 1    ``gating`` (extra)          as above
the walk-table lookup issued for every class       ``backpressure`` at a 7 ns  a read against the TIME step of
                                                   hclk (extra)                class 1 waits one hclk cycle more
                                                                               than on an idle block
=================================================  ==========================  =====================================

Later repeats drew the peak finder's ``busy`` stuck at 1 in place of the
FIFO entry gate, which they set aside as scan-only. It keeps the readout gate
open, and a local build with it fails the ``gating`` run.

The lookup for every class costs a table access one core cycle. At the
bench's 4:1 ratio of hclk to clk_core that cycle never moves the response
across an hclk edge (the sweep's access that waits for the real lookup also
shows 4 wait states), so the extra run repeats ``backpressure`` at 7 ns.

One mutant remains, the estimator's stage-2 marker reset to 1 (control logic).
The pipeline reset holds the marker at 1 through CLEARING and ABORTING, so
``frame_end`` pulses once on the first edge after the clear. The channel is
IDLE on that edge and the next, and ``channel_ctrl`` reads ``frame_end`` only
in DRAINING, which is two bus handshakes (an ARM and a STOP) away. The pulse
also keeps the channel gate open for one more edge. Nothing changes at a port
in either mode, since test mode runs the same sequence on ``scan_clk``.

Walk-table access against a lookup
----------------------------------

With the return queue full, one cycle of ``m_axis_tready`` lets one record
out, and the next class's TIME step follows it by a fixed number of core
cycles. The sweep moves the class-1 TIME step and the class-3 lookup one core
cycle per frame across a table read or write. The access that waits for the
lookup (``ahb_regs`` line 399, the branch that no run reached) is now taken
by one read and one write, as a local build that prints in that branch
shows. Each read returns its entry, each write is read
back, the whole table is read back afterwards and every record matches the
model. The writes go to entries that no lookup reads, so the check of the
order is that neither disturbs the other. A write to the entry that the
lookup itself reads is not made.

The sweep also showed that the block holds 66 records with ``m_axis_tready``
low, two in the output buffer and 64 in the queue, where the interface said
64. Quadrille-HIST interface, section Return records, now says 66, and
Quadrille-HIST integration notes still give 64.

Gate level and what was not run
-------------------------------

``signoff run ... --only gatesim -D build=build/pass2``, on the finished
database of full-pass-b, passes 24 of 24 items: every run of the twelve on
the synthesized and the final netlist from three random starts and from all
ones, the changed ``backpressure`` and ``reset_handshake`` runs included.
The extra bench takes no part in ``gatesim`` or at a release, so its four
kills count only in CI. ``tb/run.sh`` runs both extra runs as well, and
rejects ``tests/cases/gating_open_channel.sed``, which holds the channel
gates open. No full sign-off run was made.
