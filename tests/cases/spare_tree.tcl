# A spare flop of the output region moved onto a leaf of channel 0
set block [ord::get_db_block]
set spare [$block findInst ${spare_prefix}_output_flop1]
set other [[[$block findInst ${spare_prefix}_channel0_flop1] findITerm CLK] getNet]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $other
puts "case: [$spare getName] clocked by [$other getName]"
