source flow/setup.tcl
source flow/backend.tcl

# LIMITS
set insertion_limit 350.0                ;# ps, gates included
set skew_limit 80.0                      ;# ps, every sink of a domain
set gate_level_limit 2                   ;# buffers between a root and its regional gates

set odb $build_dir/6_final.odb
if {[info exists ::env(TRUNK_ODB)]} {
  set odb $::env(TRUNK_ODB)
}
set corner SS
if {[info exists ::env(TRUNK_CORNER)]} {
  set corner $::env(TRUNK_CORNER)
}

load_corner $corner $odb
read_sdc_checked constraints/func.sdc
set_parasitics_and_layers
set_wire_rc -clock -layer M5

if {[info exists ::env(TRUNK_CASE)]} {
  puts "case $::env(TRUNK_CASE)"
  source $::env(TRUNK_CASE)
}

# PARASITICS
# Wires are extracted, a global route is read back from its guides, and
# anything else is estimated from placement. The extraction is written out
# and read back, because extract_parasitics alone leaves every driver of this
# session unannotated and the latencies then carry no wire delay at all.
set parasitics placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set parasitics extracted
    break
  }
  if {$parasitics eq "placement" && [llength [$net getGuides]]} {
    set parasitics global_route
  }
}
switch $parasitics {
  extracted {
    file mkdir $build_dir/objects
    extract_for_corners $build_dir/objects/trunk_$corner.spef
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
report_wns > /dev/null

# Latencies without wire delay once passed this report, so a session whose
# wires are not annotated stops here.
if {$parasitics ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL parasitics: the annotation report could not be read"
    exit 1
  }
  set drivers [llength [[ord::get_db_block] getNets]]
  if {$unannotated > 0.02 * $drivers} {
    puts "FAIL parasitics: $unannotated of $drivers nets carry no $parasitics parasitics"
    exit 1
  }
}

# REGIONS
# A region is everything below one gate of a root, through the gates inside
# it, and the ungated part of each root.
proc buffer_levels {gate} {
  set levels 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return $levels
    }
    incr levels
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set failures {}
set region_lines [list [format "%-10s %-16s %6s %8s %7s %8s %8s %8s %8s" clock region levels gate_ps sinks min_ps mean_ps max_ps skew_ps]]
set domain_lines [list [format "%-10s %7s %13s %8s %8s" clock sinks insertion_ps skew_ps result]]
foreach {clock root_name} $clock_roots {
  set root [root_inst $clock]
  if {$root eq "NULL"} {
    lappend failures "structure: no root $root_name for $clock"
    continue
  }
  set root_net [output_net $root]
  set ungated [tree_walk $root_net]
  set regions [list ungated [dict create gate "" sinks [dict get $ungated sinks]]]
  foreach gate [dict get $ungated gates] {
    lappend regions [gate_region $gate] [dict create gate $gate sinks [dict get [tree_walk [output_net $gate] 1] sinks]]
  }

  set domain_values {}
  foreach {region entry} $regions {
    set values [latencies [dict get $entry sinks]]
    lappend domain_values {*}$values
    set s [statistics $values]
    set gate [dict get $entry gate]
    if {$gate eq ""} {
      set levels -
      set gate_latency -
    } else {
      set levels [buffer_levels $gate]
      set gate_latency [format %.1f [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]]
      if {$levels > $gate_level_limit} {
        lappend failures "levels: $clock $region gate is $levels buffers below the root"
      }
    }
    if {[dict get $s count] == 0} {
      if {$region ne "ungated"} {
        lappend failures "structure: $clock $region has no sinks"
      }
      continue
    }
    lappend region_lines [format "%-10s %-16s %6s %8s %7d %8.1f %8.1f %8.1f %8.1f" $clock $region $levels $gate_latency \
      [dict get $s count] [dict get $s min] [dict get $s mean] [dict get $s max] [expr {[dict get $s max] - [dict get $s min]}]]
  }

  set s [statistics $domain_values]
  if {[dict get $s count] == 0} {
    lappend failures "structure: $clock has no sinks"
    continue
  }
  set insertion [dict get $s max]
  set skew [expr {[dict get $s max] - [dict get $s min]}]
  set result pass
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion: %s %.1f ps over %.0f ps" $clock $insertion $insertion_limit]
    set result fail
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew: %s %.1f ps over %.0f ps" $clock $skew $skew_limit]
    set result fail
  }
  lappend domain_lines [format "%-10s %7d %13.1f %8.1f %8s" $clock [dict get $s count] $insertion $skew $result]
}

# REPORT
set stage [file rootname [file tail $odb]]
set name trunk_${stage}_$corner
if {[info exists ::env(TRUNK_CASE)]} {
  set name ${name}_[file rootname [file tail $::env(TRUNK_CASE)]]
}
set lines {}
lappend lines "trunk report: $stage, corner $corner, [string map {_ " "} $parasitics] parasitics"
lappend lines "latency is the late rising clock arrival at each pin; sinks are register and SRAM clock pins"
lappend lines [format "limits: insertion %.0f ps, skew %.0f ps, gates at most %d buffers below the root" \
  $insertion_limit $skew_limit $gate_level_limit]
lappend lines ""
lappend lines {*}$region_lines
lappend lines ""
lappend lines {*}$domain_lines
lappend lines ""
foreach failure $failures {
  lappend lines "FAIL $failure"
}
if {![llength $failures]} {
  lappend lines "PASS"
}
write_report $name.rpt [join $lines \n]
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
