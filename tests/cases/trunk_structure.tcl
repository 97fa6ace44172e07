# Channel 0's clk_core gate without its clock, so the region drops out of the trunk
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[gate_region $inst] eq "channel0" && [is_clock_gate $inst]} {
    set gate $inst
  }
}
[$gate findITerm CLK] disconnect
