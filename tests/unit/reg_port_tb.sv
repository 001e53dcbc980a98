// Register port across reg_clk and core_clk: registers, the MIN_SCORE strobe, cfg_ bus, and
// each reset alone and together in every phase of a transfer, with an access right after
// each reset
`timescale 1ns / 1ps

module reg_port_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam real REG_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4302;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic rst_n;
  logic register_rst_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0] cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic corner_sent;
  logic detect_enable;
  logic [7:0] fast_threshold;
  logic min_score_write;
  logic [11:0] min_score_data;
  logic [11:0] min_score;

  ldc_reset_sync core_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_n_out (rst_n)
  );

  ldc_reset_sync reg_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_n_out (register_rst_n)
  );

  reg_port dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (register_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .corner_sent     (corner_sent),
    .detect_enable   (detect_enable),
    .fast_threshold  (fast_threshold),
    .min_score_write (min_score_write),
    .min_score_data  (min_score_data),
    .min_score       (min_score)
  );

  int errors;
  int seed;
  real reg_offset;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  function automatic int random_below(int limit);
    seed = seed * 1103515245 + 12345;
    return int'((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  // Clocks at a random phase to each other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(reg_offset);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Partitions: registers answered three cycles after the request
  logic [31:0] partition_registers [4][256];
  logic [2:0][3:0] ack_line;
  logic [2:0][3:0][31:0] data_line;
  int outstanding;
  int partition_requests;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 256; a++) begin
          partition_registers[k][a] <= '0;
        end
      end
      ack_line <= '0;
      data_line <= '0;
      outstanding = 0;
    end else begin
      ack_line <= {ack_line[1:0], cfg_req};
      data_line[2:1] <= data_line[1:0];
      for (int k = 0; k < 4; k++) begin
        data_line[0][k] <= cfg_req[k] && !cfg_we ? partition_registers[k][cfg_addr] : 32'd0;
        if (cfg_req[k] && cfg_we) begin
          partition_registers[k][cfg_addr] <= cfg_wdata;
        end
      end
      if (cfg_req != 4'd0 && !$onehot(cfg_req)) begin
        fail($sformatf("cfg_req %b", cfg_req));
      end
      if (cfg_req != 4'd0) begin
        outstanding++;
        partition_requests++;
      end
      if (cfg_ack != 4'd0) begin
        outstanding--;
      end
      if (outstanding > 1) begin
        fail("two partition requests outstanding");
      end
    end
  end

  assign cfg_ack = ack_line[2];
  assign cfg_rdata = data_line[2];

  // Detector: keeps MIN_SCORE, cleared by the core reset and loaded on the strobe
  int strobes;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_score <= '0;
    end else if (min_score_write) begin
      min_score <= min_score_data;
    end
  end

  // A strobe must come from a MIN_SCORE write that the master still holds. An access
  // abandoned by a reg reset can still be finished with reg_req low, so that one is
  // only counted.
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && min_score_write !== 1'b0) begin
      strobes++;
      if (min_score_write !== 1'b1) begin
        fail("min_score_write unknown");
      end else if (reg_req === 1'b1 && (reg_we !== 1'b1 || reg_addr !== 12'h004)) begin
        fail($sformatf("MIN_SCORE strobe during an access to %03h, reg_we %b", reg_addr, reg_we));
      end else if (reg_req === 1'b1 && min_score_data !== reg_wdata[11:0]) begin
        fail($sformatf("MIN_SCORE strobe with %03h for a write of %08h", min_score_data, reg_wdata));
      end
    end
  end

  // Port monitor
  int acks;
  bit ack_before;
  bit req_before;

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_before) begin
      acks++;
      if (!req_before) begin
        fail("reg_ack raised without reg_req");
      end
    end
    if (register_rst_n === 1'b0 && reg_ack !== 1'b0) begin
      fail("reg_ack high in reset");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
  end

  // Master
  bit abort;

  // The master is as quick as the protocol allows: it changes its outputs 1 ns after
  // the reg_clk edge where it sees reg_ack change.
  task automatic access(input bit we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read, output bit answered);
    answered = 1'b0;
    read = 'x;
    if (abort) begin
      return;
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    while (!abort) begin
      @(posedge reg_clk);
      #1;
      if (reg_ack === 1'b1 && !abort) begin
        answered = 1'b1;
        read = reg_rdata;
        break;
      end
    end
    if (!abort) begin
      reg_req = 1'b0;
      reg_we = 1'bx;
      reg_addr = 'x;
      reg_wdata = 'x;
      do begin
        @(posedge reg_clk);
        #1;
      end while (reg_ack === 1'b1);
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] read;
    bit answered;
    access(1'b0, address, 32'd0, read, answered);
    if (read !== value) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, read, value));
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] value);
    logic [31:0] read;
    bit answered;
    access(1'b1, address, value, read, answered);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The master drops reg_req with the reset and holds it low
  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    abort = 1'b1;
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    abort = 1'b0;
  endtask

  task automatic both_resets();
    fork
      reg_reset();
      core_reset();
    join
  endtask

  // Register map
  task automatic check_map();
    logic [31:0] pattern;
    expect_read(12'h000, ID_VALUE, "ID");
    expect_read(12'h001, 32'd0, "CONTROL reset");
    expect_read(12'h002, 32'd20, "FAST_THRESHOLD reset");
    expect_read(12'h003, 32'd0, "CORNER_COUNT reset");
    write(12'h001, 32'hFFFF_FFFF);
    expect_read(12'h001, 32'd1, "CONTROL");
    if (detect_enable !== 1'b1) begin
      fail("detector not enabled");
    end
    write(12'h002, 32'h1234_5687);
    expect_read(12'h002, 32'h87, "FAST_THRESHOLD");
    if (fast_threshold !== 8'h87) begin
      fail("threshold not 87");
    end
    write(12'h000, 32'd0);
    write(12'h003, 32'd5);
    write(12'h005, 32'd5);
    expect_read(12'h000, ID_VALUE, "ID after a write");
    expect_read(12'h003, 32'd0, "CORNER_COUNT after a write");
    expect_read(12'h005, 32'd0, "unlisted top register");
    write(12'h001, 32'd0);
    expect_read(12'h001, 32'd0, "CONTROL cleared");
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 256; a += 37) begin
        pattern = {4'(k), 8'(a), 20'(random_below(1 << 20))};
        write(12'((k + 1) << 8 | a), pattern);
        expect_read(12'((k + 1) << 8 | a), pattern, "partition register");
      end
    end
    for (int block = 5; block < 16; block++) begin
      write(12'(block << 8 | 3), 32'hDEAD_BEEF);
      expect_read(12'(block << 8 | 3), 32'd0, "unmapped block");
    end
    // corner records counted
    for (int i = 0; i < 37; i++) begin
      @(negedge core_clk);
      corner_sent = random_below(2) == 0;
    end
    @(negedge core_clk);
    corner_sent = 1'b0;
  endtask

  // MIN_SCORE write: one strobe with bits 11:0, loaded in the detector by the time
  // reg_ack rises, and nothing sent to the partitions
  task automatic write_min_score(logic [31:0] value);
    int strobes_before;
    int requests_before;
    strobes_before = strobes;
    requests_before = partition_requests;
    fork
      write(12'h004, value);
      begin
        @(posedge reg_ack);
        if (min_score !== value[11:0]) begin
          fail($sformatf("detector holds MIN_SCORE %03h at reg_ack for a write of %08h",
                         min_score, value));
        end
      end
    join
    if (strobes != strobes_before + 1) begin
      fail($sformatf("%0d MIN_SCORE strobes for a write of %08h", strobes - strobes_before, value));
    end
    if (partition_requests != requests_before) begin
      fail("partition request for a MIN_SCORE write");
    end
  endtask

  task automatic check_min_score();
    logic [31:0] value;
    logic [11:0] addresses[$];
    int strobes_before;
    expect_read(12'h004, 32'd0, "MIN_SCORE reset");
    write(12'h001, 32'd1);
    write(12'h002, 32'h0000_003C);

    // each bit alone, with the bits above 11 set
    for (int i = 0; i < 12; i++) begin
      value = 32'hFFFF_F000 | 32'(1 << i);
      write_min_score(value);
      expect_read(12'h004, {20'd0, value[11:0]}, "MIN_SCORE");
      expect_read(12'h000, ID_VALUE, "ID after a MIN_SCORE write");
      expect_read(12'h001, 32'd1, "CONTROL after a MIN_SCORE write");
      expect_read(12'h002, 32'h3C, "FAST_THRESHOLD after a MIN_SCORE write");
      expect_read(12'h003, 32'(corners), "CORNER_COUNT after a MIN_SCORE write");
      if (detect_enable !== 1'b1 || fast_threshold !== 8'h3C) begin
        fail($sformatf("MIN_SCORE write changed the detector's enable %b or threshold %02h",
                       detect_enable, fast_threshold));
      end
    end
    write_min_score(32'hFFFF_F000);
    expect_read(12'h004, 32'd0, "MIN_SCORE written above bit 11 only");
    write_min_score(32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0000_0FFF, "MIN_SCORE all ones");
    for (int i = 0; i < 8; i++) begin
      value = 32'(random_below(1 << 20)) << 12 | 32'(random_below(1 << 12));
      write_min_score(value);
      expect_read(12'h004, {20'd0, value[11:0]}, "MIN_SCORE");
    end

    // writes elsewhere, with the same low byte included, send no strobe
    write_min_score(32'h0000_05A3);
    addresses = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00C, 12'h014, 12'h084,
                  12'h104, 12'h204, 12'h304, 12'h404, 12'h504, 12'hF04};
    strobes_before = strobes;
    foreach (addresses[i]) begin
      write(addresses[i], 32'h0000_0A5C);
    end
    expect_read(12'h004, 32'h0000_05A3, "MIN_SCORE after writes elsewhere");
    if (strobes != strobes_before) begin
      fail($sformatf("%0d MIN_SCORE strobes for writes elsewhere", strobes - strobes_before));
    end

    // the core reset clears it like FAST_THRESHOLD, the reg reset keeps it
    reg_reset();
    expect_read(12'h004, 32'h0000_05A3, "MIN_SCORE after a reg reset");
    core_reset();
    expect_read(12'h004, 32'd0, "MIN_SCORE after a core reset");
    expect_read(12'h002, 32'd20, "FAST_THRESHOLD after a core reset");
  endtask

  int corners;

  always @(posedge core_clk) begin
    if (rst_n === 1'b0) begin
      corners = 0;
    end else if (corner_sent) begin
      corners++;
    end
  end

  // Each reset in every phase of a transfer
  task automatic reset_sweep();
    logic [31:0] read;
    logic [31:0] value;
    bit answered;
    int acks_before;
    for (int delay = 0; delay < 320; delay += 3) begin
      write_min_score(32'h0000_0800 | 32'(delay));

      // core reset while a write is in flight: one acknowledge, the write done
      // after the reset unless it was done before it
      value = 32'(8'(delay + 1));
      acks_before = acks;
      fork
        access(1'b1, 12'h002, value, read, answered);
        begin
          #(delay);
          core_reset();
        end
      join
      if (!answered || acks != acks_before + 1) begin
        fail($sformatf("core reset at %0d ns: %0d acknowledges", delay, acks - acks_before));
      end
      access(1'b0, 12'h002, 32'd0, read, answered);
      if (read !== value && read !== 32'd20) begin
        fail($sformatf("core reset at %0d ns: threshold %0d after writing %0d", delay, read, value));
      end
      expect_read(12'h004, 32'd0, "MIN_SCORE after a core reset");

      // core reset while a MIN_SCORE write is in flight
      value = 32'hFFFF_F000 | 32'(12'(delay * 13 + 1));
      acks_before = acks;
      fork
        access(1'b1, 12'h004, value, read, answered);
        begin
          #(delay);
          core_reset();
        end
      join
      if (!answered || acks != acks_before + 1) begin
        fail($sformatf("core reset at %0d ns: %0d acknowledges for a MIN_SCORE write",
                       delay, acks - acks_before));
      end
      access(1'b0, 12'h004, 32'd0, read, answered);
      if (read !== {20'd0, value[11:0]} && read !== 32'd0) begin
        fail($sformatf("core reset at %0d ns: MIN_SCORE %08h after writing %08h", delay, read, value));
      end
      expect_read(12'h002, 32'd20, "FAST_THRESHOLD after a core reset during a MIN_SCORE write");

      // core reset while a partition read is in flight
      acks_before = acks;
      fork
        begin
          access(1'b0, 12'h205, 32'd0, read, answered);
          if (read !== 32'd0) begin
            fail($sformatf("core reset at %0d ns: partition read %08h", delay, read));
          end
        end
        begin
          #(delay);
          core_reset();
        end
      join
      expect_read(12'h000, ID_VALUE, "ID after a core reset");
      if (acks != acks_before + 2) begin
        fail($sformatf("core reset at %0d ns: %0d acknowledges for two reads", delay, acks - acks_before));
      end

      // reg reset while an access is in flight, then an access in the first cycle after it
      write_min_score(32'h0000_0400 | 32'(delay));
      acks_before = acks;
      fork
        access(1'b0, 12'h000, 32'd0, read, answered);
        begin
          #(delay);
          reg_reset();
          expect_read(12'h000, ID_VALUE, "ID right after a reg reset");
        end
      join
      if (acks > acks_before + 2) begin
        fail($sformatf("reg reset at %0d ns: %0d acknowledges", delay, acks - acks_before));
      end
      expect_read(12'h004, 32'h0000_0400 | 32'(delay), "MIN_SCORE after a reg reset");

      // both resets together
      value = 32'h5A5A_0000 + 32'(delay);
      fork
        access(1'b1, 12'h102, value, read, answered);
        begin
          #(delay);
          both_resets();
          expect_read(12'h000, ID_VALUE, "ID right after both resets");
          expect_read(12'h102, 32'd0, "partition register after both resets");
        end
      join
      expect_read(12'h004, 32'd0, "MIN_SCORE after both resets");
    end
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    reg_offset = 0.25 * real'(1 + random_below(79));
    $display("reg_clk starts at %.2f ns", reg_offset);
    acks = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    abort = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    corner_sent = 1'b0;
    partition_requests = 0;
    strobes = 0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    check_map();
    expect_read(12'h003, 32'(corners), "CORNER_COUNT");
    check_min_score();
    reset_sweep();

    $display("%0d acknowledges", acks);
    if (errors == 0) begin
      $display("PASS reg_port");
    end else begin
      $display("FAIL reg_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL reg_port: watchdog");
    $finish;
  end

endmodule
