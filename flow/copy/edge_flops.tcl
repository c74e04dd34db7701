# OUTPUT REGISTERS AT THE EDGE
# Every copy output comes from a flop, and the copy keeps only about 180 ps
# from the mean clock arrival to its pins (constraints/ddrc_copy_func.sdc,
# OUTPUTS). Global placement pulls such a flop toward the logic that feeds
# it, so on copy-8 and copy-12 a response register sat about 250 um from its
# pin and its output missed by up to 134 ps (runs/copy-10.rst), while the
# flop's input side has the whole cycle. After global placement each output
# register, with the inverters and buffers between it and its pin, is moved
# next to its pin; repair and detailed placement then buffer and legalize
# what follows. The scan stitch runs after this, on the new places.
#
# An output is moved when its driver, seen back through buffers and
# inverters, is a flop more than DDRC_EDGE_MIN_UM (20 um) from its pin. The
# flop's other loads (most often its own hold multiplexer) then reach it over
# a full cycle. The cell that drives the flop's D pin alone goes with it, so
# that a hold multiplexer stays beside its flop. DDRC_EDGE_FLOPS = 0 leaves
# the placement as it is.

if { ![info exists ::env(DDRC_EDGE_FLOPS)] || $::env(DDRC_EDGE_FLOPS) } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  proc ddrc_edge_driver {net} {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return ""
  }

  proc ddrc_edge_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr count
      }
    }
    return [expr { $count + [llength [$net getBTerms]] }]
  }

  set min_um 20.0
  if { [info exists ::env(DDRC_EDGE_MIN_UM)] } {
    set min_um $::env(DDRC_EDGE_MIN_UM)
  }
  set moved 0
  set moved_shared 0
  set moved_d 0
  set near 0
  set kept 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" } {
      continue
    }
    set name [$bterm getName]
    if { [string match scan_out* $name] } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    # Walk back from the pin through buffers and inverters that drive one load.
    set chain {}
    set chain_after {}
    set flop ""
    set shared 0
    for { set depth 0 } { $depth < 8 } { incr depth } {
      set driver [ddrc_edge_driver $net]
      if { $driver eq "" } {
        break
      }
      if { [ddrc_edge_loads $net] > 1 } {
        set shared 1
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF)} $master] } {
        set flop $inst
        break
      }
      if { ![regexp {^(BUF|INV|HB)} $master] } {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      if { $net eq "NULL" } {
        break
      }
    }
    if { $flop eq "" } {
      incr kept
      continue
    }
    # The pin's place, brought inside the core.
    set box [$bterm getBBox]
    set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set x [expr { min(max($px, [$core xMin]), [$core xMax] - 2 * $dbu) }]
    set y [expr { min(max($py, [$core yMin]), [$core yMax] - $row_height) }]
    set fx [lindex [[$flop getBBox] xMin] 0]
    set fy [lindex [[$flop getBBox] yMin] 0]
    if { abs($fx - $x) + abs($fy - $y) <= $min_um * $dbu } {
      incr near
      continue
    }
    # The D pin's driver goes along when the flop is its only load.
    set d_net [[$flop findITerm D] getNet]
    if { $d_net ne "NULL" && [ddrc_edge_loads $d_net] == 1 } {
      set d_driver [ddrc_edge_driver $d_net]
      if { $d_driver ne "" } {
        set d_inst [$d_driver getInst]
        if { ![[$d_inst getMaster] isBlock] && [$d_inst getPlacementStatus] ne "FIRM" } {
          lappend chain_after $d_inst
        }
      }
    }
    # Nearest the pin first: the port buffer, then the inverters, then the
    # flop one row further in.
    set step 0
    foreach inst [concat $chain [list $flop] $chain_after] {
      set iy [expr { $y > ([$core yMin] + [$core yMax]) / 2 ? $y - $step * $row_height : $y + $step * $row_height }]
      $inst setLocation [expr { int($x) }] [expr { int($iy) }]
      $inst setPlacementStatus PLACED
      incr step
    }
    incr moved
    if { $shared } {
      incr moved_shared
    }
    incr moved_d [llength $chain_after]
  }
  utl::info FLW 964 "Edge registers: $moved outputs moved with their flops ($moved_shared of them with other loads, $moved_d D-pin drivers along), $near within $min_um um left, $kept without a flop behind buffers."
}
