// ray_lane against vectors from model/lane.py, with random stalls
module ray_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ldc_pkg::*;

  localparam int LATENCY = 35;
  localparam int MAX_GROUPS = 64;
  localparam int MAX_TOKENS = MAX_GROUPS * 1024;
  localparam int CONFIG_BITS = FACES * $bits(face_config_t) + $bits(lens_config_t);

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         advance = 1'b0;
  logic         in_valid = 1'b0;
  walk_token_t  in_token = '0;
  face_config_t faces [FACES];
  lens_config_t lens;
  logic         out_valid;
  logic         probe_valid;
  coord_token_t out_token;
  coord_token_t probe_token;
  logic         busy;

  ray_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_token    (in_token),
    .faces       (faces),
    .lens        (lens),
    .out_valid   (out_valid),
    .probe_valid (probe_valid),
    .out_token   (out_token),
    .probe_token (probe_token),
    .busy        (busy)
  );

  always #4 clk = ~clk;

  logic [31:0]            shape [2];
  logic [CONFIG_BITS-1:0] configs [MAX_GROUPS];
  logic [63:0]            tokens [MAX_TOKENS];
  logic [74:0]            expected [MAX_TOKENS];
  int                     issue_tick [MAX_TOKENS];

  int ticks = 0;
  int sent = 0;
  int received = 0;
  int errors = 0;
  int checked_pixels = 0;
  int stalls = 0;

  always @(posedge clk) begin
    if (advance) begin
      ticks <= ticks + 1;
    end
  end

  task automatic load_config(input int index);
    for (int f = 0; f < FACES; f++) begin
      faces[f] = configs[index][f*$bits(face_config_t) +: $bits(face_config_t)];
    end
    lens = configs[index][FACES*$bits(face_config_t) +: $bits(lens_config_t)];
  endtask

  // outputs seen in the cycle before the edge that takes them
  task automatic check_outputs();
    coord_token_t want;
    if (out_valid && probe_valid) begin
      $display("FAIL ray_lane: out_valid and probe_valid together");
      errors++;
    end
    if (out_valid || probe_valid) begin
      if (received >= sent) begin
        $display("FAIL ray_lane: output with nothing in flight");
        errors++;
      end else begin
        want = expected[received];
        if (probe_valid != (want.kind == TOKEN_PROBE)) begin
          $display("FAIL ray_lane: token %0d left on the wrong output", received);
          errors++;
        end
        if (ticks - issue_tick[received] != LATENCY) begin
          $display("FAIL ray_lane: token %0d latency %0d", received, ticks - issue_tick[received]);
          errors++;
        end
        if (want.kind == TOKEN_PIXEL || want.kind == TOKEN_PROBE) begin
          checked_pixels++;
          if (out_token != want) begin
            $display("FAIL ray_lane: token %0d got %h want %h (input %h)", received, out_token, want,
                     tokens[received]);
            errors++;
          end
        end else if (out_token.kind != want.kind || out_token.epoch != want.epoch || out_token.data != want.data) begin
          $display("FAIL ray_lane: token %0d kind, epoch or data changed", received);
          errors++;
        end
        received++;
      end
    end
  endtask

  initial begin
    string directory;
    int    groups;
    int    per_group;
    int    last;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/shape.hex"}, shape);
    groups = shape[0];
    per_group = shape[1];
    $readmemh({directory, "/configs.hex"}, configs, 0, groups - 1);
    $readmemh({directory, "/tokens.hex"}, tokens, 0, groups * per_group - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, groups * per_group - 1);
    load_config(0);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int g = 0; g < groups; g++) begin
      load_config(g);
      last = (g + 1) * per_group;

      // stream with stalls and gaps
      while (sent < last) begin
        @(negedge clk);
        advance = ($urandom_range(0, 99) < 85);
        in_valid = ($urandom_range(0, 99) < 90);
        in_token = tokens[sent];
        stalls += advance ? 0 : 1;
        #1;
        if (advance && in_valid) begin
          issue_tick[sent] = ticks;
          sent++;
        end
        check_outputs();
      end

      // drain before the next active set
      while (received < last) begin
        @(negedge clk);
        advance = ($urandom_range(0, 99) < 85);
        in_valid = 1'b0;
        #1;
        check_outputs();
      end
      @(negedge clk);
      advance = 1'b1;
      #1;
      if (busy) begin
        $display("FAIL ray_lane: busy after draining group %0d", g);
        errors++;
      end
      if (errors > 10) begin
        break;
      end
    end

    if (errors == 0 && received == groups * per_group) begin
      $display("ray_lane: %0d tokens, %0d pixels and probes checked, %0d stall cycles", received, checked_pixels, stalls);
      $display("PASS ray_lane");
    end else begin
      $display("FAIL ray_lane: %0d errors, %0d of %0d tokens", errors, received, groups * per_group);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("FAIL ray_lane: watchdog");
    $finish;
  end

endmodule
