set corner $::env(DDRC_CORNER)
set suffix [string tolower $corner]
set views $::env(DDRC_VIEWS)
set platform $::env(DDRC_PLATFORM)
set sources [open $::env(DDRC_SOURCES) a]

# DESIGN AND LIBRARIES
# One corner a session. With both corners loaded, the fast model gets the
# slow clock-to-output, which hides hold at the top.
read_db $::env(DDRC_DB)
source $platform/liberty_suppressions.tcl
if { [llength $::env(DDRC_LIBS)] == 0 } {
  error "views: no Liberty files for $corner"
}
foreach file $::env(DDRC_LIBS) {
  read_liberty $file
}

# CONSTRAINTS
# The functional SDC without set_driving_cell, because write_timing_model
# counts the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(DDRC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A placed abstract, which the top may use before the copy is routed, rests
# on placement estimates and gets no SPEF.
set spef $views/ddrc_copy_$suffix.spef
set unrouted [expr { [info exists ::env(DDRC_UNROUTED)] && $::env(DDRC_UNROUTED) }]
if { $unrouted } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
} elseif { $::env(DDRC_SPEF_DIR) ne "" } {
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
  puts $sources "ddrc_copy_$suffix.spef $::env(DDRC_DB), $parasitics"
}

# TIMING MODEL
write_timing_model -library_name ddrc_copy_$suffix $views/ddrc_copy_$suffix.lib
puts $sources "ddrc_copy_$suffix.lib $::env(DDRC_DB), $parasitics"

# ABSTRACT AND NETLISTS
# The slow session writes the views that do not depend on the corner.
if { $corner eq "SS" && $unrouted } {
  write_abstract_lef -bloat_occupied_layers $views/ddrc_copy.lef
  puts $sources "ddrc_copy.lef $::env(DDRC_DB)"
} elseif { $corner eq "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/ddrc_copy.lef
  puts $sources "ddrc_copy.lef $::env(DDRC_DB)"

  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [get_lib_cells -quiet */[$master getName]] eq "" } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/ddrc_copy.v
  write_verilog -include_pwr_gnd $views/ddrc_copy_pg.v
  puts $sources "ddrc_copy.v $::env(DDRC_DB)"
  puts $sources "ddrc_copy_pg.v $::env(DDRC_DB)"
}
close $sources
