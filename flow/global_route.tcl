# M2 carries the cells' pin access and the dense pin edge, so it keeps the
# most room in reserve. Over the copies only M7 is open to the top, and
# every east-west wire across them has the band and the channel alone, so
# the horizontal M4 and M6 keep the copy's own reserve of 0.05 and M2 0.40.
# The vertical layers had 0.35 on M3 and 0.2 on M5 and M7. The lane slices'
# east column north of the channel's mouth then ran out of vertical room, and
# nets went north on M7 over copy B with their M6 turns inside the copy. On
# top13d's tree database the route kept 115 overflow with those reserves and
# 18 with the ones below (runs/top-route-4.rst).
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK NET RULES
# The global route takes the tree's double-spacing rules off one net at a
# time while overflow is left and then runs all its rounds again; on the
# copy that took about 25 minutes a net (runs/copy-6.rst). The rules are
# taken off every net here.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 990 "Non-default rules taken off $ruled nets"

# ROUTES WITH OVERFLOW LEFT
# GLOBAL_ROUTE_ARGS lets the first route end with overflow, which detailed
# routing then takes up. The stock stage routes again after its power
# recovery with -end_incremental and without that flag, and stopped there
# with GRT-0116 after 50 minutes of routing, writing no database (top9). Every
# incremental route of this stage gets the flag too.
if { [info commands ::ddrc_global_route] eq "" } {
  rename ::global_route ::ddrc_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    return [::ddrc_global_route {*}$args]
  }
}


# M7 ALONG THE COPIES' WEST EDGES
# On top12 every one of the detailed route's 12 shorts was an M6 wire about
# 1 um long just inside a copy's west edge: nets that ran north-south on the
# first M7 tracks over the copy turned west on M6, so their via to M6 landed
# inside the copy's outline, on its M6 supply pins and the top's M6
# obstruction (runs/top-route-2.rst). An M7 obstruction DDRC_COPY_EDGE_M7 um
# wide inside each copy's west edge keeps those turns outside the copy. The
# copies' east edges lie on the core's east edge, where no wire turns.
# On top13 the strip raised the global route's overflow from 22 to 197: the
# nets still came into the copy's outline on the horizontal layers, now to
# reach M7 east of the strip (runs/top-route-3.rst). DDRC_COPY_EDGE_M7 = 0
# leaves it out.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set edge [expr { round($::env(DDRC_COPY_EDGE_M7) * $dbu) }]
if { $edge > 0 } {
  foreach name {u_copy_a u_copy_b} {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] \
      [expr { [$box xMin] + $edge }] [$box yMax]
  }
  utl::info FLW 991 "M7 obstructions $::env(DDRC_COPY_EDGE_M7) um wide inside the copies' west edges"
}

# REPAIR ON THE GLOBAL ROUTE
# top12's global route stage repaired nothing (SKIP_INCREMENTAL_REPAIR = 1),
# and sign-off read -803.1 ps at SS through a BUFx2 driving 97.6 fF of routed
# wire into a copy's request accept, and 749 pins over the slew limit
# (runs/top-route-2.rst). The stage now repairs as the copy's does: long
# wires and slew on the global route's parasitics, setup and hold with every
# buffer kept, then long wires once more, with repeaters every
# DDRC_TOP_MAX_WIRE_LENGTH um. The setup repair stops at
# DDRC_GRT_MAX_PASSES passes, since the response loop, which the frozen RTL
# closes without a register, cannot be repaired away.
proc ::repair_design_helper { } {
  set args [list -verbose -max_wire_length $::env(DDRC_TOP_MAX_WIRE_LENGTH)]
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$args
}
set ::env(SKIP_BUFFER_REMOVAL) 1
if { [info commands ::ddrc_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::ddrc_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::ddrc_repair_timing_helper {*}$args -max_passes $::env(DDRC_GRT_MAX_PASSES)
    estimate_parasitics -global_routing
    ::repair_design_helper
  }
}

# LEGALIZING REPEATERS
# Repeaters that the repair puts on wires over a copy have no row under
# them, and the nearest rows lie up to 30 um away in the band or the
# channel. The stock limit of 100 rows (27 um) stopped top13c's stage with
# DPL-0036 after its long-wire pass (runs/top-route-3.rst).
if { [info commands ::ddrc_detailed_placement] eq "" } {
  rename ::detailed_placement ::ddrc_detailed_placement
  proc ::detailed_placement { args } {
    if { "-max_displacement" ni $args } {
      lappend args -max_displacement $::env(DDRC_GRT_MAX_DISPLACEMENT)
    }
    return [::ddrc_detailed_placement {*}$args]
  }
}
