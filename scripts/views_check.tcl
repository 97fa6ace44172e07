source flow/setup.tcl

# LIMITS
# Both sessions time one netlist, so a port's setup or hold requirement and
# its late clock-to-output agree to rounding. The model holds one
# clock-to-output per output, the late one, so hold at an output reads
# optimistic through it by the spread between the late and the early launch,
# which comes from Liberty's pin capacitance ranges. Integration keeps the
# second limit as hold margin at the block's outputs.
set tolerance_ps 1.0
set early_output_limit_ps 30.0
set signal_layers {west M4 east M4 north M5 south M5}
set supply_layer M7
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

set view_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set view_dir $::env(VIEWS_DIR)
}
set check_dir $build_dir/objects/views_check
if {[info exists ::env(VIEWS_CASE)]} {
  append check_dir _[file rootname [file tail $::env(VIEWS_CASE)]]
}
file mkdir $check_dir
set corners {SS TT FF}

set failures 0
proc fail {rule detail} {
  incr ::failures
  puts "FAIL $rule: $detail"
}

# Runs a read command and fails on any warning or error that it prints, so
# that a line the reader skipped is never taken as read
proc read_clean {what args} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $args} result]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    set message [lindex [regexp -all -inline -line {^.*ERROR.*$} $text] 0]
    fail parse "$what: [expr {$message eq "" ? $result : $message}]"
    return
  }
  foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      fail parse "$what: $line"
    }
  }
}

# Delivered SDC without the boundary driver and load and without derates,
# all of which the timing model leaves to the parent, and without
# current_design, which names the block and not the wrapper
proc model_sdc {corner} {
  global view_dir check_dir design
  set target $check_dir/func_$corner.sdc
  set input [open $view_dir/${design}_func_$corner.sdc]
  set output [open $target w]
  foreach line [split [read $input] \n] {
    if {![regexp {^(set_driving_cell|set_load|set_timing_derate|current_design)\s} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  return $target
}

# Worst slack of every port, check and clock in ps, keyed {port check clock}.
# Inputs give setup and hold at what they reach, or max_delay where a
# set_max_delay decides, and outputs the late and early required times of
# their output delays.
proc port_timing {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set table {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach delay {max min} {
      if {$input} {
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        set check [expr {$delay eq "max" ? "late" : "early"}]
      }
      foreach end $ends {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        set key [list $name [expr {[$end is_path_delay] ? "max_delay" : $check}] $clock]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $table $key] || $slack < [dict get $table $key]} {
          dict set table $key $slack
        }
      }
    }
  }
  return $table
}

proc write_table {table file} {
  set handle [open $file w]
  dict for {key slack} $table {
    puts $handle [format "%s %s %s %.4f" {*}$key $slack]
  }
  close $handle
}

proc read_table {file} {
  set table {}
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (setup|hold|late|early|max_delay) (\S+) (-?[0-9]+\.[0-9]+)$} $line -> port check clock slack]} {
      fail parse "$file: $line"
      continue
    }
    dict set table [list $port $check $clock] $slack
  }
  return $table
}

# FLAT SESSION
# The block's own timing from the delivered netlist and SPEF, with the cell
# Liberty of the corner. It also writes the wrapper that instantiates the
# block with every port brought out under its own name.
if {[info exists ::env(VIEWS_CHECK_PHASE)] && $::env(VIEWS_CHECK_PHASE) eq "flat"} {
  set corner $::env(VIEWS_CHECK_CORNER)
  set_thread_count $threads
  suppress_message STA 1212
  suppress_message STA 1111
  foreach file [concat [liberty_files $corner] $macro_libs] {
    read_liberty $file
  }
  read_lefs
  read_clean netlist read_verilog $view_dir/$design.v
  read_clean netlist link_design $design
  read_clean spef read_spef $view_dir/$design.spef
  read_clean sdc read_sdc [model_sdc $corner]
  write_table [port_timing] $check_dir/flat_$corner.txt

  set widths {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name bit]} {
      set width [expr {[dict exists $widths $name] ? max([lindex [dict get $widths $name] 1], $bit + 1) : $bit + 1}]
      dict set widths $name [list $direction $width]
    } else {
      dict set widths [$bterm getName] [list $direction 0]
    }
  }
  set declarations {}
  set connections {}
  dict for {name port} $widths {
    lassign $port direction width
    lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    lappend connections "    .$name ($name)"
  }
  set handle [open $check_dir/wrapper.v w]
  puts $handle "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design block ("
  puts $handle [join $connections ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle
  exit [expr {$failures > 0}]
}

# MACRO SESSION
# The abstract and the timing model in place of the block, inside the wrapper
if {[info exists ::env(VIEWS_CHECK_PHASE)] && $::env(VIEWS_CHECK_PHASE) eq "macro"} {
  set corner $::env(VIEWS_CHECK_CORNER)
  set_thread_count $threads
  read_lef $tech_lef
  read_clean lef read_lef $view_dir/$design.lef
  read_clean liberty read_liberty $::env(VIEWS_CHECK_MODEL)
  read_clean wrapper read_verilog $check_dir/wrapper.v
  read_clean wrapper link_design ${design}_wrapper
  read_clean sdc read_sdc [model_sdc $corner]
  write_table [port_timing] $check_dir/macro_$corner.txt

  # Abstract: pins by side and layer, supply pins, obstructions
  if {$::env(VIEWS_CHECK_LEF)} {
    set master [[ord::get_db] findMaster $design]
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if {![llength $boxes]} {
        fail lef "pin $name has no shape"
        continue
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
          if {[[$box getTechLayer] getName] ne $supply_layer} {
            fail lef "supply pin $name has a shape on [[$box getTechLayer] getName]"
          }
        }
        dict set pins $name [list supply $supply_layer]
        continue
      }
      set box [lindex $boxes 0]
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
      if {$side eq "inside" || [dict get $signal_layers $side] ne $layer} {
        fail lef "pin $name is on $layer at the $side side"
      }
      dict set pins $name [list $side $layer]
    }
    foreach supply {VDD VSS} {
      if {![dict exists $pins $supply]} {
        fail lef "no supply pin $supply"
      }
    }
    set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
    foreach port $ports {
      if {![dict exists $pins $port]} {
        fail lef "port $port has no pin"
      }
    }
    dict for {name place} $pins {
      if {[lindex $place 0] ne "supply" && $name ni $ports} {
        fail lef "pin $name is no port of the netlist"
      }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == $width && [$box yMax] == $height} {
        lappend obstructed [[$box getTechLayer] getName]
      }
    }
    foreach layer $obstructed_layers {
      if {$layer ni $obstructed} {
        fail lef "$layer is not obstructed over the outline"
      }
    }

    set counts {}
    dict for {name place} $pins {
      dict incr counts $place
    }
    set lines [list [format "outline %.3f x %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]]
    dict for {place count} $counts {
      lappend lines [format "%-7s %-3s %4d" {*}$place $count]
    }
    set handle [open $check_dir/pins.txt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
  }
  exit [expr {$failures > 0}]
}

# VIEWS
set models {}
foreach corner $corners {
  dict set models $corner $view_dir/${design}_$corner.lib
}

# A test case may edit copies of the views, or the list of corners, before
# the check.
if {[info exists ::env(VIEWS_CASE)]} {
  puts "case $::env(VIEWS_CASE)"
  source $::env(VIEWS_CASE)
}

set files [list $design.gds $design.v ${design}_physical.v $design.spef $design.lef]
foreach corner $corners {
  lappend files ${design}_func_$corner.sdc ${design}_shift_$corner.sdc
}
foreach file [concat [lmap file $files {file join $view_dir $file}] [lmap corner $corners {dict get $models $corner}]] {
  if {![file exists $file] || [file size $file] == 0} {
    fail missing "no $file"
  }
}
if {$failures} {
  puts "views check: $failures failures"
  exit 1
}

# Each SDC names its generator first and leans on nothing outside itself.
foreach file [glob -nocomplain $view_dir/*.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![string match "# Written by *" [lindex [split $text \n] 0]]} {
    fail sdc "[file tail $file] does not name its generator on its first line"
  }
  foreach word {source -reference_pin at_mean_arrival} {
    if {[string first $word $text] >= 0} {
      fail sdc "[file tail $file] contains $word"
    }
  }
}

# TIMING AGREEMENT
# OpenROAD holds one design a session, so each corner is timed in two child
# sessions of this script: flat, then with the block as a macro.
set lines [list [format "%-6s %-9s %-8s %6s %10s %14s" corner clock check ports max_diff_ps worst_port]]
set skipped {}
foreach corner $corners {
  foreach phase {flat macro} {
    set ::env(VIEWS_CHECK_PHASE) $phase
    set ::env(VIEWS_CHECK_CORNER) $corner
    set ::env(VIEWS_CHECK_MODEL) [dict get $models $corner]
    set ::env(VIEWS_DIR) $view_dir
    set ::env(VIEWS_CHECK_LEF) [expr {$corner eq [lindex $corners 0]}]
    file delete $check_dir/${phase}_$corner.txt
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      fail session "$phase session at $corner failed"
    }
  }
  unset ::env(VIEWS_CHECK_PHASE)
  if {![file exists $check_dir/flat_$corner.txt] || ![file exists $check_dir/macro_$corner.txt]} {
    fail session "no port timing at $corner"
    continue
  }
  set flat [read_table $check_dir/flat_$corner.txt]
  set macro [read_table $check_dir/macro_$corner.txt]

  set worst {}
  set counts {}
  dict for {key slack} $flat {
    lassign $key port check clock
    if {$check eq "max_delay"} {
      lappend skipped "$corner $port"
      continue
    }
    if {![dict exists $macro $key]} {
      fail agreement "$corner: the model has no $check arc for $port on $clock"
      continue
    }
    set difference [expr {[dict get $macro $key] - $slack}]
    if {$check eq "early"} {
      set bad [expr {$difference < -$tolerance_ps || $difference > $early_output_limit_ps}]
    } else {
      set bad [expr {abs($difference) > $tolerance_ps}]
    }
    if {$bad} {
      fail agreement [format "%s: %s %s on %s, slack %.1f ps flat and %.1f ps through the model" \
        $corner $port $check $clock $slack [dict get $macro $key]]
    }
    set group [list $clock $check]
    dict incr counts $group
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference $port]
    }
  }
  dict for {key slack} $macro {
    if {[lindex $key 1] ne "max_delay" && ![dict exists $flat $key]} {
      fail agreement "$corner: the model has a [lindex $key 1] arc for [lindex $key 0] on [lindex $key 2] that the block has not"
    }
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] difference port
    lappend lines [format "%-6s %-9s %-8s %6d %10.3f %s" $corner {*}$group [dict get $counts $group] $difference $port]
  }
}

# VERDICT
lappend lines "" "limits: $tolerance_ps ps, early outputs 0 to $early_output_limit_ps ps optimistic through the model"
lappend lines "not compared, bounded by set_max_delay that ignores clock latency: [join [lsort -unique [lmap item $skipped {lindex $item 1}]] {, }]"
lappend lines "failures $failures"
puts [join $lines \n]
if {![info exists ::env(VIEWS_CASE)]} {
  write_report views_check.rpt [join $lines \n]
}
if {$failures} {
  puts "views check: $failures failures"
  exit 1
}
puts "views check clean"
