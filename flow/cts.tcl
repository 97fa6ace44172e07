source flow/setup.tcl
source flow/backend.tcl

load_design $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK WIRES
# Clock nets are routed on M5 and above, so the tree is built with M5's RC
# instead of the platform's average of 51 ohm/um.
set clock_bottom_layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_bottom_layer

# Clock cells are SLVT, which keeps the far channel inside the insertion
# limit. They are about one cell in forty, well inside the SLVT allowance.
set flavour SL
set root_buffer BUFx12f_ASAP7_75t_$flavour
# The tree builder skips a net whose driver is one of its own buffers, so the
# heads are a size that it does not use.
set head_buffer BUFx6f_ASAP7_75t_$flavour
set delay_buffer BUFx2_ASAP7_75t_$flavour
set trim_buffer BUFx4_ASAP7_75t_$flavour
set tree_buffers [list BUFx4_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour BUFx12f_ASAP7_75t_$flavour]

proc insert_head {net loads cell name location} {
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [sta_pins $loads] \
    -buffer_name $name -net_name ${name}_net -location $location
  return [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
}

# CLOCK CELLS ON THE TRUNK
# The root muxes and clock gates take the tree's flavour.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_clock_gate $inst] || [plain_name [$inst getName]] in [lmap {clock root} $clock_roots {set root}]} {
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$flavour name
    $inst swapMaster [$db findMaster $name]
  }
}

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which lands
# well before the registers. They are taken off now and hung on their own
# region's register tree once the trees are built.
set sram_pins {}
foreach inst [instances_of $macro_masters] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "sram clock pins disconnected: [llength $sram_pins]"

# ROOTS AND BRANCH HEADS
# Each root mux drives one root buffer, which drives the regional gates and a
# head buffer for the ungated sinks. Below a gate with gates of its own (the
# clk_fe channel gates), the plain registers get a head buffer too. Every head
# starts a branch whose tree is built alone and which later takes a planned
# delay.
set branches {}
set tree_nets {}
foreach {clock root_name} $clock_roots {
  set root [$block findInst $root_name]
  set root_net [output_net $root]
  set walk [tree_walk $root_net]
  if {![llength [dict get $walk gates]]} {
    dict set branches $clock [dict create clock $clock head $root]
    lappend tree_nets [$root_net getName]
    continue
  }
  set head [insert_head $root_net [dict get $walk sinks] $head_buffer ${clock}_ungated_head [location $root]]
  dict set branches ${clock}_ungated [dict create clock $clock head $head]
  lappend tree_nets [[output_net $head] getName]
  insert_buffer -buffer_cell $root_buffer -net [$root_net getName] \
    -buffer_name ${clock}_root_buffer -net_name ${clock}_root -location [location $root]

  set queue [dict get $walk gates]
  while {[llength $queue]} {
    set queue [lassign $queue gate]
    set region [gate_region $gate]
    set gate_net [output_net $gate]
    set below [tree_walk $gate_net]
    lappend tree_nets [$gate_net getName]
    if {![llength [dict get $below gates]]} {
      dict set branches $region [dict create clock $clock head $gate gate $gate]
      continue
    }
    lappend queue {*}[dict get $below gates]
    if {[llength [dict get $below sinks]]} {
      set head [insert_head $gate_net [dict get $below sinks] $head_buffer ${region}_direct_head [location $gate]]
      dict set branches ${region}_direct [dict create clock $clock head $head gate $gate]
      lappend tree_nets [[output_net $head] getName]
    }
  }
}
puts "branches: [dict size $branches], tree nets: [llength $tree_nets]"

# TREES
# Only the listed nets get a tree, so the short nets from each root buffer to
# its gates stay unbuffered and every gate sits one buffer below its root.
# Non-default rules are assigned before global routing, because repair on a
# tree that carries them stops with ODB-0445.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 15 \
  -apply_ndr none -repair_clock_nets
detailed_placement

# SRAM CLOCK PINS ON THE TREE
# An SRAM clock pin loads 25 fF, about fifty register clock pins, so the pins
# of each macro in each region get a buffer of their own. It hangs on the net
# above the nearest leaf buffer of that region and lands with the leaves.
set sram_buffer BUFx8_ASAP7_75t_$flavour
set groups {}
foreach pair $sram_pins {
  lassign $pair iterm net
  dict lappend groups "[[$iterm getInst] getName] [$net getName]" $pair
}
set leaf_nets_of {}
dict for {key pairs} $groups {
  lassign [lindex $pairs 0] iterm net
  set region_net [$net getName]
  if {![dict exists $leaf_nets_of $region_net]} {
    dict set leaf_nets_of $region_net [dict get [tree_walk $net] leaf_nets]
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set parent $net
  set best_distance -1
  foreach leaf [dict get $leaf_nets_of $region_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set parent [$input getNet]
        }
      }
    }
  }
  set loads {}
  foreach pair $pairs {
    set pin [lindex $pair 0]
    $pin connect $parent
    lappend loads $pin
  }
  set macro [regsub -all {[^A-Za-z0-9]+} [plain_name [[$iterm getInst] getName]] _]
  insert_buffer -buffer_cell $sram_buffer -net [$parent getName] -load_pins [sta_pins $loads] \
    -buffer_name ${macro}_clock -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# PLANNED DELAYS
# Regional trees are built one by one and are not balanced against each
# other. Each branch whose mean latency lies short of its clock's latest
# branch gets a chain of small buffers right after its head, so the chain sits
# below the gate and the gate stays near the root. Latencies are the late
# rising arrivals at the slow corner. The target is fixed before the first
# chain, so an overshoot never raises it.
set_propagated_clock [all_clocks]
proc branch_sinks {branch} {
  set head [dict get $branch head]
  return [dict get [tree_walk [output_net $head]] sinks]
}
proc branch_statistics {branches} {
  set result {}
  dict for {name branch} $branches {
    dict set result $name [statistics [latencies [branch_sinks $branch]]]
  }
  return $result
}

set stats [branch_statistics $branches]
set target {}
dict for {name branch} $branches {
  set clock [dict get $branch clock]
  set mean [dict get $stats $name mean]
  if {![dict exists $target $clock] || $mean > [dict get $target $clock]} {
    dict set target $clock $mean
  }
}
set delay_step {}
set chain_length {}
dict for {name branch} $branches {
  dict set delay_step $name 20.0
  dict set chain_length $name 0
}
for {set pass 0} {$pass < 3} {incr pass} {
  set added {}
  set before $stats
  dict for {name branch} $branches {
    set shortfall [expr {[dict get $target [dict get $branch clock]] - [dict get $stats $name mean]}]
    set count [expr {int(round($shortfall / [dict get $delay_step $name]))}]
    if {$count < 1} continue
    set head [dict get $branch head]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_buffer -net [[output_net $head] getName] \
        -buffer_name ${name}_delay -location [location $head]
    }
    dict incr chain_length $name $count
    dict set added $name $count
  }
  puts "planned delay pass $pass: [dict size $added] branches"
  if {![dict size $added]} break
  detailed_placement
  estimate_parasitics -placement
  set stats [branch_statistics $branches]
  dict for {name count} $added {
    set gain [expr {([dict get $stats $name mean] - [dict get $before $name mean]) / $count}]
    if {$gain > 5.0} {
      dict set delay_step $name $gain
    }
  }
}

# LEAF TRIM
# A leaf net whose sinks sit well ahead of the target, typically one level
# short in its tree, gets its own delay in front of those sinks.
set trim_threshold 30.0
set trimmed 0
dict for {name branch} $branches {
  set clock [dict get $branch clock]
  foreach leaf [dict get [tree_walk [output_net [dict get $branch head]]] leaf_nets] {
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]] && ![is_clock_gate [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
    set shortfall [expr {[dict get $target $clock] - [dict get [statistics [latencies $sinks]] mean]}]
    if {$shortfall < $trim_threshold} continue
    set count [expr {max(1, int(round($shortfall / [dict get $delay_step $name])))}]
    set place [centre $sinks]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $trim_buffer -load_pins [sta_pins $sinks] \
        -buffer_name ${name}_trim -location $place
    }
    incr trimmed $count
  }
}
puts "leaf trim: $trimmed buffers"
detailed_placement
estimate_parasitics -placement

# BRANCH REPORT
set stats [branch_statistics $branches]
set lines [list [format "%-24s %-8s %6s %6s %8s %8s %8s %8s" branch clock sinks delays min_ps mean_ps max_ps spread_ps]]
dict for {name branch} $branches {
  set s [dict get $stats $name]
  set delays [dict get $chain_length $name]
  lappend lines [format "%-24s %-8s %6d %6d %8.1f %8.1f %8.1f %8.1f" $name [dict get $branch clock] \
    [dict get $s count] $delays [dict get $s min] [dict get $s mean] [dict get $s max] \
    [expr {[dict get $s max] - [dict get $s min]}]]
}
dict for {clock value} $target {
  lappend lines [format "target %s %.1f ps" $clock $value]
}
set branch_table [join $lines \n]
puts $branch_table

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_checked constraints/func.sdc
estimate_parasitics -placement
set setup_margin 0
set hold_margin 10
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/5_cts.odb

# REPORTS
estimate_parasitics -placement
set clock_cells 0
foreach {clock root_name} $clock_roots {
  incr clock_cells [llength [dict get [tree_walk [output_net [root_inst $clock]] 1] buffers]]
}
set lines {}
lappend lines [format "cells %d" [cell_count]]
lappend lines [format "clock_buffers %d" $clock_cells]
lappend lines ""
lappend lines $branch_table
lappend lines ""
lappend lines [clock_slack_table]
write_report 5_cts.rpt [join $lines \n]
puts [join $lines \n]

report_clock_skew > $report_dir/5_cts_skew.rpt
write_path_report 5_cts_paths.rpt
