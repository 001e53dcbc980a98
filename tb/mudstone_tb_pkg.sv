// Test data formulas shared by the testbench
package mudstone_tb_pkg;

  localparam int CAMERAS = 4;
  localparam int WIDTH = 640;
  localparam int HEIGHT = 480;
  // paced cameras: 160 frames per second with 45 blank lines in 525
  localparam int FRAME_PERIOD = 800000;
  localparam int FRAME_LINES = 525;
  localparam int LINE_PERIOD = 1524;
  localparam logic [31:0] ID_VALUE = 32'h4C444302;  // release 1.1

  // camera image of the test data contract
  function automatic logic [7:0] image_pixel(int camera, int frame, int x, int y);
    int base;
    base = ((((x >> 5) ^ (y >> 5)) & 1) != 0) ? 200 : 50;
    return 8'(base + ((x * 7 + y * 13 + camera * 31 + frame * 17) & 15));
  endfunction

  // reflected CRC-32, one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  // xorshift32, so that traffic is the same in every simulator
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h2545F491 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // register value as read back after a write of data
  function automatic logic [31:0] readback_value(logic [11:0] address, logic [31:0] data);
    logic [7:0] local_address;
    local_address = address[7:0];
    if (address[11:8] == 4'd0) begin
      case (local_address)
        8'h01: return data & 32'h1;
        8'h02: return data & 32'hFF;
        8'h04: return data & 32'hFFF;
        default: return 32'd0;
      endcase
    end
    if (address[11:8] > 4'd4)
      return 32'd0;
    if (local_address >= 8'h04 && local_address <= 8'h06)
      return data;
    if (local_address == 8'h07)
      return data & 32'h00FFFFFF;
    if (local_address == 8'h08)
      return data & 32'h1F;
    if (local_address >= 8'h10 && local_address < 8'h60 && local_address[3:0] < 4'd9) begin
      if (local_address[3:0] < 4'd3)
        return {{6{data[25]}}, data[25:0]};
      return {{16{data[15]}}, data[15:0]};
    end
    return 32'd0;
  endfunction

  // writable register: shadow or top read/write
  function automatic bit is_shadow(logic [11:0] address);
    logic [7:0] local_address;
    local_address = address[7:0];
    if (address[11:8] == 4'd0)
      return local_address == 8'h01 || local_address == 8'h02 || local_address == 8'h04;
    if (address[11:8] > 4'd4)
      return 1'b0;
    if (local_address >= 8'h04 && local_address <= 8'h08)
      return 1'b1;
    return local_address >= 8'h10 && local_address < 8'h60 && local_address[3:0] < 4'd9;
  endfunction

endpackage
