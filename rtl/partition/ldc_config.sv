// Partition registers on the cfg_ bus.
// Writes land in the shadow set, and the walker's frame start copies it
// into the active set when PENDING is set. A cfg_req is acknowledged three
// cycles later: input register, access and read select, output register.
module ldc_config
  import ldc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,

  output logic                         datapath_rst_n,
  output logic                         rect_flush,

  output face_config_t [FACES-1:0]     face_config,
  output lens_config_t                 lens_config,
  output logic                         pending,
  input  logic                         copy_request,

  input  logic                         frame_active,
  input  logic                         frame_done,
  input  logic                         out_of_window,
  input  logic                         short_frame,
  input  logic                         short_line,
  input  logic                         long_line,
  input  logic                         long_frame
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_ERRORS  = 8'h02;
  localparam logic [7:0] ADDR_FRAMES  = 8'h03;
  localparam logic [7:0] ADDR_CENTRE  = 8'h04;
  localparam logic [7:0] ADDR_K12     = 8'h05;
  localparam logic [7:0] ADDR_K34     = 8'h06;
  localparam logic [7:0] ADDR_LIMIT   = 8'h07;
  localparam logic [7:0] ADDR_ORDER   = 8'h08;

  // port registers
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
    end else begin
      request <= cfg_req;
      write <= cfg_we;
      address <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // address decode
  logic       write_access;
  logic       face_address;
  logic [2:0] face_index;
  logic [3:0] face_field;
  logic       shadow_write;

  assign write_access = request & write;
  assign face_index = address[6:4] - 3'd1;
  assign face_field = address[3:0];
  assign face_address = (address[7:4] >= 4'h1) & (address[7:4] <= 4'h5) & (face_field <= 4'd8);
  assign shadow_write = write_access & (face_address | ((address >= ADDR_CENTRE) & (address <= ADDR_ORDER)));

  // shadow set
  face_config_t [FACES-1:0] shadow_face;
  lens_config_t             shadow_lens;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_face <= '0;
      shadow_lens <= '0;
    end else if (write_access) begin
      case (address)
        ADDR_CENTRE: begin
          shadow_lens.centre_x <= wdata[15:0];
          shadow_lens.centre_y <= wdata[31:16];
        end
        ADDR_K12: begin
          shadow_lens.k1 <= wdata[15:0];
          shadow_lens.k2 <= wdata[31:16];
        end
        ADDR_K34: begin
          shadow_lens.k3 <= wdata[15:0];
          shadow_lens.k4 <= wdata[31:16];
        end
        ADDR_LIMIT: begin
          shadow_lens.radius_max <= wdata[15:0];
          shadow_lens.padding <= wdata[23:16];
        end
        ADDR_ORDER: begin
          shadow_lens.descending <= wdata[4:0];
        end
        default: begin
          if (face_address) begin
            case (face_field)
              4'd0: shadow_face[face_index].origin_x <= wdata[25:0];
              4'd1: shadow_face[face_index].origin_y <= wdata[25:0];
              4'd2: shadow_face[face_index].origin_z <= wdata[25:0];
              4'd3: shadow_face[face_index].column_x <= wdata[15:0];
              4'd4: shadow_face[face_index].column_y <= wdata[15:0];
              4'd5: shadow_face[face_index].column_z <= wdata[15:0];
              4'd6: shadow_face[face_index].row_x <= wdata[15:0];
              4'd7: shadow_face[face_index].row_y <= wdata[15:0];
              default: shadow_face[face_index].row_z <= wdata[15:0];
            endcase
          end
        end
      endcase
    end
  end

  // commit and copy
  logic control_write;
  logic copy;

  assign control_write = write_access & (address == ADDR_CONTROL);
  assign copy = copy_request & pending & ~shadow_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (shadow_write | copy) begin
      pending <= 1'b0;
    end else if (control_write & wdata[0]) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      face_config <= '0;
      lens_config <= '0;
    end else if (copy) begin
      face_config <= shadow_face;
      lens_config <= shadow_lens;
    end
  end

  // soft reset, 16 cycles
  logic       soft_reset_start;
  logic       soft_reset_next;
  logic [3:0] soft_count;

  assign soft_reset_start = control_write & wdata[1];
  assign soft_reset_next = soft_reset_start | (rect_flush & (soft_count != 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count <= '0;
    end else if (soft_reset_start) begin
      soft_count <= '0;
    end else if (rect_flush) begin
      soft_count <= soft_count + 4'd1;
    end
  end

  // The datapath is also held during the core reset, so its reset flop
  // clears to 0 and follows the soft reset from the next cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rect_flush <= 1'b0;
      datapath_rst_n <= 1'b0;
    end else begin
      rect_flush <= soft_reset_next;
      datapath_rst_n <= ~soft_reset_next;
    end
  end

  // sticky window status
  logic status_write;
  logic out_of_window_seen;

  assign status_write = write_access & (address == ADDR_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_window_seen <= 1'b0;
    end else if (out_of_window) begin
      out_of_window_seen <= 1'b1;
    end else if (status_write & wdata[1]) begin
      out_of_window_seen <= 1'b0;
    end
  end

  // error counters
  logic       errors_write;
  logic [7:0] short_frames;
  logic [7:0] short_lines;
  logic [7:0] long_lines;
  logic [7:0] long_frames;

  assign errors_write = write_access & (address == ADDR_ERRORS);

  ldc_error_counter u_short_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (errors_write),
    .increment (short_frame),
    .count     (short_frames)
  );

  ldc_error_counter u_short_lines (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (errors_write),
    .increment (short_line),
    .count     (short_lines)
  );

  ldc_error_counter u_long_lines (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (errors_write),
    .increment (long_line),
    .count     (long_lines)
  );

  ldc_error_counter u_long_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (errors_write),
    .increment (long_frame),
    .count     (long_frames)
  );

  // frame counter
  logic [31:0] frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_done) begin
      frames <= frames + 32'd1;
    end
  end

  // read select
  face_config_t face_read;
  logic [31:0]  face_value;
  logic [31:0]  read_value;

  assign face_read = shadow_face[face_index];

  always_comb begin
    case (face_field)
      4'd0: face_value = {{6{face_read.origin_x[25]}}, face_read.origin_x};
      4'd1: face_value = {{6{face_read.origin_y[25]}}, face_read.origin_y};
      4'd2: face_value = {{6{face_read.origin_z[25]}}, face_read.origin_z};
      4'd3: face_value = {{16{face_read.column_x[15]}}, face_read.column_x};
      4'd4: face_value = {{16{face_read.column_y[15]}}, face_read.column_y};
      4'd5: face_value = {{16{face_read.column_z[15]}}, face_read.column_z};
      4'd6: face_value = {{16{face_read.row_x[15]}}, face_read.row_x};
      4'd7: face_value = {{16{face_read.row_y[15]}}, face_read.row_y};
      default: face_value = {{16{face_read.row_z[15]}}, face_read.row_z};
    endcase
  end

  always_comb begin
    case (address)
      ADDR_STATUS: read_value = {29'd0, frame_active, out_of_window_seen, pending};
      ADDR_ERRORS: read_value = {long_frames, long_lines, short_lines, short_frames};
      ADDR_FRAMES: read_value = frames;
      ADDR_CENTRE: read_value = {shadow_lens.centre_y, shadow_lens.centre_x};
      ADDR_K12: read_value = {shadow_lens.k2, shadow_lens.k1};
      ADDR_K34: read_value = {shadow_lens.k4, shadow_lens.k3};
      ADDR_LIMIT: read_value = {8'd0, shadow_lens.padding, shadow_lens.radius_max};
      ADDR_ORDER: read_value = {27'd0, shadow_lens.descending};
      default: read_value = face_address ? face_value : 32'd0;
    endcase
  end

  // acknowledge pipeline
  logic        answer;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer <= 1'b0;
      read_data <= '0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      answer <= request;
      read_data <= (request & ~write) ? read_value : 32'd0;
      cfg_ack <= answer;
      cfg_rdata <= read_data;
    end
  end

endmodule
