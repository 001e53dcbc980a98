// Coordinate FIFO between a lane and fetch issue, four entries. An empty
// FIFO passes the lane's token straight to its head, so a token that fetch
// issue takes at once costs no cycle. The head is picked by a one-hot read
// pointer and a registered empty flag, because it starts the one-cycle path
// to the bank address pins. almost_full is registered and set when the FIFO
// would be full without a pop, so the lanes stop early enough that a push
// never finds it full.
module ldc_coord_fifo
  import ldc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  coord_token_t push_token,
  input  logic         pop,
  output logic         head_valid,
  output coord_token_t head_token,
  output logic         almost_full,
  output logic         empty
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic             store;
  logic             take;

  coord_token_t entry [DEPTH];
  coord_token_t oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | (entry[i] & {$bits(coord_token_t){read_select[i]}});
    end
  end

  assign head_valid = !empty || push;
  assign head_token = empty ? push_token : oldest;

  // a pop of a bypassed token leaves nothing behind
  assign store = push && !(empty && pop);
  assign take = pop && !empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 3'd0;
      empty <= 1'b1;
      almost_full <= 1'b0;
    end else begin
      if (store) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + {2'b00, store} - {2'b00, take};
      empty <= (count + {2'b00, store} - {2'b00, take}) == 3'd0;
      almost_full <= ({1'b0, count} + {3'b000, push}) >= 4'(DEPTH);
    end
  end

  // entries on their own gated clocks, written at the write pointer on every push
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    coord_token_t stored;

    ldc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_token;
    end

    assign entry[i] = stored;
  end

endmodule
