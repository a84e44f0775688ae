# Power grid: M1 and M2 rails, M5, M6 and M7 straps, an M8 and M9 mesh with the
# supply pins on M9, and the SRAMs' M4 pins joined from M5
source [file join [file dirname [info script]] .. settings.tcl]

read_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock vias between M6 and M7 stand 34 nm apart, and those between M8 and M9
# break the GDS wire rules. Both pitches are opened up.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
define_pdn_grid -name sram -macro -cells $macro_masters -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin on its net, and each net in one piece from the M9 pins
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins on no net, first [lrange $loose 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
