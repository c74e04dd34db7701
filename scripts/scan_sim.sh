#!/bin/bash
set -euo pipefail

netlist=${DDRC_NETLIST:-build/flow/results/6_final.v}
database=${DDRC_DB:-}
work=${DDRC_SCAN_WORK:-build/checks/scan_sim}
report=${DDRC_REPORT:-build/reports/scan_sim.txt}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "SCAN FAIL: $*" | tee -a "$report"
  exit 1
}

# NETLIST
# The routed netlist is the flow's own. Before routing, the netlist is
# written from the placed database, whose chains are already stitched.
if [ -n "$database" ]; then
  [ -r "$database" ] || fail "no database at $database"
  netlist=$work/netlist.v
  echo "read_db $database" > "$work/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
  openroad -exit -no_init -no_splash -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "no netlist written from $database, see $work/write_netlist.log"
fi
[ -r "$netlist" ] || fail "no netlist at $netlist"

# CHAINS
# Lengths and inversions come from a trace of the netlist itself.
DDRC_NETLIST=$netlist DDRC_CHAINS=$work/chains.svh DDRC_SHIFT_NETLIST=$work/shift.v \
  openroad -exit -no_init -no_splash -threads 4 scripts/scan_trace.tcl > "$work/trace.log" 2>&1 \
  || { grep -E '^FAIL' "$work/trace.log" >> "$report" || true; fail "chain trace failed, see $work/trace.log"; }

# CELL MODELS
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
yosys -q -l "$work/models.log" \
  -p "read_liberty -ignore_miss_func ${libs[*]}; write_verilog -noattr $work/cells.v" \
  || fail "cell models could not be built, see $work/models.log"

# Clock gates from the template, and empty modules for cells that have no
# logic (taps, fillers and decaps).
: > "$work/extra_cells.v"
for vt in R L SL; do
  for size in x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC; do
    sed "s/ICG_CELL/ICG${size}_ASAP7_75t_${vt}/" tests/scan/icg_model.v >> "$work/extra_cells.v"
  done
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_${vt}; endmodule" >> "$work/extra_cells.v"
  done
done

# SIMULATION
# The flops update in the NBA region and the clock tree is combinational, so
# every flop of a clock samples its neighbour's old value without delays.
# The C++ of some 40,000 cell instances is compiled without optimization,
# which takes the build from half an hour to about six minutes. The run
# itself takes seconds.
rm -rf "$work/obj"
verilator --binary -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ddrc_scan_tb -j 4 --build-jobs 4 --x-assign fast --x-initial fast \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$work/obj" -I"$work" \
  "$work/cells.v" "$work/extra_cells.v" "$work/shift.v" tests/scan/ddrc_scan_tb.sv \
  > "$work/compile.log" 2>&1 \
  || fail "the testbench did not build, see $work/compile.log"
"$work/obj/Vddrc_scan_tb" > "$work/sim.log" 2>&1 || fail "the simulation stopped, see $work/sim.log"

# REPORT
{
  echo "Scan shift simulation of $netlist"
  echo
  echo "Chains are traced in the netlist from each scan input through buffers,"
  echo "inverters and scan flops. The testbench shifts at 100 MHz with scan_en and"
  echo "test_mode high. Each chain is filled with its length in pseudo-random bits,"
  echo "and the next 128 bits must leave it at scan_out after exactly that many"
  echo "edges, inverted where the chain inverts. Only the cells that reach a scan"
  echo "input, a clock pin, a scan enable or a scan output are simulated. The"
  echo "other nets are left undriven, so a chain that still depends on functional"
  echo "logic loses its pattern."
  grep -h '^shift netlist' "$work/trace.log"
  echo
  printf '%-14s %-14s %-10s %7s %8s %8s %7s\n' "scan in" "scan out" clock flops inverts checked errors
  awk '
    FNR == NR && /^scan_in/ { name[count++] = $1 " " $2 " " $3; next }
    /^CHAIN/ { split(name[$2], part, " ")
               printf "%-14s %-14s %-10s %7d %8s %8d %7d\n", part[1], part[2], part[3], $4, ($6 ? "yes" : "no"), $8, $10 }
  ' "$work/trace.log" "$work/sim.log"
  echo
  grep -h 'scan flops on the chains' "$work/trace.log"
  grep -xE 'SCAN (PASS|FAIL)' "$work/sim.log" || echo "SCAN FAIL: no result in $work/sim.log"
} >> "$report"
cat "$report"

grep -qx 'SCAN PASS' "$work/sim.log" || exit 1
exit 0
