#!/usr/bin/env bash
# Scan shift simulation of the stitched netlists: the partition, the top with
# its partitions passing the chains through, and the whole block
#
#   PARTITION_NETLIST, PARTITION_CHAINS, TOP_NETLIST, TOP_CHAINS   inputs
#   SCAN_DIR        folder for the runs
#   SIMULATE        the simulator's recipe, from flow/checks.mk
#   FLOW_THREADS, SCAN_SEED, SCAN_TIMEOUT   4, 1 and 1800 s a run unless set
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?run through flow/checks.mk, which sets the simulator recipe}"
out=${SCAN_DIR:?}
threads=${FLOW_THREADS:-4}
seed=${SCAN_SEED:-1}
limit=${SCAN_TIMEOUT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
for input in "$PARTITION_NETLIST" "$PARTITION_CHAINS" "$TOP_NETLIST" "$TOP_CHAINS"; do
  [ -f "$input" ] || { echo "scan sim: no $input"; exit 1; }
done

cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

# run NAME BENCH CHAIN_MAP_ARGUMENTS -- SOURCES
run() {
  local name=$1 bench=$2 folder=$out/$1 status=0
  shift 2
  local map=()
  while [ "$1" != "--" ]; do map+=("$1"); shift; done
  shift
  mkdir -p "$folder"
  python3 "$root/tests/scan/chain_map.py" "$folder/chain_map.svh" "${map[@]}"
  {
    echo "+incdir+$folder"
    echo "+incdir+$root/tests/scan"
    echo "$root/tests/scan/$bench.sv"
    printf '%s\n' "${cells[@]}" "$@"
  } > "$folder/files.f"

  # The simulator sizes its thread pool by the processors it may use.
  timeout -k 30 "$limit" taskset -c "0-$((threads - 1))" \
    bash -c "$SIMULATE" simulate "$folder/files.f" "$bench" "$seed" "$folder/run.log" > /dev/null || status=$?
  if [ $status -eq 0 ] && [ "$(grep -c '^SCAN PASS$' "$folder/run.log")" -eq 1 ] &&
     ! grep -q 'SCAN FAIL' "$folder/run.log"; then
    echo "scan sim $name: PASS, $(grep 'bits compared' "$folder/run.log")"
    return 0
  fi
  [ $status -eq 124 ] && echo "scan sim $name: timed out after $limit s"
  grep -E 'wrong|gave|holds|SCAN FAIL' "$folder/run.log" | head -20 || true
  echo "scan sim $name: FAIL (exit $status), log $folder/run.log"
  return 1
}

failed=0
run ldc_partition scan_partition_tb "$PARTITION_CHAINS" -- "$PARTITION_NETLIST" || failed=1
run mudstone_ldc scan_block_tb "$TOP_CHAINS" -- "$root/tests/scan/ldc_partition.sv" "$TOP_NETLIST" || failed=1
run block scan_block_tb "$TOP_CHAINS" --partition "$PARTITION_CHAINS" -- "$TOP_NETLIST" "$PARTITION_NETLIST" || failed=1
exit $failed
