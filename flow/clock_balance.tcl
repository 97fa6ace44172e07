set balanced_clock clk_core
set split_buffer BUFx12f_ASAP7_75t_SL
set trim_buffer BUFx4_ASAP7_75t_SL

proc assign_clock_rule {nets} {
  foreach net $nets {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
  }
}

set balance_lines {}

# CLOCK SLEW ON GLOBAL ROUTES
# Global routes are longer than the placement estimate of the tree stage, so
# every tree is held to the same slew target again. The placer is set up
# first: the legalizer inside insert_buffer crashes in its macro check
# otherwise.
for {set pass 0} {$pass < 3} {incr pass} {
  detailed_placement
  global_route -start_incremental
  set repair [repair_clock_slew $clock_slew_target $split_buffer]
  lappend balance_lines {*}[dict get $repair actions]
  assign_clock_rule [dict get $repair nets]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_slew$pass.rpt
  estimate_parasitics -global_routing
  if {![llength [dict get $repair actions]]} break
}
lappend balance_lines "clock nets over $clock_slew_target ps: [llength [slow_clock_nets $clock_slew_target]]"

set leaves [clock_leaves $balanced_clock]
lappend balance_lines [span_line "$balanced_clock before" [leaf_spans $leaves $balanced_clock]]

# SLOW UPPER NETS
# The tree builder sizes the upper nets on a placement estimate, and some of
# them route at twice their span. Any that takes more than the limit in wire
# at the slow corner gets its loads grouped by place, with a buffer at the
# centre of each group. The extra level costs far less than the wire.
set wire_limit 35.0
set group_span 30.0
set root_net [output_net [root_inst $balanced_clock]]
set walk [tree_walk $root_net]
set upper_buffers [dict get $walk buffers]
foreach gate [dict get $walk gates] {
  lappend upper_buffers {*}[dict get [tree_walk [output_net $gate] 1] buffers]
}
set slow_nets {}
foreach buffer $upper_buffers {
  set net [output_net $buffer]
  if {$net eq "NULL"} continue
  set loads {}
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_buffer [$iterm getInst]]} {
      lappend loads $iterm
    } else {
      set has_sink 1
    }
  }
  if {$has_sink || [llength $loads] < 3} continue
  set driver_arrival [dict get [scene_arrivals [$net getFirstOutput] $balanced_clock] SS]
  set wire 0.0
  foreach iterm $loads {
    set wire [expr {max($wire, [dict get [scene_arrivals $iterm $balanced_clock] SS] - $driver_arrival)}]
  }
  if {$wire > $wire_limit} {
    lappend slow_nets [list $net $loads $wire]
  }
}

detailed_placement
global_route -start_incremental
set new_nets {}
foreach entry $slow_nets {
  lassign $entry net loads wire
  set groups [split_groups $loads $group_span]
  lappend balance_lines [format "split %s: %d loads, %.1f ps of wire, %d groups" \
    [$net getName] [llength $loads] $wire [llength $groups]]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins [sta_pins $group] \
      -buffer_name ${balanced_clock}_split -location [centre $group]
    lappend new_nets [[lindex $group 0] getNet]
  }
}
assign_clock_rule $new_nets
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_split.rpt
estimate_parasitics -global_routing
set leaves [clock_leaves $balanced_clock]
lappend balance_lines [span_line "$balanced_clock after split" [leaf_spans $leaves $balanced_clock]]

# LEAF TRIMS
# Both register clocks are balanced leaf by leaf on global routes. The tree
# stage's trims were counted on placement parasitics, and on small leaves
# they overshoot: in run clean-2 the latest clk_core sinks were leaves of one
# to four sinks behind two or three trims, up to 16.6 ps after the latest
# leaf without a trim. So a trimmed leaf that lands after the latest leaf
# without a trim at either corner first loses as many trims as bring it back
# at the worse corner, but never so many that it lands more than the goal
# before that sink at the other.
# Then a leaf that lands early at either corner gets trims in front of its
# sinks, as many as the worse corner asks for, but never so many that it
# passes the latest sink without a trim. A trim delays less at the fast
# corner.
set balanced_clocks {clk_core clk_fe}
set skew_goal {SS 45.0 FF 32.0}
set trim_step {SS 22.0 FF 13.0}
set lead_tolerance 1.0

# Trim buffers in front of a leaf's sinks, the one driving them first
proc leaf_trims {leaf} {
  set chain {}
  set net [dict get $leaf net]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {_(trim|balance)\d*$} [$inst getName]]} break
    if {[llength $chain] && [llength [$net getITerms]] != 2} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# The latest sink over the leaves without a trim, by scene
proc untrimmed_latest {leaves spans} {
  set result {}
  foreach leaf $leaves span $spans {
    if {[llength [leaf_trims $leaf]]} continue
    dict for {scene pair} $span {
      set high [lindex $pair 1]
      if {![dict exists $result $scene] || $high > [dict get $result $scene]} {
        dict set result $scene $high
      }
    }
  }
  return $result
}

foreach clock $balanced_clocks {
  set leaves [clock_leaves $clock]
  set spans [leaf_spans $leaves $clock]
  lappend balance_lines [span_line "$clock before trims" $spans]

  # late trimmed leaves
  set base [untrimmed_latest $leaves $spans]
  set removals {}
  foreach leaf $leaves span $spans {
    set trims [leaf_trims $leaf]
    if {![llength $trims]} continue
    set count 0
    set room [llength $trims]
    dict for {scene pair} $span {
      lassign $pair low high
      set step [dict get $trim_step $scene]
      set lead [expr {$high - [dict get $base $scene] - $lead_tolerance}]
      if {$lead > 0} {
        set count [expr {max($count, int(ceil($lead / $step)))}]
      }
      set earliest [expr {[dict get $base $scene] - [dict get $skew_goal $scene]}]
      set room [expr {min($room, int(floor(($low - $earliest) / $step)))}]
    }
    set count [expr {min($count, $room)}]
    if {$count >= 1} {
      lappend removals {*}[lrange $trims 0 $count-1]
    }
  }
  if {[llength $removals]} {
    global_route -start_incremental
    foreach buffer $removals {
      remove_one_buffer $buffer
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/6_congestion_untrim_$clock.rpt
    estimate_parasitics -global_routing
    set leaves [clock_leaves $clock]
    set spans [leaf_spans $leaves $clock]
  }
  lappend balance_lines "$clock late trims removed: [llength $removals]"

  # early leaves
  # The target is the latest sink without a trim, fixed before the first
  # pass. A trim can delay more than its step, and in run clean-6 a second
  # pass that chased the first one's overshoot took clk_core's latest sink
  # from 325.0 to 355.9 ps on global routes with 231 more buffers.
  set target [untrimmed_latest $leaves $spans]
  for {set pass 0} {$pass < 2} {incr pass} {
    global_route -start_incremental
    set new_nets {}
    set trimmed 0
    foreach leaf $leaves span $spans {
      set count 0
      set room 99
      dict for {scene pair} $span {
        lassign $pair low high
        set latest [dict get $target $scene]
        set step [dict get $trim_step $scene]
        set shortfall [expr {$latest - [dict get $skew_goal $scene] - $low}]
        if {$shortfall > 0} {
          set count [expr {max($count, int(ceil($shortfall / $step)))}]
        }
        set room [expr {min($room, int(floor(($latest - $high) / $step)))}]
      }
      set count [expr {min($count, $room)}]
      if {$count < 1} continue
      set sinks [dict get $leaf sinks]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $trim_buffer -load_pins [sta_pins $sinks] \
          -buffer_name [dict get $leaf region]_balance -location [centre $sinks]
        lappend new_nets [[lindex $sinks 0] getNet]
      }
      incr trimmed $count
    }
    lappend balance_lines "$clock trim pass $pass: $trimmed buffers"
    if {!$trimmed} {
      global_route -end_incremental
      break
    }
    assign_clock_rule $new_nets
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/6_congestion_trim_${clock}_$pass.rpt
    estimate_parasitics -global_routing
    set leaves [clock_leaves $clock]
    set spans [leaf_spans $leaves $clock]
    lappend balance_lines [span_line "$clock after trim pass $pass" $spans]
  }
}

# SCAN CLOCK LEGS ON GLOBAL ROUTES
# The trees changed since the legs were set, so the legs are aligned again.
lappend balance_lines {*}[balance_scan_legs BUFx2_ASAP7_75t_SL 15.0 1]
write_report 6_clock_balance.rpt [join $balance_lines \n]
puts [join $balance_lines \n]
