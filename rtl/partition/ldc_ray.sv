// Ray of a face pixel from its face's origin and per-pixel steps: each
// component is sat16((o + u * a + v * b) >> 8) in Q10.6. The first stage
// selects the face and sums the three terms in one multiplier tree, the
// second saturates.
module ldc_ray
  import ldc_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [2:0]            in_face,
  input  logic [8:0]            in_u,
  input  logic [8:0]            in_v,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  face_config_t          faces [FACES],
  output logic                  out_valid,
  output logic signed [15:0]    out_x,
  output logic signed [15:0]    out_y,
  output logic signed [15:0]    out_z,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  busy
);

  // face select
  face_config_t face;

  always_comb begin
    case (in_face)
      3'd0:    face = faces[0];
      3'd1:    face = faces[1];
      3'd2:    face = faces[2];
      3'd3:    face = faces[3];
      default: face = faces[4];
    endcase
  end

  // o + u * a + v * b, kept from bit 8 up
  function automatic logic signed [19:0] scaled_sum(input logic signed [25:0] origin,
                                                    input logic signed [15:0] column_step,
                                                    input logic signed [15:0] row_step,
                                                    input logic [8:0] u,
                                                    input logic [8:0] v);
    logic signed [27:0] sum;
    sum = 28'(origin) + $signed({1'b0, u}) * column_step + $signed({1'b0, v}) * row_step;
    scaled_sum = 20'(sum >>> 8);
  endfunction

  logic signed [19:0]    sum_x;
  logic signed [19:0]    sum_y;
  logic signed [19:0]    sum_z;
  logic                  middle_valid;
  logic [SIDE_WIDTH-1:0] middle_side;

  always_ff @(posedge clk) begin
    sum_x <= scaled_sum(face.origin_x, face.column_x, face.row_x, in_u, in_v);
    sum_y <= scaled_sum(face.origin_y, face.column_y, face.row_y, in_u, in_v);
    sum_z <= scaled_sum(face.origin_z, face.column_z, face.row_z, in_u, in_v);
    middle_side <= in_side;
  end

  // saturate
  function automatic logic signed [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate = 16'sh7fff;
    end else if (value < -20'sd32768) begin
      saturate = 16'sh8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_x <= saturate(sum_x);
    out_y <= saturate(sum_y);
    out_z <= saturate(sum_z);
    out_side <= middle_side;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
      out_valid <= middle_valid;
    end
  end

  assign busy = middle_valid | out_valid;

endmodule
