Trunk report of run clean-1
===========================

Excerpt of ``reports/trunk_report.rpt`` from ``make signoff`` in a clean
checkout of commit f14dfe4 (run clean-1, eight threads), on the finished
layout with extracted parasitics. Latencies, skew and insertion are in ps,
per domain over every sink (SRAM clock pins included), and each regional
gate's latency is measured from its root. The measured idle ratio of the
same run is in the README's target table.

::

    trunk report 6_final, extracted parasitics, corners SS, TT, FF in modes func and shift
    limits: insertion 350 ps and skew 80 ps per domain, gates at most 2 buffers below the root, clock-tree pin slew 60 ps at TT

    domain      sinks   SS_ins/skew   TT_ins/skew   FF_ins/skew
    clk_core     4293    302.8/63.3    230.4/48.1    191.4/40.7
    clk_fe       2384    320.2/54.3    248.4/42.8    210.2/38.3
    hclk           90    178.2/41.2    137.9/31.7    116.7/26.5

    gate                   levels    SS_ps    TT_ps    FF_ps
    clk_core channel0           1     58.4     43.7     35.8
    clk_core channel1           1     58.1     43.5     35.5
    clk_core channel2           1     58.2     43.6     35.6
    clk_core channel3           1     58.4     43.7     35.8
    clk_core channel4           1     59.2     44.5     36.6
    clk_core output             1     59.0     44.3     36.4
    clk_core readout            1     59.0     44.3     36.4
    clk_fe fe_channel0          1     56.1     42.3     35.1
    clk_fe fe_channel1          1     55.6     41.8     34.5
    clk_fe fe_channel2          1     56.0     42.2     35.0
    clk_fe fe_channel3          1     55.9     42.2     34.9
    clk_fe fe_channel4          1     55.9     42.1     34.9

    mode   corner   pins  worst_ps  over_60 result    over_60 by kind                          worst pin
    func   SS       9400      57.0        0 reported                                           channel_1_u_channel_u_bank1_u_macro_clock5137/Y
    func   TT       9400      41.8        0 pass                                               clkload281/A
    func   FF       9400      39.8        0 reported                                           clkload281/A
    shift  SS       9402      57.0        0 reported                                           channel_1_u_channel_u_bank1_u_macro_clock5137/Y
    shift  TT       9402      41.8        0 pass                                               clkload281/A
    shift  FF       9402      39.8        0 reported                                           clkload281/A
