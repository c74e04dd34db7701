# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the supply mesh (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Repair, hold and fill cells added after the power grid need their supply
# pins tied before the database is written.
global_connect

# SCAN PORT BUFFER NAMES
# Top-level names built from a bit of a port (scan_in[0]_buffer) come back
# from the flow's own SPEF as unknown instances (STA-1648), which leaves
# their nets without parasitics. Databases stitched before the scan script
# named them without brackets are renamed here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^scan_(in|out)\[[0-9]+\]_buffer$} $name] } {
    $inst rename [string map {[ _ ] ""} $name]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [regexp {^scan_(in|out)\[[0-9]+\]_chain$} $name] } {
    $net rename [string map {[ _ ] ""} $name]
  }
}
