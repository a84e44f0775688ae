# The ECO's threshold swaps (eco_swaps.txt, written by eco.tcl) applied to the
# routed database as the router wrote it, with no extraction in this session,
# so that the wires keep the router's patches. Writes 6_final.odb and its DEF.
source [file join [file dirname [info script]] .. settings.tcl]

read_stage route
set block [ord::get_db_block]
set db [ord::get_db]
set swaps [open [file join $build_dir eco_swaps.txt] r]
gets $swaps header
if {$header ne "instance before after"} {
  error "eco_swaps.txt: unexpected header '$header'"
}
set count 0
while {[gets $swaps line] >= 0} {
  if {[llength $line] != 3} {
    error "eco_swaps.txt: unparsed line '$line'"
  }
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swaps.txt: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $before} {
    error "$name is [[$inst getMaster] getName], not $before"
  }
  set master [$db findMaster $after]
  set old [$inst getMaster]
  if {$master eq "NULL" || [$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    error "$after is no twin of $before"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "ECO: $count threshold swaps applied to the routed database"
write_stage 6_final
write_def [file join $build_dir 6_final.def]
