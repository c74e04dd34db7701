#!/bin/bash
# Usage: scripts/cell_models.sh DIR, which gets cells.v and extra_cells.v.
set -euo pipefail

out=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Logic and flops come from the cells' Liberty functions. Yosys skips the
# clock gates, whose function is a state table, so they take the model in
# tests/scan.
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
yosys -q -l "$out/models.log" \
  -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $out/cells.v"

# Clock gates from the template, and empty modules for cells that have no
# logic (taps, fillers and decaps).
: > "$out/extra_cells.v"
for vt in R L SL; do
  for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
    sed "s/ICG_CELL/ICG${size}_ASAP7_75t_${vt}/" tests/scan/icg_model.v >> "$out/extra_cells.v"
  done
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_${vt}; endmodule" >> "$out/extra_cells.v"
  done
done
