// One ray-mapping lane takes a face pixel (u, v) to its source coordinate,
// one token a cycle, 35 cycles later, through the ray, the azimuth and
// incidence CORDICs, the lens polynomial, the projection CORDIC and the centre
// add. Other tokens ride along: a header keeps its data, and the other kinds
// keep their epoch and data bits 22:0. The whole pipeline runs on a clock
// gated by advance, so a stall freezes every stage and a token leaves only in
// a cycle with advance high.
module ray_lane
  import ldc_pkg::*;
  import ldc_cordic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         in_valid,
  input  walk_token_t  in_token,
  input  face_config_t faces [FACES],
  // the padding value and face order are used further on
  // verilator lint_off UNUSEDSIGNAL
  input  lens_config_t lens,
  // verilator lint_on UNUSEDSIGNAL
  output logic         out_valid,
  output logic         probe_valid,
  output coord_token_t out_token,
  output coord_token_t probe_token,
  output logic         busy
);

  localparam logic signed [15:0] GAIN = 16'sd26981;

  // a header needs its data alone, the other kinds their epoch and a little data
  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] payload;
  } carry_t;

  localparam int CARRY_WIDTH = $bits(carry_t);

  // stall clock
  logic lane_clk;

  ldc_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // input register
  logic        token_valid;
  logic [2:0]  token_face;
  logic [8:0]  token_u;
  logic [8:0]  token_v;
  carry_t      token_carry;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    token_face <= in_token.face;
    token_u <= in_token.u;
    token_v <= in_token.v;
    token_carry.kind <= in_token.kind;
    token_carry.payload <= (in_token.kind == TOKEN_HEADER) ? in_token.data : {in_token.epoch, in_token.data[22:0]};
  end

  // ray
  logic               ray_valid;
  logic signed [15:0] ray_x;
  logic signed [15:0] ray_y;
  logic signed [15:0] ray_z;
  carry_t             ray_carry;
  logic               ray_busy;

  ldc_ray #(
    .SIDE_WIDTH (CARRY_WIDTH)
  ) u_ray (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (token_valid),
    .in_face   (token_face),
    .in_u      (token_u),
    .in_v      (token_v),
    .in_side   (token_carry),
    .faces     (faces),
    .out_valid (ray_valid),
    .out_x     (ray_x),
    .out_y     (ray_y),
    .out_z     (ray_z),
    .out_side  (ray_carry),
    .busy      (ray_busy)
  );

  // azimuth, with the scaled axial component on the side
  logic signed [33:0] axial_product;
  logic signed [18:0] axial;

  assign axial_product = (34'(ray_z) <<< 2) * GAIN;
  assign axial = 19'(axial_product >>> 14);

  logic                          azimuth_valid;
  logic signed [19:0]            azimuth_x;
  logic signed [19:0]            azimuth_y;
  logic signed [ANGLE_WIDTH-1:0] azimuth_z;
  logic signed [18:0]            azimuth_axial;
  carry_t                        azimuth_carry;
  logic                          azimuth_busy;

  ldc_cordic_vector #(
    .WIDTH      (20),
    .COUNT      (13),
    .PER_STAGE  (2),
    .SIDE_WIDTH (CARRY_WIDTH + 19)
  ) u_azimuth (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (ray_valid),
    .in_x      (20'(ray_x) <<< 2),
    .in_y      (20'(ray_y) <<< 2),
    .in_side   ({ray_carry, axial}),
    .out_valid (azimuth_valid),
    .out_x     (azimuth_x),
    .out_y     (azimuth_y),
    .out_z     (azimuth_z),
    .out_side  ({azimuth_carry, azimuth_axial}),
    .busy      (azimuth_busy)
  );

  // last azimuth iteration, x and z only
  logic [18:0]                   length;
  logic signed [ANGLE_WIDTH-1:0] azimuth;

  assign length = 19'(azimuth_y[19] ? azimuth_x - (azimuth_y >>> 13) : azimuth_x + (azimuth_y >>> 13));
  assign azimuth = azimuth_y[19] ? azimuth_z - atan_step(13) : azimuth_z + atan_step(13);

  // incidence
  // The length stays below 2^19 for 16-bit ray components, so only its low
  // bits go in and the quarter turn always sees a positive y.
  logic                          incidence_valid;
  logic signed [ANGLE_WIDTH-1:0] incidence_z;
  logic signed [ANGLE_WIDTH-1:0] incidence_azimuth;
  carry_t                        incidence_carry;
  logic                          incidence_busy;

  ldc_cordic_vector #(
    .WIDTH      (22),
    .COUNT      (14),
    .PER_STAGE  (2),
    .SIDE_WIDTH (CARRY_WIDTH + ANGLE_WIDTH)
  ) u_incidence (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (azimuth_valid),
    .in_x      (22'(azimuth_axial)),
    .in_y      ({3'b000, length}),
    .in_side   ({azimuth_carry, azimuth}),
    .out_valid (incidence_valid),
    // only the angle of this CORDIC is used
    // verilator lint_off PINCONNECTEMPTY
    .out_x     (),
    .out_y     (),
    // verilator lint_on PINCONNECTEMPTY
    .out_z     (incidence_z),
    .out_side  ({incidence_carry, incidence_azimuth}),
    .busy      (incidence_busy)
  );

  // Theta is clamped at zero only, since the arctangent sum keeps it below 65536.
  logic [15:0] theta;

  assign theta = incidence_z[ANGLE_WIDTH-1] ? 16'd0 : incidence_z[15:0];

  // lens
  logic                          lens_valid;
  logic signed [15:0]            radius;
  logic signed [19:0]            radius_scaled;
  logic signed [ANGLE_WIDTH-1:0] lens_azimuth;
  carry_t                        lens_carry;
  logic                          lens_busy;

  ldc_lens_poly #(
    .SIDE_WIDTH (CARRY_WIDTH + ANGLE_WIDTH)
  ) u_lens (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .in_valid   (incidence_valid),
    .in_theta   (theta),
    .in_side    ({incidence_carry, incidence_azimuth}),
    .k1         (lens.k1),
    .k2         (lens.k2),
    .k3         (lens.k3),
    .k4         (lens.k4),
    .out_valid  (lens_valid),
    .out_radius (radius),
    .out_scaled (radius_scaled),
    .out_side   ({lens_carry, lens_azimuth}),
    .busy       (lens_busy)
  );

  // projection, with the radius limit check on the side
  logic radius_inside;

  assign radius_inside = !radius[15] && ({1'b0, radius[14:0]} <= lens.radius_max);

  logic                          projection_valid;
  logic signed [19:0]            projection_x;
  logic signed [19:0]            projection_y;
  logic signed [ANGLE_WIDTH-1:0] projection_z;
  carry_t                        projection_carry;
  logic                          projection_inside;
  logic                          projection_busy;

  ldc_cordic_rotate #(
    .WIDTH      (20),
    .COUNT      (13),
    .PER_STAGE  (2),
    .SIDE_WIDTH (CARRY_WIDTH + 1)
  ) u_projection (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .in_valid  (lens_valid),
    .in_x      (radius_scaled),
    .in_z      (lens_azimuth),
    .in_side   ({lens_carry, radius_inside}),
    .out_valid (projection_valid),
    .out_x     (projection_x),
    .out_y     (projection_y),
    .out_z     (projection_z),
    .out_side  ({projection_carry, projection_inside}),
    .busy      (projection_busy)
  );

  // last projection iteration and centre add
  logic signed [19:0] offset_x;
  logic signed [19:0] offset_y;
  logic signed [18:0] source_x;
  logic signed [18:0] source_y;
  logic               x_low;
  logic               x_high;
  logic               y_low;
  logic               y_high;

  assign offset_x = projection_z[ANGLE_WIDTH-1] ? projection_x + (projection_y >>> 13)
                                                : projection_x - (projection_y >>> 13);
  assign offset_y = projection_z[ANGLE_WIDTH-1] ? projection_y - (projection_x >>> 13)
                                                : projection_y + (projection_x >>> 13);
  assign source_x = $signed({3'b000, lens.centre_x}) + 19'(offset_x >>> 2);
  assign source_y = $signed({3'b000, lens.centre_y}) + 19'(offset_y >>> 2);
  assign x_low = source_x[18];
  assign x_high = !source_x[18] && (source_x[17:6] > 12'd639);
  assign y_low = source_y[18];
  assign y_high = !source_y[18] && (source_y[17:6] > 12'd479);

  // output register, 35 stages after the input
  logic         last_valid;
  coord_token_t last_token;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= projection_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    last_token.kind <= projection_carry.kind;
    last_token.image <= projection_inside && !x_low && !x_high && !y_low && !y_high;
    last_token.x0 <= x_low ? 10'd0 : (x_high ? 10'd639 : source_x[15:6]);
    last_token.fx <= source_x[5:0];
    last_token.y0 <= y_low ? 9'd0 : (y_high ? 9'd479 : source_y[14:6]);
    last_token.fy <= source_y[5:0];
    last_token.epoch <= projection_carry.payload[31:23];
    last_token.data <= (projection_carry.kind == TOKEN_HEADER) ? projection_carry.payload
                                                               : {9'd0, projection_carry.payload[22:0]};
  end

  assign out_valid = last_valid && advance && (last_token.kind != TOKEN_PROBE);
  assign probe_valid = last_valid && advance && (last_token.kind == TOKEN_PROBE);
  assign out_token = last_token;
  assign probe_token = last_token;

  assign busy = token_valid | ray_busy | azimuth_busy | incidence_busy | lens_busy | projection_busy | last_valid;

endmodule
