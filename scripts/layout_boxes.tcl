# Instance boxes of a database, one line each: unit, kind and box in microns
# Usage: BOXES_DB=in.odb BOXES_OUT=out.tsv openroad -exit scripts/layout_boxes.tcl
read_db $::env(BOXES_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(BOXES_OUT) w]
set die [$block getDieArea]
puts $out "die\tdie\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind cell
  }
  set unit [lindex [split $name "/"] 0]
  set box [$inst getBBox]
  puts $out "$unit\t$kind\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
