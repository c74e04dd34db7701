set start [clock seconds]
set corner $::env(DDRC_CORNER)
set suffix [string tolower $corner]
set database $::env(DDRC_DB)
set platform $::env(DDRC_PLATFORM)
set views $::env(DDRC_VIEWS)
set unrouted [expr { [info exists ::env(DDRC_UNROUTED)] && $::env(DDRC_UNROUTED) eq "1" }]
set sources [open $::env(DDRC_SOURCES) a]

# DESIGN AND LIBRARIES
# Only this corner's Liberty is loaded. With both corners in one session the
# fast model gets the slow clock-to-output, which hides hold at the top.
read_db $database
set design [[ord::get_db_block] getName]
source $platform/liberty_suppressions.tcl
if { [llength $::env(DDRC_LIBS)] == 0 } {
  error "views: no Liberty files for $corner"
}
foreach file $::env(DDRC_LIBS) {
  read_liberty $file
}

# CONSTRAINTS
# The functional SDC without set_driving_cell, because write_timing_model
# adds the clock port's driving cell to every arc.
read_sdc $::env(DDRC_SDC)

# CLOCKS
# Before the tree a clock port's net reaches its registers directly, and on
# placement estimates that net's delay runs to tens of ns. With
# DDRC_UNBUILT_CLOCKS set to ideal, such a clock stays ideal and its model
# has no insertion.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set ideal_clocks {}
foreach clock [all_clocks] {
  set unbuilt 0
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      if { [dict exists $register_clocks [get_full_name $load]] } {
        set unbuilt 1
      }
    }
  }
  if { $unbuilt && [info exists ::env(DDRC_UNBUILT_CLOCKS)] && $::env(DDRC_UNBUILT_CLOCKS) eq "ideal" } {
    unset_propagated_clock $clock
    lappend ideal_clocks [get_name $clock]
  } else {
    set_propagated_clock $clock
  }
}
set clocks [expr { [llength $ideal_clocks] ? "; ideal clocks, no tree: [join $ideal_clocks {, }]" : "" }]

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { !$routed && !$unrouted } {
  error "views: $database has no routing"
}

set spef $views/${design}_$suffix.spef
if { $unrouted } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates, no routing"
} elseif { $::env(DDRC_SPEF_DIR) ne "" } {
  # The sign-off SPEF names the database that sign-off exported beside it,
  # which is the one read above.
  set signoff_spef $::env(DDRC_SPEF_DIR)/$corner.spef
  file copy -force $signoff_spef $spef
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} [exec head -20 $spef] -> divider
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "sign-off extraction $signoff_spef"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics "OpenRCX with the platform rules"
}
if { !$unrouted } {
  report_parasitic_annotation
  puts $sources "${design}_$suffix.spef $database, $parasitics"
}
puts "views: $design $corner parasitics from $parasitics"

# TIMING MODEL
write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib
puts $sources "${design}_$suffix.lib $database, $parasitics$clocks"

# ABSTRACT AND NETLISTS
# The slow session writes the views that do not depend on the corner.
if { $corner eq "SS" } {
  # Each occupied layer is blocked over the whole core. Shape by shape, the
  # abstract would leave the gaps between routed wires open to the top.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts $sources "$design.lef $database"

  # Fillers, taps and decaps have no Liberty cell, so the logical netlist
  # leaves them out. The netlist with supplies keeps them for LVS.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [get_lib_cells -quiet */[$master getName]] eq "" } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_pg.v
  puts $sources "$design.v $database"
  puts $sources "${design}_pg.v $database"
}

close $sources
puts "views: $design $corner done in [expr { [clock seconds] - $start }] s"
