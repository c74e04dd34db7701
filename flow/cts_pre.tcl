# CLOCK WIRES
# The clock estimate takes M5's RC, where the trunks run, in place of the
# platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the register file macros and the copies on a
# tree of their own and clock them well before the flops. Their clock pins
# leave the net here; the register files join the register tree after it is
# built, and the copies get a branch of their own. Each pin keeps the name of
# its net's driver in a property, since the tree builder may rename the net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk clk} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set source ""
    foreach bterm [$net getBTerms] {
      set source [list port [$bterm getName]]
    }
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set source [list inst [[$candidate getInst] getName] [[$candidate getMTerm] getName]]
      }
    }
    if { $source eq "" } {
      utl::error FLW 950 "No driver on the clock net of [$inst getName]/$pin"
    }
    odb::dbStringProperty_create $inst ddrc_clock_$pin $source
    $iterm disconnect
  }
}

# CLOCK GATES
# Gates over DDRC_ICG_MAX_SINKS registers are cloned by location.
source $::env(DDRC_FLOW)/icg_split.tcl

# Synthesis maps every gate to ICGx1 in RVT, which took 43 ps of the copy's
# 278 ps at SS (runs/copy-5.rst). DDRC_ICG_MASTER names the gate the tree
# gets instead.
if { [info exists ::env(DDRC_ICG_MASTER)] && $::env(DDRC_ICG_MASTER) ne "" } {
  set icg_master [[ord::get_db] findMaster $::env(DDRC_ICG_MASTER)]
  if { $icg_master eq "NULL" } {
    utl::error FLW 951 "No clock gate master $::env(DDRC_ICG_MASTER)"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      $inst swapMaster $icg_master
      incr swapped
    }
  }
  utl::info FLW 952 "Clock gates on $::env(DDRC_ICG_MASTER): $swapped"
}

# DESIGN RULES AFTER THE SPLIT
# Each clone loads its gate's enable and test enable nets once more, and no
# repair followed the split: the copy's sign-off found 477 pins over the slew
# limit, worst 0.733 ns on a clone's enable (runs/copy-4.rst). The clones
# stand at their groups' centres and are legalized after the tree.
estimate_parasitics -placement
repair_design_helper

# CLOCK TRUNK
# With DDRC_CLOCK_TRUNK set, clk_core is built as placed buffers from the
# port to taps at the register and gate clusters and to the copies' driver,
# and the tree builder works below the register taps only.
if { [info exists ::env(DDRC_CLOCK_TRUNK)] && $::env(DDRC_CLOCK_TRUNK) } {
  source $::env(DDRC_FLOW)/clock_trunk.tcl
}
