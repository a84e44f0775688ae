# Clock gate cloning by location, sourced by cts.tcl ahead of the tree.
#
# Synthesis gives one clock gate to each enable, however many registers it
# has. The largest groups (the builder's buffer, each lane's state ring, the
# reciprocal and frequency dividers) hold 460 to 1,160 registers spread over
# their whole unit, and the tree under each such gate was five buffers deep in
# run R1. Every other branch was then padded to that depth, which set the
# insertion delay. Here each gate with more than max_gate_sinks registers is
# cloned, its registers are cut into groups by recursive bisection of their
# places, and each group gets its own copy of the gate at the group's centre.
# The copies share the gate's clock, enable and test-enable nets, so each
# register sees the same enable as before.

proc split_sinks {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {([llength $sorted] * $first_parts) / $parts}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc clone_clock_gates {max_gate_sinks gate_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend gates $inst
    }
  }
  # The RTL's gates are ICGx1 in RVT. A gate drives the root of its own
  # subtree, and in run R1 an ICGx1 took up to 104 ps at SS to do so; the
  # stronger low-threshold gate takes the same place.
  set master [$db findMaster $gate_master]
  if {$master eq "NULL"} {
    error "no master $gate_master"
  }
  foreach gate $gates {
    if {![$gate swapMaster $master]} {
      error "cannot swap [$gate getName] to $gate_master"
    }
  }
  set cloned 0
  set added 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      error "clock gate [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $max_gate_sinks} {
      continue
    }
    set parts [expr {($count + $max_gate_sinks - 1) / $max_gate_sinks}]
    set groups [split_sinks $sinks $parts]
    set inputs {}
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "clock gate [$gate getName] has no net on $pin"
      }
      dict set inputs $pin $net
    }
    set group_index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {$group_index == 0} {
        $gate setLocation $centre_x $centre_y
        $gate setPlacementStatus PLACED
      } else {
        set name "[$gate getName]_clone$group_index"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        if {$clone eq "NULL"} {
          error "cannot create $name"
        }
        dict for {pin net} $inputs {
          [$clone findITerm $pin] connect $net
        }
        set net_name "[$output getName]_clone$group_index"
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
          error "cannot create net $net_name"
        }
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          $iterm disconnect
          [$inst findITerm $pin] connect $net
        }
        $clone setLocation $centre_x $centre_y
        $clone setPlacementStatus PLACED
        incr added
      }
      incr group_index
    }
    puts [format "clock gate %s: %d registers in %d groups" [$gate getName] $count $parts]
    incr cloned
  }
  puts "clock gates cloned: $cloned, copies added: $added"
}

# Each SRAM clock pin hangs alone on its wrapper's clock gate, where the tree
# adds no buffer. The 25 fF of an SRAM clock pin gave a 190 ps edge at the
# typical corner behind the RTL's ICGx1, and clone_clock_gates makes that
# gate gate_master (ICGx5) with every other gate. This check changes nothing:
# it stops the stage if any SRAM clock pin has another master.
proc check_sram_clock_gates {gate_master} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        set name [[$gate getMaster] getName]
        if {[$driver isOutputSignal] && [string match ICGx* $name]} {
          if {$name ne $gate_master} {
            error "SRAM clock gate [$gate getName] is $name, not $gate_master"
          }
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no clock gate drives an SRAM"
  }
  puts "SRAM clock gates: $count, each $gate_master"
}
