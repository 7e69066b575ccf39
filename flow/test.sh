#!/usr/bin/env bash
# the test command: every step runs, and the last line counts the failures
set -uo pipefail
cd "$(dirname "$0")/.."

export BUILD=${BUILD:-build}

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

mkdir -p "$BUILD"
step lock signoff lock

# the partition's flow and the top's synthesis run beside the testbench
( make partition-ci > $BUILD/ci_partition_flow.log 2>&1; echo $? > $BUILD/ci_partition_flow.rc ) &
partition_job=$!
( make top-synth > $BUILD/ci_top_synth.log 2>&1; echo $? > $BUILD/ci_top_synth.rc ) &
top_job=$!

# the partition's bench beside the top's, which with coverage and mutants takes longest
( signoff run signoff/swizzler_partition.toml --only lock,design,bench -j 3 --out $BUILD/signoff/ci-swizzler_partition \
  > $BUILD/ci_bench_partition.log 2>&1; echo $? > $BUILD/ci_bench_partition.rc ) &
bench_job=$!

step bench-top signoff run signoff/swizzler.toml --only lock,design,bench,coverage,mutants -j 8 --out $BUILD/signoff/ci-swizzler
step xcheck make xcheck
step xcheck-bad make xcheck-bad

job_done() {
  tail -30 "$1.log"
  [ "$(cat "$1.rc" 2>/dev/null)" = 0 ]
}

wait $bench_job
step bench-partition job_done $BUILD/ci_bench_partition

wait $top_job
step top-synth job_done $BUILD/ci_top_synth
step early-top signoff run signoff/swizzler.toml --early $BUILD/swizzler/synth/netlist.v -j 4 --out $BUILD/signoff/ci-early-swizzler

wait $partition_job
step partition-flow job_done $BUILD/ci_partition_flow
step early-partition signoff run signoff/swizzler_partition.toml --early $BUILD/swizzler_partition/layout/detail_place.odb -j 8 --out $BUILD/signoff/ci-early-swizzler_partition
placed=$BUILD/swizzler_partition/layout/detail_place.odb
step scan-sim-partition make scan-sim-partition SCAN_PARTITION_DB=$placed
step scan-sim-bad make scan-sim-bad SCAN_PARTITION_DB=$placed
# the ECO's macro check, here on the placed partition against its floorplan, and on a copy
# with one slot SRAM moved, which must fail
step frozen-macros make -s frozen-macros-eco frozen-macros-eco-bad \
  FROZEN_MACROS_START=$BUILD/swizzler_partition/layout/floorplan.odb FROZEN_MACROS_DB=$placed

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
