# One leaf gate's enable through a chain of the weakest buffers, each placed
# at the far corner from the one before, so every stage drives a long wire
set gate ""
foreach clock {clk_core clk_fe} {
  foreach regional [dict get [tree_walk [output_net [root_inst $clock]]] gates] {
    set walk [tree_walk [output_net $regional] 1]
    foreach inner [concat [dict get $walk leaf_gates] [dict get $walk gates]] {
      if {$gate eq "" && [[$inner findITerm ENA] getNet] ne "NULL"} {
        set gate $inner
      }
    }
  }
}
set enable [$gate findITerm ENA]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set places [list [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]] \
  [list [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
for {set i 0} {$i < 6} {incr i} {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$enable getNet] getName] -load_pins [sta_pin $enable] \
    -buffer_name case_enable -location [lindex $places [expr {$i % 2}]]
}
puts "case delays [plain_name [$gate getName]]/ENA"
