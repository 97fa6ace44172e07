# One input of a spare AOI21 left open
set inst [[ord::get_db_block] findInst ${spare_prefix}_cluster3_aoi21]
set iterm [$inst findITerm A2]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1
puts "case: [$inst getName]/A2 open"
