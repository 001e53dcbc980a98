// Register port: the four-phase reg_clk handshake carried into the core domain, the
// top registers, and the cfg_ bus to the partitions. The request and done levels
// cross through synchronizers. Address and data are captured on reg_clk with the
// request and read by the core only while the synchronized request is high, and the
// read data goes back the same way while done is high.
module reg_port (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  input  logic             clk,
  input  logic             rst_n,
  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  input  logic             corner_sent,
  output logic             detect_enable,
  output logic [7:0]       fast_threshold,
  output logic             min_score_write,
  output logic [11:0]      min_score_data,
  input  logic [11:0]      min_score
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_4302;
  localparam logic [7:0] THRESHOLD_RESET = 8'd20;

  // Reset lengths
  // A core reset alone clears done and the request synchronizer, so an access
  // whose request is still high runs again after the reset. Its 16 core cycles
  // (125 ns) outlast the reg_clk side's answer to a done cut short by the reset
  // (three reg_clk cycles, 60 ns), so a request that was acknowledged has fallen
  // before the core looks again and the access is acknowledged once.
  // A reg reset alone drops the request. The core finishes an access it has
  // started and lowers done within ten core cycles (78 ns), inside the reset's 8
  // reg_clk cycles (160 ns), so after the reset done_sync never shows an old done
  // and reg_ack never rises without a request.

  logic done;
  logic done_sync;
  logic request;
  logic request_sync;
  logic accept;
  logic hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_data;

  // reg_clk side
  assign accept = reg_req && !request && !reg_ack && !done_sync;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (done_sync) begin
        request <= 1'b0;
      end

      if (request && done_sync && reg_req) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Request hold, read by the core while request_sync is high
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  ldc_sync u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  // Core side
  ldc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  logic waiting;
  logic [1:0] target;
  logic start;
  logic top_load;
  logic [3:0] block;
  logic [31:0] top_read;
  logic [31:0] corner_count;

  assign start = request_sync && !done && !waiting && !top_load;
  assign block = hold_addr[11:8];

  always_comb begin
    case (hold_addr[7:0])
      8'h00: top_read = ID_VALUE;
      8'h01: top_read = {31'd0, detect_enable};
      8'h02: top_read = {24'd0, fast_threshold};
      8'h03: top_read = corner_count;
      8'h04: top_read = {20'd0, min_score};
      default: top_read = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      waiting <= 1'b0;
      target <= '0;
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      detect_enable <= 1'b0;
      fast_threshold <= THRESHOLD_RESET;
      corner_count <= '0;
      min_score_write <= 1'b0;
    end else begin
      cfg_req <= '0;
      min_score_write <= start && block == 4'd0 && hold_we && hold_addr[7:0] == 8'h04;

      if (corner_sent) begin
        corner_count <= corner_count + 32'd1;
      end

      if (waiting) begin
        if (cfg_ack[target]) begin
          waiting <= 1'b0;
          done <= 1'b1;
        end
      end else if (top_load) begin
        done <= 1'b1;
      end else if (!request_sync) begin
        done <= 1'b0;
      end else if (start) begin
        if (block >= 4'd1 && block <= 4'd4) begin
          target <= 2'(block - 4'd1);
          cfg_req[2'(block - 4'd1)] <= 1'b1;
          cfg_we <= hold_we;
          cfg_addr <= hold_addr[7:0];
          cfg_wdata <= hold_wdata;
          waiting <= 1'b1;
        end

        if (block == 4'd0 && hold_we && hold_addr[7:0] == 8'h01) begin
          detect_enable <= hold_wdata[0];
        end
        if (block == 4'd0 && hold_we && hold_addr[7:0] == 8'h02) begin
          fast_threshold <= hold_wdata[7:0];
        end
      end
    end
  end

  // MIN_SCORE is kept by the detector; the strobe and the held write data go there
  assign min_score_data = hold_wdata[11:0];

  // Read data load
  // read_data has no reset and must keep a finished read through a core reset
  // until reg_ack takes it. So its loads are enabled only by reset flops, which
  // the asynchronous clear can lower but never raise, even where the reset tree
  // reaches done before the request synchronizer. The top registers' load comes a
  // cycle after start and raises done with it, as a partition's answer does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_load <= 1'b0;
    end else begin
      top_load <= start && !(block >= 4'd1 && block <= 4'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (waiting && cfg_ack[target]) begin
      read_data <= cfg_rdata[target];
    end else if (top_load) begin
      read_data <= (block == 4'd0 && !hold_we) ? top_read : '0;
    end
  end

endmodule
