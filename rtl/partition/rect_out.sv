// Output queue of link beats. The filter's headers (two beats) and pixel
// pairs (one beat) are written in order and leave through the port
// register. The walker reserves room for every beat as it issues the
// beat's tokens, so a write always finds space, and every beat that leaves
// the queue returns one credit. A segment may reach the queue with gaps
// between its beats.
module rect_out
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_header,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_pixel0,
  input  logic [7:0]  in_pixel1,
  input  logic [1:0]  in_count,

  output logic        rect_valid,
  input  logic        rect_ready,
  output logic [15:0] rect_data,
  output logic        rect_last,

  output logic        credit
);

  localparam int INDEX = $clog2(OUTPUT_BEATS);
  localparam logic [INDEX:0] LAST_INDEX = (INDEX + 1)'(OUTPUT_BEATS - 1);

  // ring index plus 0 to 2
  function automatic logic [INDEX-1:0] step(input logic [INDEX-1:0] index, input logic [1:0] count);
    logic [INDEX:0] sum;
    sum = {1'b0, index} + {{(INDEX - 1){1'b0}}, count};
    return (sum > LAST_INDEX) ? INDEX'(sum - LAST_INDEX - (INDEX + 1)'(1)) : sum[INDEX-1:0];
  endfunction

  typedef struct packed {
    logic        last;
    logic [15:0] data;
  } beat_t;

  beat_t             queue [OUTPUT_BEATS];
  logic [INDEX-1:0]  head;
  logic [INDEX-1:0]  tail;
  logic [INDEX:0]    count;
  logic [5:0]        pixels_left;

  // beats of this entry
  logic       write_header;
  logic       write_pixels;
  beat_t      first_beat;
  beat_t      second_beat;
  logic [1:0] written;

  assign write_header = in_valid & in_header;
  assign write_pixels = in_valid & ~in_header;
  assign written = write_header ? 2'd2 : {1'b0, write_pixels};

  always_comb begin
    if (in_header) begin
      first_beat = {1'b0, in_data[15:0]};
      second_beat = {1'b0, in_data[31:16]};
    end else begin
      first_beat.last = (pixels_left == 6'd1);
      first_beat.data = {(in_count == 2'd2) ? in_pixel1 : 8'd0, in_pixel0};
      second_beat = first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[tail] <= first_beat;
    end
    if (write_header) begin
      queue[step(tail, 2'd1)] <= second_beat;
    end
  end

  // Pixel beats left in the segment: ceil(length / 2) from the header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_left <= '0;
    end else if (write_header) begin
      pixels_left <= 6'((in_data[10:4] + 7'd1) >> 1);
    end else if (write_pixels) begin
      pixels_left <= pixels_left - 6'd1;
    end
  end

  // port register
  logic move;
  logic pop;

  assign move = rect_ready | ~rect_valid;
  assign pop = move & (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      rect_valid <= 1'b0;
      rect_data <= '0;
      rect_last <= 1'b0;
      credit <= 1'b0;
    end else begin
      tail <= step(tail, written);
      count <= count + (INDEX + 1)'(written) - (INDEX + 1)'(pop);
      credit <= pop;
      if (pop) begin
        head <= step(head, 2'd1);
        rect_valid <= 1'b1;
        rect_data <= queue[head].data;
        rect_last <= queue[head].last;
      end else if (move) begin
        rect_valid <= 1'b0;
      end
    end
  end

endmodule
