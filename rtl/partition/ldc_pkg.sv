// Partition-wide token formats and configuration layout
package ldc_pkg;

  localparam int FACES = 5;
  localparam int STRIPS = 65;

  // Output queue of the partition link, in beats. The walker reserves one
  // credit for each beat as it issues the beat, and a token reaches the
  // queue about 45 cycles later, so 48 credits let the walker issue a beat
  // a cycle while the link flows. They also hold a whole 64-pixel segment
  // (34 beats) while the top holds the link.
  localparam int OUTPUT_BEATS = 48;

  // token kinds on the lane path
  localparam logic [1:0] TOKEN_PIXEL  = 2'd0;
  localparam logic [1:0] TOKEN_HEADER = 2'd1;
  localparam logic [1:0] TOKEN_PROBE  = 2'd2;
  localparam logic [1:0] TOKEN_MARKER = 2'd3;

  // walker to lane
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  face;
    logic [8:0]  u;
    logic [8:0]  v;
    logic [8:0]  epoch;
    logic [31:0] data;
  } walk_token_t;

  // lane to fetch issue; x0 and y0 are clamped to the image for every kind
  typedef struct packed {
    logic [1:0]  kind;
    logic        image;
    logic [9:0]  x0;
    logic [5:0]  fx;
    logic [8:0]  y0;
    logic [5:0]  fy;
    logic [8:0]  epoch;
    logic [31:0] data;
  } coord_token_t;

  // one face's ray parameters
  typedef struct packed {
    logic signed [25:0] origin_x;
    logic signed [25:0] origin_y;
    logic signed [25:0] origin_z;
    logic signed [15:0] column_x;
    logic signed [15:0] column_y;
    logic signed [15:0] column_z;
    logic signed [15:0] row_x;
    logic signed [15:0] row_y;
    logic signed [15:0] row_z;
  } face_config_t;

  // lens and limits
  typedef struct packed {
    logic [15:0]        centre_x;
    logic [15:0]        centre_y;
    logic signed [15:0] k1;
    logic signed [15:0] k2;
    logic signed [15:0] k3;
    logic signed [15:0] k4;
    logic [15:0]        radius_max;
    logic [7:0]         padding;
    logic [4:0]         descending;
  } lens_config_t;

endpackage
