# One corner of the hand-off timing views in plain OpenSTA, for scripts/check_timing_views.py

# settings.tcl is shared with the OpenROAD stages; sta takes its thread
# count on the command line instead
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set views_dir $::env(CHECK_VIEWS)
set results [open $::env(CHECK_OUT) w]

# Block or model
if {[info exists ::env(CHECK_MODEL)]} {
  read_liberty -max $::env(CHECK_MODEL)
  read_liberty -min $::env(CHECK_MODEL_EARLY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design model_top
} else {
  set corner_libs [dict create slow $slow_libs fast $fast_libs]
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog [file join $views_dir $design.v]
  link_design $design
  read_spef [file join $views_dir $design.spef]
}
set_cmd_units -time ps -capacitance fF
read_sdc $::env(CHECK_SDC)

proc worst_slack {delay selection} {
  set slack inf
  foreach path [find_timing_paths -path_delay $delay {*}$selection] {
    set value [get_property $path slack]
    if {$slack eq "inf" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc port_slacks {label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $::results "$label $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
}

# Worst paths, and those from or to the named ports
puts $results "path worst [worst_slack max {}] [worst_slack min {}]"
foreach name $::env(CHECK_PORTS) {
  set port [get_ports $name]
  set selection [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
  puts $results "path $name [worst_slack max $selection] [worst_slack min $selection]"
}

# Every port's own slack, the worst of the paths that start or end there
port_slacks port

# Clock latency over the sinks, or the model's clock tree arcs
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 4
set report [sta::redirect_string_end]
foreach edge {rise fall} {
  if {![regexp "$edge -> $edge\n.*?\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency\n" $report -> early late]} {
    error "no $edge latency line in report_clock_latency:\n$report"
  }
  puts $results "latency $edge $early $late"
}

# The same ports again with on-chip variation
if {[info exists ::env(CHECK_DERATES)]} {
  read_sdc $::env(CHECK_DERATES)
  port_slacks derated
}

close $results
puts "check_timing_views: $corner [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "block"}] with $::env(CHECK_SDC) to $::env(CHECK_OUT)"
