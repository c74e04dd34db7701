# M2 and M3 carry the cells' pin access and the dense pin edge, so they keep
# the most room in reserve. Over the copies only M7 is open to the top, and
# every east-west wire across them has the band and the channel alone, so
# the horizontal M4 and M6 keep the copy's own reserve of 0.05 and M2 0.40.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.2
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

