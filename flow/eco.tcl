source flow/setup.tcl
source flow/backend.tcl

set ::clock_tree_built 1
load_design $build_dir/6_final.odb
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# One round a session. Extraction drops the router's patches, and the
# router then finds broken connections on nets that the round never touched
# (checkConnectivity, then a crash), so the round times on the finish stage's
# SPEF and extracts only after its views are written.
set rounds 1
# Small margins, because each repaired net is rerouted: the routing stage
# already left 10 ps of hold and 20% of slew on global-route parasitics.
set hold_margin 0
set eco_slew_margin 10
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffer BUFx4_ASAP7_75t_SL

# Sign-off holds clock pins to 60 ps at the typical corner, which the ECO
# session does not load. The slow corner reads about 10% higher, so the
# limit here is 60 ps at SS.
set clock_slew_limit 60.0
set clock_slew_buffer BUFx4_ASAP7_75t_SL

proc worst_slacks {} {
  return [list [worst_slack -max] [worst_slack -min]]
}

# Input ports that reach more than one cell straight from the pin.
# buffer_ports leaves clock ports alone, and scan_clk feeds three root muxes.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 1} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Clock nets whose register or SRAM clock pins see a slow edge, each with
# those pins. Slew is the worse of the two corners, which the slow one sets.
proc slow_clock_pins {limit} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_buffer $inst] || [is_clock_gate $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
      set slew [get_property [sta_pin $iterm] slew_max_rise]
      if {$slew ne "" && $slew > $limit} {
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
  }
  return $groups
}

# Placement of every instance, to find what a repair added, resized or moved
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

foreach view {odb def v} {
  file copy -force $build_dir/6_final.$view $build_dir/7_eco.$view
}

# ROUNDS
# The round repairs on extracted parasitics, legalizes only what changed,
# strips the wires of every net on a changed cell and routes again.
set start [clock seconds]
set changed_total 0
set history {}
for {set round 1} {$round <= $rounds} {incr round} {
  foreach corner [get_scenes *] {
    read_spef -corner $corner $build_dir/6_final.spef
  }
  lassign [worst_slacks] setup hold
  set slews [sta::max_slew_violation_count]
  set ports [unbuffered_ports]
  set slow_clocks [slow_clock_pins $clock_slew_limit]
  lappend history [format "round %d before: setup %.1f ps, hold %.1f ps, %d slew violations, %d unbuffered ports, %d slow clock nets" \
    $round $setup $hold $slews [llength $ports] [dict size $slow_clocks]]
  if {$setup >= 0 && $hold >= 0 && !$slews && ![llength $ports] && ![dict size $slow_clocks]} {
    break
  }

  remove_fillers
  set before [placement_snapshot]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # insert_buffer crashes in the legalizer's macro check unless the placer
  # has run once in the session. With every cell locked this moves nothing.
  detailed_placement
  global_route -start_incremental
  foreach bterm $ports {
    set net [$bterm getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name [$bterm getName]_input \
      -location [centre [$net getITerms]]
  }
  dict for {name pins} $slow_clocks {
    insert_buffer -buffer_cell $clock_slew_buffer -net $name -load_pins [lmap iterm $pins {sta_pin $iterm}] \
      -buffer_name clock_slew -location [centre $pins]
    assign_ndr -ndr clock_double_spacing -net [[[lindex $pins 0] getNet] getName]
  }
  if {$slews} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  detailed_placement

  # Nets on new, resized or moved cells lose their wires
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set route_arguments {}
  if {[info exists ::env(DROUTE_END_ITER)]} {
    lappend route_arguments -droute_end_iter $::env(DROUTE_END_ITER)
  }
  detailed_route -output_drc $report_dir/7_eco_drc_$round.rpt -verbose 1 {*}$route_arguments
  set fillers {}
  foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  write_db $build_dir/7_eco.odb
  write_def $build_dir/7_eco.def
  write_verilog -remove_cells [physical_masters] $build_dir/7_eco.v
  incr changed_total $changed
  lappend history [format "round %d: %d cells changed, %d nets rerouted, %d router violations" \
    $round $changed [dict size $nets] [drt::detailed_route_num_drvs]]
}

# VIEWS
# The database and DEF were written right after the last routing, because
# extraction drops the router's patches. With no change they are the
# finished ones.
if {$changed_total} {
  stream_gds $build_dir/7_eco.def $build_dir/7_eco.gds
} else {
  file copy -force $build_dir/6_final.gds $build_dir/7_eco.gds
}
extract_for_corners $build_dir/7_eco.spef

set lines $history
lappend lines [format "cells_changed %d" $changed_total]
lappend lines [format "seconds %d" [expr {[clock seconds] - $start}]]
lappend lines ""
lappend lines [clock_slack_table]
write_report 7_eco.rpt [join $lines \n]
puts [join $lines \n]
