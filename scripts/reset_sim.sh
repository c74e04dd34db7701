#!/usr/bin/env bash
# Four-state reset simulation in Icarus of the two-level netlists, or of the
# RTL with "scripts/reset_sim.sh rtl".
set -euo pipefail
cd "$(dirname "$0")/.."

source=${1:-netlist}
netlist=${DDRC_NETLIST:-build/flow/results/6_final.v}
copy_netlist=${DDRC_COPY_NETLIST:-build/copy/results/6_final.v}
database=${DDRC_DB:-}
copy_database=${DDRC_COPY_DB:-}
work=${DDRC_RESET_WORK:-build/checks/reset_sim}
report=${DDRC_REPORT:-build/reports/reset_sim.txt}
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "RESET X CHECK FAIL: $*" | tee -a "$report"
  exit 1
}

# SOURCES
if [ "$source" = rtl ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  title="RTL of design.json"
else
  # Before routing, each level's netlist is written from its placed
  # database.
  write_netlist() {
    local level=$1 db=$2
    [ -r "$db" ] || fail "no $level database at $db"
    printf 'read_db %s\nwrite_verilog %s\n' "$db" "$work/$level.v" > "$work/write_$level.tcl"
    openroad -exit -no_init -no_splash -threads 4 "$work/write_$level.tcl" > "$work/write_$level.log" 2>&1 \
      || fail "no netlist written from $db, see $work/write_$level.log"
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
  grep -q '^module ddrc_copy\b' "$copy_netlist" || fail "$copy_netlist defines no module ddrc_copy"

  # Cells from their Liberty functions, which keep X where a cell's inputs
  # leave its output open. Both copies link to the copy's netlist.
  scripts/cell_models.sh "$work" > "$work/models.out" 2>&1 \
    || fail "cell models could not be built, see $work/models.log"
  files="$work/cells.v $work/extra_cells.v $copy_netlist $netlist"
  title="netlists $netlist and $copy_netlist (both copies)"
fi

# SIMULATION
iverilog -g2012 -o "$work/sim" -s ddrc_reset_tb $files rtl/models/*.sv tests/reset/ddrc_reset_tb.sv \
  > "$work/compile.log" 2>&1 || fail "the testbench did not build, see $work/compile.log"
vvp -n "$work/sim" > "$work/run.log" 2>&1 || fail "the simulation stopped, see $work/run.log"

# REPORT
{
  echo "Four-state reset simulation of the $title"
  echo
  echo "Every flop and memory starts unknown. The lane resets rise after 12 core"
  echo "cycles, the core reset 4 cycles later and dfi_init_complete 8 cycles after"
  echo "that, with the AXI and register ports idle. From the fourth core cycle"
  echo "after the core reset, none of the 42 control outputs (AXI ready, valid and"
  echo "last, register acknowledge, error and interrupt, DFI chip selects, read and"
  echo "write data enables and DFI status) may be unknown for 400 cycles."
  echo
  grep -E '^unknown control output' "$work/run.log" || true
  grep -E '^RESET X CHECK (PASS|FAIL)' "$work/run.log" || echo "RESET X CHECK FAIL: no result in $work/run.log"
} > "$report"
cat "$report"
grep -q '^RESET X CHECK PASS' "$work/run.log"
