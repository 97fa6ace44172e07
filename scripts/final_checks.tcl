source flow/setup.tcl
source scripts/check_common.tcl

# LIMITS
# The floorplan check allows the same 3 points around the planned utilization.
set utilization_tolerance_pct 3
set utilization_limit_pct [expr {100 * $target_utilization + $utilization_tolerance_pct}]

set odb [read_checked_db $build_dir/6_final.odb FINAL_ODB FINAL_CASE]

set failures 0
proc fail {rule detail} {
  incr ::failures
  puts "FAIL $rule: $detail"
}

# CELLS AND AREA
# Fill and decap cells count for nothing, taps count for area only. Spare
# cells count in full, and are also summed apart.
set cells 0
set slvt_cells 0
set used 0.0
set spare_cells 0
set spare_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spare_cells
    set spare_used [expr {$spare_used + [$master getWidth] * double([$master getHeight])}]
  }
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  fail input "no standard cell in $odb"
  set cells 1
}
set core [$block getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
set spare_utilization [expr {100 * $spare_used / ([$core dx] * double([$core dy]))}]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]

# SLVT SHARE
if {$slvt_pct > $slvt_max_pct} {
  fail slvt [format "%d of %d standard cells are SLVT (%.1f%%), limit %d%%" $slvt_cells $cells $slvt_pct $slvt_max_pct]
}

# UTILIZATION
if {$utilization > $utilization_limit_pct} {
  fail utilization [format "%.1f%% of the core, limit %.0f%% (plan %.0f%% + %d)" $utilization $utilization_limit_pct \
    [expr {100 * $target_utilization}] $utilization_tolerance_pct]
}

# VERDICT
set lines {}
lappend lines "database $odb"
lappend lines [format "cells %d" $cells]
lappend lines [format "slvt_cells %d %.1f%% limit %d%%" $slvt_cells $slvt_pct $slvt_max_pct]
lappend lines [format "utilization_pct %.1f limit %.0f" $utilization $utilization_limit_pct]
lappend lines [format "spare_cells %d %.1f um2" $spare_cells [expr {$spare_used / ($dbu * $dbu)}]]
lappend lines [format "utilization_without_spares_pct %.1f" [expr {$utilization - $spare_utilization}]]
lappend lines [format "failures %d" $failures]
puts [join $lines \n]
if {![info exists ::env(FINAL_CASE)]} {
  write_report final_checks.rpt [join $lines \n]
}
if {$failures} {
  puts "final checks: $failures failures"
  exit 1
}
puts "final checks clean"
