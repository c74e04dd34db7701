set_thread_count $::env(NUM_CORES)
read_db $::env(DDRC_ECO_IN)
set block [ord::get_db_block]

# NETS WITH MARKERS
# The detailed route can end with a few nets that it could not clear in its
# passes (top20: one net that crossed copy B's west edge on M6 onto the
# copy's supply straps). Those nets are reconnected for the incremental
# global route, lose their wires and are routed again in detail.
set report [open $::env(DDRC_ECO_DRC)]
set nets [dict create]
while { [gets $report line] >= 0 } {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  foreach source $sources {
    if { ![regexp {^net:(.+)$} $source -> name] } {
      continue
    }
    set net [$block findNet [string map {\\ {}} $name]]
    if { $net eq "NULL" } {
      utl::error FLW 970 "ECO: no net $name in the database"
    }
    if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
close $report
if { [dict size $nets] == 0 } {
  utl::error FLW 971 "ECO: no signal net in $::env(DDRC_ECO_DRC)"
}
utl::info FLW 972 "ECO: [dict size $nets] nets to route again: [dict keys $nets]"

# GLOBAL ROUTE
# The copies' master now carries the abstract's M6 obstruction. On top20 the
# detailed route that followed left the same markers, and whether the
# incremental route gave the net new guides was not read.
source $::env(DDRC_FLOW)/fastroute.tcl
global_route -start_incremental
dict for {name net} $nets {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -droute_end_iter $::env(DDRC_ROUTE_END_ITER) -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_eco_antennas.log
write_db $::env(DDRC_ECO_OUT)
