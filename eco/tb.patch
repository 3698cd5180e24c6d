diff --git a/tb/vmu_tb.sv b/tb/vmu_tb.sv
index 084aa88..e674b2c 100644
--- a/tb/vmu_tb.sv
+++ b/tb/vmu_tb.sv
@@ -26,7 +26,7 @@ module vmu_tb;
   localparam logic [15:0] ADDR_FFT_A = 16'h0F00;
   localparam logic [15:0] ADDR_FFT_B = 16'h0F40;
 
-  localparam logic [63:0] ID_VALUE = 64'h564D5531;
+  localparam logic [63:0] ID_VALUE = 64'h0000_0102_564D_5531;
 
   localparam logic [63:0] PIPE_RESET = 64'h1;
   localparam logic [63:0] HOLD0 = 64'h2;
@@ -45,8 +45,10 @@ module vmu_tb;
   localparam int UNLOCK_BIT = 8;
   localparam int HOLD_DROP_BIT = 9;
   localparam int BIST_RUN_BIT = 10;
-  localparam logic [63:0] STATUS_FIELDS = 64'h7FF;
-  localparam logic [63:0] EVENT_BITS = 64'h3E0;
+  localparam int LOCKED_BIT = 11;
+  localparam logic [63:0] STATUS_FIELDS = 64'hFFF;
+  localparam logic [63:0] EVENT_BITS = 64'hBE0;
+  localparam logic [63:0] LOCKED = 64'h800;
 
   localparam int FRAME_CYCLES = 1152;
   localparam int BIT_CYCLES = 18;
@@ -138,6 +140,15 @@ module vmu_tb;
   int adc_frame_count;
   int tach_count;
 
+  // lock entries replayed from a case's edges, and the last clear of LOCKED
+  localparam int MAX_LOCK_ENTRIES = 256;
+  localparam longint LOCK_QUIET = 16 * FRAME_CYCLES;
+  longint lock_entries [MAX_LOCK_ENTRIES];
+  int lock_entry_shafts [MAX_LOCK_ENTRIES];
+  int lock_entry_count;
+  int checkpoint_next;
+  longint locked_cleared_at;
+
   // adc lanes
   int unsigned adc_epoch;
   int lane_frame [16];
@@ -441,8 +452,8 @@ module vmu_tb;
   // a read of address A also fetches A + 1, which may be refused, so ERROR is cleared afterwards
   task automatic check_reset_values(input string what);
     spi.read_words(ADDR_ID, 4);
-    if (spi.words[0][31:0] !== ID_VALUE[31:0])
-      fail($sformatf("%s: ID reads %016h", what, spi.words[0]));
+    if (spi.words[0] !== ID_VALUE)
+      fail($sformatf("%s: ID reads %016h, expected %016h", what, spi.words[0], ID_VALUE));
     if (spi.words[1] !== 64'h1)
       fail($sformatf("%s: CONTROL reads %016h, expected reset value 1", what, spi.words[1]));
     if ((spi.words[2] & STATUS_FIELDS) !== 64'h0)
@@ -620,6 +631,7 @@ module vmu_tb;
       "host": run_host_test();
       "resets": run_resets_test();
       "testmode": run_testmode_test();
+      "locked": run_locked_test();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/vmu_tb_runs.svh b/tb/vmu_tb_runs.svh
index bbdeeb1..a700c71 100644
--- a/tb/vmu_tb_runs.svh
+++ b/tb/vmu_tb_runs.svh
@@ -136,9 +136,13 @@ task automatic run_case(input string name);
   tach_next = 0;
   start_pipeline(plan[2]);
 
+  replay_locks();
+  locked_cleared_at = -1;
   held_engine = -1;
   if (name == "workload")
     workload_traffic(longint'(plan[1]));
+  else
+    locked_checkpoints(longint'(plan[1]));
   if (name == "aligned") begin
     held_engine = 0;
     hold_between_revolutions(held_engine, 4, plan[2], held_sets);
@@ -166,6 +170,7 @@ task automatic run_case(input string name);
   for (int s = 0; s < 6; s++)
     periods[s] = spi.words[s][35:0];
   read_word(ADDR_STATUS, status);
+  expect_locked(status, {name, " at HOLD"});
 
   // the other cases read their averages with the pipeline reset set, which simulates faster
   if (name != "workload") begin
@@ -243,6 +248,118 @@ function automatic logic [35:0] edge_time(longint cycle);
   return {20'(stamp / FRAME_CYCLES), 16'(((stamp % FRAME_CYCLES) * 7282) >> 7)};
 endfunction
 
+// the cycles at which the case's shafts enter locked, replayed from the edges by the lock rules
+task automatic replay_locks();
+  localparam logic [35:0] PERIOD_MIN = 36'd21845333;
+  localparam logic [35:0] PERIOD_MAX = 36'd6553600000;
+  int state [6];
+  logic [35:0] last_stamp [6];
+  logic [35:0] last_period [6];
+  logic [35:0] stamp;
+  logic [35:0] period;
+  logic [35:0] change;
+  bit in_range;
+  bit agrees;
+  int shaft;
+  lock_entry_count = 0;
+  checkpoint_next = 0;
+  for (int s = 0; s < 6; s++) begin
+    state[s] = 0;
+    last_stamp[s] = '0;
+    last_period[s] = '0;
+  end
+  for (int e = 0; e < tach_count; e++) begin
+    shaft = int'(tach_events[e][47:40]);
+    stamp = edge_time(longint'(tach_events[e][39:0]));
+    period = stamp - last_stamp[shaft];
+    in_range = period >= PERIOD_MIN && period <= PERIOD_MAX;
+    change = period >= last_period[shaft] ? period - last_period[shaft] : last_period[shaft] - period;
+    agrees = in_range && change <= (last_period[shaft] >> 2);
+
+    // a locked shaft whose next edge comes this late has timed out before it
+    if (state[shaft] == 3 && period > last_period[shaft] + (last_period[shaft] >> 1))
+      state[shaft] = 0;
+    case (state[shaft])
+      0: state[shaft] = 1;
+      1: if (in_range) begin
+           state[shaft] = 2;
+           last_period[shaft] = period;
+         end
+      2: if (!in_range) begin
+           state[shaft] = 1;
+         end else begin
+           if (agrees) begin
+             state[shaft] = 3;
+             if (lock_entry_count == MAX_LOCK_ENTRIES) begin
+               fail($sformatf("the case has more than %0d locks", MAX_LOCK_ENTRIES));
+             end else begin
+               lock_entries[lock_entry_count] = longint'(tach_events[e][39:0]);
+               lock_entry_shafts[lock_entry_count] = shaft;
+               lock_entry_count++;
+             end
+           end
+           last_period[shaft] = period;
+         end
+      default: if (agrees)
+                 last_period[shaft] = period;
+               else
+                 state[shaft] = 1;
+    endcase
+    last_stamp[shaft] = stamp;
+  end
+  for (int n = 0; n < lock_entry_count; n++)
+    $display("lock of shaft %0d by its edge at cycle %0d", lock_entry_shafts[n], lock_entries[n]);
+endtask
+
+// LOCKED must be set exactly when a shaft locked between the last clear and this read. Both lie
+// a quarter of LOCK_QUIET or more from every lock, so the frames' own length cannot matter.
+task automatic expect_locked(input logic [63:0] status, input string what);
+  bit expected;
+  int first;
+  string since;
+  expected = 0;
+  first = -1;
+  for (int n = 0; n < lock_entry_count; n++) begin
+    if ((lock_entries[n] - locked_cleared_at < LOCK_QUIET / 4 && locked_cleared_at - lock_entries[n] < LOCK_QUIET / 4)
+        || (lock_entries[n] - pipe_cycle < LOCK_QUIET / 4 && pipe_cycle - lock_entries[n] < LOCK_QUIET / 4))
+      fail($sformatf("%s: the read at cycle %0d or the clear at cycle %0d is too near the lock of shaft %0d at cycle %0d", what, pipe_cycle, locked_cleared_at, lock_entry_shafts[n], lock_entries[n]));
+    if (lock_entries[n] > locked_cleared_at && lock_entries[n] < pipe_cycle) begin
+      expected = 1;
+      if (first < 0)
+        first = n;
+    end
+  end
+  since = locked_cleared_at < 0 ? "the start" : $sformatf("its clear at cycle %0d", locked_cleared_at);
+  if (status[LOCKED_BIT] !== expected)
+    fail($sformatf("%s: STATUS.LOCKED is %b at cycle %0d, but %s", what, status[LOCKED_BIT], pipe_cycle,
+                   expected ? $sformatf("shaft %0d locked at cycle %0d, after %s", lock_entry_shafts[first], lock_entries[first], since)
+                            : $sformatf("no shaft locked since %s", since)));
+  else
+    $display("%s: STATUS.LOCKED is %b at cycle %0d, as expected since %s", what, status[LOCKED_BIT], pipe_cycle, since);
+endtask
+
+// at a quiet point after each group of locks, LOCKED is checked, cleared and read back
+task automatic locked_checkpoints(input longint end_cycle);
+  longint point;
+  logic [63:0] status;
+  while (checkpoint_next < lock_entry_count) begin
+    if (checkpoint_next + 1 < lock_entry_count && lock_entries[checkpoint_next + 1] < lock_entries[checkpoint_next] + 2 * LOCK_QUIET) begin
+      checkpoint_next++;
+      continue;
+    end
+    point = lock_entries[checkpoint_next] + LOCK_QUIET;
+    if (point >= end_cycle)
+      return;
+    wait_pipe_cycle(point);
+    read_word(ADDR_STATUS, status);
+    expect_locked(status, "LOCKED checkpoint");
+    write_word(ADDR_STATUS, LOCKED);
+    locked_cleared_at = pipe_cycle;
+    expect_word(ADDR_STATUS, 64'h0, LOCKED, "LOCKED after its clear at a checkpoint");
+    checkpoint_next++;
+  end
+endtask
+
 // lock states of the tach unit replayed over the case's edges
 function automatic logic [35:0] last_valid_period(int shaft);
   localparam logic [35:0] PERIOD_MIN = 36'd21845333;
@@ -309,7 +426,7 @@ task automatic background_round(input int round);
     fail($sformatf("u_coef %02h reads %016h %016h during the run", address, spi.words[0], spi.words[1]));
   write_word(ADDR_COEF + 16'(address), coef_table[address]);
   expect_word(ADDR_COEF + 16'(address), coef_table[address], '1, "u_coef after a same-value write during the run");
-  expect_word(ADDR_ID, ID_VALUE, 64'hFFFF_FFFF, "ID during the run");
+  expect_word(ADDR_ID, ID_VALUE, '1, "ID during the run");
 endtask
 
 // cycle in which the bench raises the given edge (counted from 0) of a shaft
@@ -542,6 +659,7 @@ task automatic workload_traffic(input longint hold_cycle);
   round = 0;
   next_round = 200000;
   rounds_until(locked, round, next_round);
+  locked_checkpoints(locked + 1);
   coefficient_reads(COEFFICIENT_READS);
   rounds_until(starts[0], round, next_round);
   read_while_averaging(4, 0, 256);
@@ -727,8 +845,8 @@ task automatic run_host_test();
 
   // register fields
   read_word(ADDR_ID, value);
-  if (value[31:0] !== ID_VALUE[31:0] || !(value[39:32] inside {8'd2, 8'd4, 8'd8}))
-    fail($sformatf("ID reads %016h", value));
+  if (value !== ID_VALUE)
+    fail($sformatf("ID reads %016h, expected %016h", value, ID_VALUE));
   write_word(ADDR_CONTROL, ~BIST_START);
   expect_word(ADDR_CONTROL, 64'h8807, CONTROL_FIELDS, "CONTROL with every field set");
   write_word(ADDR_CONTROL, 64'h3501);
@@ -736,7 +854,7 @@ task automatic run_host_test();
   write_word(ADDR_CONTROL, 64'h9901);
   expect_word(ADDR_CONTROL, 64'h8801, CONTROL_FIELDS, "CONTROL exponents above 8");
   write_word(ADDR_IRQ_ENABLE, '1);
-  expect_word(ADDR_IRQ_ENABLE, STATUS_FIELDS, STATUS_FIELDS, "IRQ_ENABLE with every bit set");
+  expect_word(ADDR_IRQ_ENABLE, STATUS_FIELDS, '1, "IRQ_ENABLE with every bit set");
   write_word(ADDR_IRQ_ENABLE, 64'h0);
   expect_word(ADDR_IRQ_ENABLE, 64'h0, STATUS_FIELDS, "IRQ_ENABLE cleared");
   expect_error(0, "register reads and writes");
@@ -788,7 +906,7 @@ task automatic run_host_test();
 
   // read-only targets
   refused_write(ADDR_ID, "write to ID");
-  expect_word(ADDR_ID, ID_VALUE, 64'hFFFF_FFFF, "ID after a write");
+  expect_word(ADDR_ID, ID_VALUE, '1, "ID after a write");
   refused_write(ADDR_BIST_RESULT, "write to BIST_RESULT");
   refused_write(ADDR_RS_CYCLES, "write to RS_CYCLES");
   refused_write(ADDR_RS_SAMPLES, "write to RS_SAMPLES");
@@ -883,7 +1001,7 @@ task automatic run_host_test();
   if (spi.words[0] !== test_word(80) || spi.words[1] !== test_word(81) || spi.words[2] !== 64'h0)
     fail($sformatf("burst over the end of u_coef reads %016h %016h %016h", spi.words[0], spi.words[1], spi.words[2]));
   spi.read_words(ADDR_ID, 4);
-  if (spi.words[0][31:0] !== ID_VALUE[31:0] || (spi.words[1] & CONTROL_FIELDS) !== 64'h3500 || (spi.words[3] & STATUS_FIELDS) !== 64'h0)
+  if (spi.words[0] !== ID_VALUE || (spi.words[1] & CONTROL_FIELDS) !== 64'h3500 || (spi.words[3] & STATUS_FIELDS) !== 64'h0)
     fail($sformatf("register burst reads %016h %016h %016h %016h", spi.words[0], spi.words[1], spi.words[2], spi.words[3]));
   expect_error(0, "read bursts");
   spi.read_words(ADDR_AVG2 + 16'h1FE, 3);
@@ -926,7 +1044,7 @@ task automatic run_resets_test();
 
   // chip reset in mid-frame: the rest of the frame and the next word are lost
   spi.words[0] = 64'h3400;
-  spi.words[1] = 64'h7FF;
+  spi.words[1] = STATUS_FIELDS;
   fork
     spi.write_words(ADDR_CONTROL, 2);
     begin
@@ -1009,17 +1127,17 @@ task automatic run_resets_test();
   spi.frame(8'h03, ADDR_COEF + 16'h50, 2, 32 + 64 + 20);
   if (spi.words[0] !== test_word(220))
     fail($sformatf("first word of a cut read frame is %016h", spi.words[0]));
-  expect_word(ADDR_ID, ID_VALUE, 64'hFFFF_FFFF, "ID right after a cut read frame");
+  expect_word(ADDR_ID, ID_VALUE, '1, "ID right after a cut read frame");
 
   // sck toggling while deselected is ignored
   write_word(ADDR_IRQ_ENABLE, 64'h004);
-  spi.words[0] = 64'h7FF;
+  spi.words[0] = STATUS_FIELDS;
   spi.clock_deselected(ADDR_IRQ_ENABLE, 1);
   expect_word(ADDR_IRQ_ENABLE, 64'h004, STATUS_FIELDS, "IRQ_ENABLE after sck pulses while deselected");
   expect_error(0, "frame resets");
 
   // pipeline reset set and cleared in mid-traffic
-  write_word(ADDR_IRQ_ENABLE, 64'h0E0);
+  write_word(ADDR_IRQ_ENABLE, 64'h8E0);
   write_word(ADDR_CONTROL, 64'h3400 | HOLD0);
   poll_status(64'h08, 64'h08, 10, "HELD0 before the pipeline reset");
   write_word(ADDR_AVG0 + 16'h007, test_word(230));
@@ -1031,7 +1149,7 @@ task automatic run_resets_test();
   @(negedge clk);
   raise_tach(3);
   expect_word(ADDR_CONTROL, 64'h3401 | HOLD0, CONTROL_FIELDS, "CONTROL kept by the pipeline reset");
-  expect_word(ADDR_IRQ_ENABLE, 64'h0E0, STATUS_FIELDS, "IRQ_ENABLE kept by the pipeline reset");
+  expect_word(ADDR_IRQ_ENABLE, 64'h8E0, '1, "IRQ_ENABLE kept by the pipeline reset");
   expect_word(ADDR_AVG0 + 16'h007, test_word(230), '1, "u_avg0 kept by the pipeline reset");
   expect_words(ADDR_COEF + 16'h40, 4, kept, "u_coef kept by the pipeline reset");
   expect_word(ADDR_SHAFT_STATUS + 16'd2, 64'h0, 64'h3, "SHAFT_STATUS 2 lock state in the pipeline reset");
@@ -1170,3 +1288,324 @@ task automatic run_testmode_test();
   expect_error(0, "register access after test mode");
   check_miso_released("after the last frame");
 endtask
+
+// locked: STATUS.LOCKED with its enable and irq, a clear that races a lock, and the three resets.
+// A lock needs two periods of at least P_MIN (384,000 cycles) after the shaft's first edge, so the
+// six shafts lock in two rounds, one pipeline reset apart, each shaft a spacing after the one before.
+localparam longint LOCK_PERIOD = 384512;
+localparam longint LOCK_SPACING = 8192;
+localparam realtime FRAME_DELAY_NS = 6.0;
+localparam int RACE_SPAN = 4;
+
+longint lock_latency [6];
+longint clear_latency;
+bit [2*RACE_SPAN:0] races_seen;
+
+task automatic wait_clock(input longint cycle);
+  while (longint'(clock_count) < cycle)
+    @(posedge clk);
+endtask
+
+task automatic raise_tach_at(input int shaft, input longint cycle);
+  do
+    @(negedge clk);
+  while (longint'(clock_count) < cycle);
+  if (longint'(clock_count) != cycle)
+    fail($sformatf("tach %0d raised in cycle %0d, after the planned cycle %0d", shaft, clock_count, cycle));
+  raise_tach(shaft);
+endtask
+
+// irq sampled at the falling edges of clk: the first cycle it is high, and the first low after that
+task automatic watch_irq(input int count, output longint rise, output longint fall);
+  rise = -1;
+  fall = -1;
+  repeat (count) begin
+    @(negedge clk);
+    if (rise < 0 && irq === 1'b1)
+      rise = longint'(clock_count);
+    else if (rise >= 0 && fall < 0 && irq !== 1'b1)
+      fall = longint'(clock_count);
+  end
+endtask
+
+// a one-word STATUS write started FRAME_DELAY_NS after a falling edge of clk, so that its clear
+// takes effect at the same number of cycles after that edge every time
+task automatic timed_status_write(input logic [63:0] value);
+  spi.start_delay = FRAME_DELAY_NS;
+  write_word(ADDR_STATUS, value);
+  spi.start_delay = -1.0;
+endtask
+
+// cycles from the start of a timed write to the first cycle with irq low, measured three times on ERROR
+task automatic measure_clear_latency();
+  longint start;
+  longint rise;
+  longint fall;
+  write_word(ADDR_IRQ_ENABLE, 64'h1 << ERROR_BIT);
+  for (int k = 0; k < 3; k++) begin
+    refused_read_keep(16'h0080);
+    expect_irq_after_settle(1'b1, "ERROR enabled for the clear timing");
+    wait_cycles(8);
+    @(negedge clk);
+    start = longint'(clock_count);
+    fork
+      timed_status_write(64'h1 << ERROR_BIT);
+      watch_irq(1000, rise, fall);
+    join
+    // irq is high from the start, so the first sample counts as its rise
+    if (rise != start + 1 || fall < 0) begin
+      fail("irq does not fall after a timed clear of ERROR");
+      continue;
+    end
+    if (k == 0)
+      clear_latency = fall - start;
+    else if (fall - start != clear_latency)
+      fail($sformatf("a timed clear of ERROR takes effect after %0d cycles, and %0d before", fall - start, clear_latency));
+  end
+  write_word(ADDR_IRQ_ENABLE, 64'h0);
+  $display("a timed clear lowers irq %0d cycles after its frame starts", clear_latency);
+endtask
+
+// the first two edges of every shaft, the spacing apart, from base
+task automatic lock_round_edges(input longint base);
+  for (int s = 0; s < 6; s++)
+    raise_tach_at(s, base + s * LOCK_SPACING);
+  for (int s = 0; s < 6; s++)
+    raise_tach_at(s, base + s * LOCK_SPACING + LOCK_PERIOD);
+endtask
+
+// a lock seen on irq, with LOCKED clear and enabled alone
+task automatic observed_lock(input int shaft, input longint cycle, input string what);
+  longint raised;
+  longint rise;
+  longint fall;
+  expect_pin(irq, 1'b0, {what, ": irq before the lock"});
+  raise_tach_at(shaft, cycle);
+  raised = longint'(clock_count);
+  watch_irq(64, rise, fall);
+  if (rise < 0) begin
+    fail($sformatf("%s: irq does not rise within 64 cycles of the lock edge of shaft %0d", what, shaft));
+    return;
+  end
+  lock_latency[shaft] = rise - raised;
+  // sampled in cycle n + 1, seen in n + 2, locked within 8 cycles of n + 1, then LOCKED and irq
+  if (lock_latency[shaft] < 5 || lock_latency[shaft] > 11)
+    fail($sformatf("%s: irq rises %0d cycles after the lock edge of shaft %0d, outside 5 to 11", what, lock_latency[shaft], shaft));
+  else
+    $display("%s: irq rises %0d cycles after the lock edge", what, lock_latency[shaft]);
+  expect_word(ADDR_STATUS, LOCKED, LOCKED, {what, ": STATUS after the lock"});
+endtask
+
+// One clear of LOCKED against one lock edge, placed offset cycles after the cycle in which the
+// lock would set LOCKED at the same clock edge as the clear. LOCKED starts clear and is the only
+// enabled bit, so irq shows the set one cycle late, and a fall after it shows the clear.
+// If LOCKED reads 0 afterwards, irq must have risen and then fallen exactly when the clear takes
+// effect, which proves that the lock came first. If it reads 1, irq must not have fallen, and the
+// lock must not have come before the clear. A lock lost to a clear in its own cycle leaves irq low
+// throughout, which fails. What is not observed is the clear's cycle in trials where LOCKED stays
+// set: there it is taken from the ERROR measurement with the same frame timing, which the trials
+// where the clear is seen confirm.
+task automatic locked_race(input int shaft, input longint lock_cycle, input int offset);
+  longint start;
+  longint raise;
+  longint rise;
+  longint fall;
+  longint seen;
+  logic [63:0] status;
+  logic [63:0] shaft_status;
+  string what;
+  what = $sformatf("clear against the lock of shaft %0d, offset %0d", shaft, offset);
+  expect_word(ADDR_STATUS, 64'h0, LOCKED, {what, ": STATUS before"});
+  expect_pin(irq, 1'b0, {what, ": irq before"});
+  wait_clock(lock_cycle - (clear_latency - lock_latency[shaft] + offset) - 16);
+  @(negedge clk);
+  start = longint'(clock_count);
+  raise = start + clear_latency - lock_latency[shaft] + offset;
+  fork
+    timed_status_write(LOCKED);
+    raise_tach_at(shaft, raise);
+    watch_irq(int'(clear_latency) + 64, rise, fall);
+  join
+  read_word(ADDR_SHAFT_STATUS + 16'(shaft), shaft_status);
+  read_word(ADDR_STATUS, status);
+  if (shaft_status[1:0] !== 2'd3)
+    fail($sformatf("%s: SHAFT_STATUS reads %016h, not locked", what, shaft_status));
+  if (rise < 0) begin
+    fail($sformatf("%s: LOCKED never rose (irq stayed low), so the lock was lost", what));
+    return;
+  end
+  lock_latency[shaft] = rise - raise;
+  seen = rise - (start + clear_latency);
+  if (status[LOCKED_BIT]) begin
+    if (fall >= 0)
+      fail($sformatf("%s: irq fell %0d cycles after the frame start, yet LOCKED reads 1", what, fall - start));
+    if (seen < 0)
+      fail($sformatf("%s: LOCKED set %0d cycles before the clear took effect still reads 1", what, -seen));
+  end else begin
+    if (fall < 0)
+      fail($sformatf("%s: LOCKED reads 0, but irq did not fall after the lock", what));
+    else if (fall - start != clear_latency)
+      fail($sformatf("%s: the clear took effect %0d cycles after the frame start, not %0d", what, fall - start, clear_latency));
+  end
+  expect_pin(irq, status[LOCKED_BIT], {what, ": irq after"});
+  if (seen >= -RACE_SPAN && seen <= RACE_SPAN)
+    races_seen[seen + RACE_SPAN] = 1'b1;
+  $display("%s: LOCKED set %0d cycles from the clear, reads %b", what, seen, status[LOCKED_BIT]);
+  if (status[LOCKED_BIT]) begin
+    write_word(ADDR_STATUS, LOCKED);
+    expect_irq_after_settle(1'b0, {what, ": LOCKED cleared after"});
+  end
+endtask
+
+// all six shafts unlocked, with every counter as before
+task automatic expect_shafts_unlocked(input logic [63:0] previous [6], input string what);
+  spi.read_words(ADDR_SHAFT_STATUS, 6);
+  for (int s = 0; s < 6; s++)
+    if (spi.words[s][1:0] !== 2'd0 || spi.words[s][63:2] !== previous[s][63:2])
+      fail($sformatf("%s: SHAFT_STATUS %0d reads %016h, expected %016h unlocked", what, s, spi.words[s], previous[s] & ~64'h3));
+  clear_error();
+endtask
+
+task automatic read_locked_shafts(output logic [63:0] words [6], input string what);
+  spi.read_words(ADDR_SHAFT_STATUS, 6);
+  for (int s = 0; s < 6; s++) begin
+    words[s] = spi.words[s];
+    if (words[s][1:0] !== 2'd3 || words[s][31:24] !== 8'd0)
+      fail($sformatf("%s: SHAFT_STATUS %0d reads %016h, expected locked with no unlock", what, s, words[s]));
+  end
+  clear_error();
+endtask
+
+task automatic run_locked_test();
+  localparam logic [63:0] UNLOCK = 64'h100;
+  longint base;
+  longint lock_cycle [6];
+  longint cycles;
+  longint rise;
+  longint fall;
+  logic [63:0] value;
+  logic [63:0] locked_words [6];
+  int offsets [6];
+  watchdog_limit = 2000000;
+  races_seen = '0;
+
+  check_reset_values("after reset");
+  expect_word(ADDR_ID, 64'h0000_0102_564D_5531, '1, "ID of revision 1");
+  write_word(ADDR_IRQ_ENABLE, '1);
+  expect_word(ADDR_IRQ_ENABLE, STATUS_FIELDS, '1, "IRQ_ENABLE with every bit written");
+  write_word(ADDR_STATUS, '1);
+  expect_word(ADDR_STATUS, 64'h0, '1, "STATUS after writing ones");
+  write_word(ADDR_IRQ_ENABLE, 64'h0);
+  measure_clear_latency();
+  start_pipeline(64'h0);
+
+  // first round, one lock at a time
+  base = longint'(clock_count) + 1000;
+  for (int s = 0; s < 6; s++)
+    lock_cycle[s] = base + s * LOCK_SPACING + 2 * LOCK_PERIOD;
+  lock_round_edges(base);
+
+  // shaft 0 locks with every enable set but LOCKED's
+  write_word(ADDR_IRQ_ENABLE, STATUS_FIELDS & ~LOCKED);
+  write_word(ADDR_STATUS, STATUS_FIELDS);
+  expect_irq_after_settle(1'b0, "every enable but LOCKED's");
+  raise_tach_at(0, lock_cycle[0]);
+  watch_irq(64, rise, fall);
+  if (rise >= 0)
+    fail("irq rises on a lock with IRQ_ENABLE.LOCKED clear");
+  expect_word(ADDR_STATUS, LOCKED, '1 & ~64'h1, "STATUS after the first lock of shaft 0");
+  spi.read_words(ADDR_SHAFT_STATUS, 5);
+  for (int s = 0; s < 5; s++)
+    if (spi.words[s][1:0] !== (s == 0 ? 2'd3 : 2'd2))
+      fail($sformatf("SHAFT_STATUS %0d reads %016h after the lock of shaft 0", s, spi.words[s]));
+  write_word(ADDR_STATUS, 64'h0);
+  expect_word(ADDR_STATUS, LOCKED, LOCKED, "LOCKED after writing 0");
+  write_word(ADDR_STATUS, STATUS_FIELDS & ~LOCKED);
+  expect_word(ADDR_STATUS, LOCKED, LOCKED, "LOCKED after writing 1 to every other bit");
+  expect_irq_after_settle(1'b0, "LOCKED set, its enable clear");
+  write_word(ADDR_IRQ_ENABLE, LOCKED);
+  expect_irq_after_settle(1'b1, "LOCKED set, its enable set afterwards");
+  write_word(ADDR_STATUS, ~STATUS_FIELDS | LOCKED);
+  expect_irq_after_settle(1'b0, "LOCKED cleared");
+  expect_word(ADDR_STATUS, 64'h0, '1 & ~64'h1, "STATUS after clearing LOCKED and the bits above it");
+
+  // shaft 1 raises irq, and clearing the enable lowers it
+  observed_lock(1, lock_cycle[1], "first lock of shaft 1");
+  for (int s = 0; s < 6; s++)
+    if (s != 1)
+      lock_latency[s] = lock_latency[1];
+  write_word(ADDR_IRQ_ENABLE, 64'h0);
+  expect_irq_after_settle(1'b0, "LOCKED set, its enable cleared");
+  expect_word(ADDR_STATUS, LOCKED, LOCKED, "LOCKED after its enable is cleared");
+  write_word(ADDR_IRQ_ENABLE, LOCKED);
+  expect_irq_after_settle(1'b1, "LOCKED set, its enable set again");
+  write_word(ADDR_STATUS, LOCKED);
+  expect_irq_after_settle(1'b0, "LOCKED cleared with its enable set");
+
+  // shafts 2 to 4 race a clear, and shaft 5 leaves LOCKED set
+  offsets = '{0, 0, -1, 0, 1, 0};
+  for (int s = 2; s < 5; s++)
+    locked_race(s, lock_cycle[s], offsets[s]);
+  observed_lock(5, lock_cycle[5], "first lock of shaft 5");
+  read_locked_shafts(locked_words, "first round");
+
+  // pipeline reset with every shaft locked: LOCKED and the counters stay, and no unlock is counted
+  expect_word(ADDR_STATUS, LOCKED, LOCKED | UNLOCK, "STATUS before the pipeline reset");
+  stop_pipeline(64'h0);
+  @(negedge clk);
+  raise_tach(2);
+  expect_word(ADDR_STATUS, LOCKED, LOCKED | UNLOCK, "STATUS in the pipeline reset");
+  expect_shafts_unlocked(locked_words, "in the pipeline reset");
+  expect_pin(irq, 1'b1, "irq in the pipeline reset");
+  first_high_cycles = 0;
+  timebase_armed = 1;
+  write_word(ADDR_CONTROL, 64'h0);
+  expect_word(ADDR_STATUS, LOCKED, LOCKED | UNLOCK, "STATUS right after the pipeline reset");
+  expect_shafts_unlocked(locked_words, "right after the pipeline reset");
+  wait_cycles(400);
+  if (!timebase_running)
+    fail("adc_bclk does not start after the pipeline reset");
+  write_word(ADDR_STATUS, LOCKED);
+  expect_irq_after_settle(1'b0, "LOCKED cleared before the second round");
+
+  // second round: each shaft locks again after the pipeline reset, five of them against a clear
+  base = longint'(clock_count) + 1000;
+  for (int s = 0; s < 6; s++)
+    lock_cycle[s] = base + s * LOCK_SPACING + 2 * LOCK_PERIOD;
+  lock_round_edges(base);
+  offsets = '{-2, 0, 2, 1, -1, 0};
+  for (int s = 0; s < 5; s++)
+    locked_race(s, lock_cycle[s], offsets[s]);
+  observed_lock(5, lock_cycle[5], "lock of shaft 5 after the pipeline reset");
+  read_locked_shafts(locked_words, "second round");
+  $display("clears raced against locks at offsets %0d to %0d: %b", -RACE_SPAN, RACE_SPAN, races_seen);
+  if (!races_seen[RACE_SPAN] || races_seen[RACE_SPAN-1:0] == '0 || races_seen[2*RACE_SPAN:RACE_SPAN+1] == '0)
+    fail($sformatf("the clears missed the same-cycle lock or one side of it: offsets -%0d to %0d seen as %b", RACE_SPAN, RACE_SPAN, races_seen));
+
+  // a BIST pass forces the pipeline reset, with the same effect
+  run_bist(64'h0, 1, cycles);
+  expect_word(ADDR_STATUS, LOCKED | (64'h1 << BIST_DONE_BIT), LOCKED | UNLOCK | 64'h406, "STATUS right after BIST");
+  expect_shafts_unlocked(locked_words, "after BIST");
+  expect_pin(irq, 1'b1, "irq after BIST");
+
+  // chip reset in mid-frame, with LOCKED and its enable set and the shafts arming again
+  for (int s = 0; s < 5; s++)
+    raise_tach_at(s, longint'(clock_count) + 100);
+  spi.words[0] = STATUS_FIELDS;
+  fork
+    spi.write_words(ADDR_IRQ_ENABLE, 1);
+    begin
+      repeat (24 + 30) @(posedge spi_sck);
+      #10.3;
+      rst_n = 1'b0;
+      timebase_running = 0;
+      timebase_armed = 0;
+      first_high_cycles = 0;
+    end
+  join
+  wait_cycles(5);
+  #2.1;
+  rst_n = 1'b1;
+  wait_cycles(HOST_WAIT_CYCLES);
+  check_reset_values("after a chip reset with LOCKED set");
+endtask
diff --git a/tb/vmu_tb_spi_host.sv b/tb/vmu_tb_spi_host.sv
index 7fe7afb..a29c26f 100644
--- a/tb/vmu_tb_spi_host.sv
+++ b/tb/vmu_tb_spi_host.sv
@@ -16,6 +16,7 @@ module vmu_tb_spi_host (
   int unsigned miso_errors;
   int unsigned frames;
   realtime deselect_time;
+  realtime start_delay;
   logic [15:0] noise;
 
   // one request at a time, served by the process below
@@ -34,6 +35,7 @@ module vmu_tb_spi_host (
     miso_errors = 0;
     frames = 0;
     deselect_time = 0.0;
+    start_delay = -1.0;
     noise = 16'hB5A3;
     request_pending = 0;
     request_deselected = 0;
@@ -86,12 +88,16 @@ module vmu_tb_spi_host (
       return;
     end
 
-    // the frame starts at a random phase of clk, at least one sck period after the last one
+    // the frame starts at a random phase of clk, at least one sck period after the last one,
+    // unless the bench asks for a fixed delay from the call
     ready = deselect_time + DESELECT_TIME;
     if ($realtime < ready)
       #(ready - $realtime);
     noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
-    #(real'(noise % 16'd868) / 100.0);
+    if (start_delay >= 0.0)
+      #(start_delay);
+    else
+      #(real'(noise % 16'd868) / 100.0);
     spi_cs_n = 1'b0;
     frames++;
 
