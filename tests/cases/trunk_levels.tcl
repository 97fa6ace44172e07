# Channel 0's clk_core gate pushed two buffers further from the root
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[gate_region $inst] eq "channel0" && [is_clock_gate $inst]} {
    set gate $inst
  }
}
set clock_pin [$gate findITerm CLK]
for {set i 0} {$i < 2} {incr i} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [[$clock_pin getNet] getName] \
    -load_pins [sta_pin $clock_pin] -buffer_name case_level
}
