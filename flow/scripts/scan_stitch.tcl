# Scan stitching: the registers are cut into equal bands by height, one band a
# chain, and each band is walked in columns from west to east, down one column
# and up the next. Every register is clocked on the rising edge, so a chain
# may cross clock gates without a lockup latch. SDFH has only QN, so each
# link inverts the shifted data.
source [file join [file dirname [info script]] .. settings.tcl]

read_libraries
read_stage place
set_parasitics
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "no scan registers in the placed design"
}

# Scan inputs by height, north first, so the northern band takes the
# northernmost input
proc ports_by_height {pattern} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend ports [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
    }
  }
  return [lsort -integer -decreasing -index 1 $ports]
}
set scan_inputs [ports_by_height {scan_in\[*\]}]
set scan_outputs [ports_by_height {scan_out\[*\]}]
set chain_count [llength $scan_inputs]
if {$chain_count != [llength $scan_outputs] || $chain_count == 0} {
  error "$chain_count scan inputs for [llength $scan_outputs] scan outputs"
}

# Bands of equal register count, north to south
set flops [lsort -integer -decreasing -index 2 $flops]
set column_width [expr {round($scan_column_width * $dbu)}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {(($chain + 1) * $flop_count) / $chain_count}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set columns [dict create]
  foreach entry $band {
    dict lappend columns [expr {[lindex $entry 1] / $column_width}] $entry
  }
  set order {}
  set downward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [dict get $columns $column]
    if {$downward} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
    set downward [expr {!$downward}]
  }

  # A chain must not end on the first stage of the reset synchronizer
  set last [lindex $order end]
  if {[string match u_reset/* [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend chains $order
}

proc scan_port_driver {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan port [$bterm getName] has no driver"
}

# Old shift inputs and scan output ties
set old_ties {}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    lappend old_ties $inst
  }
}
set output_tie_nets {}
foreach entry $scan_outputs {
  set driver [scan_port_driver [lindex $entry 2]]
  set net [[$driver findITerm A] getNet]
  if {$net ne "NULL" && [lsearch -exact $output_tie_nets $net] < 0} {
    lappend output_tie_nets $net
  }
}
foreach net $output_tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match TIELO* [[$inst getMaster] getName]]} {
        error "scan output net [$net getName] is driven by [$inst getName], not a tie cell"
      }
      lappend old_ties $inst
    }
  }
}

# Chain links: the input port through a buffer, QN of each register into SI
# of the next, and the last QN into the buffer that drives the output port
set buffer_master [$db findMaster $scan_buffer_master]
set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file "chain order instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  lassign [lindex $scan_inputs $chain] input_name - input_bterm
  regexp {\[([0-9]+)\]} $input_name -> input_index
  set output_bterm [$block findBTerm "scan_out\[$input_index\]"]
  if {$output_bterm eq "NULL"} {
    error "no scan_out\[$input_index\] for $input_name"
  }

  set input_net [$input_bterm getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $input_name]
    $input_bterm connect $input_net
  }
  set head [odb::dbNet_create $block scan_chain_${input_index}_head]
  set buffer [odb::dbInst_create $block $buffer_master scan_chain_${input_index}_input]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $head
  set port_box [$input_bterm getBBox]
  $buffer setLocation [$port_box xMax] [$port_box yMin]
  $buffer setPlacementStatus PLACED

  set previous $head
  set position 0
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${input_index}_link_$position]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$input_index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set driver [scan_port_driver $output_bterm]
  set driver_input [$driver findITerm A]
  $driver_input disconnect
  $driver_input connect $previous
}
close $chain_file

foreach inst $old_ties {
  set net [[$inst findITerm L] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "register [$inst getName] has no shift input"
  }
}

set lengths [lmap order $chains {llength $order}]
puts "scan chains: $chain_count, [tcl::mathop::+ {*}$lengths] registers, longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths], [llength $old_ties] tie cells removed"

# Long links to the ports get buffers, then every cell is legalized. The
# half-density blockages over the macro channels have served global placement,
# and check_placement counts the channels' end caps as outside the rows while
# they stand, so they are removed here and the channels' spare room goes to
# the hold buffers.
# Every port, the clock's aside, meets a buffer of its own before any logic.
# Run R1 left five ports (the stream handshakes) driving or driven by logic
# directly, which sign-off's electrical check fails.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement -verbose
optimize_mirroring

write_stage scan_stitch
