# Paths and settings common to the place and route stages

set design hornero_rans
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir [file join $project_dir build flow]
}
if {![info exists ::env(FLOW_THREADS)]} {
  error "FLOW_THREADS is not set: run the stages from the Makefile"
}
set threads $::env(FLOW_THREADS)
set_thread_count $threads

# Kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set site asap7sc7p5t
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $platform_dir lef $master.lef]
  lappend macro_libs [file join $lib_dir $master.lib]
}

# Slow corner, 0.63 V and 100 C
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz] \
    [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz] \
    [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] \
    [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
lappend slow_libs {*}$macro_libs

# Fast and typical corners. The SRAM views are typical only and stand in at
# every corner.
proc kit_libraries {process} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list \
      AO_${vt}_${process}_nldm_211120.lib.gz \
      INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz \
      SEQ_${vt}_${process}_nldm_220123.lib \
      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      lappend libs [file join $::lib_dir asap7sc7p5t_$name]
    }
  }
  return [concat $libs $::macro_libs]
}
set fast_libs [kit_libraries FF]
set typical_libs [kit_libraries TT]

# Cells
set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set dont_use $::env(PLACE_DONT_USE)

# Routing: signals on M2 to M7 (M1 holds cell pins), supply mesh on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9

# Floorplan. The core margin of eight rows is also a multiple of the M4 pitch,
# which puts a south macro's pins on track.
set target_utilization 0.54
set aspect_ratio 1.3
set core_margin 2.16
set pair_channel 12.0
set histogram_pair_x 0.12
set table_pair_x 0.50
set macro_halo 2.0
set channel_density 0.5

# Placement
set place_density 0.62

# Scan stitching
set scan_column_width 2.16
set scan_buffer_master BUFx2_ASAP7_75t_L

# Clock tree (flow/scripts/cts.tcl), timed on M5 wires. Its buffers, root
# buffer, port buffer and clock gates are SLVT, and count toward the SLVT
# share. Run R3's tree, in LVT, had 347.7 to 418.1 ps of insertion at SS on
# its extracted parasitics; the same routed tree with its 2,556 buffers and
# gates swapped to SLVT read 297.0 to 360.7 ps (skew 70.4 to 63.7 ps).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5

# Every clock gate, the SRAMs' gates included, becomes an SLVT ICGx5 before
# the tree, and each gate with more registers than max_gate_sinks is cloned
# by location (flow/scripts/clock_gate_split.tcl), so that each copy can
# drive its registers without a buffer. With a buffered subtree under each
# gate, the estimated insertion at SS on one placed database was 353.5 ps
# with 64 registers a gate (122 copies), 343.3 ps with 32 (376) and 335.4 ps
# with 16 (810), and the skew 91.4, 86.3 and 81.1 ps.
set clock_gate_master ICGx5_ASAP7_75t_SL
set max_gate_sinks 16

# Gate copies are clustered eight to a leaf buffer of the tree. On the same
# placed database, eight within 50 um gave 126 leaf buffers and an estimated
# 6.1 mW of clock power at the workload, against 250 and 6.9 mW with the
# builder's four within 92 um. The ungated registers get up to eight delay
# buffers to meet the gated ones.
set gate_cluster_size 8
set gate_cluster_diameter 50
set strong_gate_master ICGx8DC_ASAP7_75t_SL
set gate_slew_limit_ps 65
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_stage_ps 20
set max_delay_stages 8

# Timing repair after the tree. Run R1 repaired hold with 8 ps of margin
# and sign-off, with extracted parasitics, then read -10.8 ps at SS and
# -12.6 ps at FF on 64 endpoints; the margin is 15 ps now that the tree has
# less skew to cover.
set setup_margin 0
set hold_margin 15

# ECO on the routed block, timed with extracted parasitics. Its extraction
# read within 3 ps of sign-off's setup and hold in runs R6 to R10; a
# block's hold reads a few ps worse in a top's flat timing, so the ECO aims
# at 12 ps of hold, and at 8 ps of setup, since R10's routing left +0.01 ps
# at SS on the crossbar (u_crossbar/lane_step[258]), which the ECO, aiming
# at 0 ps, left alone.
set eco_setup_margin 8
set eco_hold_margin 12

# Routing. Detailed routing starts only if global routing has no overflow and
# the slow corner's setup slack is above the floor.
set route_adjustment 0.25
set route_setup_floor -30
set fill_masters {}
foreach tag $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

set sdc_file [file join $project_dir constraints flow.sdc]

proc read_libraries {} {
  global slow_libs
  source [file join $::platform_dir liberty_suppressions.tcl]
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Corners by name, each with its own Liberty, the first being the default
proc read_corner_libraries {corners} {
  source [file join $::platform_dir liberty_suppressions.tcl]
  define_corners {*}[dict keys $corners]
  dict for {corner libs} $corners {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {stage} {
  read_db [file join $::build_dir $stage.odb]
}

proc write_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
}

# Any warning while the SDC is read (an object that matches nothing, above all) stops the stage
proc read_constraints {} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    error "STA-$id while reading the SDC: $message"
  }
  set failed [catch {read_sdc $::sdc_file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# Unconstrained endpoints, unclocked registers, loops and missing port delays stop the stage
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

proc set_parasitics {} {
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
