source flow/setup.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_design $build_dir/6_route.odb
set_wire_rc -clock -layer M5
set start [clock seconds]

# FILL
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers

# SUPPLY PINS
# Fillers and any cell left open get their supply pins, dont_touch cells
# included (connect_supplies).
puts "dont_touch cells connected to the supplies: [connect_supplies]"
check_placement -verbose

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_masters] $build_dir/6_final.v
stream_gds $build_dir/6_final.def $build_dir/6_final.gds

# REPORTS
extract_for_corners $build_dir/6_final.spef
set area [area_sums]
set lines {}
lappend lines [format "cells %d" [cell_count]]
lappend lines [format "cell_area_um2 %.1f" [dict get $area cell]]
lappend lines [format "utilization_pct %.1f" [expr {100 * ([dict get $area cell] + [dict get $area macro]) / [dict get $area core]}]]
lappend lines [format "wire_length_um %.0f" [routed_length]]
lappend lines [format "seconds %d" [expr {[clock seconds] - $start}]]
lappend lines ""
lappend lines [clock_slack_table]
write_report 6_final.rpt [join $lines \n]
puts [join $lines \n]
report_clock_skew > $report_dir/6_final_skew.rpt
write_path_report 6_final_paths.rpt
