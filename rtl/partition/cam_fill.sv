// Camera fill: frames the camera stream and writes lines into the cache.
// Beats pass a four-entry queue behind the port registers and are packed
// into 64-bit words, one write request at a time. Line n is written only
// after epoch n - 2 has been released, short lines are completed with the
// padding value, and a cam_sof before line 479 has ended marks the rest of
// the frame missing, one line per slot as it falls free.
module cam_fill (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [15:0] cam_data,
  input  logic        cam_sof,
  input  logic        cam_eol,

  input  logic [7:0]  padding,

  output logic        fill_valid,
  input  logic        fill_accept,
  output logic [8:0]  fill_line,
  output logic [6:0]  fill_word,
  output logic [63:0] fill_data,

  input  logic        epoch_released,
  input  logic [8:0]  released_epoch,
  input  logic        frame_open,
  output logic        frame_start,
  output logic [9:0]  lines_ended,
  output logic [23:0] line_missing,

  output logic        short_frame,
  output logic        short_line,
  output logic        long_line,
  output logic        long_frame
);

  localparam int          DEPTH = 4;
  localparam logic [9:0]  EPOCHS = 10'd480;
  localparam logic [8:0]  LAST_LINE = 9'd479;
  localparam logic [8:0]  LINE_BEATS = 9'd320;
  localparam logic [6:0]  LAST_WORD = 7'd79;
  localparam logic [4:0]  LAST_SLOT = 5'd23;

  typedef enum logic [2:0] {
    DROP,
    START,
    LINE,
    PAD,
    LINE_END,
    MISSING,
    DONE
  } state_t;

  typedef struct packed {
    logic        sof;
    logic        eol;
    logic [15:0] data;
  } beat_t;

  // port registers
  logic  port_valid;
  beat_t port_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cam_valid & cam_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= {cam_sof, cam_eol, cam_data};
  end

  // beat queue
  beat_t      queue [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       pop;
  beat_t      beat;

  assign beat = queue[head];
  assign count_next = count + {2'd0, port_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue[tail] <= port_beat;
    end
  end

  // A beat accepted now lands in the queue one cycle after the next, so
  // cam_ready stays high only while both of those beats still fit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      cam_ready <= 1'b0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, port_valid};
      count <= count_next;
      cam_ready <= (count_next + {2'd0, cam_valid & cam_ready}) < 3'(DEPTH);
    end
  end

  // framing state
  state_t     state;
  logic [8:0] line;
  logic [4:0] slot;
  logic [8:0] column_beat;
  logic       starting;
  logic       long_line_seen;
  logic       long_frame_seen;
  logic [9:0] released;
  logic       line_permitted;
  logic       line_advanced;

  // write register
  logic        write_pending;
  logic        write_free;
  logic        write_load;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [6:0]  load_word;
  logic [63:0] load_data;

  assign write_free = ~write_pending | (fill_valid & fill_accept);

  // word assembly
  logic [47:0] assembly;
  logic [1:0]  position;
  logic [6:0]  word;
  logic        in_line;
  logic        word_end;
  logic        close_frame;
  logic [63:0] beat_word;

  assign position = column_beat[1:0];
  assign word = column_beat[8:2];
  assign in_line = column_beat < LINE_BEATS;
  assign word_end = in_line & ((position == 2'd3) | beat.eol);
  assign close_frame = beat.sof & ~starting;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (2'(i) < position) begin
        beat_word[16*i +: 16] = assembly[16*i +: 16];
      end else if (2'(i) == position) begin
        beat_word[16*i +: 16] = beat.data;
      end else begin
        beat_word[16*i +: 16] = {padding, padding};
      end
    end
  end

  // beat handling
  logic line_done;
  logic missing_done;
  logic pad_load;

  always_comb begin
    pop = 1'b0;
    write_load = 1'b0;
    load_word = word;
    load_data = beat_word;
    pad_load = 1'b0;
    case (state)
      DROP, DONE: begin
        pop = (count != 3'd0) & ~beat.sof;
      end
      LINE: begin
        pop = (count != 3'd0) & ~close_frame & (~word_end | write_free);
        write_load = pop & word_end;
      end
      PAD: begin
        pad_load = write_free;
        write_load = pad_load;
        load_data = {8{padding}};
      end
      default: begin
      end
    endcase
  end

  assign line_done = (state == LINE_END) & ~write_pending;
  // A missing line has no beat to wait for, so the permission of the line just
  // passed is not used for the next one.
  assign missing_done = (state == MISSING) & ~write_pending & line_permitted & ~line_advanced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DROP;
      line <= '0;
      slot <= '0;
      column_beat <= '0;
      starting <= 1'b0;
      long_line_seen <= 1'b0;
      long_frame_seen <= 1'b0;
    end else begin
      case (state)
        DROP: begin
          if ((count != 3'd0) & beat.sof) begin
            state <= START;
          end
        end
        START: begin
          if (released == EPOCHS) begin
            state <= LINE;
            line <= '0;
            slot <= '0;
            column_beat <= '0;
            starting <= 1'b1;
            long_line_seen <= 1'b0;
            long_frame_seen <= 1'b0;
          end
        end
        LINE: begin
          if ((count != 3'd0) & close_frame) begin
            state <= MISSING;
          end else if (pop) begin
            starting <= 1'b0;
            if (in_line) begin
              column_beat <= column_beat + 9'd1;
            end else begin
              long_line_seen <= 1'b1;
            end
            if (beat.eol) begin
              if (column_beat < LINE_BEATS - 9'd1) begin
                column_beat <= {word + 7'd1, 2'd0};
                state <= (word == LAST_WORD) ? LINE_END : PAD;
              end else begin
                state <= LINE_END;
              end
            end
          end
        end
        PAD: begin
          if (pad_load) begin
            column_beat <= column_beat + 9'd4;
            if (word == LAST_WORD) begin
              state <= LINE_END;
            end
          end
        end
        LINE_END, MISSING: begin
          if (line_done | missing_done) begin
            line <= line + 9'd1;
            slot <= (slot == LAST_SLOT) ? 5'd0 : slot + 5'd1;
            column_beat <= '0;
            long_line_seen <= 1'b0;
            if (line == LAST_LINE) begin
              state <= DONE;
            end else if (state == LINE_END) begin
              state <= LINE;
            end
          end
        end
        default: begin
          if ((count != 3'd0) & beat.sof) begin
            state <= START;
          end else if (pop) begin
            long_frame_seen <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (pop & in_line & ~word_end & (position == 2'(i))) begin
        assembly[16*i +: 16] <= beat.data;
      end
    end
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (write_load) begin
      write_pending <= 1'b1;
    end else if (fill_valid & fill_accept) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_word <= load_word;
      write_data <= load_data;
    end
  end

  assign fill_valid = write_pending & line_permitted;
  assign fill_line = line;
  assign fill_word = write_word;
  assign fill_data = write_data;

  // Line n replaces line n - 24, whose last reader is epoch n - 2. The
  // permission lags the line counter by a cycle. A received line's first
  // write comes at least two cycles after the line advances, and a missing
  // line waits out the cycle after an advance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= EPOCHS;
      line_permitted <= 1'b0;
      line_advanced <= 1'b0;
    end else begin
      line_advanced <= line_done | missing_done;
      if ((state == START) & (released == EPOCHS)) begin
        released <= '0;
      end else if (epoch_released) begin
        released <= {1'b0, released_epoch} + 10'd1;
      end
      line_permitted <= frame_open & ((line < 9'd2) | ({1'b0, line} <= released + 10'd1));
    end
  end

  // walker status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      lines_ended <= '0;
      line_missing <= '0;
    end else begin
      frame_start <= (state == START) & (released == EPOCHS);
      if ((state == START) & (released == EPOCHS)) begin
        lines_ended <= '0;
      end else if (line_done | missing_done) begin
        lines_ended <= lines_ended + 10'd1;
      end
      if (line_done | missing_done) begin
        line_missing[slot] <= missing_done;
      end
    end
  end

  // error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_frame <= 1'b0;
      short_line <= 1'b0;
      long_line <= 1'b0;
      long_frame <= 1'b0;
    end else begin
      short_frame <= (state == LINE) & (count != 3'd0) & close_frame;
      short_line <= (state == LINE) & pop & beat.eol & (column_beat < LINE_BEATS - 9'd1);
      long_line <= (state == LINE) & pop & ~in_line & ~long_line_seen;
      long_frame <= (state == DONE) & pop & ~long_frame_seen;
    end
  end

endmodule
