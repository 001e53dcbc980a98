#!/usr/bin/env bash
# Four-state reset check of each level's RTL and netlist: from all-X, with
# the clocks running, no control output may be unknown after reset
#
#   PARTITION_NETLIST, TOP_NETLIST   inputs
#   RESET_DIR       folder for the runs
#   SIMULATE        the simulator's recipe, from flow/checks.mk
#   FLOW_THREADS, RESET_TIMEOUT   4 and 1200 s a run unless set
set -euo pipefail

# Control outputs: every valid, ready, acknowledge, last, header and flush
partition_controls=(cam_ready rect_valid rect_last rect_flush cfg_ack)
top_controls=(cam0_ready cam1_ready cam2_ready cam3_ready pix_valid pix_header pix_last corner_valid reg_ack)

root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?run through flow/checks.mk, which sets the simulator recipe}"
out=${RESET_DIR:?}
threads=${FLOW_THREADS:-4}
limit=${RESET_TIMEOUT:-1200}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
for input in "$PARTITION_NETLIST" "$TOP_NETLIST"; do
  [ -f "$input" ] || { echo "reset check: no $input"; exit 1; }
done
mkdir -p "$out"

cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

rtl() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/$1.json" |
    sed "s|^|$root/|"
}

# The check of the control outputs, for a bench to include
controls() {
  echo "int errors = 0;"
  echo "int samples = 0;"
  echo "task automatic check_controls();"
  echo "  samples++;"
  for name in "$@"; do
    echo "  if (\$isunknown($name)) begin"
    echo "    errors++;"
    echo "    if (errors <= 20) \$error(\"$name unknown\");"
    echo "  end"
  done
  echo "endtask"
}
controls "${partition_controls[@]}" > "$out/partition_controls.svh"
controls "${top_controls[@]}" > "$out/top_controls.svh"

cat > "$out/reset_partition_tb.sv" <<'EOF'
`timescale 1ns / 10ps
module reset_partition_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0000_0000;
  wire cam_ready, rect_valid, rect_last, rect_flush, cfg_ack;
  wire [15:0] rect_data, scan_out;
  wire [31:0] cfg_rdata;

  ldc_partition dut (
    .clk, .rst_n, .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0000), .scan_out,
    .cam_valid (1'b0), .cam_ready, .cam_data (16'h0000), .cam_sof (1'b0), .cam_eol (1'b0),
    .rect_valid, .rect_ready (1'b1), .rect_data, .rect_last, .rect_flush,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata
  );

  always #3.90625 clk = !clk;

  `include "partition_controls.svh"

  logic checking = 1'b0;
  always @(negedge clk) if (checking) check_controls();

  initial begin
    // Core reset from all-X, then alone in mid-run
    repeat (2) begin
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      rst_n = 1'b1;
      checking = 1'b1;
      repeat (32) @(negedge clk);
    end

    // Soft reset through CONTROL
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_wdata = 32'h0000_0002;
    @(negedge clk);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    fork
      begin
        wait (rect_flush === 1'b1);
        $display("soft reset: rect_flush high at %0.1f ns", $realtime);
      end
      repeat (48) @(negedge clk);
    join

    $display("%0d samples of the control outputs after reset", samples);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
EOF

cat > "$out/reset_top_tb.sv" <<'EOF'
`timescale 1ns / 10ps
module reset_top_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic cam0_valid = 1'b0, cam1_valid = 1'b0, cam2_valid = 1'b0, cam3_valid = 1'b0;
  logic cam0_sof = 1'b0, cam1_sof = 1'b0, cam2_sof = 1'b0, cam3_sof = 1'b0;
  logic cam0_eol = 1'b0, cam1_eol = 1'b0, cam2_eol = 1'b0, cam3_eol = 1'b0;
  logic [15:0] cam0_data = 16'h0000, cam1_data = 16'h0000, cam2_data = 16'h0000, cam3_data = 16'h0000;
  logic pix_ready = 1'b1;
  logic corner_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = 12'h000;
  logic [31:0] reg_wdata = 32'h0000_0000;
  wire cam0_ready, cam1_ready, cam2_ready, cam3_ready;
  wire pix_valid, pix_header, pix_last, corner_valid, reg_ack;
  wire [63:0] pix_data;
  wire [31:0] corner_data, reg_rdata;
  wire [15:0] scan_out;

  mudstone_ldc dut (.*);

  always #3.90625 core_clk = !core_clk;
  always #10.0 reg_clk = !reg_clk;
  always #5.0 test_clk = !test_clk;

  `include "top_controls.svh"

  logic checking = 1'b0;
  always @(negedge core_clk) if (checking) check_controls();

  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic register_reset();
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset();
    test_rst_n = 1'b0;
    repeat (4) @(negedge test_clk);
    test_rst_n = 1'b1;
  endtask

  // One register write through the request/acknowledge handshake
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      wait (reg_ack === 1'b1);
      begin
        repeat (64) @(negedge reg_clk);
        errors++;
        $error("no acknowledge of the write to %h", address);
      end
    join_any
    disable fork;
    $display("write of %h to %h acknowledged at %0.1f ns", data, address, $realtime);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack !== 1'b1);
  endtask

  initial begin
    // Every reset from all-X, together
    fork
      core_reset();
      register_reset();
      test_reset();
    join
    checking = 1'b1;
    repeat (32) @(negedge core_clk);

    // Each reset alone in mid-run
    core_reset();
    repeat (32) @(negedge core_clk);
    register_reset();
    repeat (32) @(negedge core_clk);
    test_reset();
    repeat (32) @(negedge core_clk);

    // Soft reset of every partition through its CONTROL
    for (int partition = 0; partition < 4; partition++) begin
      register_write(12'(partition + 1) << 8, 32'h0000_0002);
    end
    repeat (48) @(negedge core_clk);

    $display("%0d samples of the control outputs after reset", samples);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
EOF

# run NAME BENCH SOURCES
run() {
  local name=$1 bench=$2 folder=$out/$1 status=0
  shift 2
  mkdir -p "$folder"
  {
    echo "+incdir+$out"
    echo "$out/$bench.sv"
    printf '%s\n' "${cells[@]}" "$@"
  } > "$folder/files.f"

  # The simulator sizes its thread pool by the processors it may use.
  timeout -k 30 "$limit" taskset -c "0-$((threads - 1))" \
    bash -c "$SIMULATE" simulate "$folder/files.f" "$bench" 1 "$folder/run.log" > /dev/null || status=$?
  if [ $status -eq 0 ] && [ "$(grep -c '^RESET PASS$' "$folder/run.log")" -eq 1 ] &&
     ! grep -q 'RESET FAIL' "$folder/run.log"; then
    echo "reset check $name: PASS"
    return 0
  fi
  [ $status -eq 124 ] && echo "reset check $name: timed out after $limit s"
  grep -E 'unknown|acknowledge|RESET FAIL' "$folder/run.log" | head -20 || true
  echo "reset check $name: FAIL (exit $status), log $folder/run.log"
  return 1
}

failed=0
mapfile -t partition_rtl < <(rtl ldc_partition)
mapfile -t top_rtl < <(rtl mudstone_ldc)
run ldc_partition-rtl reset_partition_tb "${partition_rtl[@]}" || failed=1
run ldc_partition-netlist reset_partition_tb "$PARTITION_NETLIST" || failed=1
run mudstone_ldc-rtl reset_top_tb "${top_rtl[@]}" || failed=1
run mudstone_ldc-netlist reset_top_tb "$TOP_NETLIST" "$PARTITION_NETLIST" || failed=1
exit $failed
