#!/usr/bin/env bash
# ============================================================================
# run.sh : parser lane unit testbench runs
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_BUILD:-$root/build/lane/verilator}
mkdir -p "$build"

cd "$root"
verilator --binary --timing --assert -j 2 -Wno-fatal \
  --top-module lane_tb -f tests/unit/lane/lane.f \
  -Mdir "$build" -o lane_tb > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }

runs=(
  "+seed=1"
  "+seed=2 +users=1"
  "+seed=3 +users=2 +ready=40 +carry=30"
  "+seed=4 +users=3"
  "+seed=5 +users=4 +small=40 +open=20"
  "+seed=6 +users=6 +psdus=10 +same=20"
  "+seed=7 +users=3 +lost=60 +delay=80"
  "+seed=8 +users=2 +rate=1620"
  "+seed=9 +users=2 +rate=540"
  "+seed=10 +users=3 +rate=540"
  "+seed=11 +users=2 +reset_at=900"
  "+seed=12 +users=4 +reset_at=1500"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  timeout 120 "$build/lane_tb" $run > "$build/$name.log" 2>&1 || true
  if grep -qx 'BENCH PASS' "$build/$name.log" && ! grep -q -E 'BENCH FAIL|%Error' "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass $run: $(grep 'words per cycle' "$build/$name.log" | sed 's/lane_tb: //')"
  else
    failed=$((failed + 1))
    echo "FAIL $run (log $build/$name.log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
