// Fetch issue turns the head tokens of the coordinate FIFOs into reads of the
// four line-cache banks in one cycle, and the macros' own input registers end
// that loop. A pixel needs the words holding x0 and x1 on lines y0 and y1, at
// most one word per bank. A fill write takes its bank first, equal addresses
// share a read, and two different words in one bank hold lane 1 (the younger
// pixel of the pair) and everything behind it. Pixels and headers go on to the
// filter in issue order, while a marker stops here and releases its epoch.
module fetch_issue
  import ldc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [LANES-1:0]         head_valid,
  // lane 1 carries pixels alone, whose data holds just the pair end
  // verilator lint_off UNUSEDSIGNAL
  input  coord_token_t [LANES-1:0] head_token,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0]         pop,
  input  logic [23:0]              line_missing,
  output logic                     out_of_window,
  output logic                     epoch_released,
  output logic [8:0]               released_epoch,
  input  logic                     fill_valid,
  input  logic [8:0]               fill_line,
  input  logic [6:0]               fill_word,
  input  logic [63:0]              fill_data,
  output logic                     fill_accept,
  output logic [3:0]               bank_enable,
  output logic [3:0]               bank_write,
  output logic [3:0][8:0]          bank_address,
  output logic [63:0]              bank_write_data,
  output logic                     filter_header,
  output logic [31:0]              filter_data,
  output logic [LANES-1:0]         filter_pixel,
  output logic                     filter_pair_end,
  output logic [LANES-1:0]         filter_pad,
  output logic [LANES-1:0][9:0]    filter_tap,
  output logic [LANES-1:0][11:0]   filter_fraction,
  output logic                     busy
);

  // bank address 40 * row + half, with row = (line div 2) mod 12 and half = word div 2
  function automatic logic [8:0] cache_address(input logic [3:0] row, input logic [5:0] half);
    cache_address = {6'(row * 4'd5) + 6'(half[5:3]), half[2:0]};
  endfunction

  // line n lives in slot n mod 24
  function automatic logic [4:0] line_slot(input logic [8:0] line);
    line_slot = {2'(line[8:3] % 6'd3), line[2:0]};
  endfunction

  // per-lane words, banks and checks
  logic [LANES-1:0][3:0]      covered;
  logic [LANES-1:0][3:0][8:0] address;
  logic [LANES-1:0][1:0][3:0] row;
  logic [LANES-1:0][1:0][5:0] half;
  logic [LANES-1:0]           in_window;
  logic [LANES-1:0]           missing;
  logic [LANES-1:0][9:0]      tap;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [9:0] x0;
    logic [8:0] y0;
    logic [8:0] y1;
    logic [3:0] x1;
    logic [1:0] has_line;
    logic [1:0] has_word;

    assign x0 = head_token[k].x0;
    assign y0 = head_token[k].y0;

    // The odd line of a pixel is in row y0 div 2 and its even line in the
    // next row when y0 is odd. Words pair up the same way from half x0 div 16.
    // Only line 479 lacks an even partner, while either word can be absent.
    assign row[k][1] = 4'(y0[8:1] % 8'd12);
    assign row[k][0] = !y0[0] ? row[k][1] : ((row[k][1] == 4'd11) ? 4'd0 : row[k][1] + 4'd1);
    assign half[k][1] = x0[9:4];
    assign half[k][0] = x0[9:4] + {5'd0, x0[3]};
    assign has_line[1] = 1'b1;
    assign has_line[0] = !y0[0] || (y0 != 9'd479);
    assign has_word[1] = x0[3] || (x0[2:0] == 3'd7);
    assign has_word[0] = !x0[3] || ((x0[2:0] == 3'd7) && (x0 != 10'd639));

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign covered[k][b] = head_token[k].image && has_line[b/2] && has_word[b%2];
      assign address[k][b] = cache_address(row[k][b/2], half[k][b%2]);
    end

    // lines y0 and y1 against the epoch's window and the missing lines
    assign y1 = (y0 == 9'd479) ? y0 : y0 + 9'd1;
    assign x1 = (x0 == 10'd639) ? x0[3:0] : x0[3:0] + 4'd1;
    assign in_window[k] = ({1'b0, y0} + 10'd22 >= {1'b0, head_token[k].epoch}) && (y1 <= head_token[k].epoch);
    assign missing[k] = line_missing[line_slot(y0)] || line_missing[line_slot(y1)];
    assign tap[k] = {y0[0], y1[0], x0[3:0], x1};
  end

  // fill write
  logic [3:0] write_bank;
  logic [8:0] write_address;

  assign fill_accept = fill_valid;
  assign write_bank = fill_valid ? 4'(4'b0001 << {fill_line[0], fill_word[0]}) : 4'b0000;
  assign write_address = cache_address(4'(fill_line[8:1] % 8'd12), fill_word[6:1]);
  assign bank_write_data = fill_data;

  // lane 0 leads unless lane 1 still owes the previous pair
  logic             partner_pending;
  logic             lead_valid;
  logic             lead_pixel;
  logic [LANES-1:0] issue;
  logic [LANES-1:0][3:0] need;

  assign lead_valid = head_valid[0] && !partner_pending;
  assign lead_pixel = lead_valid && (head_token[0].kind == TOKEN_PIXEL);
  assign need[0] = lead_pixel ? covered[0] : 4'b0000;
  assign issue[0] = lead_valid && ((need[0] & write_bank) == 4'b0000);

  logic partner_pending_next;

  if (LANES == 2) begin : g_pair
    logic       follow;
    logic [3:0] same_word;
    logic [3:0] clash;

    // pixel data bit 0 ends an output pair, so a lane-0 pixel without it has a partner
    assign follow = partner_pending ? head_valid[1] : (lead_pixel && !head_token[0].data[0]);
    assign need[1] = follow ? covered[1] : 4'b0000;

    // Equal bank addresses merge. Two lines on one slot meet only when one
    // of them is outside the window, and that pixel is padded anyway.
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign same_word[b] = (row[0][b/2] == row[1][b/2]) && (half[0][b%2] == half[1][b%2]);
      assign bank_address[b] = write_bank[b] ? write_address : (need[0][b] ? address[0][b] : address[1][b]);
    end

    assign clash = need[0] & need[1] & ~same_word;
    assign issue[1] = follow && (partner_pending || issue[0]) && ((need[1] & write_bank) == 4'b0000)
                      && (clash == 4'b0000);
    assign partner_pending_next = follow && (partner_pending || issue[0]) && !issue[1];
    // a bank is read for every word a head pixel needs, issued or not, so
    // the stall decision stays off the enable pins
    assign bank_enable = write_bank | need[0] | need[1];

    a_partner_present : assert property (@(posedge clk) disable iff (test_mode) lead_pixel && !head_token[0].data[0] |-> head_valid[1]);
  end else begin : g_single
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign bank_address[b] = write_bank[b] ? write_address : address[0][b];
    end

    assign partner_pending_next = 1'b0;
    assign bank_enable = write_bank | need[0];
  end

  assign bank_write = write_bank;
  assign pop = issue;

  // issue registers
  logic lead_header;
  logic lead_marker;
  logic window_miss;

  assign lead_header = head_token[0].kind == TOKEN_HEADER;
  assign lead_marker = head_token[0].kind == TOKEN_MARKER;

  always_comb begin
    window_miss = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (issue[k] && head_token[k].kind == TOKEN_PIXEL && head_token[k].image && !in_window[k]) begin
        window_miss = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_pending <= 1'b0;
      filter_header <= 1'b0;
      filter_pixel <= '0;
      epoch_released <= 1'b0;
      out_of_window <= 1'b0;
    end else begin
      partner_pending <= partner_pending_next;
      filter_header <= issue[0] && lead_header;
      for (int k = 0; k < LANES; k++) begin
        filter_pixel[k] <= issue[k] && (head_token[k].kind == TOKEN_PIXEL);
      end
      epoch_released <= issue[0] && lead_marker;
      out_of_window <= window_miss;
    end
  end

  always_ff @(posedge clk) begin
    filter_data <= head_token[0].data;
    released_epoch <= head_token[0].epoch;
    filter_pair_end <= head_token[0].data[0];
    for (int k = 0; k < LANES; k++) begin
      filter_pad[k] <= !head_token[k].image || !in_window[k] || missing[k];
      filter_tap[k] <= tap[k];
      filter_fraction[k] <= {head_token[k].fy, head_token[k].fx};
    end
  end

  assign busy = partner_pending || filter_header || (filter_pixel != '0);

endmodule
