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
# The top's M6 obstruction over each copy stands in for the copy's own M6.
# Nets that reach M7 over a copy turn on M6 just inside its west edge, where
# the copy has only its supply straps (pins in its abstract): copy-13's
# first signal wire on M6 started 1.212 um in, and the copy now keeps its
# signal M6 out of the west DDRC_COPY_M6_KEEPOUT um (1.28, in
# flow/copy/config.mk). Those turns were the
# routers' shorts on top12 and top13d, so the obstruction starts
# DDRC_COPY_M6_INSET um inside the west edge here.
if { [info exists ::env(DDRC_COPY_M6_INSET)] } {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set inset [expr { round($::env(DDRC_COPY_M6_INSET) * [$block getDbUnitsPerMicron]) }]
  set moved 0
  foreach name {u_copy_a u_copy_b} {
    set box [[$block findInst $name] getBBox]
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if { [$shape getTechLayer] eq $m6 && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]
           && [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax] } {
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $m6 [expr { [$box xMin] + $inset }] [$box yMin] \
          [$box xMax] [$box yMax]
        incr moved
      }
    }
  }
  if { $moved != 2 } {
    utl::error FLW 995 "Found $moved of the copies' two M6 obstructions"
  }
  utl::info FLW 996 "Copies' M6 obstructions start $::env(DDRC_COPY_M6_INSET) um inside their west edges"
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
