# Spare cell groups for later changes in metal
source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

read_libraries
read_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Unit of a cell, from the first level of its name
proc unit_of {name} {
  set slash [string first / $name]
  if {$slash < 0} {
    return ""
  }
  set unit [string range $name 0 [expr {$slash - 1}]]
  if {[regexp {^lane\\?\[(\d+)\\?\]\.u_lane$} $unit -> index]} {
    return lane$index
  }
  regsub {^u_} $unit {} unit
  return $unit
}

# Cells of each unit that gets groups, with their areas
set points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {![dict exists $spare_groups $unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend points $unit [list \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
    [expr {double([$master getWidth]) * [$master getHeight]}]]
}

# Group sites by weighted k-means within each unit. The starting centres are
# the centroids of equal slices of the unit's cells taken in columns, so the
# result is the same in every run.
proc group_centres {cells count} {
  set cells [lsort -real -index 0 $cells]
  set per_column [expr {int(ceil(sqrt($count)))}]
  set columns [expr {int(ceil(double($count) / $per_column))}]
  set centres {}
  set total [llength $cells]
  set made 0
  for {set column 0} {$column < $columns} {incr column} {
    set in_column [expr {min($per_column, $count - $made)}]
    set first [expr {($made * $total) / $count}]
    set last [expr {(($made + $in_column) * $total) / $count - 1}]
    set slice [lsort -real -index 1 [lrange $cells $first $last]]
    set size [llength $slice]
    for {set row 0} {$row < $in_column} {incr row} {
      set part [lrange $slice [expr {($row * $size) / $in_column}] [expr {(($row + 1) * $size) / $in_column - 1}]]
      lappend centres [weighted_centre $part]
      incr made
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach cell $cells {
      lassign $cell x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $cell]]
    }
    set moved {}
    foreach part $members centre $centres {
      lappend moved [expr {[llength $part] ? [weighted_centre $part] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

proc weighted_centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  set sum 0.0
  foreach cell $cells {
    lassign $cell x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    set sum [expr {$sum + $weight}]
  }
  return [list [expr {round($sum_x / $sum)}] [expr {round($sum_y / $sum)}]]
}

# Keep-outs: each SRAM with its halo, the channel between the two SRAMs of a
# pair where their pins face, and a band along the core's edge where the port
# buffers sit. A group's site is at least the group's half height away.
set clearance [expr {round($spare_clearance * $dbu)}]
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach box $macros {
  set margin [expr {round($macro_halo * $dbu) + $clearance}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach other $macros {
    set gap [expr {[$other xMin] - [$box xMax]}]
    if {$gap > 0 && $gap < round(2 * $pair_channel * $dbu) && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      lappend keepouts [list [$box xMax] [expr {max([$box yMin], [$other yMin]) - $clearance}] \
        [$other xMin] [expr {min([$box yMax], [$other yMax]) + $clearance}]]
    }
  }
}
set edge [expr {round($spare_edge_band * $dbu)}]
set inner [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
  [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]

proc site_allowed {x y} {
  global keepouts inner
  lassign $inner left bottom right top
  if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
    return 0
  }
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 0
    }
  }
  return 1
}

# Nearest allowed site on a 0.5 um grid, searched ring by ring
proc allowed_site {x y} {
  global dbu
  if {[site_allowed $x $y]} {
    return [list $x $y]
  }
  set step [expr {round(0.5 * $dbu)}]
  for {set ring 1} {$ring <= 200} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {[site_allowed $cx $cy]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "no site for a spare group near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
}

# Groups, numbered within each unit from north-west to south-east
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_rows 4
set created 0
set sites {}
set tie_nets {}
dict for {unit count} $spare_groups {
  if {![dict exists $points $unit]} {
    error "unit $unit has no cells"
  }
  set centres {}
  foreach centre [group_centres [dict get $points $unit] $count] {
    lappend centres [allowed_site {*}$centre]
  }
  set centres [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $centres]]
  set group 0
  foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_%s_%02d" $unit $group]
    lappend sites [list $prefix $cx $cy]

    # Cells in four rows around the site, with a gap between neighbours
    set row 0
    set x_in_row [dict create]
    set instances [dict create]
    foreach {suffix master_name} $spare_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      set offset [expr {[dict exists $x_in_row $row] ? [dict get $x_in_row $row] : 0}]
      dict set x_in_row $row [expr {$offset + [$master getWidth] + round(0.5 * $dbu)}]
      dict set instances $suffix [list $inst $row $offset]
      set row [expr {($row + 1) % $spare_rows}]
    }
    dict for {suffix entry} $instances {
      lassign $entry inst row offset
      set width [dict get $x_in_row $row]
      set x [expr {$cx - $width / 2 + $offset}]
      set y [expr {$cy + ($row - $spare_rows / 2) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr created
    }

    # Inputs tied low through routed wires, each tie cell holding one set
    foreach {tie held} $spare_ties {
      set tie_inst [lindex [dict get $instances $tie] 0]
      set net [odb::dbNet_create $block ${prefix}_${tie}_net]
      [$tie_inst findITerm L] connect $net
      foreach suffix $held {
        foreach iterm [[lindex [dict get $instances $suffix] 0] getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
      lappend tie_nets $net
    }

    incr group
  }
}

# Every input of a spare is tied and every output is open
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *TIE* [[$inst getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] drives a net"
    }
  }
}

global_connect
detailed_placement
check_placement -verbose

# Combinational spares, tie cells and their nets stay as they are through
# every later stage. Flops and clock gates are left free, since the tree
# builder stops on a dont_touch register. Supplies are connected first, as
# global_connect skips a dont_touch cell.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Farthest register from a group
set farthest 0.0
set farthest_name ""
set distances {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach site $sites {
    lassign $site prefix cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  lappend distances [expr {$nearest / $dbu}]
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}

set report [open [file join $build_dir spares.rpt] w]
foreach site $sites {
  lassign $site prefix cx cy
  puts $report [format "%-24s %8.2f %8.2f" $prefix [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}
close $report
set distances [lsort -real $distances]
puts [format "spares: %d groups, %d cells, register to nearest group %.1f um median, %.1f um at 99%%, %.1f um farthest (%s)" \
  [llength $sites] $created [lindex $distances [expr {[llength $distances] / 2}]] \
  [lindex $distances [expr {[llength $distances] * 99 / 100}]] [expr {$farthest / $dbu}] $farthest_name]
if {$farthest > $spare_distance_bound * $dbu} {
  error "a register lies more than $spare_distance_bound um from every spare group"
}

write_stage spares
