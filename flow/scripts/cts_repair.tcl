# Setup and hold repair after the tree, at the slow and the fast corner
source [file join [file dirname [info script]] .. settings.tcl]

read_corner_libraries [dict create slow $slow_libs fast $fast_libs]
read_stage cts
set_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints
# Spare flops keep their clock tied low until a change in metal uses them,
# so they are the only registers allowed without a clock
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]} {
  error "check_setup found unconstrained logic"
}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0 && ![string match spare_* [get_full_name $pin]]} {
    error "register clock pin [get_full_name $pin] has no clock"
  }
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {file title} {
  set report [open $file a]
  puts $report "$title"
  puts $report [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    puts $report [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts $report ""
  close $report
}

set report_file [file join $build_dir cts_repair.rpt]
file delete $report_file
estimate_parasitics -placement
report_slack $report_file "Slack in ps after the tree, before repair"

repair_timing -setup -setup_margin $setup_margin -verbose

# Port paths get more hold margin than register paths. Port budgets count
# from a reference register at the mean clock arrival, which sign-off picks
# on the routed clock: in run R3 its pick was clocked earlier than the
# flow's, and scan_in[7] missed hold by 5.0 ps at FF where the flow's own
# extraction read +3.2 ps. The inputs' minimum delays are taken
# 20 ps lower for this repair only; the database keeps no SDC.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_hold_margin 20
set_input_delay {*}$outside -min [expr {-$port_hold_margin}] [all_inputs -no_clocks]
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack $report_file "Slack in ps after repair and legalization"

write_stage cts_repair

foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
