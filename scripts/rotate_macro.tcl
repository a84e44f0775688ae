# Bad input for check_floorplan: the placed database with one macro turned R90
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "turned [$inst getName] to R90"
    break
  }
}
write_db [file join [file dirname $::env(CHECK_DB)] rotated.odb]
