source flow/setup.tcl
source flow/backend.tcl

# SESSION
# The routed database of the last round. The router checked the new wires
# against the held ones as special wiring, which leaves out corner spacing,
# so the wiring is checked again here as ordinary nets.
set start [clock seconds]
load_design $build_dir/eco_routed.odb
source $build_dir/eco_edit.tcl
source $build_dir/eco_round.tcl
set freed_names {}
if {[file exists $build_dir/eco_free.tcl]} {
  source $build_dir/eco_free.tcl
}
set block [ord::get_db_block]

# DESIGN RULES
# One check over the cells of every routed net with 2 um round them. Shapes
# cut by the edge of the box give markers too, so only a marker between a
# routed and a held net counts here, and sign-off's routing check judges the
# rest. Such a marker becomes a keep-out for the next round, in which the
# router has to take the routed net elsewhere. Where a keep-out did not help,
# the held net is routed again as well, unless it is a clock net or lies on
# one of the release's worst paths.
set x0 ""
foreach name $routed_names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
set check_report $report_dir/eco_check_drc.rpt
drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -output_file $check_report -marker_name eco_check

set keepouts {}
if {[file exists $build_dir/eco_keepouts.tcl]} {
  source $build_dir/eco_keepouts.tcl
}
set channel [open $check_report]
set text [read $channel]
close $channel
set pattern {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set markers 0
set new_keepouts {}
set freed {}
foreach {match rule sources mx0 my0 mx1 my1 layer} [regexp -all -inline $pattern $text] {
  set routed {}
  set held {}
  foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
    set name [string map {\\ ""} $name]
    if {$name in $routed_names} {
      lappend routed $name
    } else {
      lappend held $name
    }
  }
  if {![llength $routed] || ![llength $held]} continue
  incr markers
  puts "check: $rule on $layer at $mx0 $my0 between [join $routed ,] and [join $held ,]"
  set box [list $layer [expr {round($mx0 * $dbu)}] [expr {round($my0 * $dbu)}] [expr {round($mx1 * $dbu)}] [expr {round($my1 * $dbu)}]]
  set repeated 0
  foreach keepout $keepouts {
    lassign $keepout old_layer kx0 ky0 kx1 ky1
    if {$old_layer eq $layer && [lindex $box 1] <= $kx1 + 40 && [lindex $box 3] >= $kx0 - 40 \
        && [lindex $box 2] <= $ky1 + 40 && [lindex $box 4] >= $ky0 - 40} {
      set repeated 1
    }
  }
  if {!$repeated} {
    lappend new_keepouts $box
    continue
  }
  foreach net $held {
    if {$net in $protected} {
      error "the new wiring breaks $rule against $net, a clock net or a net of the release's worst paths, at a keep-out"
    }
    lappend freed $net
  }
}
if {$markers} {
  set channel [open $build_dir/eco_keepouts.tcl w]
  puts $channel "# written by flow/metal_eco_check.tcl for the next round of flow/metal_eco_route.tcl"
  puts $channel [list set keepouts [concat $keepouts $new_keepouts]]
  close $channel
  set channel [open $build_dir/eco_free.tcl w]
  puts $channel "# written by flow/metal_eco_check.tcl for the next round of flow/metal_eco_route.tcl"
  puts $channel [list set freed_names [lsort -unique [concat $freed_names $freed]]]
  close $channel
  puts "$markers markers against held nets: [llength $new_keepouts] new keep-outs, [llength [lsort -unique $freed]] nets freed for another round"
  exit 3
}
puts "no marker between the routed and the held wiring"

# VIEWS
check_placement -verbose
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog -remove_cells [physical_masters] $build_dir/eco.v
stream_gds $build_dir/eco.def $build_dir/eco.gds
write_sdc $build_dir/eco.sdc

# TIMING AFTER
extract_for_corners $build_dir/eco.spef
set after_slacks {}
foreach name $endpoints {
  set pin [get_pins $name]
  dict set after_slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set after_worst [list [worst_slack -max] [worst_slack -min]]

# REPORT
set report [list "spares taken" {*}$spare_lines ""]
lappend report [format "nets rerouted %d (%d changed, %d held nets freed beside new wires: %s), %d keep-outs" \
  [llength $routed_names] [llength $changed_names] [llength $freed_names] $freed_names [llength $keepouts]]
lappend report [format "router violations %d (%d more against keep-outs, gone with them), held nets %d with their wiring unchanged (clock tree nets %d among them)" \
  $router_violations $keepout_violations $held_count $clock_net_count]
lappend report [format "%-8s %8s %8s" layer before after]
foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $layers_before] [dict keys $layers_after]]]] {
  lappend report [format "%-8s %8d %8d" $layer \
    [expr {[dict exists $layers_before $layer] ? [dict get $layers_before $layer] : 0}] \
    [expr {[dict exists $layers_after $layer] ? [dict get $layers_after $layer] : 0}]]
}
lappend report ""
lappend report [format "%-46s %12s %12s %12s %12s" endpoint setup_before setup_after hold_before hold_after]
foreach name $endpoints {
  lassign [dict get $before_slacks $name] setup_before hold_before
  lassign [dict get $after_slacks $name] setup_after hold_after
  lappend report [format "%-46s %12.1f %12.1f %12.1f %12.1f" $name $setup_before $setup_after $hold_before $hold_after]
}
lappend report [format "%-46s %12.1f %12.1f %12.1f %12.1f" "design worst" \
  [lindex $before_worst 0] [lindex $after_worst 0] [lindex $before_worst 1] [lindex $after_worst 1]]
write_report eco.rpt [join $report \n]
puts [join $report \n]
write_path_report eco_paths.rpt
