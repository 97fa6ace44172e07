First full pass to GDS and sign-off
===================================

Runs ``full-pass-a`` and ``full-pass-b``: the whole flow with scan, from the
placement of commit 2dc76ec (RTL of commit 037d436), eight threads, through
the clock tree, routing, finish and the sign-off command. Run full-pass-a
is the clock tree of commit 31d1767 routed without a balance. Run
full-pass-b is the routing stage of commit 4c0d8d7, with the clock balance
after global routing, on the same clock tree database, built by make in its
own build folder (``make BUILD=build/pass2 route finish``).

What happened to run full-pass-a
--------------------------------

Its global route ended with overflow 0 and clk_core setup at -1.4 ps (one
endpoint), hold +8.1 ps at FF, and detailed routing converged to zero
violations in five iterations (73 minutes). The stage then stopped in its
report lines::

    Error: route.tcl, 103 invalid command name "formatntenna_violations"

The routing script had been replaced while the run was reading it, and
OpenROAD reads its command file as it goes, so the rest of the file came
from another offset. make deleted the routed database. A resumed detailed
route was stopped once run full-pass-b had reached GDS. Since then no
script is edited while a run uses it.

Run full-pass-b
---------------

============================  ========================================
stage                         result
============================  ========================================
clock tree (run a's)          309 s, 47,096 cells, 1,298 clock buffers
global route and repair       793 s, overflow 0, 47,663 cells
clock balance                 3 split nets, 38 trims (record of the
                              clock tree skew, section balance)
detailed route                5 iterations, 17,296 / 2,112 / 1,475 /
                              1 / 0 violations, 6,128 s for the stage
finish                        152 s, 57.3% utilization, 323,060 um
============================  ========================================

Slack from the finish stage on extracted parasitics (ps, worst of the
mode's clocks, both modes merged as the flow reads them):

=========  ==========  =========  ==========  =========
clock      setup SS    hold SS    setup FF    hold FF
=========  ==========  =========  ==========  =========
clk_core   +2.7        +14.2      +233.5      +0.1
clk_fe     +701.1      +15.6      +820.4      +6.3
hclk       +1454.5     +33.1      +1763.3     +7.1
scan_clk   +5627.6     +14.2      +6026.1     -0.0
=========  ==========  =========  ==========  =========

Trunk report on the extracted layout, skew / insertion in ps:

=========  ==============  ==============
clock      SS              FF
=========  ==============  ==============
clk_core   76.6 / 296.6    53.7 / 188.0
clk_fe     48.3 / 290.3    45.3 / 194.5
hclk       22.1 / 147.9    19.3 / 99.6
=========  ==============  ==============

Every regional gate stands one buffer below its root (58.7 ps at SS). The
latest clk_core region is still channel 2 (mean 262.0 ps against 221.7 to
257.9 ps for the others).

Sign-off on the finished database
---------------------------------

``signoff run signoff/quadrille_hist.toml -D build=build/pass2 --record``
on the finished database (17 minutes): 26 checks passed, two failed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.
The figures went to ``runs/signoff.csv``.

==============  =======  ====================================================
check           verdict  figure or note
==============  =======  ====================================================
lock, design,   pass     12 runs; coverage 3 of 3 items; 26 of 30 and 17 of
bench,                   20 mutants (the same survivors as the testbench
coverage,                record)
mutants
gatesim         pass     24 of 24, synthesized and final netlists
size,           pass     44,203 synthesized cells; 18 constant outputs and
structure                9 unread inputs, listed
equiv, rtl      pass     6 of 6 each, scan_en held at 0
crossings       pass     9 of 9
placement,      pass     die 18,924 um2, core 17,146 um2, cell area
macros, grid             6,507.5 um2
routing         pass     0 markers, 323,150 um of wire
drc, lvs        pass     258 rules on 41 of 204 windows drawn, 0 counted;
                         17,061 markers in 15 rules
                         that stock blocks break too; no LVS deck, pins
                         traced
parasitics,     pass
corners
slack           pass     setup +2.7 ps, hold +0.1 ps, 30,476 endpoints
sdc,            pass     17 exceptions over 770 endpoints
constrained,
exceptions
power, ir       pass     84.3 mW on the workload window, 4.45 mW of it
                         in the clock; static drop 0.84% on VDD and 0.91%
                         on VSS (limit 3%). Both are estimates, because
                         the SRAMs have typical-only views and stated
                         power
clocks          fail     13 of 6,741 clock pins over 60 ps at TT, worst
                         103.0 ps on seven flops of channel 0's front-end
                         branch
electrical      fail     22 pins over Liberty's 320 ps at SS (worst 384.5 ps
                         on two NAND2 inputs behind one BUFx2 with a 27 um
                         wire); scan_clk reaches three root muxes with no
                         buffer
goals           pass     1.0 events per channel and clk_fe cycle
==============  =======  ====================================================

The project's own checks on the same database:

=======================  =======  ===========================================
check                    verdict  figure
=======================  =======  ===========================================
trunk report             pass     as above, both corners
scan shift simulation    pass     8 chains, 1,318 shift cycles, 1,024 of
                                  1,024 samples, no mismatch
idle ratio               pass     11.35% (TT, extracted), limit 15%
SLVT share               pass     4,154 cells, 8.7%, limit 35%
utilization              fail     57.3% of the core, limit 57% (54% + 3)
testbench and four-      pass     12 runs and the four-state check with its
state check                       bad case
=======================  =======  ===========================================

The idle ratio first stopped on the routed netlist: OpenROAD's VCD reader
fails (``stoll``) on a 64-bit value whose top bit is set, which the
testbench's ``random_state`` reaches in the idle window. The dumps are now
cut to the dut's scope, which is all that the power session reads.

Causes of the misses
--------------------

* Cell area grew from 6,060 um2 placed to 6,632 um2 finished, all of it in
  buffers (+5,582 cells, +545 um2). Hold buffers are the largest part:
  4,272 cells and 311 um2. Of their 3,649 chains, 2,531 end on a scan-in
  pin, 223 on a data pin and the rest on logic and ports. Scan chains are
  stitched by place inside a domain, so a chain steps between leaves whose
  clocks land up to 76 ps apart, and a short scan-in path needs a delay
  for each such step.
* The slow pins sit behind long wires that global routing estimated short;
  the routing stage repairs slew with a 20% margin on global-route
  parasitics only.
* ``buffer_ports`` leaves clock ports alone, so scan_clk drives its three
  root muxes straight from the pin.

ECO on the routed database
--------------------------

The ECO stage repairs what sign-off failed on the finished database, with
one round on the finish stage's SPEF: a buffer for each input port that
reaches more than one cell (scan_clk), a buffer at the centre of the slow
clock pins of each clock net (60 ps at SS), ``repair_design`` with a 10%
slew margin, and hold repair to zero. On run full-pass-b it found 10 slew
and 1 capacitance violations (5 buffers), and 86 hold endpoints (107
buffers), most of them made by the clock-pin buffers.

The first attempt extracted parasitics in the ECO session before routing.
Its detailed route then reported broken connections on hundreds of nets
that the round had not touched and crashed::

    Error: checkConnectivity break, net scan_out[7]
    Segmentation fault

Extraction drops the router's patches from the database in memory, so the
stage now reads the finish stage's SPEF for its one round and extracts only
after its views are written.

With that change the ECO (run ``full-pass-b-eco``, commit fc4e88e and the
one-round change, 2,916 s) routed clean: 120 cells changed, 240 nets
rerouted, 0 router violations. It left the design worse, so the finished
database stays the judged one:

==========================  ===============  ===============
figure                      full-pass-b      full-pass-b-eco
==========================  ===============  ===============
setup, func SS (sign-off)   +2.7 ps          -37.3 ps, 48 endpoints
hold, func FF (sign-off)    +0.1 ps          -26.5 ps, 176 endpoints
slew pins over, SS          22               12
scan_clk port buffer        missing          present
clk_core skew SS / FF       76.6 / 53.7 ps   134.8 / 95.7 ps
clk_core insertion SS       296.6 ps         354.8 ps
==========================  ===============  ===============

Two of its seven clock-pin buffers went in front of SRAM clock pins
(channel 0 and channel 1, bank 1). The ECO judged clock pins at 60 ps at
SS, a stricter bar than sign-off's 60 ps at TT, and the SRAM pins, each
loading about fifty register pins, passed sign-off but not that bar. A
BUFx4 then drove what a BUFx8 had driven, so both SRAMs were clocked late:
hold failed into their write data and setup from their read data, and the
clk_core skew grew. The two NAND2 inputs behind one BUFx2 kept 384 ps of
slew, so ``repair_design`` on the finish stage's SPEF did not reach them.
What a next ECO needs: clock-pin buffers only in front of register pins and
sized to the load, the bar scaled to TT, and the long-wire slew pins fixed
by driver sizing or a buffer at the wire's midpoint, each with a hold check
after routing.

Not run on the ECO database: the idle ratio (stopped), the views, and the
sign-off checks after routing in its run (stopped once slack had failed).

With the rows of ``signoff/pending``, run ``pending-check`` (``--only
clocks,electrical`` on the finished database) reads both checks as open;
the other 26 passed in the full run above. ``make signoff`` was not run
from a clean checkout in this pass: the stages ran by make from the
committed scripts, starting from the placed database of the main build.
