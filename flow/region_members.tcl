# Buffers that repair and the clock tree add join no group, and the placer
# would push those on a fenced net out of the fence. Each cell outside every
# group joins the group that holds all the other cells on its nets. Nets of
# high fanout (clocks, resets, scan enable) decide nothing.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64 } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst } {
        continue
      }
      set group [$neighbour getGroup]
      dict set groups [expr { $group eq "NULL" ? "" : [$group getName] }] 1
    }
  }
  if { [dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne "" } {
    [$block findGroup [lindex [dict keys $groups] 0]] addInst $inst
    incr joined
  }
}
utl::info FLW 950 "Cells joined to their neighbours' region: $joined"
