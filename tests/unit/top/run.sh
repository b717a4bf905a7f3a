#!/bin/sh
# Build the top-level unit testbench with Verilator and run it for each seed.
# Usage: tests/unit/top/run.sh [seed ...]   (from any folder; builds in build/top)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/top/verilator"
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_unit_tb -F "$here/files.f" --Mdir "$build" -o top_unit > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
status=0
for seed in ${*:-1 2 3}; do
  log="$build/seed$seed.log"
  "$build/top_unit" +seed="$seed" > "$log" 2>&1 || true
  if grep -q "^UNIT PASS" "$log" && ! grep -q "ERROR\|Assertion\|%Error" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL ($log)"
    grep -m 10 "ERROR\|UNIT FAIL\|Assertion\|%Error" "$log" || true
    status=1
  fi
done
exit $status
