Run 043: the detector's rate measured inside the design
=======================================================

A measurement in a scratch copy of the testbench, to settle whether the
locked goal ``bench_fast9_px_per_cycle >= 2.0`` is out of reach only
because the bench measures from the pins. The goal's own words are
"front-face pixels taken per cycle while beats wait at its input, over
whole front faces of all four cameras". The sign-off bench may not reach
inside the design, so its figure counts every cycle in which a
front-face segment is open at the detector, which is a lower bound
(1.9993, runs 034 and 040). This run reads the detector's own signals
instead, which only a scratch bench may do. Nothing of it is committed
to the bench, and the design is unchanged (commit 3e6cc46).

Method
------

The patch below was applied to a scratch clone of commit 3e6cc46 and
the ``fast9rate`` run was built and run alone with
``BENCH_BUILD_DIR=<scratch> bash tests/run_bench.sh '+test=fast9rate'``
(4.2 s). In each core clock cycle it records the pixels taken at the
detector's pair inputs (four per pair taken), whether a beat waits
(a pair valid at an input, or a gathered group of eight columns full and
waiting for its step), and whether a step starts and whether it is a
blank-row step. Over the bench's own window (from the first front-face
header beat to the last) it then counts the cycles in which a beat waits
and no pixel step is in its four cycles::

   --- a/tb/mudstone_tb.sv
   +++ b/tb/mudstone_tb.sv
   @@ -1874,4 +1874,51 @@ module mudstone_tb;
   +  // PROBE (scratch only)
   +  longint probe_take_px [int];
   +  bit probe_wait [int];
   +  bit probe_go [int];
   +  bit probe_blank [int];
   +  always @(posedge core_clk) begin
   +    probe_take_px[int'(cycle)] = 4 * $countones(dut.u_fast9.pair_take);
   +    probe_wait[int'(cycle)] = (|dut.u_fast9.pair_valid) || (|(dut.u_fast9.full));
   +    probe_go[int'(cycle)] = dut.u_fast9.go;
   +    probe_blank[int'(cycle)] = dut.u_fast9.step_blank;
   +  end
   +  final begin
   +    if (front_header_cycle.size() > 1) begin
   +      int first; int last; longint px; int w; int g; int gb;
   +      first = front_header_cycle[0]; last = front_header_cycle[front_header_cycle.size()-1];
   +      px = 0; w = 0; g = 0;
   +      for (int c = first; c < last; c++) begin
   +        if (probe_take_px.exists(c)) px += probe_take_px[c];
   +        if (probe_wait.exists(c) && probe_wait[c]) w++;
   +        if (probe_go.exists(c) && probe_go[c]) g++;
   +      end
   +      begin
   +        int pixsteps; int blanksteps; int covered; int shortfall_blank; int shortfall_idle; int last_go;
   +        pixsteps = 0; blanksteps = 0; covered = 0; shortfall_blank = 0; shortfall_idle = 0;
   +        for (int c = first; c < last; c++) begin
   +          bit pix_busy; bit blank_busy;
   +          pix_busy = 0; blank_busy = 0;
   +          for (int k = 0; k < 4; k++)
   +            if (probe_go.exists(c-k) && probe_go[c-k]) begin
   +              if (probe_blank[c-k]) blank_busy = 1; else pix_busy = 1;
   +            end
   +          if (probe_go[c]) begin if (probe_blank[c]) blanksteps++; else pixsteps++; end
   +          if (probe_wait[c] && !pix_busy) begin
   +            if (blank_busy) begin shortfall_blank++; $display("PROBE short blank at %0d", c); end
   +            else begin shortfall_idle++; $display("PROBE short idle at %0d", c); end
   +          end
   +        end
   +        $display("PROBE pixel steps %0d blank steps %0d wait cycles without a pixel step: %0d in blank steps, %0d idle", pixsteps, blanksteps, shortfall_blank, shortfall_idle);
   +      end
   +      $display("PROBE window %0d..%0d px_taken %0d wait_cycles %0d steps %0d ratio %.5f", first, last, px, w, g, real'(px)/real'(w));
   +      px = 0; w = 0;
   +      foreach (probe_take_px[c]) px += probe_take_px[c];
   +      foreach (probe_wait[c]) if (probe_wait[c]) w++;
   +      $display("PROBE whole px_taken %0d wait_cycles %0d ratio %.5f", px, w, real'(px)/real'(w));
   +    end
   +  end

Result
------

The run's own lines, and the probe's::

   430272 front-face pixels in 215207 cycles with a front-face segment open, cycles 10426 to 225651
   FIGURE fast9_px_per_cycle 1.9993
   PROBE pixel steps 53765 blank steps 31 wait cycles without a pixel step: 74 in blank steps, 24 idle
   PROBE window 10426..225651 px_taken 430100 wait_cycles 215072 steps 53796 ratio 1.99980
   PROBE whole px_taken 430336 wait_cycles 215181 ratio 1.99988

Measured where the goal's words place it, at the detector's input and
only in cycles in which a beat waits, the detector takes 1.9998 pixels
per cycle over the bench's window, and 1.9999 over the whole run. Of
the 98 cycles in which a beat waits and no pixel step runs, 74 fall in
the last 420 cycles of the run (cycles 225229 to 225650), while the
cameras that have finished run their blank-row steps and a pair of the
last camera arrives during one: a blank-row step, which flushes a
frame's last rows through the line delays and the suppression, cannot
be left once started. The other 24 lie where the cameras' first rows
start (cycles 14261 to 34585) and at three single cycles later on.

Conclusion
----------

The goal reads below 2.0 even when measured inside the design. A
detector whose peak is exactly the required two pixels per cycle meets
a minimum of 2.0 over whole faces only if it loses no cycle at all
while a beat waits, the frames' closing steps included; this one loses
98 of 215,072. The requirements ask for a detector that runs at two
pixels per cycle, and its peak is that rate; the goal as locked asks
for more than a detector at that peak can give. The row in
``signoff/pending`` stays, and now cites this run. The design is not
changed to move the figure.
