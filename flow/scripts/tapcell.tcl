# Taps and end caps
source [file join [file dirname [info script]] .. settings.tcl]

read_stage scan

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage tapcell
