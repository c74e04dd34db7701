set block [ord::get_db_block]

# LANE CLOCK TREES
source $::env(DDRC_FLOW)/lane_trees.tcl

# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net of its old net's tree whose driver
# stands nearest to the pin.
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
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers $inst
      } else {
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

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set property [odb::dbStringProperty_find $inst ddrc_clock_$pin]
    if { $property eq "NULL" } {
      continue
    }
    set source [$property getValue]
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
      utl::error FLW 951 "Clock source $source of [$inst getName]/$pin has no net"
    }
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]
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
      lassign [$driver getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best_distance eq "" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    odb::dbProperty_destroy $property
  }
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
unset_dont_use [get_lib_cells {*/SDFH*}]
repair_timing_helper -setup
# A hold miss that no buffer mends made the repair spend thousands of
# buffers at no gain on the first runs, so its buffers are capped. The
# repair stops with RSZ-0060 at the cap, and what is left is reported below.
if { [catch { repair_timing_helper -hold -max_buffer_percent 5 } message] } {
  utl::warn FLW 962 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Supply pins of the tree, repair and hold buffers
global_connect
