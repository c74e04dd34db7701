set_thread_count $::env(NUM_CORES)
read_db $::env(DDRC_ECO_IN)
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# A first try that stopped on DRT-1231 names its pins in its log. Their nets
# lose their wires and are routed again with the rest.
if { [info exists ::env(DDRC_ECO_FAILED_LOG)] && [file exists $::env(DDRC_ECO_FAILED_LOG)] } {
  set handle [open $::env(DDRC_ECO_FAILED_LOG)]
  set cleared 0
  while { [gets $handle line] >= 0 } {
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      continue
    }
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 982 "ECO retry: no pin $pin in the database"
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  close $handle
  utl::info FLW 983 "ECO retry: wires taken off $cleared nets with pins that lost their access"
}

# FULL REROUTE
# The router took the routed nets that keep their wires as nets to route
# again: on copy-8 its first pass reported 1,091,517 markers at 30% with the
# guides of the routed nets taken off as well (runs/copy-10.rst). With
# DDRC_ECO_REROUTE_ALL = 1 every signal net loses its wires and is routed from
# its guides, the unchanged nets from their first global route and the
# changed ones from the incremental one.
if { [info exists ::env(DDRC_ECO_REROUTE_ALL)] && $::env(DDRC_ECO_REROUTE_ALL) eq "1" } {
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 984 "ECO full reroute: wires taken off $cleared nets"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -droute_end_iter $::env(DDRC_ROUTE_END_ITER) -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
write_db $::env(DDRC_ECO_OUT)
