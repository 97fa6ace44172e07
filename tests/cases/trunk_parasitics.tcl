# A routed wire on the clk_core port net alone, so the session takes the
# layout for routed and extracts almost nothing
set net [[ord::get_db_block] findNet clk_core]
set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [$box yMax]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder end
