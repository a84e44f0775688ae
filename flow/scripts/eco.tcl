# Timing ECO on the routed database, with parasitics extracted from its wires.
#
# The flow repairs on estimated parasitics, and in run R1 sign-off's extracted
# ones then read hold up to 21 ps worse at FF and setup 27 ps worse at SS.
# Here the routed block is extracted with the platform's RC rules, timed at SS
# and FF, and, if anything misses its margin, repaired: hold buffers and
# resized cells go into the rows (fill is taken out first), and the block is
# routed again from its guides. Fill goes back at the end. On run R1's routed
# database the extraction read the same worst slacks as sign-off (setup
# -26.6 ps at SS, hold -10.8 ps at SS and -12.7 ps at FF), and 14 hold buffers
# and 11 threshold swaps mended them on those parasitics.
source [file join [file dirname [info script]] .. settings.tcl]

read_corner_libraries [dict create slow $slow_libs fast $fast_libs]
read_stage route
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Cut resistances in ohms, from the platform's set_layer_rc values in kilohms
set tech [ord::get_db_tech]
foreach {cut kilohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02
                       V6 8.20E-03 V7 8.20E-03 V8 6.30E-03 V9 6.30E-03} {
  [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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

set report_file [file join $build_dir eco.rpt]
file delete $report_file
extract eco_before
report_slack $report_file "Slack in ps on the routed block, extracted, before the ECO"

set hold [sta::worst_slack -scene fast -min]
set hold_slow [sta::worst_slack -scene slow -min]
set setup [sta::worst_slack -scene slow -max]
set repaired [expr {$setup < 0 || min($hold, $hold_slow) < 0}]
if {!$repaired} {
  # Nothing to mend: the routed block is the final one
  puts "ECO: nothing to repair"
  file copy -force [file join $build_dir eco_before.spef] [file join $build_dir eco_after.spef]
} else {
  # The router routes every net that has a guide, so the old wires go and
  # the whole block is routed again from the updated guides
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc [file join $build_dir eco_drc.rpt] \
    -drc_report_iter_step 10 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file [file join $build_dir eco_antenna.rpt]]
  if {$antenna_nets > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc [file join $build_dir eco_drc.rpt] -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas -report_file [file join $build_dir eco_antenna.rpt]]
  }
  if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  set report [open $report_file a]
  puts $report "Router violations after the ECO: $violations"
  puts $report "Antenna violations after the ECO: $antenna_nets nets"
  close $report
  if {$violations > 0 || $antenna_nets > 0} {
    error "the ECO's routing left $violations violations and $antenna_nets antenna nets"
  }
}

# eco_after.spef holds the final database's parasitics either way
if {$repaired} {
  extract eco_after
}
report_slack $report_file "Slack in ps after the ECO, extracted"
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 3 -format end >> $report_file
  }
}
report_design_area >> $report_file
write_stage 6_final
write_def [file join $build_dir 6_final.def]
