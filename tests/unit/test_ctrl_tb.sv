// Test controller: functional clocks, shift phases 10 ns apart, capture, resets in both modes
`timescale 1ns / 1ps

module test_ctrl_tb;

  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic test_clk;
  logic test_rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] partition_clk;
  logic top_clk;
  logic top_rst_n;
  logic top_reg_clk;
  logic top_reg_rst_n;

  test_ctrl dut (.*);

  int errors;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  initial begin
    core_clk = 1'b0;
    forever #3.90625 core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #10 reg_clk = ~reg_clk;
  end

  initial begin
    test_clk = 1'b0;
    #1.7;
    forever #5 test_clk = ~test_clk;
  end

  // Rising edges of the five groups (top core and register clocks together as group 4)
  logic [4:0] group_clk;
  realtime rises [5][$];
  int top_mismatch;

  assign group_clk = {top_clk, partition_clk};

  for (genvar g = 0; g < 5; g++) begin : g_watch
    always @(posedge group_clk[g]) begin
      rises[g].push_back($realtime);
    end
  end

  always @(top_clk or top_reg_clk) begin
    if (test_mode === 1'b1 && top_clk !== top_reg_clk) begin
      top_mismatch++;
    end
  end

  task automatic clear_rises();
    for (int g = 0; g < 5; g++) begin
      rises[g].delete();
    end
  endtask

  // Functional mode: each group follows its own clock
  task automatic check_functional();
    int core_edges;
    int reg_edges;
    core_edges = 0;
    reg_edges = 0;
    repeat (200) begin
      #0.5;
      if (partition_clk !== {4{core_clk}} || top_clk !== core_clk) begin
        core_edges++;
      end
      if (top_reg_clk !== reg_clk) begin
        reg_edges++;
      end
    end
    if (core_edges != 0 || reg_edges != 0) begin
      fail($sformatf("functional clocks differ from their ports at %0d and %0d samples", core_edges, reg_edges));
    end
  endtask

  // Shift: group g rises at start + 10 g + 50 n, high for 5 ns
  task automatic shift_burst(int cycles);
    realtime start;
    @(negedge test_clk);
    scan_en = 1'b1;
    clear_rises();
    @(posedge test_clk);
    start = $realtime;
    repeat (5 * cycles - 1) @(posedge test_clk);
    @(negedge test_clk);
    for (int g = 0; g < 5; g++) begin
      if (rises[g].size() != cycles) begin
        fail($sformatf("group %0d: %0d pulses in %0d shift cycles", g, rises[g].size(), cycles));
      end else begin
        for (int n = 0; n < cycles; n++) begin
          realtime due;
          due = start + 10.0 * g + 50.0 * n;
          if (rises[g][n] < due - 0.01 || rises[g][n] > due + 0.01) begin
            fail($sformatf("group %0d pulse %0d at %.2f ns, due at %.2f ns", g, n, rises[g][n], due));
          end
        end
      end
    end
    scan_en = 1'b0;
  endtask

  // Capture: every group sees every test_clk edge
  task automatic capture(int cycles);
    clear_rises();
    repeat (cycles) @(posedge test_clk);
    @(negedge test_clk);
    for (int g = 0; g < 5; g++) begin
      if (rises[g].size() != cycles) begin
        fail($sformatf("group %0d: %0d edges in %0d capture cycles", g, rises[g].size(), cycles));
      end
    end
  endtask

  initial begin
    errors = 0;
    top_mismatch = 0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #40;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    test_rst_n = 1'b1;

    // Functional: clocks through, resets synchronized to their own clock
    check_functional();
    if (top_rst_n !== 1'b1 || top_reg_rst_n !== 1'b1) begin
      fail("top resets not released");
    end
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #0.1;
    if (top_rst_n !== 1'b0) begin
      fail("core reset not asserted at once");
    end
    #20;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    if (top_rst_n !== 1'b0) begin
      fail("core reset released in the first cycle");
    end
    repeat (2) @(posedge core_clk);
    #0.1;
    if (top_rst_n !== 1'b1) begin
      fail("core reset not released after two cycles");
    end

    // Test mode: resets asserted at once, released two test clocks later
    test_mode = 1'b1;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    if (top_rst_n !== 1'b0 || top_reg_rst_n !== 1'b0) begin
      fail("resets not asserted at once in test mode");
    end
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge test_clk);
    #0.1;
    if (top_rst_n !== 1'b0 || top_reg_rst_n !== 1'b0) begin
      fail("resets released in the first test clock cycle");
    end
    repeat (2) @(posedge test_clk);
    #0.1;
    if (top_rst_n !== 1'b1 || top_reg_rst_n !== 1'b1) begin
      fail("resets not released after two test clock cycles");
    end

    // Bursts of shift cycles, each starting at phase 0, with capture between
    capture(3);
    shift_burst(4);
    capture(1);
    shift_burst(1);
    capture(2);
    shift_burst(3);
    repeat (3) @(posedge test_clk);
    shift_burst(2);

    // A test-controller reset in mid-burst brings phase 0 back
    @(negedge test_clk);
    scan_en = 1'b1;
    repeat (7) @(posedge test_clk);
    @(negedge test_clk);
    test_rst_n = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(negedge test_clk);
    test_rst_n = 1'b1;
    shift_burst(2);

    if (top_mismatch != 0) begin
      fail("top core and register clocks differ in test mode");
    end

    // Back to functional mode
    test_mode = 1'b0;
    check_functional();

    if (errors == 0) begin
      $display("PASS test_ctrl");
    end else begin
      $display("FAIL test_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
