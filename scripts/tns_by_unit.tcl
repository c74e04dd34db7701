# Setup misses of one database, summed by unit: for each endpoint's unit
# (the first two levels of its name, bus index and _reg cut off) the number
# of failing endpoints, their total negative slack and the worst slack.
# Placement parasitics, or the global route's with
# DDRC_PARASITICS=global_routing; the SDC that the database's stage wrote.
#   LIBS  file that lists the Liberty files of one corner
#   DB    database, SDC its constraints
# Used for the R queue trial (runs/rqueue-1.rst) and top15 (runs/top-route-5.rst).
foreach lib [split [string trim [read [open $::env(LIBS)]]]] {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { [info exists ::env(DDRC_PARASITICS)] && $::env(DDRC_PARASITICS) eq "global_routing" } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set count {}
set total {}
set worst {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set parts [split $pin /]
  set key [lindex $parts 0]
  if { [llength $parts] > 2 } {
    set key [join [lrange $parts 0 1] /]
    regsub {\[.*} $key "" key
    regsub {_reg$} $key "" key
  }
  regsub {[0-9]+$} $key "" key
  dict incr count $key
  if { ![dict exists $total $key] } {
    dict set total $key 0.0
    dict set worst $key 0.0
  }
  dict set total $key [expr { [dict get $total $key] + $slack }]
  if { $slack < [dict get $worst $key] } {
    dict set worst $key $slack
  }
}
set all_count 0
set all_total 0.0
dict for {key n} $count {
  puts [format "unit %-40s %5d  tns %9.1f  worst %7.1f" $key $n [dict get $total $key] [dict get $worst $key]]
  incr all_count $n
  set all_total [expr { $all_total + [dict get $total $key] }]
}
puts [format "all %d endpoints  tns %.1f" $all_count $all_total]
