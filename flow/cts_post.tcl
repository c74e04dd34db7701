set block [ord::get_db_block]

# LANE CLOCK TREES
source $::env(DDRC_FLOW)/lane_trees.tcl

# MACRO CLOCK PINS
# Each macro's clock buffer joins the leaf net of its old net's tree whose
# driver stands nearest to it. A net that drives only clock gates is no leaf:
# on the trunk it is a gate tap, about 250 ps ahead of the registers.
proc ddrc_tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match macro_clock_* [$inst getName]] } {
        # Another macro's clock buffer: its net is no leaf of the tree.
        continue
      } elseif { [string match BUF* $master] } {
        lappend buffers $inst
      } elseif { ![string match ICG* $master] } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
    foreach inst $buffers {
      set output [$inst findITerm Y]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
  return $leaves
}

# Each macro gets one clock buffer (DDRC_MACRO_CLOCK_BUFFER) beside its clock
# pins, which drives both of them. Joined straight to a leaf, a macro's two
# pins (25 fF each) sat at the end of that leaf's longest wire: on the first
# top with the routed copy's views, 194 ps of wire and 441 ps of slew at
# u_wbuf/u_ram_l3's wclk at FF, so the macro was clocked about 200 ps after
# its data's register and hold missed by 169 ps (runs/top-route-1.rst).
set macro_buffer [[ord::get_db] findMaster $::env(DDRC_MACRO_CLOCK_BUFFER)]
set macro_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  # Pins that share one source share one buffer.
  set by_source [dict create]
  foreach pin {wclk rclk} {
    set property [odb::dbStringProperty_find $inst ddrc_clock_$pin]
    if { $property eq "NULL" } {
      continue
    }
    dict lappend by_source [$property getValue] $pin
    odb::dbProperty_destroy $property
  }
  dict for {source pins} $by_source {
    set root NULL
    if { [lindex $source 0] eq "port" } {
      set bterm [$block findBTerm [lindex $source 1]]
      if { $bterm ne "NULL" } {
        set root [$bterm getNet]
      }
    } else {
      set driver [$block findInst [lindex $source 1]]
      if { $driver ne "NULL" } {
        set root [[$driver findITerm [lindex $source 2]] getNet]
      }
    }
    if { $root eq "NULL" } {
      utl::error FLW 951 "Clock source $source of [$inst getName]/$pins has no net"
    }
    # The buffer stands just outside the macro, level with its first pin,
    # on the side where the pin lies; legalization moves it to a free site.
    set macro_box [$inst getBBox]
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
    set gap [expr { 2 * [$block getDbUnitsPerMicron] }]
    if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
      set x [expr { [$macro_box xMin] - $gap - [$macro_buffer getWidth] }]
    } else {
      set x [expr { [$macro_box xMax] + $gap }]
    }
    set name "macro_clock_[incr macro_buffers]"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      [$inst findITerm $pin] connect $output
    }
    set best $root
    set best_distance ""
    foreach leaf [ddrc_tree_leaves $root] {
      set driver ""
      foreach candidate [$leaf getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver eq "" } {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $pin_y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    # DDRC_MACRO_CLOCK_UP moves the buffer's input that many tree levels
    # towards the root, so that the macro's clock, which passes one buffer
    # more than the registers, comes no later than theirs: the register
    # files ask for 50 ps of hold at every corner.
    set feed $best
    for { set level 0 } { $level < $::env(DDRC_MACRO_CLOCK_UP) } { incr level } {
      set parent ""
      foreach candidate [$feed getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
          if { [string match BUF* [[$driver getMaster] getName]] } {
            set parent [[$driver findITerm A] getNet]
          }
        }
      }
      if { $parent eq "" || $parent eq "NULL" } {
        break
      }
      set feed $parent
    }
    [$buffer findITerm A] connect $feed
  }
}
utl::info FLW 986 "Macro clock buffers: $macro_buffers"

# TRUNK TAPS
# The taps of the clock trunk reach their registers through trees of
# different depth, and a gate tap through its gates. Delay buffers go ahead
# of every tap whose registers' mean arrival at SS is early against a target
# set in the first round: the copies' registers (their pins' arrival plus
# the copy's own insertion), but no later than DDRC_TRUNK_TARGET, and never
# earlier than the latest tap. Later rounds measure again and add only where
# a tap is still more than half a step early.
proc ddrc_tap_nets {net} {
  set nets {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

if { [info exists ::env(DDRC_CLOCK_TRUNK)] && $::env(DDRC_CLOCK_TRUNK) } {
  set delay_master [[ord::get_db] findMaster $::env(DDRC_TRUNK_DELAY)]
  set tap_of {}
  foreach inst [$block getInsts] {
    if { [string match clock_tap_* [$inst getName]] } {
      foreach net [ddrc_tap_nets [[$inst findITerm Y] getNet]] {
        dict set tap_of [$net getName] $inst
      }
    }
  }
  set copy_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "ddrc_copy" } {
      lappend copy_pins [get_pins [$inst getName]/clk]
    }
  }
  set step $::env(DDRC_TRUNK_STEP)
  set added 0
  for { set round 1 } { $round <= $::env(DDRC_TRUNK_ROUNDS) } { incr round } {
    estimate_parasitics -placement
    set sums {}
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" || ![dict exists $tap_of [$net getName]] } {
        continue
      }
      set tap [dict get $tap_of [$net getName]]
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      dict lappend sums $tap [get_property $pin arrival_max_rise]
    }
    set means {}
    dict for {tap arrivals} $sums {
      dict set means $tap [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set copy_arrival [tcl::mathfunc::max {*}[lmap pin $copy_pins {get_property $pin arrival_max_rise}]]
    if { $round == 1 } {
      set target [expr { min($copy_arrival + $::env(DDRC_COPY_INSERTION), $::env(DDRC_TRUNK_TARGET)) }]
      set target [expr { max($target, $latest) }]
    }
    utl::info FLW 973 [format "Trunk round %d: tap means %.1f to %.1f ps, copy pins %.1f ps, target %.1f ps" \
      $round $earliest $latest $copy_arrival $target]
    set inserted 0
    dict for {tap mean} $means {
      set count [expr { int(round(($target - $mean) / $step)) }]
      if { $count < 1 } {
        continue
      }
      set input [[$tap findITerm A] getNet]
      lassign [$tap getLocation] x y
      for { set k 0 } { $k < $count } { incr k } {
        incr added
        set buffer [odb::dbInst_create $block $delay_master clock_delay_$added]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block clock_delay_${added}_net]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
      }
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $input
      incr inserted $count
    }
    if { $inserted == 0 } {
      break
    }
  }
  utl::info FLW 974 "Trunk taps: $added delay buffers"
}

# COPY CLOCK
# Both copies' clock pins hang on one buffer on the compare channel's centre
# line, between the two pins. A chain of buffers from the clock port ahead of
# it brings the pins to the top registers' mean arrival less the copy's own
# insertion (DDRC_COPY_INSERTION, from the copy level's tree), so that the
# registers inside the copies are clocked with the top's.
source $::env(DDRC_FLOW)/copy_clock.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(DDRC_FLOW)/ddrc_flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
# The scan flops are barred only so that synthesis maps to DFFHQN. Repair
# may size them.
# DDRC_TREE_TRIAL = 1 leaves it out, for trials of the tree alone.
unset_dont_use [get_lib_cells {*/SDFH*}]
if { ![info exists ::env(DDRC_TREE_TRIAL)] || !$::env(DDRC_TREE_TRIAL) } {
  repair_timing_helper -setup
  # A hold miss that no buffer mends made the repair spend thousands of
  # buffers at no gain on the first runs, so its buffers are capped. The
  # repair stops with RSZ-0060 at the cap, and what is left is reported
  # below.
  # The hold cells (HB1 to HB4), which the platform bars by name with the
  # weak cells, give more delay per cell than a buffer, so fewer cells stand
  # in the crowded mouth west of the copies (the copy level repairs with
  # them too).
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  if { [catch { repair_timing_helper -hold -max_buffer_percent 5 } message] } {
    utl::warn FLW 962 "Hold repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Supply pins of the tree, repair and hold buffers
global_connect
