`timescale 1ns/1ps

`define MACRO dut.u_macro
`define CORE dut.u_macro.i_SRAM_1P_behavioral_bm_bist

module mem_reset_tb;

  localparam int ADDR_WIDTH = `ADDR_WIDTH;
  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int TARGET = `TARGET;
  localparam realtime PERIOD = `PERIOD;
  localparam realtime NEVER = -1.0e9;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  mem_req = 1'b0;
  logic                  mem_write = 1'b0;
  logic [ADDR_WIDTH-1:0] mem_addr = '0;
  logic [63:0]           mem_wdata = '0;
  logic [63:0]           mem_mask = '1;
  logic [63:0]           mem_rdata;
  logic                  bist_fail;

  always #(PERIOD / 2) clk = ~clk;

`ifdef NETLIST
  `WRAPPER dut (
`else
  `WRAPPER #(.MASKED (`MASKED)) dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .mem_req    (mem_req),
    .mem_write  (mem_write),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_mask   (mem_mask),
    .mem_rdata  (mem_rdata),
    .bist_en    (1'b0),
    .bist_valid (1'b0),
    .bist_write (1'b0),
    .bist_addr  (9'd0),
    .bist_value (1'b0),
    .bist_fail  (bist_fail)
  );

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // Pin timing of the macro. The kit model samples every pin at the A_CLK edge and leaves its
  // notifier unconnected, and Icarus evaluates no timing check. So each pin is sampled here in its
  // Liberty window instead: a bit that moves inside [edge - setup, edge + hold] is taken as X, and
  // a negative setup takes the value that the pin settles to after the edge. Where this differs
  // from what the kit model did, its write is undone and the sampled one is made.
  realtime               men_changed = NEVER;
  realtime               wen_changed = NEVER;
  realtime               addr_changed [ADDR_WIDTH];
  realtime               din_changed [64];
  realtime               bm_changed [64];
  logic [ADDR_WIDTH-1:0] addr_seen = 'x;
  logic [63:0]           din_seen = 'x;
  logic [63:0]           bm_seen = 'x;
  realtime               clock_rose = NEVER;
  realtime               clock_fell = NEVER;
  int                    errors = 0;

  initial begin
    for (int i = 0; i < ADDR_WIDTH; i++) addr_changed[i] = NEVER;
    for (int i = 0; i < 64; i++) begin
      din_changed[i] = NEVER;
      bm_changed[i] = NEVER;
    end
  end

  always @(`MACRO.A_MEN) men_changed = $realtime;
  always @(`MACRO.A_WEN) wen_changed = $realtime;

  always @(`MACRO.A_ADDR) begin
    for (int i = 0; i < ADDR_WIDTH; i++) begin
      if (`MACRO.A_ADDR[i] !== addr_seen[i]) addr_changed[i] = $realtime;
    end
    addr_seen = `MACRO.A_ADDR;
  end

  always @(`MACRO.A_DIN) begin
    for (int i = 0; i < 64; i++) begin
      if (`MACRO.A_DIN[i] !== din_seen[i]) din_changed[i] = $realtime;
    end
    din_seen = `MACRO.A_DIN;
  end

  always @(`MACRO.A_BM) begin
    for (int i = 0; i < 64; i++) begin
      if (`MACRO.A_BM[i] !== bm_seen[i]) bm_changed[i] = $realtime;
    end
    bm_seen = `MACRO.A_BM;
  end

  always @(posedge `MACRO.A_CLK) clock_rose = $realtime;
  always @(negedge `MACRO.A_CLK) clock_fell = $realtime;

  function automatic logic [63:0] merge(logic [63:0] first, logic [63:0] second);
    for (int i = 0; i < 64; i++) merge[i] = (first[i] === second[i]) ? first[i] : 1'bx;
  endfunction

  function automatic logic [63:0] write_bits(logic [63:0] word, logic [63:0] data, logic [63:0] mask);
    for (int i = 0; i < 64; i++) begin
      if (mask[i] === 1'b1) write_bits[i] = data[i];
      else if (mask[i] === 1'b0) write_bits[i] = word[i];
      else write_bits[i] = (word[i] === data[i]) ? word[i] : 1'bx;
    end
  endfunction

  function automatic bit covers(int address, logic [ADDR_WIDTH-1:0] pattern);
    for (int i = 0; i < ADDR_WIDTH; i++) begin
      if ((pattern[i] === 1'b0 || pattern[i] === 1'b1) && pattern[i] != address[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // per step: pins that moved in their window at a pulse, and when the pulse came
  logic    in_step = 1'b0;
  logic    step_men, step_wen, step_addr, step_din, step_bm, step_runt;
  realtime step_pulse;

  always @(posedge `MACRO.A_CLK) begin : pulse
    realtime               edge_time;
    logic                  kit_write;
    logic [ADDR_WIDTH-1:0] kit_address;
    logic [63:0]           kit_data, kit_mask, kit_old;
    logic                  men, wen, runt, maybe, certain, same;
    logic                  men_moved, wen_moved, addr_moved, din_moved, bm_moved;
    logic [ADDR_WIDTH-1:0] address;
    logic [63:0]           data, mask, word;

    edge_time = $realtime;
    if (`MACRO.A_BIST_EN !== 1'b0) begin
      $display("ERROR A_BIST_EN is %b at %0t", `MACRO.A_BIST_EN, $realtime);
      errors++;
    end

    // what the kit model does at the edge, its write landing after this block has read the word
    kit_write = `MACRO.A_MEN === 1'b1 && `MACRO.A_WEN === 1'b1 && !$isunknown(`MACRO.A_ADDR);
    kit_address = `MACRO.A_ADDR;
    kit_data = `MACRO.A_DIN;
    kit_mask = `MACRO.A_BM;
    kit_old = kit_write ? `CORE.memory[kit_address] : 'x;

    fork
      begin
        #(`CLOCK_WIDTH);
        runt = clock_fell >= edge_time;
      end
      begin
        #(`MEN_HOLD);
        men_moved = men_changed >= edge_time - `MEN_SETUP;
        men = men_moved ? 1'bx : `MACRO.A_MEN;
      end
      begin
        #(`WEN_HOLD);
        wen_moved = wen_changed >= edge_time - `WEN_SETUP;
        wen = wen_moved ? 1'bx : `MACRO.A_WEN;
      end
      begin
        #(`ADDR_HOLD);
        addr_moved = 1'b0;
        for (int i = 0; i < ADDR_WIDTH; i++) begin
          address[i] = `MACRO.A_ADDR[i];
          if (addr_changed[i] >= edge_time - `ADDR_SETUP) begin
            address[i] = 1'bx;
            addr_moved = 1'b1;
          end
        end
      end
      begin
        #(`DIN_HOLD);
        din_moved = 1'b0;
        for (int i = 0; i < 64; i++) begin
          data[i] = `MACRO.A_DIN[i];
          if (din_changed[i] >= edge_time - `DIN_SETUP) begin
            data[i] = 1'bx;
            din_moved = 1'b1;
          end
        end
      end
      begin
        #(`BM_HOLD);
        bm_moved = 1'b0;
        for (int i = 0; i < 64; i++) begin
          mask[i] = `MACRO.A_BM[i];
          if (bm_changed[i] >= edge_time - `BM_SETUP) begin
            mask[i] = 1'bx;
            bm_moved = 1'b1;
          end
        end
      end
    join

    if (runt && men !== 1'b0) men = 1'bx;
    maybe = men !== 1'b0 && wen !== 1'b0;
    certain = men === 1'b1 && wen === 1'b1 && !$isunknown(address);
    if (kit_write) same = certain && address === kit_address && data === kit_data && mask === kit_mask;
    else same = !maybe;

    if (!same) begin
      if (kit_write) `CORE.memory[kit_address] = kit_old;
      if (maybe) begin
        for (int a = 0; a < DEPTH; a++) begin
          if (covers(a, address)) begin
            word = `CORE.memory[a];
            `CORE.memory[a] = certain ? write_bits(word, data, mask) : merge(word, write_bits(word, data, mask));
          end
        end
      end
    end

    if (clock_rose != edge_time) begin
      $display("ERROR A_CLK rose again within %0.3f ns of %0t", $realtime - edge_time, edge_time);
      errors++;
    end
    if (in_step) begin
      step_men |= men_moved;
      step_wen |= wen_moved;
      step_addr |= addr_moved;
      step_din |= din_moved;
      step_bm |= bm_moved;
      step_runt |= runt;
      step_pulse = edge_time;
    end
  end

  // bench
  logic [63:0] readback [DEPTH];
  int          steps = 0;
  int          checked = 0;

  function automatic logic [63:0] fill_word(int address);
    return 64'h0123_4567_89ab_cdef ^ {4{16'(address)}};
  endfunction

  // Each command is held for two edges and then dropped, so that the macro pins stay still
  // around every pulse that carries a first write. The lone wrapper has no clock tree or hold
  // buffers to meet the macro's hold of up to 1 ns, and the repeated write is harmless.
  task automatic write_word(int address, logic [63:0] data);
    @(negedge clk);
    mem_req = 1'b1;
    mem_write = 1'b1;
    mem_addr = address;
    mem_wdata = data;
    mem_mask = '1;
    @(negedge clk);
    @(negedge clk);
    mem_req = 1'b0;
    mem_write = 1'b0;
  endtask

  // reads overlap: word a is driven at negedge 2a and its data registered three negedges later
  task automatic read_all;
    for (int k = 0; k <= 2 * DEPTH + 1; k++) begin
      @(negedge clk);
      if (k % 2 == 1 && k >= 3) readback[(k - 3) / 2] = mem_rdata;
      if (k % 2 == 0 && k < 2 * DEPTH) begin
        mem_req = 1'b1;
        mem_write = 1'b0;
        mem_addr = k / 2;
      end else if (k == 2 * DEPTH) begin
        mem_req = 1'b0;
      end
    end
  endtask

  task automatic check_and_restore(string label, int offset);
    string outcome;
    string pins;
    int    bad;
    bad = 0;
    outcome = "none";
    for (int a = 0; a < DEPTH; a++) begin
      checked++;
      if (a == TARGET && label == "reset") begin
        if (readback[a] === fill_word(a)) outcome = "kept";
        else if (readback[a] === ~fill_word(a)) outcome = "written";
        else outcome = "undefined";
      end else if (readback[a] !== fill_word(a)) begin
        $display("WORD %s %0d %0h %h %h", label, offset, a, readback[a], fill_word(a));
        bad++;
      end
    end
    pins = "-";
    if (step_men) pins = {pins, ",A_MEN"};
    if (step_wen) pins = {pins, ",A_WEN"};
    if (step_addr) pins = {pins, ",A_ADDR"};
    if (step_din) pins = {pins, ",A_DIN"};
    if (step_bm) pins = {pins, ",A_BM"};
    if (step_runt) pins = {pins, ",A_CLK"};
    $display("STEP %s %0d %s %0d %s %0.3f", label, offset, outcome, bad, pins, step_pulse);
    for (int a = 0; a < DEPTH; a++) begin
      if (readback[a] !== fill_word(a)) write_word(a, fill_word(a));
    end
  endtask

  task automatic clear_step;
    step_men = 1'b0;
    step_wen = 1'b0;
    step_addr = 1'b0;
    step_din = 1'b0;
    step_bm = 1'b0;
    step_runt = 1'b0;
    step_pulse = NEVER;
  endtask

  task automatic reset_step(int offset);
    realtime edge_time;
    clear_step();

    // E1 registers the write, E2 registers it again and clocks the macro
    @(negedge clk);
    mem_req = 1'b1;
    mem_write = 1'b1;
    mem_addr = TARGET;
    mem_wdata = ~fill_word(TARGET);
    mem_mask = '1;
    @(negedge clk);
    edge_time = $realtime + PERIOD / 2;
    in_step = 1'b1;
    #(PERIOD / 2 + offset / 1000.0);
    rst_n = 1'b0;
    @(negedge clk);
    mem_req = 1'b0;
    mem_write = 1'b0;
    @(negedge clk);
    @(negedge clk);
    in_step = 1'b0;
    #(PERIOD / 4);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    step_pulse = (step_pulse == NEVER) ? -1.0 : step_pulse - edge_time;
    read_all();
    check_and_restore("reset", offset);
    steps++;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int a = 0; a < DEPTH; a++) write_word(a, fill_word(a));
    clear_step();
    step_pulse = -1.0;
    read_all();
    check_and_restore("fill", 0);

    for (int offset = `START_PS; offset <= `STOP_PS; offset += `STEP_PS) reset_step(offset);

    $display("DONE %0d %0d %0d", steps, checked, errors);
    $finish;
  end

endmodule
