// Pipelined CORDIC in rotation mode: turns (in_x, 0) by the angle in_z. The
// first stage folds the quarter turn for |z| above pi/2 into iteration 0, so
// x and y leave it as +in_x or -in_x and z takes one constant. Every later
// stage does PER_STAGE iterations, and x and y wrap at WIDTH bits after each
// one, as in the lane model.
module ldc_cordic_rotate
  import ldc_cordic_pkg::*;
#(
  parameter int WIDTH = 20,
  parameter int COUNT = 14,
  parameter int PER_STAGE = 2,
  parameter int SIDE_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic signed [WIDTH-1:0]       in_x,
  input  logic signed [ANGLE_WIDTH-1:0] in_z,
  input  logic [SIDE_WIDTH-1:0]         in_side,
  output logic                          out_valid,
  output logic signed [WIDTH-1:0]       out_x,
  output logic signed [WIDTH-1:0]       out_y,
  output logic signed [ANGLE_WIDTH-1:0] out_z,
  output logic [SIDE_WIDTH-1:0]         out_side,
  output logic                          busy
);

  localparam int STAGES = 1 + (COUNT + PER_STAGE - 2) / PER_STAGE;

  logic [STAGES-1:0] valid;
  logic signed [WIDTH-1:0]       x [STAGES];
  logic signed [WIDTH-1:0]       y [STAGES];
  logic signed [ANGLE_WIDTH-1:0] z [STAGES];
  logic [SIDE_WIDTH-1:0]         side [STAGES];

  // quarter turn with iteration 0
  logic                          above;
  logic                          below;
  logic signed [WIDTH-1:0]       negated_x;
  logic signed [WIDTH-1:0]       first_x;
  logic signed [WIDTH-1:0]       first_y;
  logic signed [ANGLE_WIDTH-1:0] first_step;

  assign above = in_z > HALF_PI;
  assign below = in_z < -HALF_PI;
  assign negated_x = -in_x;
  assign first_x = (above || below) ? negated_x : in_x;
  assign first_y = (above || (!below && !in_z[ANGLE_WIDTH-1])) ? in_x : negated_x;

  always_comb begin
    if (above) begin
      first_step = -HALF_PI - atan_step(0);
    end else if (below) begin
      first_step = HALF_PI + atan_step(0);
    end else if (in_z[ANGLE_WIDTH-1]) begin
      first_step = atan_step(0);
    end else begin
      first_step = -atan_step(0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    x[0] <= first_x;
    y[0] <= first_y;
    z[0] <= in_z + first_step;
    side[0] <= in_side;
  end

  // later stages
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 1 + (s - 1) * PER_STAGE;
    localparam int LAST = (FIRST + PER_STAGE > COUNT) ? COUNT - 1 : FIRST + PER_STAGE - 1;

    logic signed [WIDTH-1:0]       step_x;
    logic signed [WIDTH-1:0]       step_y;
    logic signed [ANGLE_WIDTH-1:0] step_z;

    always_comb begin
      logic signed [WIDTH-1:0] old_x;
      step_x = x[s-1];
      step_y = y[s-1];
      step_z = z[s-1];
      for (int i = FIRST; i <= LAST; i++) begin
        old_x = step_x;
        if (step_z[ANGLE_WIDTH-1]) begin
          step_x = step_x + (step_y >>> i);
          step_y = step_y - (old_x >>> i);
          step_z = step_z + atan_step(i);
        end else begin
          step_x = step_x - (step_y >>> i);
          step_y = step_y + (old_x >>> i);
          step_z = step_z - atan_step(i);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      x[s] <= step_x;
      y[s] <= step_y;
      z[s] <= step_z;
      side[s] <= side[s-1];
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_x = x[STAGES-1];
  assign out_y = y[STAGES-1];
  assign out_z = z[STAGES-1];
  assign out_side = side[STAGES-1];

  always_comb begin
    busy = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      busy = busy | valid[s];
    end
  end

endmodule
