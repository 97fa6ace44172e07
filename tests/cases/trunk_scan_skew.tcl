# Ten buffers on the scan_clk leg (B1) of the clk_core root mux, so the clk_core
# tree alone is about 150 ps later in shift mode
set input [[root_inst clk_core] findITerm B1]
for {set i 0} {$i < 10} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$input getNet] getName] \
    -load_pins [sta_pin $input] -buffer_name case_scan_delay
}
