#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the slice unit testbench
# ============================================================================
# Usage: tests/unit/slice/run.sh [SEED ...]   (default seeds 1 2 3)

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="$root/build/slice/unit"

mkdir -p "$build"
cd "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module slice_unit_tb -F "$here/slice_unit.f" -o slice_unit > build.log 2>&1 \
  || { tail -20 build.log; exit 1; }

passed=0
failed=0
if [ "$#" -eq 0 ]; then
  set -- 1 2 3
fi

for seed in "$@"; do
  ./obj_dir/slice_unit +seed="$seed" > "run_$seed.log" 2>&1 || true
  if grep -q '^BENCH PASS$' "run_$seed.log" && ! grep -q -E 'BENCH FAIL|^ERROR|%Error' "run_$seed.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed failed, see $build/run_$seed.log"
    grep -m 5 -E 'ERROR|Error|FAIL' "run_$seed.log" || true
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
