// Fetch issue, line cache and bilinear filter with one and with two lanes
module fetch_issue_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic pair_done;
  logic single_done;
  int   pair_errors;
  int   single_errors;

  always #4 clk = ~clk;

  fetch_chain_check #(
    .LANES (2),
    .SEED  (7)
  ) u_pair (
    .clk    (clk),
    .done   (pair_done),
    .errors (pair_errors)
  );

  fetch_chain_check #(
    .LANES (1),
    .SEED  (11)
  ) u_single (
    .clk    (clk),
    .done   (single_done),
    .errors (single_errors)
  );

  initial begin
    wait (pair_done === 1'b1 && single_done === 1'b1);
    if (pair_errors == 0 && single_errors == 0) begin
      $display("PASS fetch_issue");
    end else begin
      $display("FAIL fetch_issue: %0d errors", pair_errors + single_errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL fetch_issue: watchdog");
    $finish;
  end

endmodule
