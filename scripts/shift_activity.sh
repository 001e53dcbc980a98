#!/usr/bin/env bash
# Value changes of the whole block in the testbench's shift run, on the
# final netlists of both levels
#
#   PARTITION_NETLIST, TOP_NETLIST   inputs
#   SHIFT_DIR       folder for the run and its VCD
#   SIMULATE        the simulator's recipe for a random start, from flow/power.mk
#   SHIFT_FROM_NS, SHIFT_DUMP_NS   dump window, 20000 and 1000 ns unless set
#   FLOW_THREADS, SHIFT_SEED, SHIFT_TIMEOUT   4, 1 and 1800 s unless set
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?run through flow/power.mk, which sets the simulator recipe}"
out=$(mkdir -p "${SHIFT_DIR:?}" && cd "$SHIFT_DIR" && pwd)
threads=${FLOW_THREADS:-4}
seed=${SHIFT_SEED:-1}
limit=${SHIFT_TIMEOUT:-1800}
from=${SHIFT_FROM_NS:-20000}
length=${SHIFT_DUMP_NS:-1000}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
for input in "$PARTITION_NETLIST" "$TOP_NETLIST"; do
  [ -f "$input" ] || { echo "shift activity: no $input"; exit 1; }
done
rm -f "$out/shift.vcd"

# The bench is wrapped so that only a window of the run is dumped.
cat > "$out/shift_window.sv" <<WRAPPER
\`timescale 1ns / 1ps
module shift_window;
  mudstone_tb bench ();
  initial begin
    #$from;
    \$dumpfile("$out/shift.vcd");
    \$dumpvars(0, bench.dut);
    #$length;
    \$dumpoff;
  end
endmodule
WRAPPER

{
  echo "+test=shift"
  printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$(realpath "$PARTITION_NETLIST")" "$(realpath "$TOP_NETLIST")" \
    "$root/tb/mudstone_tb_pkg.sv" "$root/tb/mudstone_tb.sv" "$out/shift_window.sv"
} > "$out/files.f"

# Every register of the block starts at a random value, as a tester's
# pattern would leave it, so that the shift toggles the chains throughout.
status=0
timeout -k 30 "$limit" taskset -c "0-$((threads - 1))" \
  bash -c "$SIMULATE" simulate "$out/files.f" shift_window "$seed" "$out/run.log" mudstone_ldc > /dev/null || status=$?
if [ $status -ne 0 ] || [ "$(grep -c '^BENCH PASS$' "$out/run.log")" -ne 1 ] || [ ! -s "$out/shift.vcd" ]; then
  [ $status -eq 124 ] && echo "shift activity: timed out after $limit s"
  grep -E 'ERROR|FAIL' "$out/run.log" | head -20 || true
  echo "shift activity: FAIL (exit $status), log $out/run.log"
  exit 1
fi
echo "shift activity: $(grep '^shifted' "$out/run.log"), $length ns dumped from $from ns into $out/shift.vcd"
