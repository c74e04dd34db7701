set results $::env(RESULTS_DIR)
set route_in "$results/5_1_grt.odb"
if {[info exists ::env(DDRC_ROUTE_IN)] && $::env(DDRC_ROUTE_IN) ne ""} {
  set route_in $::env(DDRC_ROUTE_IN)
}
set route_out "$results/5_2_route.odb"
if {[info exists ::env(DDRC_ROUTE_OUT)] && $::env(DDRC_ROUTE_OUT) ne ""} {
  set route_out $::env(DDRC_ROUTE_OUT)
}

# The router does not time, so the SDC is not read. The tree's SDC took four
# minutes to read.
set_thread_count $::env(NUM_CORES)
read_db $route_in

# COPY EDGES ON M6
# The global route ran on a copy of the abstract without its M6 obstruction
# (flow/copy_lef.py), with the top's own obstruction over each copy in its
# place. The copies' master now takes the M6 obstruction of the copy's
# abstract back, which leaves the copy's west edge open on M6 for the nets
# that turn there on their way to M7, and the top's stand-ins go. The
# placed master then agrees with the abstract that integration receives.
# Only the top holds the copies; the copy level routes with this script too.
if { $::env(DESIGN_NAME) eq "ddrc" } {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set units [$block getDbUnitsPerMicron]
  set removed 0
  foreach name {u_copy_a u_copy_b} {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 997 "The top has no instance $name"
    }
    set box [$inst getBBox]
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if { [$shape getTechLayer] eq $m6 && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]
           && [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax] } {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
  }
  if { $removed != 2 } {
    utl::error FLW 995 "Found $removed of the copies' two M6 obstructions"
  }

  set view [open $::env(DDRC_COPY_VIEWS)/ddrc_copy.lef]
  set lef [read $view]
  close $view
  set obs [string range $lef [string first "\n  OBS\n" $lef] end]
  if { ![regexp {\n    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $obs -> rects] } {
    utl::error FLW 994 "No M6 obstruction in the copy's abstract"
  }
  set master [[ord::get_db] findMaster ddrc_copy]
  foreach line [split [string trim $rects] "\n"] {
    lassign [regexp -inline -all {[0-9.]+} $line] x1 y1 x2 y2
    odb::dbBox_create $master $m6 [expr { round($x1 * $units) }] [expr { round($y1 * $units) }] \
      [expr { round($x2 * $units) }] [expr { round($y2 * $units) }]
    utl::info FLW 996 "ddrc_copy obstructs M6 over $x1 $y1 $x2 $y2 um, as its abstract"
  }
}

# PASSES
# DDRC_ROUTE_END_ITER = 0 runs the first pass only. That pass alone takes one
# to two hours on this block, so each run sets the count it can afford.
# The maze log is left out.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DDRC_ROUTE_END_ITER) -verbose 1 -drc_report_iter_step 5

# REPORTS
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
report_design_area

# The database is written with any violations left, and the router's count
# is in the log (DRT-0199).
write_db $route_out
