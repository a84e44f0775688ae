# Scan reordering by clock leaf, sourced by cts.tcl once the tree is built.
#
# The stitch walks each band of registers in narrow columns, so neighbouring
# links mostly join registers on different clock leaves, often under different
# clock gates. In run R1 those links were most of the 11,100 hold buffers and
# all of sign-off's scan hold misses. Here each chain keeps its registers, its
# first and its last, and the others are regrouped so that registers on one
# leaf net follow each other: the groups are taken in the order in which the
# stitch first reaches them, and each group's registers in the stitch's order.
# The new order is written to scan_order.txt, in the stitch's format.
#
# Each chain also ends on a register that reset loads with a constant, where
# it has one, so that scan_out is known once reset has been applied. In run R3
# every chain ended on a data register without reset, and the four-state reset
# run of the final netlist read all 16 scan_out bits unknown for 100 cycles.
# Of the chain's such registers, the one nearest the output port's buffer
# takes the tail, and the old tail joins its leaf's group.
#
# A register that synthesis names as one with a synchronous reset ($_SDFF*)
# need not be one of them, since its reset can be any condition: in run R6
# chains 0 and 10 ended on remainder registers of the reciprocal divider,
# which its own step logic clears, and their scan_out bits stayed unknown for
# all 100 cycles after reset. The registers are found by the timer's logic
# simulation instead: with rst_n at 0 and the reset register's output at its
# asserted value by case analysis, a register whose D pin is then constant is
# loaded with that constant while reset is asserted (the clock gates open
# during reset). The reset register itself, the first stage behind rst_n,
# ends no chain.

# The input pin, on the tail register's output net, of the buffers that lead
# to scan_out[chain]
proc scan_out_tap {block chain tail} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$bterm getNet]
  set tap NULL
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\]: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $tail} {
      if {$tap eq "NULL"} {
        error "scan_out\[$chain\] is driven by its tail register without a buffer"
      }
      return $tap
    }
    set tap [$inst findITerm A]
    if {$tap eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\]: [$inst getName] is neither a buffer nor the tail register"
    }
    set net [$tap getNet]
  }
  error "scan_out\[$chain\]: no tail register within 8 buffers"
}

proc find_reset_registers {} {
  set reset_cells {}
  foreach cell [all_registers -cells] {
    if {[string match u_reset/* [get_full_name $cell]]} {
      lappend reset_cells $cell
    }
  }
  if {[llength $reset_cells] != 1} {
    error "[llength $reset_cells] registers in u_reset, 1 expected"
  }
  set reset_cell [lindex $reset_cells 0]
  set_case_analysis 0 [get_ports rst_n]
  set stored [sta::pin_sim_logic_value [get_pins -of_objects $reset_cell -filter "name == D"]]
  if {$stored ni {0 1}} {
    error "the reset register's D pin is '$stored' with rst_n at 0, not a constant"
  }
  set reset_output [get_pins -of_objects $reset_cell -filter "name == QN"]
  set_case_analysis [expr {1 - $stored}] $reset_output
  set found [dict create]
  foreach pin [all_registers -data_pins] {
    if {[get_name $pin] ne "D" || [sta::pin_sim_logic_value $pin] ni {0 1}} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match u_reset/* [$inst getName]]} {
      dict set found $inst 1
    }
  }
  unset_case_analysis $reset_output
  unset_case_analysis [get_ports rst_n]
  if {[dict size $found] == 0} {
    error "no register is loaded with a constant during reset"
  }
  puts "scan reorder: [dict size $found] registers are loaded with a constant during reset"
  return $found
}

proc has_reset {inst} {
  return [dict exists $::reset_registers $inst]
}

# Of the registers given, the one nearest the buffer of the tap that reset
# loads, or an empty string
proc nearest_reset_register {insts tap} {
  lassign [[$tap getInst] getLocation] tap_x tap_y
  set best ""
  set best_distance -1
  foreach inst $insts {
    if {![has_reset $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

proc reorder_scan_chains {stitch_file order_file} {
  set block [ord::get_db_block]
  set ::reset_registers [find_reset_registers]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set chains [dict create]
  set input [open $stitch_file r]
  gets $input header
  if {$header ne "chain order instance"} {
    error "$stitch_file: unexpected header '$header'"
  }
  while {[gets $input line] >= 0} {
    if {[llength $line] != 3} {
      error "$stitch_file: unparsed line '$line'"
    }
    lassign $line chain position name
    if {![dict exists $by_name $name]} {
      error "$stitch_file: no register $name"
    }
    set inst [dict get $by_name $name]
    dict lappend chains $chain $inst
  }
  close $input

  # First pass: each chain as stitched, its links between clock leaves, and
  # its tail: the old tail if reset loads it, or else the register nearest
  # the port's buffer that reset loads
  set links_before 0
  set links_after 0
  set total 0
  set reset_tails 0
  set exchanges 0
  set plans [dict create]
  foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    # The stitched netlist must be the chain that the file gives
    for {set index 1} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      set previous [lindex $order [expr {$index - 1}]]
      if {[[$inst findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
        error "chain $chain: [$inst getName] does not follow [$previous getName] in the netlist"
      }
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr links_before
      }
    }
    set old_last [lindex $order end]
    set tap [scan_out_tap $block $chain $old_last]
    set last $old_last
    if {![has_reset $old_last]} {
      set last [nearest_reset_register [lrange $order 1 end-1] $tap]
    }
    dict set plans $chain [dict create order $order tap $tap old_last $old_last last $last]
  }

  # Second pass: a chain with no register that reset loads takes the one
  # nearest its port's buffer from another chain, in exchange for its old
  # tail, which takes the register's place there. A chain's own tail is
  # never given away.
  foreach chain [lsort -integer [dict keys $plans]] {
    if {[dict get $plans $chain last] ne ""} {
      continue
    }
    set tap [dict get $plans $chain tap]
    set offers {}
    dict for {other plan} $plans {
      if {$other == $chain} {
        continue
      }
      foreach inst [lrange [dict get $plan order] 1 end] {
        if {$inst ne [dict get $plan last] && [has_reset $inst]} {
          lappend offers $inst
        }
      }
    }
    set borrowed [nearest_reset_register $offers $tap]
    if {$borrowed eq ""} {
      error "chain $chain: no register that reset loads in any chain to exchange"
    }
    set old_last [dict get $plans $chain old_last]
    dict for {other plan} $plans {
      set order [dict get $plan order]
      set index [lsearch -exact $order $borrowed]
      if {$index >= 0} {
        dict set plans $other order [lreplace $order $index $index $old_last]
        break
      }
    }
    set order [dict get $plans $chain order]
    dict set plans $chain order [lreplace $order end end $borrowed]
    dict set plans $chain last $borrowed
    incr exchanges
    puts "scan reorder: chain $chain has no register that reset loads; [$borrowed getName] of chain $other takes its tail, [$old_last getName] goes to chain $other"
  }

  # Third pass: each chain regrouped by clock leaf and rewired
  set output [open $order_file w]
  puts $output "chain order instance"
  foreach chain [lsort -integer [dict keys $plans]] {
    set order [dict get $plans $chain order]
    set tap [dict get $plans $chain tap]
    set last [dict get $plans $chain last]
    set first [lindex $order 0]
    set head_net [[$first findITerm SI] getNet]
    incr reset_tails [has_reset $last]

    set groups [dict create]
    foreach inst [lrange $order 1 end] {
      if {$inst eq $last} {
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      dict lappend groups [$leaf getName] $inst
    }
    set new_order [list $first]
    dict for {leaf members} $groups {
      lappend new_order {*}$members
    }
    lappend new_order $last

    # Links that join two leaves, after
    for {set index 1} {$index < [llength $new_order]} {incr index} {
      set a [[[lindex $new_order $index] findITerm CLK] getNet]
      set b [[[lindex $new_order [expr {$index - 1}]] findITerm CLK] getNet]
      if {$a ne $b} {
        incr links_after
      }
    }

    # Rewire: the head stays on the first register, the port's buffer moves
    # to the new tail
    for {set index 1} {$index < [llength $new_order]} {incr index} {
      set shift_in [[lindex $new_order $index] findITerm SI]
      $shift_in disconnect
    }
    $tap disconnect
    for {set index 1} {$index < [llength $new_order]} {incr index} {
      set previous_output [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
      [[lindex $new_order $index] findITerm SI] connect $previous_output
    }
    $tap connect [[$last findITerm QN] getNet]
    if {[scan_out_tap $block $chain $last] ne $tap} {
      error "chain $chain: scan_out\[$chain\] does not follow [$last getName]"
    }
    if {[[$first findITerm SI] getNet] ne $head_net} {
      error "chain $chain lost its head"
    }
    set position 0
    foreach inst $new_order {
      puts $output "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
    incr total [llength $new_order]
  }
  close $output
  puts "scan reorder: $total registers in [dict size $chains] chains, links between clock leaves $links_before before, $links_after after, $reset_tails of [dict size $chains] chains end on a register that reset loads, $exchanges by exchange"
}
