// FAST-9 score of one centre, in two register stages and a combinational last one.
// The first stage finds which circle points are brighter than p + t or darker than
// p - t, and by how much, the second finds the nine-point arcs and adds the
// differences in halves of eight, and the last adds the halves and picks the
// larger sum.
module fast9_point (
  input  logic            clk,
  input  logic [7:0]      threshold,
  input  logic [7:0]      centre,
  input  logic [15:0][7:0] circle,
  input  logic            in_range,
  output logic [11:0]     score
);

  // Differences
  // A point is bright if I > p + t and dark if p - t > I. The difference is kept
  // in eight bits beside its flag and cleared in the next stage.
  logic [9:0] upper;
  logic [15:0] bright_flag;
  logic [15:0] dark_flag;
  logic [15:0][7:0] bright_value;
  logic [15:0][7:0] dark_value;
  logic range_1;

  assign upper = {2'b00, centre} + {2'b00, threshold};

  always_ff @(posedge clk) begin
    range_1 <= in_range;
    for (int k = 0; k < 16; k++) begin
      bright_flag[k] <= {2'b00, circle[k]} > upper;
      dark_flag[k] <= {2'b00, centre} > {2'b00, threshold} + {2'b00, circle[k]};
      bright_value[k] <= circle[k] - upper[7:0];
      dark_value[k] <= centre - threshold - circle[k];
    end
  end

  // Arcs and partial sums
  logic [15:0][7:0] bright;
  logic [15:0][7:0] dark;
  logic arc_bright;
  logic arc_dark;
  logic [1:0][10:0] bright_half;
  logic [1:0][10:0] dark_half;
  logic corner_2;
  logic range_2;

  logic [23:0] bright_ring;
  logic [23:0] dark_ring;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      bright[k] = bright_flag[k] ? bright_value[k] : 8'd0;
      dark[k] = dark_flag[k] ? dark_value[k] : 8'd0;
    end
  end

  // nine contiguous points on the circle, wrapping at point 15
  assign bright_ring = {bright_flag[7:0], bright_flag};
  assign dark_ring = {dark_flag[7:0], dark_flag};

  always_comb begin
    arc_bright = 1'b0;
    arc_dark = 1'b0;
    for (int start = 0; start < 16; start++) begin
      arc_bright = arc_bright || &bright_ring[start +: 9];
      arc_dark = arc_dark || &dark_ring[start +: 9];
    end
  end

  always_ff @(posedge clk) begin
    corner_2 <= arc_bright || arc_dark;
    range_2 <= range_1;
    for (int h = 0; h < 2; h++) begin
      bright_half[h] <= 11'(bright[8 * h]) + 11'(bright[8 * h + 1]) + 11'(bright[8 * h + 2])
                        + 11'(bright[8 * h + 3]) + 11'(bright[8 * h + 4]) + 11'(bright[8 * h + 5])
                        + 11'(bright[8 * h + 6]) + 11'(bright[8 * h + 7]);
      dark_half[h] <= 11'(dark[8 * h]) + 11'(dark[8 * h + 1]) + 11'(dark[8 * h + 2])
                      + 11'(dark[8 * h + 3]) + 11'(dark[8 * h + 4]) + 11'(dark[8 * h + 5])
                      + 11'(dark[8 * h + 6]) + 11'(dark[8 * h + 7]);
    end
  end

  // Score
  logic [11:0] bright_sum;
  logic [11:0] dark_sum;

  assign bright_sum = 12'(bright_half[0]) + 12'(bright_half[1]);
  assign dark_sum = 12'(dark_half[0]) + 12'(dark_half[1]);
  assign score = !(range_2 && corner_2) ? 12'd0 : bright_sum > dark_sum ? bright_sum : dark_sum;

endmodule
