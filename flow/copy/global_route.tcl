# M2 and M3 carry the cells' pin access and M3 half of the north pin edge,
# so they keep most room in reserve. M4 to M6 keep less than in the flat
# block, whose M7 the copy gives up to the top.
set_global_routing_layer_adjustment M2 $::env(DDRC_COPY_ADJUST_M2)
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 $::env(DDRC_COPY_ADJUST_M4_M6)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)


# WEST EDGE ON M6
# The top's nets that reach M7 over a copy turn on M6 just inside the copy's
# west edge, which the copy's abstract leaves open on M6
# (COPY_VIEW_M6_OPEN in flow/copy.mk). The copy keeps its signal wires
# on M6 out of a strip DDRC_COPY_M6_KEEPOUT um wide along that edge, two
# M6 tracks wider than the abstract's open strip, so that the top's turns
# cannot meet them. The supply straps, placed before, cross the strip as
# pins of the abstract.
if { [info exists ::env(DDRC_COPY_M6_KEEPOUT)] && $::env(DDRC_COPY_M6_KEEPOUT) ne "" } {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set die [$block getDieArea]
  set keepout [expr { round($::env(DDRC_COPY_M6_KEEPOUT) * [$block getDbUnitsPerMicron]) }]
  odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [expr { [$die xMin] + $keepout }] [$die yMax]
  utl::info FLW 989 "Signal M6 kept out of the west $::env(DDRC_COPY_M6_KEEPOUT) um of the copy"
}

# CLOCK NET RULES
# The tree builder gives its root nets double spacing. With those rules the
# global route reached 18 overflowed tiles in its first 30 rounds, then took
# the rule off one net at a time and ran the 30 rounds again, about 25
# minutes a net (runs/copy-6.rst). The rules are taken off every net here.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 990 "Non-default rules taken off $ruled nets"

# REPAIR ON THE GLOBAL ROUTE
# The copy routed without any repair after the tree missed setup by 204 ps
# at SS (copy-8), and a repair on the routed database could not be routed
# again (copy-10). The stage's own repair (SKIP_INCREMENTAL_REPAIR = 0) works
# on the global route's parasitics, before detailed routing, on every
# violating endpoint. Its long wires get repeaters every
# DDRC_COPY_MAX_WIRE_LENGTH um, as after the tree.
set ::env(TNS_END_PERCENT) 100
proc ::repair_design_helper { } {
  set args [list -verbose]
  if { [info exists ::env(DDRC_COPY_MAX_WIRE_LENGTH)] && $::env(DDRC_COPY_MAX_WIRE_LENGTH) ne "" } {
    lappend args -max_wire_length $::env(DDRC_COPY_MAX_WIRE_LENGTH)
  }
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$args
}

# On copy-13 the setup repair removed 167 buffers, among them the repeaters
# of the response outputs' long wires, and nothing buffered those wires
# again: sign-off's extraction then read 52 fF driven straight into the
# output buffers, 250 to 285 ps of wire (runs/copy-13.rst). The setup repair
# here keeps every buffer, and the long-wire and slew repair runs once more
# after it.
set ::env(SKIP_BUFFER_REMOVAL) 1
if { [info commands ::ddrc_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::ddrc_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::ddrc_repair_timing_helper {*}$args
    estimate_parasitics -global_routing
    ::repair_design_helper
  }
}

# The stock stage's incremental routes after its repairs have no
# -allow_congestion, and with overflow left one stopped the top with
# GRT-0116 and no database (top9); they get the flag as the first route has.
if { [info commands ::ddrc_global_route] eq "" } {
  rename ::global_route ::ddrc_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    return [::ddrc_global_route {*}$args]
  }
}
