# Scan swap: every DFFHQNx<n> becomes an SDFHx<n> with the same name and nets.
# The platform's scan_replace fails on ASAP7, so the swap is done in the database.
# SDFH has only QN, like DFFHQN, so the function is kept and the chains invert.
source [file join [file dirname [info script]] .. settings.tcl]

read_stage pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} $master]} {
    lappend flops [list [$inst getName] $inst]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    error "register [$inst getName] is a $master, which has no scan swap"
  }
}
set flops [lsort -index 0 $flops]

# Shift inputs are tied low until the chains are stitched, one tie cell to 32
# neighbouring registers so no tie net spans the block
set tie_master [$db findMaster $tie_low_master]
set group_size 32
set tie_net NULL
set count 0
foreach entry $flops {
  lassign $entry name inst
  if {$count % $group_size == 0} {
    set tie_name scan_tie_[expr {$count / $group_size}]
    set tie_net [odb::dbNet_create $block $tie_name]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    [$tie findITerm L] connect $tie_net
  }

  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr count
}
puts "scan swap: $count registers, [expr {($count + $group_size - 1) / $group_size}] tie cells"

write_stage scan
