# Dumps the top's synthesized netlist for flow/copy/pin_order.py: every
# instance pin and port with its net (netlist.tsv), and the top's ports in
# their west-to-east order with their group (ports.tsv).
# Environment: DDRC_TOP_SYNTH_DB (the top's 1_synth.odb), DDRC_FLOW,
# DDRC_PIN_ORDER_DIR (output folder).
read_db $::env(DDRC_TOP_SYNTH_DB)
set block [ord::get_db_block]
set dir $::env(DDRC_PIN_ORDER_DIR)
set f [open $dir/netlist.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $f [join [list I $name $master [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $f [join [list P [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
close $f

source $::env(DDRC_FLOW)/pin_groups.tcl
set f [open $dir/ports.tsv w]
dict for {group names} [ddrc_pin_members $block] {
  foreach name $names {
    puts $f "$group\t$name"
  }
}
close $f
