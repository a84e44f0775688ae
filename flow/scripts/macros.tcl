# Macros: facing pairs on the north and south core edges
source [file join [file dirname [info script]] .. settings.tcl]

read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# Banks by master and bank number
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]]
  if {[llength $indices] != 2} {
    error "macro [$inst getName] has no single bank number"
  }
  set index [lindex $indices 1]
  dict set banks [$master getName] $index $inst
}
foreach master $macro_masters {
  if {![dict exists $banks $master] || [dict size [dict get $banks $master]] != 4} {
    error "expected four instances of $master"
  }
}

# Banks 0 and 1 north, 2 and 3 south. The left macro of a pair is mirrored,
# so both pin edges face the channel between them. Each macro sits on the
# site grid, and as near its edge as puts its M4 pins on the M4 tracks.
set track_offset 0.012
set track_pitch 0.048
set site_width 0.054

proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    }
  }
  error "[$master getName] has no signal pin"
}

proc place_pair {master left_x left_index right_index edge} {
  global banks pair_channel core_left core_bottom core_top track_offset track_pitch site_width
  set left [dict get $banks $master $left_index]
  set right [dict get $banks $master $right_index]
  set dbu [[ord::get_db_block] getDefUnits]
  set width [expr {[[$left getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$left getMaster] getHeight] / double($dbu)}]
  set offset [expr {[pin_offset [$left getMaster]] - $track_offset}]
  if {$edge eq "north"} {
    set y [expr {floor(($core_top - $height + $offset) / $track_pitch + 1e-6) * $track_pitch - $offset}]
  } else {
    set y [expr {ceil(($core_bottom + $offset) / $track_pitch - 1e-6) * $track_pitch - $offset}]
  }
  set left_x [expr {$core_left + round(($left_x - $core_left) / $site_width) * $site_width}]
  set right_x [expr {$left_x + round(($width + $pair_channel) / $site_width) * $site_width}]
  place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
}

set histogram_x [expr {$core_left + $histogram_pair_x * $core_width}]
set table_x [expr {$core_left + $table_pair_x * $core_width}]
place_pair fakeregfile_64x64 $histogram_x 0 1 north
place_pair fakeregfile_64x64 $histogram_x 2 3 south
place_pair fakeram_256x64 $table_x 0 1 north
place_pair fakeram_256x64 $table_x 2 3 south

# Legal placement: inside the core, on the edge, unrotated, on the grid, no overlap
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  set gap [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) / double($dbu)}]
  if {$gap > 0.1} {
    error "macro $name is $gap um from the core edge"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $name is placed [$inst getOrient]"
  }
  if {$grid > 0 && ([$inst getLocation] ne "" && ([lindex [$inst getLocation] 0] % $grid || [lindex [$inst getLocation] 1] % $grid))} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-18s %-2s %9.3f %9.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep-outs: a halo around each macro, and half density in each pair's channel
# to leave room for the bank registers and the hold buffers on the SRAM pins
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach master $macro_masters {
  foreach {left_index right_index} {0 1 2 3} {
    set left_box [[dict get $banks $master $left_index] getBBox]
    set right_box [[dict get $banks $master $right_index] getBBox]
    create_blockage -region [list \
      [expr {[$left_box xMax] / double($dbu)}] [expr {[$left_box yMin] / double($dbu)}] \
      [expr {[$right_box xMin] / double($dbu)}] [expr {[$left_box yMax] / double($dbu)}]] \
      -max_density [expr {round($channel_density * 100)}]
  }
}

write_stage macros
