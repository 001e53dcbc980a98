// Source-line cache: four 512x64 banks, bank 2 * (line parity) + (word parity)
module line_cache (
  input  logic            clk,
  input  logic            scan_en,
  input  logic [3:0]      bank_enable,
  input  logic [3:0]      bank_write,
  input  logic [3:0][8:0] bank_address,
  input  logic [63:0]     write_data,
  output logic [3:0][63:0] read_data
);

  // whole-word writes only
  localparam logic [63:0] ALL_BITS = '1;

  ldc_sram_512x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_enable[0]),
    .we      (bank_write[0]),
    .addr    (bank_address[0]),
    .wdata   (write_data),
    .bmask   (ALL_BITS),
    .rdata   (read_data[0])
  );

  ldc_sram_512x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_enable[1]),
    .we      (bank_write[1]),
    .addr    (bank_address[1]),
    .wdata   (write_data),
    .bmask   (ALL_BITS),
    .rdata   (read_data[1])
  );

  ldc_sram_512x64 u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_enable[2]),
    .we      (bank_write[2]),
    .addr    (bank_address[2]),
    .wdata   (write_data),
    .bmask   (ALL_BITS),
    .rdata   (read_data[2])
  );

  ldc_sram_512x64 u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (bank_enable[3]),
    .we      (bank_write[3]),
    .addr    (bank_address[3]),
    .wdata   (write_data),
    .bmask   (ALL_BITS),
    .rdata   (read_data[3])
  );

endmodule
