# Pin sides follow the interfaces: the input streams with their TREADY and the
# scan inputs west, the output stream with its TREADY and the scan outputs east,
# clock and reset mid-south under the south table channel

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set south_channel {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {\[2\\?\]} [$inst getName]]} {
    set south_channel [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
}
if {$south_channel eq ""} {
  error "table bank 2 is not placed"
}
set clock_x [expr {$south_channel + $pair_channel / 2}]

set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk rst_n}} {
    continue
  }
  if {[string match m_out_* $name] || [string match scan_out* $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names {clk rst_n} \
  -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]
