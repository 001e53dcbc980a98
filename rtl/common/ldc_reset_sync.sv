// Reset synchronizer: asynchronous assertion, synchronous release.
// Its two flops stay out of the scan chains, so a reset port acts in test
// mode as in functional mode and is released two clocks after it rises.
module ldc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic stage;
  logic synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  assign rst_n_out = synced;

endmodule
