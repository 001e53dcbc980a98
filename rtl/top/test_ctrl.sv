// Test controller: shift phases, group clock muxes and the top's reset synchronizers.
// A one-hot ring counter on test_clk opens one of five clock gates in each cycle while
// scan_en is high, so partition k shifts on phase k and the top on phase 4, 10 ns
// apart. The counter holds phase 0 while scan_en is low, when every gate is open.
module test_ctrl (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       test_clk,
  input  logic       test_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] partition_clk,
  output logic       top_clk,
  output logic       top_rst_n,
  output logic       top_reg_clk,
  output logic       top_reg_rst_n
);

  // Ring counter
  // It makes the shift clocks, so it stays a plain flop outside the chains.
  logic [4:0] ring;

  always_ff @(posedge test_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      ring <= 5'b00001;
    end else if (!scan_en) begin
      ring <= 5'b00001;
    end else begin
      ring <= {ring[3:0], ring[4]};
    end
  end

  // Phase gates
  logic [4:0] phase_clk;

  for (genvar k = 0; k < 5; k++) begin : g_phase
    logic enable;
    assign enable = !scan_en || ring[k];

    ldc_clock_gate u_gate (
      .clk         (test_clk),
      .enable      (enable),
      .test_enable (1'b0),
      .gated_clk   (phase_clk[k])
    );
  end

  // Group clocks
  for (genvar k = 0; k < 4; k++) begin : g_part
    ldc_clock_mux u_mux (
      .clk0    (core_clk),
      .clk1    (phase_clk[k]),
      .select  (test_mode),
      .clk_out (partition_clk[k])
    );
  end

  ldc_clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (phase_clk[4]),
    .select  (test_mode),
    .clk_out (top_clk)
  );

  ldc_clock_mux u_reg_mux (
    .clk0    (reg_clk),
    .clk1    (phase_clk[4]),
    .select  (test_mode),
    .clk_out (top_reg_clk)
  );

  // Top resets
  ldc_reset_sync u_core_reset (
    .clk       (top_clk),
    .rst_n     (core_rst_n),
    .rst_n_out (top_rst_n)
  );

  ldc_reset_sync u_reg_reset (
    .clk       (top_reg_clk),
    .rst_n     (reg_rst_n),
    .rst_n_out (top_reg_rst_n)
  );

endmodule
