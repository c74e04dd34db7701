# The netlist of one level's database and, for a database without
# extraction, a SPEF of its wires estimated from placement.
set database $::env(DDRC_DB)
set netlist $::env(DDRC_NETLIST_OUT)
set spef ""
if { [info exists ::env(DDRC_SPEF_OUT)] } {
  set spef $::env(DDRC_SPEF_OUT)
}
if { ![file readable $database] } {
  puts "FAIL export: no database at $database"
  exit 1
}

# The typical Liberty gives the session its units and pin directions.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist

# ASAP7 has one set of layer values for every corner, so one SPEF serves
# both.
if { $spef ne "" } {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
