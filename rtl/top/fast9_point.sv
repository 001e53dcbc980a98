// FAST-9 score of one centre, in two register stages and a combinational last one.
// The first stage finds how far each circle point is brighter than p + t or darker
// than p - t, the second finds the nine-point arcs and adds the differences in
// groups of four, and the last adds the groups and picks the larger sum.
module fast9_point (
  input  logic            clk,
  input  logic [7:0]      threshold,
  input  logic [7:0]      centre,
  input  logic [15:0][7:0] circle,
  input  logic            in_range,
  output logic [11:0]     score
);

  // Differences
  // Ten bits hold I - (p + t) and p - t - I with their signs.
  logic [9:0] upper;
  logic [15:0][9:0] above;
  logic [15:0][9:0] below;
  logic [15:0][7:0] bright;
  logic [15:0][7:0] dark;
  logic range_1;

  assign upper = {2'b00, centre} + {2'b00, threshold};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      above[k] = {2'b00, circle[k]} - upper;
      below[k] = {2'b00, centre} - {2'b00, threshold} - {2'b00, circle[k]};
    end
  end

  always_ff @(posedge clk) begin
    range_1 <= in_range;
    for (int k = 0; k < 16; k++) begin
      bright[k] <= (!above[k][9] && above[k] != 10'd0) ? above[k][7:0] : 8'd0;
      dark[k] <= (!below[k][9] && below[k] != 10'd0) ? below[k][7:0] : 8'd0;
    end
  end

  // Arcs and partial sums
  logic [15:0] is_bright;
  logic [15:0] is_dark;
  logic arc_bright;
  logic arc_dark;
  logic [3:0][9:0] bright_part;
  logic [3:0][9:0] dark_part;
  logic corner_2;
  logic range_2;

  logic [23:0] bright_ring;
  logic [23:0] dark_ring;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      is_bright[k] = bright[k] != 8'd0;
      is_dark[k] = dark[k] != 8'd0;
    end
  end

  // nine contiguous points on the circle, wrapping at point 15
  assign bright_ring = {is_bright[7:0], is_bright};
  assign dark_ring = {is_dark[7:0], is_dark};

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
    for (int q = 0; q < 4; q++) begin
      bright_part[q] <= 10'(bright[4 * q]) + 10'(bright[4 * q + 1]) + 10'(bright[4 * q + 2]) + 10'(bright[4 * q + 3]);
      dark_part[q] <= 10'(dark[4 * q]) + 10'(dark[4 * q + 1]) + 10'(dark[4 * q + 2]) + 10'(dark[4 * q + 3]);
    end
  end

  // Score
  logic [11:0] bright_sum;
  logic [11:0] dark_sum;

  assign bright_sum = 12'(bright_part[0]) + 12'(bright_part[1]) + 12'(bright_part[2]) + 12'(bright_part[3]);
  assign dark_sum = 12'(dark_part[0]) + 12'(dark_part[1]) + 12'(dark_part[2]) + 12'(dark_part[3]);
  assign score = !(range_2 && corner_2) ? 12'd0 : bright_sum > dark_sum ? bright_sum : dark_sum;

endmodule
