#!/usr/bin/env bash
# Every landing's checks, at full size and at both levels. Each step is
# run even when an earlier one failed, unless it needs that step's
# result; a step that can't run counts as failed.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
jobs=${CI_JOBS:-8}
passed=0
failed=0
summary=$out/summary.txt
: > "$summary"

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), log $log" | tee -a "$summary"
    tail -20 "$log"
  fi
}

# a sign-off run passes on PASS, OPEN (every miss listed) or PARTIAL
signoff_run() {
  signoff run -j "$jobs" "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

levels=(ldc_partition mudstone_ldc)

# locked limits, design description, testbench and mutants
step lock signoff lock
for level in "${levels[@]}"; do
  step "function-$level" signoff_run "signoff/$level.toml" --only lock,design,bench,mutants \
    --out "$out/function-$level"
done

# the reference model's own tests
step model python3 tests/model/run_tests.py

# flow at full size through placement, each level
step place-ldc_partition make partition-place
step views-ldc_partition make views
step place-mudstone_ldc make top-place

# constraints and taps on each placed design, every mode and corner
for level in "${levels[@]}"; do
  def=build/pnr/$level/place.def
  if [ -f "$def" ]; then
    step "early-$level" signoff_run "signoff/$level.toml" --early "$def" --out "$out/early-$level"
    step "layout-$level" signoff_run "signoff/$level.toml" --only placement,macros,grid \
      -D "layout=build/pnr/$level/place" --out "$out/layout-$level"
  else
    failed=$((failed + 2))
    echo "FAIL early-$level and layout-$level: no placed design" | tee -a "$summary"
  fi
done

# the rest of the flow: clock trees, routing, fill and GDS at both levels
step flow make flow

# floorplan and scan targets on the placed designs
step floorplan make check-floorplan
for level in "${levels[@]}"; do
  step "chains-$level" python3 scripts/check_chains.py "build/pnr/$level/place.def" \
    --lef build/pnr/ldc_partition/views/ldc_partition.lef
done

echo
cat "$summary"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
