module vmu_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n_pad,
  input  logic        test_mode,
  input  logic [15:0] adc_sd,
  output logic        adc_bclk,
  output logic        adc_fs,
  input  logic [5:0]  tach,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        irq,
  output logic        bist_done,
  output logic        bist_fail
);

  // clocks and resets
  logic rst_n;
  logic spi_clk;
  logic spi_rst_n;
  logic spi_frame_rst_n;
  logic pipe_rst;

  vmu_clk_rst u_clk_rst (
    .clk             (clk),
    .spi_sck         (spi_sck),
    .rst_n_pad       (rst_n_pad),
    .spi_cs_n        (spi_cs_n),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .spi_clk         (spi_clk),
    .spi_rst_n       (spi_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n)
  );

  // host bus
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [15:0] bus_wdata;
  logic        bus_req_resampler;
  logic        bus_req_tach;
  logic        bus_req_fft;
  logic        bus_req_averager;
  logic        resampler_rsp_valid;
  logic [15:0] resampler_rsp_data;
  logic        tach_rsp_valid;
  logic [15:0] tach_rsp_data;
  logic        fft_rsp_valid;
  logic [15:0] fft_rsp_data;
  logic        averager_rsp_valid;
  logic [15:0] averager_rsp_data;

  // spi to host crossing
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [15:0] spi_req_addr;
  logic [63:0] spi_req_wdata;
  logic        host_ack_toggle;
  logic [63:0] host_rdata;

  // control and status
  logic [1:0]  hold_req;
  logic [1:0]  held;
  logic [7:0]  exponent;
  logic        bist_start;
  logic        bist_active;
  logic [10:0] bist_fail_map;
  logic [1:0]  rev_averaged;
  logic [5:0]  drop_event;
  logic [5:0]  unlock_event;
  logic [5:0]  lock_event;
  logic [1:0]  hold_drop_event;

  // adc receiver to ring and tach
  logic [19:0] frame;
  logic [10:0] cycle_in_frame;
  logic [19:0] newest_frame;
  logic        ring_valid;
  logic        ring_wr_valid;
  logic        ring_wr_ready;
  logic        ring_wr_bank;
  logic [8:0]  ring_wr_addr;
  logic [63:0] ring_wr_data;

  // resampling requests
  logic [5:0]  req_valid;
  logic [5:0]  req_ready;
  logic [47:0] req_frame;
  logic [35:0] req_phase;
  logic [35:0] req_angle;
  logic [5:0]  req_good;
  logic [5:0]  block_free;

  // revolution block writes
  logic        rev_wr_valid;
  logic [1:0]  rev_wr_bank;
  logic [7:0]  rev_wr_addr;
  logic [63:0] rev_wr_data;
  logic [63:0] rev_wr_mask;
  logic        rev_done_valid;
  logic [2:0]  rev_done_shaft;
  logic        rev_done_good;

  // fft to averager
  logic        spectrum_valid;
  logic        spectrum_ready;
  logic [2:0]  spectrum_shaft;
  logic        spectrum_group;
  logic [1:0]  spectrum_channel;
  logic [5:0]  spectrum_order;
  logic [15:0] spectrum_re;
  logic [15:0] spectrum_im;
  logic        spectrum_last;
  logic [1:0]  fft_busy;

  // bist broadcast
  logic        bist_en;
  logic        bist_valid;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic        bist_value;
  logic [10:0] macro_fail;

  // memory ports
  logic        ring0_req;
  logic        ring0_write;
  logic [8:0]  ring0_addr;
  logic [63:0] ring0_wdata;
  logic [63:0] ring0_rdata;
  logic        ring1_req;
  logic        ring1_write;
  logic [8:0]  ring1_addr;
  logic [63:0] ring1_wdata;
  logic [63:0] ring1_rdata;
  logic        coef_req;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_rdata;
  logic [2:0]  rev_req;
  logic [2:0]  rev_write;
  logic [23:0] rev_addr;
  logic [191:0] rev_wdata;
  logic [191:0] rev_mask;
  logic [191:0] rev_rdata;
  logic        fft_a_req;
  logic        fft_a_write;
  logic [5:0]  fft_a_addr;
  logic [63:0] fft_a_wdata;
  logic [63:0] fft_a_rdata;
  logic        fft_b_req;
  logic        fft_b_write;
  logic [5:0]  fft_b_addr;
  logic [63:0] fft_b_wdata;
  logic [63:0] fft_b_rdata;
  logic [2:0]  avg_req;
  logic [2:0]  avg_write;
  logic [26:0] avg_addr;
  logic [191:0] avg_wdata;
  logic [191:0] avg_rdata;

  // units
  vmu_adc_rx u_adc_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_rst       (pipe_rst),
    .adc_sd         (adc_sd),
    .adc_bclk       (adc_bclk),
    .adc_fs         (adc_fs),
    .frame          (frame),
    .cycle_in_frame (cycle_in_frame),
    .newest_frame   (newest_frame),
    .ring_valid     (ring_valid),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_ready  (ring_wr_ready),
    .ring_wr_bank   (ring_wr_bank),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data)
  );

  vmu_tach u_tach (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_rst       (pipe_rst),
    .tach           (tach),
    .frame          (frame),
    .cycle_in_frame (cycle_in_frame),
    .newest_frame   (newest_frame),
    .ring_valid     (ring_valid),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_frame      (req_frame),
    .req_phase      (req_phase),
    .req_angle      (req_angle),
    .req_good       (req_good),
    .block_free     (block_free),
    .bus_req        (bus_req_tach),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .rsp_valid      (tach_rsp_valid),
    .rsp_data       (tach_rsp_data),
    .drop_event     (drop_event),
    .unlock_event   (unlock_event),
    .lock_event     (lock_event)
  );

  vmu_resampler #(
    .LANES (LANES)
  ) u_resampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_rst       (pipe_rst),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_frame      (req_frame),
    .req_phase      (req_phase),
    .req_angle      (req_angle),
    .req_good       (req_good),
    .ring_wr_valid  (ring_wr_valid),
    .ring_wr_ready  (ring_wr_ready),
    .ring_wr_bank   (ring_wr_bank),
    .ring_wr_addr   (ring_wr_addr),
    .ring_wr_data   (ring_wr_data),
    .ring0_req      (ring0_req),
    .ring0_write    (ring0_write),
    .ring0_addr     (ring0_addr),
    .ring0_wdata    (ring0_wdata),
    .ring0_rdata    (ring0_rdata),
    .ring1_req      (ring1_req),
    .ring1_write    (ring1_write),
    .ring1_addr     (ring1_addr),
    .ring1_wdata    (ring1_wdata),
    .ring1_rdata    (ring1_rdata),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .rev_wr_valid   (rev_wr_valid),
    .rev_wr_bank    (rev_wr_bank),
    .rev_wr_addr    (rev_wr_addr),
    .rev_wr_data    (rev_wr_data),
    .rev_wr_mask    (rev_wr_mask),
    .rev_done_valid (rev_done_valid),
    .rev_done_shaft (rev_done_shaft),
    .rev_done_good  (rev_done_good),
    .bus_req        (bus_req_resampler),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .rsp_valid      (resampler_rsp_valid),
    .rsp_data       (resampler_rsp_data)
  );

  vmu_fft u_fft (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipe_rst         (pipe_rst),
    .rev_wr_valid     (rev_wr_valid),
    .rev_wr_bank      (rev_wr_bank),
    .rev_wr_addr      (rev_wr_addr),
    .rev_wr_data      (rev_wr_data),
    .rev_wr_mask      (rev_wr_mask),
    .rev_done_valid   (rev_done_valid),
    .rev_done_shaft   (rev_done_shaft),
    .rev_done_good    (rev_done_good),
    .block_free       (block_free),
    .hold_req         (hold_req),
    .fft_busy         (fft_busy),
    .hold_drop_event  (hold_drop_event),
    .rev_req          (rev_req),
    .rev_write        (rev_write),
    .rev_addr         (rev_addr),
    .rev_wdata        (rev_wdata),
    .rev_mask         (rev_mask),
    .rev_rdata        (rev_rdata),
    .fft_a_req        (fft_a_req),
    .fft_a_write      (fft_a_write),
    .fft_a_addr       (fft_a_addr),
    .fft_a_wdata      (fft_a_wdata),
    .fft_a_rdata      (fft_a_rdata),
    .fft_b_req        (fft_b_req),
    .fft_b_write      (fft_b_write),
    .fft_b_addr       (fft_b_addr),
    .fft_b_wdata      (fft_b_wdata),
    .fft_b_rdata      (fft_b_rdata),
    .spectrum_valid   (spectrum_valid),
    .spectrum_ready   (spectrum_ready),
    .spectrum_shaft   (spectrum_shaft),
    .spectrum_group   (spectrum_group),
    .spectrum_channel (spectrum_channel),
    .spectrum_order   (spectrum_order),
    .spectrum_re      (spectrum_re),
    .spectrum_im      (spectrum_im),
    .spectrum_last    (spectrum_last),
    .bus_req          (bus_req_fft),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .rsp_valid        (fft_rsp_valid),
    .rsp_data         (fft_rsp_data)
  );

  vmu_averager u_averager (
    .clk              (clk),
    .rst_n            (rst_n),
    .pipe_rst         (pipe_rst),
    .spectrum_valid   (spectrum_valid),
    .spectrum_ready   (spectrum_ready),
    .spectrum_shaft   (spectrum_shaft),
    .spectrum_group   (spectrum_group),
    .spectrum_channel (spectrum_channel),
    .spectrum_order   (spectrum_order),
    .spectrum_re      (spectrum_re),
    .spectrum_im      (spectrum_im),
    .spectrum_last    (spectrum_last),
    .exponent         (exponent),
    .hold_req         (hold_req),
    .fft_busy         (fft_busy),
    .held             (held),
    .rev_averaged     (rev_averaged),
    .avg_req          (avg_req),
    .avg_write        (avg_write),
    .avg_addr         (avg_addr),
    .avg_wdata        (avg_wdata),
    .avg_rdata        (avg_rdata),
    .bus_req          (bus_req_averager),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .rsp_valid        (averager_rsp_valid),
    .rsp_data         (averager_rsp_data)
  );

  vmu_spi_slave u_spi (
    .spi_clk         (spi_clk),
    .spi_rst_n       (spi_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .req_toggle      (spi_req_toggle),
    .req_write       (spi_req_write),
    .req_addr        (spi_req_addr),
    .req_wdata       (spi_req_wdata),
    .ack_toggle      (host_ack_toggle),
    .rdata           (host_rdata)
  );

  // miso is driven only inside a frame, and always in test mode
  assign spi_miso_enable = test_mode | ~spi_cs_n;

  vmu_host #(
    .LANES (LANES)
  ) u_host (
    .clk                 (clk),
    .rst_n               (rst_n),
    .spi_req_toggle      (spi_req_toggle),
    .spi_req_write       (spi_req_write),
    .spi_req_addr        (spi_req_addr),
    .spi_req_wdata       (spi_req_wdata),
    .host_ack_toggle     (host_ack_toggle),
    .host_rdata          (host_rdata),
    .pipe_rst            (pipe_rst),
    .hold_req            (hold_req),
    .held                (held),
    .exponent            (exponent),
    .bist_start          (bist_start),
    .bist_active         (bist_active),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_map       (bist_fail_map),
    .rev_averaged        (rev_averaged),
    .drop_event          (drop_event),
    .unlock_event        (unlock_event),
    .lock_event          (lock_event),
    .hold_drop_event     (hold_drop_event),
    .irq                 (irq),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_req_resampler   (bus_req_resampler),
    .bus_req_tach        (bus_req_tach),
    .bus_req_fft         (bus_req_fft),
    .bus_req_averager    (bus_req_averager),
    .resampler_rsp_valid (resampler_rsp_valid),
    .resampler_rsp_data  (resampler_rsp_data),
    .tach_rsp_valid      (tach_rsp_valid),
    .tach_rsp_data       (tach_rsp_data),
    .fft_rsp_valid       (fft_rsp_valid),
    .fft_rsp_data        (fft_rsp_data),
    .averager_rsp_valid  (averager_rsp_valid),
    .averager_rsp_data   (averager_rsp_data)
  );

  vmu_bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .active     (bist_active),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_map   (bist_fail_map),
    .macro_fail (macro_fail),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value)
  );

  // memories, in bist fail-map order
  vmu_sram_512x64 #(
    .MASKED (1'b0)
  ) u_ring0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (ring0_req),
    .mem_write  (ring0_write),
    .mem_addr   (ring0_addr),
    .mem_wdata  (ring0_wdata),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (ring0_rdata),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[0])
  );

  vmu_sram_512x64 #(
    .MASKED (1'b0)
  ) u_ring1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (ring1_req),
    .mem_write  (ring1_write),
    .mem_addr   (ring1_addr),
    .mem_wdata  (ring1_wdata),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (ring1_rdata),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[1])
  );

  vmu_sram_256x64 #(
    .MASKED (1'b0)
  ) u_coef (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (coef_req),
    .mem_write  (coef_write),
    .mem_addr   (coef_addr),
    .mem_wdata  (coef_wdata),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (coef_rdata),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[2])
  );

  vmu_sram_256x64 u_rev0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (rev_req[0]),
    .mem_write  (rev_write[0]),
    .mem_addr   (rev_addr[7:0]),
    .mem_wdata  (rev_wdata[63:0]),
    .mem_mask   (rev_mask[63:0]),
    .mem_rdata  (rev_rdata[63:0]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[3])
  );

  vmu_sram_256x64 u_rev1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (rev_req[1]),
    .mem_write  (rev_write[1]),
    .mem_addr   (rev_addr[15:8]),
    .mem_wdata  (rev_wdata[127:64]),
    .mem_mask   (rev_mask[127:64]),
    .mem_rdata  (rev_rdata[127:64]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[4])
  );

  vmu_sram_256x64 u_rev2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (rev_req[2]),
    .mem_write  (rev_write[2]),
    .mem_addr   (rev_addr[23:16]),
    .mem_wdata  (rev_wdata[191:128]),
    .mem_mask   (rev_mask[191:128]),
    .mem_rdata  (rev_rdata[191:128]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[5])
  );

  vmu_sram_64x64 #(
    .MASKED (1'b0)
  ) u_fft_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (fft_a_req),
    .mem_write  (fft_a_write),
    .mem_addr   (fft_a_addr),
    .mem_wdata  (fft_a_wdata),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (fft_a_rdata),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[6])
  );

  vmu_sram_64x64 #(
    .MASKED (1'b0)
  ) u_fft_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (fft_b_req),
    .mem_write  (fft_b_write),
    .mem_addr   (fft_b_addr),
    .mem_wdata  (fft_b_wdata),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (fft_b_rdata),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[7])
  );

  vmu_sram_512x64 #(
    .MASKED (1'b0)
  ) u_avg0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (avg_req[0]),
    .mem_write  (avg_write[0]),
    .mem_addr   (avg_addr[8:0]),
    .mem_wdata  (avg_wdata[63:0]),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (avg_rdata[63:0]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[8])
  );

  vmu_sram_512x64 #(
    .MASKED (1'b0)
  ) u_avg1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (avg_req[1]),
    .mem_write  (avg_write[1]),
    .mem_addr   (avg_addr[17:9]),
    .mem_wdata  (avg_wdata[127:64]),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (avg_rdata[127:64]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[9])
  );

  vmu_sram_512x64 #(
    .MASKED (1'b0)
  ) u_avg2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .mem_req    (avg_req[2]),
    .mem_write  (avg_write[2]),
    .mem_addr   (avg_addr[26:18]),
    .mem_wdata  (avg_wdata[191:128]),
    .mem_mask   ({64{1'b1}}),
    .mem_rdata  (avg_rdata[191:128]),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_fail  (macro_fail[10])
  );

endmodule
