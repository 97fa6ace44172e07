# Fourteen buffers between the scan_clk port and its first buffer, so every
# sink of the scan_clk domain is later by the same amount
for {set i 0} {$i < 14} {incr i} {
  set port_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [$port_net getName] -buffer_name case_scan_insertion
}
