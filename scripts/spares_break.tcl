# A copy of a database with one spare group removed and one spare input untied
read_db $::env(SPARES_DB)
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[string match spare_packer_04_* [$net getName]] || [$net getName] eq "spare_lane0_00_tie_a_net"} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_packer_04_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_packer_04_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
set untied [$block findInst spare_lane0_00_nand2_a]
$untied setDoNotTouch 0
[$untied findITerm A] disconnect

write_db $::env(BROKEN_DB)
