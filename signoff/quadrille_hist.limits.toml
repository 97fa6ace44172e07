kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0              # longest bound on a crossing or an asynchronous input

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fe"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.05, 0.8]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.4
macro_mw.fakeram7_64x28 = 0.4

[[goal]]
figure = "bench_channel_events_per_fe_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"         # outline at RTL freeze: 3:2, sized for 54% utilization of the scan-swapped netlist
max = 19000

[[goal]]
figure = "power_mw"             # release 1.3: at TT over the workload window, 6% below release 1.2's 85.1 mW (run clean-5)
max = 80.0
