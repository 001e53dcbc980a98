// Odd lens polynomial r = k1 t + k2 t^3 + k3 t^5 + k4 t^7 in Horner form, on
// the incidence angle theta. The square of theta comes first, then each
// Horner step takes two stages: a multiply that also adds the next
// coefficient, and the saturation to 16 bits. The final multiply by theta is
// followed by the radius saturation and its scaling by the inverse CORDIC
// gain for the projection.
module ldc_lens_poly #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [15:0]           in_theta,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  logic signed [15:0]    k1,
  input  logic signed [15:0]    k2,
  input  logic signed [15:0]    k3,
  input  logic signed [15:0]    k4,
  output logic                  out_valid,
  output logic signed [15:0]    out_radius,
  output logic signed [19:0]    out_scaled,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  busy
);

  localparam int STAGES = 9;
  localparam logic signed [15:0] INVERSE_GAIN = 16'sd9949;

  // control and side pipeline
  logic [STAGES-1:0] valid;
  logic [SIDE_WIDTH-1:0] side [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= in_side;
    for (int s = 1; s < STAGES; s++) begin
      side[s] <= side[s-1];
    end
  end

  // theta and its square, kept until last used
  logic [15:0] theta [7];
  logic [15:0] square [5];

  always_ff @(posedge clk) begin
    theta[0] <= in_theta;
    square[0] <= 16'(({16'd0, in_theta} * {16'd0, in_theta}) >> 16);
    for (int s = 1; s < 7; s++) begin
      theta[s] <= theta[s-1];
    end
    for (int s = 1; s < 5; s++) begin
      square[s] <= square[s-1];
    end
  end

  // Horner steps, each product kept from bit 12 up
  function automatic logic signed [20:0] step(input logic signed [15:0] partial,
                                              input logic [15:0] square_value,
                                              input logic signed [15:0] coefficient);
    logic signed [32:0] product;
    product = partial * $signed({1'b0, square_value}) + (33'(coefficient) <<< 12);
    step = 21'(product >>> 12);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -21'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [20:0] product_k3;
  logic signed [15:0] partial_k3;
  logic signed [20:0] product_k2;
  logic signed [15:0] partial_k2;
  logic signed [20:0] product_k1;
  logic signed [15:0] partial_k1;

  always_ff @(posedge clk) begin
    product_k3 <= step(k4, square[0], k3);
    partial_k3 <= saturate(product_k3);
    product_k2 <= step(partial_k3, square[2], k2);
    partial_k2 <= saturate(product_k2);
    product_k1 <= step(partial_k2, square[4], k1);
    partial_k1 <= saturate(product_k1);
  end

  // times theta, kept from bit 15 up, then radius and its scaled copy
  logic signed [31:0] theta_product;
  logic signed [20:0] product_theta;
  logic signed [15:0] radius;
  logic signed [29:0] radius_scaled;

  assign theta_product = partial_k1 * $signed({1'b0, theta[6]});
  assign radius = saturate(product_theta);
  assign radius_scaled = radius * INVERSE_GAIN;

  always_ff @(posedge clk) begin
    product_theta <= 21'(theta_product >>> 15);
    out_radius <= radius;
    out_scaled <= 20'(radius_scaled >>> 14) <<< 2;
  end

  assign out_valid = valid[STAGES-1];
  assign out_side = side[STAGES-1];

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      busy = busy | valid[s];
    end
  end

endmodule
