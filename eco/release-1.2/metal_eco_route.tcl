source flow/setup.tcl
source flow/backend.tcl

# SESSION
# The edited database of flow/metal_eco.tcl, and release 1.1's finished
# database in a second database for the comparison of the wiring. Held nets
# that the check of an earlier round found beside a new wire are routed too
# (eco_free.tcl).
set start [clock seconds]
load_design $build_dir/eco_edit.odb
source $build_dir/eco_edit.tcl
set freed_names {}
if {[file exists $build_dir/eco_free.tcl]} {
  source $build_dir/eco_free.tcl
}
set routed_names [concat $changed_names $freed_names]
set block [ord::get_db_block]
foreach name $freed_names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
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
  if {$name in $routed_names} continue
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
# Only the changed and freed nets are left to route. Keep-outs from the check
# of an earlier round stand as obstructions 20 nm larger than the marker, for
# this route only.
set keepouts {}
if {[file exists $build_dir/eco_keepouts.tcl]} {
  source $build_dir/eco_keepouts.tcl
}
set obstructions {}
foreach keepout $keepouts {
  lassign $keepout layer kx0 ky0 kx1 ky1
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$kx0 - 20}] [expr {$ky0 - 20}] [expr {$kx1 + 20}] [expr {$ky1 + 20}]]
}
set route_log $report_dir/eco_route.log
file delete $report_dir/eco_drc.rpt
logged $route_log global_route -verbose
logged $route_log detailed_route -no_pin_access -output_drc $report_dir/eco_drc.rpt -verbose 1

# Markers against a keep-out itself go when the keep-out does, so they are
# counted apart
set router_violations 0
set keepout_violations 0
set route_markers {}
if {[file exists $report_dir/eco_drc.rpt]} {
  set route_markers [regexp -all -inline -line {^\s*srcs:.*$} [log_text $report_dir/eco_drc.rpt]]
}
foreach sources $route_markers {
  if {[string match *obstruction:* $sources]} {
    incr keepout_violations
  } else {
    incr router_violations
  }
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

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
  if {$name in $routed_names} {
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

# HAND-OVER TO THE CHECK
write_db $build_dir/eco_routed.odb
set channel [open $build_dir/eco_round.tcl w]
puts $channel "# written by flow/metal_eco_route.tcl for flow/metal_eco_check.tcl"
puts $channel [list set routed_names $routed_names]
puts $channel [list set router_violations $router_violations]
puts $channel [list set keepout_violations $keepout_violations]
puts $channel [list set held_count [dict size $held_wires]]
puts $channel [list set layers_before $layers_before]
puts $channel [list set layers_after $layers_after]
close $channel
puts [format "%d nets routed (%d freed), router violations %d (%d more against keep-outs), %d held nets unchanged, route session %d s" \
  [llength $routed_names] [llength $freed_names] $router_violations $keepout_violations [dict size $held_wires] [expr {[clock seconds] - $start}]]
