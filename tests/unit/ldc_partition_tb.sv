// Partition smoke test: reference geometry, the first lines of a camera
// frame, a soft reset and the first lines of the next frame, with the
// segments checked against the model and the first ones printed.
module ldc_partition_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOW = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [15:0] cam_data = '0;
  logic        cam_sof = 1'b0;
  logic        cam_eol = 1'b0;
  logic        rect_valid;
  logic        rect_ready = 1'b0;
  logic [15:0] rect_data;
  logic        rect_last;
  logic        rect_flush;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  ldc_partition dut (.*);

  always #3.90625 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [7:0] pixel(int x, int y, int f);
    int base;
    base = (((x >> 5) ^ (y >> 5)) & 1) ? 200 : 50;
    return 8'(base + ((x * 7 + y * 13 + f * 17) & 15));
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // register access, acknowledged three cycles later
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 1'b0;
    repeat (2) @(negedge clk);
    if (!cfg_ack) fail("no cfg_ack");
    rdata = cfg_rdata;
  endtask

  // segment collection
  logic [31:0] expected_header [$];
  logic [31:0] expected_crc [$];
  int          segments = 0;
  int          beat = 0;
  int          length = 0;
  logic [31:0] header;
  logic [31:0] crc;

  always @(negedge clk) rect_ready <= ($urandom_range(0, 3) != 0);

  always @(posedge clk) begin
    if (rect_valid && rect_ready) begin
      if (beat == 0) begin
        header[15:0] = rect_data;
        if (rect_last) fail("last on a header beat");
      end else if (beat == 1) begin
        header[31:16] = rect_data;
        length = int'(header[10:4]);
        crc = 32'hffffffff;
        if (rect_last) fail("last on a header beat");
      end else begin
        crc = crc_byte(crc, rect_data[7:0]);
        if (2 * (beat - 2) + 1 < length) crc = crc_byte(crc, rect_data[15:8]);
        else if (rect_data[15:8] != 8'd0) fail("byte past the segment end");
      end
      beat++;
      if (beat >= 3 && 2 * (beat - 2) >= length) begin
        crc = ~crc;
        if (!rect_last) fail("no last on the final beat");
        if (segments < SHOW)
          $display("segment %0d: header %08x face %0d row %0d column %0d length %0d crc %08x",
                   segments, header, header[31:29], header[28:20], header[19:11], length, crc);
        if (segments >= expected_header.size()) begin
          fail($sformatf("extra segment %08x", header));
        end else if (header !== expected_header[segments] || crc !== expected_crc[segments]) begin
          fail($sformatf("segment %0d: %08x %08x expected %08x %08x", segments, header, crc,
                         expected_header[segments], expected_crc[segments]));
        end
        segments++;
        beat = 0;
      end else if (rect_last) begin
        fail("early last");
        beat = 0;
      end
    end
  end

  // camera
  task automatic send_line(int y, int f);
    for (int b = 0; b < 320; b++) begin
      @(negedge clk);
      cam_valid = 1'b1;
      cam_data = {pixel(2 * b + 1, y, f), pixel(2 * b, y, f)};
      cam_sof = (y == 0 && b == 0);
      cam_eol = (b == 319);
      while (!cam_ready) @(negedge clk);
    end
    @(negedge clk);
    cam_valid = 1'b0;
  endtask

  string       path;
  int          file;
  int          code;
  string       comment;
  logic [31:0] address;
  logic [31:0] data;
  logic [31:0] rdata;
  int          first_of_next;
  int          lines;
  int          flush_cycles;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    if (!$value$plusargs("lines=%d", lines)) lines = 32;
    file = $fopen({path, "/segments.hex"}, "r");
    if (file == 0) begin
      $display("FAIL ldc_partition: no vectors in %s", path);
      $finish;
    end
    code = $fgets(comment, file);
    forever begin
      code = $fscanf(file, "%h %h", address, data);
      if (code != 2) break;
      expected_header.push_back(address);
      expected_crc.push_back(data);
    end
    $fclose(file);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (cam_ready !== 1'b1) fail("cam_ready low after reset");

    file = $fopen({path, "/regs.hex"}, "r");
    code = $fgets(comment, file);
    forever begin
      code = $fscanf(file, "%h %h", address, data);
      if (code != 2) break;
      access(1'b1, address[7:0], data, rdata);
    end
    $fclose(file);
    access(1'b0, 8'h01, 32'd0, rdata);
    if (rdata !== 32'd1) fail($sformatf("STATUS %08x after commit", rdata));

    // frame 0 ends where frame 1 starts
    first_of_next = 1;
    while (first_of_next < expected_header.size() && !expected_header[first_of_next][3])
      first_of_next++;

    for (int y = 0; y < lines; y++) send_line(y, 0);
    for (int i = 0; i < 2000000 && segments < first_of_next; i++) @(negedge clk);
    repeat (2000) @(negedge clk);
    if (segments != first_of_next)
      fail($sformatf("%0d segments in frame 0, expected %0d", segments, first_of_next));

    // soft reset in the middle of the frame
    @(negedge clk);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = 8'h00;
    cfg_wdata = 32'd2;
    @(negedge clk);
    cfg_req = 1'b0;
    flush_cycles = 0;
    repeat (24) begin
      @(negedge clk);
      if (rect_flush) begin
        flush_cycles++;
        if (rect_valid || cam_ready) fail("rect_valid or cam_ready during the soft reset");
      end
    end
    if (flush_cycles != 16) fail($sformatf("rect_flush high for %0d cycles", flush_cycles));
    access(1'b0, 8'h01, 32'd0, rdata);
    if (rdata !== 32'd0) fail($sformatf("STATUS %08x after the soft reset", rdata));

    // lines without cam_sof are dropped, then frame 1
    send_line(lines, 0);
    for (int y = 0; y < lines; y++) send_line(y, 1);
    for (int i = 0; i < 2000000 && segments < expected_header.size(); i++) @(negedge clk);
    repeat (2000) @(negedge clk);
    if (segments != expected_header.size())
      fail($sformatf("%0d segments, expected %0d", segments, expected_header.size()));

    access(1'b0, 8'h01, 32'd0, rdata);
    if (rdata !== ((lines < 480) ? 32'd4 : 32'd0)) fail($sformatf("STATUS %08x", rdata));
    access(1'b0, 8'h03, 32'd0, rdata);
    if (rdata !== ((lines < 480) ? 32'd0 : 32'd2)) fail($sformatf("FRAMES %08x", rdata));
    access(1'b0, 8'h02, 32'd0, rdata);
    if (rdata !== 32'd0) fail($sformatf("ERRORS %08x", rdata));
    $display("%0d segments in %0d cycles", segments, cycle);

    if (errors == 0) $display("PASS ldc_partition");
    else $display("FAIL ldc_partition: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL ldc_partition: watchdog");
    $finish;
  end

endmodule
