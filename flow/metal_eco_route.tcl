source flow/setup.tcl
source flow/backend.tcl

# SESSION
# The edited database of flow/metal_eco.tcl, and release 1.1's finished
# database in a second database for the comparison of the wiring
set start [clock seconds]
load_design $build_dir/eco_edit.odb
source $build_dir/eco_edit.tcl
set block [ord::get_db_block]
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO_START_ODB)
set release_block [[$release_db getChip] getBlock]

# Routed shapes of a net, in the order of its wire
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# HELD WIRING
# The router moves any wire that it can reach, the clock trunks included, and
# a dont_touch or FIXED wire is no exception. Every unchanged net is therefore
# made special for the route, with its shapes copied into special wires that
# the router only avoids, and its own wire detached. Old guides would be read
# for the held nets, so they are cleared.
set held_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {$name in $changed_names} continue
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via_name x0 y0
        set via [[ord::get_db_tech] findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {$x0 - [$box xMin]}] [expr {$y0 - [$box yMin]}] NONE
      } else {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
      }
    }
    $wire detach
    dict set held_wires $name $wire
  }
  $net setSpecial
}

# ROUTING
# Only the changed nets are left to route
set route_log $report_dir/eco_route.log
logged $route_log global_route -verbose
logged $route_log detailed_route -no_pin_access -output_drc $report_dir/eco_drc.rpt -verbose 1
set router_violations [drt::detailed_route_num_drvs]

foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[dict exists $held_wires [$net getName]]} {
    [dict get $held_wires [$net getName]] attach $net
  }
}

# WIRING AFTER
# Every net but the changed ones must keep each shape that it had in the
# release. The changed nets' layers are counted before and after.
set moved_held {}
set layers_before {}
set layers_after {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set after [wire_shapes $net]
  set release_net [$release_block findNet $name]
  set before {}
  if {$release_net ne "NULL"} {
    set before [wire_shapes $release_net]
  }
  if {$name in $changed_names} {
    foreach shape $before {
      dict incr layers_before [expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] : [lindex $shape 0]}]
    }
    foreach shape $after {
      dict incr layers_after [expr {[lindex $shape 0] eq "via" ? [lindex $shape 1] : [lindex $shape 0]}]
    }
  } elseif {$after ne $before} {
    lappend moved_held $name
  }
}
if {[llength $moved_held]} {
  error "[llength $moved_held] held nets changed their wiring: [lrange $moved_held 0 9]"
}

# VIEWS
check_placement -verbose
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog -remove_cells [physical_masters] $build_dir/eco.v
stream_gds $build_dir/eco.def $build_dir/eco.gds
write_sdc $build_dir/eco.sdc

# TIMING AFTER
extract_for_corners $build_dir/eco.spef
set after_slacks {}
foreach name $endpoints {
  set pin [get_pins $name]
  dict set after_slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set after_worst [list [worst_slack -max] [worst_slack -min]]

# REPORT
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
    incr clock_nets
  }
}
set report [list "spares taken" {*}$spare_lines ""]
lappend report [format "nets rerouted %d, router violations %d, held nets with changed wiring %d of %d (clock nets among them %d)" \
  [llength $changed_names] $router_violations [llength $moved_held] [dict size $held_wires] $clock_nets]
lappend report [format "%-8s %8s %8s" layer before after]
foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $layers_before] [dict keys $layers_after]]]] {
  lappend report [format "%-8s %8d %8d" $layer \
    [expr {[dict exists $layers_before $layer] ? [dict get $layers_before $layer] : 0}] \
    [expr {[dict exists $layers_after $layer] ? [dict get $layers_after $layer] : 0}]]
}
lappend report ""
lappend report [format "%-46s %12s %12s %12s %12s" endpoint setup_before setup_after hold_before hold_after]
foreach name $endpoints {
  lassign [dict get $before_slacks $name] setup_before hold_before
  lassign [dict get $after_slacks $name] setup_after hold_after
  lappend report [format "%-46s %12.1f %12.1f %12.1f %12.1f" $name $setup_before $setup_after $hold_before $hold_after]
}
lappend report [format "%-46s %12.1f %12.1f %12.1f %12.1f" "design worst" \
  [lindex $before_worst 0] [lindex $after_worst 0] [lindex $before_worst 1] [lindex $after_worst 1]]
lappend report [format "seconds %d" [expr {[clock seconds] - $start}]]
write_report eco.rpt [join $report \n]
puts [join $report \n]
write_path_report eco_paths.rpt
