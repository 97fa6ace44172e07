Runs
====

One row for each run that reached a stage and decided something. Slack is
the worst over the clocks at the named corner, in ps, with 5% OCV and the
specification's uncertainty. Hold is at FF. Area is standard-cell area in
um2 without the macros. A dash means the stage was not reached.

=================  =========  =======  =======  =======  ======  =========  ======  ======  ============================
run                commit     stage    WNS SS   TNS      hold    overflow   DRC     area    record
=================  =========  =======  =======  =======  ======  =========  ======  ======  ============================
channels-trial     561fff1    synth    --       --       --      --         --      5,478   channels trial (5 channels)
place-5ch          f5c70b8    place    +3.3     0        -7.2    --         --      5,624   first placement
cts-grt-noscan     f5c70b8    grt      +0.1     0        +10.3   0          --      --      first back-end pass
place-5ch-scan     9cbeb18    place    +2.2     0        -3.0    --         --      6,140   first placement (scan)
backend-noscan     ef99833    finish   -0.7     -0.7     +6.2    0          1,842   5,886   first back-end pass
main-scan-grt      9cbeb18+   grt      -119.5   -740.4   -38.3   0          --      --      first back-end pass
cts-cluster-full   725679c+   grt      -25.5    --       +9.7    --         --      --      clock tree skew
rtl-fixes-place    037d436    place    +36.0    0        +0.8    --         --      --      RTL timing fixes
place-fixes        2dc76ec    place    +36.0    0        -5.3    --         --      6,060   RTL timing fixes
freeze-logic       2dc76ec    place    --       --       --      --         --      --      RTL freeze
full-pass-a        31d1767    droute   -1.4     -1.4     +8.1    0          0       --      full pass
cts-balance        4c0d8d7    grt      -0.8     -0.8     +8.5    0          --      --      clock tree skew
full-pass-b        4c0d8d7    finish   +2.7     0        +0.1    0          0       6,632   full pass
full-pass-b-eco    fc4e88e+   eco      -37.3    -714.8   -26.5   0          0       --      full pass
bench-survivors    0caca3e    bench    --       --       --      --         --      --      testbench
eco-b              d4409f7    eco      +5.8     0        +0.1    0          0       --      closure
cts-reorder        eadc3ed+   cts      +21.2    0        +7.2    --         --      6,413   closure
cts-slew-c         eadc3ed+   grt      +8.9     0        +15.0   0          --      6,482   closure
cts-slew-d         f14dfe4    grt      +8.6     0        +14.8   0          --      6,486   closure
clean-1            f14dfe4    signoff  +23.6    0        +4.6    0          0       6,373   closure (release 1.0)
trunk-1.0          166641e    trunk    --       --       --      --         --      --      release 1.1 (scan_clk before)
spares-place       1362e1c    place    +36.0    0        --      --         --      6,116   release 1.1 (spares)
legs-a             37733f0+   cts      +24.1    0        +7.7    --         --      --      release 1.1 (scan legs)
legs-b             ea6ffdd+   grt      +10.3    0        +12.4   0          --      --      release 1.1 (scan legs)
legs-c             ea6ffdd+   cts      +28.0    0        +7.7    --         --      --      release 1.1 (scan legs)
legs-d             e6d3468    cts      +28.0    0        +7.5    --         --      --      release 1.1 (scan legs)
rel-a              e6d3468    grt      --       --       --      0          --      --      release 1.1 (stopped)
clean-2            8e2a99c    signoff  +11.3    0        +5.7    0          0       6,412   release 1.1 (first rebuild)
balance-a          1d96b61+   grt      +10.7    0        +15.0   0          --      --      release 1.1 (clock balance)
clean-3            e215f34    signoff  +10.8    0        +6.6    0          0       6,410   release 1.1
eco-3              e215f34    eco      +10.8    0        +3.9    0          0       --      release 1.1 (ECO stage check)
eco-e3             49d3452+   signoff  +11.2    0        +7.0    0          3       6,410   release 1.2 (ECO on clean-3)
eco-e4             bf4a6df+   eco      +25.6    0        +13.6   0          --      --      release 1.2 (route rounds)
clean-4            20e800c    signoff  +10.8    0        +6.6    0          0       6,410   release 1.2 (release 1.1 rebuilt)
eco-1.2            9e64750    signoff  +11.2    0        +7.0    0          0       6,410   release 1.2
clean-5            c6d1fad    signoff  +10.8    0        +6.6    0          0       6,410   release 1.2 (make signoff)
clean-5-eco        c6d1fad    signoff  +11.2    0        +7.0    0          0       6,410   release 1.2 (make signoff)
dev13-cts-d        344ac6e    cts      +10.1    0        +9.0    --         --      --      release 1.3 (leaf gates)
clean-6            344ac6e    grt      +8.9     0        +15.0   0          --      --      release 1.3 (balance, stopped)
dev14              a54950d    signoff  +21.8    0        +8.9    0          0       6,495   release 1.3 (balance fix)
dev15              1bfaa73+   signoff  +9.5     0        -2.4    0          0       6,513   release 1.3 (frozen outline)
exp1               1bfaa73+   grt      --       --       --      0          --      --      release 1.3 (no dummy loads, stopped)
clean-7            e40ca6c    grt      --       --       --      0          --      --      release 1.3 (EST-0104, stopped)
clean-8            8bec7f2    signoff  +15.2    0        +6.1    0          0       6,436   release 1.3
=================  =========  =======  =======  =======  ======  =========  ======  ======  ============================
