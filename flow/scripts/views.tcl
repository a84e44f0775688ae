# Hand-off views of the final database, one view a session (VIEW):
#   abstract  the LEF abstract, occupied layers blocked whole
#   slow      the late and early timing models at SS, 0.63 V and 100 C
#   fast      the late and early timing models at FF, 0.77 V and 0 C
#   func      the functional mode SDC, reference pin resolved
#   shift     the scan shift mode SDC, reference pin resolved
# Each corner's model is written in a session that has loaded only that
# corner's Liberty, since with both loaded the fast model takes the slow
# corner's clock-to-output delays.
source [file join [file dirname [info script]] .. settings.tcl]

set view $::env(VIEW)

# The committed copies of the text views name their generator on the first line
proc prepend_line {file line} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set handle [open $file w]
  puts $handle $line
  puts -nonewline $handle $text
  close $handle
}
set views_dir [file join $build_dir views]
set work_dir [file join $build_dir views_work]
file mkdir $views_dir $work_dir

if {$view eq "abstract"} {
  read_stage 6_final
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
  prepend_line [file join $views_dir $design.lef] \
    "# Written by flow/scripts/views.tcl (make views) from the final database (6_final.odb)"
  puts "views: LEF abstract of [file join $build_dir 6_final.odb]"
  exit
}

set corner_libs [dict create slow $slow_libs fast $fast_libs]

# Mode SDC for integration. The mode's own SDC picks its port budgets'
# reference pin with sign-off's helpers, which an integrator does not have,
# so the SDC is written back out with the pin named. Both corners are loaded
# because the pin is the one nearest the mean arrival at SS and FF together.
if {$view in {func shift}} {
  read_corner_libraries $corner_libs
  read_stage 6_final
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner [file join $views_dir $design.spef]
  }
  set ::clock_tree_built 1
  set sdc_file [file join $project_dir constraints $view.sdc]
  read_constraints

  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "$view.sdc chose [llength $chosen] reference pins for clk, 1 expected"
  }
  set reference_pin [string range [lindex $chosen 0] 4 end]
  set means {}
  foreach corner [dict keys $corner_libs] {
    lappend means [format "%.2f ps at %s" [mean_clock_arrival clk $corner] $corner]
  }
  puts "views: $view.sdc reference pin $reference_pin, mean clock arrival [join $means {, }]"

  set written [file join $work_dir $view.sdc]
  write_sdc -no_timestamp -digits 3 $written

  # The SRAM derates come out once for each corner's copy of the SRAM
  # Liberty, so repeated lines are dropped
  set source [open $written r]
  set sink [open [file join $views_dir $view.sdc] w]
  puts $sink "# Written by flow/scripts/views.tcl from constraints/$view.sdc on the final database (6_final.odb)"
  set seen [dict create]
  while {[gets $source line] >= 0} {
    if {[string match "set_*" $line] && [dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
    puts $sink $line
  }
  close $source
  close $sink

  # Figures that the stand-alone check repeats with the written SDC
  set ports {s_enc_tdata[0] s_hist_tvalid m_out_tdata[0] m_out_tvalid scan_in[0] scan_out[0]}
  set figures [open [file join $work_dir ${view}_reference.txt] w]
  foreach corner [dict keys $corner_libs] {
    foreach item [concat worst $ports] {
      set selection {}
      if {$item ne "worst"} {
        set port [get_ports $item]
        set selection [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
      }
      set slacks {}
      foreach delay {max min} {
        set slack inf
        foreach path [find_timing_paths -path_delay $delay -scenes $corner {*}$selection] {
          set value [get_property $path slack]
          if {$slack eq "inf" || $value < $slack} {
            set slack $value
          }
        }
        lappend slacks $slack
      }
      puts $figures "$corner $item [join $slacks]"
    }
  }
  close $figures
  puts "views: $view.sdc and its reference figures written"
  exit
}

if {![dict exists $corner_libs $view]} {
  error "VIEW is '$view', not abstract, slow, fast, func or shift"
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
set dropped_loads {}
while {[gets $source line] >= 0} {
  set command [lindex [split $line] 0]
  if {[dict exists $dropped $command]} {
    dict incr dropped $command
    if {$command eq "set_load"} {
      lappend dropped_loads $line
    }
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

set raw_model [file join $work_dir ${design}_$view.lib]
write_timing_model -library_name ${design}_$view -cell_name $design $raw_model

# Port figures of the flat block. The budgets go back to the clock at the
# port, because a reference pin's latency would take the derate as well and
# count it into the shifts below. The loads are func.sdc's again, the point
# at which the output tables must meet the block.
foreach line $dropped_loads {
  eval $line
}
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

proc port_slack {port delay edge} {
  set value [get_property $port slack_${delay}_$edge]
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc port_arrival {port delay edge} {
  set paths [find_timing_paths -path_delay $delay -${edge}_to $port]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

set derated_slack [dict create]
foreach port [all_inputs -no_clocks] {
  foreach delay {max min} {
    foreach edge {rise fall} {
      dict set derated_slack [get_full_name $port] $delay,$edge [port_slack $port $delay $edge]
    }
  }
}
unset_timing_derate

# Setup and hold at the inputs. An integrator's -cell_delay derates scale
# the model's clock-to-output arcs but never its check arcs, so the checks
# are written with func.sdc's derates in them. Each check moves by the slack
# that the derates take from its port and edge.
set check_shift [dict create]
dict for {name figures} $derated_slack {
  set port [get_ports $name]
  foreach delay {max min} check {setup hold} {
    foreach edge {rise fall} {
      set plain [port_slack $port $delay $edge]
      set derated [dict get $figures $delay,$edge]
      if {($plain eq "") != ($derated eq "")} {
        error "$name has a $check path at $edge with or without derates only"
      }
      if {$plain ne ""} {
        dict set check_shift $name $check,$edge [expr {$plain - $derated}]
      }
    }
  }
}

# Clock-to-output arcs of the early model. The late tables move by the
# earliest path minus the latest one to the same port and edge, at
# func.sdc's load and without derates. Both paths end in the port's own
# driver, so the tables keep its load dependence.
set output_shift [dict create]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late [port_arrival $port max $edge]
    set early [port_arrival $port min $edge]
    if {$late ne "" && $early ne ""} {
      dict set output_shift [get_full_name $port] $edge [expr {$early - $late}]
    }
  }
}

# Supply pins of the block
set supplies [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
  }
}
if {[lsort [dict values $supplies]] ne {primary_ground primary_power}} {
  error "the block's supply terms are '$supplies', one power and one ground expected"
}

proc shifted {line shift} {
  if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    error "unparsed table line in the timing model: $line"
  }
  set moved {}
  foreach value [split $numbers ,] {
    lappend moved [format %.5f [expr {[string trim $value] + $shift}]]
  }
  return "$head[join $moved ,]$tail"
}

# Late and early models from the written one. The late model keeps the
# clock-to-output tables of write_timing_model, the early one moves them to
# the earliest paths. Both carry the same derated checks, since OpenSTA may
# take a check from either library. The supply pins become pg_pin groups.
set models [dict create \
  late [list [file join $views_dir ${design}_${view}_late.lib] \
    "Latest clock-to-output paths, for read_liberty -max. Input setup and hold include the derates of func.sdc."] \
  early [list [file join $views_dir ${design}_${view}_early.lib] \
    "Earliest clock-to-output paths, for read_liberty -min. Input setup and hold include the derates of func.sdc."]]
set sinks [dict create]
dict for {kind figures} $models {
  set sink [open [lindex $figures 0] w]
  puts $sink "/* Written by flow/scripts/views.tcl (make views) from the final database (6_final.odb) and its extracted parasitics */"
  dict set sinks $kind $sink
}
proc emit {kind line} {
  puts [dict get $::sinks $kind] $line
}

set source [open $raw_model r]
set pin ""
set timing_type ""
set table ""
set skip_group 0
set counts [dict create voltage 0 area 0 checks 0 arcs 0]
while {[gets $source line] >= 0} {
  if {$skip_group} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skip_group 0
    }
    continue
  }
  if {[regexp {^library \((\w+)\) \{$} $line -> name]} {
    foreach kind {late early} {
      emit $kind "library (${name}_$kind) \{"
    }
    continue
  }
  if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    foreach kind {late early} {
      emit $kind "${indent}comment                        : \"[lindex [dict get $models $kind] 1]\";"
    }
    continue
  }
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);$} $line -> indent voltage]} {
    dict incr counts voltage
    foreach kind {late early} {
      emit $kind $line
      foreach name [lsort [dict keys $supplies]] {
        set level [expr {[dict get $supplies $name] eq "primary_power" ? $voltage : 0}]
        emit $kind "${indent}voltage_map ($name, $level);"
      }
    }
    continue
  }
  if {[regexp {^(\s*area\s*:\s*[0-9.]+)\s*;?\s*$} $line -> attribute]} {
    dict incr counts area
    set line "$attribute;"
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin] && [dict exists $supplies $pin]} {
    foreach kind {late early} {
      emit $kind "${indent}pg_pin(\"$pin\") \{"
      emit $kind "$indent  pg_type : [dict get $supplies $pin];"
      emit $kind "$indent  voltage_name : \"$pin\";"
      emit $kind "$indent\}"
    }
    dict unset supplies $pin
    set skip_group 1
    continue
  }
  regexp {^\s*timing_type\s*:\s*(\w+);} $line -> timing_type
  if {[regexp {^\s*(\w+)\((\w+)\) \{$} $line -> group]} {
    set table $group
  }
  set late_line $line
  set early_line $line
  if {[string match "*values(*" $line]} {
    set edge [lindex [split $table _] [expr {$table in {cell_rise cell_fall} ? 1 : 0}]]
    if {$timing_type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      set check [lindex [split $timing_type _] 0]
      if {![dict exists $check_shift $pin $check,$edge]} {
        error "the model has a $check check at $pin for $edge, the block has no path"
      }
      set late_line [shifted $line [dict get $check_shift $pin $check,$edge]]
      set early_line $late_line
      dict incr counts checks
    } elseif {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {![dict exists $output_shift $pin $edge]} {
        error "the model has a $edge arc to $pin, the block has no path"
      }
      set early_line [shifted $line [dict get $output_shift $pin $edge]]
      dict incr counts arcs
    }
  }
  emit late $late_line
  emit early $early_line
}
close $source
dict for {kind sink} $sinks {
  close $sink
}
if {[dict get $counts voltage] != 1 || [dict get $counts area] != 1 || [dict size $supplies] != 0} {
  error "the timing model has [dict get $counts voltage] nom_voltage and [dict get $counts area] area lines, and supply pins [dict keys $supplies] were not found"
}
puts "views: timing models ${design}_${view}_late.lib and ${design}_${view}_early.lib from [file join $build_dir 6_final.odb] and its extracted parasitics, [dict get $counts checks] checks with derates, [dict get $counts arcs] early tables"
