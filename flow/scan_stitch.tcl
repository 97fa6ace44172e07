# SCAN CHAINS
# Stitched by location after global placement. Each chain stays inside one
# clock domain, so no lock-up latch is needed, and the chains of a domain are
# balanced to within a flop. SDFH has only QN, so every flop inverts the data
# that it passes on.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# DOMAINS
set chains_of {}
foreach clock $scan_chain_clocks {
  dict incr chains_of $clock
}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [flop_clock $inst]
  if {![dict exists $chains_of $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domain_flops $clock $inst
}

# SYNCHRONIZER PAIRS
# A first stage is stitched right before its own second stage, so its output
# feeds no other flop and no chain can end on it. The second stage is the one
# flop that the first stage reaches through at most three gates.
proc second_stages {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D" && $inst ne $first} {
            lappend found $inst
          }
        } elseif {![[$inst getMaster] isBlock] && ![string match DFF* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set units_of {}
set paired 0
set unpaired {}
dict for {clock flops} $domain_flops {
  set partner {}
  foreach inst $flops {
    if {![is_first_stage $inst]} continue
    set seconds [second_stages $inst]
    if {[llength $seconds] == 1} {
      set second [lindex $seconds 0]
      if {[flop_clock $second] eq $clock && ![is_first_stage $second] && ![dict exists $partner $second]} {
        dict set partner $inst $second
        dict set partner $second $inst
        incr paired
        continue
      }
    }
    lappend unpaired [$inst getName]
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $partner $inst]} {
      if {![is_first_stage $inst]} continue
      set members [list $inst [dict get $partner $inst]]
    } else {
      set members [list $inst]
    }
    lassign [location [lindex $members 0]] x y
    lappend units [list $x $y $members]
  }
  dict set units_of $clock $units
}

# ORDER
# The domain is cut along its longer side into one region a chain, with equal
# flop counts, and each region is ordered in bands (region_order).
set chain_flops {}
set chain_index 0
foreach clock [lsort -unique $scan_chain_clocks] {
  set chain_ids {}
  for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    if {[lindex $scan_chain_clocks $chain] eq $clock} {
      lappend chain_ids $chain
    }
  }
  if {![dict exists $units_of $clock]} {
    error "no scan flop on $clock"
  }
  set units [dict get $units_of $clock]
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set total [llength [dict get $domain_flops $clock]]
  set regions [llength $chain_ids]
  set region 0
  set taken 0
  set groups [lrepeat $regions {}]
  foreach unit [lsort -real -index $axis $units] {
    if {$region < $regions - 1 && $taken >= round(($region + 1) * $total / double($regions))} {
      incr region
    }
    lset groups $region [concat [lindex $groups $region] [list $unit]]
    incr taken [llength [lindex $unit 2]]
  }
  foreach chain $chain_ids group $groups {
    set ordered [region_order $group]
    if {[is_first_stage [lindex [lindex $ordered end] 2 end]] && [llength $ordered] > 1} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }
    set flops {}
    foreach unit $ordered {
      lappend flops {*}[lindex $unit 2]
    }
    dict set chain_flops $chain $flops
  }
}

# STITCH
# scan_in[n] drives the first SI through a port buffer, each QN drives the
# next SI, and the last QN drives scan_out[n] through a port buffer. The RTL
# ties scan_out low, and that constant is taken off the port first.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}

proc port_buffer {name bterm} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_port_buffer] $name]
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net_of {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

dict for {chain flops} $chain_flops {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]]} {
    error "scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [port_buffer scan_chain${chain}_in_buffer $in_port]
  [$buffer findITerm A] connect $in_net
  set head [odb::dbNet_create $block scan_chain${chain}_head]
  [$buffer findITerm Y] connect $head
  [[lindex $flops 0] findITerm SI] connect $head

  for {set k 1} {$k < [llength $flops]} {incr k} {
    set net [output_net_of [lindex $flops $k-1] QN scan_chain${chain}_link$k]
    [[lindex $flops $k] findITerm SI] connect $net
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  $out_port disconnect
  if {$old ne "NULL"} {
    if {[$old getName] eq [$out_port getName]} {
      $old rename scan_out_constant$chain
    }
    remove_dead_drivers $old
  }
  set out_net [odb::dbNet_create $block [$out_port getName]]
  $out_port connect $out_net
  set buffer [port_buffer scan_chain${chain}_out_buffer $out_port]
  [$buffer findITerm A] connect [output_net_of [lindex $flops end] QN scan_chain${chain}_tail]
  [$buffer findITerm Y] connect $out_net
}

# CHAIN REPORT
set lines [chain_report $chain_flops $build_dir/scan_chains.txt]
dict for {clock flops} $domain_flops {
  lappend lines "scan_flops_$clock [llength $flops]"
}
lappend lines "synchronizer_pairs $paired"
lappend lines "unpaired_first_stages [llength $unpaired] [lrange $unpaired 0 9]"
write_report 4_place_scan.rpt [join $lines \n]
puts [join $lines \n]
