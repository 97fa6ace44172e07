# DESIGN
set design quadrille_hist
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# The installed ORFS platform files are read in place, never copied.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform_dir $flow_home/platforms/asap7

# LVT comes first: flops, tie cells and hold buffers are taken from it
set vt_flavours {L SL R}
set slvt_max_pct 35

# Cells on dont_use in every stage. DFFHQx4 and DFFLQx4 have no scan twin, and the
# platform's own list bars the x1p and xp sizes, SDF and ICG from mapping.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set bank_master fakeregfile_128x64
set table_master fakeram7_64x28
set queue_master fakeregfile_32x46
set macro_masters [list $bank_master $table_master $queue_master]

# SYNTHESIS
set synth_clock_period 1000
set synth_abc_script abc_speed

# FLOORPLAN
set aspect_ratio 1.5
set target_utilization 0.54
set die_height 112.32                 ;# frozen outline, 168.48 x 112.32 um
# Eight rows between core and die leave the edge pins their escape, and give
# the frozen outline's core 3.4% more area than the first twelve rows did.
set core_margin 2.16
set macro_halo 1.0
set pin_edge_channel 5.0
set tap_distance 25

# Channel cells: bank 0 mirrored with its pins east, bank 1 with its pins west,
# facing each other across the accumulator.
set accumulator_width 14.3
set channel_cell_spacing 4.0
set channel_row_spacing 6.0
set west_strip_width 24.0
set south_strip_height 14.0
set east_strip_width 30.0
# Histogram banks are told apart by these patterns on their instance paths
set channel_pattern {channel[^0-9]*([0-9]+)}
set bank_pattern {bank_?([01])\.}
set bank_orientation {0 MY 1 R0}
set table_orientation R0
set queue_orientation MY

# clock_reset_ctrl, with the regional clock gates, is fenced at the south centre
set fence_modules {clock_reset_ctrl}
set fence_utilization 0.45
set fence_aspect 3.0

set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_span 30.0

set min_routing_layer M2
set max_routing_layer M7

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set m7_offset 2.0
set macro_m5_width 0.12
set macro_m5_spacing 0.072
set macro_m5_pitch 2.16
set m6_m7_cut_pitch {0.078 0.078}

# PLACEMENT
set place_density 0.65
# RUDY reads 1.01 to 1.05 here however far the cells are inflated, so the
# stock target of 1.01 only adds routability rounds that are then reverted.
set place_congestion_target 1.05
set place_pad 1
set slew_margin 20
set cap_margin 20

# CLOCK TREE
# Slew target of every clock-tree pin at the slow corner, in ps. Sign-off
# holds clock pins to 60 ps at the typical corner, and the slow corner's
# slew is the larger, so a tree built to this meets it with margin.
set clock_slew_target 50

# SCAN
# Clock of each chain, chain n running from scan_in[n] to scan_out[n]
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_fe clk_fe hclk}
set scan_port_buffer BUFx2_ASAP7_75t_[lindex $vt_flavours 0]

# SPARE CELLS
# Each cluster holds one cell of every kind below, with a tie cell that holds
# all their inputs low. The hold buffer is the RVT BUFx2 that hold repair
# picks, so a metal-only hold fix matches the flow's own.
set spare_prefix spare
set spare_cluster_cells {
  inv    INVx2_ASAP7_75t_L
  buf    BUFx4_ASAP7_75t_L
  hold   BUFx2_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  aoi21  AOI21x1_ASAP7_75t_L
  oai21  OAI21x1_ASAP7_75t_L
  xor2   XOR2x2_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_[lindex $vt_flavours 0]
# Distances are |dx| + |dy| from a standard cell's centre to the centre of
# its nearest cluster, in um. Clusters are placed for the step, and the
# limit leaves 2 um for legalization.
set spare_step 18.0
set spare_distance_limit 20.0

# Spare scan flops on the leaves of each gated region, named as gate_region
# names them. They stay off the scan chains.
set spare_flop SDFHx1_ASAP7_75t_[lindex $vt_flavours 0]
set spare_flops_per_region 2
set spare_flop_regions {
  clk_core {channel0 channel1 channel2 channel3 channel4 readout output}
  clk_fe   {fe_channel0 fe_channel1 fe_channel2 fe_channel3 fe_channel4}
}
