#!/bin/bash
set -euo pipefail

netlist=${DDRC_NETLIST:-build/flow/results/6_final.v}
copy_netlist=${DDRC_COPY_NETLIST:-build/copy/results/6_final.v}
database=${DDRC_DB:-}
copy_database=${DDRC_COPY_DB:-}
work=${DDRC_SCAN_WORK:-build/checks/scan_sim}
report=${DDRC_REPORT:-build/reports/scan_sim.txt}
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "SCAN FAIL: $*" | tee -a "$report"
  exit 1
}

# NETLISTS
# The routed netlists are the flows' own. Before routing, each level's
# netlist is written from its placed database, whose chains are already
# stitched.
write_netlist() {
  local level=$1 source=$2
  [ -r "$source" ] || fail "no $level database at $source"
  echo "read_db $source" > "$work/write_$level.tcl"
  echo "write_verilog $work/$level.v" >> "$work/write_$level.tcl"
  openroad -exit -no_init -no_splash -threads 4 "$work/write_$level.tcl" > "$work/write_$level.log" 2>&1 \
    || fail "no netlist written from $source, see $work/write_$level.log"
}
if [ -n "$database" ]; then
  write_netlist top "$database"
  netlist=$work/top.v
fi
if [ -n "$copy_database" ]; then
  write_netlist copy "$copy_database"
  copy_netlist=$work/copy.v
fi
[ -r "$netlist" ] || fail "no top netlist at $netlist"
[ -r "$copy_netlist" ] || fail "no copy netlist at $copy_netlist"

# CHAINS
# Lengths and inversions come from a trace of the netlists themselves.
DDRC_NETLIST=$netlist DDRC_COPY_NETLIST=$copy_netlist DDRC_CHAINS=$work/chains.svh DDRC_SHIFT_NETLIST=$work/shift.v \
  openroad -exit -no_init -no_splash -threads 4 scripts/scan_trace.tcl > "$work/trace.log" 2>&1 \
  || { grep -E '^FAIL' "$work/trace.log" >> "$report" || true; fail "chain trace failed, see $work/trace.log"; }

# CELL MODELS
scripts/cell_models.sh "$work" > "$work/models.out" 2>&1 \
  || fail "cell models could not be built, see $work/models.log"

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
  echo "Scan shift simulation of $netlist with both copies from $copy_netlist"
  echo
  echo "Both copies are linked to the copy's netlist and the block is flattened."
  echo "Chains are traced from each scan input through buffers, inverters and scan"
  echo "flops. Core chains 0 to 4 must stay in copy A, 5 to 9 in copy B, 10 to 15"
  echo "in the top, and each lane chain in its lane. The testbench shifts at"
  echo "100 MHz with scan_en and test_mode high. Each chain is filled with its"
  echo "length in pseudo-random bits, and the next 128 bits must leave it at"
  echo "scan_out after exactly that many edges, inverted where the chain inverts."
  echo "Only the cells that reach a scan input, a clock pin, a scan enable or a"
  echo "scan output are simulated. The other nets are left undriven, so a chain"
  echo "that still depends on functional logic loses its pattern."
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
