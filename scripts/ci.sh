#!/usr/bin/env bash
# Every landing's checks, at full size and at both levels. Each step is
# run even when an earlier one failed, unless it needs that step's
# result; a step that can't run counts as failed.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

# The function checks and the layout run side by side. The layout stages
# always take the flow's fixed 8 threads (Makefile), and the function
# checks and the other layout steps take CI_JOBS.
jobs=${CI_JOBS:-7}

# Coverage counts from RTL freeze on; CI_COVERAGE=0 leaves it out.
coverage=${CI_COVERAGE:-1}

levels=(ldc_partition mudstone_ldc)

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $log" | tee -a "$summary"
    tail -20 "$log"
    return 1
  fi
}

# a step that can't run because an earlier one failed
skipped() {
  echo "FAIL $1: $2" | tee -a "$summary"
}

# a sign-off run passes on PASS, OPEN (every miss listed) or PARTIAL
signoff_run() {
  signoff run -j "$jobs" "$@"
}

# The router's own report, read with the pending list. Its last pass must
# be the one that the report holds, or the report can't be judged.
# router_drc LEVEL [REPORT LOG]
router_drc() {
  python3 - "$1" "${2:-build/pnr/$1/route_drc.rpt}" "${3:-build/pnr/$1/route.log}" signoff/pending <<'EOF'
import re
import sys

level, report, log, pending = sys.argv[1:]


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


listed = []
for line in open(pending):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    name, check, item = (words[0].split(":", 2) + ["", ""])[:3]
    if check == "routing" and matches(name, level):
        listed.append(item or "*")

blocks = open(report).read().split("violation type: ")[1:]
violations = []
for block in blocks:
    layer = re.search(r" on Layer (\S+)", block)
    if not layer:
        sys.exit(f"{report}: a violation without its layer: {block.splitlines()[0]}")
    violations.append(f"rules/{block.splitlines()[0].strip()}/{layer.group(1)}")

counts = re.findall(r"Number of violations = (\d+)", open(log).read())
if not counts:
    sys.exit(f"{log}: no violation count from the router")
if int(counts[-1]) != len(violations):
    sys.exit(f"{log}: the router's last pass left {counts[-1]} violations, {report} lists {len(violations)}")

open_items = [item for item in violations if not any(matches(row, item) for row in listed)]
for item in sorted(set(open_items)):
    print(f"{level}: {open_items.count(item)} x {item}, not in signoff/pending")
print(f"{level}: {len(violations)} router violations, {len(open_items)} not listed")
sys.exit(1 if open_items else 0)
EOF
}

function_checks() {
  local checks=lock,design,bench,mutants
  [ "$coverage" = 1 ] && checks+=,coverage
  for level in "${levels[@]}"; do
    step "function-$level" signoff_run "signoff/$level.toml" --only "$checks" --out "$out/function-$level"
  done

  # the reference model's own tests
  step model python3 tests/model/run_tests.py

  # the unit benches
  step unit make unit

  # the antenna check on its test layout, which it must refuse
  step antenna-bad make check-antenna-bad
}

layout_checks() {
  # flow at full size through placement, each level
  step place-ldc_partition make partition-place THREADS="$jobs"
  step views-ldc_partition make views THREADS="$jobs"
  step place-mudstone_ldc make top-place THREADS="$jobs"

  # constraints and taps on each placed design, every mode and corner
  for level in "${levels[@]}"; do
    def=build/pnr/$level/place.def
    if [ -f "$def" ]; then
      step "early-$level" signoff_run "signoff/$level.toml" --early "$def" --out "$out/early-$level"
      step "layout-$level" signoff_run "signoff/$level.toml" --only placement,macros,grid \
        -D "layout=build/pnr/$level/place" --out "$out/layout-$level"
    else
      skipped "early-$level" "no placed design"
      skipped "layout-$level" "no placed design"
    fi
  done

  # the rest of the flow: clock trees, routing, fill and GDS at both levels
  if step flow make flow THREADS="$jobs"; then
    # the routed layouts against sign-off's own checks, and the router's count
    for level in "${levels[@]}"; do
      step "routed-$level" signoff_run "signoff/$level.toml" \
        --only routing,macros,grid,slack,constrained,exceptions,sdc,placement --out "$out/routed-$level"
      step "router-drc-$level" router_drc "$level"
    done

    # the final netlists against the RTL
    step equiv make equiv THREADS="$jobs"

  else
    for level in "${levels[@]}"; do
      skipped "routed-$level" "the flow did not finish"
      skipped "router-drc-$level" "the flow did not finish"
    done
    skipped equiv "the flow did not finish"
  fi

  # floorplan and scan targets on the placed designs
  step floorplan make check-floorplan THREADS="$jobs"
  for level in "${levels[@]}"; do
    step "chains-$level" python3 scripts/check_chains.py "build/pnr/$level/place.def" \
      --lef build/pnr/ldc_partition/views/ldc_partition.lef
  done
}

step lock signoff lock
function_checks &
layout_checks &
wait

passed=$(grep -c '^PASS' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo
cat "$summary"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
