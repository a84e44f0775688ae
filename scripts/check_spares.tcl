# Spare cell groups of a database against the plan in flow/scripts/spare_plan.tcl
source [file join [file dirname [info script]] .. flow scripts spare_plan.tcl]

set database $::env(SPARES_DB)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Masters and ties of one group, by cell suffix
set planned [dict create]
foreach {suffix master} $spare_cells {
  dict set planned $suffix $master
}
set tie_of [dict create]
foreach {tie held} $spare_ties {
  foreach suffix $held {
    dict set tie_of $suffix $tie
  }
}

set found 0
set by_master [dict create]
set by_unit [dict create]
set centres {}
dict for {unit count} $spare_groups {
  for {set group 0} {$group < $count} {incr group} {
    set prefix [format "spare_%s_%02d" $unit $group]
    set sum_x 0.0
    set sum_y 0.0
    set placed 0
    dict for {suffix master} $planned {
      set name ${prefix}_$suffix
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "$name is missing"
        continue
      }
      incr found
      dict incr by_master $master
      dict incr by_unit $unit
      if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], $master planned"
      }

      # Placed inside the core
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus]"
      } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
      } else {
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr placed
      }

      # Held as planned
      set sequential [regexp {^(SDF|ICG)} $master]
      if {!$sequential && ![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }

      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {![dict exists $tie_of $suffix]} {
            fail "$pin is an input of a cell that the plan does not tie"
            continue
          }
          set tie ${prefix}_[dict get $tie_of $suffix]
          set drivers {}
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                lappend drivers [[$other getInst] getName]
              }
            }
          }
          if {$drivers ne [list $tie]} {
            fail "$pin is not tied by $tie (drivers: [expr {$drivers eq {} ? "none" : $drivers}])"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[string match *TIE* $master] && [dict exists $spare_ties $suffix]} {
            set expected {}
            foreach held [dict get $spare_ties $suffix] {
              foreach other [[$block findInst ${prefix}_$held] getITerms] {
                if {[$other isInputSignal]} {
                  lappend expected [$other getId]
                }
              }
            }
            set loads {}
            if {$net ne "NULL"} {
              if {![$net isDoNotTouch]} {
                fail "net [$net getName] is not dont_touch"
              }
              if {[llength [$net getBTerms]]} {
                fail "net [$net getName] reaches a port"
              }
              foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                  lappend loads [$other getId]
                }
              }
            }
            if {[lsort -integer $loads] ne [lsort -integer $expected]} {
              fail "$pin holds [llength $loads] pins, [llength $expected] planned"
            }
          } elseif {$net ne "NULL"} {
            set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$others > 0} {
              fail "$pin drives net [$net getName] with $others other pins"
            }
          }
        }
      }
    }
    if {$placed > 0} {
      lappend centres [list $prefix [expr {$sum_x / $placed}] [expr {$sum_y / $placed}]]
    }
  }
}

# Nothing named as a spare outside the plan
set expected_count [expr {[tcl::mathop::+ {*}[dict values $spare_groups]] * [dict size $planned]}]
set named 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr named
  }
}
if {$named != $found} {
  fail "$named cells are named spare_*, $found of them planned"
}

# Distance from every register to the nearest group
set farthest 0.0
set farthest_name ""
set registers 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $centres {
    lassign $centre prefix cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy) / $dbu)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
if {$registers == 0} {
  fail "no registers in $database"
}
if {$farthest > $spare_distance_bound} {
  fail [format "register %s is %.1f um from the nearest spare group, bound %.1f um" \
    $farthest_name $farthest $spare_distance_bound]
}

puts "spare cells by master:"
dict for {master count} $by_master {
  puts [format "  %-22s %5d" $master $count]
}
puts "spare cells by unit:"
dict for {unit count} $by_unit {
  puts [format "  %-22s %5d" $unit $count]
}
puts [format "spares: %d of %d planned cells in %d groups, %d registers, farthest %.1f um from a group (%s)" \
  $found $expected_count [llength $centres] $registers $farthest $farthest_name]
if {$failures} {
  error "$failures spare checks failed"
}
puts "PASS spares"
