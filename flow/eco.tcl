source flow/setup.tcl
source flow/backend.tcl

# SESSION
# Sign-off holds clock pins to 60 ps at the typical corner, so TT is read as
# a third corner beside the flow's SS and FF. Otherwise this is load_design.
set corners {SS FF TT}
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [liberty_files $corner] $macro_libs] {
    read_liberty -corner $corner $file
  }
}
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
set ::merged_modes 1
read_sdc_checked constraints/func.sdc
set_parasitics_and_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set block [ord::get_db_block]
set start [clock seconds]

# LIMITS
set clock_slew_limit 60.0     ;# ps at TT, sign-off's bar for clock pins
set slew_limit 320.0          ;# ps at SS, Liberty's max_transition on every cell pin
set eco_slew_margin 10        ;# percent, as for repair_design
set hold_margin 0
set signal_slew_bar [expr {$slew_limit * (1 - $eco_slew_margin / 100.0)}]

# A new buffer is sized before its net is routed, with the wire taken as a
# star from the buffer at M5's capacitance, so it is sized to a bar below
# the limit to leave room for the wire's resistance.
set wire_capacitance 0.17     ;# fF/um
set clock_slew_target 45.0
set clock_buffers {}
foreach size {x2 x3 x4 x5 x6f x8 x10 x12f} {
  lappend clock_buffers BUF${size}_ASAP7_75t_SL
}
set wire_buffer BUFx4_ASAP7_75t_L
set long_wire 10.0            ;# um from the driver
set port_buffer BUFx4_ASAP7_75t_SL

# Worst slew of a pin at one corner, in ps
proc corner_slew {iterm corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [[sta_pin $iterm] vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# Clock pins of registers and SRAMs, each with its slew at TT
proc clock_pin_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_buffer $inst] || [is_clock_gate $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend slews $iterm [corner_slew $iterm TT]
      }
    }
  }
  return $slews
}

proc eco_figures {} {
  set clock_pins_over 0
  foreach {iterm slew} [clock_pin_slews] {
    if {$slew > $::clock_slew_limit} {
      incr clock_pins_over
    }
  }
  return [dict create \
    setup_SS [worst_slack -max -scene SS] setup_FF [worst_slack -max -scene FF] \
    hold_SS [worst_slack -min -scene SS] hold_FF [worst_slack -min -scene FF] \
    slew_pins_over [sta::max_slew_violation_count] clock_pins_over $clock_pins_over \
    cells [cell_count]]
}

# Input ports that reach more than one cell straight from the pin.
# buffer_ports leaves clock ports alone, and scan_clk feeds three root muxes.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 1} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Register clock pins over sign-off's bar, by clock net. SRAM clock pins hang
# on their region's tree with a planned arrival, and clock gates drive
# branches of their own, so neither gets a buffer.
proc slow_clock_pins {} {
  set groups {}
  foreach {iterm slew} [clock_pin_slews] {
    set inst [$iterm getInst]
    if {$slew > $::clock_slew_limit && ![[$inst getMaster] isBlock]} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  return $groups
}

# Cell pins over the slew bar at SS, by net. SRAM pins are left to
# repair_design, and tied nets carry no edge.
proc slow_signal_pins {bar} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
      if {[corner_slew $iterm SS] > $bar} {
        dict lappend groups [$net getName] $iterm
      }
    }
  }
  return $groups
}

# Larger sizes of a cell in its own flavour, up to four times its drive
proc stronger_masters {inst} {
  set pattern {^(.*)x(\d+)(p\d+)?(f?)(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [[$inst getMaster] getName] -> stem whole fraction fast flavour]} {
    return {}
  }
  set drive [expr "$whole.[string range $fraction 1 end]0"]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name -> other_stem other_whole other_fraction other_fast other_flavour]} continue
      if {$other_stem ne $stem || $other_flavour ne $flavour} continue
      set other_drive [expr "$other_whole.[string range $other_fraction 1 end]0"]
      if {$other_drive <= $drive || $other_drive > 4 * $drive} continue
      set usable 1
      foreach pattern_dont $::dont_use_cells {
        if {[string match $pattern_dont $name]} {
          set usable 0
        }
      }
      if {$usable} {
        lappend found [list $other_drive [$master getWidth] $name]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}]
}

# Sizes an instance through masters, smallest first, until every pin meets
# the bar at the corner. Returns the worst slew of the size kept.
proc size_to_slew {inst masters iterms corner bar} {
  set worst 0.0
  foreach master $masters {
    if {![replace_cell [$inst getName] $master]} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $iterms {corner_slew $iterm $corner}]]
    if {$worst <= $bar} break
  }
  return $worst
}

proc star_length {location iterms} {
  lassign $location x y
  set length 0.0
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] pin_x pin_y
    set length [expr {$length + abs($pin_x - $x) + abs($pin_y - $y)}]
  }
  return $length
}

# BEFORE
set before [eco_figures]
set ports [unbuffered_ports]
set slow_clocks [slow_clock_pins]
set slow_signals [slow_signal_pins $signal_slew_bar]
set lines {}
lappend lines [format "before: %d unbuffered ports, %d slow clock nets, %d nets with pins over %.0f ps at SS" \
  [llength $ports] [dict size $slow_clocks] [dict size $slow_signals] $signal_slew_bar]

# EDITS
# Unchanged cells are locked around legalization, so that only new and
# resized cells move. insert_buffer crashes in the legalizer's macro check
# unless the placer has run once in the session; with every cell locked
# this moves nothing.
remove_fillers
set snapshot {}
foreach inst [$block getInsts] {
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
global_route -start_incremental

# Port buffers. The clock tree stage places scan_clk's, so this finds
# nothing on a database built since.
foreach bterm $ports {
  set net [$bterm getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name [$bterm getName]_port_buffer \
    -location [centre [$net getITerms]]
  lappend lines "port buffer on [$bterm getName]"
}

# Clock-pin buffers. The wire estimate stays on each new net until it is
# routed, so that hold repair sees the buffer's delay at its load.
set estimated_nets {}
dict for {name pins} $slow_clocks {
  set place [centre $pins]
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $name -load_pins [sta_pins $pins] \
    -buffer_name clock_slew -location $place
  set net [[lindex $pins 0] getNet]
  set buffer [[$net getFirstOutput] getInst]
  set_load [expr {$wire_capacitance * [star_length $place $pins]}] [get_nets [$net getName]]
  lappend estimated_nets [$net getName]
  set slew [size_to_slew $buffer $clock_buffers $pins TT $clock_slew_target]
  assign_ndr -ndr clock_double_spacing -net [$net getName]
  lappend lines [format "clock buffer %s %s for %d pins of %s, %.1f ps at TT before routing" \
    [$buffer getName] [[$buffer getMaster] getName] [llength $pins] $name $slew]
}

# Long-wire signal pins. A stronger driver comes first. Where no size brings
# every pin under the bar, the driver keeps its size and the pins far from it
# get a buffer at the wire's midpoint, which also unloads the driver for the
# near ones.
dict for {name pins} $slow_signals {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    lappend lines "net $name: [llength $pins] pins over the bar behind a port, left to repair_design"
    continue
  }
  set driver [$driver getInst]
  set master [[$driver getMaster] getName]
  set slew [size_to_slew $driver [stronger_masters $driver] $pins SS $signal_slew_bar]
  if {[[$driver getMaster] getName] ne $master && $slew <= $signal_slew_bar} {
    lappend lines [format "driver %s %s to %s, %.1f ps at SS" [$driver getName] $master [[$driver getMaster] getName] $slew]
    continue
  }
  replace_cell [$driver getName] $master
  set origin [location $driver]
  set far {}
  foreach iterm $pins {
    if {[star_length $origin [list $iterm]] > $long_wire} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    lappend lines "net $name: [llength $pins] pins over the bar near their driver, left to repair_design"
    continue
  }
  lassign $origin x0 y0
  lassign [centre $far] x1 y1
  insert_buffer -buffer_cell $wire_buffer -net $name -load_pins [sta_pins $far] \
    -buffer_name wire_slew -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend lines [format "wire buffer on %s for %d of its %d slow pins" $name [llength $far] [llength $pins]]
}

# Repairs. repair_design finds no estimated parasitics in this session and
# falls back on wire-load models (EST-0027), so it misses long routed wires.
# Those were mended above from the slews of the finish stage's SPEF.
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -verbose
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}

# Resized cells are unlocked, so that the legalizer can make room for them
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# ROUTING
# Nets on new, resized or moved cells lose their wires
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO never touched. That net loses its wires too and the route is
# run again.
set route_arguments {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_arguments -droute_end_iter $::env(DROUTE_END_ITER)
}
set route_log $report_dir/7_eco_route.log
set attempts 0
while {[catch {logged $route_log detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1 {*}$route_arguments} message]} {
  set missing [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [log_text $route_log]]
  if {![llength $missing] || [incr attempts] > 2} {
    error $message
  }
  foreach {match inst_name term} $missing {
    set net [[[$block findInst $inst_name] findITerm $term] getNet]
    lappend lines "route stopped on $inst_name/$term, net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set router_violations [drt::detailed_route_num_drvs]

# VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
puts "dont_touch cells connected to the supplies: [connect_supplies]"
check_placement -verbose
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [physical_masters] $build_dir/7_eco.v
stream_gds $build_dir/7_eco.def $build_dir/7_eco.gds

# AFTER
foreach name $estimated_nets {
  set_load 0 [get_nets $name]
}
extract_for_corners $build_dir/7_eco.spef
set after [eco_figures]
lappend lines [format "%d cells changed, %d nets rerouted, %d router violations" $changed [dict size $nets] $router_violations]
lappend lines ""
lappend lines [format "%-16s %10s %10s" figure before after]
dict for {key value} $before {
  lappend lines [format "%-16s %10.1f %10.1f" $key $value [dict get $after $key]]
}
lappend lines [format "seconds %d" [expr {[clock seconds] - $start}]]
lappend lines ""
lappend lines [clock_slack_table]
write_report 7_eco.rpt [join $lines \n]
puts [join $lines \n]
report_clock_skew > $report_dir/7_eco_skew.rpt
write_path_report 7_eco_paths.rpt

# VERDICT
# A slack may shrink while it stays met, but one that ends below zero must
# not be below its value before, and no slew count may grow. A worse
# database is renamed, so that make does not take it for the stage's result.
set worse {}
foreach key {setup_SS setup_FF hold_SS hold_FF} {
  if {[dict get $after $key] < min(0.0, [dict get $before $key])} {
    lappend worse $key
  }
}
foreach key {slew_pins_over clock_pins_over} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend worse $key
  }
}
if {[llength $worse]} {
  foreach view {odb def v gds spef} {
    file rename -force $build_dir/7_eco.$view $build_dir/7_eco_failed.$view
  }
  error "the ECO made [join $worse {, }] worse, see $report_dir/7_eco.rpt"
}
