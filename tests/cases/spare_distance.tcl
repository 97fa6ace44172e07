# Every cluster shifted 15 um east, which leaves the cells along the west
# edge uncovered
set block [ord::get_db_block]
set shift [expr {15 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_cluster* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
  }
}
puts "case: clusters shifted 15 um east"
