# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the supply mesh (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Repair, hold and fill cells added after the power grid need their supply
# pins tied before the database is written.
global_connect
