# One spare NAND2 loses its dont_touch, as a repair step would leave it
set inst [[ord::get_db_block] findInst ${spare_prefix}_cluster0_nand2]
$inst setDoNotTouch 0
puts "case: [$inst getName] no longer dont_touch"
