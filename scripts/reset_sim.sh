#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_sim
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$out/sim" -s ddrc_reset_tb $files rtl/models/*.sv tests/reset/ddrc_reset_tb.sv 2>&1 | tee "$out/compile.log"
vvp -n "$out/sim" | tee "$out/run.log"
grep -q "RESET X CHECK PASS" "$out/run.log"
