# Floorplan: core from the netlist's area after the scan swap, rows and tracks
source [file join [file dirname [info script]] .. settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design

read_constraints
check_constraints

# Every clock gate in the RTL must survive synthesis, with neither input tied
# high (OpenSTA passes no edge through such a gate)
set netlist [open [file join $build_dir 1_synth.v]]
set gate_modules [regexp -all -line {^module \\?clock_gate\M} [read $netlist]]
close $netlist
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  foreach pin {ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        error "clock gate [$inst getName] has $pin tied high"
      }
    }
  }
}
if {$gates == 0 || $gates != $gate_modules} {
  error "$gates clock gate cells for $gate_modules clock_gate instances"
}
puts "clock gates: $gates"

# Area after the scan swap, which trades each DFFHQNx<n> for SDFHx<n>
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
set units [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    error "register [$inst getName] is a $name, which has no scan swap"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit top
  regexp {^([^/]+)/} [string map {\\ {}} [$inst getName]] -> unit
  regsub {\.u_bank$} $unit {} unit
  dict incr units $unit
}
set report [open [file join $build_dir floorplan_cells.txt] w]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-24s %8d" total [tcl::mathop::+ {*}[dict values $units]]]
puts $report [format "flops %d, cell area %.1f um2 after scan swap, macro area %.1f um2" $flops $cell_area $macro_area]
close $report

# Core at the target utilization and aspect ratio. The height is a multiple of
# eight rows (2.16 um), which puts a north macro's M4 pins on track, and the
# width then a multiple of eight sites that keeps the utilization.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / 2.16) * 2.16}]
set core_width [expr {round($core_area / $core_height / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
  $core_width $core_height $utilization [expr {$core_width / $core_height}]]

write_stage floorplan
