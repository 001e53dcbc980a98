// Register port under a core reset that reaches the request synchronizer before or after the
// port's other core flops
// Femtoseconds keep core_clk's half period of 3.90625 ns exact
`timescale 1ns / 1fs

module reg_port_skew_tb;

  localparam real CORE_PERIOD = 7.8125;
  localparam real REG_PERIOD = 20.0;
  localparam real SKEW = 0.3;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int PHASES = 25;
  localparam int EDGES = 28;
  localparam int LEADS = 7;
  localparam int CORNERS = 37;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4302;
  localparam logic [31:0] THRESHOLD_RESET = 32'd20;
  localparam logic [11:0] PARTITION_ADDRESS = 12'h205;
  localparam logic [31:0] PARTITION_VALUE = 32'hCAFE_F00D;
  localparam logic [31:0] PARTITION_WRITE = 32'h1357_9BDF;
  localparam logic [31:0] THRESHOLD_WRITE = 32'h0000_00A7;

  // How far ahead of a core_clk edge the first of the two resets arrives. The window
  // is 0 to SKEW, and the first and last leads fall outside it.
  real leads [LEADS] = '{-0.1, 0.05, 0.1, 0.15, 0.2, 0.25, 0.35};

  typedef enum int {PARTITION_READ, CORNER_READ, ID_READ, PARTITION_WRITE_ACCESS, THRESHOLD_WRITE_ACCESS} kind_t;

  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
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

  reg_port dut (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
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
    .min_score       (12'd0)
  );

  int errors;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  // Clocks, in the same phase again every 25 reg_clk cycles
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  int reg_cycle;

  always @(posedge reg_clk) begin
    reg_cycle++;
  end

  // Partitions: registers answered three cycles after the request, cleared with the port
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
    ack_before = reg_ack === 1'b1;
    req_before = reg_req === 1'b1;
  end

  // Whether the register side's done synchronizer has taken done, followed until the
  // reset reaches done
  bit tracking;
  bit done_taken;

  always @(posedge reg_clk) begin
    if (tracking && dut.done === 1'b1) begin
      done_taken = 1'b1;
    end
  end

  // Master, changing its outputs 1 ns after the reg_clk edge where it sees reg_ack change
  task automatic access(input bit we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read);
    read = 'x;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      #1;
    end while (reg_ack !== 1'b1);
    read = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    do begin
      @(posedge reg_clk);
      #1;
    end while (reg_ack === 1'b1);
  endtask

  // Request synchronizer on its own reset branch
  // The instance's reset pin shares one net with the port's, so the bench can't delay
  // it alone. While the reset has reached only one branch, the bench forces the
  // synchronizer's two flops instead: in the late case it clocks them itself on
  // core_clk, and in the early case it holds them cleared.
  logic held_stage;
  logic held_q;
  bit holding;

  always @(posedge core_clk) begin
    logic next_stage;
    logic next_q;
    // The flops change 1 ps after the edge, so the port still samples their old values.
    if (holding) begin
      next_stage = dut.u_request_sync.d;
      next_q = held_stage;
      #0.001;
      held_stage = next_stage;
      held_q = next_q;
      force dut.u_request_sync.stage = held_stage;
      force dut.u_request_sync.q = held_q;
    end
  end

  // Skewed core reset: the first branch falls lead ns before the core_clk edge that
  // comes after `edges` edges, the second SKEW later, and both rise together at a
  // falling edge after the reset's length.
  bit answered;
  bit finished;
  int requests_at_release;

  task automatic skewed_reset(bit request_late, int edges, real lead, int acks_before);
    repeat (edges) @(posedge core_clk);
    #(CORE_PERIOD - lead);
    answered = reg_ack === 1'b1 || acks != acks_before;
    finished = dut.done === 1'b1;
    if (request_late) begin
      held_stage = dut.u_request_sync.stage;
      held_q = dut.u_request_sync.q;
      holding = 1'b1;
    end else begin
      held_stage = 1'b0;
      held_q = 1'b0;
    end
    force dut.u_request_sync.stage = held_stage;
    force dut.u_request_sync.q = held_q;
    if (request_late) begin
      core_rst_n = 1'b0;
      tracking = 1'b0;
    end

    #(SKEW / 2);
    if (dut.rst_n !== !request_late || dut.u_request_sync.stage !== held_stage
        || dut.u_request_sync.q !== held_q) begin
      fail($sformatf("request synchronizer not held apart from the reset: rst_n %b, flops %b%b, held %b%b",
                     dut.rst_n, dut.u_request_sync.stage, dut.u_request_sync.q, held_stage, held_q));
    end

    #(SKEW / 2);
    answered = answered || reg_ack === 1'b1 || acks != acks_before;
    finished = finished || dut.done === 1'b1;
    holding = 1'b0;
    force dut.u_request_sync.stage = 1'b0;
    force dut.u_request_sync.q = 1'b0;
    core_rst_n = 1'b0;
    tracking = 1'b0;
    #0.001;
    release dut.u_request_sync.stage;
    release dut.u_request_sync.q;

    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    requests_at_release = partition_requests;
  endtask

  function automatic string kind_name(kind_t kind);
    case (kind)
      PARTITION_READ: return "partition read";
      CORNER_READ: return "CORNER_COUNT read";
      ID_READ: return "ID read";
      PARTITION_WRITE_ACCESS: return "partition write";
      default: return "FAST_THRESHOLD write";
    endcase
  endfunction

  // Trial counts by the state the reset found
  int trials;
  int answered_trials;
  int taken_trials;
  int window_trials;
  int unseen_trials;
  int unfinished_trials;

  // One access under a skewed reset. `kept` is what the access leaves if the core had
  // finished it before the reset (the value read, or the reset value after a write),
  // and `redone` what it leaves when it is carried out after the reset.
  task automatic trial(kind_t kind, bit request_late, int phase, int edges, int lead_index);
    logic [31:0] read;
    logic [31:0] kept;
    logic [31:0] redone;
    logic [31:0] held;
    logic [11:0] address;
    logic [31:0] data;
    bit we;
    bit taken;
    int acks_before;
    int requests_after;
    string order;
    string where;

    // register ready for the access
    case (kind)
      PARTITION_READ: begin
        access(1'b1, PARTITION_ADDRESS, PARTITION_VALUE, read);
        address = PARTITION_ADDRESS;
        kept = PARTITION_VALUE;
        redone = 32'd0;
      end
      CORNER_READ: begin
        @(negedge core_clk);
        corner_sent = 1'b1;
        repeat (CORNERS) @(negedge core_clk);
        corner_sent = 1'b0;
        address = 12'h003;
        kept = 32'(CORNERS);
        redone = 32'd0;
      end
      ID_READ: begin
        address = 12'h000;
        kept = ID_VALUE;
        redone = ID_VALUE;
      end
      PARTITION_WRITE_ACCESS: begin
        address = PARTITION_ADDRESS;
        kept = 32'd0;
        redone = PARTITION_WRITE;
      end
      default: begin
        address = 12'h002;
        kept = THRESHOLD_RESET;
        redone = THRESHOLD_WRITE;
      end
    endcase
    we = kind == PARTITION_WRITE_ACCESS || kind == THRESHOLD_WRITE_ACCESS;
    data = kind == PARTITION_WRITE_ACCESS ? PARTITION_WRITE : THRESHOLD_WRITE;

    // A read of FAST_THRESHOLD (0x14 or 0xA7) first, so that stale read data in the
    // port differs from every value the trial accepts.
    access(1'b0, 12'h002, 32'd0, read);

    // same phase of the two clocks at the start of every access
    do begin
      @(posedge reg_clk);
    end while (reg_cycle % PHASES != phase);
    #1;

    acks_before = acks;
    done_taken = 1'b0;
    tracking = 1'b1;
    fork
      access(we, address, data, read);
      skewed_reset(request_late, edges, leads[lead_index], acks_before);
    join
    repeat (4) @(posedge reg_clk);
    #1;
    taken = done_taken;
    requests_after = partition_requests - requests_at_release;
    if (kind == PARTITION_WRITE_ACCESS) begin
      held = partition_registers[1][PARTITION_ADDRESS[7:0]];
    end else if (kind == THRESHOLD_WRITE_ACCESS) begin
      held = 32'(fast_threshold);
    end else begin
      held = read;
    end

    trials++;
    order = request_late ? "late" : "early";
    where = $sformatf("%s, %s request reset, phase %0d, edge %0d, lead %.2f ns",
                      kind_name(kind), order, phase, edges, leads[lead_index]);
    if (acks != acks_before + 1) begin
      fail($sformatf("%s: %0d acknowledges", where, acks - acks_before));
    end

    if (answered || finished && taken) begin
      if (answered) begin
        answered_trials++;
      end else begin
        taken_trials++;
        if (leads[lead_index] > 0.0 && leads[lead_index] < SKEW) begin
          window_trials++;
        end
      end
      if (held !== kept) begin
        fail($sformatf("%s: %s %08h, expected %08h (finished, done taken)", where,
                       we ? "holds" : "reads", held, kept));
      end
      if (requests_after != 0) begin
        fail($sformatf("%s: %0d partition requests after the reset (finished)", where, requests_after));
      end
    end else if (finished) begin
      // done had not yet been taken, so the access may also be carried out again
      unseen_trials++;
      if (!(held === kept && requests_after == 0)
          && !(held === redone && requests_after == (address[11:8] != 4'd0 ? 1 : 0))) begin
        fail($sformatf("%s: %s %08h with %0d partition requests after the reset (finished, done not taken)",
                       where, we ? "holds" : "reads", held, requests_after));
      end
    end else begin
      unfinished_trials++;
      if (held !== redone) begin
        fail($sformatf("%s: %s %08h, expected %08h (not finished)", where, we ? "holds" : "reads", held, redone));
      end
      if (requests_after != (address[11:8] != 4'd0 ? 1 : 0)) begin
        fail($sformatf("%s: %0d partition requests after the reset (not finished)", where, requests_after));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    trials = 0;
    answered_trials = 0;
    taken_trials = 0;
    window_trials = 0;
    unseen_trials = 0;
    unfinished_trials = 0;
    acks = 0;
    ack_before = 1'b0;
    req_before = 1'b0;
    tracking = 1'b0;
    done_taken = 1'b0;
    holding = 1'b0;
    partition_requests = 0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    corner_sent = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    for (int kind = PARTITION_READ; kind <= THRESHOLD_WRITE_ACCESS; kind++) begin
      for (int late = 1; late >= 0; late--) begin
        for (int lead = 0; lead < LEADS; lead++) begin
          for (int edges = 0; edges < EDGES; edges++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
              trial(kind_t'(kind), late[0], phase, edges, lead);
            end
          end
        end
      end
    end

    $display("%0d trials: %0d acknowledged before the reset, %0d finished with done taken (%0d inside the skew), %0d finished with done not yet taken, %0d not finished",
             trials, answered_trials, taken_trials, window_trials, unseen_trials, unfinished_trials);
    if (window_trials == 0 || unfinished_trials == 0) begin
      fail("the sweep missed a finished or an unfinished access inside the skew");
    end
    if (errors == 0) begin
      $display("PASS reg_port_skew");
    end else begin
      $display("FAIL reg_port_skew: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL reg_port_skew: watchdog");
    $finish;
  end

endmodule
