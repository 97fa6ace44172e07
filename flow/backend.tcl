# THREADS
# The back end runs on six threads unless FLOW_THREADS gives a count.
if {![info exists ::env(FLOW_THREADS)]} {
  set threads 6
}

# CLOCK TREE QUERIES

set clock_roots {
  clk_core u_clock_reset_ctrl.u_core_mux.u_mux
  clk_fe   u_clock_reset_ctrl.u_fe_mux.u_mux
  hclk     u_clock_reset_ctrl.u_ahb_mux.u_mux
}
set sram_clock_pins {clk rclk wclk}
set clock_buffer_largest BUFx12f_ASAP7_75t_SL

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc root_inst {clock} {
  return [[ord::get_db_block] findInst [dict get $::clock_roots $clock]]
}

# Region name of a clock gate, from its instance path
proc gate_region {inst} {
  set name [plain_name [$inst getName]]
  if {[regexp {channel\[(\d+)\]\.u_channel\.u_event_fifo\.g_entry\[(\d+)\]} $name -> channel entry]} {
    return fe_channel${channel}_entry$entry
  }
  if {[regexp {channel\[(\d+)\]\.u_core_gate} $name -> channel]} {
    return channel$channel
  }
  if {[regexp {channel\[(\d+)\]\.u_fe_gate} $name -> channel]} {
    return fe_channel$channel
  }
  if {[regexp {u_(readout|output)_gate} $name -> region]} {
    return $region
  }
  return [regsub -all {[^A-Za-z0-9]+} $name _]
}

# Clock pins below a net, through buffers and inverters. A clock gate ends the
# walk unless through_gates is set. leaf_nets are the nets that drive sinks.
proc tree_walk {net {through_gates 0}} {
  set sinks {}
  set gates {}
  set buffers {}
  set leaf_nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} continue
    set has_sink 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend buffers $inst
        lappend queue [output_net $inst]
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        if {$through_gates} {
          lappend queue [output_net $inst]
        }
      } else {
        lappend sinks $iterm
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaf_nets $current
    }
  }
  return [dict create sinks $sinks gates $gates buffers $buffers leaf_nets $leaf_nets]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta_pin $iterm}]
}

# Mean place of the cells of some pins, in um
proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Rising clock arrival at each pin, late, at the worst loaded corner
proc latencies {iterms} {
  set values {}
  foreach iterm $iterms {
    lappend values [get_property [sta_pin $iterm] arrival_max_rise]
  }
  return $values
}

proc statistics {values} {
  if {![llength $values]} {
    return [dict create count 0 min 0.0 mean 0.0 max 0.0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [dict create count [llength $values] min [tcl::mathfunc::min {*}$values] \
    mean [expr {$sum / [llength $values]}] max [tcl::mathfunc::max {*}$values]]
}

# Width plus height of the box around the cells of some pins, in um
proc load_span {loads} {
  set xs [lmap iterm $loads {lindex [location [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [location [$iterm getInst]] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Loads cut in two halves by place along the longer side of their box
proc halves {loads} {
  set xs [lmap iterm $loads {lindex [location [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [location [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -real -index 1 [lmap iterm $loads {list $iterm [lindex [location [$iterm getInst]] $axis]}]] {lindex $pair 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Loads grouped by place, halved until each group spans at most span um
proc split_groups {loads span} {
  if {[llength $loads] < 2 || [load_span $loads] <= $span} {
    return [list $loads]
  }
  lassign [halves $loads] low high
  return [concat [split_groups $low $span] [split_groups $high $span]]
}

# CLOCK SLEW
# Nets of every tree, from each root through its gates, whose slowest load is
# over the bar at the worst loaded corner, as {net slew} pairs
proc slow_clock_nets {bar} {
  # A pin's slew property reads the stored value, which a tree edit leaves
  # stale, so every delay is computed again first.
  sta::delays_invalid
  sta::find_delays
  set result {}
  foreach {clock root_name} $::clock_roots {
    set root [root_inst $clock]
    set walk [tree_walk [output_net $root] 1]
    foreach driver [concat [list $root] [dict get $walk buffers] [dict get $walk gates]] {
      set net [output_net $driver]
      if {$net eq "NULL"} continue
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
      }
      if {$worst > $bar} {
        lappend result [list $net $worst]
      }
    }
  }
  return $result
}

# Each slow clock net is mended at its cause, in one pass. A gate or mux
# gets a buffer of the largest size beside it, and a long wire to a single
# load gets repeaters of that size every repeat_distance um along the way. A
# buffer far from the centre of its loads moves there, a smaller buffer
# grows to the largest size, and a largest buffer with many loads, or one
# already at their centre, has them halved by place, with a new buffer at
# the centre of each half. Returns the actions and the new nets.
proc repair_clock_slew {bar split_buffer} {
  set largest [[ord::get_db] findMaster $::clock_buffer_largest]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set move_distance 10.0
  set repeat_distance 40.0
  set many_loads 8
  set actions {}
  set new_nets {}
  foreach entry [slow_clock_nets $bar] {
    lassign $entry net slew
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [centre $loads] centre_x centre_y
    lassign [location $driver] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set label [format "%s %.1f ps, %d loads, %.1f um:" [$net getName] $slew [llength $loads] $distance]
    set buffered [expr {![is_clock_buffer $driver]}]
    if {$buffered || ([llength $loads] == 1 && $distance > $move_distance)} {
      # places from the loads back to the driver, so each new buffer takes
      # the one inserted before it as its load
      set places {}
      for {set step [expr {int($distance / $repeat_distance)}]} {$step >= 1} {incr step -1} {
        set fraction [expr {$step * $repeat_distance / $distance}]
        lappend places [list [expr {$x + ($centre_x - $x) * $fraction}] [expr {$y + ($centre_y - $y) * $fraction}]]
      }
      if {$buffered} {
        lappend places [list $x $y]
      } elseif {![llength $places]} {
        lappend places [list [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]]
      }
      set pins [sta_pins $loads]
      foreach place $places {
        insert_buffer -buffer_cell $::clock_buffer_largest -net [[[lindex $loads 0] getNet] getName] -load_pins $pins \
          -buffer_name clock_slew_repeat -location $place
        set new_buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
        lappend new_nets [[lindex $loads 0] getNet]
        set loads [list [$new_buffer findITerm A]]
        set pins [sta_pins $loads]
      }
      lappend actions "$label [llength $places] buffers toward the loads"
    } elseif {[$driver getMaster] eq $largest && [llength $loads] >= 2
              && ([llength $loads] >= $many_loads || $distance <= $move_distance)} {
      foreach group [halves $loads] {
        insert_buffer -buffer_cell $split_buffer -net [$net getName] -load_pins [sta_pins $group] \
          -buffer_name clock_slew_split -location [centre $group]
        lappend new_nets [[lindex $group 0] getNet]
      }
      lappend actions "$label halved"
    } elseif {$distance > $move_distance} {
      $driver setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
      $driver setPlacementStatus PLACED
      lappend actions "$label driver moved"
    } elseif {[$driver getMaster] ne $largest} {
      lappend actions "$label [[$driver getMaster] getName] grown"
      $driver swapMaster $largest
    } else {
      lappend actions "$label left"
    }
  }
  return [dict create actions $actions nets $new_nets]
}

# ROUTING FIGURES
# Runs a command with its messages copied to a log, for figures that the
# tools print but do not return
proc logged {log args} {
  utl::teeFileBegin $log
  set status [catch {uplevel 1 $args} result options]
  utl::teeFileEnd
  return -options $options $result
}

proc logged_global_route {log args} {
  logged $log global_route {*}$args
}

proc log_text {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

# Total overflow from the last congestion table of a global route log
proc route_overflow {log} {
  set overflow ""
  foreach line [split [log_text $log] \n] {
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "no congestion table in $log"
  }
  return $overflow
}

proc global_route_length {log} {
  set length ""
  regexp {Total wirelength: ([0-9.]+) um} [log_text $log] -> length
  return $length
}

proc routed_length {} {
  utl::redirectStringBegin
  report_wire_length -net * -detailed_route -summary
  set text [utl::redirectStringEnd]
  set total 0.0
  foreach {match layer length} [regexp -all -inline {(M\d+)\s+([0-9.]+)um} $text] {
    set total [expr {$total + $length}]
  }
  return $total
}

proc cell_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  return $cells
}

# STREAM OUT
# KLayout merges the DEF with the cells' GDS. The technology file is a run-time
# copy whose LEF paths are absolute, since relative ones count from the DEF's
# folder and a miss only loses the vias with a warning. The fake SRAMs have no
# layout and stay empty cells, so they are exempt from the check for missing
# GDS.
proc stream_gds {def gds} {
  global platform_dir tech_lef cell_lefs macro_lefs vt_flavours design build_dir flow_home
  set channel [open $platform_dir/KLayout/asap7.lyt]
  set template [read $channel]
  close $channel
  set lefs ""
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
  }
  regsub {<lef-files>.*?</lef-files>} $template $lefs technology
  set lyt $build_dir/objects/klayout.lyt
  file mkdir [file dirname $lyt]
  set channel [open $lyt w]
  puts -nonewline $channel $technology
  close $channel

  set cell_gds {}
  foreach vt $vt_flavours {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
  }
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec -ignorestderr klayout -zz -rd design_name=$design -rd in_def=$def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$gds \
    -rd tech_file=$lyt -rd layer_map= -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
}

# Parasitics extracted once and read for each corner, so the fast corner's
# hold is not judged on the slow corner's annotation
proc extract_for_corners {spef} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [get_scenes *] {
    read_spef -corner $corner $spef
  }
}

# Masters of cells without function (taps, fill), left out of the netlist
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
