source flow/setup.tcl

load_design $build_dir/3_pdn.odb
step_done load

# GLOBAL PLACEMENT
# Synthesis buffers go, and every port gets its own buffer before placement.
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $place_congestion_target -pad_left $place_pad -pad_right $place_pad
step_done global_placement

source flow/scan_stitch.tcl
step_done scan_stitch

source flow/spares.tcl
step_done spares

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
step_done repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
step_done detailed_placement

# New buffers get their supply pins. The spares already have theirs, and
# global_connect only warns that it skips them as dont_touch.
suppress_message ODB 383
global_connect
write_db $build_dir/4_place.odb
write_verilog $build_dir/4_place.v

# REPORTS
estimate_parasitics -placement

set area [area_sums]
set cells 0
set spare_cells 0
set spare_area 0.0
set flavour_count [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}

set unconstrained [unconstrained_endpoints]
set unbounded [unbounded_crossings]
set lines {}
lappend lines [format "cells %d" $cells]
lappend lines [format "cell_area_um2 %.1f" [dict get $area cell]]
lappend lines [format "macro_area_um2 %.1f" [dict get $area macro]]
lappend lines [format "utilization_pct %.1f" [expr {100 * ([dict get $area cell] + [dict get $area macro]) / [dict get $area core]}]]
lappend lines {*}$spare_lines
lappend lines [format "spare_cells %d %.1f um2" $spare_cells $spare_area]
lappend lines [format "utilization_without_spares_pct %.1f" \
  [expr {100 * ([dict get $area cell] + [dict get $area macro] - $spare_area) / [dict get $area core]}]]
dict for {flavour count} $flavour_count {
  lappend lines [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
lappend lines [format "unconstrained_endpoints %d" [llength $unconstrained]]
lappend lines [format "unbounded_crossings %d" [llength $unbounded]]
lappend lines ""
lappend lines [clock_slack_table]
step_done timing_report
lappend lines ""
lappend lines {*}$step_times
write_report 4_place.rpt [join $lines \n]
puts [join $lines \n]

set paths [write_path_report 4_place_paths.rpt]
report_checks -path_group {path delay} -path_delay max -digits 1 >> $paths
check_setup -verbose > [file join $report_dir 4_place_check_setup.rpt]
report_design_area
