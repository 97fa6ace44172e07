# Fourteen buffers between the clk_core port and its root mux, so every
# clk_core sink is later by the same amount
set input [[root_inst clk_core] findITerm A1]
for {set i 0} {$i < 14} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [[$input getNet] getName] -buffer_name case_insertion
}
