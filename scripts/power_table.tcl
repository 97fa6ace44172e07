source flow/setup.tcl
source flow/backend.tcl

set run $::env(POWER_TABLE_RUN)
set work $::env(POWER_TABLE_WORK)
file mkdir $work

proc fail {message} {
  puts "POWER_TABLE ERROR: $message"
  exit 1
}

# SESSION
# The run's own power script names its inputs; its `set ::so::...` lines are
# taken as they are, and the session below repeats what it does.
set script [file join $run power power.tcl]
if {![file readable $script]} { fail "missing $script" }
set handle [open $script]
set text [read $handle]
close $handle
namespace eval ::so {}
foreach line [split $text \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} { fail "$script sets no ::so::$name" }
}
foreach file [concat $::so::libs [list $::so::odb $::so::annotate [file join $run power ports.sdc]]] {
  if {![file readable $file]} { fail "missing input $file" }
}

set_thread_count [expr {min($threads, 4)}]
suppress_message STA 1212
suppress_message STA 1111
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
if {$::so::spef ne ""} {
  if {![file readable $::so::spef]} { fail "missing input $::so::spef" }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source [file join $run power ports.sdc]
source $::so::annotate
puts "session read"

# CLOCK TREE
# Each clock is walked from its root mux as clock_leaves walks it: the part
# before any regional gate is the clock's ungated branch, and each gate's
# tree (through the FIFO entry gates and leaf gates below it) is its region.
# hclk has no gate, so its ungated branch is called hclk.
set network {}      ;# instance name -> {clock region}
set sinks {}        ;# instance name -> list of {pin clock region}
proc region_name {clock region} {
  if {$region ne "ungated"} { return $region }
  if {$clock eq "hclk"} { return hclk }
  return ${clock}_ungated
}
proc mark_network {inst clock region} {
  set name [plain_name [$inst getName]]
  if {![dict exists $::network $name]} {
    dict set ::network $name [list $clock $region]
  }
}
foreach clock [dict keys $clock_roots] {
  set root [root_inst $clock]
  if {$root eq "NULL"} { fail "no root instance of $clock" }
  set ungated [region_name $clock ungated]
  mark_network $root $clock $ungated
  # Buffers between the port and the root mux
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "NULL" || ![is_clock_buffer $driver]} break
      mark_network $driver $clock $ungated
      set net [input_net $driver]
    }
  }
  set walk [tree_walk [output_net $root]]
  set parts [list $ungated $walk]
  foreach gate [dict get $walk gates] {
    set region [gate_region $gate]
    mark_network $gate $clock $region
    lappend parts $region [tree_walk [output_net $gate] 1]
  }
  foreach {region part} $parts {
    foreach inst [concat [dict get $part buffers] [dict get $part leaf_gates] [dict get $part gates]] {
      mark_network $inst $clock $region
    }
    foreach iterm [dict get $part sinks] {
      set inst [$iterm getInst]
      dict lappend sinks [plain_name [$inst getName]] [list [[$iterm getMTerm] getName] $clock $region]
    }
  }
}
puts "clock tree walked: [dict size $network] network cells, [dict size $sinks] sink cells"

# CELLS
# The power of a register or SRAM is computed here as sign-off computes it,
# then again with some pins' activity at zero. Every pin carries the
# workload's activity (activity.tcl annotates them all), so zeroing a cell's
# pins changes no other cell's power, and all registers are zeroed at once:
# a change of activity makes the next power query propagate it anew.
set scene [sta::cmd_scene]
proc power_of {inst} {
  return [lrange [sta::instance_power $inst $::scene] 0 2]
}
proc pin_named {inst pin_name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $pin_name} { return $pin }
  }
  fail "[get_full_name $inst] has no pin $pin_name"
}
# All activities are read before any is set: a query after a change
# propagates the activity of the whole design again.
proc zero_pins {pins} {
  set saved {}
  foreach pin $pins {
    lassign [get_property $pin activity] density duty origin
    lappend saved [list $pin $density $duty]
  }
  foreach item $saved {
    lassign $item pin density duty
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  return $saved
}
proc restore_pins {saved} {
  foreach item $saved {
    lassign $item pin density duty
    sta::set_power_pin_activity $pin $density $duty
  }
}

set macros [list $bank_master $table_master $queue_master]
set kinds {}
set registers {}
set srams {}
set cells [open [file join $work cells.tsv] w]
puts $cells "instance\tmaster\tkind\tclock\tregion"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set clock -
  set region -
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    set kind physical
  } elseif {[dict exists $network $name]} {
    set kind clock_net
    lassign [dict get $network $name] clock region
  } elseif {$master in $macros} {
    set kind sram
    if {![dict exists $sinks $name]} { fail "SRAM $name is on no clock tree" }
    lassign [lindex [dict get $sinks $name] 0] - clock region
    lappend srams $inst $name
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
    set kind register
    if {![dict exists $sinks $name]} { fail "register $name is on no clock tree" }
    if {[llength [lsort -unique [lmap s [dict get $sinks $name] {lrange $s 1 2}]]] != 1} {
      fail "register $name is on more than one clock region"
    }
    lassign [lindex [dict get $sinks $name] 0] clock_pin clock region
    lappend registers $inst $name $clock_pin
  } else {
    set kind other
  }
  puts $cells [join [list $name $master $kind $clock $region] \t]
}
close $cells
puts "cells written: [expr {[llength $registers] / 3}] registers, [expr {[llength $srams] / 2}] SRAMs"

# Registers: as sign-off, then with every pin but the clock pin at zero
set flops [open [file join $work flops.tsv] w]
puts $flops "instance\tclock_pin\tclock_density\tclock_duty\toutput_pin\toutput_density\toutput_duty\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w"
set data_pins {}
set records {}
foreach {inst name clock_pin} $registers {
  set output_name -
  set od 0
  set oduty 0
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq $clock_pin} {
      lassign [get_property $pin activity] cd cduty
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set output_name $pin_name
      lassign [get_property $pin activity] od oduty
    }
    lappend data_pins $pin
  }
  lappend records [list $name $clock_pin $cd $cduty $output_name $od $oduty {*}[power_of $inst]]
}
set saved [zero_pins $data_pins]
foreach {inst name clock_pin} $registers record $records {
  puts $flops [join [concat $record [power_of $inst]] \t]
}
restore_pins $saved
close $flops
puts "registers split"

# SRAMs: as sign-off, then with each clock pin in turn at zero
set pins_out [open [file join $work sram_pins.tsv] w]
puts $pins_out "instance\tpin\tclock\tregion\tinternal_w\tswitching_w\tleakage_w"
set full {}
foreach {inst name} $srams {
  dict set full $name [power_of $inst]
}
foreach pin_name $sram_clock_pins {
  set zeroed {}
  foreach {inst name} $srams {
    foreach sink [dict get $sinks $name] {
      if {[lindex $sink 0] eq $pin_name} { lappend zeroed $inst $name $sink [pin_named $inst $pin_name] }
    }
  }
  if {![llength $zeroed]} continue
  set saved [zero_pins [lmap {inst name sink pin} $zeroed {set pin}]]
  foreach {inst name sink pin} $zeroed {
    lassign $sink - clock region
    puts $pins_out [join [list $name $pin_name $clock $region \
      {*}[lmap a [dict get $full $name] b [power_of $inst] {expr {$a - $b}}]] \t]
  }
  restore_pins $saved
}
close $pins_out
puts "SRAM pins split"

# NETS
# Each net that a cell drives, with the cells it loads (physical cells have no signal pins)
set nets [open [file join $work nets.tsv] w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst_name [plain_name [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst_name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $inst_name
    }
  }
  set ports [llength [$net getBTerms]]
  foreach driver $drivers {
    puts $nets [join [list $driver $ports {*}$loads] \t]
  }
}
close $nets
puts "POWER_TABLE DONE"
