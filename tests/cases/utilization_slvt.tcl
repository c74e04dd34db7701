# Deliberate test bug: two of every five standard cells in the database named
# by DDRC_FAULT_DB are swapped to their SLVT twin. The top holds about a third
# of the block's cells, so the share passes 35% only when the case is run on
# the databases of both levels. Each is written back in place, so run it on
# copies.
read_db $::env(DDRC_FAULT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr index
  if { $index % 5 >= 2 } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin ne "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(DDRC_FAULT_DB)
