`timescale 1ns/1ps

module vmu_tb;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0004;
  localparam logic [15:0] ADDR_RS_CYCLES = 16'h0010;
  localparam logic [15:0] ADDR_RS_SAMPLES = 16'h0011;
  localparam logic [15:0] ADDR_SHAFT_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_SHAFT_PERIOD = 16'h0028;
  localparam logic [15:0] ADDR_FFT_ENGINE = 16'h0030;
  localparam logic [15:0] ADDR_AVG_ENGINE = 16'h0040;
  localparam logic [15:0] ADDR_COEF = 16'h0100;
  localparam logic [15:0] ADDR_AVG0 = 16'h0200;
  localparam logic [15:0] ADDR_AVG1 = 16'h0400;
  localparam logic [15:0] ADDR_AVG2 = 16'h0600;
  localparam logic [15:0] ADDR_RING0 = 16'h0800;
  localparam logic [15:0] ADDR_RING1 = 16'h0A00;
  localparam logic [15:0] ADDR_REV0 = 16'h0C00;
  localparam logic [15:0] ADDR_REV1 = 16'h0D00;
  localparam logic [15:0] ADDR_REV2 = 16'h0E00;
  localparam logic [15:0] ADDR_FFT_A = 16'h0F00;
  localparam logic [15:0] ADDR_FFT_B = 16'h0F40;

  localparam logic [63:0] ID_VALUE = 64'h0000_0202_564D_5531;

  localparam logic [63:0] PIPE_RESET = 64'h1;
  localparam logic [63:0] HOLD0 = 64'h2;
  localparam logic [63:0] HOLD1 = 64'h4;
  localparam logic [63:0] BIST_START = 64'h1_0000;
  localparam logic [63:0] CONTROL_FIELDS = 64'h1_FF07;

  localparam int ERROR_BIT = 0;
  localparam int BIST_DONE_BIT = 1;
  localparam int BIST_FAIL_BIT = 2;
  localparam int HELD0_BIT = 3;
  localparam int HELD1_BIT = 4;
  localparam int REV0_BIT = 5;
  localparam int REV1_BIT = 6;
  localparam int DROP_BIT = 7;
  localparam int UNLOCK_BIT = 8;
  localparam int HOLD_DROP_BIT = 9;
  localparam int BIST_RUN_BIT = 10;
  localparam int LOCKED_BIT = 11;
  localparam logic [63:0] STATUS_FIELDS = 64'hFFF;
  localparam logic [63:0] EVENT_BITS = 64'hBE0;
  localparam logic [63:0] LOCKED = 64'h800;

  localparam int FRAME_CYCLES = 1152;
  localparam int BIT_CYCLES = 18;
  localparam int HOST_WAIT_CYCLES = 16;
  localparam int PIN_SETTLE_CYCLES = 40;
  localparam int BIST_LIMIT_CYCLES = 5232;
  localparam int AVG_WORDS = 1536;
  localparam int MAX_FRAMES = 16384;
  localparam int MAX_EDGES = 4096;
  localparam int MAX_EXPECT = 2048;
  localparam int SHAFT_WORDS = 256;
  localparam int MAX_SETS = 8;
  localparam int MAX_SNAPSHOT_WORDS = 6 + 6 * MAX_SETS * SHAFT_WORDS;
  localparam logic [47:0] TACH_END = 48'hFFFF_FFFF_FFFF;

  // run setup
  real period_ns;
  string test_name;
  int unsigned errors;
  longint unsigned watchdog_limit;

  // chip ports
  logic clk;
  logic rst_n;
  wire [15:0] adc_sd;
  wire adc_bclk;
  wire adc_fs;
  logic [5:0] tach;
  wire irq;
  wire bist_done;
  wire bist_fail;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire host_sck;
  wire host_cs_n;
  wire host_mosi;
  logic scan_en;
  logic test_mode;

  vmu_chip dut (
    .adc_sd(adc_sd),
    .adc_bclk(adc_bclk),
    .adc_fs(adc_fs),
    .clk(clk),
    .rst_n(rst_n),
    .tach(tach),
    .irq(irq),
    .bist_done(bist_done),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .bist_fail(bist_fail),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // a pull that the bench turns either way tells high impedance from a driven level
  logic miso_pull;
  assign (pull0, pull1) spi_miso = miso_pull;

  vmu_tb_spi_host spi (
    .spi_sck(host_sck),
    .spi_cs_n(host_cs_n),
    .spi_mosi(host_mosi),
    .spi_miso(spi_miso)
  );

  // in test mode the slave runs on clk, and the bench clocks its frames from clk with spi_sck low
  logic clocked_frame;
  logic clocked_cs_n;
  logic clocked_mosi;
  assign spi_sck = clocked_frame ? 1'b0 : host_sck;
  assign spi_cs_n = clocked_frame ? clocked_cs_n : host_cs_n;
  assign spi_mosi = clocked_frame ? clocked_mosi : host_mosi;

  // case files
  logic [63:0] plan [0:3];
  logic [383:0] adc_frames [0:MAX_FRAMES-1];
  logic [47:0] tach_events [0:MAX_EDGES-1];
  logic [63:0] expected_case [0:MAX_EXPECT-1];
  logic [63:0] coef_table [0:255];
  logic [63:0] snapshot_file [0:MAX_SNAPSHOT_WORDS-1];
  int snapshot_sets [6];
  int snapshot_base [6];
  bit case_mode;
  int adc_frame_count;
  int tach_count;

  // lock entries replayed from a case's edges, and the last clear of LOCKED
  localparam int MAX_LOCK_ENTRIES = 256;
  localparam longint LOCK_QUIET = 16 * FRAME_CYCLES;
  longint lock_entries [MAX_LOCK_ENTRIES];
  int lock_entry_shafts [MAX_LOCK_ENTRIES];
  int lock_entry_count;
  int checkpoint_next;
  longint locked_cleared_at;

  // adc lanes
  int unsigned adc_epoch;
  int lane_frame [16];
  logic [23:0] lane_slot [16];

  function automatic logic [23:0] pattern_slot(int channel, int frame_index, int unsigned epoch);
    logic [31:0] hash;
    hash = 32'(frame_index) * 32'h9E3779B1 ^ 32'(channel) * 32'h85EBCA77 ^ 32'(epoch) * 32'hC2B2AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    case ((frame_index + channel) % 8)
      0: return 24'h7FFFFF;
      1: return 24'h800000;
      2: return 24'h00017F;
      3: return 24'hFFFE80;
      4: return 24'hFFFE7F;
      default: return hash[23:0];
    endcase
  endfunction

  function automatic logic [23:0] adc_slot(int channel, int frame_index);
    if (case_mode) begin
      if (frame_index < adc_frame_count && frame_index < MAX_FRAMES)
        return adc_frames[frame_index][24*channel +: 24];
      return 24'h0;
    end
    return pattern_slot(channel, frame_index, adc_epoch);
  endfunction

  // the receiver's rounding of a slot to 16 bits
  function automatic logic [15:0] round_slot(logic [23:0] slot);
    int value;
    value = (int'(signed'(slot)) + 128) >>> 8;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return 16'(value);
  endfunction

  // each lane takes its slot at the falling edge after frame sync, long after its frame count moved
  always @(posedge adc_bclk) begin
    #1;
    for (int lane = 0; lane < 16; lane++)
      lane_slot[lane] = adc_slot(lane, lane_frame[lane]);
  end

  for (genvar lane = 0; lane < 16; lane++) begin : adc
    vmu_tb_adc_lane model (
      .adc_bclk(adc_bclk),
      .adc_fs(adc_fs),
      .slot(lane_slot[lane]),
      .adc_sd(adc_sd[lane]),
      .frame(lane_frame[lane])
    );
  end

  // clock, cycle count and watchdog
  longint unsigned clock_count;

  always @(posedge clk) begin
    clock_count++;
    if (clock_count > watchdog_limit) begin
      $display("ERROR: watchdog after %0d clk cycles in %s", clock_count, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // pipeline time base: cycle 0 is the first cycle after pipe_rst falls
  bit timebase_armed;
  bit timebase_running;
  longint pipe_cycle;
  int unsigned clock_errors;
  int first_high_cycles;
  logic [5:0] tach_at_start;
  int tach_next;
  longint unsigned tach_low_at [6];
  bit bist_window;

  task automatic raise_tach(int shaft);
    if (tach[shaft]) begin
      errors++;
      $display("ERROR: tach %0d raised again within 64 cycles at %0t", shaft, $realtime);
    end
    tach[shaft] = 1'b1;
    tach_low_at[shaft] = clock_count + 64;
  endtask

  always @(negedge clk) begin
    logic expected_bclk;
    logic expected_fs;
    // cycle 0 is taken from the first falling edge of adc_bclk (cycle 9), because the
    // bit clock register may still hold its reset value in cycle 0
    if (timebase_running) begin
      pipe_cycle++;
    end else if (timebase_armed) begin
      if (adc_fs !== 1'b0) begin
        clock_errors++;
        if (clock_errors <= 5)
          $display("ERROR: adc_fs high before the first bit period ends at %0t", $realtime);
      end
      if (adc_bclk === 1'b1) begin
        if (first_high_cycles == 0) begin
          for (int s = 0; s < 6; s++)
            if (tach_at_start[s])
              raise_tach(s);
          tach_at_start = '0;
        end
        first_high_cycles++;
      end else if (first_high_cycles > 0) begin
        if (first_high_cycles != 8 && first_high_cycles != 9) begin
          clock_errors++;
          $display("ERROR: the first adc_bclk pulse after the pipeline reset lasts %0d cycles", first_high_cycles);
        end
        first_high_cycles = 0;
        timebase_armed = 0;
        timebase_running = 1;
        pipe_cycle = 9;
      end
    end

    if (timebase_running) begin
      expected_bclk = (pipe_cycle % BIT_CYCLES) < 9;
      expected_fs = (pipe_cycle % FRAME_CYCLES) >= 1143 || (pipe_cycle >= FRAME_CYCLES && (pipe_cycle % FRAME_CYCLES) < 9);
      if (adc_bclk !== expected_bclk || adc_fs !== expected_fs) begin
        clock_errors++;
        if (clock_errors <= 5)
          $display("ERROR: pipeline cycle %0d: adc_bclk %b adc_fs %b, expected %b %b", pipe_cycle, adc_bclk, adc_fs, expected_bclk, expected_fs);
      end
    end

    if (bist_window && (adc_bclk !== 1'b0 || adc_fs !== 1'b0)) begin
      clock_errors++;
      if (clock_errors <= 5)
        $display("ERROR: adc_bclk or adc_fs toggles while BIST runs at %0t", $realtime);
    end

    // tach edges of the case, each raised during its cycle
    if (timebase_running && case_mode) begin
      while (tach_next < tach_count && longint'(tach_events[tach_next][39:0]) == pipe_cycle) begin
        raise_tach(int'(tach_events[tach_next][47:40]));
        tach_next++;
      end
      if (tach_next < tach_count && longint'(tach_events[tach_next][39:0]) < pipe_cycle) begin
        errors++;
        $display("ERROR: tach.hex line %0d is out of time order", tach_next + 1);
        tach_next++;
      end
    end
    for (int s = 0; s < 6; s++)
      if (tach[s] && clock_count == tach_low_at[s])
        tach[s] = 1'b0;
  end

  // bist_done edges and the last sck edge before them
  longint unsigned sck_rise_clock;
  longint unsigned done_rise_clock;
  int unsigned done_rises;
  int unsigned done_falls;

  always @(posedge spi_sck) sck_rise_clock = clock_count;

  always @(posedge bist_done) begin
    done_rise_clock = clock_count;
    done_rises++;
    bist_window = 0;
  end

  always @(negedge bist_done) done_falls++;

  // basic steps
  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", message);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [63:0] value);
    spi.read_words(address, 1);
    value = spi.words[0];
  endtask

  task automatic write_word(input logic [15:0] address, input logic [63:0] value);
    spi.words[0] = value;
    spi.write_words(address, 1);
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [63:0] expected, input logic [63:0] mask, input string what);
    logic [63:0] value;
    read_word(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: address %04h reads %016h, expected %016h (mask %016h)", what, address, value, expected, mask));
  endtask

  task automatic clear_error();
    write_word(ADDR_STATUS, 64'h1);
  endtask

  task automatic expect_error(input bit expected, input string what);
    logic [63:0] value;
    read_word(ADDR_STATUS, value);
    if (value[ERROR_BIT] !== expected)
      fail($sformatf("%s: STATUS.ERROR is %b, expected %b", what, value[ERROR_BIT], expected));
    if (value[ERROR_BIT])
      clear_error();
  endtask

  task automatic expect_pin(input logic value, input logic expected, input string what);
    if (value !== expected)
      fail($sformatf("%s is %b, expected %b", what, value, expected));
  endtask

  // spi_miso must float while spi_cs_n is high
  task automatic check_miso_released(input string what);
    #5;
    if (spi_miso !== 1'b1)
      fail($sformatf("%s: spi_miso is driven low while spi_cs_n is high", what));
    miso_pull = 1'b0;
    #1;
    if (spi_miso !== 1'b0)
      fail($sformatf("%s: spi_miso is driven high while spi_cs_n is high", what));
    miso_pull = 1'b1;
    #1;
  endtask

  // in test mode it carries scan data, so only its independence of the pull is checked, between
  // a rising and a falling edge of clk
  task automatic check_miso_driven(input string what);
    logic pulled_up;
    logic pulled_down;
    @(posedge clk);
    #1;
    pulled_up = spi_miso;
    miso_pull = 1'b0;
    #1;
    pulled_down = spi_miso;
    miso_pull = 1'b1;
    if (spi_cs_n !== 1'b1)
      fail($sformatf("%s: spi_cs_n is not high for the check", what));
    if (pulled_up !== pulled_down || (pulled_up !== 1'b0 && pulled_up !== 1'b1))
      fail($sformatf("%s: spi_miso reads %b pulled up and %b pulled down, so it is not driven", what, pulled_up, pulled_down));
  endtask

  task automatic chip_reset(int low_cycles);
    @(negedge clk);
    #1.3;
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #2.1;
    rst_n = 1'b1;
    timebase_running = 0;
    timebase_armed = 0;
    first_high_cycles = 0;
    wait_cycles(HOST_WAIT_CYCLES);
  endtask

  // the write that clears PIPE_RESET is followed by cycle 0
  task automatic start_pipeline(input logic [63:0] control);
    int waited;
    if (control[0] || control[16])
      fail("start_pipeline needs PIPE_RESET and BIST_START clear");
    adc_epoch++;
    first_high_cycles = 0;
    timebase_armed = 1;
    write_word(ADDR_CONTROL, control);
    waited = 0;
    while (!timebase_running && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!timebase_running)
      fail($sformatf("adc_bclk does not start within 400 cycles of the CONTROL write %016h", control));
  endtask

  task automatic expect_pipeline_stopped(input string what);
    bit toggled;
    toggled = 0;
    wait_cycles(PIN_SETTLE_CYCLES);
    repeat (2 * BIT_CYCLES + 2) begin
      @(negedge clk);
      if (adc_bclk !== 1'b0 || adc_fs !== 1'b0)
        toggled = 1;
    end
    if (toggled)
      fail($sformatf("%s: adc_bclk or adc_fs still toggles with the pipeline in reset", what));
  endtask

  task automatic stop_pipeline(input logic [63:0] control);
    timebase_running = 0;
    timebase_armed = 0;
    write_word(ADDR_CONTROL, control | PIPE_RESET);
    expect_pipeline_stopped("PIPE_RESET set");
  endtask

  // a read of address A also fetches A + 1, which may be refused, so ERROR is cleared afterwards
  task automatic check_reset_values(input string what);
    spi.read_words(ADDR_ID, 4);
    if (spi.words[0] !== ID_VALUE)
      fail($sformatf("%s: ID reads %016h, expected %016h", what, spi.words[0], ID_VALUE));
    if (spi.words[1] !== 64'h1)
      fail($sformatf("%s: CONTROL reads %016h, expected reset value 1", what, spi.words[1]));
    if ((spi.words[2] & STATUS_FIELDS) !== 64'h0)
      fail($sformatf("%s: STATUS reads %016h, expected 0", what, spi.words[2]));
    if ((spi.words[3] & STATUS_FIELDS) !== 64'h0)
      fail($sformatf("%s: IRQ_ENABLE reads %016h, expected 0", what, spi.words[3]));
    expect_word(ADDR_BIST_RESULT, 64'h0, 64'h7_07FF, {what, ": BIST_RESULT"});
    spi.read_words(ADDR_RS_CYCLES, 2);
    if (spi.words[0][47:0] !== 48'h0 || spi.words[1][47:0] !== 48'h0)
      fail($sformatf("%s: RS_CYCLES %h RS_SAMPLES %h, expected 0", what, spi.words[0], spi.words[1]));
    spi.read_words(ADDR_SHAFT_STATUS, 14);
    for (int s = 0; s < 6; s++) begin
      if (spi.words[s][55:0] !== 56'h0)
        fail($sformatf("%s: SHAFT_STATUS %0d reads %016h, expected 0", what, s, spi.words[s]));
      if (spi.words[8 + s][35:0] !== 36'h0)
        fail($sformatf("%s: SHAFT_PERIOD %0d reads %016h, expected 0", what, s, spi.words[8 + s]));
    end
    spi.read_words(ADDR_FFT_ENGINE, 2);
    if (spi.words[0][47:0] !== 48'h0 || spi.words[1][47:0] !== 48'h0)
      fail($sformatf("%s: FFT_ENGINE reads %h %h, expected 0", what, spi.words[0], spi.words[1]));
    spi.read_words(ADDR_AVG_ENGINE, 2);
    if (spi.words[0][31:0] !== 32'h0 || spi.words[1][31:0] !== 32'h0)
      fail($sformatf("%s: AVG_ENGINE reads %h %h, expected 0", what, spi.words[0], spi.words[1]));
    expect_pin(irq, 1'b0, {what, ": irq"});
    expect_pin(bist_done, 1'b0, {what, ": bist_done"});
    expect_pin(bist_fail, 1'b0, {what, ": bist_fail"});
    expect_pin(adc_bclk, 1'b0, {what, ": adc_bclk"});
    expect_pin(adc_fs, 1'b0, {what, ": adc_fs"});
    clear_error();
  endtask

  // one March C- pass, started by a one-word CONTROL write
  task automatic run_bist(input logic [63:0] control, input bit probe, output longint cycles);
    int unsigned rises;
    int unsigned falls;
    longint unsigned start_clock;
    logic [63:0] value;
    int waited;
    bit was_done;
    was_done = bist_done === 1'b1;
    rises = done_rises;
    falls = done_falls;
    timebase_running = 0;
    timebase_armed = 0;
    write_word(ADDR_CONTROL, control | BIST_START);
    start_clock = sck_rise_clock;

    if (probe) begin
      read_word(ADDR_STATUS, value);
      if (!value[BIST_RUN_BIT] || value[BIST_DONE_BIT] || value[BIST_FAIL_BIT])
        fail($sformatf("STATUS reads %016h while BIST runs, expected BIST_RUN only", value));
      if (done_rises == rises)
        bist_window = 1;
      if (!control[0]) begin
        first_high_cycles = 0;
        timebase_armed = 1;
      end
      read_word(ADDR_BIST_RESULT, value);
      if (value[18:16] !== 3'b100)
        fail($sformatf("BIST_RESULT reads %016h while BIST runs, expected running only", value));
      read_word(ADDR_COEF, value);
      if (value !== 64'h0)
        fail($sformatf("u_coef read while BIST runs returns %016h, expected 0", value));
      raise_tach(5);
    end

    waited = 0;
    while (done_rises == rises && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    bist_window = 0;
    if (done_rises == rises) begin
      fail("bist_done does not rise");
      cycles = -1;
      return;
    end
    cycles = longint'(done_rise_clock - start_clock);
    if (was_done && done_falls == falls)
      fail("bist_done does not fall when a new pass starts");
    if (cycles > BIST_LIMIT_CYCLES)
      fail($sformatf("BIST takes %0d cycles from the last SPI bit, more than %0d", cycles, BIST_LIMIT_CYCLES));
    #1;
    expect_pin(bist_fail, 1'b0, "bist_fail after BIST");
  endtask

  task automatic bist_pass(input logic [63:0] control, input bit probe, output longint cycles);
    run_bist(control, probe, cycles);
    expect_word(ADDR_BIST_RESULT, 64'h1_0000, 64'h7_07FF, "BIST_RESULT after the pass");
  endtask

  task automatic load_coefficients();
    for (int a = 0; a < 256; a++)
      spi.words[a] = coef_table[a];
    spi.write_words(ADDR_COEF, 256);
  endtask

  function automatic logic [63:0] test_word(int index);
    logic [63:0] value;
    value = {32'(index) * 32'h9E3779B1, 32'(index + 7) * 32'h85EBCA77};
    return value ^ {value[31:0], value[63:32]};
  endfunction

  task automatic expect_words(input logic [15:0] address, input int count, input logic [63:0] expected [], input string what);
    spi.read_words(address, count);
    for (int w = 0; w < count; w++)
      if (spi.words[w] !== expected[w])
        fail($sformatf("%s: address %04h reads %016h, expected %016h", what, address + 16'(w), spi.words[w], expected[w]));
  endtask

  task automatic expect_zero_words(input logic [15:0] address, input int count, input string what);
    spi.read_words(address, count);
    for (int w = 0; w < count; w++)
      if (spi.words[w] !== 64'h0)
        fail($sformatf("%s: address %04h reads %016h, expected 0", what, address + 16'(w), spi.words[w]));
  endtask

  `include "vmu_tb_runs.svh"

  // main sequence
  initial begin
    errors = 0;
    watchdog_limit = 200000;
    clk = 1'b0;
    rst_n = 1'b0;
    tach = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    miso_pull = 1'b1;
    clocked_frame = 1'b0;
    clocked_cs_n = 1'b1;
    clocked_mosi = 1'b0;
    case_mode = 0;
    adc_frame_count = 0;
    tach_count = 0;
    adc_epoch = 0;
    for (int lane = 0; lane < 16; lane++)
      lane_slot[lane] = '0;
    clock_count = 0;
    timebase_armed = 0;
    timebase_running = 0;
    pipe_cycle = 0;
    clock_errors = 0;
    first_high_cycles = 0;
    tach_at_start = '0;
    tach_next = 0;
    bist_window = 0;
    sck_rise_clock = 0;
    done_rise_clock = 0;
    done_rises = 0;
    done_falls = 0;
    finished = 0;
    for (int s = 0; s < 6; s++)
      tach_low_at[s] = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.68;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // power-on reset
    wait_cycles(20);
    #2.1;
    rst_n = 1'b1;
    wait_cycles(HOST_WAIT_CYCLES);

    case (test_name)
      "workload", "aligned", "limits": run_case(test_name);
      "bist": run_bist_test();
      "host": run_host_test();
      "resets": run_resets_test();
      "testmode": run_testmode_test();
      "locked": run_locked_test();
      "inflight": run_inflight_test();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  bit finished;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    errors += spi.miso_errors + clock_errors;
    $display("FIGURE cycles %0d", clock_count);
    $display("run %s: %0d clk cycles, %0d SPI frames, %0d errors", test_name, clock_count, spi.frames, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
