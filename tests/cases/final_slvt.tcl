# Every other LVT and RVT cell swapped to its SLVT twin
set swapped 0
set visited 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  if {[string match TAPCELL* $name] || [$inst isDoNotTouch] || [incr visited] % 2} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"
