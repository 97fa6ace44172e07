source flow/setup.tcl
source flow/backend.tcl

set odb $build_dir/6_final.odb
if {[info exists ::env(VIEWS_ODB)]} {
  set odb $::env(VIEWS_ODB)
}
set spef [file rootname $odb].spef
if {[info exists ::env(VIEWS_SPEF)]} {
  set spef $::env(VIEWS_SPEF)
}
set corner $::env(VIEWS_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

load_corner $corner $odb

# The boundary driver and load of the SDC belong to the parent, which adds
# its own. Left in, the driver's delay would be counted into every input arc.
set sdc $view_dir/func_boundary_free.sdc
set input [open constraints/func.sdc]
set output [open $sdc w]
puts $output "# Written by flow/views.tcl from constraints/func.sdc without set_driving_cell and set_load"
foreach line [split [read $input] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc_checked $sdc
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
