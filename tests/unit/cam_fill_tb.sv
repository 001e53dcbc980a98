// Unit testbench for cam_fill: framing cases against a walker and fetch stub
module cam_fill_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] PADDING = 8'ha5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cam_valid = 1'b0;
  logic        cam_ready;
  logic [15:0] cam_data = '0;
  logic        cam_sof = 1'b0;
  logic        cam_eol = 1'b0;
  logic [7:0]  padding = PADDING;
  logic        fill_valid;
  logic        fill_accept = 1'b0;
  logic [8:0]  fill_line;
  logic [6:0]  fill_word;
  logic [63:0] fill_data;
  logic        epoch_released = 1'b0;
  logic [8:0]  released_epoch = '0;
  logic        frame_open = 1'b0;
  logic        frame_start;
  logic [9:0]  lines_ended;
  logic [23:0] line_missing;
  logic        short_frame;
  logic        short_line;
  logic        long_line;
  logic        long_frame;

  cam_fill dut (.*);

  always #4 clk = ~clk;

  int errors = 0;

  function automatic logic [7:0] pixel(int x, int y, int f);
    int base;
    base = (((x >> 5) ^ (y >> 5)) & 1) ? 200 : 50;
    return 8'(base + ((x * 7 + y * 13 + f * 17) & 15));
  endfunction

  localparam int FRAMES = 11;

  // frames as sent: pixel count per line, the line cut by the next sof, and
  // the longest wait of the walker stub in each epoch
  int counts [FRAMES][484];
  int lines_sent [FRAMES];
  int cut_line [FRAMES];
  int cut_beats [FRAMES];
  int epoch_wait [FRAMES];

  // frame order at the fill: what each started frame is
  int started = -1;
  int frame_of [FRAMES] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
  int released_tb = 0;
  bit [79:0] written [480];

  function automatic bit is_missing(int f, int line);
    return cut_line[f] >= 0 && line >= cut_line[f];
  endfunction

  // fetch stub: random accepts, every write checked
  always @(negedge clk) begin
    fill_accept <= ($urandom_range(0, 9) < 7);
  end

  always @(posedge clk) begin
    if (rst_n && fill_valid && fill_accept) begin
      automatic int f = frame_of[started];
      automatic int n = fill_line;
      automatic logic [63:0] expected;
      for (int i = 0; i < 8; i++) begin
        automatic int x = 8 * fill_word + i;
        automatic int count = (n < lines_sent[f]) ? counts[f][n] : 640;
        expected[8*i +: 8] = (x < count) ? pixel(x, n, f) : PADDING;
      end
      if (fill_data !== expected) begin
        $display("ERROR: frame %0d line %0d word %0d: data %016x expected %016x",
                 f, n, fill_word, fill_data, expected);
        errors++;
      end
      if (n >= 2 && released_tb < n - 1) begin
        $display("ERROR: line %0d written with %0d epochs released", n, released_tb);
        errors++;
      end
      if (written[n][fill_word]) begin
        $display("ERROR: line %0d word %0d written twice", n, fill_word);
        errors++;
      end
      written[n][fill_word] = 1'b1;
    end
    if (epoch_released) released_tb++;
  end

  // A missing line n replaces line n - 24 like a written one, so it may be
  // marked only once epoch n - 2 has been released.
  int ended_before = 0;

  always @(posedge clk) begin
    if (rst_n && started >= 0 && lines_ended > 10'(ended_before)) begin
      automatic int f = frame_of[started];
      automatic int n = ended_before;
      if (is_missing(f, n) && n >= 2 && released_tb < n - 1) begin
        $display("ERROR: frame %0d: missing line %0d marked with %0d epochs released", f, n, released_tb);
        errors++;
      end
    end
    ended_before = rst_n ? int'(lines_ended) : 0;
  end

  // walker stub: opens the frame, then releases each epoch once its line ended
  int epoch = 0;
  int wait_cycles = 0;
  int walker_state = 0;
  int frames_finished = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_state <= 0;
      frame_open <= 1'b0;
      epoch_released <= 1'b0;
    end else begin
      epoch_released <= 1'b0;
      case (walker_state)
        0: begin
          if (frame_start) begin
            started = started + 1;
            released_tb = 0;
            for (int n = 0; n < 480; n++) written[n] = '0;
            wait_cycles <= $urandom_range(1, 40);
            walker_state <= 1;
          end
        end
        1: begin
          if (wait_cycles == 0) begin
            frame_open <= 1'b1;
            epoch <= 0;
            walker_state <= 2;
          end else begin
            wait_cycles <= wait_cycles - 1;
          end
        end
        2: begin
          if (lines_ended > 10'(epoch)) begin
            automatic int f = frame_of[started];
            if (line_missing[epoch % 24] !== is_missing(f, epoch)) begin
              $display("ERROR: frame %0d epoch %0d: missing flag %b", f, epoch, line_missing[epoch % 24]);
              errors++;
            end
            if (!is_missing(f, epoch) && written[epoch] !== {80{1'b1}}) begin
              $display("ERROR: frame %0d line %0d ended with words missing", f, epoch);
              errors++;
            end
            wait_cycles <= $urandom_range(0, epoch_wait[f]);
            walker_state <= 3;
          end
        end
        default: begin
          if (wait_cycles == 0) begin
            // every line of the epoch's window still holds what was received
            automatic int f = frame_of[started];
            for (int n = (epoch > 22 ? epoch - 22 : 0); n <= epoch; n++) begin
              if (line_missing[n % 24] !== is_missing(f, n)) begin
                $display("ERROR: frame %0d epoch %0d: line %0d of the window has missing flag %b", f, epoch, n,
                         line_missing[n % 24]);
                errors++;
              end
            end
            epoch_released <= 1'b1;
            released_epoch <= 9'(epoch);
            if (epoch == 479) begin
              frame_open <= 1'b0;
              frames_finished <= frames_finished + 1;
              walker_state <= 0;
            end else begin
              epoch <= epoch + 1;
              walker_state <= 2;
            end
          end else begin
            wait_cycles <= wait_cycles - 1;
          end
        end
      endcase
    end
  end

  // error events
  int short_frames = 0;
  int short_lines = 0;
  int long_lines = 0;
  int long_frames = 0;

  always @(posedge clk) begin
    if (short_frame) short_frames++;
    if (short_line) short_lines++;
    if (long_line) long_lines++;
    if (long_frame) long_frames++;
    if (!rst_n && cam_ready) begin
      $display("ERROR: cam_ready high in reset");
      errors++;
    end
  end

  // camera
  task automatic beat(input logic [15:0] data, input logic sof, input logic eol);
    if ($urandom_range(0, 7) == 0) begin
      cam_valid = 1'b0;
      repeat ($urandom_range(1, 4)) @(negedge clk);
    end
    cam_valid = 1'b1;
    cam_data = data;
    cam_sof = sof;
    cam_eol = eol;
    forever begin
      automatic logic taken = cam_ready;
      @(negedge clk);
      if (taken) break;
    end
    cam_valid = 1'b0;
    cam_data = $urandom;
    cam_sof = $urandom;
    cam_eol = $urandom;
  endtask

  task automatic send_line(int f, int y, int count, bit sof, int beats_limit = -1);
    int beats = (count + 1) / 2;
    if (beats_limit >= 0) beats = beats_limit;
    for (int b = 0; b < beats; b++) begin
      beat({pixel(2 * b + 1, y, f), pixel(2 * b, y, f)}, sof && b == 0,
           beats_limit < 0 && b == beats - 1);
    end
  endtask

  task automatic send_frame(int f, int stop_after = -1);
    for (int y = 0; y < lines_sent[f]; y++) begin
      if (y == stop_after) return;
      send_line(f, y, counts[f][y], y == 0);
    end
    if (cut_line[f] >= 0 && cut_beats[f] > 0) begin
      send_line(f, cut_line[f], 640, 1'b0, cut_beats[f]);
    end
  endtask

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      cut_line[f] = -1;
      cut_beats[f] = 0;
      lines_sent[f] = 480;
      epoch_wait[f] = 30;
      for (int y = 0; y < 484; y++) counts[f][y] = 640;
    end
    counts[0][5] = 100;
    counts[0][7] = 700;
    counts[0][9] = 2;
    counts[0][11] = 638;
    counts[0][479] = 642;
    lines_sent[1] = 300;
    cut_line[1] = 300;
    cut_beats[1] = 25;
    lines_sent[2] = 483;

    // cut frames: after line 1, which needs no release, after the last line
    // of slot 15 with a walker slower than the camera, after the last line of
    // slot 23, inside line 24 of a frame that follows a short one, and before
    // the last line
    lines_sent[5] = 2;
    cut_line[5] = 2;
    lines_sent[6] = 136;
    cut_line[6] = 136;
    epoch_wait[6] = 600;
    lines_sent[7] = 144;
    cut_line[7] = 144;
    lines_sent[8] = 24;
    cut_line[8] = 24;
    cut_beats[8] = 10;
    lines_sent[9] = 479;
    cut_line[9] = 479;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // data before the first sof is dropped
    for (int i = 0; i < 10; i++) beat(16'hdead, 1'b0, i == 9);

    send_frame(0);
    send_frame(1);
    send_frame(2);
    send_frame(3, 100);

    // datapath reset in mid-frame, then the rest of frame 3 is dropped
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    for (int y = 100; y < 480; y++) send_line(3, y, 640, 1'b0);
    for (int f = 4; f < FRAMES; f++) send_frame(f);

    while (frames_finished < FRAMES - 1) @(negedge clk);
    repeat (20) @(negedge clk);

    if (started != FRAMES - 1) begin
      $display("ERROR: %0d frames started after the reset, expected frame %0d last", started, FRAMES - 1);
      errors++;
    end
    if (short_frames != 6 || short_lines != 3 || long_lines != 2 || long_frames != 1) begin
      $display("ERROR: events short frames %0d short lines %0d long lines %0d long frames %0d",
               short_frames, short_lines, long_lines, long_frames);
      errors++;
    end

    if (errors == 0) $display("PASS cam_fill");
    else $display("FAIL cam_fill: %0d errors", errors);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL cam_fill: watchdog");
    $finish;
  end

endmodule
