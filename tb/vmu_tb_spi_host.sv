`timescale 1ns/1ps

module vmu_tb_spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam realtime HALF_PERIOD = 25.0;
  localparam realtime DESELECT_TIME = 50.0;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic [63:0] words [0:2047];
  int unsigned miso_errors;
  int unsigned frames;
  realtime deselect_time;
  realtime start_delay;
  // the start of the first frame after the bench sets this negative
  realtime first_select;
  logic [15:0] noise;

  // one request at a time, served by the process below
  bit request_pending;
  bit request_deselected;
  bit request_read;
  logic [7:0] request_command;
  logic [15:0] request_address;
  int request_words;
  int request_bits;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    miso_errors = 0;
    frames = 0;
    deselect_time = 0.0;
    start_delay = -1.0;
    first_select = 0.0;
    noise = 16'hB5A3;
    request_pending = 0;
    request_deselected = 0;
    request_read = 0;
    request_command = '0;
    request_address = '0;
    request_words = 0;
    request_bits = 0;
  end

  // command, address, dummy byte of a read, then data words
  function automatic logic mosi_bit(int index);
    int data_start;
    int data_index;
    if (index < 8)
      return request_command[7 - index];
    if (index < 24)
      return request_address[23 - index];
    data_start = request_read ? 32 : 24;
    if (index < data_start || request_read)
      return noise[0];
    data_index = index - data_start;
    return words[data_index / 64][63 - data_index % 64];
  endfunction

  always begin
    wait (request_pending);
    serve();
    request_pending = 0;
  end

  // mode 0: mosi changes on the falling edge, both sides sample on the rising edge
  task automatic serve();
    realtime ready;
    int total;
    int data_index;
    logic miso_bit;
    total = request_bits >= 0 ? request_bits : (request_read ? 32 : 24) + 64 * request_words;

    // clocks with spi_cs_n high, which the slave must ignore
    if (request_deselected) begin
      for (int i = 0; i < total; i++) begin
        spi_mosi = mosi_bit(i);
        #(HALF_PERIOD);
        spi_sck = 1'b1;
        #(HALF_PERIOD);
        spi_sck = 1'b0;
      end
      spi_mosi = 1'b0;
      return;
    end

    // the frame starts at a random phase of clk, at least one sck period after the last one,
    // unless the bench asks for a fixed delay from the call
    ready = deselect_time + DESELECT_TIME;
    if ($realtime < ready)
      #(ready - $realtime);
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    if (start_delay >= 0.0)
      #(start_delay);
    else
      #(real'(noise % 16'd868) / 100.0);
    spi_cs_n = 1'b0;
    if (first_select < 0.0)
      first_select = $realtime;
    frames++;

    for (int i = 0; i < total; i++) begin
      noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
      spi_mosi = mosi_bit(i);
      #(HALF_PERIOD);
      miso_bit = spi_miso;
      spi_sck = 1'b1;
      #(HALF_PERIOD);
      spi_sck = 1'b0;
      // the driver may still be turning on at the first rising edge
      if (request_read && i >= 32) begin
        data_index = i - 32;
        words[data_index / 64][63 - data_index % 64] = miso_bit;
      end else if (i > 0 && miso_bit !== 1'b0) begin
        miso_errors++;
        if (miso_errors <= 5)
          $display("ERROR: spi_miso is %b outside read data, bit %0d of a frame at %0t", miso_bit, i + 1, $realtime);
      end
    end

    // spi_cs_n rises with the last falling edge
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselect_time = $realtime;
  endtask

  // a frame of count words, cut after bits when that is not negative
  task automatic frame(input logic [7:0] command, input logic [15:0] address, input int count, input int bits);
    request_command = command;
    request_address = address;
    request_read = command == COMMAND_READ;
    request_words = count;
    request_bits = bits;
    request_deselected = 0;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic write_words(input logic [15:0] address, input int count);
    frame(COMMAND_WRITE, address, count, -1);
  endtask

  task automatic read_words(input logic [15:0] address, input int count);
    frame(COMMAND_READ, address, count, -1);
  endtask

  // the bits of a write frame, clocked with spi_cs_n high
  task automatic clock_deselected(input logic [15:0] address, input int count);
    request_command = COMMAND_WRITE;
    request_address = address;
    request_read = 0;
    request_words = count;
    request_bits = -1;
    request_deselected = 1;
    request_pending = 1;
    wait (!request_pending);
  endtask

endmodule
