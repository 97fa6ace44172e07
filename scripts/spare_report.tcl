source flow/setup.tcl
source scripts/check_common.tcl
source flow/backend.tcl

set odb [read_checked_db $build_dir/4_place.odb SPARE_ODB SPARE_CASE]

# The first five failures of each rule are printed, and all are counted.
set failures 0
set failed_rules {}
proc fail {rule detail} {
  incr ::failures
  dict incr ::failed_rules $rule
  if {[dict get $::failed_rules $rule] <= 5} {
    puts "FAIL $rule: $detail"
  }
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Inputs that are not on a tie net make a spare used, and an input without a
# driver is floating.
proc input_state {inst} {
  set state spare
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "floating $pin"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
      return "floating $pin"
    }
    if {$driver eq "NULL" || ![is_tie [$driver getInst]]} {
      set state used
    }
  }
  return $state
}

# global_connect skips a dont_touch instance, so a spare can miss its supply.
proc check_supply {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

proc tie_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
        return [list [$driver getInst] [$iterm getNet]]
      }
    }
  }
  return ""
}

# CLUSTERS
set property [odb::dbIntProperty_find $block spare_clusters]
if {$property eq "NULL" || $property eq ""} {
  puts "FAIL input: $odb records no spare clusters"
  exit 1
}
set cluster_count [$property getValue]
set by_master {}
set used {}
set centres {}
set place_lines [list [format "%-8s %8s %8s %6s %6s" cluster x_um y_um cells free]]
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  set name ${spare_prefix}_cluster$cluster
  set members {}
  set free {}
  foreach {kind master} [concat $spare_cluster_cells [list tie $spare_tie]] {
    set inst [$block findInst ${name}_$kind]
    if {$inst eq "NULL"} {
      fail missing "${name}_$kind ($master) is not in the design"
      continue
    }
    lappend members $inst
    check_supply $inst
    if {[[$inst getMaster] getName] ne $master} {
      fail master "${name}_$kind is a [[$inst getMaster] getName], not a $master"
    }
    dict incr by_master [[$inst getMaster] getName]
    if {![$inst isDoNotTouch]} {
      fail dont_touch "${name}_$kind is not dont_touch"
    }
    if {$kind eq "tie"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
          fail dont_touch "tie net [[$iterm getNet] getName] is not dont_touch"
        }
      }
      continue
    }
    set state [input_state $inst]
    if {[string match floating* $state]} {
      fail floating "${name}_$kind has a [lindex $state 0] input [lindex $state 1]"
    } elseif {$state eq "used"} {
      lappend used ${name}_$kind
    } else {
      lappend free $inst
    }
  }

  # A cluster is measured from its tie cell and free gates, so one that a
  # change has used up no longer counts
  if {![llength $free]} continue
  set points {}
  foreach inst $members {
    if {$inst in $free || [string match *_tie [$inst getName]]} {
      lappend points $inst
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $points {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  lappend centres [list $cluster $x $y]
  lappend place_lines [format "%-8d %8.2f %8.2f %6d %6d" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $members] [llength $free]]
}

# SPARE FLOPS
# Each flop must hang on its own region's tree, below the region's gate
# through buffers only, and stay off every chain.
set gate_of {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    dict set gate_of [gate_region $inst] $inst
  }
}
set chained {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set trace [trace_chain $chain]
  if {[dict get $trace end] ne "scan_out\[$chain\]"} {
    fail chain "chain $chain ends with [dict get $trace end], so the chains can't be checked"
  }
  foreach inst [dict get $trace flops] {
    dict set chained $inst $chain
  }
}
set flop_lines [list [format "%-9s %-12s %-30s %-40s %s" clock region flop leaf_net leaf_driver]]
set by_region {}
dict for {clock regions} $spare_flop_regions {
  foreach region $regions {
    set sinks {}
    if {[dict exists $gate_of $region]} {
      foreach iterm [dict get [tree_walk [output_net [dict get $gate_of $region]]] sinks] {
        dict set sinks [$iterm getInst] 1
      }
    } else {
      fail tree "no clock gate for region $region"
    }
    for {set index 1} {$index <= $spare_flops_per_region} {incr index} {
      set name ${spare_prefix}_${region}_flop$index
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail missing "$name ($spare_flop) is not in the design"
        continue
      }
      dict incr by_master [[$inst getMaster] getName]
      dict incr by_region "$clock $region"
      check_supply $inst
      if {[[$inst getMaster] getName] ne $spare_flop} {
        fail master "$name is a [[$inst getMaster] getName], not a $spare_flop"
      }
      set state [input_state $inst]
      if {[string match floating* $state]} {
        fail floating "$name has a [lindex $state 0] input [lindex $state 1]"
      } elseif {$state eq "used"} {
        lappend used $name
      }
      set tie [tie_of $inst]
      if {$tie eq ""} {
        if {$state ne "used"} {
          fail floating "$name has no tie cell"
        }
      } else {
        lassign $tie tie_inst tie_net
        dict incr by_master [[$tie_inst getMaster] getName]
        check_supply $tie_inst
        if {![$tie_inst isDoNotTouch] || ![$tie_net isDoNotTouch]} {
          fail dont_touch "tie of $name ([$tie_inst getName], net [$tie_net getName]) is not dont_touch"
        }
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {[$inst isDoNotTouch] || ($clock_net ne "NULL" && [$clock_net isDoNotTouch])} {
        fail free "$name or its clock net is dont_touch, which stops the tree builder"
      }
      if {[dict exists $chained $inst]} {
        fail chain "$name sits on chain [dict get $chained $inst]"
      }
      if {$clock_net eq "NULL"} {
        fail tree "$name has no clock"
        set leaf -
        set driver -
      } else {
        set leaf [plain_name [$clock_net getName]]
        set output [$clock_net getFirstOutput]
        set driver [expr {$output eq "NULL" ? "-" : "[plain_name [[$output getInst] getName]] ([[[$output getInst] getMaster] getName])"}]
        if {![dict exists $sinks $inst] || [clock_port $clock_net] ne $clock} {
          fail tree "$name is clocked by $leaf, which is not on the $region tree of $clock"
        }
      }
      lappend flop_lines [format "%-9s %-12s %-30s %-40s %s" $clock $region $name $leaf $driver]
    }
  }
}

# DISTANCE
# |dx| + |dy| from the centre of every standard cell to the centre of the
# nearest cluster, the mean of its cells' centres
set farthest [list -1 "" ""]
if {[llength $centres]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ${spare_prefix}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lindex $centre 0]]
      }
    }
    if {[lindex $nearest 0] > [lindex $farthest 0]} {
      set farthest [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
    }
  }
}
set largest [expr {[lindex $farthest 0] / double($dbu)}]
if {[lindex $farthest 0] < 0} {
  fail distance "no cluster to measure from"
} elseif {$largest > $spare_distance_limit} {
  fail distance [format "%s is %.2f um from cluster %s, limit %.1f um" \
    [plain_name [lindex $farthest 1]] $largest [lindex $farthest 2] $spare_distance_limit]
}

# REPORT
set lines {}
lappend lines "database $odb"
lappend lines "clusters $cluster_count"
lappend lines ""
lappend lines [format "%-24s %6s" master count]
set total 0
foreach master [lsort [dict keys $by_master]] {
  lappend lines [format "%-24s %6d" $master [dict get $by_master $master]]
  incr total [dict get $by_master $master]
}
lappend lines [format "%-24s %6d" total $total]
lappend lines ""
lappend lines [format "%-9s %-12s %6s" clock region flops]
dict for {key count} $by_region {
  lappend lines [format "%-9s %-12s %6d" {*}$key $count]
}
lappend lines ""
lappend lines {*}$flop_lines
lappend lines ""
lappend lines {*}$place_lines
lappend lines ""
lappend lines [format "largest_distance_um %.2f limit %.1f (%s to cluster %s, |dx| + |dy| between centres)" \
  $largest $spare_distance_limit [plain_name [lindex $farthest 1]] [lindex $farthest 2]]
lappend lines "used_spares [llength $used] $used"
lappend lines "failures $failures $failed_rules"
puts [join $lines \n]
if {![info exists ::env(SPARE_CASE)]} {
  write_report spare_[file rootname [file tail $odb]].rpt [join $lines \n]
}
if {$failures} {
  puts "spare report: $failures failures"
  exit 1
}
puts "spare report clean"
