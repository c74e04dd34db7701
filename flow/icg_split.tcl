# CLOCK GATE SPLITTING (sourced by cts_pre.tcl)
# Synthesis gives one clock gate to each enable, so a few ICGx1 cells carry
# hundreds of registers (up to 386) while most carry under eight. The tree
# builder treats each gate as one sink and builds the tree below it apart, so
# the deep trees under the large gates came out up to 360 ps later than the
# registers next to the root (runs/cts-1.rst). Each gate with more than
# DDRC_ICG_MAX_SINKS sinks is cloned here: its sinks are cut into groups by
# median bisection along the longer side of their bounding box, and every
# group after the first gets a copy of the gate, on the same clock, enable and
# test enable, placed at the group's centroid (legalized after the tree).
# The function is unchanged: every clone computes the same gated clock.

# With DDRC_ICG_MAX_SPAN (um) set, a group is also cut while its bounding
# box is longer than that on either side, however few sinks it has. An
# unsplit gate of top16 clocked u_fault/u_log/stage_req_q[52] at x 173 um
# with its other registers at x 44 to 86 um, and the tree's leaf for them
# reached it through 264 ps of wire at FF, a hold miss of 220 ps after the
# global route (runs/top-route-5.rst).
proc ddrc_icg_groups {sinks cap {span 0}} {
  # sinks: list of {iterm x y}; span in database units, 0 for no limit
  set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
  set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
  set wide [expr { $span > 0 && [llength $sinks] > 1
                   && max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) > $span }]
  if { [llength $sinks] <= $cap && !$wide } {
    return [list $sinks]
  }
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [ddrc_icg_groups [lrange $sorted 0 [expr { $half - 1 }]] $cap $span] \
                 [ddrc_icg_groups [lrange $sorted $half end] $cap $span]]
}

proc ddrc_split_clock_gates {cap} {
  set block [ord::get_db_block]
  set span 0
  if { [info exists ::env(DDRC_ICG_MAX_SPAN)] && $::env(DDRC_ICG_MAX_SPAN) ne "" } {
    set span [expr { round($::env(DDRC_ICG_MAX_SPAN) * [$block getDbUnitsPerMicron]) }]
  }
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set split 0
  set added 0
  foreach gate $gates {
    set gclk [$gate findITerm GCLK]
    set net [$gclk getNet]
    if { $net eq "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set loc [[$iterm getInst] getLocation]
      lappend sinks [list $iterm [lindex $loc 0] [lindex $loc 1]]
    }
    set groups [ddrc_icg_groups $sinks $cap $span]
    if { [llength $groups] < 2 } {
      continue
    }
    incr split
    set master [$gate getMaster]
    set k 0
    foreach group [lrange $groups 1 end] {
      incr k
      set name "[$gate getName]_split$k"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set from [[$gate findITerm $pin] getNet]
        if { $from ne "NULL" } {
          [$clone findITerm $pin] connect $from
        }
      }
      set out [odb::dbNet_create $block "[$net getName]_split$k"]
      [$clone findITerm GCLK] connect $out
      set sx 0
      set sy 0
      foreach s $group {
        set iterm [lindex $s 0]
        $iterm disconnect
        $iterm connect $out
        incr sx [lindex $s 1]
        incr sy [lindex $s 2]
      }
      set n [llength $group]
      $clone setOrient R0
      $clone setLocation [expr { $sx / $n }] [expr { $sy / $n }]
      $clone setPlacementStatus PLACED
      incr added
    }
    # The original gate moves to the centroid of the group it keeps.
    set sx 0
    set sy 0
    foreach s [lindex $groups 0] {
      incr sx [lindex $s 1]
      incr sy [lindex $s 2]
    }
    set n [llength [lindex $groups 0]]
    $gate setLocation [expr { $sx / $n }] [expr { $sy / $n }]
  }
  utl::info FLW 960 "Split $split clock gates over $cap sinks or wider than the span limit, added $added clones."
}

# SCAN ORDER AFTER THE SPLIT
# The chains are stitched at global placement with each gate's registers
# together in serpentine order (flow/scan_stitch.tcl), but the split above
# cuts a gate's registers into clones by location, so a chain ran back and
# forth between clones of one gate. Clones are clocked up to 100 ps apart at
# FF (u_axi g_ring[5]: 208 against 311 ps, runs/top-route-1.rst), and those
# hops led the top's hold misses after repair. With DDRC_ICG_CHAIN_REGROUP = 1
# every run of a split gate's registers along a chain is stitched again in
# the same place of the chain, the registers of each clone (original gate
# first) following each other, in their old order within the clone. A run
# then hops between clones at most once per clone. Chain length, ports,
# inversions and the registers' places in other gates' runs do not change.
proc ddrc_flop_scan_pred {flop} {
  # The flop whose QN drives this flop's SI, or "".
  set net [[$flop findITerm SI] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ddrc_regroup_chains {} {
  set block [ord::get_db_block]
  # Clone index of each register on a split gate's output: 0 for the gate
  # itself, k for its clone _splitk.
  set clone_of [dict create]
  set gate_of [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match ICG* $master] } {
      continue
    }
    set name [$inst getName]
    if { [regexp {^(.*)_split([0-9]+)$} $name -> base k] } {
      set gate $base
    } else {
      set gate $name
      set k 0
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set flop [$iterm getInst]
      if { [$flop findITerm SI] eq "NULL" } {
        continue
      }
      dict set clone_of [$flop getName] $k
      dict set gate_of [$flop getName] $gate
    }
  }
  # Only gates that were split have clones other than 0.
  set split_gates [dict create]
  dict for {flop k} $clone_of {
    if { $k > 0 } {
      dict set split_gates [dict get $gate_of $flop] 1
    }
  }
  set runs 0
  set moved 0
  set skipped 0
  set seen [dict create]
  dict for {name gate} $gate_of {
    if { ![dict exists $split_gates $gate] || [dict exists $seen $name] } {
      continue
    }
    # Walk back to the head of this flop's run within the gate.
    set head [$block findInst $name]
    set guard 0
    while { 1 } {
      set pred [ddrc_flop_scan_pred $head]
      if { $pred eq "" || ![dict exists $gate_of [$pred getName]] ||
           [dict get $gate_of [$pred getName]] ne $gate || [incr guard] > 100000 } {
        break
      }
      set head $pred
    }
    # Walk forward along the run.
    set run [list $head]
    dict set seen [$head getName] 1
    set current $head
    while { 1 } {
      set next ""
      set qn [[$current findITerm QN] getNet]
      if { $qn ne "NULL" } {
        foreach iterm [$qn getITerms] {
          if { [[$iterm getMTerm] getName] eq "SI" } {
            set cand [$iterm getInst]
            if { [dict exists $gate_of [$cand getName]] && [dict get $gate_of [$cand getName]] eq $gate &&
                 ![dict exists $seen [$cand getName]] } {
              set next $cand
            }
          }
        }
      }
      if { $next eq "" } {
        break
      }
      lappend run $next
      dict set seen [$next getName] 1
      set current $next
    }
    if { [llength $run] < 2 } {
      continue
    }
    # The run's entry net and its exit: the SI pins and port buffer inputs
    # that the last flop's QN feeds outside the run.
    set entry [[[lindex $run 0] findITerm SI] getNet]
    set last_qn [[[lindex $run end] findITerm QN] getNet]
    set exits {}
    foreach iterm [$last_qn getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend exits $iterm
      } elseif { [string match {scan_out*_buffer} [$inst getName]] && [[$iterm getMTerm] getName] eq "A" } {
        lappend exits $iterm
      }
    }
    # A run is left as it stands (counted) when its entry or any register's
    # output is unconnected, or when its exit is not on the last register's
    # own net. Placement repair puts buffers on long scan hops, and an exit
    # behind such a buffer would keep its old driver, which then fed two
    # scan inputs (top18's tree: chains 13 to 15 broken).
    if { $entry eq "NULL" || [llength $exits] == 0 ||
         [lsearch -exact [lmap flop $run { [$flop findITerm QN] getNet }] NULL] >= 0 } {
      incr skipped
      continue
    }
    set keyed {}
    set i 0
    foreach flop $run {
      lappend keyed [list [dict get $clone_of [$flop getName]] [incr i] $flop]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    if { $order eq $run } {
      continue
    }
    incr runs
    set previous $entry
    foreach flop $order {
      set si [$flop findITerm SI]
      if { [$si getNet] ne $previous } {
        $si disconnect
        $si connect $previous
        incr moved
      }
      set previous [[$flop findITerm QN] getNet]
    }
    foreach iterm $exits {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  utl::info FLW 963 "Scan runs of split clock gates stitched again by clone: $runs runs, $moved scan inputs moved, $skipped runs left as they stand."
}

if { [info exists ::env(DDRC_ICG_MAX_SINKS)] && $::env(DDRC_ICG_MAX_SINKS) > 0 } {
  ddrc_split_clock_gates $::env(DDRC_ICG_MAX_SINKS)
  if { [info exists ::env(DDRC_ICG_CHAIN_REGROUP)] && $::env(DDRC_ICG_CHAIN_REGROUP) } {
    ddrc_regroup_chains
  }
}
