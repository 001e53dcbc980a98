// Corner record FIFO in one 256x32 single-port macro. Writes take the port first.
// A read is issued only while the output is empty, and the register at the macro's
// read pins is the output data, so corner_data holds until the record is taken.
// A record reaches the output two cycles after its read, one every third cycle.
module corner_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        almost_full,

  output logic        corner_valid,
  input  logic        corner_ready,
  output logic [31:0] corner_data
);

  // Room kept for the records of the two steps already under way in the detector
  localparam int unsigned HOLD_LEVEL = 240;

  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [8:0] count;
  logic fetching;
  logic read;
  logic [31:0] memory_data;

  assign read = !push && count != 9'd0 && !fetching && !corner_valid;
  assign almost_full = count >= 9'(HOLD_LEVEL);

  ldc_sram_256x32 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (push || read),
    .we      (push),
    .addr    (push ? write_address : read_address),
    .wdata   (push_data),
    .bmask   ('1),
    .rdata   (memory_data)
  );

  // Read data captured at the macro pins
  always_ff @(posedge clk) begin
    corner_data <= memory_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      fetching <= 1'b0;
      corner_valid <= 1'b0;
    end else begin
      fetching <= read;

      if (push) begin
        write_address <= write_address + 8'd1;
      end
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      if (push) begin
        count <= count + 9'd1;
      end else if (read) begin
        count <= count - 9'd1;
      end

      if (fetching) begin
        corner_valid <= 1'b1;
      end else if (corner_ready) begin
        corner_valid <= 1'b0;
      end
    end
  end

  // no record is pushed into a full FIFO
  assert property (@(posedge clk) disable iff (test_mode) push |-> count != 9'd256);

endmodule
