# Deliberate test bug: the rclk_l1 port reaches its tree through twenty
# extra buffers, which puts the lane's insertion delay past 350 ps. The top's
# database named by DDRC_FAULT_DB is written back in place, so run it on a
# copy. After the top's tree the report estimates the top's wires from this
# database, so the fault shows there as it is:
#   make check-clocks-tree CHECK_TREE_DB=COPY_OF_4_CTS CHECK_CLOCKS=rclk_l1
# A stale extraction would hide the buffers, so the sign-off SPEF files named
# by DDRC_FAULT_SPEF_DIR are removed, and the routed report then fails for
# want of the top's extraction.
read_db $::env(DDRC_FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set port [$block findBTerm rclk_l1]
set root [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]

# The port keeps its net. Every load moves to the end of the new chain.
set loads [$root getITerms]
set net $root
for { set index 0 } { $index < 20 } { incr index } {
  set buffer [odb::dbInst_create $block $buffer_master clock_fault_buffer_$index]
  $buffer setLocation [$box xMin] [expr { [$core yMin] + 270 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_fault_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

write_db $::env(DDRC_FAULT_DB)
if { [info exists ::env(DDRC_FAULT_SPEF_DIR)] } {
  file delete {*}[glob -nocomplain $::env(DDRC_FAULT_SPEF_DIR)/*.spef]
}
