source flow/setup.tcl
source scripts/check_common.tcl

# PLAN
# The floorplan as planned. The flow's settings and the placed design are both
# held to these figures.
set plan_aspect 1.5
set plan_aspect_tolerance 0.02
set plan_utilization_pct 54
set plan_utilization_tolerance_pct 3
set plan_halo_um 1.0
set plan_pin_channel_um 5.0
set plan_south_span 0.15
set plan_layers {M1 M2 M3 M4 M5 M6 M7}
set plan_bank_orientation {0 MY 1 R0}
set plan_table_orientation R0
set plan_queue_orientation MY
set plan_scan_chains {clk_core clk_core clk_core clk_core clk_core clk_fe clk_fe hclk}
# A synchronizer pair stays whole, so a cut between chains can be off by one flop.
set plan_scan_balance 2

set odb [read_checked_db $build_dir/4_place.odb FLOORPLAN_ODB FLOORPLAN_CASE]

set failures 0
proc fail {rule detail} {
  incr ::failures
  puts "FAIL $rule: $detail"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# SETTINGS
if {abs($aspect_ratio - $plan_aspect) > 1e-6} {
  fail settings "aspect_ratio is $aspect_ratio, the plan has $plan_aspect"
}
if {abs($target_utilization * 100 - $plan_utilization_pct) > 1e-6} {
  fail settings "target_utilization is $target_utilization, the plan has $plan_utilization_pct%"
}
if {$macro_halo < $plan_halo_um} {
  fail settings "macro_halo is $macro_halo um, below the plan's $plan_halo_um um"
}
if {$pin_edge_channel < $plan_pin_channel_um} {
  fail settings "pin_edge_channel is $pin_edge_channel um, below the plan's $plan_pin_channel_um um"
}
foreach {name layer} [list min_routing_layer $min_routing_layer max_routing_layer $max_routing_layer \
                        pin_layer_horizontal $pin_layer_horizontal pin_layer_vertical $pin_layer_vertical] {
  if {$layer ni $plan_layers} {
    fail layers "$name is $layer, outside [lindex $plan_layers 0] to [lindex $plan_layers end]"
  }
}
if {$bank_orientation ne $plan_bank_orientation || $table_orientation ne $plan_table_orientation || $queue_orientation ne $plan_queue_orientation} {
  fail settings "macro orientations in the settings differ from the plan"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
if {abs($aspect - $plan_aspect) > $plan_aspect_tolerance} {
  fail outline [format "die is %.2f x %.2f um, aspect %.3f instead of %.2f" [microns [$die dx]] [microns [$die dy]] $aspect $plan_aspect]
}

# UTILIZATION
# Cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
if {abs($utilization - $plan_utilization_pct) > $plan_utilization_tolerance_pct} {
  fail utilization [format "%.1f%% of the core, plan %d%% +/- %d" $utilization $plan_utilization_pct $plan_utilization_tolerance_pct]
}

# KEEP-OUTS
# No cell within the halo of a macro, and a free channel beside each pin edge
set halo [expr {round($plan_halo_um * $dbu)}]
set pin_channel [expr {round($plan_pin_channel_um * $dbu)}]
set keepouts {}
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  lappend keepouts [list $macro [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
set intruders 0
foreach inst $cells {
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} {
      incr intruders
      if {$intruders <= 5} {
        fail keepout "[$inst getName] lies within the halo of [[lindex $keepout 0] getName]"
      }
    }
  }
}

# The fake SRAMs have every pin on the left edge of the master.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  if {[pin_side $macro] eq "west"} {
    set strip [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1]
  } else {
    set strip [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]} {
    fail keepout "the pin edge of [$macro getName] has less than $plan_pin_channel_um um to the core edge"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $strip [box_of [$other getBBox]]]} {
      fail keepout "[$other getName] stands within $plan_pin_channel_um um of the pin edge of [$macro getName]"
    }
  }
}

# MACROS
# Banks face each other in pairs, channel cells in two rows, walk tables in the
# north-east, the return queue at the east edge.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set banks {}
set rows {}
foreach macro $macros {
  set name [$macro getName]
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  set master [[$macro getMaster] getName]
  if {$master eq $bank_master && [regexp $channel_pattern $name -> channel_index] && [regexp $bank_pattern $name -> bank]} {
    dict set banks $channel_index $bank $macro
    if {[$macro getOrient] ne [dict get $plan_bank_orientation $bank]} {
      fail orientation "$name is [$macro getOrient], bank $bank is planned [dict get $plan_bank_orientation $bank]"
    }
    lappend rows $y0
  } elseif {$master eq $table_master} {
    if {[$macro getOrient] ne $plan_table_orientation} {
      fail orientation "$name is [$macro getOrient], walk tables are planned $plan_table_orientation"
    }
    if {($x0 + $x1) / 2.0 < $middle_x || ($y0 + $y1) / 2.0 < $middle_y} {
      fail macro_place "$name is outside the north-east quarter"
    }
  } elseif {$master eq $queue_master} {
    if {[$macro getOrient] ne $plan_queue_orientation} {
      fail orientation "$name is [$macro getOrient], the return queue is planned $plan_queue_orientation"
    }
    if {($x0 + $x1) / 2.0 < [$core xMin] + 2 * [$core dx] / 3.0} {
      fail macro_place "$name is outside the east third"
    }
  } else {
    fail macro_place "$name belongs to no planned group"
  }
}
dict for {channel_index pair} $banks {
  if {![dict exists $pair 0] || ![dict exists $pair 1]} {
    fail macro_place "channel $channel_index lacks a bank"
    continue
  }
  set west [[dict get $pair 0] getBBox]
  set east [[dict get $pair 1] getBBox]
  if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} {
    fail macro_place "channel $channel_index: bank 0 is not beside bank 1 on its west"
  }
}
if {[dict size $banks] > 1 && [llength [lsort -unique $rows]] != 2} {
  fail macro_place "channel cells stand in [llength [lsort -unique $rows]] rows, not two"
}

# PINS
# fe_* west in channel order north to south, m_axis_* east, ahb_* north, the
# rest at the south centre
set lanes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {[string match fe_* $name]} {
    set planned west
    regexp {\[(\d+)\]} $name -> bit
    set lane [expr {[string match fe_valid* $name] ? $bit : $bit / 48}]
    dict lappend lanes $lane $y
  } elseif {[string match m_axis_* $name]} {
    set planned east
  } elseif {[string match ahb_* $name]} {
    set planned north
  } else {
    set planned south
    if {abs($x - ([$die xMin] + [$die xMax]) / 2.0) > $plan_south_span * [$die dx]} {
      fail pin_side "$name is [format %.1f [microns [expr {$x - [$die xMin]}]]] um along the south edge, outside its centre"
    }
  }
  if {$side ne $planned} {
    fail pin_side "$name is on the $side side, planned $planned"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni $plan_layers} {
        fail layers "$name has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set previous ""
foreach lane [lsort -integer [dict keys $lanes]] {
  set ys [dict get $lanes $lane]
  if {$previous ne "" && [tcl::mathfunc::max {*}$ys] >= $previous} {
    fail pin_side "fe pins of channel $lane are not south of the channel before"
  }
  set previous [tcl::mathfunc::min {*}$ys]
}

# FENCE
# The fence stands at the south centre and holds every instance of the fenced modules.
set region [$block findRegion clock_fence]
if {$region eq "NULL"} {
  fail fence "no clock_fence region"
} else {
  set fence [box_of [lindex [$region getBoundaries] 0]]
  lassign $fence x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2.0 - $middle_x) > 0.1 * [$core dx] || $y0 > [$core yMin] + 0.1 * [$core dy]} {
    fail fence "the fence is not at the south centre"
  }
  set handle [open $build_dir/1_synth.fence]
  set fence_paths [read $handle]
  close $handle
  set members 0
  foreach inst $cells {
    set member 0
    foreach path $fence_paths {
      if {[string first "$path." [$inst getName]] == 0} {
        set member 1
      }
    }
    if {!$member} continue
    incr members
    lassign [box_of [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $x0 || $cy0 < $y0 || $cx1 > $x1 || $cy1 > $y1} {
      fail fence "[$inst getName] lies outside the fence"
    }
  }
  if {$members == 0} {
    fail fence "no instance of [join $fence_modules {, }] found"
  }
}

# SCAN
# Every flop but the reset synchronizers is a scan flop on exactly one chain,
# with SE on scan_en. Each chain runs from scan_in[n] to scan_out[n] inside the
# planned domain, the chains of a domain are balanced, and none ends on a
# synchronizer's first stage. Spare flops stand outside the chains.
if {$scan_chain_clocks ne $plan_scan_chains} {
  fail scan_chains "scan_chain_clocks is {$scan_chain_clocks}, the plan has {$plan_scan_chains}"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match ${spare_prefix}_* [$inst getName]]} continue
  if {[is_scan_flop $inst]} {
    dict set scan_flops $inst 0
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable && [$net getFirstOutput] ne "NULL" \
           && [regexp {^(BUF|HB)} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable} {
      fail scan_enable "SE of [$inst getName] is not on scan_en"
    }
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    fail scan_coverage "[$inst getName] is a $master, not a scan flop"
  }
}
set lengths {}
for {set chain 0} {$chain < [llength $plan_scan_chains]} {incr chain} {
  set clock [lindex $plan_scan_chains $chain]
  set trace [trace_chain $chain]
  set flops [dict get $trace flops]
  if {[dict get $trace end] ne "scan_out\[$chain\]"} {
    fail scan_chains "chain $chain ends with [dict get $trace end] after [llength $flops] flops"
  }
  set strangers 0
  foreach inst $flops {
    dict incr scan_flops $inst
    if {[flop_clock $inst] ne $clock} {
      incr strangers
      if {$strangers <= 3} {
        fail scan_domain "chain $chain on $clock holds [$inst getName], clocked from '[flop_clock $inst]'"
      }
    }
  }
  if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
    fail scan_end "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
  dict lappend lengths $clock [llength $flops]
  puts [format "scan chain %d %-8s %5d flops" $chain $clock [llength $flops]]
}
dict for {clock values} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$spread > $plan_scan_balance} {
    fail scan_balance "chains on $clock hold [join $values {, }] flops, $spread apart, more than $plan_scan_balance"
  }
}
set missing 0
dict for {inst count} $scan_flops {
  if {$count != 1} {
    incr missing
    if {$missing <= 5} {
      fail scan_coverage "[$inst getName] is on $count chains"
    }
  }
}
if {[dict size $scan_flops] == 0} {
  fail scan_coverage "no scan flop in the design"
}

# CLOCK GATE TEST ENABLES
# The SE pin of every clock gate must come from scan_en through buffers alone,
# because a gate that is closed in shift stops its flops.
set gate_counts {ICGx2 0 ICGx1 0}
set miswired_gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  dict incr gate_counts [expr {[string match ICGx1_* $master] ? "ICGx1" : "ICGx2"}]
  set net [[$inst findITerm SE] getNet]
  set seen {}
  set source ""
  while {$source eq ""} {
    if {$net eq "NULL"} {
      set source "an open pin"
    } elseif {[dict exists $seen $net]} {
      set source "a buffer loop at [$net getName]"
    } elseif {[llength [$net getBTerms]]} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
    } elseif {[$net getFirstOutput] eq "NULL"} {
      set source "undriven net [$net getName]"
    } else {
      dict set seen $net 1
      set driver [[$net getFirstOutput] getInst]
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        set source "[$driver getName] ([[$driver getMaster] getName])"
      }
    }
  }
  if {$source ne "port scan_en"} {
    incr miswired_gates
    fail gate_enable "SE of [$inst getName] traces back to $source instead of scan_en"
  }
}
if {[dict get $gate_counts ICGx2] + [dict get $gate_counts ICGx1] == 0} {
  fail gate_enable "no clock gate in the design"
} elseif {$miswired_gates == 0} {
  puts [format "clock gates %d ICGx2 and %d ICGx1 (leaf), SE on scan_en" \
    [dict get $gate_counts ICGx2] [dict get $gate_counts ICGx1]]
}

# VERDICT
if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts [format "floorplan check clean: aspect %.3f, utilization %.1f%%, %d macros, %d pins" \
  $aspect $utilization [llength $macros] [llength [$block getBTerms]]]
