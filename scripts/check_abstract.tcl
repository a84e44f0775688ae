# LEF abstract of HORNERO-RANS ($ABSTRACT_LEF) against the database it was written from ($ABSTRACT_DB)

source [file join [file dirname [info script]] .. flow settings.tcl]

set database [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : [file join $build_dir 6_final.odb]}]
set lef [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : [file join $build_dir views $design.lef]}]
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
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

foreach file [list $database $lef] {
  if {![file isfile $file]} {
    error "missing $file"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_lef -library $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef has no macro $design"
}
puts "database $database, abstract $lef"

# Outline
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
report outline [expr {$width == [$die dx] && $height == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
  "SIZE [microns $width] by [microns $height] um, die [microns [$die xMin]] [microns [$die yMin]] to [microns [$die xMax]] [microns [$die yMax]] um"

# Pins by name
set terms [dict create]
foreach term [$block getBTerms] {
  dict set terms [$term getName] $term
}
set pins [dict create]
foreach pin [$master getMTerms] {
  dict set pins [$pin getName] $pin
}
set missing {}
set extra {}
foreach name [dict keys $terms] {
  if {![dict exists $pins $name]} {
    lappend missing $name
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $terms $name]} {
    lappend extra $name
  }
}
set detail "[dict size $pins] pins in the abstract, [dict size $terms] block terms"
if {[llength $missing]} {
  append detail ", not in the abstract: [join [lrange $missing 0 4] {, }]"
}
if {[llength $extra]} {
  append detail ", not in the database: [join [lrange $extra 0 4] {, }]"
}
report pin_count [expr {![llength $missing] && ![llength $extra]}] $detail

# Each pin's direction, use and shapes as in the database
set differing {}
set pin_shapes [dict create]
foreach name [dict keys $pins] {
  set pin [dict get $pins $name]
  set boxes {}
  foreach mpin [$pin getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set pin_shapes $name [shapes $boxes]
  if {![dict exists $terms $name]} {
    continue
  }
  set term [dict get $terms $name]
  set term_boxes {}
  foreach bpin [$term getBPins] {
    lappend term_boxes {*}[$bpin getBoxes]
  }
  if {[$pin getIoType] ne [$term getIoType] || [$pin getSigType] ne [$term getSigType] ||
      [shapes $boxes] ne [shapes $term_boxes]} {
    lappend differing $name
  }
}
report pin_shapes [expr {![llength $differing]}] \
  [string trimright "[llength $differing] pins differ from their block terms in direction, use or shapes: [join [lrange $differing 0 4] {, }]" ": "]

# Sides and layers of the signal pins
set sides [dict create]
set inside {}
foreach name [lsort -dictionary [dict keys $pin_shapes]] {
  if {[[dict get $pins $name] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 == 0} {
      set side south
    } elseif {$y1 == $height} {
      set side north
    } elseif {$x0 == 0} {
      set side west
    } elseif {$x1 == $width} {
      set side east
    } else {
      lappend inside $name
      continue
    }
    dict lappend sides "$side $layer" $name
  }
}
foreach key [lsort [dict keys $sides]] {
  set names [dict get $sides $key]
  puts "side $key: [llength $names] pins, [lindex $names 0] to [lindex $names end]"
}
report pins_on_boundary [expr {![llength $inside]}] \
  [string trimright "[llength $inside] signal pin shapes off the outline: [join [lrange $inside 0 4] {, }]" ": "]

# Supply pins: the grid's top straps
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    report supply_$name 0 "no $name pin in the abstract"
    continue
  }
  set layers {}
  foreach shape [dict get $pin_shapes $name] {
    lappend layers [lindex $shape 0]
  }
  set straps 0
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer} {
          incr straps
        }
      }
    }
  }
  set pin [dict get $pins $name]
  report supply_$name [expr {[$pin getSigType] eq $use && [lsort -unique $layers] eq $supply_pin_layer && [llength $layers] == $straps}] \
    "[$pin getSigType], [llength $layers] shapes on [lsort -unique $layers], $straps $supply_pin_layer straps of net $name in the database"
}

# Obstructions
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts "obstructions on [join [lsort -unique $blocked] {, }]"

puts "CHECK-ABSTRACT [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
