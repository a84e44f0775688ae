# Pins
source [file join [file dirname [info script]] .. settings.tcl]

read_stage macros

source [file join [file dirname [info script]] pin_constraints.tcl]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_stage pins
