source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DDRC_ECO_IN) 4_cts.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
# The routed wires, extracted with the platform's rules, stand in for the
# estimates that the flow used up to global routing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_before.spef
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

# REPAIR
# Slew and capacitance first, then setup and hold, as the flow does after
# the tree. Each cell's master is kept so that only new and resized cells
# move in legalization.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Every violating endpoint is worked on, not the flow's first fifth. Hold is
# repaired to 5 ps, the margin that flat timing of both levels needs inside
# the copy: the inserted buffers' nets have no extracted parasitics, and at
# the flow's 15 ps the repair of copy-8 kept inserting buffers on an endpoint
# that its estimates could no longer move (657 buffers at +7.1 ps).
set ::env(TNS_END_PERCENT) 100
set ::env(HOLD_SLACK_MARGIN) 5
# Long wires get repeaters too. The response outputs' registers stand up to
# 250 um from their pins, and on copy-8 such a wire ran unbuffered from the
# register's inverter to the output buffer (143 ps of wire, 427 ps of slew
# at SS); buffered every 100 um, resp[124] read +16.8 ps on the old wires'
# extraction where it had read -132.8 (runs/copy-10.rst). At 150 um the
# repair found 23 long wires and left resp[124] at -123.9 ps. It warns that
# lengths under 151 um add wire delay (RSZ-0065).
set design_args [list -verbose]
if { [info exists ::env(DDRC_ECO_MAX_WIRE_LENGTH)] && $::env(DDRC_ECO_MAX_WIRE_LENGTH) ne "" } {
  lappend design_args -max_wire_length $::env(DDRC_ECO_MAX_WIRE_LENGTH)
}
append_env_var design_args CAP_MARGIN -cap_margin 1
append_env_var design_args SLEW_MARGIN -slew_margin 1
log_cmd repair_design {*}$design_args
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LEGALIZATION
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
utl::info FLW 980 "ECO changed [llength $changed] cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# REROUTE
# Every net on a new or resized cell loses its wires and is routed again,
# and so does every net on the cells that abut them. A neighbour's pin
# access changes with the new cell, and the router stops on a routed pin that
# has lost its access point (DRT-1231); flow/copy/eco_route.tcl takes up any
# that remain.
set reach [expr { round(0.2 * [$block getDbUnitsPerMicron]) }]
set by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set touched [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict set touched [$inst getName] $inst
  if { ![dict exists $by_row [$box yMin]] } {
    continue
  }
  foreach entry [dict get $by_row [$box yMin]] {
    lassign $entry west east other
    if { $east >= [$box xMin] - $reach && $west <= [$box xMax] + $reach } {
      dict set touched [$other getName] $other
    }
  }
}
set nets {}
foreach inst [dict values $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "ECO reroutes [dict size $nets] nets"
global_route -end_incremental
global_connect
write_db $::env(DDRC_ECO_OUT)
