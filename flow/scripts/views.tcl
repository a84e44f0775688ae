# Hand-off views of the final database, one view a session (VIEW):
#   abstract  the LEF abstract, occupied layers blocked whole
#   slow      the timing model at SS, 0.63 V and 100 C
#   fast      the timing model at FF
# Each corner's model is written in a session that has loaded only that
# corner's Liberty, since with both loaded the fast model takes the slow
# corner's clock-to-output delays.
source [file join [file dirname [info script]] .. settings.tcl]

set view $::env(VIEW)
set views_dir [file join $build_dir views]
set work_dir [file join $build_dir views_work]
file mkdir $views_dir $work_dir

if {$view eq "abstract"} {
  read_stage 6_final
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
  puts "views: LEF abstract of [file join $build_dir 6_final.odb]"
  exit
}

set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $view]} {
  error "VIEW is '$view', not abstract, slow or fast"
}
read_corner_libraries [dict create $view [dict get $corner_libs $view]]
read_stage 6_final
read_spef [file join $views_dir $design.spef]

# The functional constraints without the input driving cell and the output
# loads. The model would otherwise count the driver's delay into every arc
# from an input. write_timing_model also keeps the SDC load in the
# clock-to-output delay and then adds the integrator's load on top of it,
# which made the outputs up to 27 ps slower at SS.
set source [open [file join $project_dir constraints func.sdc] r]
set model_sdc [file join $work_dir timing_model.sdc]
set sink [open $model_sdc w]
set dropped [dict create set_driving_cell 0 set_load 0]
while {[gets $source line] >= 0} {
  set command [lindex [split $line] 0]
  if {[dict exists $dropped $command]} {
    dict incr dropped $command
    continue
  }
  puts $sink $line
}
close $source
close $sink
if {[dict get $dropped set_driving_cell] != 1 || [dict get $dropped set_load] == 0} {
  error "func.sdc has [dict get $dropped set_driving_cell] set_driving_cell and [dict get $dropped set_load] set_load lines, 1 and some expected"
}
set ::clock_tree_built 1
set sdc_file $model_sdc
read_constraints

set library ${design}_$view
write_timing_model -library_name $library -cell_name $design [file join $views_dir $library.lib]
puts "views: timing model $library.lib from [file join $build_dir 6_final.odb] and its extracted parasitics"
