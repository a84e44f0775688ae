# Timing ECO on the routed database, with parasitics extracted from its wires.
#
# The flow repairs on estimated parasitics, and in run R1 sign-off's extracted
# ones then read hold up to 21 ps worse at FF and setup 27 ps worse at SS.
# Here the routed block is extracted with the platform's RC rules and timed at
# SS and FF. Where setup misses, cells are swapped only for cells of the same
# footprint (another threshold flavour, whose pins and outline are
# the same), so every wire, via and filler stays where it is and nothing is
# routed again. Slew misses are reported and not mended: repair_design with
# -match_cell_footprint still inserted buffers on R2's routed block, which the
# check below stopped. On R1's routed database the extraction read the same worst
# slacks as sign-off (setup -26.6 ps at SS, hold -10.8 ps at SS and -12.7 ps
# at FF).
#
# Run R2 tried a fuller ECO first: hold buffers and any resizing, then the
# whole block routed again from its guides. The router reported no violation,
# but sign-off's routing check then found about 35,000 (minimum area and
# corner spacing on M2 to M5) and 18 shapes of the database missing from the
# GDS, none of which the first routing had. That path is left out until its
# cause is known; a hold miss is reported here and not mended.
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
set slews [sta::max_slew_violation_count]
set report [open $report_file a]
puts $report "Slew violations before the ECO: $slews pins"
close $report
report_check_types -max_slew -violators >> $report_file

set repaired [expr {$setup < 0}]
if {$repaired} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  # The global router must stand behind the swaps: without it, swapMaster's
  # callback into the router crashed (signal 11 in addDirtyNet). The swapped
  # cells' nets get new guides; their wires stay.
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint
  global_route -end_incremental
  # Only masters may change: no cell added, removed or moved
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the ECO added $name"
    }
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "the ECO removed cells"
  }
  set report [open $report_file a]
  puts $report "Cells swapped to another flavour of the same footprint: $swapped"
  close $report
} else {
  puts "ECO: nothing to repair"
}
if {min($hold, $hold_slow) < 0} {
  set report [open $report_file a]
  puts $report "Hold misses remain, which this stage does not mend: [format %.1f $hold_slow] ps at SS, [format %.1f $hold] ps at FF"
  close $report
}

# eco_after.spef holds the final database's parasitics
extract eco_after
report_slack $report_file "Slack in ps after the ECO, extracted"
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -scenes $corner -path_delay $delay -group_path_count 3 -format end >> $report_file
  }
}
report_check_types -max_slew -max_capacitance -violators >> $report_file
report_design_area >> $report_file
write_stage 6_final
write_def [file join $build_dir 6_final.def]
