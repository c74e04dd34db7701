# CLOCK WIRES
# Clock nets run on M5 and above, so their estimate uses M5's RC and not the
# platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the register file macros on a tree of their own
# and clock them well before the flops. Their clock pins leave the net here
# and join the register tree after it is built. Each pin keeps the name of
# its net in a property.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    odb::dbStringProperty_create $inst ddrc_clock_$pin [$net getName]
    $iterm disconnect
  }
}

# FENCES DURING THE TREE
# The clock buffers join no group. While the tree is built and legalized the
# copy fences admit other cells, so that a buffer placed inside one stays there.
foreach region [$block getRegions] {
  if { [$region getRegionType] eq "EXCLUSIVE" } {
    $region setRegionType INCLUSIVE
    odb::dbIntProperty_create $region ddrc_exclusive 1
  }
}
