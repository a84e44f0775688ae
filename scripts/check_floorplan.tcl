# Floorplan and scan targets of a placed HORNERO-RANS database ($CHECK_DB)
# and of the flow settings. Prints PASS or FAIL a target and exits 1 on any FAIL.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database $::env(CHECK_DB)
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc report {target passed detail} {
  if {$passed} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# Utilization: the cells after the scan swap and the macros over the core, as
# the floorplan sized it. The scan stage's database next to $CHECK_DB holds that
# netlist, before placement adds and removes buffers.
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db [file join [file dirname $database] scan.odb]
set netlist_block [[$netlist_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$netlist_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set placed_area 0.0
set cells 0
set slvt_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
report utilization [expr {abs($utilization - 54.0) <= 1.5}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.3f x %.3f um), target 54 +- 1.5, %.1f%% as placed" \
    $utilization $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

set aspect [expr {$core_width / $core_height}]
report aspect [expr {abs($aspect - 1.3) <= 0.05}] [format "%.3f, target 1.3 +- 0.05" $aspect]

# Taps and fill are no logic and are left out of the share
set slvt [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
report slvt_share [expr {$slvt <= 32.0}] [format "%.1f%% of %d cells, at most 32%%" $slvt $cells]

# Macros: eight, unrotated, in the core, on the north or south edge, in facing pairs
report macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros, 8 expected"
set bad_orient {}
set outside {}
set off_edge {}
set pairs [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  set to_south [microns [expr {[$box yMin] - [$core yMin]}]]
  set to_north [microns [expr {[$core yMax] - [$box yMax]}]]
  if {$to_south <= 0.1} {
    set edge south
  } elseif {$to_north <= 0.1} {
    set edge north
  } else {
    lappend off_edge $name
    continue
  }
  dict lappend pairs "[[$inst getMaster] getName] $edge" $inst
}
report macro_orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? "not R0 or MY: $bad_orient" : "every macro R0 or MY"}]
report macro_inside_core [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "outside: $outside" : "every macro inside the core"}]
report macro_on_edge [expr {[llength $off_edge] == 0}] \
  [expr {[llength $off_edge] ? "off the north and south edges: $off_edge" : "every macro within 0.1 um of the north or south core edge"}]

set bad_pairs {}
dict for {key members} $pairs {
  if {[llength $members] != 2} {
    lappend bad_pairs "$key has [llength $members] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members] left right
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0" || [[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
    lappend bad_pairs "$key: [$left getOrient] then [$right getOrient]"
  }
}
report macro_pairs [expr {[dict size $pairs] == 4 && [llength $bad_pairs] == 0}] \
  [expr {[llength $bad_pairs] ? $bad_pairs : "[dict size $pairs] pairs, MY on the left and R0 on the right"}]

# Keep-outs: a halo and no row under it, and a partial blockage in each channel
set no_halo {}
set rows_inside {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0} {
    lappend no_halo [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      lappend rows_inside [$inst getName]
      break
    }
  }
}
# The channel blockages serve placement only: scan stitching removes them, so
# a database with routed wires is held to the halos alone
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr channels
  }
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  report keepouts [expr {[llength $no_halo] == 0 && [llength $rows_inside] == 0}] \
    "macros without a halo: [llength $no_halo], with rows in the halo: [llength $rows_inside]; routed database, so the channel blockages of placement ($channels left) are not required"
} else {
  report keepouts [expr {[llength $no_halo] == 0 && [llength $rows_inside] == 0 && $channels >= 4}] \
    "macros without a halo: [llength $no_halo], with rows in the halo: [llength $rows_inside], partial channel blockages: $channels"
}

# Pins: input streams and scan inputs west, output stream and scan outputs east,
# clock and reset in the middle of the south edge
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {$name in {clk rst_n}} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set ok [expr {[$box yMin] == [$die yMin] && $middle > [$die xMin] + [$die dx] / 4.0 && $middle < [$die xMax] - [$die dx] / 4.0}]
  } elseif {[string match m_out_* $name] || [string match scan_out* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "input streams west, output stream east, clk and rst_n mid-south"}]

set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
report supply_pins [expr {$supply_layers eq "M9"}] "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}]"

# Scan: every register an SDFH with SI connected and SE on scan_en, through
# the buffers that placement may have added
set scan_enable [[$block findBTerm scan_en] getNet]
set from_scan_enable [dict create [$scan_enable getName] 1]

proc on_scan_enable {net} {
  global from_scan_enable
  set seen {}
  set name [$net getName]
  while {![dict exists $from_scan_enable $name]} {
    lappend seen $name
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $seen] > 1000} {
      foreach entry $seen {
        dict set from_scan_enable $entry 0
      }
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set name [$net getName]
  }
  set result [dict get $from_scan_enable $name]
  foreach entry $seen {
    dict set from_scan_enable $entry $result
  }
  return $result
}

# Spare flops are on no chain until a change in metal uses them
set registers 0
set spare_flops 0
set not_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  incr registers
  if {![string match SDFH* $master]} {
    lappend not_scan "[$inst getName] ($master)"
  } elseif {[[$inst findITerm SE] getNet] eq "NULL" || ![on_scan_enable [[$inst findITerm SE] getNet]] || [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend not_scan "[$inst getName] (SE or SI)"
  }
}
report scan_flops [expr {$registers > 0 && [llength $not_scan] == 0}] \
  "$registers registers and $spare_flops spare flops, not scan or not wired: [llength $not_scan] [lrange $not_scan 0 4]"

# Signal routing layers in the flow settings
set settings [open [file join $project_dir flow settings.tcl]]
set text [read $settings]
close $settings
set layers_ok [expr {[regexp {set signal_layers M(\d+)-M(\d+)} $text -> low high]
  && [regexp {set clock_layers M(\d+)-M(\d+)} $text -> clock_low clock_high]
  && $low >= 1 && $high <= 7 && $clock_low >= 1 && $clock_high <= 7}]
report routing_layers $layers_ok \
  [expr {$layers_ok ? "signals M$low to M$high, clocks M$clock_low to M$clock_high" : "signal or clock layers beyond M1 to M7, or not found"}]

if {$failures} {
  puts "check_floorplan: $failures targets missed in $database"
  exit 1
}
puts "check_floorplan: every target met in $database"
