// Coordinate FIFOs, fetch issue, line cache and bilinear filter for one lane
// count, against a random image written through the fill port epoch by epoch
module fetch_chain_check #(
  parameter int LANES = 2,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic done,
  output int   errors
);
  timeunit 1ns;
  timeprecision 1ps;
  import ldc_pkg::*;

  localparam int LAST_EPOCH = 479;
  localparam logic [7:0] PADDING = 8'h5a;

  logic rst_n = 1'b0;

  // lane side
  logic [LANES-1:0]         push = '0;
  coord_token_t [LANES-1:0] push_token;
  logic [LANES-1:0]         head_valid;
  coord_token_t [LANES-1:0] head_token;
  logic [LANES-1:0]         pop;
  logic [LANES-1:0]         almost_full;
  logic [LANES-1:0]         empty;
  logic                     advance;

  assign advance = !(|almost_full);

  for (genvar k = 0; k < LANES; k++) begin : g_fifo
    ldc_coord_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .push        (push[k]),
      .push_token  (push_token[k]),
      .pop         (pop[k]),
      .head_valid  (head_valid[k]),
      .head_token  (head_token[k]),
      .almost_full (almost_full[k]),
      .empty       (empty[k])
    );
  end

  // fill side
  logic        fill_valid = 1'b0;
  logic [8:0]  fill_line = '0;
  logic [6:0]  fill_word = '0;
  logic [63:0] fill_data = '0;
  logic        fill_accept;
  logic [23:0] line_missing = '0;

  // fetch issue to cache and filter
  logic                     out_of_window;
  logic                     epoch_released;
  logic [8:0]               released_epoch;
  logic [3:0]               bank_enable;
  logic [3:0]               bank_write;
  logic [3:0][8:0]          bank_address;
  logic [63:0]              bank_write_data;
  logic                     filter_header;
  logic [31:0]              filter_data;
  logic [LANES-1:0]         filter_pixel;
  logic                     filter_pair_end;
  logic [LANES-1:0]         filter_pad;
  logic [LANES-1:0][9:0]    filter_tap;
  logic [LANES-1:0][11:0]   filter_fraction;
  logic                     issue_busy;
  logic [3:0][63:0]         read_data;

  fetch_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .head_valid      (head_valid),
    .head_token      (head_token),
    .pop             (pop),
    .line_missing    (line_missing),
    .out_of_window   (out_of_window),
    .epoch_released  (epoch_released),
    .released_epoch  (released_epoch),
    .fill_valid      (fill_valid),
    .fill_line       (fill_line),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_accept     (fill_accept),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .filter_header   (filter_header),
    .filter_data     (filter_data),
    .filter_pixel    (filter_pixel),
    .filter_pair_end (filter_pair_end),
    .filter_pad      (filter_pad),
    .filter_tap      (filter_tap),
    .filter_fraction (filter_fraction),
    .busy            (issue_busy)
  );

  line_cache u_cache (
    .clk          (clk),
    .scan_en      (1'b0),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .write_data   (bank_write_data),
    .read_data    (read_data)
  );

  logic        out_valid;
  logic        out_header;
  logic [31:0] out_data;
  logic [7:0]  out_pixel0;
  logic [7:0]  out_pixel1;
  logic [1:0]  out_count;
  logic        filter_busy;

  bilinear #(
    .LANES (LANES)
  ) u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .filter_header   (filter_header),
    .filter_data     (filter_data),
    .filter_pixel    (filter_pixel),
    .filter_pair_end (filter_pair_end),
    .filter_pad      (filter_pad),
    .filter_tap      (filter_tap),
    .filter_fraction (filter_fraction),
    .read_data       (read_data),
    .padding         (PADDING),
    .out_valid       (out_valid),
    .out_header      (out_header),
    .out_data        (out_data),
    .out_pixel0      (out_pixel0),
    .out_pixel1      (out_pixel1),
    .out_count       (out_count),
    .busy            (filter_busy)
  );

  // coordinate to filtered pixel in four cycles when nothing waits
  logic completes;

  if (LANES == 2) begin : g_completes_pair
    assign completes = (pop[0] && head_token[0].kind == TOKEN_PIXEL && (head_token[0].data[0] || pop[1]))
                       || (pop[1] && !pop[0]);
  end else begin : g_completes_single
    assign completes = pop[0] && head_token[0].kind == TOKEN_PIXEL && head_token[0].data[0];
  end

  logic header_issued;
  logic pixel_out;
  logic header_out;

  assign header_issued = pop[0] && head_token[0].kind == TOKEN_HEADER;
  assign pixel_out = out_valid && !out_header;
  assign header_out = out_valid && out_header;

  a_pixel_latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n && completes, 4) |-> pixel_out);
  a_header_latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n && header_issued, 4) |-> header_out);

  // source image
  logic [7:0] image [480][640];

  function automatic int bilinear_value(input int x0, input int y0, input int fx, input int fy);
    int x1;
    int y1;
    int top;
    int bottom;
    x1 = (x0 == 639) ? 639 : x0 + 1;
    y1 = (y0 == 479) ? 479 : y0 + 1;
    top = image[y0][x0] * (64 - fx) + image[y0][x1] * fx;
    bottom = image[y1][x0] * (64 - fx) + image[y1][x1] * fx;
    return (top * (64 - fy) + bottom * fy + 2048) >> 12;
  endfunction

  // expected output entries: {header, data, pixel0, pixel1, count}
  typedef struct packed {
    logic        header;
    logic [31:0] data;
    logic [7:0]  pixel0;
    logic [7:0]  pixel1;
    logic [1:0]  count;
  } entry_t;

  entry_t expected [$];
  int     released [$];
  int     window_misses = 0;
  logic   pulse_due = 1'b0;
  int     seen_window_misses = 0;
  int     entries_checked = 0;
  int     conflict_cycles = 0;
  int     fill_blocks = 0;
  int     shared_words = 0;
  int     pairs_sent = 0;
  int     latency_checks = 0;

  bit missing_line [480];
  int written_line = -1;
  int released_epoch_count = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("FAIL fetch_issue (LANES=%0d): %s", LANES, message);
    end
    errors++;
  endtask

  // outputs, sampled in the middle of the cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid) begin
        entry_t got;
        entry_t want;
        got = {out_header, out_data, out_pixel0, out_pixel1, out_count};
        if (expected.size() == 0) begin
          fail("output with nothing expected");
        end else begin
          want = expected.pop_front();
          if (want.header) begin
            if (!out_header || out_data != want.data) begin
              fail($sformatf("entry %0d: got %h want header %h", entries_checked, got, want.data));
            end
          end else if (out_header || out_count != want.count || out_pixel0 != want.pixel0
                       || (want.count == 2'd2 && out_pixel1 != want.pixel1)) begin
            fail($sformatf("entry %0d: got %h want %h", entries_checked, got, want));
          end
        end
        entries_checked++;
      end
      if (out_of_window) begin
        seen_window_misses++;
      end
      if (out_of_window != pulse_due) begin
        fail($sformatf("out-of-window pulse %0b, expected %0b", out_of_window, pulse_due));
      end
      pulse_due = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (pop[k] && head_token[k].kind == TOKEN_PIXEL && head_token[k].image
            && (int'(head_token[k].y0) + 22 < int'(head_token[k].epoch)
                || ((head_token[k].y0 == 9'd479) ? 479 : int'(head_token[k].y0) + 1) > int'(head_token[k].epoch))) begin
          pulse_due = 1'b1;
        end
      end
      if (epoch_released) begin
        if (released.size() == 0 || released[0] != int'(released_epoch)) begin
          fail($sformatf("release of epoch %0d out of order", released_epoch));
        end else begin
          void'(released.pop_front());
        end
        released_epoch_count = int'(released_epoch) + 1;
      end
      if (completes) begin
        latency_checks++;
      end
      if (LANES == 2 && pop[0] && !pop[1] && head_token[0].kind == TOKEN_PIXEL && !head_token[0].data[0]) begin
        conflict_cycles++;
      end
      if (fill_valid && head_valid[0] && !pop[0]) begin
        fill_blocks++;
      end
    end
  end

  // the fill writes line n once epoch n - 2 is released
  task automatic write_line(input int line);
    int slot;
    slot = line % 24;
    while (line >= 2 && released_epoch_count < line - 1) begin
      @(negedge clk);
    end
    line_missing[slot] = missing_line[line];
    if (!missing_line[line]) begin
      for (int w = 0; w < 80; w++) begin
        while ($urandom_range(0, 3) != 0) begin
          @(negedge clk);
          fill_valid = 1'b0;
        end
        @(negedge clk);
        fill_valid = 1'b1;
        fill_line = 9'(line);
        fill_word = 7'(w);
        for (int i = 0; i < 8; i++) begin
          fill_data[8*i +: 8] = image[line][8*w + i];
        end
      end
      @(negedge clk);
      fill_valid = 1'b0;
    end
    written_line = line;
  endtask

  initial begin
    for (int n = 0; n < 480; n++) begin
      write_line(n);
    end
  end

  // pixel expectation at the time the coordinate is sent
  function automatic int pixel_value(input coord_token_t token, output bit window_miss);
    int y1;
    int low;
    y1 = (token.y0 == 9'd479) ? 479 : int'(token.y0) + 1;
    low = (int'(token.epoch) > 22) ? int'(token.epoch) - 22 : 0;
    window_miss = 1'b0;
    if (!token.image) begin
      return PADDING;
    end
    if (int'(token.y0) < low || y1 > int'(token.epoch)) begin
      window_miss = 1'b1;
      return PADDING;
    end
    if (missing_line[token.y0] || missing_line[y1]) begin
      return PADDING;
    end
    return bilinear_value(int'(token.x0), int'(token.y0), int'(token.fx), int'(token.fy));
  endfunction

  // coordinates around the window of an epoch, often on word and line edges
  function automatic coord_token_t random_pixel(input int epoch, input int near_x, input int near_y);
    coord_token_t token;
    int x;
    int y;
    case ($urandom_range(0, 5))
      0: x = 8 * $urandom_range(0, 79) + 7;
      1: x = 639;
      2: x = near_x;
      3: x = near_x + $urandom_range(0, 20) - 10;
      default: x = $urandom_range(0, 639);
    endcase
    case ($urandom_range(0, 7))
      0: y = epoch - 23 + $urandom_range(0, 2);
      1: y = epoch + $urandom_range(0, 1);
      2: y = 479;
      3: y = near_y;
      4: y = near_y + $urandom_range(0, 2);
      default: y = epoch - $urandom_range(0, 22);
    endcase
    x = (x < 0) ? 0 : ((x > 639) ? 639 : x);
    y = (y < 0) ? 0 : ((y > 479) ? 479 : y);
    token = '0;
    token.kind = TOKEN_PIXEL;
    token.image = ($urandom_range(0, 15) != 0);
    token.x0 = 10'(x);
    token.fx = 6'($urandom);
    token.y0 = 9'(y);
    token.fy = 6'($urandom);
    token.epoch = 9'(epoch);
    token.data = 32'($urandom) & 32'h7ffffe;
    return token;
  endfunction

  // one push cycle, waiting for advance
  task automatic send(input logic [LANES-1:0] lanes, input coord_token_t [LANES-1:0] tokens);
    while ($urandom_range(0, 4) == 0) begin
      @(negedge clk);
      push = '0;
    end
    @(negedge clk);
    while (!advance) begin
      push = '0;
      @(negedge clk);
    end
    push = lanes;
    push_token = tokens;
  endtask

  function automatic bit same_word(input coord_token_t a, input coord_token_t b);
    int ay1;
    int by1;
    int ax1;
    int bx1;
    ay1 = (a.y0 == 9'd479) ? 479 : int'(a.y0) + 1;
    by1 = (b.y0 == 9'd479) ? 479 : int'(b.y0) + 1;
    ax1 = (a.x0 == 10'd639) ? 639 : int'(a.x0) + 1;
    bx1 = (b.x0 == 10'd639) ? 639 : int'(b.x0) + 1;
    return ((int'(a.y0) == int'(b.y0)) || (ay1 == int'(b.y0)) || (int'(a.y0) == by1))
           && ((a.x0[9:3] == b.x0[9:3]) || (7'(ax1 >> 3) == b.x0[9:3]) || (a.x0[9:3] == 7'(bx1 >> 3)));
  endfunction

  // a segment: header, then pixels in pairs
  task automatic segment(input int epoch);
    coord_token_t [LANES-1:0] tokens;
    coord_token_t             header;
    entry_t                   entry;
    int                       length;
    int                       near_x;
    int                       near_y;
    int                       first_value;
    bit                       miss;

    header = '0;
    header.kind = TOKEN_HEADER;
    header.data = $urandom;
    tokens = '0;
    tokens[0] = header;
    send(1, tokens);
    expected.push_back({1'b1, header.data, 8'd0, 8'd0, 2'd0});

    length = $urandom_range(1, 9);
    near_x = $urandom_range(0, 639);
    near_y = epoch - $urandom_range(0, 22);
    for (int i = 0; i < length; i += 2) begin
      coord_token_t first;
      coord_token_t second;
      first = random_pixel(epoch, near_x, near_y);
      first.data[0] = (i + 1 == length);
      first_value = pixel_value(first, miss);
      window_miss_count(miss);
      entry = {1'b0, 32'd0, 8'(first_value), 8'd0, 2'd1};
      if (i + 1 < length) begin
        second = random_pixel(epoch, int'(first.x0), int'(first.y0));
        second.data[0] = 1'b1;
        entry.pixel1 = 8'(pixel_value(second, miss));
        entry.count = 2'd2;
        window_miss_count(miss);
        shared_words += same_word(first, second) ? 1 : 0;
        pairs_sent++;
      end
      if (LANES == 2) begin
        tokens[0] = first;
        tokens[LANES-1] = second;
        send((i + 1 < length) ? {LANES{1'b1}} : LANES'(1), tokens);
      end else begin
        tokens[0] = first;
        send(1, tokens);
        if (i + 1 < length) begin
          tokens[0] = second;
          send(1, tokens);
        end
      end
      expected.push_back(entry);
    end
  endtask

  task automatic window_miss_count(input bit miss);
    window_misses += miss ? 1 : 0;
  endtask

  initial begin
    coord_token_t [LANES-1:0] tokens;
    coord_token_t             marker;

    void'($urandom(SEED));
    for (int y = 0; y < 480; y++) begin
      for (int x = 0; x < 640; x++) begin
        image[y][x] = 8'($urandom);
      end
    end
    foreach (missing_line[n]) begin
      missing_line[n] = (n == 100 || n == 101 || n == 250 || n == 478);
    end
    done = 1'b0;
    errors = 0;
    push_token = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int epoch = 0; epoch <= LAST_EPOCH; epoch++) begin
      while (written_line < epoch) begin
        @(negedge clk);
        push = '0;
      end
      for (int s = 0; s < 3; s++) begin
        segment(epoch);
      end
      marker = '0;
      marker.kind = TOKEN_MARKER;
      marker.epoch = 9'(epoch);
      tokens = '0;
      tokens[0] = marker;
      released.push_back(epoch);
      send(1, tokens);
    end
    @(negedge clk);
    push = '0;

    // drain
    repeat (50) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries never came out", expected.size()));
    end
    if (released.size() != 0) begin
      fail($sformatf("%0d epochs never released", released.size()));
    end
    if (issue_busy || filter_busy || !(&empty)) begin
      fail("busy after draining");
    end
    if ((LANES == 2 && conflict_cycles == 0) || fill_blocks == 0 || shared_words == 0 || window_misses == 0) begin
      fail("a case was never reached");
    end
    $display("fetch_issue LANES=%0d: %0d entries, %0d pairs (%0d sharing a word), %0d conflict cycles, %0d fill blocks, %0d window misses in %0d pulses, %0d latency checks",
             LANES, entries_checked, pairs_sent, shared_words, conflict_cycles, fill_blocks, window_misses, seen_window_misses, latency_checks);
    done = 1'b1;
  end

endmodule
