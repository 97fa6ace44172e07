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

# Input net of a buffer or inverter
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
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

# Leaf gates are the only ICGx1 cells. They stand inside a region's tree, so a
# walk passes through them like a buffer.
proc is_leaf_gate {inst} {
  return [string match ICGx1_* [[$inst getMaster] getName]]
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

# Clock pins below a net, through buffers, inverters and leaf gates. Any other
# clock gate ends the walk unless through_gates is set. leaf_nets are the nets
# that drive sinks.
proc tree_walk {net {through_gates 0}} {
  set sinks {}
  set gates {}
  set leaf_gates {}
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
      } elseif {[is_leaf_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaf_gates $inst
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
  return [dict create sinks $sinks gates $gates leaf_gates $leaf_gates buffers $buffers leaf_nets $leaf_nets]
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

# Rising arrival of one clock at a pin, in ps, for each scene. The pin's
# arrival property is not used on its own: with test_mode free it also
# carries the unclocked path through the root mux, about 60 ps later.
proc scene_arrivals {iterm clock} {
  set result {}
  set pin [sta_pin $iterm]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 3] ne $clock} continue
    set scene [lindex $tag 1]
    set value [expr {[$path arrival] * 1e12}]
    if {![dict exists $result $scene] || $value > [dict get $result $scene]} {
      dict set result $scene $value
    }
  }
  $paths finish
  return $result
}

# Leaf nets of a clock and their sinks, region by region
proc clock_leaves {clock} {
  set root_net [output_net [root_inst $clock]]
  set walk [tree_walk $root_net]
  set parts [list ungated $root_net]
  foreach gate [dict get $walk gates] {
    lappend parts [gate_region $gate] [output_net $gate]
  }
  set leaves {}
  foreach {region net} $parts {
    foreach leaf [dict get [tree_walk $net [expr {$region ne "ungated"}]] leaf_nets] {
      set sinks {}
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![is_clock_buffer $inst] && ![is_clock_gate $inst]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks]} {
        lappend leaves [dict create region $region net $leaf sinks $sinks]
      }
    }
  }
  return $leaves
}

# Earliest and latest sink of each leaf in each scene
proc leaf_spans {leaves clock} {
  set spans {}
  foreach leaf $leaves {
    set span {}
    foreach iterm [dict get $leaf sinks] {
      dict for {scene value} [scene_arrivals $iterm $clock] {
        if {![dict exists $span $scene]} {
          dict set span $scene [list $value $value]
        } else {
          lassign [dict get $span $scene] low high
          dict set span $scene [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
        }
      }
    }
    lappend spans $span
  }
  return $spans
}

proc domain_span {spans} {
  set result {}
  foreach span $spans {
    dict for {scene pair} $span {
      lassign $pair low high
      if {[dict exists $result $scene]} {
        lassign [dict get $result $scene] domain_low domain_high
        set low [expr {min($low, $domain_low)}]
        set high [expr {max($high, $domain_high)}]
      }
      dict set result $scene [list $low $high]
    }
  }
  return $result
}

proc span_line {label spans} {
  set line $label
  dict for {scene pair} [domain_span $spans] {
    lassign $pair low high
    append line [format "  %s %.1f..%.1f skew %.1f" $scene $low $high [expr {$high - $low}]]
  }
  return $line
}

# SCAN CLOCK LEGS
# In shift mode scan_clk reaches every sink through the three root muxes, so
# the trees form one domain there. Each mux input on the scan_clk leg takes a
# chain of delay buffers after the port buffer, which places its tree's
# scan_clk arrivals at the slow corner inside a window that ends at the latest
# sink of the latest tree without a chain and is as wide as the widest tree.
# The widest tree ends with the window and a narrower one sits at its middle,
# because a chain's delay is mostly in its cells and drops less than a tree's
# from global routes to extraction (hclk would otherwise end up latest). The
# insertion stays that of the latest tree, and the functional legs keep their
# timing.

# Root mux input pin on the scan_clk leg, by clock
proc scan_leg_pins {} {
  set roots {}
  foreach {clock name} $::clock_roots {
    dict set roots $name $clock
  }
  set result {}
  set port_net [[[ord::get_db_block] findBTerm scan_clk] getNet]
  foreach iterm [dict get [tree_walk $port_net] sinks] {
    set name [plain_name [[$iterm getInst] getName]]
    if {[dict exists $roots $name]} {
      dict set result [dict get $roots $name] $iterm
    }
  }
  if {[dict size $result] != [llength $::clock_roots] / 2} {
    error "scan_clk reaches [dict size $result] root muxes"
  }
  return $result
}

# Delay buffers of a leg, from the mux back to the port buffer
proc scan_leg_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match *_scan_delay* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Earliest and latest scan_clk arrival over the sinks of each tree, by scene
proc scan_spans {} {
  sta::delays_invalid
  set result {}
  foreach {clock name} $::clock_roots {
    set sinks [dict get [tree_walk [output_net [root_inst $clock]] 1] sinks]
    dict set result $clock [domain_span [leaf_spans [list [dict create sinks $sinks]] scan_clk]]
  }
  return $result
}

proc scan_latest {spans clock} {
  return [lindex [dict get $spans $clock SS] 1]
}

proc scan_width {spans clock} {
  lassign [dict get $spans $clock SS] low high
  return [expr {$high - $low}]
}

# One buffer out by its instance. An empty or unmatched argument makes
# remove_buffers strip every buffer of the design, the clock trees too.
proc remove_one_buffer {inst} {
  set cells [get_cells [$inst getName]]
  if {[llength $cells] != 1} {
    error "buffer [$inst getName] not found"
  }
  remove_buffers $cells
}

# One alignment pass: each leg gets or loses as many buffers of the given
# delay as its latest sink lies from its place in the window, rounded up from
# a fraction of bias. Buffers go out through remove_buffers, one named
# instance at a time: taken out by odb, they leave the parasitics estimate
# inconsistent on global routes (EST-0104 in the timing repair that follows).
# Returns the change by clock.
proc align_scan_legs {cell step bias} {
  set pins [scan_leg_pins]
  set spans [scan_spans]
  # the anchor is the latest tree without a chain, or the latest of all
  set free [dict keys [dict filter $pins script {clock iterm} {expr {![llength [scan_leg_chain $iterm]]}}]]
  if {![llength $free]} {
    set free [dict keys $pins]
  }
  set anchor [lindex [lsort -real -decreasing -index 1 [lmap clock $free {list $clock [scan_latest $spans $clock]}]] 0 0]
  set target [scan_latest $spans $anchor]
  set window [tcl::mathfunc::max {*}[lmap clock [dict keys $pins] {scan_width $spans $clock}]]
  set changes {}
  dict for {clock iterm} $pins {
    if {$clock eq $anchor} continue
    set end [expr {$target - ($window - [scan_width $spans $clock]) / 2}]
    set count [expr {int(floor(($end - [scan_latest $spans $clock]) / $step + $bias))}]
    set count [expr {max($count, -[llength [scan_leg_chain $iterm]])}]
    set mux [$iterm getInst]
    set added {}
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -buffer_name ${clock}_scan_delay -location [location $mux]
      lappend added [[[$iterm getNet] getFirstOutput] getInst]
    }
    # supplies first: global_connect skips a dont_touch cell
    if {[llength $added]} {
      connect_supplies
    }
    foreach buffer $added {
      $buffer setDoNotTouch 1
    }
    foreach buffer [lrange [scan_leg_chain $iterm] 0 [expr {-$count - 1}]] {
      $buffer setDoNotTouch 0
      remove_one_buffer $buffer
    }
    if {$count} {
      dict set changes $clock $count
    }
  }
  return $changes
}

# Connects every cell's supply pins by the global connection rules.
# global_connect skips a dont_touch cell (ODB-0383), so a dont_touch cell with
# an open supply pin drops dont_touch for the connection and takes it back.
# Returns the number of such cells.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend held $inst
        $inst setDoNotTouch 0
        break
      }
    }
  }
  suppress_message ODB 383
  global_connect
  unsuppress_message ODB 383
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [llength $held]
}

# Delay of one buffer of the longest leg at the slow corner, or the guess
proc scan_leg_step {guess} {
  set best_length 0
  set step $guess
  dict for {clock iterm} [scan_leg_pins] {
    set chain [scan_leg_chain $iterm]
    if {[llength $chain] <= $best_length} continue
    set top [[lindex $chain end] findITerm A]
    set delay [expr {[dict get [scene_arrivals $iterm scan_clk] SS] - [dict get [scene_arrivals $top scan_clk] SS]}]
    set best_length [llength $chain]
    set step [expr {$delay / $best_length}]
  }
  return $step
}

proc scan_leg_lines {} {
  set spans [scan_spans]
  set lines [list [format "%-10s %6s %18s %18s" tree delays SS_ps FF_ps]]
  dict for {clock iterm} [scan_leg_pins] {
    set line [format "%-10s %6d" $clock [llength [scan_leg_chain $iterm]]]
    foreach scene {SS FF} {
      lassign [dict get $spans $clock $scene] low high
      append line [format " %18s" [format "%.1f..%.1f" $low $high]]
    }
    lappend lines $line
  }
  lappend lines [span_line "scan_clk" [dict values $spans]]
  return $lines
}

# Aligns the legs in up to three passes, the step measured after the first.
# On global routes the bias is smaller, so that a leg passes the target by at
# most that fraction of a step and the insertion stays near the latest tree.
proc balance_scan_legs {cell guess {incremental 0}} {
  set bias [expr {$incremental ? 0.4 : 0.5}]
  set lines {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set step [scan_leg_step $guess]
    if {$incremental} {
      global_route -start_incremental
    }
    set changes [align_scan_legs $cell $step $bias]
    lappend lines [format "scan leg pass %d, step %.1f ps: %s" $pass $step [expr {[dict size $changes] ? $changes : "aligned"}]]
    if {![dict size $changes]} {
      if {$incremental} {
        global_route -end_incremental
      }
      break
    }
    detailed_placement
    if {$incremental} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  return [concat $lines [scan_leg_lines]]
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
    foreach driver [concat [list $root] [dict get $walk buffers] [dict get $walk gates] [dict get $walk leaf_gates]] {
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
  set moves {}
  set swaps {}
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
      lappend moves [list $driver [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]]
      lappend actions "$label driver moved"
    } elseif {[$driver getMaster] ne $largest} {
      lappend actions "$label [[$driver getMaster] getName] grown"
      lappend swaps $driver
    } else {
      lappend actions "$label left"
    }
  }

  # Moves and swaps edit the database directly, and the parasitics of their
  # nets stay stale until the next estimate. A buffer insertion after them in
  # the same pass stopped with EST-0104 in run clean-7, so they come last.
  foreach move $moves {
    lassign $move driver x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
  foreach driver $swaps {
    $driver swapMaster $largest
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
