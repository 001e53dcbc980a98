#!/usr/bin/env bash
# Build the top-level testbench once and run every run of it
#
#   tests/run_bench.sh                 the runs listed in designs/mudstone_ldc.json
#   tests/run_bench.sh '+test=roll5'   the given runs only
#
#   START=random    registers and memories start at random (seed SEED, default 1)
#   START=ones      they start at all ones
#   JOBS=N          N runs at a time; times are then longer than alone
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD_DIR:-/var/cache/mudstone/h5}
design=${BENCH_DESIGN:-$root/designs/mudstone_ldc.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
initial_state=${START:-}
seed=${SEED:-1}
jobs=${JOBS:-1}
cd "$root"

# sources, runs and the core clock period from the design description
mapfile -t sources < <(python3 - "$design" "$kit" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
kit = sys.argv[2]
cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
memories = os.path.join(kit, "sg13g2_sram", "verilog")
files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
         os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
for name in design["macros"]:
    model = os.path.join(memories, name + ".v")
    if os.path.exists(model):
        files.append(model)
files += design["files"] + design["bench"]["files"]
print("\n".join(files))
EOF
)
bench_top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

options=()
start=()
objects=$build/obj
case $initial_state in
  '') ;;
  random) start=("+verilator+seed+$seed" "+verilator+rand+reset+2") ;;
  ones) start=("+verilator+rand+reset+1") ;;
  *) echo "START is random or ones"; exit 2 ;;
esac
if [ -n "$initial_state" ]; then
  options=(--x-assign unique --x-initial unique)
  objects=$build/obj_unique
fi

mkdir -p "$build/runs"
echo "building $bench_top in $objects"
started=$(date +%s%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style "${options[@]}" \
    --top-module "$bench_top" -Mdir "$objects" -o bench \
    "${sources[@]}" > "$objects.log" 2>&1; then
  tail -n 30 "$objects.log"
  echo "FAIL build"
  exit 1
fi
echo "built in $(( ($(date +%s%N) - started) / 1000000000 )) s"

# one run: its log, and a line with verdict, milliseconds and figure
run_one() {
  local run=$1 name log status started milliseconds verdict figure
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/runs/$(echo "$name" | tr / _).log
  read -r -a arguments <<< "$run"
  started=$(date +%s%N)
  status=0
  "$objects/bench" "${arguments[@]}" "${start[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - started) / 1000000 ))
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  fi
  figure=$(grep -e '^FIGURE [a-z0-9_]*_px_per_cycle' "$log" | cut -d' ' -f2,3 | tr '\n' ' ' || true)
  printf '%s %d %s %s\n' "$verdict" "$milliseconds" "$name" "$figure"
}
export -f run_one
export build objects period
export start_words="${start[*]}"

results=$build/results.txt
: > "$results"
for run in "${runs[@]}"; do
  printf '%s\n' "$run"
done | xargs -d '\n' -P "$jobs" -I{} bash -c 'start=($start_words); run_one "$1"' _ {} >> "$results"

failed=0
total=0
while read -r verdict milliseconds name figure; do
  printf '%-4s %-45s %4d.%01d s %s\n' "$verdict" "$name" $((milliseconds / 1000)) \
    $((milliseconds % 1000 / 100)) "$figure"
  total=$((total + milliseconds))
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done < "$results"
printf 'runs took %d.%01d s together\n' $((total / 1000)) $((total % 1000 / 100))
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
