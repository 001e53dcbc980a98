// Saturating 8-bit event counter, cleared by a register write
module ldc_error_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       increment,
  output logic [7:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (increment & (count != 8'hff)) begin
      count <= count + 8'd1;
    end
  end

endmodule
