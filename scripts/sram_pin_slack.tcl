# Worst setup and hold slack at the SRAM input pins, one corner a session

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SRAM_DB SRAM_SPEF SRAM_SDC SRAM_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {SRAM_DB SRAM_SPEF SRAM_SDC} {
  if {![file isfile $::env($name)]} {
    error "missing $::env($name)"
  }
}
set corner $::env(SRAM_CORNER)
if {$corner ni {slow fast}} {
  error "SRAM_CORNER is $corner, slow or fast expected"
}

# Only this corner's Liberty is loaded, so no figure takes another corner's delays
read_corner_libraries [dict create $corner [set ${corner}_libs]]
read_db $::env(SRAM_DB)
set_parasitics
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
set sdc_file $::env(SRAM_SDC)
read_constraints
set_propagated_clock [all_clocks]

# Data, address, enable and mask pins of the eight macros
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && $name ni {clk rclk wclk}} {
      lappend pins [get_pins "[$inst getName]/$name"]
    }
  }
}
if {[llength $pins] == 0} {
  error "no SRAM input pins found"
}

foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay path to the SRAM input pins"
  }
  set path [lindex $paths 0]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "sram_pins %s %s %s: slack %.2f ps at %s (%d pins)" \
    [file rootname [file tail $::env(SRAM_SDC)]] $corner $check \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] [llength $pins]]
  report_checks -path_delay $delay -to $pins -format full -digits 2 -fields {slew cap}
}
