# Gate netlist of a stitched HORNERO-RANS database, without physical-only cells

set database $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)

read_db $database

# Taps, end caps, fill and decaps: a physical-only class, or no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set type [$master getType]
    if {$signal_pins == 0 || [string match ENDCAP* $type] ||
        $type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "netlist $netlist from $database, [llength $physical] physical-only masters left out"
