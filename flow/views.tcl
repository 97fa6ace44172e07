source flow/setup.tcl

set odb $build_dir/6_final.odb
if {[info exists ::env(VIEWS_ODB)]} {
  set odb $::env(VIEWS_ODB)
}
set spef [file rootname $odb].spef
if {[info exists ::env(VIEWS_SPEF)]} {
  set spef $::env(VIEWS_SPEF)
}
set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
set view_dir $build_dir/views
file mkdir $view_dir $build_dir/objects

load_corner $corner $odb
read_spef $spef

# SDC OF A MODE
# The project's SDC counts each port budget from a register clock pin inside
# the block (-reference_pin), which integration does not have. Each such delay
# is moved to the clock port: the pin's clock arrival at this corner, late for
# -max and early for -min, is added to an input delay and taken from an output
# delay, which leaves every port's slack as it was.
if {$step in {func shift}} {
  read_sdc_checked constraints/$step.sdc
  set raw $build_dir/objects/views_${step}_$corner.sdc
  write_sdc -no_timestamp -digits 4 $raw

  set input [open $raw]
  set lines [split [read $input] \n]
  close $input
  set output [open $view_dir/${design}_${step}_$corner.sdc w]
  puts $output "# Written by flow/views.tcl from constraints/$step.sdc at corner $corner, port delays counted from the clock ports"
  set moved 0
  foreach line $lines {
    if {[string match #* $line] || $line eq ""} continue
    if {![string match *-reference_pin* $line]} {
      puts $output $line
      continue
    }
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
        $line -> direction delay clock side options pin ports]} {
      error "unexpected delay in $raw: $line"
    }
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    puts $output [format "set_%s_delay %.1f %s -%s %s%s" $direction $delay $clock $side $options $ports]
    incr moved
  }
  close $output
  puts "views: $moved port delays moved to the clock ports"
  exit
}

# TIMING MODEL
# The boundary driver and load belong to the parent, which adds its own. Left
# in, the clock port's driver would be counted into every arc.
set sdc $build_dir/objects/views_model_$corner.sdc
set input [open $view_dir/${design}_func_$corner.sdc]
set output [open $sdc w]
foreach line [split [read $input] \n] {
  if {![regexp {^(set_driving_cell|set_load)\s} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc_checked $sdc
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ABSTRACT AND NETLIST WITH PHYSICAL CELLS
# Taps, fill and decap connect to nothing but the supplies, so this netlist
# carries the supply connections too.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
}
