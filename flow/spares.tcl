# SPARE CELLS
# Inserted after scan stitching, so that no spare flop joins a chain, and
# before electrical repair and detailed placement, which legalize them.
source flow/backend.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  return $master
}

# A spare's inputs all go to its own tie net. Cells and tie nets are marked
# dont_touch only at the end, once supplies and inputs are connected, since
# odb refuses new pins on a dont_touch net (ODB-0373) and global_connect
# skips a dont_touch instance (ODB-0383).
set held_insts {}
set held_nets {}
proc spare_tie {name x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [spare_master $::spare_tie] ${name}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::held_insts $tie
  lappend ::held_nets $net
  return $net
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# KEEPOUTS
# Macros with their halo, and the fences, which take none of the spares
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [instances_of $macro_masters] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc keepout_at {x y {clearance 0}} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      return $box
    }
  }
  return ""
}

# CLUSTER PLACES
# A checkerboard of the step (points i, j with i + j even, centred on the
# core) covers the plane with diamonds of that radius. Points whose diamond
# reaches the core are clamped into it, which brings them no farther from
# any point of the core. A point within 2 um of a keepout moves to the
# nearest point clear of them all, searched in 0.5 um steps.
set core [$block getCoreArea]
set step [expr {round($spare_step * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
set core_x0 [expr {[$core xMin] + $margin}]
set core_y0 [expr {[$core yMin] + $margin}]
set core_x1 [expr {[$core xMax] - $margin}]
set core_y1 [expr {[$core yMax] - $margin}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reach_x [expr {[$core dx] / $step + 2}]
set reach_y [expr {[$core dy] / $step + 2}]

set places {}
for {set j -$reach_y} {$j <= $reach_y} {incr j} {
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {$centre_x + $i * $step}]
    set y [expr {$centre_y + $j * $step}]
    set out_x [expr {max(0, [$core xMin] - $x, $x - [$core xMax])}]
    set out_y [expr {max(0, [$core yMin] - $y, $y - [$core yMax])}]
    if {$out_x + $out_y >= $step} continue
    set x [expr {min(max($x, $core_x0), $core_x1)}]
    set y [expr {min(max($y, $core_y0), $core_y1)}]
    if {[keepout_at $x $y $margin] ne ""} {
      set found 0
      set unit [expr {$dbu / 2}]
      for {set ring 1} {$ring <= 80 && !$found} {incr ring} {
        for {set k 0} {$k <= $ring && !$found} {incr k} {
          foreach {sign_x sign_y} {1 1 -1 1 1 -1 -1 -1} {
            set moved_x [expr {$x + $sign_x * $k * $unit}]
            set moved_y [expr {$y + $sign_y * ($ring - $k) * $unit}]
            if {$moved_x < $core_x0 || $moved_x > $core_x1 || $moved_y < $core_y0 || $moved_y > $core_y1} continue
            if {[keepout_at $moved_x $moved_y $margin] eq ""} {
              set x $moved_x
              set y $moved_y
              set found 1
              break
            }
          }
        }
      }
      if {!$found} {
        error "no place clear of the macros near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
      }
    }
    set near 0
    foreach place $places {
      if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) < $step / 4} {
        set near 1
      }
    }
    if {!$near} {
      lappend places [list $x $y]
    }
  }
}

# COVERAGE
# Places moved out of the keepouts leave some cells beyond the step. The
# cell farthest from every place, binned to 1 um, takes a place of its own
# until none is beyond the step.
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set bin_x [expr {(([$box xMin] + [$box xMax]) / 2) / $dbu}]
  set bin_y [expr {(([$box yMin] + [$box yMax]) / 2) / $dbu}]
  dict set targets "$bin_x $bin_y" 1
}
set added 0
while {1} {
  set worst ""
  foreach target [dict keys $targets] {
    lassign $target bin_x bin_y
    set x [expr {$bin_x * $dbu + $dbu / 2}]
    set y [expr {$bin_y * $dbu + $dbu / 2}]
    set nearest ""
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$worst eq "" || $nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  if {[lindex $worst 0] <= $step} break
  lappend places [lrange $worst 1 2]
  incr added
}
puts [format "spare places: %d on the checkerboard, %d added, farthest cell bin %.1f um" \
  [expr {[llength $places] - $added}] $added [expr {[lindex $worst 0] / double($dbu)}]]

# CLUSTERS
# The cells of a cluster start side by side, centred on its place, and
# detailed placement legalizes them.
set width 0
foreach {kind master} $spare_cluster_cells {
  incr width [[spare_master $master] getWidth]
}
incr width [[spare_master $spare_tie] getWidth]
set cluster 0
foreach place $places {
  lassign $place x y
  set name ${spare_prefix}_cluster$cluster
  set left [expr {$x - $width / 2}]
  set net [spare_tie $name $left $y]
  incr left [[spare_master $spare_tie] getWidth]
  foreach {kind master} $spare_cluster_cells {
    set inst [odb::dbInst_create $block [spare_master $master] ${name}_$kind]
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    tie_inputs $inst $net
    lappend held_insts $inst
  }
  incr cluster
}
# The count is kept in the database for the spare report.
odb::dbIntProperty_create $block spare_clusters $cluster

# SPARE FLOPS
# Two flops on each gated region's clock, placed beside the central flop of
# each half of that region's flops. D, SI and SE are tied low and QN stays
# open. The flops are not dont_touch: the tree builder has to move their
# clock pins onto its leaves, and it stops on a dont_touch instance
# (ODB-0370). Their tie cells and nets are dont_touch.
set gate_of {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    dict set gate_of [gate_region $inst] $inst
  }
}
set flop_master [spare_master $spare_flop]
set spare_flop_count 0
dict for {clock regions} $spare_flop_regions {
  foreach region $regions {
    if {![dict exists $gate_of $region]} {
      error "no clock gate for spare flop region $region"
    }
    set gate [dict get $gate_of $region]
    set clock_net [output_net $gate]
    if {[clock_port $clock_net] ne $clock} {
      error "gate of $region is clocked from '[clock_port $clock_net]', not $clock"
    }
    set flops {}
    foreach iterm [dict get [tree_walk $clock_net] sinks] {
      if {[is_scan_flop [$iterm getInst]]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops] < 2 * $spare_flops_per_region} {
      error "region $region has [llength $flops] flops, too few to place spares among"
    }
    set groups [list $flops]
    while {[llength $groups] < $spare_flops_per_region} {
      set groups [concat [halves [lindex $groups 0]] [lrange $groups 1 end]]
    }
    set index 0
    foreach group $groups {
      incr index
      lassign [centre $group] mean_x mean_y
      set best ""
      foreach iterm $group {
        lassign [location [$iterm getInst]] x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$iterm getInst]]
        }
      }
      lassign [[lindex $best 1] getLocation] x y
      set name ${spare_prefix}_${region}_flop$index
      set flop [odb::dbInst_create $block $flop_master $name]
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      set net [spare_tie $name [expr {$x + [$flop_master getWidth]}] $y]
      foreach pin {D SI SE} {
        [$flop findITerm $pin] connect $net
      }
      [$flop findITerm CLK] connect $clock_net
      incr spare_flop_count
    }
  }
}

# SUPPLIES AND DONT_TOUCH
global_connect
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

set spare_lines [list "spare_clusters $cluster" \
  "spare_cluster_cells [expr {$cluster * ([llength $spare_cluster_cells] / 2 + 1)}]" \
  "spare_flops $spare_flop_count"]
puts [join $spare_lines \n]
