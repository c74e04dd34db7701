# Deliberate test bug: bit 3 of lane l2's write pointer reaches its first
# synchronizer flop through twelve extra buffers, which puts the bus past the
# 120 ps spread. The database named by DDRC_FAULT_DB is written back in
# place, so run it on a copy. A stale extraction would hide the buffers, so
# the sign-off SPEF files named by DDRC_FAULT_SPEF_DIR are removed.
read_db $::env(DDRC_FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if { [string map {\\ ""} [$inst getName]] eq {u_lane_l2/u_wr_ptr_sync/meta_q[3]_reg} } {
    set flop $inst
  }
}
if { $flop eq "" } {
  error "no first stage for bit 3 of lane l2's write pointer"
}
lassign [$flop getLocation] x y
set data_pin [$flop findITerm D]
set net [$data_pin getNet]
$data_pin disconnect

for { set index 0 } { $index < 12 } { incr index } {
  set buffer [odb::dbInst_create $block $buffer_master gray_fault_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block gray_fault_net_$index]
  [$buffer findITerm Y] connect $net
}
$data_pin connect $net

write_db $::env(DDRC_FAULT_DB)
if { [info exists ::env(DDRC_FAULT_SPEF_DIR)] } {
  file delete {*}[glob -nocomplain $::env(DDRC_FAULT_SPEF_DIR)/*.spef]
}
