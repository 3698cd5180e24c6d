task automatic refused_read(input logic [15:0] address, input string what);
  logic [63:0] value;
  read_word(address, value);
  if (value !== 64'h0)
    fail($sformatf("%s: refused read of %04h returns %016h", what, address, value));
  expect_error(1, what);
endtask

task automatic refused_write(input logic [15:0] address, input string what);
  write_word(address, test_word(int'(address)));
  expect_error(1, what);
endtask

task automatic poll_status(input logic [63:0] mask, input logic [63:0] expected, input int tries, input string what);
  logic [63:0] value;
  value = '0;
  for (int i = 0; i < tries; i++) begin
    read_word(ADDR_STATUS, value);
    if ((value & mask) === (expected & mask))
      return;
  end
  fail($sformatf("%s: STATUS reads %016h after %0d polls", what, value, tries));
endtask

task automatic expect_irq_after_settle(input logic expected, input string what);
  wait_cycles(PIN_SETTLE_CYCLES);
  expect_pin(irq, expected, {what, ": irq"});
endtask

// ring words of the last eight complete frames of the current adc epoch
task automatic expect_ring(input int last, input string what);
  logic [63:0] expected;
  int first;
  int frame_index;
  first = last > 7 ? last - 7 : 0;
  if (last < 0 || last > 255) begin
    fail($sformatf("%s: frame %0d is outside the ring check", what, last));
    return;
  end
  for (int bank = 0; bank < 2; bank++)
    for (int engine = 0; engine < 2; engine++) begin
      spi.read_words((bank == 0 ? ADDR_RING0 : ADDR_RING1) + 16'(engine * 256 + first), last - first + 1);
      for (int w = 0; w <= last - first; w++) begin
        frame_index = first + w;
        for (int j = 0; j < 4; j++)
          expected[16*j +: 16] = frame_index == 0 ? 16'h0 : round_slot(pattern_slot(8 * engine + 4 * bank + j, frame_index, adc_epoch));
        if (spi.words[w] !== expected)
          fail($sformatf("%s: ring bank %0d engine %0d frame %0d reads %016h, expected %016h", what, bank, engine, frame_index, spi.words[w], expected));
      end
    end
endtask

task automatic wait_pipe_cycle(input longint cycle);
  while (timebase_running && pipe_cycle + 1 < cycle)
    @(posedge clk);
endtask

// workload, aligned and limits: play a case of the model and compare
task automatic run_case(input string name);
  string directory;
  string names [6];
  int fd;
  int shaft_words;
  int differences;
  longint cycles;
  logic [63:0] actual [0:MAX_EXPECT-1];
  logic [63:0] status;
  logic [35:0] periods [6];
  logic [63:0] lanes;
  logic [63:0] rs_cycles;
  logic [63:0] rs_samples;
  longint unsigned lane_cycles_x100;
  bit any_unlock;
  bit any_drop;
  bit any_hold_drop;
  int held_engine;
  int held_sets [3];
  logic expected_rev [2];

  directory = {"tests/cases/", name, "/"};
  names = '{"tests/cases/coef.hex", {directory, "plan.hex"}, {directory, "adc.hex"}, {directory, "tach.hex"}, {directory, "expect.hex"}, {directory, "snapshots.hex"}};
  foreach (names[i]) begin
    fd = $fopen(names[i], "r");
    if (fd == 0) begin
      fail($sformatf("case %s is missing: %s does not exist", name, names[i]));
      finish_run();
      return;
    end
    $fclose(fd);
  end

  // sentinels show files shorter than their plan
  for (int f = 0; f < MAX_FRAMES; f++)
    adc_frames[f] = {8{48'hDEAD_BEEF_5A5A}};
  for (int w = 0; w < MAX_EXPECT; w++)
    expected_case[w] = 64'hDEAD_BEEF_5A5A_0F0F;
  for (int e = 0; e < MAX_EDGES; e++)
    tach_events[e] = TACH_END;
  for (int a = 0; a < 256; a++)
    coef_table[a] = 64'hDEAD_BEEF_5A5A_0F0F;
  $readmemh(names[0], coef_table);
  $readmemh(names[1], plan);
  $readmemh(names[2], adc_frames);
  $readmemh(names[3], tach_events);
  $readmemh(names[4], expected_case);

  adc_frame_count = int'(plan[0]);
  tach_count = 0;
  while (tach_count < MAX_EDGES && tach_events[tach_count] !== TACH_END)
    tach_count++;
  if (plan[0] < 1 || plan[0] > MAX_FRAMES || adc_frames[adc_frame_count - 1] === {8{48'hDEAD_BEEF_5A5A}})
    fail($sformatf("%s: adc.hex holds fewer than the %0d frames of plan.hex (at most %0d)", name, plan[0], MAX_FRAMES));
  if (plan[3] != AVG_WORDS + 10 && plan[3] != AVG_WORDS + 12)
    fail($sformatf("%s: plan.hex gives %0d expected words, not %0d or %0d", name, plan[3], AVG_WORDS + 10, AVG_WORDS + 12));
  else if (expected_case[int'(plan[3]) - 1] === 64'hDEAD_BEEF_5A5A_0F0F || expected_case[int'(plan[3])] !== 64'hDEAD_BEEF_5A5A_0F0F)
    fail($sformatf("%s: expect.hex does not hold %0d words", name, plan[3]));
  if (coef_table[255] === 64'hDEAD_BEEF_5A5A_0F0F)
    fail("coef.hex holds fewer than 256 words");
  if (tach_count == MAX_EDGES)
    fail($sformatf("%s: tach.hex has no end line within %0d edges", name, MAX_EDGES));
  if (plan[2][0] || plan[2][2:1] != 2'b00 || plan[2][16])
    fail($sformatf("%s: CONTROL %016h of plan.hex must clear PIPE_RESET, HOLD and BIST_START", name, plan[2]));
  load_snapshots(names[5], int'(plan[3]) - AVG_WORDS - 4);
  if (errors != 0) begin
    finish_run();
    return;
  end
  $display("case %s: %0d frames, %0d tach edges, hold at cycle %0d, CONTROL %016h, %0d expected words", name, plan[0], tach_count, plan[1], plan[2], plan[3]);
  watchdog_limit = plan[1] + 2000000;

  // zero the memories, load the coefficients and start at cycle 0
  bist_pass(PIPE_RESET, 0, cycles);
  load_coefficients();
  write_word(ADDR_IRQ_ENABLE, EVENT_BITS);
  case_mode = 1;
  tach_next = 0;
  start_pipeline(plan[2]);

  replay_locks();
  locked_cleared_at = -1;
  held_engine = -1;
  if (name == "workload")
    workload_traffic(longint'(plan[1]));
  else
    locked_checkpoints(longint'(plan[1]));
  if (name == "aligned") begin
    held_engine = 0;
    hold_between_revolutions(held_engine, 4, plan[2], held_sets);
  end

  if (pipe_cycle >= longint'(plan[1]))
    fail($sformatf("%s: cycle %0d passed before HOLD could be set", name, plan[1]));
  wait_pipe_cycle(longint'(plan[1]));
  write_word(ADDR_CONTROL, plan[2] | HOLD0 | HOLD1);
  shaft_words = int'(plan[3]) - AVG_WORDS - 4;
  poll_status(64'h18, 64'h18, 400, "HELD0 and HELD1 after HOLD");
  $display("case %s: held at cycle %0d", name, pipe_cycle);

  // registers first, since the lock states do not survive a pipeline reset
  spi.read_words(ADDR_SHAFT_STATUS, shaft_words);
  for (int w = 0; w < shaft_words; w++)
    actual[AVG_WORDS + w] = spi.words[w];
  spi.read_words(ADDR_AVG_ENGINE, 2);
  actual[AVG_WORDS + shaft_words] = spi.words[0];
  actual[AVG_WORDS + shaft_words + 1] = spi.words[1];
  spi.read_words(ADDR_FFT_ENGINE, 2);
  actual[AVG_WORDS + shaft_words + 2] = spi.words[0];
  actual[AVG_WORDS + shaft_words + 3] = spi.words[1];
  spi.read_words(ADDR_SHAFT_PERIOD, 6);
  for (int s = 0; s < 6; s++)
    periods[s] = spi.words[s][35:0];
  read_word(ADDR_STATUS, status);
  expect_locked(status, {name, " at HOLD"});

  // the other cases read their averages with the pipeline reset set, which simulates faster
  if (name != "workload") begin
    timebase_running = 0;
    write_word(ADDR_CONTROL, plan[2] | HOLD0 | HOLD1 | PIPE_RESET);
  end
  for (int m = 0; m < 3; m++) begin
    spi.read_words(ADDR_AVG0 + 16'(512 * m), 512);
    for (int w = 0; w < 512; w++)
      actual[512 * m + w] = spi.words[w];
  end

  if (held_engine >= 0)
    expect_held_sets(held_engine, held_sets, shaft_words);
  differences = 0;
  for (int w = 0; w < int'(plan[3]); w++)
    if (actual[w] !== expected_case[w]) begin
      differences++;
      if (differences <= 8 || w >= AVG_WORDS)
        fail($sformatf("%s: %s reads %016h, expected %016h", name, expect_name(w, shaft_words), actual[w], expected_case[w]));
    end
  if (differences > 0)
    fail($sformatf("%s: %0d of %0d words differ", name, differences, plan[3]));
  else
    $display("case %s: all %0d words match", name, plan[3]);

  // the last valid period of each shaft follows from the bench's own edge cycles
  for (int s = 0; s < 6; s++)
    if (periods[s] !== last_valid_period(s))
      fail($sformatf("%s: SHAFT_PERIOD %0d reads %h, expected %h from the tach edges", name, s, periods[s], last_valid_period(s)));

  // the sticky event bits agree with the counters
  any_unlock = 0;
  any_drop = 0;
  for (int s = 0; s < 6; s++) begin
    any_unlock |= actual[AVG_WORDS + s][31:24] != 0;
    any_drop |= actual[AVG_WORDS + s][55:32] != 0;
  end
  any_hold_drop = actual[AVG_WORDS + shaft_words + 2][15:0] != 0 || actual[AVG_WORDS + shaft_words + 3][15:0] != 0;

  // REVn of a held engine was cleared once it was held, and nothing of it was averaged since
  for (int e = 0; e < 2; e++)
    expected_rev[e] = e == held_engine ? 1'b0 : actual[AVG_WORDS + shaft_words + e][31:0] != 0;
  if (status[REV0_BIT] !== expected_rev[0] || status[REV1_BIT] !== expected_rev[1])
    fail($sformatf("%s: STATUS %016h disagrees with AVG_ENGINE", name, status));
  if (status[UNLOCK_BIT] !== any_unlock || status[DROP_BIT] !== any_drop)
    fail($sformatf("%s: STATUS %016h disagrees with SHAFT_STATUS", name, status));
  if (status[HOLD_DROP_BIT] !== any_hold_drop)
    fail($sformatf("%s: STATUS %016h disagrees with FFT_ENGINE", name, status));
  if (status[BIST_DONE_BIT] !== 1'b1 || status[BIST_FAIL_BIT] !== 1'b0 || status[BIST_RUN_BIT] !== 1'b0)
    fail($sformatf("%s: STATUS %016h after a clean BIST pass", name, status));
  expect_pin(irq, |(status & EVENT_BITS), "irq with the event bits enabled");

  if (name == "workload") begin
    read_word(ADDR_ID, lanes);
    spi.read_words(ADDR_RS_CYCLES, 2);
    rs_cycles = {16'h0, spi.words[0][47:0]};
    rs_samples = {16'h0, spi.words[1][47:0]};
    if (rs_samples == 0) begin
      fail("RS_SAMPLES is 0 after the workload");
    end else begin
      lane_cycles_x100 = (rs_cycles * lanes[39:32] * 100 + rs_samples / 2) / rs_samples;
      $display("LANES %0d, RS_CYCLES %0d, RS_SAMPLES %0d", lanes[39:32], rs_cycles, rs_samples);
      $display("FIGURE lane_cycles %0d.%02d", lane_cycles_x100 / 100, lane_cycles_x100 % 100);
      if (lane_cycles_x100 > 1600)
        fail("the resampler takes more than 16 cycles per lane sample");
    end
  end
endtask

// time stamp of an edge raised during cycle n, in 20.16 frames
function automatic logic [35:0] edge_time(longint cycle);
  longint stamp;
  stamp = cycle + 2;
  return {20'(stamp / FRAME_CYCLES), 16'(((stamp % FRAME_CYCLES) * 7282) >> 7)};
endfunction

// the cycles at which the case's shafts enter locked, replayed from the edges by the lock rules
task automatic replay_locks();
  localparam logic [35:0] PERIOD_MIN = 36'd21845333;
  localparam logic [35:0] PERIOD_MAX = 36'd6553600000;
  int state [6];
  logic [35:0] last_stamp [6];
  logic [35:0] last_period [6];
  logic [35:0] stamp;
  logic [35:0] period;
  logic [35:0] change;
  bit in_range;
  bit agrees;
  int shaft;
  lock_entry_count = 0;
  checkpoint_next = 0;
  for (int s = 0; s < 6; s++) begin
    state[s] = 0;
    last_stamp[s] = '0;
    last_period[s] = '0;
  end
  for (int e = 0; e < tach_count; e++) begin
    shaft = int'(tach_events[e][47:40]);
    stamp = edge_time(longint'(tach_events[e][39:0]));
    period = stamp - last_stamp[shaft];
    in_range = period >= PERIOD_MIN && period <= PERIOD_MAX;
    change = period >= last_period[shaft] ? period - last_period[shaft] : last_period[shaft] - period;
    agrees = in_range && change <= (last_period[shaft] >> 2);

    // a locked shaft whose next edge comes this late has timed out before it
    if (state[shaft] == 3 && period > last_period[shaft] + (last_period[shaft] >> 1))
      state[shaft] = 0;
    case (state[shaft])
      0: state[shaft] = 1;
      1: if (in_range) begin
           state[shaft] = 2;
           last_period[shaft] = period;
         end
      2: if (!in_range) begin
           state[shaft] = 1;
         end else begin
           if (agrees) begin
             state[shaft] = 3;
             if (lock_entry_count == MAX_LOCK_ENTRIES) begin
               fail($sformatf("the case has more than %0d locks", MAX_LOCK_ENTRIES));
             end else begin
               lock_entries[lock_entry_count] = longint'(tach_events[e][39:0]);
               lock_entry_shafts[lock_entry_count] = shaft;
               lock_entry_count++;
             end
           end
           last_period[shaft] = period;
         end
      default: if (agrees)
                 last_period[shaft] = period;
               else
                 state[shaft] = 1;
    endcase
    last_stamp[shaft] = stamp;
  end
  for (int n = 0; n < lock_entry_count; n++)
    $display("lock of shaft %0d by its edge at cycle %0d", lock_entry_shafts[n], lock_entries[n]);
endtask

// LOCKED must be set exactly when a shaft locked between the last clear and this read. Both lie
// a quarter of LOCK_QUIET or more from every lock, so the frames' own length cannot matter.
task automatic expect_locked(input logic [63:0] status, input string what);
  bit expected;
  int first;
  string since;
  expected = 0;
  first = -1;
  for (int n = 0; n < lock_entry_count; n++) begin
    if ((lock_entries[n] - locked_cleared_at < LOCK_QUIET / 4 && locked_cleared_at - lock_entries[n] < LOCK_QUIET / 4)
        || (lock_entries[n] - pipe_cycle < LOCK_QUIET / 4 && pipe_cycle - lock_entries[n] < LOCK_QUIET / 4))
      fail($sformatf("%s: the read at cycle %0d or the clear at cycle %0d is too near the lock of shaft %0d at cycle %0d", what, pipe_cycle, locked_cleared_at, lock_entry_shafts[n], lock_entries[n]));
    if (lock_entries[n] > locked_cleared_at && lock_entries[n] < pipe_cycle) begin
      expected = 1;
      if (first < 0)
        first = n;
    end
  end
  since = locked_cleared_at < 0 ? "the start" : $sformatf("its clear at cycle %0d", locked_cleared_at);
  if (status[LOCKED_BIT] !== expected)
    fail($sformatf("%s: STATUS.LOCKED is %b at cycle %0d, but %s", what, status[LOCKED_BIT], pipe_cycle,
                   expected ? $sformatf("shaft %0d locked at cycle %0d, after %s", lock_entry_shafts[first], lock_entries[first], since)
                            : $sformatf("no shaft locked since %s", since)));
  else
    $display("%s: STATUS.LOCKED is %b at cycle %0d, as expected since %s", what, status[LOCKED_BIT], pipe_cycle, since);
endtask

// at a quiet point after each group of locks, LOCKED is checked, cleared and read back
task automatic locked_checkpoints(input longint end_cycle);
  longint point;
  logic [63:0] status;
  while (checkpoint_next < lock_entry_count) begin
    if (checkpoint_next + 1 < lock_entry_count && lock_entries[checkpoint_next + 1] < lock_entries[checkpoint_next] + 2 * LOCK_QUIET) begin
      checkpoint_next++;
      continue;
    end
    point = lock_entries[checkpoint_next] + LOCK_QUIET;
    if (point >= end_cycle)
      return;
    wait_pipe_cycle(point);
    read_word(ADDR_STATUS, status);
    expect_locked(status, "LOCKED checkpoint");
    write_word(ADDR_STATUS, LOCKED);
    locked_cleared_at = pipe_cycle;
    expect_word(ADDR_STATUS, 64'h0, LOCKED, "LOCKED after its clear at a checkpoint");
    checkpoint_next++;
  end
endtask

// lock states of the tach unit replayed over the case's edges
function automatic logic [35:0] last_valid_period(int shaft);
  localparam logic [35:0] PERIOD_MIN = 36'd21845333;
  localparam logic [35:0] PERIOD_MAX = 36'd6553600000;
  int state;
  logic [35:0] stamp;
  logic [35:0] previous_stamp;
  logic [35:0] period;
  logic [35:0] previous_period;
  logic [35:0] valid_period;
  logic [36:0] change;
  state = 0;
  previous_stamp = '0;
  previous_period = '0;
  valid_period = '0;
  for (int e = 0; e < tach_count; e++) begin
    if (int'(tach_events[e][47:40]) != shaft)
      continue;
    stamp = edge_time(longint'(tach_events[e][39:0]));
    period = stamp - previous_stamp;
    if (state == 2 && period > previous_period + (previous_period >> 1))
      state = 0;
    case (state)
      0: state = 1;
      1: if (period >= PERIOD_MIN && period <= PERIOD_MAX) begin
           state = 2;
           previous_period = period;
           valid_period = period;
         end
      default: begin
        change = period >= previous_period ? 37'(period - previous_period) : 37'(previous_period - period);
        if (period < PERIOD_MIN || period > PERIOD_MAX || change > 37'(previous_period >> 2)) begin
          state = 1;
        end else begin
          previous_period = period;
          valid_period = period;
        end
      end
    endcase
    previous_stamp = stamp;
  end
  return valid_period;
endfunction

function automatic string expect_name(int index, int shaft_words);
  int offset;
  if (index < AVG_WORDS)
    return $sformatf("u_avg%0d word %03h (address %04h)", index / 512, index % 512, ADDR_AVG0 + 16'(index));
  offset = index - AVG_WORDS;
  if (offset < shaft_words)
    return $sformatf("SHAFT_STATUS %0d", offset);
  offset -= shaft_words;
  if (offset < 2)
    return $sformatf("AVG_ENGINE %0d", offset);
  return $sformatf("FFT_ENGINE %0d", offset - 2);
endfunction

// host reads and same-value coefficient writes while the resampler works
task automatic background_round(input int round);
  int address;
  address = (round * 37 + 11) % 255;
  spi.read_words(ADDR_COEF + 16'(address), 2);
  if (spi.words[0] !== coef_table[address] || spi.words[1] !== coef_table[address + 1])
    fail($sformatf("u_coef %02h reads %016h %016h during the run", address, spi.words[0], spi.words[1]));
  write_word(ADDR_COEF + 16'(address), coef_table[address]);
  expect_word(ADDR_COEF + 16'(address), coef_table[address], '1, "u_coef after a same-value write during the run");
  expect_word(ADDR_ID, ID_VALUE, '1, "ID during the run");
endtask

// cycle in which the bench raises the given edge (counted from 0) of a shaft
function automatic longint shaft_edge_cycle(int shaft, int index);
  int seen;
  seen = 0;
  for (int e = 0; e < tach_count; e++)
    if (int'(tach_events[e][47:40]) == shaft) begin
      if (seen == index)
        return longint'(tach_events[e][39:0]);
      seen++;
    end
  return -1;
endfunction

// snapshots.hex: the sets of 256 words that each shaft's averages pass through
task automatic load_snapshots(input string file, input int shaft_words);
  int total;
  int address;
  for (int w = 0; w < MAX_SNAPSHOT_WORDS; w++)
    snapshot_file[w] = 64'hDEAD_BEEF_5A5A_0F0F;
  $readmemh(file, snapshot_file);
  total = 6;
  for (int s = 0; s < 6; s++) begin
    snapshot_base[s] = total;
    snapshot_sets[s] = int'(snapshot_file[s]);
    if (snapshot_file[s] < 1 || snapshot_file[s] > MAX_SETS) begin
      fail($sformatf("%s gives %0d sets for shaft %0d", file, snapshot_file[s], s));
      return;
    end
    total += SHAFT_WORDS * snapshot_sets[s];
  end
  if (snapshot_file[total - 1] === 64'hDEAD_BEEF_5A5A_0F0F || (total < MAX_SNAPSHOT_WORDS && snapshot_file[total] !== 64'hDEAD_BEEF_5A5A_0F0F)) begin
    fail($sformatf("%s does not hold the %0d words its counts give", file, total));
    return;
  end

  // one set per averaged revolution after the zero state, and the last set is the final one
  for (int e = 0; e < 2; e++)
    if (snapshot_sets[3 * e] + snapshot_sets[3 * e + 1] + snapshot_sets[3 * e + 2] - 3 != int'(expected_case[AVG_WORDS + shaft_words + e][31:0]))
      fail($sformatf("%s: the sets of engine %0d disagree with AVG_ENGINE %0d of expect.hex", file, e, e));
  for (int s = 0; s < 6; s++) begin
    for (int w = 0; w < SHAFT_WORDS; w++) begin
      address = 512 * (s % 3) + SHAFT_WORDS * (s / 3) + w;
      if (snapshot_word(s, 0, w) !== 64'h0 || snapshot_word(s, snapshot_sets[s] - 1, w) !== expected_case[address]) begin
        fail($sformatf("%s: shaft %0d word %0d does not start at zero or end at its expect.hex word", file, s, w));
        return;
      end
    end
  end
endtask

function automatic logic [63:0] snapshot_word(int shaft, int set, int word);
  return snapshot_file[snapshot_base[shaft] + SHAFT_WORDS * set + word];
endfunction

function automatic logic [15:0] shaft_address(int shaft, int word);
  return ADDR_AVG0 + 16'(512 * (shaft % 3) + SHAFT_WORDS * (shaft / 3) + word);
endfunction

// the sets of a shaft that hold this word
function automatic logic [MAX_SETS-1:0] matching_sets(int shaft, int word, logic [63:0] value);
  logic [MAX_SETS-1:0] sets;
  sets = '0;
  for (int n = 0; n < snapshot_sets[shaft]; n++)
    sets[n] = snapshot_word(shaft, n, word) === value;
  return sets;
endfunction

function automatic int lowest_set(logic [MAX_SETS-1:0] sets);
  for (int n = 0; n < MAX_SETS; n++)
    if (sets[n])
      return n;
  return -1;
endfunction

function automatic int highest_set(logic [MAX_SETS-1:0] sets);
  for (int n = MAX_SETS - 1; n >= 0; n--)
    if (sets[n])
      return n;
  return -1;
endfunction

// a read while the averager updates the words: each one is whole, before or after its update
task automatic read_while_averaging(input int shaft, input int first, input int count);
  logic [MAX_SETS-1:0] sets;
  int earliest_high;
  int low;
  int high;
  int crossing;
  crossing = -1;
  earliest_high = MAX_SETS;
  low = MAX_SETS;
  high = -1;
  spi.read_words(shaft_address(shaft, first), count);
  for (int w = 0; w < count; w++) begin
    sets = matching_sets(shaft, first + w, spi.words[w]);
    if (sets == '0) begin
      fail($sformatf("shaft %0d word %0d (address %04h) reads %016h during averaging, which is no word of its %0d sets",
                     shaft, first + w, shaft_address(shaft, first + w), spi.words[w], snapshot_sets[shaft]));
      continue;
    end
    if (crossing < 0 && earliest_high < lowest_set(sets))
      crossing = first + w;
    earliest_high = earliest_high < highest_set(sets) ? earliest_high : highest_set(sets);
    low = low < lowest_set(sets) ? low : lowest_set(sets);
    high = high > highest_set(sets) ? high : highest_set(sets);
  end
  $display("averages of shaft %0d read during averaging up to cycle %0d: words %0d to %0d in sets %0d to %0d, first newer word %0d",
           shaft, pipe_cycle, first, first + count - 1, low, high, crossing);
  if (crossing < 0)
    fail($sformatf("no revolution of shaft %0d was averaged while words %0d to %0d were read", shaft, first, first + count - 1));
endtask

// one-word frames while blocks are averaged, each a read and a prefetch about 50 cycles apart
task automatic poll_while_averaging(input longint end_cycle);
  logic [MAX_SETS-1:0] sets;
  logic [63:0] value;
  int earliest_high [6];
  int crossing [6];
  int shaft;
  int word;
  int reads;
  for (int s = 0; s < 6; s++) begin
    earliest_high[s] = MAX_SETS;
    crossing[s] = -1;
  end
  reads = 0;
  while (timebase_running && pipe_cycle < end_cycle) begin
    // word 255 of shaft 5 would prefetch the ring, which is refused while the pipeline runs
    shaft = reads % 6;
    word = (reads * 37 + reads / 6) % (SHAFT_WORDS - 1);
    read_word(shaft_address(shaft, word), value);
    sets = matching_sets(shaft, word, value);
    if (sets == '0) begin
      fail($sformatf("shaft %0d word %0d (address %04h) reads %016h during averaging, which is no word of its %0d sets",
                     shaft, word, shaft_address(shaft, word), value, snapshot_sets[shaft]));
    end else begin
      if (crossing[shaft] < 0 && earliest_high[shaft] < lowest_set(sets))
        crossing[shaft] = reads;
      earliest_high[shaft] = earliest_high[shaft] < highest_set(sets) ? earliest_high[shaft] : highest_set(sets);
    end
    reads++;
  end
  $display("averages polled in %0d one-word frames up to cycle %0d, first newer word of shafts 0 to 5 in frames %0d %0d %0d %0d %0d %0d",
           reads, pipe_cycle, crossing[0], crossing[1], crossing[2], crossing[3], crossing[4], crossing[5]);
  for (int s = 0; s < 6; s++)
    if (crossing[s] < 0)
      fail($sformatf("no revolution of shaft %0d was averaged while the averages were polled", s));
endtask

// background rounds every 200,000 cycles, as far as they fit before the given cycle
task automatic rounds_until(input longint end_cycle, inout int round, inout longint next_round);
  localparam int ROUND_CYCLES = 4000;
  localparam int ROUND_SPACING = 200000;
  while (timebase_running && next_round + ROUND_CYCLES < end_cycle) begin
    wait_pipe_cycle(next_round);
    background_round(round);
    round++;
    next_round += ROUND_SPACING;
  end
  while (next_round < end_cycle)
    next_round += ROUND_SPACING;
  wait_pipe_cycle(end_cycle);
endtask

// one-word reads of u_coef, one a frame, each timed to reach u_coef while the resampler reads it:
// requests start after the frame's words reach the ring (cycle 440 of the frame), and a read frame
// reaches the memory about 140 cycles after it starts
task automatic coefficient_reads(input int count);
  logic [63:0] value;
  longint target;
  int address;
  for (int k = 0; k < count; k++) begin
    target = (pipe_cycle / FRAME_CYCLES + 1) * FRAME_CYCLES + 296 + (k * 7) % 64;
    wait_pipe_cycle(target);
    address = (k * 97 + 5) % 255;
    read_word(ADDR_COEF + 16'(address), value);
    if (value !== coef_table[address])
      fail($sformatf("u_coef %02h reads %016h while the resampler runs, expected %016h", address, value, coef_table[address]));
  end
endtask

// workload: host reads of the averages while revolutions are averaged, and of u_coef while the
// resampler works. The revolution that an edge ends is averaged a few frames after it, because its
// angle 63 lies about P/64 (6 frames) before the edge and is requested 8 frames after its position.
task automatic workload_traffic(input longint hold_cycle);
  localparam int STEPS = 3;
  localparam int COEFFICIENT_READS = 64;
  longint starts [STEPS];
  longint ends [STEPS];
  longint next_round;
  longint word_cycles;
  longint update_delay;
  longint locked;
  longint first_edge;
  longint last_edge;
  int round;

  // a burst of shaft 4 over its first update, one-word frames over the second updates of all
  // shafts, and a short burst of shaft 0 over its third
  word_cycles = longint'(3200.0 / period_ns);
  update_delay = 4 * FRAME_CYCLES;
  starts[0] = shaft_edge_cycle(4, 3) + update_delay - 96 * word_cycles;
  ends[0] = starts[0] + 260 * word_cycles;
  first_edge = shaft_edge_cycle(0, 4);
  last_edge = first_edge;
  locked = shaft_edge_cycle(0, 2);
  for (int s = 1; s < 6; s++) begin
    first_edge = shaft_edge_cycle(s, 4) < first_edge ? shaft_edge_cycle(s, 4) : first_edge;
    last_edge = shaft_edge_cycle(s, 4) > last_edge ? shaft_edge_cycle(s, 4) : last_edge;
    locked = shaft_edge_cycle(s, 2) > locked ? shaft_edge_cycle(s, 2) : locked;
  end
  starts[1] = first_edge - 4 * FRAME_CYCLES;
  ends[1] = last_edge + 24 * FRAME_CYCLES;
  starts[2] = shaft_edge_cycle(0, 5) + update_delay - 12 * word_cycles;
  ends[2] = starts[2] + 52 * word_cycles;
  for (int b = 0; b < STEPS; b++)
    if (starts[b] < 0 || (b > 0 && starts[b] < ends[b - 1]) || ends[b] + 8 * FRAME_CYCLES > hold_cycle) begin
      fail($sformatf("workload: read %0d of the averages does not fit between cycle %0d and HOLD", b, b > 0 ? ends[b - 1] : 0));
      return;
    end

  // every shaft is locked after its third edge, so the resampler runs from there on
  locked += 16 * FRAME_CYCLES;
  if (locked + (COEFFICIENT_READS + 2) * FRAME_CYCLES > starts[0]) begin
    fail("workload: the u_coef reads do not fit before the first read of the averages");
    return;
  end
  round = 0;
  next_round = 200000;
  rounds_until(locked, round, next_round);
  locked_checkpoints(locked + 1);
  coefficient_reads(COEFFICIENT_READS);
  rounds_until(starts[0], round, next_round);
  read_while_averaging(4, 0, 256);
  rounds_until(starts[1], round, next_round);
  poll_while_averaging(ends[1]);
  rounds_until(starts[2], round, next_round);
  read_while_averaging(0, 0, 48);
  $display("background traffic: %0d rounds, %0d one-word reads of u_coef", round, COEFFICIENT_READS);
endtask

// all 256 words of a shaft read while its engine is held belong to one set
task automatic read_held_set(input int shaft, output int set);
  logic [MAX_SETS-1:0] common;
  logic [MAX_SETS-1:0] sets;
  int mixed;
  common = '1;
  mixed = -1;
  spi.read_words(shaft_address(shaft, 0), SHAFT_WORDS);
  for (int w = 0; w < SHAFT_WORDS; w++) begin
    sets = matching_sets(shaft, w, spi.words[w]);
    if ((common & sets) == '0 && mixed < 0)
      mixed = w;
    common &= sets;
  end
  set = lowest_set(common);
  if (common == '0)
    fail($sformatf("the averages of shaft %0d read while HELD are no single set: word %0d is the first that leaves the sets of the words before it", shaft, mixed));
  else if (highest_set(common) != set)
    fail($sformatf("the averages of shaft %0d read while HELD match sets %0d to %0d alike", shaft, set, highest_set(common)));
endtask

// HOLD set while a revolution of the engine is averaged acts only between whole revolutions
task automatic hold_between_revolutions(input int engine, input int edge_index, input logic [63:0] control, output int sets [3]);
  int rev_bit;
  int held_bit;
  int waited;
  longint ended;
  longint written;
  rev_bit = REV0_BIT + engine;
  held_bit = HELD0_BIT + engine;

  // irq, enabled for REVn alone, marks the first revolution of the engine averaged after this edge
  wait_pipe_cycle(shaft_edge_cycle(3 * engine, edge_index) - 2 * FRAME_CYCLES);
  write_word(ADDR_IRQ_ENABLE, 64'h1 << rev_bit);
  write_word(ADDR_STATUS, 64'h1 << rev_bit);
  expect_irq_after_settle(1'b0, "REV cleared before the hold");
  waited = 0;
  while (irq !== 1'b1 && waited < 30 * FRAME_CYCLES) begin
    @(posedge clk);
    waited++;
  end
  if (irq !== 1'b1) begin
    fail($sformatf("no revolution of engine %0d is averaged within 30 frames of cycle %0d", engine, pipe_cycle - waited));
    return;
  end
  ended = pipe_cycle;

  // the next block of the engine is in the fft by now, and HOLD arrives before the one after it is taken
  write_word(ADDR_CONTROL, control | (HOLD0 << engine));
  written = pipe_cycle;
  poll_status(64'h1 << held_bit, 64'h1 << held_bit, 20, "HELD after HOLD in mid-revolution");
  $display("engine %0d: a revolution averaged by cycle %0d, HOLD written at cycle %0d, HELD read at cycle %0d", engine, ended, written, pipe_cycle);
  write_word(ADDR_STATUS, 64'h1 << rev_bit);
  write_word(ADDR_IRQ_ENABLE, EVENT_BITS);

  for (int k = 0; k < 3; k++)
    read_held_set(3 * engine + k, sets[k]);
  $display("engine %0d held: shafts %0d, %0d, %0d read as sets %0d, %0d, %0d", engine, 3 * engine, 3 * engine + 1, 3 * engine + 2, sets[0], sets[1], sets[2]);
  if (sets[0] == sets[1] && sets[1] == sets[2])
    fail($sformatf("HOLD of engine %0d fell outside the revolution ends it was set among: all shafts read as set %0d", engine, sets[0]));
endtask

// a held engine keeps its sets to the end, and its later blocks are discarded and counted
task automatic expect_held_sets(input int engine, input int sets [3], input int shaft_words);
  int averaged;
  int total;
  averaged = 0;
  total = 0;
  for (int k = 0; k < 3; k++) begin
    if (sets[k] < 0)
      return;
    averaged += sets[k];
    total += snapshot_sets[3 * engine + k] - 1;
    for (int w = 0; w < SHAFT_WORDS; w++)
      expected_case[512 * k + SHAFT_WORDS * engine + w] = snapshot_word(3 * engine + k, sets[k], w);
  end
  if (expected_case[AVG_WORDS + shaft_words + 2 + engine][47:16] != 32'(total))
    fail($sformatf("expect.hex counts %0d revolutions of engine %0d, the sets %0d", expected_case[AVG_WORDS + shaft_words + 2 + engine][47:16], engine, total));
  expected_case[AVG_WORDS + shaft_words + engine] = 64'(averaged);
  expected_case[AVG_WORDS + shaft_words + 2 + engine] = {16'h0, 32'(averaged), 16'(total - averaged)};
endtask

// bist: March C- pass timing, flags, status and zeroed memories
task automatic run_bist_test();
  longint cycles;
  longint second;
  logic [63:0] value;
  watchdog_limit = 300000;

  check_reset_values("after reset");
  for (int a = 0; a < 8; a++)
    spi.words[a] = test_word(a);
  spi.write_words(ADDR_COEF, 8);
  for (int a = 0; a < 8; a++)
    spi.words[a] = 64'h0;
  spi.read_words(ADDR_COEF, 8);
  for (int a = 0; a < 8; a++)
    if (spi.words[a] !== test_word(a))
      fail($sformatf("u_coef %02h reads %016h before BIST", a, spi.words[a]));
  write_word(ADDR_IRQ_ENABLE, 64'h1 << BIST_DONE_BIT);

  // a pass started with the pipeline running holds it in reset
  start_pipeline(64'h3400);
  wait_cycles(3 * FRAME_CYCLES);
  run_bist(64'h3400, 1, cycles);
  $display("FIGURE bist_cycles %0d", cycles);
  expect_word(ADDR_BIST_RESULT, 64'h1_0000, 64'h7_07FF, "BIST_RESULT after the pass");
  read_word(ADDR_STATUS, value);
  if (value[BIST_DONE_BIT] !== 1'b1 || value[BIST_FAIL_BIT] !== 1'b0 || value[BIST_RUN_BIT] !== 1'b0 || value[ERROR_BIT] !== 1'b1)
    fail($sformatf("STATUS reads %016h after the pass, expected BIST_DONE and ERROR", value));
  expect_irq_after_settle(1'b1, "BIST_DONE enabled");

  // BIST_DONE is a copy of the flag, so W1C leaves it
  write_word(ADDR_STATUS, STATUS_FIELDS);
  read_word(ADDR_STATUS, value);
  if (value[BIST_DONE_BIT] !== 1'b1 || value[ERROR_BIT] !== 1'b0)
    fail($sformatf("STATUS reads %016h after writing ones, expected BIST_DONE alone", value));
  expect_irq_after_settle(1'b1, "BIST_DONE after W1C");
  expect_pin(bist_done, 1'b1, "bist_done after W1C");

  // the pipeline resumes after the pass, and a tach edge during it was ignored
  if (!timebase_running)
    fail("adc_bclk does not resume after the pass");
  read_word(ADDR_SHAFT_STATUS + 16'd5, value);
  if (value[1:0] !== 2'b00)
    fail($sformatf("SHAFT_STATUS 5 reads %016h after a tach edge during BIST", value));

  // every memory holds zeros
  expect_zero_words(ADDR_COEF, 8, "u_coef after BIST");
  expect_zero_words(ADDR_COEF + 16'hFC, 4, "u_coef after BIST");
  expect_zero_words(ADDR_AVG0, 4, "u_avg0 after BIST");
  expect_zero_words(ADDR_AVG1 + 16'h1FC, 4, "u_avg1 after BIST");
  expect_zero_words(ADDR_AVG2 + 16'h0FE, 4, "u_avg2 after BIST");
  stop_pipeline(64'h3400);
  expect_zero_words(ADDR_RING0 + 16'hF8, 8, "u_ring0 engine 0 after BIST");
  expect_zero_words(ADDR_RING1 + 16'h1F8, 8, "u_ring1 engine 1 after BIST");
  expect_zero_words(ADDR_REV0, 4, "u_rev0 after BIST");
  expect_zero_words(ADDR_REV1 + 16'h7E, 4, "u_rev1 after BIST");
  expect_zero_words(ADDR_REV2 + 16'hFC, 4, "u_rev2 after BIST");
  expect_zero_words(ADDR_FFT_A, 4, "u_fft_a after BIST");
  expect_zero_words(ADDR_FFT_B + 16'h3C, 4, "u_fft_b after BIST");
  expect_ring(1, "ring written after BIST");

  write_word(ADDR_IRQ_ENABLE, 64'h0);
  expect_irq_after_settle(1'b0, "IRQ_ENABLE clear");

  // a second pass clears the flags while it runs
  run_bist(PIPE_RESET, 0, second);
  $display("second pass: %0d cycles", second);
  expect_word(ADDR_BIST_RESULT, 64'h1_0000, 64'h7_07FF, "BIST_RESULT after the second pass");
  expect_zero_words(ADDR_RING0, 4, "u_ring0 after the second pass");
  expect_zero_words(ADDR_RING1 + 16'h100, 4, "u_ring1 after the second pass");

  // only a chip reset clears the flags otherwise
  chip_reset(12);
  expect_pin(bist_done, 1'b0, "bist_done after a chip reset");
  check_reset_values("after a chip reset");
endtask

// host: registers, W1C, interrupt, refused accesses, memory access and frame forms
task automatic run_host_test();
  logic [63:0] value;
  logic [63:0] written [];
  logic [7:0] commands [6];
  longint cycles;
  watchdog_limit = 1500000;
  commands = '{8'h00, 8'h01, 8'h04, 8'h0B, 8'h82, 8'hFF};

  check_miso_released("after reset");
  check_reset_values("after reset");
  run_bist(PIPE_RESET, 0, cycles);
  clear_error();

  // register fields
  read_word(ADDR_ID, value);
  if (value !== ID_VALUE)
    fail($sformatf("ID reads %016h, expected %016h", value, ID_VALUE));
  write_word(ADDR_CONTROL, ~BIST_START);
  expect_word(ADDR_CONTROL, 64'h8807, CONTROL_FIELDS, "CONTROL with every field set");
  write_word(ADDR_CONTROL, 64'h3501);
  expect_word(ADDR_CONTROL, 64'h3501, CONTROL_FIELDS, "CONTROL");
  write_word(ADDR_CONTROL, 64'h9901);
  expect_word(ADDR_CONTROL, 64'h8801, CONTROL_FIELDS, "CONTROL exponents above 8");
  write_word(ADDR_IRQ_ENABLE, '1);
  expect_word(ADDR_IRQ_ENABLE, STATUS_FIELDS, '1, "IRQ_ENABLE with every bit set");
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  expect_word(ADDR_IRQ_ENABLE, 64'h0, STATUS_FIELDS, "IRQ_ENABLE cleared");
  expect_error(0, "register reads and writes");
  check_miso_released("between frames");

  start_pipeline(64'h3500);

  // interrupt and write-one-to-clear
  refused_read_keep(ADDR_RING0);
  expect_irq_after_settle(1'b0, "ERROR set, not enabled");
  write_word(ADDR_IRQ_ENABLE, 64'h1);
  expect_irq_after_settle(1'b1, "ERROR set and enabled");
  write_word(ADDR_STATUS, 64'h0);
  expect_irq_after_settle(1'b1, "STATUS written with zeros");
  expect_word(ADDR_STATUS, 64'h1, 64'h1, "ERROR after writing zeros");
  write_word(ADDR_STATUS, 64'h1);
  expect_irq_after_settle(1'b0, "ERROR cleared");
  expect_word(ADDR_STATUS, 64'h0, STATUS_FIELDS & ~(64'h1 << BIST_DONE_BIT), "STATUS after W1C");

  write_word(ADDR_IRQ_ENABLE, 64'h1 << HELD0_BIT);
  write_word(ADDR_CONTROL, 64'h3500 | HOLD0);
  poll_status(64'h18, 64'h08, 10, "HELD0 alone");
  expect_irq_after_settle(1'b1, "HELD0 enabled");
  write_word(ADDR_STATUS, 64'h18);
  expect_word(ADDR_STATUS, 64'h08, 64'h18, "HELD0 after writing ones");
  write_word(ADDR_CONTROL, 64'h3500);
  poll_status(64'h18, 64'h00, 10, "HELD0 after HOLD0 clear");
  expect_irq_after_settle(1'b0, "HELD0 clear");
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  expect_error(0, "interrupt steps");

  // refused while the pipeline runs
  refused_read(ADDR_RING0, "u_ring0 read while the pipeline runs");
  refused_read(ADDR_RING1 + 16'h1FF, "u_ring1 read while the pipeline runs");
  refused_read(ADDR_REV0 + 16'h05, "u_rev0 read while the pipeline runs");
  refused_read(ADDR_REV1 + 16'h80, "u_rev1 read while the pipeline runs");
  refused_read(ADDR_REV2 + 16'hFF, "u_rev2 read while the pipeline runs");
  refused_read(ADDR_FFT_A, "u_fft_a read while the pipeline runs");
  refused_read(ADDR_FFT_B + 16'h3F, "u_fft_b read while the pipeline runs");

  // unmapped addresses
  refused_read(16'h0080, "unmapped read 0080");
  refused_read(16'h00FF, "unmapped read 00FF");
  refused_read(16'h0F80, "unmapped read 0F80");
  refused_read(16'h1000, "unmapped read 1000");
  refused_read(16'hFFFF, "unmapped read FFFF");
  refused_write(16'h0080, "unmapped write 0080");
  refused_write(16'h1234, "unmapped write 1234");
  register_page_sweep();

  // read-only targets
  refused_write(ADDR_ID, "write to ID");
  expect_word(ADDR_ID, ID_VALUE, '1, "ID after a write");
  refused_write(ADDR_BIST_RESULT, "write to BIST_RESULT");
  refused_write(ADDR_RS_CYCLES, "write to RS_CYCLES");
  refused_write(ADDR_RS_SAMPLES, "write to RS_SAMPLES");
  refused_write(ADDR_SHAFT_STATUS, "write to SHAFT_STATUS 0");
  refused_write(ADDR_SHAFT_PERIOD + 16'd3, "write to SHAFT_PERIOD 3");
  refused_write(ADDR_FFT_ENGINE, "write to FFT_ENGINE 0");
  refused_write(ADDR_AVG_ENGINE + 16'd1, "write to AVG_ENGINE 1");
  refused_write(ADDR_RING0 + 16'h10, "write to u_ring0");
  refused_write(ADDR_REV1, "write to u_rev1");
  refused_write(ADDR_FFT_A + 16'h3, "write to u_fft_a");
  spi.read_words(ADDR_RS_CYCLES, 2);
  if (spi.words[0][47:0] !== 48'h0 || spi.words[1][47:0] !== 48'h0)
    fail($sformatf("RS_CYCLES %016h RS_SAMPLES %016h after refused writes", spi.words[0], spi.words[1]));
  expect_word(ADDR_BIST_RESULT, 64'h1_0000, 64'h7_07FF, "BIST_RESULT after a refused write");
  clear_error();

  // an average written only while its engine is held
  refused_write(ADDR_AVG0 + 16'h005, "u_avg0 write without HOLD");
  expect_word(ADDR_AVG0 + 16'h005, 64'h0, '1, "u_avg0 after a refused write");
  expect_error(0, "u_avg0 read while the pipeline runs");
  write_word(ADDR_CONTROL, 64'h3500 | HOLD0);
  poll_status(64'h18, 64'h08, 10, "HELD0 for the average write");
  write_word(ADDR_AVG0 + 16'h005, test_word(1));
  expect_error(0, "u_avg0 engine 0 write with HOLD0");
  expect_word(ADDR_AVG0 + 16'h005, test_word(1), '1, "u_avg0 written with HOLD0");
  refused_write(ADDR_AVG0 + 16'h105, "u_avg0 engine 1 write with HOLD0 alone");
  expect_word(ADDR_AVG0 + 16'h105, 64'h0, '1, "u_avg0 engine 1 after a refused write");
  write_word(ADDR_AVG1 + 16'h0A0, test_word(2));
  write_word(ADDR_AVG2 + 16'h0FF, test_word(3));
  expect_error(0, "u_avg1 and u_avg2 engine 0 writes with HOLD0");
  expect_word(ADDR_AVG1 + 16'h0A0, test_word(2), '1, "u_avg1 written with HOLD0");
  expect_word(ADDR_AVG2 + 16'h0FF, test_word(3), '1, "u_avg2 written with HOLD0");
  refused_write(ADDR_AVG2 + 16'h1FE, "u_avg2 engine 1 write with HOLD0 alone");

  write_word(ADDR_CONTROL, 64'h3500 | HOLD0 | HOLD1);
  poll_status(64'h18, 64'h18, 10, "HELD0 and HELD1");
  written = new[4];
  for (int w = 0; w < 4; w++) begin
    written[w] = test_word(10 + w);
    spi.words[w] = written[w];
  end
  spi.write_words(ADDR_AVG0 + 16'h0F0, 4);
  expect_words(ADDR_AVG0 + 16'h0F0, 4, written, "u_avg0 burst written with HOLD0");
  for (int w = 0; w < 4; w++) begin
    written[w] = test_word(20 + w);
    spi.words[w] = written[w];
  end
  spi.write_words(ADDR_AVG0 + 16'h110, 4);
  expect_words(ADDR_AVG0 + 16'h110, 4, written, "u_avg0 burst written with HOLD1");
  write_word(ADDR_AVG2 + 16'h1FE, test_word(4));
  expect_word(ADDR_AVG2 + 16'h1FE, test_word(4), '1, "u_avg2 engine 1 written with HOLD1");
  expect_error(0, "average writes with both engines held");

  write_word(ADDR_CONTROL, 64'h3500);
  poll_status(64'h18, 64'h00, 10, "HELD clear");
  refused_write(ADDR_AVG0 + 16'h005, "u_avg0 write after HOLD0 clear");
  expect_word(ADDR_AVG0 + 16'h005, test_word(1), '1, "u_avg0 after a refused write");

  // coefficients while the pipeline runs
  written = new[16];
  for (int w = 0; w < 16; w++) begin
    written[w] = test_word(40 + w);
    spi.words[w] = written[w];
  end
  spi.write_words(ADDR_COEF + 16'h80, 16);
  expect_words(ADDR_COEF + 16'h80, 16, written, "u_coef burst");

  // one-word frames back to back, each deselected with its last falling edge
  written = new[8];
  for (int w = 0; w < 8; w++) begin
    written[w] = test_word(60 + w);
    write_word(ADDR_COEF + 16'(w), written[w]);
  end
  expect_words(ADDR_COEF, 8, written, "u_coef after one-word frames");
  write_word(ADDR_COEF + 16'h10, test_word(70));
  write_word(ADDR_COEF + 16'h10, test_word(71));
  expect_word(ADDR_COEF + 16'h10, test_word(71), '1, "u_coef after two frames to one address");
  write_word(ADDR_CONTROL, 64'h4500);
  write_word(ADDR_IRQ_ENABLE, 64'h2A0);
  write_word(ADDR_CONTROL, 64'h2300);
  spi.read_words(ADDR_CONTROL, 3);
  if ((spi.words[0] & CONTROL_FIELDS) !== 64'h2300 || (spi.words[2] & STATUS_FIELDS) !== 64'h2A0)
    fail($sformatf("CONTROL %016h IRQ_ENABLE %016h after back-to-back writes", spi.words[0], spi.words[2]));
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  write_word(ADDR_CONTROL, 64'h3500);
  expect_error(0, "coefficient and register frames");

  // read bursts across boundaries
  write_word(ADDR_COEF + 16'hFE, test_word(80));
  write_word(ADDR_COEF + 16'hFF, test_word(81));
  spi.read_words(ADDR_COEF + 16'hFE, 3);
  if (spi.words[0] !== test_word(80) || spi.words[1] !== test_word(81) || spi.words[2] !== 64'h0)
    fail($sformatf("burst over the end of u_coef reads %016h %016h %016h", spi.words[0], spi.words[1], spi.words[2]));
  spi.read_words(ADDR_ID, 4);
  if (spi.words[0] !== ID_VALUE || (spi.words[1] & CONTROL_FIELDS) !== 64'h3500 || (spi.words[3] & STATUS_FIELDS) !== 64'h0)
    fail($sformatf("register burst reads %016h %016h %016h %016h", spi.words[0], spi.words[1], spi.words[2], spi.words[3]));
  expect_error(0, "read bursts");
  spi.read_words(ADDR_AVG2 + 16'h1FE, 3);
  if (spi.words[0] !== test_word(4) || spi.words[1] !== 64'h0 || spi.words[2] !== 64'h0)
    fail($sformatf("burst from u_avg2 into u_ring0 reads %016h %016h %016h", spi.words[0], spi.words[1], spi.words[2]));
  expect_error(1, "burst from u_avg2 into u_ring0 while the pipeline runs");

  // frames with other commands are ignored
  foreach (commands[i]) begin
    spi.words[0] = '1;
    spi.words[1] = '1;
    spi.frame(commands[i], ADDR_IRQ_ENABLE, 2, -1);
  end
  expect_word(ADDR_IRQ_ENABLE, 64'h0, STATUS_FIELDS, "IRQ_ENABLE after frames with unknown commands");
  check_miso_released("after the last frame");
endtask

// the mapped words of the register page 0x0000 to 0x00FF
function automatic bit register_mapped(int offset);
  return offset inside {[8'h00:8'h04], 8'h10, 8'h11, [8'h20:8'h25], [8'h28:8'h2D], 8'h30, 8'h31, 8'h40, 8'h41};
endfunction

// A one-word read of each address of the register page, then STATUS. An unmapped address returns
// 0 and sets ERROR. A one-word read of A also fetches A + 1, so the last word of a range sets ERROR
// by its prefetch alone, and any other mapped word leaves ERROR clear. A frame cut after bit 25
// requests A but ends before the slave can load it and fetch A + 1: at the last word of a range it
// leaves ERROR clear, right before that word's one-word read, and up to 0x004F it is repeated at
// each unmapped address, so that ERROR is set by that address alone.
task automatic register_page_sweep();
  logic [63:0] value;
  string what;
  expect_error(0, "before the register page sweep");
  for (int offset = 0; offset < 256; offset++) begin
    if (register_mapped(offset) && !register_mapped(offset + 1)) begin
      spi.frame(8'h03, 16'(offset), 1, 25);
      expect_error(0, $sformatf("read of %04h, the end of its range, cut after bit 25, with no prefetch", offset));
    end
    read_word(16'(offset), value);
    if (!register_mapped(offset)) begin
      what = $sformatf("unmapped read %04h", offset);
      if (value !== 64'h0)
        fail($sformatf("%s returns %016h, expected 0", what, value));
      expect_error(1, what);
      if (offset < 'h50) begin
        spi.frame(8'h03, 16'(offset), 1, 25);
        expect_error(1, $sformatf("%s cut after bit 25, with no prefetch", what));
      end
    end else if (!register_mapped(offset + 1)) begin
      expect_error(1, $sformatf("one-word read of %04h, the end of its range, whose prefetch of %04h is unmapped", offset, offset + 1));
    end else begin
      expect_error(0, $sformatf("one-word read of %04h, whose prefetch of %04h is mapped", offset, offset + 1));
    end
  end
  expect_error(0, "after the register page sweep");
endtask

task automatic refused_read_keep(input logic [15:0] address);
  logic [63:0] value;
  read_word(address, value);
  if (value !== 64'h0)
    fail($sformatf("refused read of %04h returns %016h", address, value));
endtask

// resets: each reset alone in mid-traffic, with an access right after it
task automatic run_resets_test();
  longint cycles;
  longint stop_cycle;
  logic [63:0] value;
  logic [63:0] kept [];
  watchdog_limit = 1500000;

  run_bist(PIPE_RESET, 0, cycles);
  kept = new[4];
  for (int w = 0; w < 4; w++) begin
    kept[w] = test_word(200 + w);
    spi.words[w] = kept[w];
  end
  spi.write_words(ADDR_COEF + 16'h40, 4);

  // chip reset in mid-frame: the rest of the frame and the next word are lost
  spi.words[0] = 64'h3400;
  spi.words[1] = STATUS_FIELDS;
  fork
    spi.write_words(ADDR_CONTROL, 2);
    begin
      repeat (24 + 40) @(posedge spi_sck);
      #10.3;
      rst_n = 1'b0;
    end
  join
  wait_cycles(5);
  #2.1;
  rst_n = 1'b1;
  wait_cycles(HOST_WAIT_CYCLES);
  check_reset_values("after a chip reset in mid-frame");
  expect_words(ADDR_COEF + 16'h40, 4, kept, "u_coef after a chip reset in mid-frame");

  // frames and tach edges while rst_n is low are ignored
  @(negedge clk);
  #3.3;
  rst_n = 1'b0;
  write_word(ADDR_IRQ_ENABLE, STATUS_FIELDS);
  write_word(ADDR_CONTROL, 64'h3400);
  write_word(ADDR_COEF + 16'h40, test_word(300));
  read_word(ADDR_ID, value);
  if (value !== 64'h0)
    fail($sformatf("a read frame while rst_n is low returns %016h", value));
  @(negedge clk);
  raise_tach(0);
  expect_pipeline_stopped("rst_n low");
  #2.1;
  rst_n = 1'b1;
  @(negedge clk);
  raise_tach(1);
  wait_cycles(HOST_WAIT_CYCLES - 1);
  check_reset_values("after frames during a chip reset");
  expect_words(ADDR_COEF + 16'h40, 4, kept, "u_coef after frames during a chip reset");

  // chip reset while the pipeline works
  write_word(ADDR_IRQ_ENABLE, 64'h1);
  start_pipeline(64'h3400);
  @(negedge clk);
  raise_tach(0);
  wait_cycles(2 * FRAME_CYCLES + 300);
  refused_read_keep(ADDR_RING0);
  expect_irq_after_settle(1'b1, "ERROR enabled before the chip reset");
  expect_word(ADDR_SHAFT_STATUS, 64'h1, 64'h3, "SHAFT_STATUS 0 lock state after one edge");
  wait_cycles(313);
  #3.7;
  rst_n = 1'b0;
  timebase_running = 0;
  #1;
  expect_pin(adc_bclk, 1'b0, "adc_bclk right after rst_n falls");
  expect_pin(adc_fs, 1'b0, "adc_fs right after rst_n falls");
  expect_pin(irq, 1'b0, "irq right after rst_n falls");
  wait_cycles(10);
  #2.1;
  rst_n = 1'b1;
  @(negedge clk);
  raise_tach(2);
  wait_cycles(HOST_WAIT_CYCLES - 1);
  check_reset_values("after a chip reset while the pipeline works");
  expect_words(ADDR_COEF + 16'h40, 4, kept, "u_coef after a chip reset while the pipeline works");

  // spi_cs_n rising in mid-word drops that word, and the next frame works
  start_pipeline(64'h3400);
  for (int w = 0; w < 2; w++)
    spi.words[w] = test_word(210 + w);
  spi.write_words(ADDR_COEF + 16'h50, 2);
  spi.words[0] = test_word(220);
  spi.words[1] = test_word(221);
  spi.frame(8'h02, ADDR_COEF + 16'h50, 2, 24 + 64 + 30);
  spi.read_words(ADDR_COEF + 16'h50, 2);
  if (spi.words[0] !== test_word(220) || spi.words[1] !== test_word(211))
    fail($sformatf("u_coef after a frame cut in its second word reads %016h %016h", spi.words[0], spi.words[1]));

  spi.frame(8'h02, ADDR_COEF + 16'h52, 1, 5);
  write_word(ADDR_COEF + 16'h52, test_word(222));
  spi.frame(8'h02, ADDR_COEF + 16'h52, 1, 23);
  expect_word(ADDR_COEF + 16'h52, test_word(222), '1, "u_coef after frames cut in command and address");

  spi.frame(8'h03, ADDR_COEF + 16'h50, 2, 32 + 64 + 20);
  if (spi.words[0] !== test_word(220))
    fail($sformatf("first word of a cut read frame is %016h", spi.words[0]));
  expect_word(ADDR_ID, ID_VALUE, '1, "ID right after a cut read frame");

  // sck toggling while deselected is ignored
  write_word(ADDR_IRQ_ENABLE, 64'h004);
  spi.words[0] = STATUS_FIELDS;
  spi.clock_deselected(ADDR_IRQ_ENABLE, 1);
  expect_word(ADDR_IRQ_ENABLE, 64'h004, STATUS_FIELDS, "IRQ_ENABLE after sck pulses while deselected");
  expect_error(0, "frame resets");

  // pipeline reset set and cleared in mid-traffic
  write_word(ADDR_IRQ_ENABLE, 64'h8E0);
  write_word(ADDR_CONTROL, 64'h3400 | HOLD0);
  poll_status(64'h08, 64'h08, 10, "HELD0 before the pipeline reset");
  write_word(ADDR_AVG0 + 16'h007, test_word(230));
  @(negedge clk);
  raise_tach(2);
  wait_pipe_cycle(7 * FRAME_CYCLES + 100);
  stop_cycle = pipe_cycle;
  stop_pipeline(64'h3400 | HOLD0);
  @(negedge clk);
  raise_tach(3);
  expect_word(ADDR_CONTROL, 64'h3401 | HOLD0, CONTROL_FIELDS, "CONTROL kept by the pipeline reset");
  expect_word(ADDR_IRQ_ENABLE, 64'h8E0, '1, "IRQ_ENABLE kept by the pipeline reset");
  expect_word(ADDR_AVG0 + 16'h007, test_word(230), '1, "u_avg0 kept by the pipeline reset");
  expect_words(ADDR_COEF + 16'h40, 4, kept, "u_coef kept by the pipeline reset");
  expect_word(ADDR_SHAFT_STATUS + 16'd2, 64'h0, 64'h3, "SHAFT_STATUS 2 lock state in the pipeline reset");
  expect_ring(int'(stop_cycle / FRAME_CYCLES) - 1, "ring in the pipeline reset");
  expect_word(ADDR_REV0, 64'h0, '1, "u_rev0 in the pipeline reset");
  expect_word(ADDR_FFT_B, 64'h0, '1, "u_fft_b in the pipeline reset");
  expect_error(0, "reads in the pipeline reset");
  wait_cycles(2 * FRAME_CYCLES);
  expect_ring(int'(stop_cycle / FRAME_CYCLES) - 1, "ring held by the pipeline reset");

  // a tach edge in cycle 0 is taken, one during the reset is not
  tach_at_start = 6'b010000;
  start_pipeline(64'h3400 | HOLD0);
  refused_read(ADDR_RING0 + 16'h1, "u_ring0 read after the pipeline reset");
  read_word(ADDR_SHAFT_STATUS + 16'd3, value);
  if (value[1:0] !== 2'b00)
    fail($sformatf("SHAFT_STATUS 3 reads %016h after an edge during the pipeline reset", value));
  read_word(ADDR_SHAFT_STATUS + 16'd4, value);
  if (value[1:0] !== 2'b01)
    fail($sformatf("SHAFT_STATUS 4 reads %016h after an edge in cycle 0", value));
  wait_pipe_cycle(5 * FRAME_CYCLES + 100);
  stop_cycle = pipe_cycle;
  stop_pipeline(64'h3400 | HOLD0);
  expect_ring(int'(stop_cycle / FRAME_CYCLES) - 1, "ring after the pipeline reset");
  expect_word(ADDR_AVG0 + 16'h007, test_word(230), '1, "u_avg0 kept by two pipeline resets");
  expect_words(ADDR_COEF + 16'h40, 4, kept, "u_coef kept by two pipeline resets");

  resets_in_traffic();
endtask

// Chip resets in mid-traffic. u_coef and the engine 0 block of u_avg0 are filled with distinct
// words, then each reset meets a write frame with the data path running, some clk cycles after
// the last bit of word TRAFFIC_CUT of the frame, while the next word is being shifted in.
// The first access allowed after the reset finds the reset values, and every word of both filled
// memories is compared. The words before the cut must hold the frame's words and the words after
// it the old ones, and only the cut word, whose write the reset may meet, may hold anything.
localparam int TRAFFIC_WORDS = 8;
localparam int TRAFFIC_CUT = 3;

logic [63:0] coef_kept [256];
logic [63:0] avg_kept [256];

task automatic resets_in_traffic();
  write_word(ADDR_CONTROL, 64'h3400 | PIPE_RESET | HOLD0);
  poll_status(64'h08, 64'h08, 10, "HELD0 for the memory fill");
  for (int w = 0; w < 256; w++) begin
    coef_kept[w] = test_word(3000 + w);
    spi.words[w] = coef_kept[w];
  end
  spi.write_words(ADDR_COEF, 256);
  for (int w = 0; w < 256; w++) begin
    avg_kept[w] = test_word(3300 + w);
    spi.words[w] = avg_kept[w];
  end
  spi.write_words(ADDR_AVG0, 256);
  expect_error(0, "memory fill for the chip resets in mid-traffic");

  // one reset meets a u_coef write, the other a u_avg0 write under HELD0. A reset 9 clk cycles
  // after the cut word's last bit in u_coef, 10 in u_avg0, is the latest seen to lose the word,
  // which a reset a cycle later finds written, so these two meet its write cycle.
  reset_in_traffic(0, ADDR_COEF + 16'h60, 9);
  reset_in_traffic(1, ADDR_AVG0 + 16'h80, 10);
endtask

// every word of one filled memory against its kept words, but the word at cut, which the reset
// may have left undefined; from then on it is expected as read
task automatic expect_kept_memory(input bit avg, input int cut, input logic [63:0] written, input string what);
  logic [15:0] base;
  logic [63:0] expected;
  string seen;
  base = avg ? ADDR_AVG0 : ADDR_COEF;
  spi.read_words(base, 256);
  for (int w = 0; w < 256; w++) begin
    expected = avg ? avg_kept[w] : coef_kept[w];
    if (w == cut) begin
      if (spi.words[w] === expected)
        seen = "the old word";
      else if (spi.words[w] === written)
        seen = "the new word";
      else
        seen = "neither the old nor the new word";
      $display("%s: word %04h, whose write the reset may meet, reads %016h, %s", what, base + 16'(w), spi.words[w], seen);
      if (avg)
        avg_kept[w] = spi.words[w];
      else
        coef_kept[w] = spi.words[w];
    end else if (spi.words[w] !== expected) begin
      fail($sformatf("%s: address %04h reads %016h, expected %016h", what, base + 16'(w), spi.words[w], expected));
      // reported once
      if (avg)
        avg_kept[w] = spi.words[w];
      else
        coef_kept[w] = spi.words[w];
    end
  end
endtask

task automatic reset_in_traffic(input int index, input logic [15:0] address, input int offset);
  logic [63:0] written [TRAFFIC_WORDS];
  realtime rise_time;
  bit avg;
  int first;
  string what;
  avg = address[15:8] != ADDR_COEF[15:8];
  first = int'(address[7:0]);
  what = $sformatf("chip reset %0d clk cycles after the last bit of word %04h of a write frame", offset, address + 16'(TRAFFIC_CUT));

  // traffic: the data path runs with HOLD0, and ERROR, its enable and irq are set
  write_word(ADDR_IRQ_ENABLE, 64'h1 | 64'h1 << HELD0_BIT);
  start_pipeline(64'h3400 | HOLD0);
  poll_status(64'h08, 64'h08, 10, {what, ": HELD0 before it"});
  refused_read_keep(ADDR_RING0);
  wait_cycles(FRAME_CYCLES);
  expect_pin(irq, 1'b1, {what, ": irq before it"});
  for (int w = 0; w < TRAFFIC_WORDS; w++) begin
    written[w] = test_word(3600 + 16 * index + w);
    spi.words[w] = written[w];
  end
  // the frame starts at a fixed phase of clk, so that the reset lands at the same point every time
  @(negedge clk);
  spi.start_delay = 1.0;
  fork
    spi.write_words(address, TRAFFIC_WORDS);
    begin
      repeat (24 + 64 * (TRAFFIC_CUT + 1)) @(posedge spi_sck);
      wait_cycles(offset);
      #3.1;
      rst_n = 1'b0;
      timebase_running = 0;
      timebase_armed = 0;
      first_high_cycles = 0;
    end
  join
  spi.start_delay = -1.0;
  wait_cycles(4);
  #2.1;
  rst_n = 1'b1;
  rise_time = $realtime;

  // the first frame starts exactly HOST_WAIT_CYCLES clk periods after rst_n rises
  #(HOST_WAIT_CYCLES * period_ns);
  spi.first_select = -1.0;
  spi.start_delay = 0.0;
  check_reset_values({"after a ", what});
  spi.start_delay = -1.0;
  if (spi.first_select - rise_time < HOST_WAIT_CYCLES * period_ns - 0.001 || spi.first_select - rise_time > HOST_WAIT_CYCLES * period_ns + 0.001)
    fail($sformatf("%s: the first frame starts %0.3f ns after rst_n rises, not %0.3f ns", what, spi.first_select - rise_time, HOST_WAIT_CYCLES * period_ns));
  for (int w = 0; w < TRAFFIC_CUT; w++)
    if (avg)
      avg_kept[first + w] = written[w];
    else
      coef_kept[first + w] = written[w];
  expect_kept_memory(0, avg ? -1 : first + TRAFFIC_CUT, written[TRAFFIC_CUT], {"u_coef after a ", what});
  expect_kept_memory(1, avg ? first + TRAFFIC_CUT : -1, written[TRAFFIC_CUT], {"u_avg0 after a ", what});
endtask

// test mode: entered and left under reset, with frames clocked by clk alone
function automatic void push_bits(ref bit bits [$], input logic [63:0] value, input int width);
  for (int i = width - 1; i >= 0; i--)
    bits.push_back(value[i]);
endfunction

// mosi changes after each falling edge of clk, and the rising edge after it samples the bit
task automatic clock_bits(ref bit bits [$]);
  foreach (bits[i]) begin
    clocked_mosi = bits[i];
    @(posedge clk);
    @(negedge clk);
    #1;
  end
  clocked_mosi = 1'b0;
endtask

task automatic enter_reset_with_test_mode(input logic mode);
  @(negedge clk);
  #1;
  rst_n = 1'b0;
  wait_cycles(2);
  test_mode = mode;
  wait_cycles(2);
endtask

task automatic run_testmode_test();
  logic [63:0] kept [];
  logic [63:0] expected [];
  logic [63:0] written [4];
  bit bits [$];
  watchdog_limit = 100000;

  // known words first, since the memories start random
  kept = new[5];
  for (int w = 0; w < 5; w++) begin
    kept[w] = test_word(400 + w);
    spi.words[w] = kept[w];
  end
  spi.write_words(ADDR_COEF + 16'h40, 5);
  expect_words(ADDR_COEF + 16'h40, 5, kept, "u_coef before test mode");
  check_miso_released("functional mode before test mode");
  for (int w = 0; w < 4; w++)
    written[w] = test_word(410 + w);

  // spi_miso is driven with spi_cs_n high, in reset and out of it
  enter_reset_with_test_mode(1'b1);
  check_miso_driven("test mode, rst_n low");
  @(negedge clk);
  #1.3;
  rst_n = 1'b1;
  for (int i = 1; i <= 3; i++) begin
    wait_cycles(6);
    check_miso_driven($sformatf("test mode, check %0d after rst_n rises", i));
  end

  // a write frame whose first bit is sampled by the first rising edge of clk after the release
  @(negedge clk);
  #1;
  rst_n = 1'b0;
  clocked_frame = 1'b1;
  clocked_cs_n = 1'b0;
  wait_cycles(2);
  @(negedge clk);
  #1;
  bits.delete();
  push_bits(bits, 64'h02, 8);
  push_bits(bits, 64'(ADDR_COEF + 16'h40), 16);
  for (int w = 0; w < 3; w++)
    push_bits(bits, written[w], 64);
  clocked_mosi = bits[0];
  #0.3;
  rst_n = 1'b1;
  clock_bits(bits);

  // a reset pulse between two edges of clk, right after the third word is handed over, loses it
  rst_n = 1'b0;
  #2;
  rst_n = 1'b1;
  #0.3;

  // the next frame starts at the next rising edge, and a reset ends it before its second word
  bits.delete();
  push_bits(bits, 64'h02, 8);
  push_bits(bits, 64'(ADDR_COEF + 16'h43), 16);
  push_bits(bits, written[3], 64);
  push_bits(bits, 64'h0, 56);
  clock_bits(bits);
  rst_n = 1'b0;
  clocked_frame = 1'b0;
  clocked_cs_n = 1'b1;
  check_miso_driven("test mode after the frames");

  // back in functional mode, through a reset
  enter_reset_with_test_mode(1'b0);
  #2.1;
  rst_n = 1'b1;
  wait_cycles(HOST_WAIT_CYCLES);
  check_miso_released("functional mode after test mode");
  check_reset_values("after test mode");
  expected = '{written[0], written[1], kept[2], written[3], kept[4]};
  expect_words(ADDR_COEF + 16'h40, 5, expected, "u_coef written by frames clocked by clk in test mode");
  write_word(ADDR_IRQ_ENABLE, 64'h2A0);
  write_word(ADDR_CONTROL, 64'h3401);
  spi.read_words(ADDR_CONTROL, 3);
  if ((spi.words[0] & CONTROL_FIELDS) !== 64'h3401 || (spi.words[2] & STATUS_FIELDS) !== 64'h2A0)
    fail($sformatf("CONTROL %016h IRQ_ENABLE %016h after test mode", spi.words[0], spi.words[2]));
  expect_error(0, "register access after test mode");
  check_miso_released("after the last frame");
endtask

// locked: STATUS.LOCKED with its enable and irq, a clear that races a lock, and the three resets.
// A lock needs two periods of at least P_MIN (384,000 cycles) after the shaft's first edge, so the
// six shafts lock in two rounds, one pipeline reset apart, each shaft a spacing after the one before.
localparam longint LOCK_PERIOD = 384512;
localparam longint LOCK_SPACING = 8192;
localparam realtime FRAME_DELAY_NS = 6.0;
localparam int RACE_SPAN = 4;

longint lock_latency [6];
longint clear_latency;
bit [2*RACE_SPAN:0] races_seen;

task automatic wait_clock(input longint cycle);
  while (longint'(clock_count) < cycle)
    @(posedge clk);
endtask

task automatic raise_tach_at(input int shaft, input longint cycle);
  do
    @(negedge clk);
  while (longint'(clock_count) < cycle);
  if (longint'(clock_count) != cycle)
    fail($sformatf("tach %0d raised in cycle %0d, after the planned cycle %0d", shaft, clock_count, cycle));
  raise_tach(shaft);
endtask

// irq sampled at the falling edges of clk: the first cycle it is high, and the first low after that
task automatic watch_irq(input int count, output longint rise, output longint fall);
  rise = -1;
  fall = -1;
  repeat (count) begin
    @(negedge clk);
    if (rise < 0 && irq === 1'b1)
      rise = longint'(clock_count);
    else if (rise >= 0 && fall < 0 && irq !== 1'b1)
      fall = longint'(clock_count);
  end
endtask

// a one-word STATUS write started FRAME_DELAY_NS after a falling edge of clk, so that its clear
// takes effect at the same number of cycles after that edge every time
task automatic timed_status_write(input logic [63:0] value);
  spi.start_delay = FRAME_DELAY_NS;
  write_word(ADDR_STATUS, value);
  spi.start_delay = -1.0;
endtask

// cycles from the start of a timed write to the first cycle with irq low, measured three times on ERROR
task automatic measure_clear_latency();
  longint start;
  longint rise;
  longint fall;
  write_word(ADDR_IRQ_ENABLE, 64'h1 << ERROR_BIT);
  for (int k = 0; k < 3; k++) begin
    refused_read_keep(16'h0080);
    expect_irq_after_settle(1'b1, "ERROR enabled for the clear timing");
    wait_cycles(8);
    @(negedge clk);
    start = longint'(clock_count);
    fork
      timed_status_write(64'h1 << ERROR_BIT);
      watch_irq(1000, rise, fall);
    join
    // irq is high from the start, so the first sample counts as its rise
    if (rise != start + 1 || fall < 0) begin
      fail("irq does not fall after a timed clear of ERROR");
      continue;
    end
    if (k == 0)
      clear_latency = fall - start;
    else if (fall - start != clear_latency)
      fail($sformatf("a timed clear of ERROR takes effect after %0d cycles, and %0d before", fall - start, clear_latency));
  end
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  $display("a timed clear lowers irq %0d cycles after its frame starts", clear_latency);
endtask

// the first two edges of every shaft, the spacing apart, from base
task automatic lock_round_edges(input longint base);
  for (int s = 0; s < 6; s++)
    raise_tach_at(s, base + s * LOCK_SPACING);
  for (int s = 0; s < 6; s++)
    raise_tach_at(s, base + s * LOCK_SPACING + LOCK_PERIOD);
endtask

// a lock seen on irq, with LOCKED clear and enabled alone
task automatic observed_lock(input int shaft, input longint cycle, input string what);
  longint raised;
  longint rise;
  longint fall;
  expect_pin(irq, 1'b0, {what, ": irq before the lock"});
  raise_tach_at(shaft, cycle);
  raised = longint'(clock_count);
  watch_irq(64, rise, fall);
  if (rise < 0) begin
    fail($sformatf("%s: irq does not rise within 64 cycles of the lock edge of shaft %0d", what, shaft));
    return;
  end
  lock_latency[shaft] = rise - raised;
  // sampled in cycle n + 1, seen in n + 2, locked within 8 cycles of n + 1, then LOCKED and irq
  if (lock_latency[shaft] < 5 || lock_latency[shaft] > 11)
    fail($sformatf("%s: irq rises %0d cycles after the lock edge of shaft %0d, outside 5 to 11", what, lock_latency[shaft], shaft));
  else
    $display("%s: irq rises %0d cycles after the lock edge", what, lock_latency[shaft]);
  expect_word(ADDR_STATUS, LOCKED, LOCKED, {what, ": STATUS after the lock"});
endtask

// One clear of LOCKED against one lock edge, placed offset cycles after the cycle in which the
// lock would set LOCKED at the same clock edge as the clear. LOCKED starts clear and is the only
// enabled bit, so irq shows the set one cycle late, and a fall after it shows the clear.
// If LOCKED reads 0 afterwards, irq must have risen and then fallen exactly when the clear takes
// effect, which proves that the lock came first. If it reads 1, irq must not have fallen, and the
// lock must not have come before the clear. A lock lost to a clear in its own cycle leaves irq low
// throughout, which fails. What is not observed is the clear's cycle in trials where LOCKED stays
// set: there it is taken from the ERROR measurement with the same frame timing, which the trials
// where the clear is seen confirm.
task automatic locked_race(input int shaft, input longint lock_cycle, input int offset);
  longint start;
  longint raise;
  longint rise;
  longint fall;
  longint seen;
  logic [63:0] status;
  logic [63:0] shaft_status;
  string what;
  what = $sformatf("clear against the lock of shaft %0d, offset %0d", shaft, offset);
  expect_word(ADDR_STATUS, 64'h0, LOCKED, {what, ": STATUS before"});
  expect_pin(irq, 1'b0, {what, ": irq before"});
  wait_clock(lock_cycle - (clear_latency - lock_latency[shaft] + offset) - 16);
  @(negedge clk);
  start = longint'(clock_count);
  raise = start + clear_latency - lock_latency[shaft] + offset;
  fork
    timed_status_write(LOCKED);
    raise_tach_at(shaft, raise);
    watch_irq(int'(clear_latency) + 64, rise, fall);
  join
  read_word(ADDR_SHAFT_STATUS + 16'(shaft), shaft_status);
  read_word(ADDR_STATUS, status);
  if (shaft_status[1:0] !== 2'd3)
    fail($sformatf("%s: SHAFT_STATUS reads %016h, not locked", what, shaft_status));
  if (rise < 0) begin
    fail($sformatf("%s: LOCKED never rose (irq stayed low), so the lock was lost", what));
    return;
  end
  lock_latency[shaft] = rise - raise;
  seen = rise - (start + clear_latency);
  if (status[LOCKED_BIT]) begin
    if (fall >= 0)
      fail($sformatf("%s: irq fell %0d cycles after the frame start, yet LOCKED reads 1", what, fall - start));
    if (seen < 0)
      fail($sformatf("%s: LOCKED set %0d cycles before the clear took effect still reads 1", what, -seen));
  end else begin
    if (fall < 0)
      fail($sformatf("%s: LOCKED reads 0, but irq did not fall after the lock", what));
    else if (fall - start != clear_latency)
      fail($sformatf("%s: the clear took effect %0d cycles after the frame start, not %0d", what, fall - start, clear_latency));
  end
  expect_pin(irq, status[LOCKED_BIT], {what, ": irq after"});
  if (seen >= -RACE_SPAN && seen <= RACE_SPAN)
    races_seen[seen + RACE_SPAN] = 1'b1;
  $display("%s: LOCKED set %0d cycles from the clear, reads %b", what, seen, status[LOCKED_BIT]);
  if (status[LOCKED_BIT]) begin
    write_word(ADDR_STATUS, LOCKED);
    expect_irq_after_settle(1'b0, {what, ": LOCKED cleared after"});
  end
endtask

// all six shafts unlocked, with every counter as before
task automatic expect_shafts_unlocked(input logic [63:0] previous [6], input string what);
  spi.read_words(ADDR_SHAFT_STATUS, 6);
  for (int s = 0; s < 6; s++)
    if (spi.words[s][1:0] !== 2'd0 || spi.words[s][63:2] !== previous[s][63:2])
      fail($sformatf("%s: SHAFT_STATUS %0d reads %016h, expected %016h unlocked", what, s, spi.words[s], previous[s] & ~64'h3));
  clear_error();
endtask

task automatic read_locked_shafts(output logic [63:0] words [6], input string what);
  spi.read_words(ADDR_SHAFT_STATUS, 6);
  for (int s = 0; s < 6; s++) begin
    words[s] = spi.words[s];
    if (words[s][1:0] !== 2'd3 || words[s][31:24] !== 8'd0)
      fail($sformatf("%s: SHAFT_STATUS %0d reads %016h, expected locked with no unlock", what, s, words[s]));
  end
  clear_error();
endtask

task automatic run_locked_test();
  localparam logic [63:0] UNLOCK = 64'h100;
  longint base;
  longint lock_cycle [6];
  longint cycles;
  longint rise;
  longint fall;
  logic [63:0] value;
  logic [63:0] locked_words [6];
  int offsets [6];
  watchdog_limit = 2000000;
  races_seen = '0;

  check_reset_values("after reset");
  expect_word(ADDR_ID, ID_VALUE, '1, "ID");
  write_word(ADDR_IRQ_ENABLE, '1);
  expect_word(ADDR_IRQ_ENABLE, STATUS_FIELDS, '1, "IRQ_ENABLE with every bit written");
  write_word(ADDR_STATUS, '1);
  expect_word(ADDR_STATUS, 64'h0, '1, "STATUS after writing ones");
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  measure_clear_latency();
  start_pipeline(64'h0);

  // first round, one lock at a time
  base = longint'(clock_count) + 1000;
  for (int s = 0; s < 6; s++)
    lock_cycle[s] = base + s * LOCK_SPACING + 2 * LOCK_PERIOD;
  lock_round_edges(base);

  // shaft 0 locks with every enable set but LOCKED's
  write_word(ADDR_IRQ_ENABLE, STATUS_FIELDS & ~LOCKED);
  write_word(ADDR_STATUS, STATUS_FIELDS);
  expect_irq_after_settle(1'b0, "every enable but LOCKED's");
  raise_tach_at(0, lock_cycle[0]);
  watch_irq(64, rise, fall);
  if (rise >= 0)
    fail("irq rises on a lock with IRQ_ENABLE.LOCKED clear");
  expect_word(ADDR_STATUS, LOCKED, '1 & ~64'h1, "STATUS after the first lock of shaft 0");
  spi.read_words(ADDR_SHAFT_STATUS, 5);
  for (int s = 0; s < 5; s++)
    if (spi.words[s][1:0] !== (s == 0 ? 2'd3 : 2'd2))
      fail($sformatf("SHAFT_STATUS %0d reads %016h after the lock of shaft 0", s, spi.words[s]));
  write_word(ADDR_STATUS, 64'h0);
  expect_word(ADDR_STATUS, LOCKED, LOCKED, "LOCKED after writing 0");
  write_word(ADDR_STATUS, STATUS_FIELDS & ~LOCKED);
  expect_word(ADDR_STATUS, LOCKED, LOCKED, "LOCKED after writing 1 to every other bit");
  expect_irq_after_settle(1'b0, "LOCKED set, its enable clear");
  write_word(ADDR_IRQ_ENABLE, LOCKED);
  expect_irq_after_settle(1'b1, "LOCKED set, its enable set afterwards");
  write_word(ADDR_STATUS, ~STATUS_FIELDS | LOCKED);
  expect_irq_after_settle(1'b0, "LOCKED cleared");
  expect_word(ADDR_STATUS, 64'h0, '1 & ~64'h1, "STATUS after clearing LOCKED and the bits above it");

  // shaft 1 raises irq, and clearing the enable lowers it
  observed_lock(1, lock_cycle[1], "first lock of shaft 1");
  for (int s = 0; s < 6; s++)
    if (s != 1)
      lock_latency[s] = lock_latency[1];
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  expect_irq_after_settle(1'b0, "LOCKED set, its enable cleared");
  expect_word(ADDR_STATUS, LOCKED, LOCKED, "LOCKED after its enable is cleared");
  write_word(ADDR_IRQ_ENABLE, LOCKED);
  expect_irq_after_settle(1'b1, "LOCKED set, its enable set again");
  write_word(ADDR_STATUS, LOCKED);
  expect_irq_after_settle(1'b0, "LOCKED cleared with its enable set");

  // shafts 2 to 4 race a clear, and shaft 5 leaves LOCKED set
  offsets = '{0, 0, -1, 0, 1, 0};
  for (int s = 2; s < 5; s++)
    locked_race(s, lock_cycle[s], offsets[s]);
  observed_lock(5, lock_cycle[5], "first lock of shaft 5");
  read_locked_shafts(locked_words, "first round");

  // pipeline reset with every shaft locked: LOCKED and the counters stay, and no unlock is counted
  expect_word(ADDR_STATUS, LOCKED, LOCKED | UNLOCK, "STATUS before the pipeline reset");
  stop_pipeline(64'h0);
  @(negedge clk);
  raise_tach(2);
  expect_word(ADDR_STATUS, LOCKED, LOCKED | UNLOCK, "STATUS in the pipeline reset");
  expect_shafts_unlocked(locked_words, "in the pipeline reset");
  expect_pin(irq, 1'b1, "irq in the pipeline reset");
  first_high_cycles = 0;
  timebase_armed = 1;
  write_word(ADDR_CONTROL, 64'h0);
  expect_word(ADDR_STATUS, LOCKED, LOCKED | UNLOCK, "STATUS right after the pipeline reset");
  expect_shafts_unlocked(locked_words, "right after the pipeline reset");
  wait_cycles(400);
  if (!timebase_running)
    fail("adc_bclk does not start after the pipeline reset");
  write_word(ADDR_STATUS, LOCKED);
  expect_irq_after_settle(1'b0, "LOCKED cleared before the second round");

  // second round: each shaft locks again after the pipeline reset, five of them against a clear
  base = longint'(clock_count) + 1000;
  for (int s = 0; s < 6; s++)
    lock_cycle[s] = base + s * LOCK_SPACING + 2 * LOCK_PERIOD;
  lock_round_edges(base);
  offsets = '{-2, 0, 2, 1, -1, 0};
  for (int s = 0; s < 5; s++)
    locked_race(s, lock_cycle[s], offsets[s]);
  observed_lock(5, lock_cycle[5], "lock of shaft 5 after the pipeline reset");
  read_locked_shafts(locked_words, "second round");
  $display("clears raced against locks at offsets %0d to %0d: %b", -RACE_SPAN, RACE_SPAN, races_seen);
  if (!races_seen[RACE_SPAN] || races_seen[RACE_SPAN-1:0] == '0 || races_seen[2*RACE_SPAN:RACE_SPAN+1] == '0)
    fail($sformatf("the clears missed the same-cycle lock or one side of it: offsets -%0d to %0d seen as %b", RACE_SPAN, RACE_SPAN, races_seen));

  // a BIST pass forces the pipeline reset, with the same effect
  run_bist(64'h0, 1, cycles);
  expect_word(ADDR_STATUS, LOCKED | (64'h1 << BIST_DONE_BIT), LOCKED | UNLOCK | 64'h406, "STATUS right after BIST");
  expect_shafts_unlocked(locked_words, "after BIST");
  expect_pin(irq, 1'b1, "irq after BIST");

  // chip reset in mid-frame, with LOCKED and its enable set and the shafts arming again
  for (int s = 0; s < 5; s++)
    raise_tach_at(s, longint'(clock_count) + 100);
  spi.words[0] = STATUS_FIELDS;
  fork
    spi.write_words(ADDR_IRQ_ENABLE, 1);
    begin
      repeat (24 + 30) @(posedge spi_sck);
      #10.3;
      rst_n = 1'b0;
      timebase_running = 0;
      timebase_armed = 0;
      first_high_cycles = 0;
    end
  join
  wait_cycles(5);
  #2.1;
  rst_n = 1'b1;
  wait_cycles(HOST_WAIT_CYCLES);
  check_reset_values("after a chip reset with LOCKED set");
endtask

// inflight: HOLD of each engine written while a block of that engine is in the FFT, and a chip
// reset asserted while a lock is on its way to STATUS.LOCKED.
// Shafts 0 and 3 turn at a whole number of frames per revolution, so each revolution is averaged
// exactly one period after the one before, and the bench predicts that cycle from the last irq.
// HOLD then takes effect HOLD_LEAD cycles before it, inside the revolution's processing of about
// 1,360 cycles and before the averager starts on the block. The FFT has taken the block by then,
// which the counters confirm afterwards: a block taken after HOLD would count as discarded.
localparam longint INFLIGHT_PERIOD = 334 * FRAME_CYCLES;
localparam longint INFLIGHT_SPACING = 16 * FRAME_CYCLES;
localparam longint INFLIGHT_LOCK_SHIFT = 32 * FRAME_CYCLES;
localparam longint HOLD_LEAD = 1150;
localparam longint WRITE_FRAME_CYCLES = 510;
localparam int HOLD_WATCH = 4000;

// the falling edge in a given cycle, as raise_tach_at counts them
task automatic wait_falling_edge(input longint cycle);
  do
    @(negedge clk);
  while (longint'(clock_count) < cycle);
  if (longint'(clock_count) != cycle)
    fail($sformatf("the falling edge of cycle %0d has passed, now in cycle %0d", cycle, clock_count));
endtask

// the first cycle, sampled at a falling edge, with irq high
task automatic wait_irq_high(input longint limit, input string what, output longint rise);
  rise = -1;
  while (longint'(clock_count) < limit) begin
    @(negedge clk);
    if (irq === 1'b1) begin
      rise = longint'(clock_count);
      return;
    end
  end
  fail($sformatf("%s: irq does not rise by cycle %0d", what, limit));
endtask

task automatic hold_in_flight(input int engine, input longint averaged_at);
  longint next_end;
  longint written;
  longint rise;
  longint fall;
  logic [63:0] avg_before;
  logic [63:0] fft_before;
  logic [63:0] avg_held;
  logic [63:0] avg_after;
  logic [63:0] fft_after;
  string what;
  what = $sformatf("HOLD%0d against a block in the FFT", engine);
  next_end = averaged_at + INFLIGHT_PERIOD;
  read_word(ADDR_AVG_ENGINE + 16'(engine), avg_before);
  read_word(ADDR_FFT_ENGINE + 16'(engine), fft_before);
  write_word(ADDR_IRQ_ENABLE, 64'h1 << (HELD0_BIT + engine));
  expect_irq_after_settle(1'b0, {what, ": irq before"});
  wait_falling_edge(next_end - HOLD_LEAD - WRITE_FRAME_CYCLES);
  write_word(ADDR_CONTROL, HOLD0 << engine);
  written = longint'(clock_count);

  // irq carries HELD alone, and AVG_ENGINE is read as soon as it rises
  avg_held = 'x;
  fork
    watch_irq(HOLD_WATCH, rise, fall);
    begin
      int waited;
      waited = 0;
      while (irq !== 1'b1 && waited < HOLD_WATCH) begin
        @(negedge clk);
        waited++;
      end
      if (irq === 1'b1)
        read_word(ADDR_AVG_ENGINE + 16'(engine), avg_held);
    end
  join
  read_word(ADDR_AVG_ENGINE + 16'(engine), avg_after);
  read_word(ADDR_FFT_ENGINE + 16'(engine), fft_after);
  $display("%s: HOLD written by cycle %0d, %0d cycles before the predicted end of averaging, HELD rose at cycle %0d",
           what, written, next_end - written, rise);

  if (fft_after[15:0] !== fft_before[15:0])
    fail($sformatf("%s: FFT_ENGINE counts a discarded block (%016h, before %016h), so HOLD came before the FFT took it and the case was not tested", what, fft_after, fft_before));
  if (fft_after[47:16] !== fft_before[47:16] + 32'd1 || avg_after[31:0] !== avg_before[31:0] + 32'd1)
    fail($sformatf("%s: the block taken before HOLD is not transformed and averaged once (FFT_ENGINE %016h, before %016h, AVG_ENGINE %016h, before %016h)",
                   what, fft_after, fft_before, avg_after, avg_before));
  if (rise < 0) begin
    fail($sformatf("%s: HELD%0d does not rise within %0d cycles of HOLD", what, engine, HOLD_WATCH));
  end else begin
    if (fall >= 0)
      fail($sformatf("%s: HELD%0d rose at cycle %0d and fell at cycle %0d with HOLD set", what, engine, rise, fall));
    if (avg_held[31:0] !== avg_after[31:0])
      fail($sformatf("%s: AVG_ENGINE %0d reads %0d once HELD%0d is 1 and %0d later, so a revolution was averaged while HELD", what, engine, avg_held[31:0], engine, avg_after[31:0]));
  end

  write_word(ADDR_CONTROL, 64'h0);
  expect_irq_after_settle(1'b0, {what, ": irq after HOLD is cleared"});
  clear_error();
endtask

task automatic run_inflight_test();
  longint base;
  longint lock_edge;
  longint rise;
  longint fall;
  longint averaged_at [2];
  watchdog_limit = 1700000;

  start_pipeline(64'h0);
  base = longint'(clock_count) + 1000;
  lock_edge = base + INFLIGHT_LOCK_SHIFT + 4 * INFLIGHT_PERIOD;

  // shafts 0 and 3 lock on their third edges and run two revolutions, shaft 5 locks last
  fork
    for (int k = 0; k < 5; k++) begin
      raise_tach_at(0, base + k * INFLIGHT_PERIOD);
      raise_tach_at(3, base + INFLIGHT_SPACING + k * INFLIGHT_PERIOD);
      if (k >= 2)
        raise_tach_at(5, base + INFLIGHT_LOCK_SHIFT + k * INFLIGHT_PERIOD);
    end
  join_none

  // lock to irq of a lone shaft. The reset at the end takes this latency for shaft 5, whose own
  // lock it must not see.
  write_word(ADDR_IRQ_ENABLE, LOCKED);
  expect_irq_after_settle(1'b0, "LOCKED enabled before the locks");
  wait_falling_edge(base + 2 * INFLIGHT_PERIOD);
  watch_irq(64, rise, fall);
  if (rise < 0) begin
    fail("irq does not rise within 64 cycles of the lock edge of shaft 0");
    return;
  end
  lock_latency[0] = rise - (base + 2 * INFLIGHT_PERIOD);
  $display("lock of shaft 0: irq rises %0d cycles after the lock edge", lock_latency[0]);
  if (lock_latency[0] < 5 || lock_latency[0] > 11)
    fail($sformatf("irq rises %0d cycles after the lock edge of shaft 0, outside 5 to 11", lock_latency[0]));

  // the first revolution after each lock, averaged
  write_word(ADDR_IRQ_ENABLE, 64'h1 << REV0_BIT);
  write_word(ADDR_STATUS, EVENT_BITS);
  expect_irq_after_settle(1'b0, "REV0 enabled and cleared");
  wait_irq_high(base + 3 * INFLIGHT_PERIOD + 16 * FRAME_CYCLES, "first revolution of shaft 0", averaged_at[0]);
  write_word(ADDR_IRQ_ENABLE, 64'h1 << REV1_BIT);
  expect_irq_after_settle(1'b0, "REV1 enabled");
  wait_irq_high(base + INFLIGHT_SPACING + 3 * INFLIGHT_PERIOD + 16 * FRAME_CYCLES, "first revolution of shaft 3", averaged_at[1]);
  $display("first revolutions averaged at cycles %0d and %0d, %0d and %0d cycles after their edges", averaged_at[0], averaged_at[1],
           averaged_at[0] - (base + 3 * INFLIGHT_PERIOD), averaged_at[1] - (base + INFLIGHT_SPACING + 3 * INFLIGHT_PERIOD));
  if (averaged_at[0] < 0 || averaged_at[1] < 0)
    return;
  write_word(ADDR_STATUS, EVENT_BITS);

  // the second revolutions, each with HOLD written while its block is in the FFT
  hold_in_flight(0, averaged_at[0]);
  hold_in_flight(1, averaged_at[1]);

  // rst_n falls in the cycle before the lock of shaft 5 would set LOCKED, and nothing of it is left
  write_word(ADDR_IRQ_ENABLE, 64'h0);
  write_word(ADDR_STATUS, STATUS_FIELDS);
  wait_falling_edge(lock_edge + lock_latency[0] - 2);
  #1.3;
  rst_n = 1'b0;
  timebase_running = 0;
  timebase_armed = 0;
  first_high_cycles = 0;
  wait_cycles(5);
  #2.1;
  rst_n = 1'b1;
  wait_cycles(HOST_WAIT_CYCLES);
  check_reset_values("after a chip reset one cycle before a lock sets LOCKED");
endtask
