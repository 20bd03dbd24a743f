#!/usr/bin/env bash
# Landing checks: sign-off's function checks, the BIST status crossing, the
# partition's abstract, the top through placement, early constraint checks and
# the floorplan checker.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "-- $name FAILED in $((SECONDS - start)) s"
  fi
}

top_odb=build/ifu/results/asap7/ifu/base/3_place.odb
partition_odb=build/ifu_predictor/results/asap7/ifu_predictor/base/3_place.odb

# function
step function signoff run signoff/ifu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci/function
step status_crossing make check-status-crossing

# layout through placement; the top's rule builds the partition and its views
# first, here from the partition's clock tree to keep the landing run short
step place make place LEVEL=ifu VIEW_STAGE=4_cts

# constraints and taps on the placed databases
step early_partition signoff run signoff/ifu_predictor.toml --early "$partition_odb" --out build/signoff_ci/early_partition
step early_top signoff run signoff/ifu.toml --early "$top_odb" --out build/signoff_ci/early_top

# floorplan and scan targets
step floorplan_partition make check LEVEL=ifu_predictor
step floorplan_top make check LEVEL=ifu

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
