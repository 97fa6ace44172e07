# A spare flop stitched into chain 0 between its first and second flops
set block [ord::get_db_block]
set spare [$block findInst ${spare_prefix}_channel0_flop1]
lassign [dict get [trace_chain 0] flops] first second
set tie [[$spare findITerm SI] getNet]
$tie setDoNotTouch 0
[$spare findITerm SI] disconnect
$tie setDoNotTouch 1
[$spare findITerm SI] connect [[$first findITerm QN] getNet]
set link [odb::dbNet_create $block case_spare_link]
[$spare findITerm QN] connect $link
[$second findITerm SI] disconnect
[$second findITerm SI] connect $link
puts "case: [$spare getName] between [$first getName] and [$second getName]"
