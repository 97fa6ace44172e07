source flow/setup.tcl
source flow/backend.tcl

# ROUTE_START=detailed resumes from the global route checkpoint.
set resume [expr {[info exists ::env(ROUTE_START)] && $::env(ROUTE_START) eq "detailed"}]
set ::clock_tree_built 1
load_design [expr {$resume ? "$build_dir/5_grt.odb" : "$build_dir/5_cts.odb"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set clock_bottom_layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_bottom_layer

if {!$resume} {

  # CLOCK NON-DEFAULT RULE
  # Twice the spacing on the clock layers. The width stays the default because
  # the width tables of M5 to M7 have no entry at twice it (M5 allows 0.024
  # or 0.12 um).
  set spacings {}
  foreach name [list $clock_bottom_layer M6 $max_routing_layer] {
    set layer [$tech findLayer $name]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_double_spacing -spacing $spacings
  assign_ndr -ndr clock_double_spacing -all_clocks

  # GLOBAL ROUTE
  set layer_adjustment 0.25
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
  set start [clock seconds]
  logged_global_route $report_dir/6_groute.log -verbose -congestion_iterations 30 \
    -congestion_report_file $report_dir/6_congestion.rpt -allow_congestion
  set overflow [route_overflow $report_dir/6_groute.log]
  puts "global route overflow $overflow"
  if {$overflow > 0} {
    write_db $build_dir/5_grt_failed.odb
    error "global route ends with $overflow overflow, see $report_dir/6_congestion.rpt"
  }

  # REPAIR ON GLOBAL ROUTE PARASITICS
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair_design.rpt

  # CLOCK BALANCE
  estimate_parasitics -global_routing
  source flow/clock_balance.tcl

  estimate_parasitics -global_routing
  set setup_margin 10
  set hold_margin 15
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair_timing.rpt

  # SLEW AFTER TIMING REPAIR
  # Timing repair removes and resizes buffers, and in run full-pass-b that
  # left a BUFx2 driving seven loads at 403 ps on its global route, which
  # nothing repaired again. Slew is repaired last, then hold once more.
  estimate_parasitics -global_routing
  set slew_before [sta::max_slew_violation_count]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair_slew.rpt
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair_hold.rpt
  check_placement -verbose

  # ANTENNAS
  # The ASAP7 technology LEF has no antenna rules and the library no diode,
  # so this finds nothing today. A violation stops the stage.
  set antenna_violations [check_antennas -report_file $report_dir/6_groute_antenna.rpt]
  if {$antenna_violations} {
    repair_antennas -iterations 3
    set antenna_violations [check_antennas -report_file $report_dir/6_groute_antenna.rpt]
    if {$antenna_violations} {
      error "$antenna_violations antenna violations after repair"
    }
  }

  estimate_parasitics -global_routing
  set global_seconds [expr {[clock seconds] - $start}]
  set lines {}
  lappend lines [format "overflow %d" $overflow]
  lappend lines [format "global_route_wire_length_um %s" [global_route_length $report_dir/6_groute.log]]
  lappend lines [format "cells %d" [cell_count]]
  lappend lines [format "slew_violations_before_last_repair %d" $slew_before]
  lappend lines [format "slew_violations %d" [sta::max_slew_violation_count]]
  lappend lines [format "seconds %d" $global_seconds]
  lappend lines ""
  lappend lines [clock_slack_table]
  write_report 6_groute.rpt [join $lines \n]
  puts [join $lines \n]
  write_db $build_dir/5_grt.odb
}

if {[info exists ::env(SKIP_DETAILED_ROUTE)] && $::env(SKIP_DETAILED_ROUTE)} {
  exit
}

# DETAILED ROUTE
set start [clock seconds]
set route_arguments {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_arguments -droute_end_iter $::env(DROUTE_END_ITER)
}
detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1 -drc_report_iter_step 10 {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $report_dir/6_route_antenna.rpt]
write_db $build_dir/6_route.odb

set lines {}
lappend lines [format "router_violations %d" $violations]
lappend lines [format "antenna_violations %d" $antenna_violations]
lappend lines [format "wire_length_um %.0f" [routed_length]]
lappend lines [format "cells %d" [cell_count]]
lappend lines [format "seconds %d" [expr {[clock seconds] - $start}]]
write_report 6_route.rpt [join $lines \n]
puts [join $lines \n]
