// Partition peak with one and with two lanes, rect_ready always high
module ldc_partition_peak_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 12;
  localparam int FIRST = 300;
  localparam int LAST = 1800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [7:0] pixel(int x, int y);
    int base;
    base = (((x >> 5) ^ (y >> 5)) & 1) ? 200 : 50;
    return 8'(base + ((x * 7 + y * 13) & 15));
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // vectors
  logic [7:0]  setup_address [$];
  logic [31:0] setup_data [$];
  logic [31:0] expected_header [$];
  logic [31:0] expected_crc [$];

  function automatic void read_pairs(input string name, input bit registers, output bit found);
    int file;
    int code;
    string comment;
    logic [31:0] first;
    logic [31:0] second;
    found = 1'b0;
    file = $fopen(name, "r");
    if (file == 0) return;
    found = 1'b1;
    code = $fgets(comment, file);
    forever begin
      code = $fscanf(file, "%h %h", first, second);
      if (code != 2) break;
      if (registers) begin
        setup_address.push_back(first[7:0]);
        setup_data.push_back(second);
      end else begin
        expected_header.push_back(first);
        expected_crc.push_back(second);
      end
    end
    $fclose(file);
  endfunction

  // Face pixels per cycle over segments FIRST to LAST - 1, from the first
  // header beat of segment FIRST to that of segment LAST. Each front-face row
  // is 328 pixels in six segments, whose headers take six lane tokens and
  // whose footprint takes three probes, so one lane at one token a cycle
  // gives 328 / 337 = 0.973. Two lanes are held by the link: six segments
  // are 12 header beats and 164 pixel beats, and 328 / 176 = 1.864. The
  // bounds allow the walker one idle cycle a segment on top of that, which
  // gives 328 / 343 = 0.956 and 328 / 182 = 1.802.
  real bound [2] = '{0.95, 1.80};
  real rate [2];
  bit  done [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_partition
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
    logic        rect_ready = 1'b1;
    logic [15:0] rect_data;
    logic        rect_last;
    logic        rect_flush;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [7:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;

    ldc_partition #(.LANES(lane + 1)) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out),
      .cam_valid (cam_valid),
      .cam_ready (cam_ready),
      .cam_data  (cam_data),
      .cam_sof   (cam_sof),
      .cam_eol   (cam_eol),
      .rect_valid(rect_valid),
      .rect_ready(rect_ready),
      .rect_data (rect_data),
      .rect_last (rect_last),
      .rect_flush(rect_flush),
      .cfg_req   (cfg_req),
      .cfg_we    (cfg_we),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_ack   (cfg_ack),
      .cfg_rdata (cfg_rdata)
    );

    // segments, with the cycle of each first header beat
    int          segments = 0;
    int          beat = 0;
    int          length = 0;
    logic [31:0] header;
    logic [31:0] crc;
    int          header_cycle [$];

    always @(posedge clk) begin
      if (rect_valid && rect_ready) begin
        if (beat == 0) begin
          header[15:0] = rect_data;
          header_cycle.push_back(cycle);
        end else if (beat == 1) begin
          header[31:16] = rect_data;
          length = int'(header[10:4]);
          crc = 32'hffffffff;
        end else begin
          crc = crc_byte(crc, rect_data[7:0]);
          if (2 * (beat - 2) + 1 < length) crc = crc_byte(crc, rect_data[15:8]);
        end
        beat++;
        if (beat >= 3 && 2 * (beat - 2) >= length) begin
          crc = ~crc;
          if (!rect_last) fail($sformatf("lanes %0d: no last on the final beat", lane + 1));
          if (segments >= expected_header.size())
            fail($sformatf("lanes %0d: extra segment %08x", lane + 1, header));
          else if (header !== expected_header[segments] || crc !== expected_crc[segments])
            fail($sformatf("lanes %0d: segment %0d: %08x %08x expected %08x %08x", lane + 1, segments, header,
                           crc, expected_header[segments], expected_crc[segments]));
          segments++;
          beat = 0;
        end else if (rect_last) begin
          fail($sformatf("lanes %0d: early last", lane + 1));
          beat = 0;
        end
      end
    end

    // register access, acknowledged three cycles later
    task automatic write(input logic [7:0] address, input logic [31:0] data);
      @(negedge clk);
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = address;
      cfg_wdata = data;
      @(negedge clk);
      cfg_req = 1'b0;
      repeat (2) @(negedge clk);
      if (!cfg_ack) fail($sformatf("lanes %0d: no cfg_ack", lane + 1));
    endtask

    initial begin
      longint pixels;
      wait (rst_n);
      repeat (10) @(negedge clk);
      foreach (setup_address[i]) write(setup_address[i], setup_data[i]);

      // an open frame: the walker emits the front face and then waits
      for (int y = 0; y < LINES; y++) begin
        for (int b = 0; b < 320; b++) begin
          @(negedge clk);
          cam_valid = 1'b1;
          cam_data = {pixel(2 * b + 1, y), pixel(2 * b, y)};
          cam_sof = (y == 0 && b == 0);
          cam_eol = (b == 319);
          while (!cam_ready) @(negedge clk);
        end
      end
      @(negedge clk);
      cam_valid = 1'b0;
      for (int i = 0; i < 4000000 && segments < expected_header.size(); i++) @(negedge clk);
      repeat (2000) @(negedge clk);
      if (segments != expected_header.size())
        fail($sformatf("lanes %0d: %0d segments, expected %0d", lane + 1, segments, expected_header.size()));

      if (header_cycle.size() <= LAST) begin
        fail($sformatf("lanes %0d: %0d segments, too few to measure", lane + 1, header_cycle.size()));
        rate[lane] = 0.0;
      end else begin
        pixels = 0;
        for (int i = FIRST; i < LAST; i++) pixels += expected_header[i][10:4];
        rate[lane] = real'(pixels) / real'(header_cycle[LAST] - header_cycle[FIRST]);
        $display("lanes %0d: %0d pixels of segments %0d to %0d in %0d cycles, %.4f per cycle, bound %.2f",
                 lane + 1, pixels, FIRST, LAST - 1, header_cycle[LAST] - header_cycle[FIRST], rate[lane],
                 bound[lane]);
        if (rate[lane] < bound[lane])
          fail($sformatf("lanes %0d: %.4f face pixels per cycle, below %.2f", lane + 1, rate[lane], bound[lane]));
      end
      done[lane] = 1'b1;
    end
  end

  string path;
  bit    found;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    read_pairs({path, "/regs.hex"}, 1'b1, found);
    if (!found) fail($sformatf("no regs.hex in %s", path));
    read_pairs({path, "/segments.hex"}, 1'b0, found);
    if (!found) fail($sformatf("no segments.hex in %s", path));
    if (expected_header.size() <= LAST) fail($sformatf("%0d expected segments", expected_header.size()));
    if (errors != 0) begin
      $display("FAIL ldc_partition_peak: no vectors");
      $finish;
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait (done[0] && done[1]);

    if (errors == 0) $display("PASS ldc_partition_peak");
    else $display("FAIL ldc_partition_peak: %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL ldc_partition_peak: watchdog");
    $finish;
  end

endmodule
