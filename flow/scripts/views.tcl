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
file mkdir $views_dir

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

# The functional constraints without the input driving cell: the model
# would otherwise count the driver's delay into every arc from an input.
set source [open [file join $project_dir constraints func.sdc] r]
set model_sdc [file join $views_dir timing_model.sdc]
set sink [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $sink $line
}
close $source
close $sink
if {$dropped != 1} {
  error "func.sdc has $dropped set_driving_cell lines, 1 expected"
}
set ::clock_tree_built 1
set sdc_file $model_sdc
read_constraints

set library ${design}_$view
write_timing_model -library_name $library -cell_name $design [file join $views_dir $library.lib]
puts "views: timing model $library.lib from [file join $build_dir 6_final.odb] and its extracted parasitics"
