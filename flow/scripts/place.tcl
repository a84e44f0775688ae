# Global placement, timing driven with the flow SDC and routability driven
source [file join [file dirname [info script]] .. settings.tcl]

read_libraries
read_stage pdn
set_parasitics
read_constraints
check_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# A first pass without pins, so the pins can follow their cells along each side
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] pin_constraints.tcl]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report [file join $build_dir place_timing.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_design_area >> $report
report_tns
report_wns

write_stage place
