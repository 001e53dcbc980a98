// Shift and capture sequence of both scan benches. A bench defines
// apply_reset, start_burst, shift_cycle, end_burst and capture_cycle, and
// the chain map defines the chains' lengths and read_chains.

int errors = 0;
int compared = 0;
logic model [CHAINS][$];

task automatic report(string message);
  errors++;
  if (errors <= 20) begin
    $error("%s", message);
  end
endtask

// Model of every chain, from the flops' present state
task automatic take_model(string state);
  int unknown = 0;
  read_chains();
  for (int chain = 0; chain < CHAINS; chain++) begin
    model[chain].delete();
    for (int position = 0; position < LENGTH[chain]; position++) begin
      model[chain].push_back(chain_state[chain][position]);
      unknown += $isunknown(chain_state[chain][position]);
    end
  end
  $display("%s: %0d of %0d flops unknown", state, unknown, LENGTH.sum());
endtask

// After a load, every flop holds the bit that the model put there
task automatic check_load(string load);
  int earlier = errors;
  read_chains();
  for (int chain = 0; chain < CHAINS; chain++) begin
    for (int position = 0; position < LENGTH[chain]; position++) begin
      if (chain_state[chain][position] !== model[chain][position]) begin
        report($sformatf("%s: chain %0d flop %0d holds %b, loaded %b", load, chain, position,
          chain_state[chain][position], model[chain][position]));
      end
    end
  end
  $display("%s: %0d flops loaded, %0d wrong", load, LENGTH.sum(), errors - earlier);
endtask

// One burst of whole shift cycles. scan_out is strobed just before each
// cycle's first edge and gives the chain's last flop, so the bit shifted in
// at cycle n leaves after cycle n + LENGTH - 1.
task automatic burst(string load);
  int earlier = errors;
  start_burst();
  for (int cycle = 0; cycle < LONGEST; cycle++) begin
    logic [CHAINS-1:0] bits = CHAINS'($urandom);
    logic [CHAINS-1:0] strobed;
    shift_cycle(bits, strobed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (strobed[chain] !== model[chain][$]) begin
        report($sformatf("%s: chain %0d shift cycle %0d gave %b, expected %b", load, chain, cycle,
          strobed[chain], model[chain][$]));
      end
      compared++;
      void'(model[chain].pop_back());
      model[chain].push_front(bits[chain]);
    end
  end
  end_burst();
  $display("%s: %0d shift cycles, %0d bits wrong at scan_out", load, LONGEST, errors - earlier);
endtask

initial begin
  $display("chains of %0d to %0d flops", SHORTEST, LONGEST);
  apply_reset();
  take_model("after reset");
  burst("load 1");
  check_load("load 1");

  // Loads back to back, then after one, two and three capture cycles.
  // Capture replaces the chains' contents, so the model is taken again.
  burst("load 2 after no capture");
  check_load("load 2 after no capture");
  for (int captures = 1; captures <= 3; captures++) begin
    automatic string load = $sformatf("load %0d after %0d capture cycles", captures + 2, captures);
    repeat (captures) capture_cycle();
    take_model($sformatf("after %0d capture cycles", captures));
    burst(load);
    check_load(load);
  end

  $display("%0d bits compared at scan_out", compared);
  if (errors == 0) begin
    $display("SCAN PASS");
  end else begin
    $display("SCAN FAIL: %0d errors", errors);
  end
  $finish;
end
