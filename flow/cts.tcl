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
# region's register tree once the trees are built. A pin behind a leaf gate
# stays on the gate, and the gate's clock pin is taken off instead.
set sram_pins {}
set sram_gates {}
foreach inst [instances_of $macro_masters] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_leaf_gate [$driver getInst]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend sram_gates [list $gate_clock [$gate_clock getNet] $iterm]
      $gate_clock disconnect
    } else {
      lappend sram_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "sram clock pins disconnected: [llength $sram_pins], leaf gates of sram pins: [llength $sram_gates]"

# SCAN CLOCK PORT BUFFER
# scan_clk reaches the three root muxes, and buffer_ports leaves clock ports
# alone, so its buffer is placed here at the pin, ahead of the tree. Its delay
# adds to the insertion of every shift-mode sink, so it is a BUFx6f, about
# 9 ps faster than a BUFx4 at SS on this load.
set port_buffer BUFx6f_ASAP7_75t_$flavour
set scan_clock_port [$block findBTerm scan_clk]
set box [$scan_clock_port getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell $port_buffer -net [[$scan_clock_port getNet] getName] \
  -buffer_name scan_clk_port_buffer -location [list $pin_x $pin_y]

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
configure_cts_characterization -max_slew $clock_slew_target
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 15 \
  -apply_ndr none -repair_clock_nets

# The tree builder's repair of the nets outside the trees can still put a
# buffer between a root buffer and its gates (a BUFx16f 0.5 um from the
# clk_fe root buffer in run dev13, 20 ps on every clk_fe sink). It is taken
# out, since the gates stand beside the root buffer.
foreach {clock root_name} $clock_roots {
  foreach iterm [[output_net [root_inst $clock]] getITerms] {
    set root_buffer_inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_clock_buffer $root_buffer_inst]} continue
    foreach load [[output_net $root_buffer_inst] getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [string match wire* [$inst getName]] && [is_clock_buffer $inst]} {
        puts "buffer [$inst getName] behind [$root_buffer_inst getName] removed"
        remove_one_buffer $inst
      }
    }
  }
}
detailed_placement

# FAR SINKS
# Where a region's plain flops lie far apart (the clk_fe channels' dropped
# counters sit far north of their FIFO pointers), the tree builder leaves
# some sinks on a leaf up to 130 um across, and those sinks set the clock's
# insertion. A sink more than far_sink um from its leaf buffer moves to the
# nearest leaf buffer of its own branch, when that one is at most half as far.
# Where none is and the sink lies more than far_alone um away, it gets a
# buffer of its own at its place, hung on the net above its leaf buffer, and
# lands with the leaves as the SRAM pins do. The placer can pull a lone
# register of a west-strip region (a channel's captured armed bit) toward
# the south centre, 80 um from the rest of its region.
set far_sink 25.0
set far_alone 60.0
set moved_sinks 0
set far_buffers {}
dict for {name branch} $branches {
  set leaves {}
  foreach leaf [dict get [tree_walk [output_net [dict get $branch head]]] leaf_nets] {
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      lappend leaves [list $leaf {*}[location [$driver getInst]]]
    }
  }
  foreach entry $leaves {
    lassign $entry leaf x y
    set loads [llength [$leaf getITerms]]
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_clock_buffer $inst] || [is_clock_gate $inst] || $loads <= 2} continue
      lassign [location $inst] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $far_sink} continue
      set best $leaf
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_leaf other_x other_y
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_leaf
          set best_distance $other_distance
        }
      }
      if {$best_distance <= $distance / 2} {
        $iterm disconnect
        $iterm connect $best
        incr moved_sinks
        incr loads -1
      } elseif {$distance > $far_alone} {
        lappend far_buffers [list $iterm [input_net [[$leaf getFirstOutput] getInst]]]
        incr loads -1
      }
    }
  }
}
foreach pair $far_buffers {
  lassign $pair iterm parent
  $iterm disconnect
  $iterm connect $parent
  insert_buffer -buffer_cell $clock_buffer_largest -net [$parent getName] -load_pins [sta_pins [list $iterm]] \
    -buffer_name far_sink -location [location [$iterm getInst]]
}
puts "far sinks buffered alone: [llength $far_buffers]"

# SRAM CLOCK PINS ON THE TREE
# An SRAM clock pin loads 25 fF, about fifty register clock pins, so the pins
# of each macro in each region get a buffer of their own. It hangs on the net
# above the nearest leaf buffer of that region and lands with the leaves.
set sram_buffer $clock_buffer_largest
set leaf_nets_of {}
proc leaf_parent {net pin} {
  global leaf_nets_of
  set region_net [$net getName]
  if {![dict exists $leaf_nets_of $region_net]} {
    dict set leaf_nets_of $region_net [dict get [tree_walk $net] leaf_nets]
  }
  set box [$pin getBBox]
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
      set parent [input_net [$driver getInst]]
    }
  }
  return $parent
}

proc pin_place {pin} {
  set box [$pin getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2 / double($dbu)}]]
}

set groups {}
foreach pair $sram_pins {
  lassign $pair iterm net
  dict lappend groups "[[$iterm getInst] getName] [$net getName]" $pair
}
dict for {key pairs} $groups {
  lassign [lindex $pairs 0] iterm net
  set parent [leaf_parent $net $iterm]
  set loads {}
  foreach pair $pairs {
    set pin [lindex $pair 0]
    $pin connect $parent
    lappend loads $pin
  }
  set macro [regsub -all {[^A-Za-z0-9]+} [plain_name [[$iterm getInst] getName]] _]
  insert_buffer -buffer_cell $sram_buffer -net [$parent getName] -load_pins [sta_pins $loads] \
    -buffer_name ${macro}_clock -location [pin_place $iterm]
}

# SRAM LEAF GATES ON THE TREE
# A leaf gate hangs where an ungated macro's buffer would, on the net above the
# nearest leaf buffer of its region, and drives a buffer at its macro pin. An
# ICGx1 alone would take about 130 ps to drive the 25 fF pin at SS. Its slew
# passes 50 ps beyond about 10 um of wire, so the gate moves beside the buffer.
# Hung one net higher, in place of a tree level, the gate sat far from that
# net's other loads, and the wire to it made the pins the region's latest.
foreach entry $sram_gates {
  lassign $entry gate_clock net pin
  $gate_clock connect [leaf_parent $net $pin]
  set gate [$gate_clock getInst]
  lassign [pin_place $pin] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  set name [regsub -all {[^A-Za-z0-9]+} [plain_name [$gate getName]] _]
  insert_buffer -buffer_cell $sram_buffer -net [[output_net $gate] getName] -load_pins [sta_pins [list $pin]] \
    -buffer_name ${name}_clock -location [pin_place $pin]
}
detailed_placement
estimate_parasitics -placement

# CLOCK SLEW
# The tree builder leaves a few leaves far from their sinks, and the gates
# in the south-centre fence drive long wires to their regions. Every tree
# net over the target at the slow corner is mended before the delays are
# planned. Slews along the tree exist only with propagated clocks. One pass
# is made here, and the routing stage repeats the repair on global routes.
# In this session the slews and arrivals read after a tree edit keep their
# old values until every delay is invalidated (sta::delays_invalid).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set repair [repair_clock_slew $clock_slew_target BUFx8_ASAP7_75t_$flavour]
set slew_lines [list "far sinks moved to a nearer leaf: $moved_sinks"]
lappend slew_lines {*}[dict get $repair actions]
detailed_placement
estimate_parasitics -placement
lappend slew_lines "clock nets over $clock_slew_target ps: [llength [slow_clock_nets $clock_slew_target]]"
puts [join $slew_lines \n]

# PLANNED DELAYS
# Regional trees are built one by one and are not balanced against each
# other. Each branch whose mean latency lies short of its clock's latest
# branch gets a chain of small buffers right after its head, so the chain sits
# below the gate and the gate stays near the root. Latencies are the late
# rising arrivals at the slow corner. The target is fixed before the first
# chain, so an overshoot never raises it. A chain never takes a branch's
# latest sink past the clock's latest one: a spread branch whose late leaves
# set the insertion keeps its mean short of the target.
proc branch_sinks {branch} {
  set head [dict get $branch head]
  return [dict get [tree_walk [output_net $head]] sinks]
}
proc branch_statistics {branches} {
  sta::delays_invalid
  set result {}
  dict for {name branch} $branches {
    dict set result $name [statistics [latencies [branch_sinks $branch]]]
  }
  return $result
}

set stats [branch_statistics $branches]
set target {}
set latest {}
dict for {name branch} $branches {
  set clock [dict get $branch clock]
  set mean [dict get $stats $name mean]
  if {![dict exists $target $clock] || $mean > [dict get $target $clock]} {
    dict set target $clock $mean
  }
  set max [dict get $stats $name max]
  if {![dict exists $latest $clock] || $max > [dict get $latest $clock]} {
    dict set latest $clock $max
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
    set clock [dict get $branch clock]
    set shortfall [expr {[dict get $target $clock] - [dict get $stats $name mean]}]
    set room [expr {[dict get $latest $clock] - [dict get $stats $name max]}]
    set count [expr {int(min(round($shortfall / [dict get $delay_step $name]), floor($room / [dict get $delay_step $name])))}]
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

# SCAN CLOCK LEGS
set scan_leg_lines [balance_scan_legs $delay_buffer 15.0]
puts [join $scan_leg_lines \n]

# SCAN ORDER BY CLOCK LEAF
# Placement stitched each chain in bands across many leaves, and every step
# from an early leaf to a later one needs hold buffers on the scan-in pin.
# Each chain keeps its flops, but now takes them leaf by leaf: the flops of
# one leaf net stay together, leaves follow each other by place, and a
# synchronizer's first stage stays right before its second.
proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $removed
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    odb::dbNet_destroy [$driver getNet]
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

set chain_flops {}
set leaf_steps_before 0
set leaf_steps_after 0
set removed_buffers 0
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set flops [dict get [trace_chain $chain] flops]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    if {[leaf_net [lindex $flops $k]] ne [leaf_net [lindex $flops $k-1]]} {
      incr leaf_steps_before
    }
  }

  # units and their leaves
  set leaves {}
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set members [list [lindex $flops $k]]
    if {[is_first_stage [lindex $flops $k]] && $k + 1 < [llength $flops]} {
      incr k
      lappend members [lindex $flops $k]
    }
    lassign [location [lindex $members 0]] x y
    dict lappend leaves [[leaf_net [lindex $members 0]] getName] [list $x $y $members]
  }

  # leaves by place, units inside a leaf by place
  set groups {}
  dict for {name units} $leaves {
    set members {}
    foreach unit [region_order $units] {
      lappend members {*}[lindex $unit 2]
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / [llength $units]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / [llength $units]}]
    lappend groups [list $x $y $members]
  }
  set ordered {}
  foreach group [region_order $groups] {
    lappend ordered {*}[lindex $group 2]
  }
  if {[is_first_stage [lindex $ordered end]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }
  dict set chain_flops $chain $ordered
  for {set k 1} {$k < [llength $ordered]} {incr k} {
    if {[leaf_net [lindex $ordered $k]] ne [leaf_net [lindex $ordered $k-1]]} {
      incr leaf_steps_after
    }
  }

  # restitch: each SI leaves its old driver, whose buffers go once they
  # drive nothing, and takes the previous flop's QN (or the chain head)
  set block [ord::get_db_block]
  set head [$block findNet scan_chain${chain}_head]
  set out_buffer [$block findInst scan_chain${chain}_out_buffer]
  set old_nets {}
  foreach inst $ordered {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  set tail [$out_buffer findITerm A]
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
  set previous $head
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_[llength $old_nets]_qn]
      [$inst findITerm QN] connect $previous
    }
  }
  $tail connect $previous
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed_buffers [dead_buffers $net]
    }
  }
}
set scan_lines [chain_report $chain_flops $build_dir/5_scan_chains.txt]
lappend scan_lines "leaf steps before $leaf_steps_before after $leaf_steps_after"
lappend scan_lines "scan-in buffers removed $removed_buffers"
puts [join $scan_lines \n]
detailed_placement
estimate_parasitics -placement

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
lappend lines {*}$scan_leg_lines
lappend lines ""
lappend lines {*}$slew_lines
lappend lines ""
lappend lines {*}$scan_lines
lappend lines ""
lappend lines [clock_slack_table]
write_report 5_cts.rpt [join $lines \n]
puts [join $lines \n]

report_clock_skew > $report_dir/5_cts_skew.rpt
write_path_report 5_cts_paths.rpt
