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
