# M5 STRIPES BESIDE THE COPIES' WEST EDGES
# Every net between the lane slices, write buffer or fault unit and a copy
# crosses the copies' west edge in the channel or the strip south of copy A.
# The core M5 stripe pair about 3 um east of that edge drops a via stack to
# every rail there, and those stacks close the horizontal tracks of that
# column: top18's global route kept 41 of its 46 overflowed gcells in it.
# Without the pair the same route on top18's tree database kept 13, 7 of them
# in the column (the gcell that holds the edge). The channel's rails stay fed
# by the stripes 5.4 um to either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clear [expr { round($::env(DDRC_COPY_M5_CLEAR) * $dbu) }]
set removed 0
foreach name {u_copy_a u_copy_b} {
  set west [[[$block findInst $name] getBBox] xMin]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box xMin] > $west && [$box xMax] < $west + $clear } {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
}
if { $removed == 0 } {
  utl::error FLW 992 "No supply shapes found within $::env(DDRC_COPY_M5_CLEAR) um of the copies' west edges"
}
utl::info FLW 993 "Removed $removed supply shapes within $::env(DDRC_COPY_M5_CLEAR) um of the copies' west edges"
