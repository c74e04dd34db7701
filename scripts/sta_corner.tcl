set corner $::env(DDRC_CORNER)
set database $::env(DDRC_DB)
set sdc_file constraints/ddrc_func.sdc
if { [info exists ::env(DDRC_SDC)] } {
  set sdc_file $::env(DDRC_SDC)
}
set spef_dir build/signoff/full/parasitics
if { [info exists ::env(DDRC_SPEF_DIR)] } {
  set spef_dir $::env(DDRC_SPEF_DIR)
}
if { $corner ni {SS FF} } {
  error "corner $corner is neither SS nor FF"
}
foreach file [list $database $sdc_file] {
  if { ![file readable $file] } {
    error "$file is missing"
  }
}

# LIBRARIES
# One corner per session, because a second corner in the same session mixes
# the clock latencies. Every threshold flavour is read in the releases that
# the platform uses, and the register file macros in their only view.
read_db $database
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# The top times both copies by the timing view of the copy's views at this
# corner.
if { [[ord::get_db] findMaster ddrc_copy] ne "NULL" } {
  if { ![info exists ::env(DDRC_COPY_VIEWS)] } {
    error "the database holds ddrc_copy, but DDRC_COPY_VIEWS names no views"
  }
  set copy_liberty $::env(DDRC_COPY_VIEWS)/ddrc_copy_[string tolower $corner].lib
  if { ![file readable $copy_liberty] } {
    error "$copy_liberty is missing"
  }
  read_liberty $copy_liberty
}

# CONSTRAINTS
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# The sign-off extraction is used when it exists. Otherwise the wires are
# estimated from placement with the platform's layer values.
set spef_file $spef_dir/$corner.spef
if { [file readable $spef_file] } {
  # The extraction may name its own hierarchy divider (|). The reader maps
  # it only when the network uses the same divider while reading.
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} [exec head -20 $spef_file] -> divider
  sta::set_path_divider $divider
  read_spef $spef_file
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  if { ![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated] } {
    error "no annotation summary after reading $spef_file"
  }
  # Drivers left without parasitics, by the names that get_full_name gives.
  set unannotated_pins {}
  foreach line [lrange $annotation 1 end] {
    set name [string map {\\ ""} [string trim $line]]
    if { $name ne "" && ![string match "Found *" $name] } {
      dict set unannotated_pins $name 1
    }
  }
  set parasitics "extracted, $spef_file ($unannotated drivers without parasitics)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set unannotated_pins {}
  set parasitics "estimated from placement with set_wire_rc, no sign-off SPEF at $spef_file"
}
