# The SE pin of the first leaf clock gate tied low by a tie cell of its own,
# as if its test enable had been left at 1'b0
set block [ord::get_db_block]
set gate [lindex [instances_of ICGx1_*] 0]
if {$gate eq ""} {
  set gate [lindex [instances_of ICG*] 0]
  puts "case: no leaf clock gate, [$gate getName] taken instead"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_gate_enable_tie]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block case_gate_enable_low]
[$tie findITerm L] connect $low
set enable [$gate findITerm SE]
$enable disconnect
$enable connect $low
puts "case: [$gate getName]/SE tied low"
