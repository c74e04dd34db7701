#!/bin/sh
# Usage: scripts/run_models.sh [model ...]   (default: every protocol model)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300

if [ $# -eq 0 ]; then
  set -- messages pipeline
fi

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "MODEL FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build"
failed=0

for name in "$@"; do
  source="$root/model/protocol/$name.m"
  log="$build/$name.log"

  if [ ! -f "$source" ]; then
    echo "MODEL FAIL $name: $source not found"
    failed=1
    continue
  fi

  # Deadlock means a state with no enabled rule. Each model has an idle rule
  # that is enabled only when every transaction has completed.
  if ! rumur --quiet --threads $threads --deadlock-detection stuck --pack-state off \
      --colour off --output "$build/$name.c" "$source"; then
    echo "MODEL FAIL $name: rumur could not translate the model"
    failed=1
    continue
  fi

  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "MODEL FAIL $name: the verifier did not compile"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "MODEL FAIL $name: no result within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "MODEL FAIL $name: exit status $status, see $log"
    grep -E -A 2 'error trace for the error|violated' "$log" | head -n 6
    failed=1
  else
    echo "MODEL PASS $name: $states (${seconds} s)"
  fi
done

exit $failed
