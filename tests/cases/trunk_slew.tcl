# One register of channel 0 clocked through the weakest buffer of the kit and
# moved to the far corner of the core, so its clock pin alone turns slow
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[gate_region $inst] eq "channel0" && [is_clock_gate $inst]} {
    set gate $inst
  }
}
set register [[lindex [dict get [tree_walk [output_net $gate] 1] sinks] 0] getInst]
set clock_pin [$register findITerm CLK]
insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$clock_pin getNet] getName] \
  -load_pins [sta_pin $clock_pin] -buffer_name case_slow
set core [$block getCoreArea]
$register setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 10800}]
puts "case slows [$register getName]/CLK"
