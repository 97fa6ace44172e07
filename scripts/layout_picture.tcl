source flow/setup.tcl

# Highlights need the GUI, which runs offscreen (openroad -gui, QT_QPA_PLATFORM=offscreen).
# Without it the picture would come out uncoloured, so stop instead.
if {![gui::enabled]} {
  error "layout_picture.tcl needs openroad -gui"
}

if {[info exists ::env(PICTURE_ODB)]} {
  read_db $::env(PICTURE_ODB)
} else {
  read_db $build_dir/6_final.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGION OF EACH CELL
# Synthesis flattens the design and keeps hierarchical names only on flops,
# macros and some nets. Every other cell takes the region of its output net,
# or else the region held by most of its labelled neighbours, round by round.
# Clock and high-fanout nets carry no vote, so clock tree cells stay unlabelled.
proc region_of {name} {
  if {[regexp {^\\?channel\\?\[(\d+)\\?\]} $name -> index]} { return channel$index }
  if {[regexp {^\\?u_(peak_finder|divider|walk_stage|return_queue)\.} $name]} { return readout }
  if {[string match {u_axis_output.*} $name]} { return output }
  if {[string match {u_ahb_regs.*} $name]} { return ahb_regs }
  if {[string match {u_clock_reset_ctrl.*} $name]} { return clock_reset_ctrl }
  return ""
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  lappend cells $name
  set region($name) [region_of $name]
  foreach iterm [$inst getITerms] {
    if {$region($name) ne ""} break
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set region($name) [region_of [[$iterm getNet] getName]]
    }
  }
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { set region([$inst getName]) clock_reset_ctrl }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[info exists region($name)]} { lappend members $name }
  }
  if {[llength $members] > 24} continue
  foreach name $members { lappend neighbours($name) {*}[lsearch -all -inline -exact -not $members $name] }
}

set open {}
foreach name $cells {
  if {$region($name) eq "" && [info exists neighbours($name)]} { lappend open $name }
}
while {[llength $open] > 0} {
  set found {}
  foreach name $open {
    set votes [dict create]
    foreach other $neighbours($name) {
      if {$region($other) ne ""} { dict incr votes $region($other) }
    }
    if {[dict size $votes] > 0} {
      lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $found] == 0} break
  foreach {name label} $found { set region($name) $label }
  set open [lmap name $open { if {$region($name) ne ""} continue; set name }]
}

# DISPLAY
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# Highlight group numbers index the fixed colour table of the OpenROAD GUI,
# and the legend colours below repeat that table.
set colours {
  channel0 {0 #00ff00} channel1 {1 #ffff00} channel2 {2 #00ffff}
  channel3 {3 #ff00ff} channel4 {8 #ffa500} readout {4 #ff0000}
  output {12 #ffc0cb} ahb_regs {13 #8b4513} clock_reset_ctrl {10 #bfff00}
}
set tally [dict create]
foreach name $cells {
  dict incr tally $region($name)
  if {[dict exists $colours $region($name)]} {
    gui::highlight_inst $name [lindex [dict get $colours $region($name)] 0]
  }
}
dict for {label count} $tally { puts "cells [expr {$label eq "" ? "unlabelled" : $label}] $count" }

# MACROS AND FENCE
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set macro_groups {fakeregfile_128x64 11 fakeram7_64x28 6 fakeregfile_32x46 7}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_groups $master]} {
    gui::highlight_inst $name [dict get $macro_groups $master]
  }
  if {[regexp {channel\\?\[(\d+)} $name -> index]} {
    set text ch$index
  } elseif {![regexp {\.([a-z]+)_bank} $name -> text]} {
    set text $master
  }
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color white -size 11 $text
}
foreach fence [$block getRegions] {
  foreach box [$fence getBoundaries] {
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$bottom - 1.0}]] \
      -anchor "top center" -color white -size 10 [$fence getName]
  }
}

# SPARE CLUSTERS
# A white cross at the mean place of each cluster's cells, and a circle on
# each spare flop
set spare_places {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp "^${spare_prefix}_cluster(\\d+)_" $name -> cluster]} {
    dict lappend spare_places $cluster [list $x $y]
  } elseif {[regexp "^${spare_prefix}_.*_flop\\d+$" $name]} {
    add_label -position [list $x $y] -anchor center -color white -size 9 o
  }
}
dict for {cluster points} $spare_places {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  add_label -position [list $x $y] -anchor center -color white -size 12 +
}
puts "spare clusters marked [dict size $spare_places]"

# SPARES TAKEN
# With PICTURE_TAKEN set, a spare whose output drives a net is marked with a
# red x, as an ECO leaves it
set taken 0
if {[info exists ::env(PICTURE_TAKEN)]} {
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_cluster\\d+_" [$inst getName]] || [string match *_tie [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
          -anchor center -color red -size 12 x
        incr taken
      }
    }
  }
  puts "spares taken marked $taken"
}

# LEGEND
set characters 0
dict for {label colour} $colours { incr characters [expr {[string length $label] + 3}] }
set x $left
dict for {label colour} $colours {
  set span [expr {($right - $left) * ([string length $label] + 3) / $characters}]
  add_label -position [list [expr {$x + $span / 2}] [expr {$top + 1.0}]] -anchor "bottom center" -color [lindex $colour 1] -size 10 $label
  set x [expr {$x + $span}]
}
add_label -position [list $left [expr {$bottom - 1.0}]] -anchor "top left" -color white -size 10 \
  [expr {$taken ? "+ spare cluster   o spare flop   x spare taken" : "+ spare cluster   o spare flop"}]

# An offscreen viewer has no size of its own, so the area must be given.
set picture [file normalize $build_dir/layout.png]
if {[info exists ::env(PICTURE_OUT)]} {
  set picture [file normalize $::env(PICTURE_OUT)]
}
file delete $picture
save_image -area [list [expr {$left - 2}] [expr {$bottom - 7}] [expr {$right + 2}] [expr {$top + 7}]] -width 800 $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
exit
