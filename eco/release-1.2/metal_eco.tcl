source flow/setup.tcl
source flow/backend.tcl

# SESSION
# The release's finished database and its parasitics, at both corners
set start_odb $::env(ECO_START_ODB)
set start_spef $::env(ECO_START_SPEF)
set start [clock seconds]
load_design $start_odb
foreach corner {SS FF} {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# RELEASE NETS
# Nets of release 1.1 that the change reads or cuts, each with the cell that
# drives it there. A net whose driver differs stops the stage, since the
# mapping below was derived on that database. Where the release buffers a
# term for a large fanout, the net ahead of the buffer is read, so that no
# large net is routed again.
set release_nets {
  not_readout0   _31692_ _66592_
  not_readout1   _42565_ _79902_
  not_readout2   _42571_ _79913_
  readout3       _42576_ _79923_
  readout4       _41431_ _78314_
  step_load      _33169_ _68465_
  table_write    _41439_ _78326_
  error_next     _41452_ _78340_
  handshake_run  _37415_ _73859_
  id_hold_n      _39639_ _76154_
  bus_wait       _39627_ _76142_
  bus_run        net4918 place4919
  hrdata0_next   _39713_ _76258_
  hrdata1_next   _10124_ _76255_
}
set release {}
foreach {term name driver} $release_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[[$net getFirstOutput] getInst] getName] ne $driver} {
    error "release net $name ($term) is not driven by $driver"
  }
  dict set release $term $net
}

# NEW GATES
# In order of their inputs. An input names a release term or an earlier gate.
# The refusal gates the shared terms: the WALK_STEP load select (step_load,
# ahead of its buffer), the table's write term (table_write, ahead of the
# two banks' write-enable gates) and the response error.
set gates {
  readout01      nand2 {A not_readout0 B not_readout1}
  idle34         nor2  {A readout3 B readout4}
  readout234     nand2 {A not_readout2 B idle34}
  no_readout     nor2  {A readout01 B readout234}
  step_gated_n   nand2 {A step_load B no_readout}
  step_gated     inv   {A step_gated_n}
  table_gated_n  nand2 {A table_write B no_readout}
  table_gated    inv   {A table_gated_n}
  locked_idle    nor2  {A step_load B table_write}
  refused        nor2  {A locked_idle B no_readout}
  error_next_n   aoi21 {A1 refused A2 handshake_run B error_next}
  error_gated    inv   {A error_next_n}
  id_load        nor2  {A id_hold_n B bus_wait}
  hrdata0_n      oai21 {A1 id_hold_n A2 bus_wait B hrdata0_next}
  hrdata0_gated  inv   {A hrdata0_n}
  hrdata1_n      aoi21 {A1 id_load A2 bus_run B hrdata1_next}
  hrdata1_gated  inv   {A hrdata1_n}
}

# Loads moved from a release net to a gate's output
set moved_loads {
  step_gated    {place3858 A}
  table_gated   {_79767_ B _79769_ B}
  error_gated   {u_ahb_regs.response_error$_SDFFE_PP0P_ D}
  hrdata0_gated {{ahb_hrdata\[0\]$_SDFFE_PP0P_} D}
  hrdata1_gated {{ahb_hrdata\[1\]$_SDFFE_PP0P_} D}
}

# SPARES
# Free cells of every cluster by kind. A spare is free while its inputs sit on
# its cluster's tie net.
proc spare_kind {inst} {
  if {[regexp "^${::spare_prefix}_cluster\\d+_(\\w+)$" [$inst getName] -> kind] && $kind ne "tie"} {
    return $kind
  }
  return ""
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
  set kind [spare_kind $inst]
  if {$kind ne ""} {
    dict lappend free $kind $inst
  }
}

# A gate takes the nearest free spare of its kind to the mean of the cells
# that it connects to: the drivers of its inputs and the loads that it takes
# over.
set taken {}
set outputs {}
set lines {}
foreach {gate kind pins} $gates {
  set points {}
  dict for {pin term} $pins {
    if {[dict exists $release $term]} {
      lappend points [inst_point [[[dict get $release $term] getFirstOutput] getInst]]
    } else {
      lappend points [inst_point [dict get $taken $term]]
    }
  }
  if {[dict exists $moved_loads $gate]} {
    foreach {inst_name pin} [dict get $moved_loads $gate] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name in the release database"
      }
      lappend points [inst_point $inst]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [inst_point $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no free $kind spare left for $gate"
  }
  set inst [lindex $best 1]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  dict set taken $gate $inst
  lassign [inst_point $inst] spare_x spare_y
  lappend lines [format "%-14s %-6s %-26s at %6.1f %6.1f um, %5.1f um from its cells" $gate $kind [$inst getName] \
    [expr {$spare_x / double($dbu)}] [expr {$spare_y / double($dbu)}] [expr {[lindex $best 0] / double($dbu)}]]
}

# TIMING BEFORE
# Setup and hold, worst over SS and FF, at each register or SRAM pin that the
# change feeds
set endpoints {}
foreach name [concat {u_ahb_regs.response_error$_SDFFE_PP0P_/D ahb_hrdata[0]$_SDFFE_PP0P_/D ahb_hrdata[1]$_SDFFE_PP0P_/D} \
    [lmap bit {0 1 2 3 4 5 6 7} {string cat "u_ahb_regs.walk_step\[$bit\]\$_SDFFE_PP0P_/D"}] \
    {u_walk_stage.table_bank0.macro/we_in u_walk_stage.table_bank1.macro/we_in \
     u_walk_stage.table_bank0.macro/ce_in u_walk_stage.table_bank1.macro/ce_in}] {
  lappend endpoints $name
}
set before_slacks {}
foreach name $endpoints {
  set pin [get_pins $name]
  dict set before_slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set before_worst [list [worst_slack -max] [worst_slack -min]]

# PROTECTED NETS
# Clock nets and the nets of the release's worst setup paths are never
# routed again, whatever the route needs
set protected {}
set tree_nets {}
foreach port {clk_core clk_fe hclk scan_clk} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
foreach {clock root} $clock_roots {
  lappend tree_nets [output_net [$block findInst $root]]
}
foreach net $tree_nets {
  lappend protected [$net getName]
  set walk [tree_walk $net 1]
  foreach inst [concat [dict get $walk buffers] [dict get $walk gates]] {
    set output [output_net $inst]
    if {$output ne "NULL"} {
      lappend protected [$output getName]
    }
  }
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      lappend protected [$net getName]
      break
    }
  }
}
set protected [lsort -unique $protected]
set clock_net_count [llength $protected]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
  foreach point [get_property $path points] {
    if {$point eq "NULL"} continue
    set pin [get_property $point pin]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend protected [get_full_name $net]
    }
  }
}
set protected [lsort -unique $protected]

# EDITS
# A taken spare leaves its tie net, and its output drives a new net. Spares and
# tie nets are dont_touch, which odb honours for connections, so the flag is
# lifted for the edit and set again after it.
set changed_nets {}
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

foreach {gate kind pins} $gates {
  set inst [dict get $taken $gate]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  set output [odb::dbNet_create $block eco_$gate]
  dict set outputs $gate $output
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  touch $output
}

foreach {gate kind pins} $gates {
  set inst [dict get $taken $gate]
  dict for {pin term} $pins {
    if {[dict exists $release $term]} {
      set net [dict get $release $term]
    } else {
      set net [dict get $outputs $term]
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setDoNotTouch 1
}

dict for {gate loads} $moved_loads {
  foreach {inst_name pin} $loads {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $gate]
  }
}

# Changed nets lose their wires here, so that the database handed to the
# route holds no stale wiring
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# PIN ACCESS
# Access points are computed again once the spares' outputs are connected,
# since the release has none on a pin without a net. The route session keeps
# them (-no_pin_access), because the router crashes when it writes access
# points into a routed database itself, and it must read the database anew,
# since a router session keeps the nets as it first read them.
logged $report_dir/eco_pin_access.log pin_access

# HAND-OVER TO THE ROUTE
write_db $build_dir/eco_edit.odb
set channel [open $build_dir/eco_edit.tcl w]
puts $channel "# written by flow/metal_eco.tcl for flow/metal_eco_route.tcl"
puts $channel [list set changed_names [dict keys $changed_nets]]
puts $channel [list set endpoints $endpoints]
puts $channel [list set before_slacks $before_slacks]
puts $channel [list set before_worst $before_worst]
puts $channel [list set spare_lines $lines]
puts $channel [list set protected $protected]
puts $channel [list set clock_net_count $clock_net_count]
close $channel
puts [join $lines \n]
puts [format "%d changed nets, edit session %d s" [dict size $changed_nets] [expr {[clock seconds] - $start}]]
