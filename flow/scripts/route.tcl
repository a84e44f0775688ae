# Global and detailed routing, antenna check, fill
source [file join [file dirname [info script]] .. settings.tcl]

read_corner_libraries [dict create slow $slow_libs fast $fast_libs]
read_stage cts_repair
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# Global routing, which stops at any overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route \
  -congestion_report_file [file join $build_dir route_congestion.rpt] \
  -verbose

proc report_slack {file title} {
  set report [open $file a]
  puts $report $title
  puts $report [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    puts $report [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts $report ""
  close $report
}

set report_file [file join $build_dir route.rpt]
file delete $report_file
estimate_parasitics -global_routing
report_slack $report_file "Slack in ps on global routes"

# Repair on the global routes' parasitics, then route the moved cells' nets again
global_route -start_incremental
# Slew and capacitance with 20% of margin: on run R2's routed block the
# extracted parasitics put 73 pins over the 320 ps slew limit (worst 386 ps,
# the 121 loads of u_histogram/net6706) where the global routes' estimate
# saw none
# Run R3 still had 53 pins over the limit at FF, all on the 97 loads of
# u_histogram/net6746, one BUFx10 spread over the histogram (340.6 ps
# extracted). 48 nets there had more than 64 loads; with this limit, which the
# flow alone sets, each of them is split into local groups.
set_max_fanout 64 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
# Hold at the SRAMs' inputs takes more margin than at the registers. Run R8
# repaired every path to 15 ps here, and sign-off then read its worst hold
# at FF on table bank 0's write data (+2.3 ps, from write_cumulative). A
# timing run of R8's final database on sign-off's FF parasitics put 30 SRAM
# data and address pins and 10 register pins within 10 ps; the worst SRAM
# pin, wd_in[20] of table bank 0, read +17.7 ps on R8's repaired tree with
# estimated wires and -1.1 ps extracted. The SRAMs' clock pins take
# macro_hold_extra more hold uncertainty than the SDC gives the clock, for
# this repair only; the database keeps no SDC.
set macro_hold_extra 15
set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $sdc_text - clock_hold_uncertainty]} {
  error "no hold uncertainty for clk in $sdc_file"
}
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
      }
    }
  }
}
if {[llength $macro_clock_pins] != 12} {
  error "expected 12 SRAM clock pins (four table banks, four register files with two), found [llength $macro_clock_pins]"
}
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $macro_hold_extra}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $macro_clock_pins
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file [file join $build_dir route_congestion_repair.rpt]

# A second slew and capacitance round, now that the nets that the first one
# made have global routes of their own. Run R4 left its fanout buffers
# (BUFx2, up to 64 loads each) out of this round and the extraction then read
# 1,509 pins over the slew limit, worst 425 ps at SS.
estimate_parasitics -global_routing
set report [open $report_file a]
puts $report "Slew violations on global routes after the first round: [sta::max_slew_violation_count]"
close $report
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file [file join $build_dir route_congestion_repair2.rpt]

# Timing on the global routes decides whether detailed routing goes ahead
estimate_parasitics -global_routing
report_slack $report_file "Slack in ps on global routes after repair"
set report [open $report_file a]
puts $report "Slew violations on global routes after the second round: [sta::max_slew_violation_count]"
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report_file
set slow_setup [sta::worst_slack -scene slow -max]
if {$slow_setup < $route_setup_floor} {
  error "setup slack at the slow corner is $slow_setup ps on global routes, below $route_setup_floor ps"
}

# Detailed routing
detailed_route \
  -output_drc [file join $build_dir route_drc.rpt] \
  -output_maze [file join $build_dir route_maze.log] \
  -drc_report_iter_step 10 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

# Antennas. Diodes are added only where the rules are broken.
set antenna_nets [check_antennas -report_file [file join $build_dir route_antenna.rpt]]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
  detailed_route \
    -output_drc [file join $build_dir route_drc.rpt] \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [file join $build_dir route_antenna.rpt]]
}
if {![design_is_routed]} {
  error "some nets are not routed"
}
write_stage route_detailed

# Fill, one filler family for each threshold implant so that every gap
# between cells of a flavor is filled by that flavor
filler_placement $fill_masters

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set report [open $report_file a]
puts $report ""
puts $report "Router violations: $violations"
puts $report "Antenna violations: $antenna_nets nets"
close $report
report_design_area >> $report_file

write_stage route

if {$violations > 0} {
  error "detailed routing left $violations violations"
}
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
