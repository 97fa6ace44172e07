source flow/setup.tcl

load_platform
read_lefs
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc_checked constraints/func.sdc
set_dont_use $dont_use_cells

# Flops become scan flops before the outline is sized, so the core and the
# clock fence hold the scan cells at the planned utilization.
source flow/scan_swap.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}

# OUTLINE
# The outline is the one frozen at RTL freeze, sized then for the synthesized
# cells and the macros at the planned utilization, with the planned aspect
# ratio. The rows fill the core between equal margins.
set die_width [expr {$aspect_ratio * $die_height}]
set core_height [expr {round(floor(($die_height - 2 * $core_margin) / (2 * $row_height) + 1e-6)) * 2 * $row_height}]
set core_width [snap [expr {$die_width - 2 * $core_margin}] $site_width]
set area [area_sums]
set cell_area [dict get $area cell]
set macro_area [dict get $area macro]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics_and_layers

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACROS
# Masters are found by name and grouped by instance path, so the channel count
# follows the netlist.
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set banks {}
foreach inst [instances_of $bank_master] {
  set name [$inst getName]
  if {![regexp $channel_pattern $name -> channel] || ![regexp $bank_pattern $name -> bank]} {
    error "histogram bank $name names no channel and bank"
  }
  dict set banks $channel $bank $inst
}
set tables [instances_of $table_master]
set queue [instances_of $queue_master]
set channels [lsort -integer [dict keys $banks]]
set channel_count [llength $channels]
set columns [expr {($channel_count + 1) / 2}]

# Channel cells, two rows, channel 0 at the north-west
set bank_inst [dict get $banks [lindex $channels 0] 0]
lassign [macro_size $bank_inst] bank_width bank_height
set cell_width [expr {2 * $bank_width + $accumulator_width}]
set block_height [expr {2 * $bank_height + $channel_row_spacing}]
set free_height [expr {$core_y1 - $core_y0 - $south_strip_height}]
set block_y0 [expr {$core_y0 + $south_strip_height + ($free_height - $block_height) / 2}]
set block_x0 [expr {$core_x0 + $west_strip_width}]
set index 0
foreach channel $channels {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set x [expr {$block_x0 + $column * ($cell_width + $channel_cell_spacing)}]
  set y [snap [expr {$block_y0 + (1 - $row) * ($bank_height + $channel_row_spacing)}] $row_height]
  place [dict get $banks $channel 0] [snap $x $site_width] $y [dict get $bank_orientation 0]
  place [dict get $banks $channel 1] [snap [expr {$x + $bank_width + $accumulator_width}] $site_width] $y [dict get $bank_orientation 1]
  incr index
}
set channel_block_x1 [expr {$block_x0 + $columns * $cell_width + ($columns - 1) * $channel_cell_spacing}]

# Walk tables stacked in the north-east corner, pins facing the walk stage
set y $core_y1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tables] {
  lassign [macro_size $inst] width height
  set y [expr {$y - $height}]
  place $inst [snap [expr {$core_x1 - $width}] $site_width] [snap $y $row_height] $table_orientation
  set y [expr {$y - 2 * $macro_halo}]
}
set tables_y0 $y
set east_x0 [expr {$core_x1 - [lindex [macro_size [lindex $tables 0]] 0]}]

# Return queue banks stacked at the east edge, pins facing the AXI output
set queue_height 0.0
foreach inst $queue {
  lassign [macro_size $inst] width height
  set queue_height [expr {$queue_height + $height + 2 * $macro_halo}]
}
set y [expr {($core_y0 + $south_strip_height + $tables_y0 - $queue_height) / 2}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue] {
  lassign [macro_size $inst] width height
  place $inst [snap [expr {$core_x1 - $east_strip_width / 3 - $width}] $site_width] [snap $y $row_height] $queue_orientation
  set y [expr {$y + $height + 2 * $macro_halo}]
  set east_x0 [expr {min($east_x0, $core_x1 - $east_strip_width / 3 - $width)}]
}
if {$channel_block_x1 + $pin_edge_channel > $east_x0} {
  error [format "%d channel cells reach %.1f um, into the east macros at %.1f um" $channel_count $channel_block_x1 $east_x0]
}

# CLOCK FENCE
# Instances of the fenced modules, as recorded by synthesis, in an exclusive
# region at the south centre beside the clock pins
set handle [open $build_dir/1_synth.fence]
set fence_paths [read $handle]
close $handle
set fenced {}
set fence_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set member 0
  foreach path $fence_paths {
    if {[string first "$path." $name] == 0} {
      set member 1
    }
  }
  if {$member} {
    lappend fenced $inst
    set fence_area [expr {$fence_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set fence_height [expr {max(4 * $row_height, ceil(sqrt($fence_area / $fence_utilization / $fence_aspect) / $row_height) * $row_height)}]
set fence_width [expr {max(10.0, ceil($fence_area / $fence_utilization / $fence_height / $site_width) * $site_width)}]
set fence_x0 [snap [expr {($core_x0 + $core_x1 - $fence_width) / 2}] $site_width]
set fence_y0 $core_y0
set region [odb::dbRegion_create $block clock_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $fence_x0] [to_dbu $fence_y0] [to_dbu [expr {$fence_x0 + $fence_width}]] [to_dbu [expr {$fence_y0 + $fence_height}]]
set group [odb::dbGroup_create $region clock_fence]
foreach inst $fenced {
  $group addInst $inst
}

# PINS
# Event buses west in channel order north to south, AXI east below the walk
# tables, AHB north, clocks, resets and test pins at the south centre.
set south_pins {}
set north_pins {}
set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match fe_* $name]} {
    regexp {\[(\d+)\]} $name -> bit
    if {[string match fe_valid* $name]} {
      set lane $bit
    } else {
      set lane [expr {$bit / 48}]
    }
    dict lappend west_pins $lane $name
  } elseif {[string match m_axis_* $name]} {
    lappend east_pins $name
  } elseif {[string match ahb_* $name]} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}

set middle [expr {($core_x0 + $core_x1) / 2}]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$middle - $south_pin_span / 2}]-[expr {$middle + $south_pin_span / 2}]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$core_x0 + 0.3 * $core_width}]-[expr {$core_x0 + 0.7 * $core_width}]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[expr {$core_y0 + $south_strip_height}]-[expr {$tables_y0 - $pin_edge_channel}]
set lanes [lsort -integer [dict keys $west_pins]]
set lane_height [expr {($core_y1 - $core_y0 - $south_strip_height) / [llength $lanes]}]
foreach lane $lanes {
  set top [expr {$core_y1 - $lane * $lane_height}]
  set_io_pin_constraint -pin_names [dict get $west_pins $lane] -region left:[expr {$top - $lane_height + 1}]-[expr {$top - 1}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# ROWS AND TAPS
# Rows are cut around each macro by its halo. ASAP7 needs a tap within 30 um.
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set lines {}
lappend lines [format "channels %d" $channel_count]
lappend lines $scan_swap_line
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "macro_area_um2 %.1f" $macro_area]
lappend lines [format "core_um %.3f x %.3f" $core_width $core_height]
lappend lines [format "die_um %.3f x %.3f" $die_width $die_height]
lappend lines [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
lappend lines [format "fence_um %.3f %.3f %.3f x %.3f (%d instances, %.1f um2)" $fence_x0 $fence_y0 $fence_width $fence_height [llength $fenced] $fence_area]
foreach inst [instances_of $macro_masters] {
  set box [$inst getBBox]
  lappend lines [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
write_report 2_floorplan.rpt [join $lines \n]
puts [join $lines \n]

write_db $build_dir/2_floorplan.odb
