#!/usr/bin/env bash
# Build and run one unit testbench: tests/unit/run.sh UNIT
set -euo pipefail

unit=${1:?usage: tests/unit/run.sh UNIT}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/unit}/$unit
partition=$root/rtl/partition

case $unit in
  ldc_config)
    sources=("$partition/ldc_pkg.sv" "$partition/ldc_error_counter.sv" "$partition/ldc_config.sv")
    ;;
  cam_fill)
    sources=("$partition/ldc_pkg.sv" "$partition/cam_fill.sv")
    ;;
  rect_out)
    sources=("$partition/ldc_pkg.sv" "$partition/rect_out.sv")
    ;;
  face_walker)
    sources=("$partition/ldc_pkg.sv" "$partition/face_walker.sv")
    ;;
  ray_lane)
    sources=("$partition/ldc_pkg.sv" "$partition/ldc_cordic_pkg.sv" "$root/rtl/common/ldc_clock_gate.sv"
             "$root/tb/models/sg13g2_slgcp_1.sv" "$partition/ldc_ray.sv" "$partition/ldc_cordic_vector.sv"
             "$partition/ldc_cordic_rotate.sv" "$partition/ldc_lens_poly.sv" "$partition/ray_lane.sv")
    ;;
  fetch_issue)
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources=("$partition/ldc_pkg.sv" "$root/rtl/common/ldc_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.sv"
             "$root/rtl/common/ldc_sram_512x64.sv" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$partition/ldc_coord_fifo.sv"
             "$partition/fetch_issue.sv" "$partition/line_cache.sv" "$partition/bilinear.sv"
             "$root/tests/unit/fetch_chain_check.sv")
    ;;
  ldc_partition|ldc_partition_peak|ldc_partition_scan)
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources=("$partition/ldc_pkg.sv" "$partition/ldc_cordic_pkg.sv")
    for file in "$partition"/*.sv; do
      case $file in
        */ldc_pkg.sv|*/ldc_cordic_pkg.sv) ;;
        *) sources+=("$file") ;;
      esac
    done
    sources+=("$root"/rtl/common/*.sv "$root/tb/models/sg13g2_slgcp_1.sv"
              "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    ;;
  test_ctrl)
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    sources=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/rtl/common/ldc_clock_gate.sv"
             "$root/rtl/common/ldc_clock_mux.sv" "$root/rtl/common/ldc_reset_sync.sv" "$root/rtl/top/test_ctrl.sv")
    ;;
  reg_port)
    sources=("$root/rtl/common/ldc_sync.sv" "$root/rtl/common/ldc_reset_sync.sv" "$root/rtl/top/reg_port.sv")
    ;;
  reg_port_skew)
    sources=("$root/rtl/common/ldc_sync.sv" "$root/rtl/top/reg_port.sv")
    ;;
  out_arbiter)
    sources=("$root/rtl/top/out_segment_buffer.sv" "$root/rtl/top/out_arbiter.sv")
    ;;
  fast9)
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$root/rtl/common/ldc_sram_512x64.sv"
             "$root/rtl/common/ldc_sram_256x32.sv" "$root/rtl/top/fast9_point.sv" "$root/rtl/top/fast9.sv"
             "$root/rtl/top/corner_fifo.sv")
    ;;
  mudstone_ldc_scan|mudstone_ldc_reset)
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$partition/ldc_pkg.sv" "$partition/ldc_cordic_pkg.sv")
    for file in "$partition"/*.sv; do
      case $file in
        */ldc_pkg.sv|*/ldc_cordic_pkg.sv) ;;
        *) sources+=("$file") ;;
      esac
    done
    sources+=("$root"/rtl/common/*.sv "$root"/rtl/top/*.sv "$root/tb/mudstone_tb_pkg.sv")
    ;;
  *)
    echo "FAIL $unit: no such unit testbench"
    exit 2
    ;;
esac

mkdir -p "$build"
cd "$root"
arguments=()
if [ "$unit" = face_walker ]; then
  python3 tests/unit/face_walker_vectors.py "$build/segments.txt" 0 0x15
  arguments+=("+segments=$build/segments.txt")
elif [ "$unit" = ray_lane ]; then
  python3 tests/unit/gen_lane_vectors.py "$build/vectors"
  arguments+=("+vectors=$build/vectors")
elif [ "$unit" = fast9 ]; then
  python3 tests/unit/fast9_vectors.py "$build/vectors" > "$build/vectors.log"
  arguments+=("+vectors=$build/vectors")
elif [ "$unit" = reg_port ]; then
  arguments+=("+seed=${SEED:-1}")
elif [ "$unit" = ldc_partition ]; then
  python3 tests/unit/ldc_partition_vectors.py "$build" 32
  arguments+=("+vectors=$build")
elif [ "$unit" = ldc_partition_scan ]; then
  python3 tests/unit/scan_vectors.py "$build" 100 1
  arguments+=("+vectors=$build" "+seed=${SEED:-1}")
elif [ "$unit" = mudstone_ldc_scan ] || [ "$unit" = mudstone_ldc_reset ]; then
  python3 tests/unit/scan_vectors.py "$build" 360 4
  arguments+=("+vectors=$build" "+seed=${SEED:-1}")
elif [ "$unit" = ldc_partition_peak ]; then
  python3 tests/unit/ldc_partition_peak_vectors.py "$build" 12
  arguments+=("+vectors=$build")
fi
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    -I"$root/tests/unit" --top-module "${unit}_tb" -Mdir "$build" -o sim \
    "${sources[@]}" "tests/unit/${unit}_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL $unit: build"
  exit 1
fi

# A failed assertion stops the simulation with a nonzero status before any PASS line.
status=0
"$build/sim" "${arguments[@]}" | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ]; then
  echo "FAIL $unit: simulation stopped with status $status"
  exit 1
fi
if ! grep -q "^PASS $unit" "$build/run.log"; then
  exit 1
fi
