# M2 and M3 carry the cells' pin access and M3 half of the north pin edge,
# so they keep most room in reserve. M4 to M6 keep less than in the flat
# block, whose M7 the copy gives up to the top.
set_global_routing_layer_adjustment M2 $::env(DDRC_COPY_ADJUST_M2)
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 $::env(DDRC_COPY_ADJUST_M4_M6)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)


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
