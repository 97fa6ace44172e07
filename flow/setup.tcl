source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
} else {
  set build_dir build/$design
}
set report_dir $build_dir/reports
set lib_dir $build_dir/lib
file mkdir $report_dir $lib_dir

# PLATFORM FILES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Liberty files of one corner (SS or FF), unpacked once into the build folder
# so that Yosys, ABC and OpenROAD all read plain files.
proc liberty_files {corner} {
  global platform_dir vt_flavours lib_dir
  set files {}
  foreach vt $vt_flavours {
    set flavour [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] kind date
      set name asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_$date.lib
      set source $platform_dir/lib/NLDM/$name
      set target $lib_dir/$name
      if {![file exists $target]} {
        set part $target.[pid]
        if {[file exists $source.gz]} {
          exec gzip -dc $source.gz > $part
        } else {
          file copy -force $source $part
        }
        file rename -force $part $target
      }
      lappend files $target
    }
  }
  return $files
}

proc sequential_liberty {corner} {
  set flavour [lindex $::vt_flavours 0]
  return [lindex [lsearch -all -inline [liberty_files $corner] *_SEQ_${flavour}VT_*] 0]
}

# OPENROAD SESSION
# Both corners are loaded, so that repair sees the slow and the fast one together.
proc load_platform {} {
  global macro_libs threads
  set_thread_count $threads
  # Known kit Liberty quirks: output-port timing groups, and RVT FF arcs of XOR,
  # XNOR and HA cells that differ from the SS library's.
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    foreach file $macro_libs {
      read_liberty -corner $corner $file
    }
  }
}

# One corner a session, for reports and views whose arrivals must belong to
# that corner alone.
proc load_corner {corner odb} {
  global macro_libs threads
  set_thread_count $threads
  suppress_message STA 1212
  suppress_message STA 1111
  foreach file [concat [liberty_files $corner] $macro_libs] {
    read_liberty $file
  }
  read_db $odb
  set ::clock_tree_built 1
}

proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc load_design {odb {sdc constraints/func.sdc}} {
  global platform_dir dont_use_cells
  load_platform
  read_db $odb
  # The stages read the functional SDC with test_mode and scan_en free and
  # scan_clk added, so that repair closes the shift paths too.
  set ::merged_modes 1
  read_sdc_checked $sdc
  set_parasitics_and_layers
  set_dont_use $dont_use_cells
}

proc set_parasitics_and_layers {} {
  global platform_dir min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# An SDC command whose object query matches nothing only warns in OpenSTA.
# The flow stops on it instead.
# The log is the session's own, because the checks and their bad cases run
# side by side in one build folder, and a shared log once carried a case's
# miss into the main check's verdict (CI at commit cbd7e35).
proc read_sdc_checked {sdc} {
  set log [file join $::report_dir sdc_read_[pid].log]
  utl::teeFileBegin $log
  read_sdc $sdc
  utl::teeFileEnd
  set handle [open $log]
  set text [read $handle]
  close $handle
  file delete $log
  set misses [regexp -all -inline -line {^.*(not found|matches nothing|no .* matched).*$} $text]
  if {[llength $misses]} {
    error "[llength $misses] SDC queries in $sdc match nothing:\n[join $misses \n]"
  }
}

proc write_report {name body} {
  set handle [open [file join $::report_dir $name] w]
  puts $handle $body
  close $handle
}

# Instances of the given masters, by glob on the master name
proc instances_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# AREA
# Standard-cell, macro and core area in um2. Fill and decap count for nothing.
proc area_sums {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell 0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set cell [expr {$cell + $area}]
    }
  }
  set core [$block getCoreArea]
  return [dict create cell $cell macro $macro core [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]]
}

# TIMING REPORTS
# Worst and total negative slack of each clock at each corner, for setup and hold
proc clock_slack_table {} {
  set lines [list [format "%-10s %-4s %-6s %10s %12s %9s" clock corner check wns_ps tns_ps failing]]
  foreach corner [get_scenes *] {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set total 0.0
        set failing 0
        foreach end $ends {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst eq ""} {
          lappend lines [format "%-10s %-4s %-6s %10s %12s %9s" $clock $corner $check - - -]
        } else {
          lappend lines [format "%-10s %-4s %-6s %10.1f %12.1f %9d" $clock $corner $check $worst $total $failing]
        }
      }
    }
  }
  return [join $lines \n]
}

# Endpoints that no constraint reaches, as check_setup lists them
# Worst setup path (with slew, load and fanout) and worst hold path of every
# clock at every corner, into one report file
proc write_path_report {name} {
  set paths [file join $::report_dir $name]
  file delete $paths
  foreach corner [get_scenes *] {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      report_checks -path_group $clock -scenes $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $paths
      report_checks -path_group $clock -scenes $corner -path_delay min -digits 1 >> $paths
    }
  }
  return $paths
}

proc unconstrained_endpoints {} {
  set found {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend found {*}[lrange $error 1 end]
  }
  return $found
}

# Clock pairs with paths between them that no set_max_delay bounds
proc unbounded_crossings {} {
  set found {}
  set clocks [all_clocks]
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          lappend found "[get_name $from] -> [get_name $to]: [get_full_name [$end pin]]"
          break
        }
      }
    }
  }
  return $found
}

# Elapsed time of each step, for the stage's report
set step_clock [clock milliseconds]
set step_times {}
proc step_done {name} {
  set now [clock milliseconds]
  lappend ::step_times [format "%-24s %7.1f s" $name [expr {($now - $::step_clock) / 1000.0}]]
  set ::step_clock $now
}

# SCAN QUERIES
# Place of an instance, in um
proc location {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The synchronizer's own register name marks its first stage.
proc is_first_stage {inst} {
  return [expr {[is_scan_flop $inst] && [string match *.first_stage* [$inst getName]]}]
}

# Clock port that a clock net comes from, traced back through buffers, clock
# gates (GCLK to CLK) and the root muxes (their functional input A1). Empty
# when the trace ends anywhere else.
proc clock_port {net} {
  set seen {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::clock_port_of($name)]} {
      set port $::clock_port_of($name)
      break
    }
    lappend seen $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[string match *_mux.u_mux [$inst getName]]} {
      set input A1
    } else {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  foreach name $seen {
    set ::clock_port_of($name) $port
  }
  return $port
}

proc flop_clock {inst} {
  return [clock_port [[$inst findITerm CLK] getNet]]
}

# Scan inputs and scan_out ports that a net reaches, through buffers
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Flops of chain n in shift order, from scan_in[n], and where the trace ends:
# the name of the scan_out port, or what broke it
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [dict create flops {} end "no scan_in\[$chain\]"]
  }
  set net [$bterm getNet]
  set flops {}
  set seen {}
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
      return [dict create flops $flops end "[llength $next] successors $where"]
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return [dict create flops $flops end [$object getName]]
    }
    if {[dict exists $seen $object]} {
      return [dict create flops $flops end "loop at [$object getName]"]
    }
    dict set seen $object 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [dict create flops $flops end "open QN at [$object getName]"]
    }
  }
}

# Order of scan units ({x y flops}) inside a chain's region: bands from north
# to south, alternating west and east, so the chain ends near the scan pins
# at the south centre. A band is as tall as the mean spacing of the units.
proc region_order {units} {
  set count [llength $units]
  set ys [lmap unit $units {lindex $unit 1}]
  set xs [lmap unit $units {lindex $unit 0}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(0.27, sqrt($width * $height / $count))}]
  set top [tcl::mathfunc::max {*}$ys]
  set banded {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int(($top - $y) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend banded [list $row $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Every chain is traced back from the database and must match its intended
# order. The order list for the shift simulation is written from that trace,
# and the report lines are returned.
proc chain_report {chain_flops list_file} {
  global scan_chain_clocks
  set lines [list [format "%-5s %-8s %6s %6s  %-60s %s" chain clock length parity first last]]
  set order {}
  set stitched 0
  for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set trace [trace_chain $chain]
    set flops [dict get $trace flops]
    if {[dict get $trace end] ne "scan_out\[$chain\]"} {
      error "chain $chain ends with [dict get $trace end]"
    }
    if {$flops ne [dict get $chain_flops $chain]} {
      error "chain $chain traces differently from its stitched order"
    }
    set parity [expr {[llength $flops] % 2 ? "inverts" : "true"}]
    lappend lines [format "%-5d %-8s %6d %6s  %-60s %s" $chain [lindex $scan_chain_clocks $chain] [llength $flops] \
      $parity [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    set position 0
    foreach inst $flops {
      lappend order "$chain [lindex $scan_chain_clocks $chain] [incr position] [$inst getName]"
    }
    incr stitched [llength $flops]
  }
  set handle [open $list_file w]
  puts $handle [join $order \n]
  close $handle
  lappend lines ""
  lappend lines "scan_flops $stitched"
  return $lines
}
