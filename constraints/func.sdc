# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fe -period 2000 [get_ports clk_fe]
create_clock -name hclk -period 4000 [get_ports hclk]

# The flow times shift together with the functional mode, so it adds scan_clk,
# which the root muxes pass as a second clock. Sign-off reads this file
# without it, and reads shift.sdc for the shift mode.
set merged [expr {[info exists ::merged_modes] && $::merged_modes}]
if {$merged} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
if {$merged} {
  # test_mode and scan_en stay free in the flow. scan_clk and the functional
  # clocks leave the root muxes on the same nets but never together.
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_fe hclk}]
} else {
  # The scan clock muxes pass the functional clocks and every scan flop takes D.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The tester clock is idle in functional mode.
  set_case_analysis 0 [get_ports scan_clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the margin.
foreach macro {fakeregfile_128x64 fakeram7_64x28 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# EVENT BUSES, WEST, CLK_FE
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 800 [get_ports {fe_valid[*] fe_event[*]}]
set_input_delay {*}$fe_clock -min 50 [get_ports {fe_valid[*] fe_event[*]}]

# AXI4-STREAM, EAST, CLK_CORE
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 500 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# AHB-LITE, NORTH, HCLK
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_clock -max 1800 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 1800 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0 $ahb_outputs

# SCAN CHAIN ENDS
# scan_in and scan_out carry nothing while scan_en is low. Each pair is timed
# on its own chain's clock (chains 0 to 4 clk_core, 5 and 6 clk_fe, 7 hclk)
# with half of that period outside.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$fe_clock -max 1000 [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$fe_clock -min 0 [get_ports {scan_in[5] scan_in[6]}]
set_output_delay {*}$fe_clock -max 1000 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$fe_clock -min 0 [get_ports {scan_out[5] scan_out[6]}]
set_input_delay {*}$ahb_clock -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0 [get_ports {scan_out[7]}]

# SHIFT BUDGETS IN THE FLOW
# The tester budgets of shift.sdc, added to the functional ones. scan_en gets
# one too, so that its tree is timed on scan_clk.
if {$merged} {
  set scan_clock [at_mean_arrival scan_clk]
  set held [get_ports {clk_core clk_fe hclk scan_clk test_mode rst_core_n rst_fe_n rst_ahb_n}]
  set tester_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $held $port] < 0} {
      lappend tester_inputs $port
    }
  }
  set_input_delay {*}$scan_clock -max 3000 -add_delay $tester_inputs
  set_input_delay {*}$scan_clock -min 0 -add_delay $tester_inputs
  set_output_delay {*}$scan_clock -max 3000 -add_delay [all_outputs]
  set_output_delay {*}$scan_clock -min 0 -add_delay [all_outputs]

  # In run dev15 the scan-in path of chain 5 finished 2.4 ps short of hold
  # at FF in shift, against the flow's 15 ps margin on global routes, so the
  # flow takes the scan inputs 30 ps early.
  set_input_delay {*}$scan_clock -min -30 -add_delay [get_ports {scan_in[*]}]
}

# RESETS
# Each reset asserts asynchronously and is released through a synchronizer on
# its own clock, so it is bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_ahb_n}]
# No hold relation exists between a reset pin and the clocks.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_ahb_n}]

# CROSSINGS
# Event FIFO write pointer (Gray, two-flop synchronizer) and the entries that it covers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# clk_fe and clk_core are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# Event FIFO read pointer and the armed level, both synchronized into clk_fe
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# clk_core and clk_fe are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# AHB request handshake and its held write data, synchronized into clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# hclk and clk_core are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# AHB acknowledge and its held read data, synchronized into hclk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# clk_core and hclk are asynchronous: no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
