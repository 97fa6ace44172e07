source flow/setup.tcl
source flow/backend.tcl

# LIMITS
set insertion_limit 350.0                ;# ps, gates included
set skew_limit 80.0                      ;# ps, every sink of a domain
set gate_level_limit 2                   ;# buffers between a root and its regional gates
set slew_limit 60.0                      ;# ps, every pin of the clock trees
set slew_corner TT                       ;# the one corner where slew fails the report
set worst_pin_count 8

set corners {SS TT FF}
set modes {func shift}

set odb $build_dir/6_final.odb
if {[info exists ::env(TRUNK_ODB)]} {
  set odb $::env(TRUNK_ODB)
}
set stage [file rootname [file tail $odb]]

proc record_file {corner mode} {
  return [file join $::report_dir trunk_${::stage}_${corner}_$mode.data]
}

proc read_record {file} {
  set channel [open $file]
  set record [read $channel]
  close $channel
  return $record
}

# A table of one mode's section with a row for each name and a cell for each
# corner. The cell command turns an entry into its label and cell.
proc corner_table {records mode section heading suffix width cell_command} {
  set header [format "%-22s %6s" {*}$heading]
  foreach corner $::corners {
    append header [format " %${width}s" ${corner}_$suffix]
  }
  set names {}
  foreach corner $::corners {
    if {[dict exists $records $corner $mode $section]} {
      lappend names {*}[dict keys [dict get $records $corner $mode $section]]
    }
  }
  set rows [list "" $header]
  foreach name [lsort -dictionary -unique $names] {
    set label -
    set line ""
    foreach corner $::corners {
      set cell -
      if {[dict exists $records $corner $mode $section $name]} {
        lassign [$cell_command [dict get $records $corner $mode $section $name]] label cell
      }
      append line [format " %${width}s" $cell]
    }
    lappend rows [format "%-22s %6s" $name $label]$line
  }
  return $rows
}

proc latency_cell {entry} {
  return [list [dict get $entry count] [format "%.1f/%.1f/%.1f" [dict get $entry min] [dict get $entry mean] [dict get $entry max]]]
}

proc gate_cell {entry} {
  lassign $entry levels latency
  return [list $levels [format %.1f $latency]]
}

proc leaf_cell {entry} {
  set slack [dict get $entry slack]
  if {[string is double -strict $slack]} {
    set slack [format %.1f $slack]
  }
  return [list [dict get $entry gates] [dict get $entry min]/[dict get $entry max]/$slack]
}

# SUMMARY
# With TRUNK_SUMMARY set, no design is read. The records that the sessions of
# this stage left are merged into that file, and a session or a section that
# is missing fails the summary.
if {[info exists ::env(TRUNK_SUMMARY)]} {
  set records {}
  set failures {}
  foreach mode $modes {
    foreach corner $corners {
      set file [record_file $corner $mode]
      if {![file exists $file]} {
        lappend failures "section: no record of the $corner $mode session"
        continue
      }
      set record [read_record $file]
      if {[catch {dict size $record}] || ![dict exists $record failures] || ![dict exists $record seconds]} {
        lappend failures "section: the record of the $corner $mode session is incomplete"
        continue
      }
      dict set records $corner $mode $record
      foreach failure [dict get $record failures] {
        lappend failures "$failure ($corner $mode)"
      }
      set sections [expr {$mode eq "func" ? {domains gates slew} : {domains latencies slew}}]
      foreach section $sections {
        if {![dict exists $record $section] || ![llength [dict get $record $section]]} {
          lappend failures "section: the $corner $mode session has no $section table"
        }
      }
      set clocks [expr {$mode eq "func" ? [dict keys $clock_roots] : "scan_clk"}]
      foreach clock $clocks {
        if {[dict exists $record domains] && ![dict exists $record domains $clock]} {
          lappend failures "section: the $corner $mode session has no $clock domain"
        }
      }
      if {$mode eq "shift" && [dict exists $record latencies]} {
        foreach tree [dict keys $clock_roots] {
          if {![dict exists $record latencies $tree]} {
            lappend failures "section: the $corner $mode session has no scan_clk latency of the $tree tree"
          }
        }
      }
    }
  }

  set parasitics {}
  dict for {corner by_mode} $records {
    dict for {mode record} $by_mode {
      lappend parasitics [dict get $record parasitics]
    }
  }
  set parasitics [string map {_ " "} [join [lsort -unique $parasitics] ", "]]

  set lines {}
  lappend lines "trunk report $stage, $parasitics parasitics, corners [join $corners {, }] in modes [join $modes { and }]"
  lappend lines [format "limits: insertion %.0f ps and skew %.0f ps per domain, gates at most %d buffers below the root, clock-tree pin slew %.0f ps at %s" \
    $insertion_limit $skew_limit $gate_level_limit $slew_limit $slew_corner]

  # Domains, the functional clocks and scan_clk in shift mode
  set header [format "%-10s %6s" domain sinks]
  foreach corner $corners {
    append header [format " %13s" "${corner}_ins/skew"]
  }
  lappend lines "" $header
  set domains {}
  foreach clock [dict keys $clock_roots] {
    lappend domains func $clock
  }
  lappend domains shift scan_clk
  foreach {mode clock} $domains {
    set line ""
    set sinks -
    foreach corner $corners {
      set cell -
      if {[dict exists $records $corner $mode domains $clock]} {
        set domain [dict get $records $corner $mode domains $clock]
        set sinks [dict get $domain sinks]
        set cell [format "%.1f/%.1f" [dict get $domain insertion] [dict get $domain skew]]
      }
      append line [format " %13s" $cell]
    }
    lappend lines [format "%-10s %6s" $clock $sinks]$line
  }

  # scan_clk latency by tree and region, gates in functional mode
  lappend lines {*}[corner_table $records shift latencies {"scan_clk latency" sinks} min/mean/max 20 latency_cell]
  lappend lines {*}[corner_table $records func gates {gate levels} ps 8 gate_cell]

  # Clock-tree pin slew, every mode
  set over_label over_[format %.0f $slew_limit]
  lappend lines "" [format "%-6s %-6s %6s %9s %8s %-9s %-40s %s" mode corner pins worst_ps $over_label result "$over_label by kind" "worst pin"]
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $records $corner $mode slew pins]} {
        lappend lines [format "%-6s %-6s %6s %9s %8s %-9s %-40s %s" $mode $corner - - - missing - -]
        continue
      }
      set slew [dict get $records $corner $mode slew]
      set kinds {}
      foreach kind {mux buffer gate register sram other} {
        if {[dict exists $slew over_by_kind $kind]} {
          lappend kinds "[dict get $slew over_by_kind $kind] $kind"
        }
      }
      set kinds [join $kinds ", "]
      lappend lines [format "%-6s %-6s %6d %9.1f %8d %-9s %-40s %s" $mode $corner [dict get $slew pins] \
        [dict get $slew worst] [dict get $slew over] [dict get $slew result] $kinds [dict get $slew worst_pin]]
    }
  }
  set shown {}
  foreach mode $modes {
    if {![dict exists $records $slew_corner $mode slew top]} continue
    set top [lrange [dict get $records $slew_corner $mode slew top] 0 4]
    if {$top eq $shown} {
      lappend lines "" "worst pins, $mode $slew_corner: as above"
      continue
    }
    set shown $top
    lappend lines "" "worst pins, $mode $slew_corner" [format "%8s  %-74s %-52s %s" slew_ps pin driver net]
    foreach entry $top {
      lassign $entry slew pin kind driver net
      lappend lines [format "%8.1f  %-74s %-52s %s" $slew $pin $driver $net]
    }
  }

  # Leaf gates by region, clock-pin latency and enable slack
  foreach mode $modes {
    if {[llength [dict filter $records script {corner by_mode} {dict exists $by_mode $mode leaves}]]} {
      lappend lines {*}[corner_table $records $mode leaves [list "leaf gates, $mode" gates] clk_min/max/ena_slack 24 leaf_cell]
    }
  }

  lappend lines "" [format "%-6s %-6s %-14s %8s %s" corner mode parasitics seconds result]
  foreach mode $modes {
    foreach corner $corners {
      if {[dict exists $records $corner $mode]} {
        set record [dict get $records $corner $mode]
        set result [expr {[llength [dict get $record failures]] ? "fail" : "pass"}]
        lappend lines [format "%-6s %-6s %-14s %8d %s" $corner $mode [dict get $record parasitics] [dict get $record seconds] $result]
      } else {
        lappend lines [format "%-6s %-6s %-14s %8s %s" $corner $mode - - missing]
      }
    }
  }

  lappend lines ""
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  if {![llength $failures]} {
    lappend lines PASS
  }
  set channel [open $::env(TRUNK_SUMMARY) w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

# SESSION
# One corner and one mode a session. Gates are judged in the functional mode,
# skew and insertion in both (each functional clock, and scan_clk over all
# three trees in shift mode), clock-pin slew in both.
set session_start [clock seconds]
set corner SS
if {[info exists ::env(TRUNK_CORNER)]} {
  set corner $::env(TRUNK_CORNER)
}
set mode func
if {[info exists ::env(TRUNK_MODE)]} {
  set mode $::env(TRUNK_MODE)
}
if {$corner ni $corners || $mode ni $modes} {
  puts "FAIL session: corner $corner and mode $mode are not among [join $corners /] and [join $modes /]"
  exit 1
}

set name trunk_${stage}_${corner}_$mode
set record_name [record_file $corner $mode]
if {[info exists ::env(TRUNK_CASE)]} {
  set name ${name}_[file rootname [file tail $::env(TRUNK_CASE)]]
  set record_name [file join $report_dir $name.data]
}
file delete $record_name

load_corner $corner $odb
read_sdc_checked constraints/$mode.sdc

# The clock gates' only rising CLK to GCLK arc is a default arc, which
# OpenSTA drops once scan_en holds SE at 1, so no rising edge would pass a
# gate. scan_en is left free to keep the arc. It meets the trees only at the
# gates' SE pins, so the clock arrivals do not change otherwise.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_parasitics_and_layers
set_wire_rc -clock -layer M5

if {[info exists ::env(TRUNK_CASE)]} {
  puts "case $::env(TRUNK_CASE)"
  source $::env(TRUNK_CASE)
}

set failures {}
set lines {}
set record [dict create corner $corner mode $mode]

# The report and the record are written on every way out, so the summary can
# tell a failed session from a missing one.
proc close_session {} {
  global lines failures record record_name name
  dict set record failures $failures
  dict set record seconds [expr {[clock seconds] - $::session_start}]
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  if {![llength $failures]} {
    lappend lines PASS
  }
  lappend lines "session time [dict get $record seconds] s"
  write_report $name.rpt [join $lines \n]
  puts [join $lines \n]
  set channel [open $record_name w]
  puts $channel $record
  close $channel
  exit [expr {[llength $failures] > 0}]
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
dict set record parasitics $parasitics
lappend lines "trunk report: $stage, corner $corner, mode $mode, [string map {_ " "} $parasitics] parasitics"
set status [catch {
  switch $parasitics {
    extracted {
      file mkdir $build_dir/objects
      extract_for_corners $build_dir/objects/${name}.spef
    }
    global_route {
      estimate_parasitics -global_routing
    }
    default {
      estimate_parasitics -placement
    }
  }
  report_wns > /dev/null
} message]
if {$status} {
  lappend failures "parasitics: no $parasitics parasitics could be read ([lindex [split $message \n] 0])"
  close_session
}

# Latencies without wire delay once passed this report, so a session whose
# wires are not annotated stops here.
if {$parasitics ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    lappend failures "parasitics: the annotation report could not be read"
    close_session
  }
  set drivers [llength [[ord::get_db_block] getNets]]
  if {$unannotated > 0.02 * $drivers} {
    lappend failures "parasitics: $unannotated of $drivers nets carry no $parasitics parasitics"
    close_session
  }
}

# REGIONS
# A region is everything below one gate of a root, through the gates inside
# it, and the ungated part of each root. The plan places one clk_core gate per
# channel plus readout and output, and one clk_fe gate per channel, at the
# roots.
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

set channels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^channel\[(\d+)\]\.u_channel\.} [plain_name [$inst getName]] -> channel] && $channel ni $channels} {
    lappend channels $channel
  }
}
set planned_gates [dict create clk_core {readout output} clk_fe {} hclk {}]
foreach channel [lsort -integer $channels] {
  dict lappend planned_gates clk_core channel$channel
  dict lappend planned_gates clk_fe fe_channel$channel
}

# Insertion and skew over every sink of one domain. The scan_clk domain's
# rules are named apart from the functional ones (scan_skew, scan_insertion).
set rule_prefix [expr {$mode eq "shift" ? "scan_" : ""}]

proc judge_domain {clock values} {
  global failures record domain_lines insertion_limit skew_limit rule_prefix
  set s [statistics $values]
  if {[dict get $s count] == 0} {
    lappend failures "structure: $clock has no sinks"
    return
  }
  set insertion [dict get $s max]
  set skew [expr {[dict get $s max] - [dict get $s min]}]
  set result pass
  if {$insertion > $insertion_limit} {
    lappend failures [format "%sinsertion: %s %.1f ps over %.0f ps" $rule_prefix $clock $insertion $insertion_limit]
    set result fail
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%sskew: %s %.1f ps over %.0f ps" $rule_prefix $clock $skew $skew_limit]
    set result fail
  }
  dict set record domains $clock [dict create sinks [dict get $s count] insertion $insertion skew $skew]
  lappend domain_lines [format "%-10s %7d %13.1f %8.1f %8s" $clock [dict get $s count] $insertion $skew $result]
}

proc region_line {tree region levels gate_latency s} {
  return [format "%-10s %-16s %6s %8s %7d %8.1f %8.1f %12.1f %8.1f" $tree $region $levels $gate_latency \
    [dict get $s count] [dict get $s min] [dict get $s mean] [dict get $s max] [expr {[dict get $s max] - [dict get $s min]}]]
}

# Buffers and gates between a root mux and a gate's clock pin
proc root_levels {gate root} {
  set levels 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $root} break
    set inst [$driver getInst]
    if {[is_clock_buffer $inst]} {
      set net [input_net $inst]
    } elseif {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    incr levels
  }
  return $levels
}

set region_lines [list [format "%-10s %-16s %6s %8s %7s %8s %8s %12s %8s" tree region levels gate_ps sinks min_ps mean_ps insertion_ps skew_ps]]
set domain_lines [list [format "%-10s %7s %13s %8s %8s" clock sinks insertion_ps skew_ps result]]
set scan_values {}
set leaf_regions {}
foreach {clock root_name} $clock_roots {
  set root [root_inst $clock]
  if {$root eq "NULL"} {
    lappend failures "structure: no root $root_name for $clock"
    continue
  }
  set root_net [output_net $root]
  set ungated [tree_walk $root_net]
  set regions [list ungated [dict create gate "" sinks [dict get $ungated sinks]]]
  set gates [lmap gate [dict get $ungated gates] {list [gate_region $gate] $gate}]
  foreach pair [lsort -dictionary -index 0 $gates] {
    lassign $pair region gate
    set walk [tree_walk [output_net $gate] 1]
    lappend regions $region [dict create gate $gate sinks [dict get $walk sinks]]
    set inner [concat [dict get $walk gates] [dict get $walk leaf_gates]]
    if {[llength $inner]} {
      lappend leaf_regions [list $clock $region $root $inner]
    }
  }

  # A walk passes through leaf gates, so one outside the regions is caught
  # here. Only planned regional gates may sit on a root's ungated part.
  foreach gate [dict get $ungated leaf_gates] {
    lappend failures [format "leaf: %s leaf gate %s (%s) is outside the regions, %d levels below the root" \
      $clock [plain_name [$gate getName]] [[$gate getMaster] getName] [root_levels $gate $root]]
  }
  foreach pair $gates {
    lassign $pair region gate
    if {$region ni [dict get $planned_gates $clock]} {
      lappend failures [format "leaf: %s clock gate %s (%s) is outside the regions, %d levels below the root" \
        $clock [plain_name [$gate getName]] [[$gate getMaster] getName] [root_levels $gate $root]]
    }
  }
  if {$mode eq "func"} {
    set found [lrange [dict keys $regions] 1 end]
    foreach region [dict get $planned_gates $clock] {
      if {$region ni $found} {
        lappend failures "structure: $clock has no $region gate at its root"
      }
    }
    foreach region $found {
      if {$region ni [dict get $planned_gates $clock]} {
        lappend failures "structure: $clock has a gate $region at its root that the plan does not place"
      }
    }
  }

  set tree_values {}
  set unmeasured 0
  foreach {region entry} $regions {
    set values {}
    foreach value [latencies [dict get $entry sinks]] {
      if {[string is double -strict $value] && abs($value) < 1.0e6} {
        lappend values $value
      } else {
        incr unmeasured
      }
    }
    lappend tree_values {*}$values
    set s [statistics $values]
    set gate [dict get $entry gate]
    if {$gate eq ""} {
      set levels -
      set gate_latency -
    } else {
      set levels [buffer_levels $gate]
      set gate_latency [format %.1f [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]]
      if {$mode eq "func"} {
        dict set record gates "$clock $region" [list $levels $gate_latency]
        if {$levels > $gate_level_limit} {
          lappend failures "levels: $clock $region gate is $levels buffers below the root"
        }
      }
    }
    if {[dict get $s count] == 0} {
      if {$region ne "ungated" && $mode eq "func"} {
        lappend failures "structure: $clock $region has no sinks"
      }
      continue
    }
    lappend region_lines [region_line $clock $region $levels $gate_latency $s]
    if {$mode eq "shift"} {
      dict set record latencies "$clock $region" $s
    }
  }

  # A sink without an arrival would drop out of the skew unseen.
  if {$unmeasured} {
    lappend failures "${rule_prefix}skew: $unmeasured sinks of the $clock tree have no rising clock arrival in $mode mode"
  }
  if {$mode eq "func"} {
    judge_domain $clock $tree_values
  } else {
    set s [statistics $tree_values]
    lappend region_lines [region_line $clock all - - $s]
    dict set record latencies $clock $s
    lappend scan_values {*}$tree_values
  }
}

# scan_clk must reach its sinks only through the root muxes, or the trees
# would not hold the whole domain.
if {$mode eq "shift"} {
  set port [[ord::get_db_block] findBTerm scan_clk]
  set outside {}
  if {$port ne "NULL"} {
    foreach iterm [dict get [tree_walk [$port getNet]] sinks] {
      if {[[$iterm getInst] getName] ni [dict values $clock_roots]} {
        lappend outside [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $outside]} {
    lappend failures "structure: scan_clk reaches [llength $outside] sinks outside the root muxes, first [lindex $outside 0]"
  }
  judge_domain scan_clk $scan_values
}

# LEAF GATES
# Every clock gate below a regional gate counts as a leaf gate, the ICGx1 SRAM
# port gates as well as the clk_fe FIFO entry gates. Their enable paths are
# reported by region and fail only with negative slack.
set leaf_lines [list [format "%-10s %-16s %6s %9s %6s %7s %11s %11s" tree region gates registers srams levels clk_min_ps clk_max_ps]]
set enable_lines [list [format "%-10s %-16s %9s  %-72s %s" tree region slack_ps startpoint endpoint]]
foreach entry $leaf_regions {
  lassign $entry clock region root inner
  set behind {}
  foreach gate $inner {
    foreach iterm [dict get [tree_walk [output_net $gate] 1] sinks] {
      dict set behind $iterm 1
    }
  }
  set srams 0
  foreach iterm [dict keys $behind] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr srams
    }
  }
  set registers [expr {[dict size $behind] - $srams}]
  set levels [lsort -integer -unique [lmap gate $inner {root_levels $gate $root}]]
  set levels [expr {[llength $levels] > 1 ? "[lindex $levels 0]..[lindex $levels end]" : $levels}]
  set values {}
  foreach value [latencies [lmap gate $inner {$gate findITerm CLK}]] {
    if {[string is double -strict $value] && abs($value) < 1.0e6} {
      lappend values $value
    }
  }
  set s [statistics $values]
  set clock_min [expr {[dict get $s count] ? [format %.1f [dict get $s min]] : "-"}]
  set clock_max [expr {[dict get $s count] ? [format %.1f [dict get $s max]] : "-"}]
  lappend leaf_lines [format "%-10s %-16s %6d %9d %6d %7s %11s %11s" $clock $region [llength $inner] $registers $srams \
    $levels $clock_min $clock_max]

  set pins {}
  foreach gate $inner {
    if {[[$gate findITerm ENA] getNet] ne "NULL"} {
      lappend pins [get_pins "[$gate getName]/ENA"]
    }
  }
  set slack -
  set ends {}
  if {[llength $pins] && [catch {find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] \
        -endpoint_path_count 1 -sort_by_slack} ends]} {
    lappend failures "enable: the enable paths of the $clock $region leaf gates could not be timed ([lindex [split $ends \n] 0])"
    set ends {}
  }
  set worst ""
  foreach path $ends {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend enable_lines [format "%-10s %-16s %9s  %-72s %s" $clock $region - "no constrained path" -]
  } else {
    set slack [get_property $worst slack]
    set startpoint [plain_name [get_full_name [get_property $worst startpoint]]]
    set endpoint [plain_name [get_full_name [get_property $worst endpoint]]]
    lappend enable_lines [format "%-10s %-16s %9.1f  %-72s %s" $clock $region $slack $startpoint $endpoint]
    if {$slack < 0.0} {
      lappend failures [format "enable: %s %s leaf gate enable slack %.1f ps, from %s to %s" $clock $region $slack $startpoint $endpoint]
    }
  }
  dict set record leaves "$clock $region" [dict create gates [llength $inner] registers $registers srams $srams \
    levels $levels min $clock_min max $clock_max slack $slack]
}

# CLOCK-PIN SLEW
# Every pin on the clock nets of each tree, drivers and loads, from the root
# mux input of this mode's clock through buffers, inverters and gates down to
# the register and SRAM clock pins.
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  if {[is_clock_buffer $inst]} {
    return buffer
  }
  if {[is_clock_gate $inst]} {
    return gate
  }
  if {[$inst getName] in [dict values $::clock_roots]} {
    return mux
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    return register
  }
  return other
}

# Pins counted for an earlier tree are left out, because in shift mode the
# scan_clk net and any buffer on it feed all three roots.
proc tree_pins {net root} {
  set pins {}
  set queue [list $net]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set kind [pin_kind $iterm]
      if {$kind eq "mux" && [$iterm getInst] ne $root} continue
      if {![dict exists $::counted_pins $iterm]} {
        dict set ::counted_pins $iterm 1
        lappend pins [list $iterm $kind]
      }
      if {[$iterm isOutputSignal] || $kind ni {mux buffer gate}} continue
      if {$kind ne "gate" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return $pins
}

proc count_over {values} {
  set over 0
  foreach value $values {
    if {$value > $::slew_limit} {
      incr over
    }
  }
  return $over
}

proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [plain_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return -
}

set measured {}
set counted_pins {}
set over_by_kind {}
set slew_lines [list [format "%-10s %-9s %6s %9s %8s" tree kind pins worst_ps over_[format %.0f $slew_limit]]]
foreach {clock root_name} $clock_roots {
  set root [root_inst $clock]
  if {$root eq "NULL"} {
    lappend failures "structure: no root $root_name for $clock"
    continue
  }
  set source [expr {$mode eq "func" ? $clock : "scan_clk"}]
  set port [[ord::get_db_block] findBTerm $source]
  set pins {}
  if {$port ne "NULL"} {
    set pins [tree_pins [$port getNet] $root]
  }
  if {[lsearch -exact -index 1 $pins mux] < 0} {
    lappend failures "structure: $source does not reach the $clock root mux"
    continue
  }

  set by_kind {}
  set unmeasured 0
  foreach entry $pins {
    lassign $entry iterm kind
    set slew [get_property [sta_pin $iterm] slew_max]
    if {![string is double -strict $slew] || $slew < 0.0 || $slew > 1.0e6} {
      incr unmeasured
      continue
    }
    dict lappend by_kind $kind $slew
    lappend measured [list $slew $iterm $kind]
    if {$slew > $slew_limit} {
      dict incr over_by_kind $kind
    }
  }
  if {$unmeasured} {
    lappend failures "slew: $unmeasured pins of the $clock tree have no slew in $mode mode"
  }
  foreach kind {mux buffer gate register sram other} {
    if {![dict exists $by_kind $kind]} continue
    set values [dict get $by_kind $kind]
    lappend slew_lines [format "%-10s %-9s %6d %9.1f %8d" $clock $kind [llength $values] \
      [tcl::mathfunc::max {*}$values] [count_over $values]]
  }
}

set measured [lsort -real -decreasing -index 0 $measured]
set over [count_over [lmap entry $measured {lindex $entry 0}]]
set top {}
foreach entry [lrange $measured 0 [expr {$worst_pin_count - 1}]] {
  lassign $entry slew iterm kind
  set pin [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set net [$iterm getNet]
  lappend top [list $slew $pin $kind [net_driver $net] [plain_name [$net getName]]]
}
if {![llength $measured]} {
  lappend failures "structure: no clock-tree pins found in $mode mode"
} else {
  lassign [lindex $top 0] worst worst_pin
  set result reported
  if {$corner eq $slew_corner} {
    set result pass
    if {$over > 0} {
      set result fail
      lappend failures [format "slew: %d of %d clock-tree pins over %.0f ps, worst %.1f ps at %s" \
        $over [llength $measured] $slew_limit $worst $worst_pin]
    }
  }
  dict set record slew [dict create pins [llength $measured] worst $worst worst_pin $worst_pin over $over \
    over_by_kind $over_by_kind result $result top $top]
}

# REPORT
lappend lines "latency is the late rising clock arrival at each pin; sinks are register and SRAM clock pins"
lappend lines [format "limits: insertion %.0f ps, skew %.0f ps, gates at most %d buffers below the root, clock-tree pin slew %.0f ps (fails at %s)" \
  $insertion_limit $skew_limit $gate_level_limit $slew_limit $slew_corner]
lappend lines ""
if {$mode eq "shift"} {
  lappend lines "scan_clk domain: every sink of the three trees, with scan_en left free so that rising edges pass the clock gates"
}
lappend lines {*}$region_lines "" {*}$domain_lines ""
lappend lines "clock-pin slew: largest rising or falling transition at every pin of the trees"
lappend lines {*}$slew_lines ""
lappend lines [format "%8s  %-9s %-74s %-52s %s" slew_ps kind pin driver net]
foreach entry $top {
  lassign $entry slew pin kind driver net
  lappend lines [format "%8.1f  %-9s %-74s %-52s %s" $slew $kind $pin $driver $net]
}
lappend lines ""
if {[llength $leaf_lines] > 1} {
  lappend lines "leaf gates: clock gates below a regional gate, with the sinks behind them and the cells between root mux and gate"
  lappend lines {*}$leaf_lines ""
  lappend lines "leaf-gate enable paths: worst setup slack at the ENA pins of each region"
  lappend lines {*}$enable_lines ""
}
close_session
