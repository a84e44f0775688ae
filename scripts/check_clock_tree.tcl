# Clock tree insertion delay and skew of a HORNERO-RANS database ($CLOCK_DB) at SS and FF

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CLOCK_DB)
set max_insertion_ps [expr {[info exists ::env(MAX_INSERTION_PS)] ? double($::env(MAX_INSERTION_PS)) : 350.0}]
set max_skew_ps [expr {[info exists ::env(MAX_SKEW_PS)] ? double($::env(MAX_SKEW_PS)) : 80.0}]
set failures 0

proc report {target passed detail} {
  if {$passed} {
    puts "PASS $target: $detail"
  } else {
    puts "FAIL $target: $detail"
    incr ::failures
  }
}

read_corner_libraries [dict create ss $slow_libs ff $fast_libs]
read_db $database
set_parasitics
set ::clock_tree_built 1
read_constraints
# A routed database is timed with its extracted parasitics ($CLOCK_SPEF), a
# placed one with placement estimates
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_SPEF)]} {
    error "missing parasitics $::env(CLOCK_SPEF)"
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  puts "parasitics: $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}
set_propagated_clock [all_clocks]

# A database before the tree has the clock port on the sinks themselves
set block [ord::get_db_block]
set root_loads {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
    lappend root_loads [$iterm getName]
  }
}
if {[llength $root_loads]} {
  error "no clock tree in $database: clk drives [llength $root_loads] pins other than buffers and inverters, [lindex $root_loads 0] among them"
}

# Sinks: register clock pins, and the SRAM clock pins behind the wrappers' gates.
# Spare flops have their clock tied low until a change in metal uses them.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters && ![string match spare_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach name {clk rclk wclk} {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend macro_pins [get_pins "[$inst getName]/$name"]
      incr found
    }
  }
  if {!$found} {
    error "[$inst getName] has no clk, rclk or wclk pin"
  }
}
if {![llength $register_pins] || ![llength $macro_pins]} {
  error "found [llength $register_pins] register and [llength $macro_pins] SRAM clock pins"
}
puts "database $database, [llength $register_pins] register and [llength $macro_pins] SRAM clock pins"

# Late arrival of the rising clock edge at a pin, in ps, for each corner. The SDC's
# derates stay on, so the figures lean to the pessimistic side.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  foreach corner {ss ff} {
    if {![dict exists $found $corner]} {
      error "no propagated rising clk arrival at [get_full_name $pin] at $corner"
    }
  }
  return $found
}

proc spread {pins corner} {
  set low {}
  set high {}
  foreach pin $pins {
    set time [dict get $::arrival($pin) $corner]
    if {$low eq "" || $time < [lindex $low 0]} {
      set low [list $time [get_full_name $pin]]
    }
    if {$high eq "" || $time > [lindex $high 0]} {
      set high [list $time [get_full_name $pin]]
    }
  }
  return [list {*}$low {*}$high]
}

# Any timing report runs the full arrival search that the path iterators read
report_worst_slack -max -digits 1
foreach pin [concat $register_pins $macro_pins] {
  set arrival($pin) [arrivals $pin]
}

foreach corner {ss ff} {
  lassign [spread $register_pins $corner] register_low register_low_pin register_high register_high_pin
  lassign [spread $macro_pins $corner] macro_low macro_low_pin macro_high macro_high_pin
  puts [format "%s registers: %.1f to %.1f ps (earliest %s, latest %s)" \
    $corner $register_low $register_high $register_low_pin $register_high_pin]
  puts [format "%s SRAM clock pins: %.1f to %.1f ps, spread %.1f ps (earliest %s, latest %s)" \
    $corner $macro_low $macro_high [expr {$macro_high - $macro_low}] $macro_low_pin $macro_high_pin]

  set insertion [expr {max($register_high, $macro_high)}]
  set latest [expr {$register_high >= $macro_high ? $register_high_pin : $macro_high_pin}]
  report "$corner insertion_delay" [expr {$insertion <= $max_insertion_ps}] \
    [format "%.1f ps at %s, at most %.0f" $insertion $latest $max_insertion_ps]
  set skew [expr {$register_high - $register_low}]
  report "$corner skew" [expr {$skew <= $max_skew_ps}] \
    [format "%.1f ps over the registers, at most %.0f" $skew $max_skew_ps]
}

if {$failures} {
  puts "CLOCK-CHECK FAIL: $failures of 4 targets missed"
  exit 1
}
puts "CLOCK-CHECK PASS"
