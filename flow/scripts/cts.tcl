# Clock tree on the stitched design
source [file join [file dirname [info script]] .. settings.tcl]

read_corner_libraries [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
read_stage spares
set_parasitics
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M7, whose mid layer M5 has 19
set_wire_rc -clock -layer $clock_wire_layer

# A buffer at the clock pin. The input's driving cell would otherwise drive the
# wire to the tree's root in the middle of the core, which costs about 100 ps
# of insertion delay at the slow corner.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $root_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clk_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set port_box [$clock_port getBBox]
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + round($macro_halo * [$block getDefUnits])}]
$port_buffer setPlacementStatus PLACED

# Large clock-gate groups are cut into local groups, each with its own gate
source [file join [file dirname [info script]] clock_gate_split.tcl]
clone_clock_gates $max_gate_sinks $clock_gate_master

# The tree is built on the root net alone, so each gate copy drives its
# registers directly. In release 1.0 the builder gave every gated net a root
# and two branch buffers of the root's size (2,964 BUFx16f), which drew about
# half of the clock power at the workload.
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets clk_root \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -macro_clustering_size $gate_cluster_size \
  -macro_clustering_max_diameter $gate_cluster_diameter \
  -apply_ndr none
repair_clock_nets

# The builder moves the root net's driver to the tree's root. The port buffer
# goes back beside the clock pin, where it drives the wire to the root.
$port_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + round($macro_halo * [$block getDefUnits])}]
$port_buffer setPlacementStatus PLACED

# Each SRAM clock pin hangs alone on its wrapper's clock gate, where the tree
# adds no buffer; clone_clock_gates has made that gate clock_gate_master
check_sram_clock_gates $clock_gate_master

# Ungated registers are balanced with the gated ones by a chain of buffers
# ahead of their own tree, since the builder sees no gate's delay once the
# gated nets have no tree. Buffers are added while the median arrival at SS
# of the ungated registers lies more than half a stage before the gated ones'.
proc median_arrivals {} {
  report_worst_slack -max -digits 1
  set times [dict create gated {} free {}]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    set kind free
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set kind gated
      }
    }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow } [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
        set latest [$path arrival]
      }
    }
    $paths finish
    if {$latest eq ""} {
      error "no clock arrival at SS at [get_full_name $pin]"
    }
    dict lappend times $kind [expr {$latest * 1e12}]
  }
  set medians {}
  foreach kind {gated free} {
    set sorted [lsort -real [dict get $times $kind]]
    lappend medians [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  return $medians
}

set regs_net [$block findNet clk_root_regs]
set regs_root ""
foreach iterm [$regs_net getITerms] {
  if {[$iterm isInputSignal]} {
    set regs_root $iterm
  }
}
if {$regs_root eq "" || [llength [$regs_net getITerms]] != 2} {
  error "clk_root_regs does not drive one tree root"
}
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# Each gate copy drives up to 16 registers without a buffer, and sign-off
# allows 60 ps of clock slew at TT. Run R13's ICGx3 copies reached 89.5 ps
# there on 531 register pins. The copies are ICGx5, whose clock pin loads the
# tree no more than ICGx3's, and a copy whose registers still see more than
# 65 ps at SS becomes ICGx8DC. Slews at SS run about 1.34 times those at TT
# on these nets (116.1 and 86.9 ps at the worst pin of R13's tree).
proc gate_slews {} {
  report_worst_slack -max -digits 1
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
        set slew [expr {[[lindex [$pin vertices] 0] slew rise max] * 1e12}]
        if {![dict exists $worst $gate] || $slew > [dict get $worst $gate]} {
          dict set worst $gate $slew
        }
      }
    }
  }
  return $worst
}

set strong_master [[ord::get_db] findMaster $strong_gate_master]
set strengthened 0
dict for {gate slew} [gate_slews] {
  if {$slew > $gate_slew_limit_ps} {
    if {![[$block findInst $gate] swapMaster $strong_master]} {
      error "cannot swap $gate to $strong_gate_master"
    }
    incr strengthened
  }
}
estimate_parasitics -placement

# Cloning cuts a gate's registers into groups by count, so a group can hold a
# few registers far from the rest. A strong copy whose registers still see a
# slow edge is cut again at the widest gap along the longer side of its
# registers' box, and the far part gets a copy of its own.
set split 0
dict for {gate slew} [gate_slews] {
  if {$slew <= $gate_slew_limit_ps} {
    continue
  }
  set inst [$block findInst $gate]
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set near [lrange $sorted 0 [expr {$cut - 1}]]
  set far [lrange $sorted $cut end]
  if {[llength $far] > [llength $near]} {
    lassign [list $far $near] near far
  }

  set copy [odb::dbInst_create $block [$inst getMaster] "${gate}_split"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$output getName]_split"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach group [list $near $far] gate_inst [list $inst $copy] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
      if {$gate_inst eq $copy} {
        set iterm [lindex $sink 0]
        set pin [[$iterm getMTerm] getName]
        set register [$iterm getInst]
        $iterm disconnect
        [$register findITerm $pin] connect $net
      }
    }
    $gate_inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $gate_inst setPlacementStatus PLACED
  }
  puts [format "clock gate %s: %d registers kept, %d moved to a copy, %.1f um apart" \
    $gate [llength $near] [llength $far] [expr {$widest / double([$block getDefUnits])}]]
  incr split
}
estimate_parasitics -placement
set worst_ps 0.0
dict for {gate slew} [gate_slews] {
  set worst_ps [expr {max($worst_ps, $slew)}]
}
puts [format "clock gates: %d copies swapped to %s, %d cut in two, worst register clock slew at SS %.1f ps" \
  $strengthened $strong_gate_master $split $worst_ps]

set stages 0
set stage_ps $clock_delay_stage_ps
lassign [median_arrivals] gated_ps free_ps
while 1 {
  puts [format "clock balance: %d buffers, median arrival at SS %.1f ps gated, %.1f ps ungated" $stages $gated_ps $free_ps]
  if {$gated_ps - $free_ps < $stage_ps / 2.0} {
    break
  }
  if {$stages == $max_delay_stages} {
    error "ungated registers still $gated_ps - $free_ps ps early after $stages buffers"
  }
  incr stages
  set input_net [$regs_root getNet]
  set buffer [odb::dbInst_create $block $delay_master clk_regs_delay_$stages]
  set output_net [odb::dbNet_create $block clk_regs_delayed_$stages]
  $output_net setSigType CLOCK
  $regs_root disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $regs_root connect $output_net
  lassign [[$regs_root getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set previous_ps $free_ps
  lassign [median_arrivals] gated_ps free_ps
  set stage_ps [expr {$free_ps - $previous_ps}]
  if {$stage_ps <= 0} {
    error "a delay buffer made the ungated registers no later"
  }
}

# Registers on one clock leaf follow each other in their scan chain
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan_chains [file join $build_dir scan_chains.txt] [file join $build_dir scan_order.txt]

# Port budgets move to the mean clock arrival now that the tree stands
read_constraints

estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts

# Insertion delay and skew at every corner
set report [open [file join $build_dir cts_clock.rpt] w]
close $report
set report_file [file join $build_dir cts_clock.rpt]
foreach corner {slow fast typical} {
  report_clock_latency -scenes $corner -include_internal_latency >> $report_file
  report_clock_skew -setup -scenes $corner >> $report_file
  report_clock_skew -hold -scenes $corner >> $report_file
}
