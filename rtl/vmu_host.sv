module vmu_host #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_req_toggle,
  input  logic        spi_req_write,
  input  logic [15:0] spi_req_addr,
  input  logic [63:0] spi_req_wdata,
  output logic        host_ack_toggle,
  output logic [63:0] host_rdata,
  output logic        pipe_rst,
  output logic [1:0]  hold_req,
  input  logic [1:0]  held,
  output logic [7:0]  exponent,
  output logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [10:0] bist_fail_map,
  input  logic [1:0]  rev_averaged,
  input  logic [5:0]  drop_event,
  input  logic [5:0]  unlock_event,
  input  logic [5:0]  lock_event,
  input  logic [1:0]  hold_drop_event,
  output logic        irq,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [15:0] bus_wdata,
  output logic        bus_req_resampler,
  output logic        bus_req_tach,
  output logic        bus_req_fft,
  output logic        bus_req_averager,
  input  logic        resampler_rsp_valid,
  input  logic [15:0] resampler_rsp_data,
  input  logic        tach_rsp_valid,
  input  logic [15:0] tach_rsp_data,
  input  logic        fft_rsp_valid,
  input  logic [15:0] fft_rsp_data,
  input  logic        averager_rsp_valid,
  input  logic [15:0] averager_rsp_data
);

  localparam logic [7:0] REVISION = 8'h02;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    BUS
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic        accept;
  logic [1:0]  beat;
  logic        pipe_reset;
  logic [3:0]  exponent0;
  logic [3:0]  exponent1;
  logic [11:0] irq_enable;
  logic        error;
  logic [1:0]  averaged;
  logic        drop;
  logic        unlock;
  logic        hold_drop;
  logic        locked;
  logic [11:0] status;
  logic [63:0] local_rdata;
  logic        register_page;
  logic        host_register;
  logic        target_register;
  logic        coef_memory;
  logic        avg_memory;
  logic        ring_memory;
  logic        rev_memory;
  logic        work_memory;
  logic        memory;
  logic        readable;
  logic        writable;
  logic        allowed;
  logic        local_access;
  logic        control_write;
  logic        status_write;
  logic        enable_write;
  logic [11:0] status_clear;
  logic        response_valid;
  logic [15:0] response_data;
  logic        shift;
  logic        done;
  logic        acknowledge;

  // request from the spi domain
  vmu_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req_toggle),
    .q     (req_sync)
  );

  assign accept = state == IDLE && req_sync != req_seen;

  // address decode
  assign register_page = bus_addr[15:8] == 8'h00;
  assign host_register = register_page && bus_addr[7:4] == 4'h0;
  assign target_register = register_page && (bus_addr[7:1] == 7'h08
                                           || bus_addr[7:4] == 4'h2 && bus_addr[2:1] != 2'b11
                                           || bus_addr[7:1] == 7'h18
                                           || bus_addr[7:1] == 7'h20);
  assign coef_memory = bus_addr[15:8] == 8'h01;
  assign avg_memory = bus_addr[15:11] == 5'b00000 && bus_addr[10:9] != 2'b00;
  assign ring_memory = bus_addr[15:10] == 6'b000010;
  assign rev_memory = bus_addr[15:10] == 6'b000011 && bus_addr[9:8] != 2'b11;
  assign work_memory = bus_addr[15:7] == 9'b000011110;
  assign memory = coef_memory || avg_memory || ring_memory || rev_memory || work_memory;

  // refusal rules
  assign readable = host_register && bus_addr[3:0] <= 4'h4
                 || target_register
                 || coef_memory
                 || avg_memory
                 || (ring_memory || rev_memory || work_memory) && pipe_reset;
  assign writable = host_register && bus_addr[3:0] >= 4'h1 && bus_addr[3:0] <= 4'h3
                 || coef_memory
                 || avg_memory && held[bus_addr[8]];
  assign allowed = (bus_write ? writable : readable) && !(memory && bist_active);
  assign local_access = host_register || !allowed;

  // local registers
  assign control_write = state == CHECK && allowed && host_register && bus_write && bus_addr[3:0] == 4'h1;
  assign status_write = state == CHECK && allowed && host_register && bus_write && bus_addr[3:0] == 4'h2;
  assign enable_write = state == CHECK && allowed && host_register && bus_write && bus_addr[3:0] == 4'h3;
  assign status_clear = status_write ? host_rdata[11:0] : '0;
  assign status = {locked, bist_active, hold_drop, unlock, drop, averaged, held, bist_fail, bist_done, error};

  always_comb begin
    case (bus_addr[2:0])
      3'd0: local_rdata = {16'd0, REVISION, 8'(LANES), 32'h564D5531};
      3'd1: local_rdata = {48'd0, exponent1, exponent0, 5'd0, hold_req, pipe_reset};
      3'd2: local_rdata = {52'd0, status};
      3'd3: local_rdata = {52'd0, irq_enable};
      3'd4: local_rdata = {45'd0, bist_active, bist_fail, bist_done, 5'd0, bist_fail_map};
      default: local_rdata = '0;
    endcase
  end

  // bus response
  assign response_valid = resampler_rsp_valid || tach_rsp_valid || fft_rsp_valid || averager_rsp_valid;
  assign response_data = {16{resampler_rsp_valid}} & resampler_rsp_data
                       | {16{tach_rsp_valid}} & tach_rsp_data
                       | {16{fft_rsp_valid}} & fft_rsp_data
                       | {16{averager_rsp_valid}} & averager_rsp_data;

  // Write beats leave from the bottom of the holding register and read
  // beats enter at its top, so one right shift serves both directions.
  assign shift = state == BUS && (bus_write ? beat != 2'd3 : response_valid);
  assign done = state == BUS && response_valid && (bus_write || beat == 2'd3);
  assign acknowledge = state == CHECK && local_access || done;
  assign bus_wdata = host_rdata[15:0];

  // access sequence
  // The holding register also carries the copied write data. The spi side
  // loads from it only between an acknowledge and its own next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_seen <= 1'b0;
      beat <= '0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      host_rdata <= '0;
      host_ack_toggle <= 1'b0;
      bus_req_resampler <= 1'b0;
      bus_req_tach <= 1'b0;
      bus_req_fft <= 1'b0;
      bus_req_averager <= 1'b0;
    end else begin
      bus_req_resampler <= 1'b0;
      bus_req_tach <= 1'b0;
      bus_req_fft <= 1'b0;
      bus_req_averager <= 1'b0;
      if (accept) begin
        req_seen <= req_sync;
        bus_write <= spi_req_write;
        bus_addr <= spi_req_addr;
        host_rdata <= spi_req_wdata;
        state <= CHECK;
      end
      if (state == CHECK) begin
        if (local_access) begin
          host_rdata <= allowed && !bus_write ? local_rdata : '0;
          state <= IDLE;
        end else begin
          bus_req_resampler <= coef_memory || ring_memory || register_page && bus_addr[7:4] == 4'h1;
          bus_req_tach <= register_page && bus_addr[7:4] == 4'h2;
          bus_req_fft <= rev_memory || work_memory || register_page && bus_addr[7:4] == 4'h3;
          bus_req_averager <= avg_memory || register_page && bus_addr[7:4] == 4'h4;
          beat <= '0;
          state <= BUS;
        end
      end
      if (shift) begin
        host_rdata <= {response_data, host_rdata[63:16]};
        beat <= beat + 2'd1;
      end
      if (done) begin
        state <= IDLE;
      end
      if (acknowledge) begin
        host_ack_toggle <= !host_ack_toggle;
      end
    end
  end

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_reset <= 1'b1;
      hold_req <= '0;
      exponent0 <= '0;
      exponent1 <= '0;
      bist_start <= 1'b0;
      pipe_rst <= 1'b1;
    end else begin
      bist_start <= control_write && host_rdata[16];
      if (control_write) begin
        pipe_reset <= host_rdata[0];
        hold_req <= host_rdata[2:1];
        exponent0 <= host_rdata[11] ? 4'd8 : {1'b0, host_rdata[10:8]};
        exponent1 <= host_rdata[15] ? 4'd8 : {1'b0, host_rdata[14:12]};
      end
      pipe_rst <= pipe_reset || bist_active;
    end
  end

  assign exponent = {exponent1, exponent0};

  // status events, a new event wins over its clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
      averaged <= '0;
      drop <= 1'b0;
      unlock <= 1'b0;
      hold_drop <= 1'b0;
      locked <= 1'b0;
    end else begin
      error <= state == CHECK && !allowed || error && !status_clear[0];
      averaged <= rev_averaged | averaged & ~status_clear[6:5];
      drop <= |drop_event || drop && !status_clear[7];
      unlock <= |unlock_event || unlock && !status_clear[8];
      hold_drop <= |hold_drop_event || hold_drop && !status_clear[9];
      locked <= |lock_event || locked && !status_clear[11];
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (enable_write) begin
        irq_enable <= host_rdata[11:0];
      end
      irq <= |(status & irq_enable);
    end
  end

  // checks
  one_request: assert property (@(posedge clk) state == IDLE || req_sync == req_seen);

endmodule
