# Instance name as in the netlist, without the escapes that a flattened
# name carries in the database.
proc ddrc_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc ddrc_find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [ddrc_name $inst]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "Expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
