module vmu_tach (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_rst,
  input  logic [5:0]  tach,
  input  logic [19:0] frame,
  input  logic [10:0] cycle_in_frame,
  input  logic [19:0] newest_frame,
  input  logic        ring_valid,
  output logic [5:0]  req_valid,
  input  logic [5:0]  req_ready,
  output logic [47:0] req_frame,
  output logic [35:0] req_phase,
  output logic [35:0] req_angle,
  output logic [5:0]  req_good,
  input  logic [5:0]  block_free,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [15:0] bus_wdata,
  output logic        rsp_valid,
  output logic [15:0] rsp_data,
  output logic [5:0]  drop_event,
  output logic [5:0]  unlock_event,
  output logic [5:0]  lock_event
);

  localparam logic [35:0] PERIOD_MIN = 36'd21845333;
  localparam logic [35:0] PERIOD_MAX = 36'd6553600000;
  localparam logic signed [28:0] STEP_MIN = 29'sd341333;
  localparam logic signed [28:0] STEP_MAX = 29'sd102400000;
  localparam logic [1:0] UNLOCKED = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] MEASURED = 2'd2;
  localparam logic [1:0] LOCKED = 2'd3;

  // time base in 20.16 frames, with the stamps of the last three cycles
  logic [22:0] fraction_product;
  logic [35:0] time_stamp;
  logic [35:0] history [1:3];

  assign fraction_product = 23'(cycle_in_frame) * 23'd7282;
  assign time_stamp = {frame, fraction_product[22:7]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 1; age <= 3; age++)
        history[age] <= '0;
    end else begin
      history[1] <= time_stamp;
      history[2] <= history[1];
      history[3] <= history[2];
    end
  end

  // shaft state
  logic [5:0]  synced;
  logic [5:0]  synced_last;
  logic [5:0]  waiting;
  logic [5:0]  edge_busy;
  logic [5:0]  decided;
  logic [5:0]  load;
  logic [5:0]  unlock;
  logic [5:0]  lock;
  logic [5:0]  dropped;
  logic [1:0]  age [6];
  logic [35:0] last_edge [6];
  logic [32:0] period [6];
  logic [26:0] pending_step [6];
  logic [19:0] pending_slew [6];
  logic [1:0]  lock_state [6];
  logic [7:0]  unlock_count [6];
  logic [15:0] started_count [6];
  logic [7:0]  drop_count [6];
  logic [7:0]  overrun_count [6];
  logic [7:0]  abandon_count [6];

  for (genvar s = 0; s < 6; s++) begin : g_shaft
    vmu_sync2 u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (tach[s]),
      .q     (synced[s])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        synced_last[s] <= 1'b0;
      else
        synced_last[s] <= synced[s];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        unlock_count[s] <= '0;
      else if (unlock[s] & (unlock_count[s] != 8'hFF))
        unlock_count[s] <= unlock_count[s] + 8'd1;
    end

    vmu_angle_clock u_angle_clock (
      .clk           (clk),
      .rst_n         (rst_n),
      .pipe_rst      (pipe_rst),
      .newest_frame  (newest_frame),
      .ring_valid    (ring_valid),
      .load          (load[s]),
      .unlock        (unlock[s]),
      .edge_busy     (edge_busy[s]),
      .pending_start (last_edge[s][23:0]),
      .pending_step  (pending_step[s]),
      .pending_slew  (pending_slew[s]),
      .block_free    (block_free[s]),
      .req_ready     (req_ready[s]),
      .req_valid     (req_valid[s]),
      .req_frame     (req_frame[8*s+:8]),
      .req_phase     (req_phase[6*s+:6]),
      .req_angle     (req_angle[6*s+:6]),
      .req_good      (req_good[s]),
      .dropped       (dropped[s]),
      .started_count (started_count[s]),
      .drop_count    (drop_count[s]),
      .overrun_count (overrun_count[s]),
      .abandon_count (abandon_count[s])
    );

    // a rising tach edge is decided, and its pending set loaded, within 7 cycles of the
    // first synchronizer stage sampling it
    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(tach[s], 7) & !$past(tach[s], 8) & $past(rst_n, 7) & $past(rst_n, 6) & $past(rst_n, 5) & $past(rst_n, 4)
        & $past(rst_n, 3) & $past(rst_n, 2) & $past(rst_n, 1) & !pipe_rst & !$past(pipe_rst, 1) & !$past(pipe_rst, 2)
        & !$past(pipe_rst, 3) & !$past(pipe_rst, 4) & !$past(pipe_rst, 5))
      || decided[s] || $past(decided[s], 1) || $past(decided[s], 2));

    // the start's frame is the newest frame or the next one when the pending set loads
    assert property (@(posedge clk) disable iff (!rst_n)
      !load[s] || (newest_frame == last_edge[s][35:16]) || (newest_frame + 20'd1 == last_edge[s][35:16]));
  end

  // period measurement, one unit per engine with select (A), arithmetic (B) and decision (C)
  // stages. waiting edges are picked round-robin, so none waits more than two cycles and its
  // stamp is still in the history. the last of three coincident edges loads its pending set
  // 7 cycles after its first synchronizer stage.
  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic [2:0]         edge_waiting;
    logic [2:0]         last_pick;
    logic [2:0]         above_last;
    logic [2:0]         candidates;
    logic [2:0]         pick;
    logic [2:0]         a_pick;
    logic [1:0]         check_shaft;
    logic [35:0]        a_start;
    logic [35:0]        a_last;
    logic [32:0]        a_period;
    logic               a_edge;
    logic               a_check;
    logic [2:0]         a_select;
    logic [35:0]        a_elapsed;
    logic [32:0]        a_previous;
    logic [32:0]        a_margin;
    logic [32:0]        measured;
    logic signed [37:0] excess;
    logic signed [36:0] shortfall;
    logic signed [35:0] ramp;
    logic signed [33:0] change;
    logic               b_edge;
    logic               b_check;
    logic [2:0]         b_select;
    logic [32:0]        b_period;
    logic signed [28:0] b_step;
    logic [19:0]        b_slew;
    logic               b_in_range;
    logic               b_change_ok;
    logic               b_overdue;
    logic [1:0]         b_state;
    logic               accepted;
    logic               remeasured;
    logic [1:0]         next_state;
    logic signed [28:0] step_source;
    logic [26:0]        clamped;

    // stage A, time since the last edge for an edge or a missing-edge check
    assign edge_waiting = waiting[3*e+:3];
    assign above_last = ~(last_pick | (last_pick - 3'd1));
    assign candidates = (|(edge_waiting & above_last)) ? edge_waiting & above_last : edge_waiting;
    assign pick = candidates & (~candidates + 3'd1);
    assign a_pick = (|edge_waiting) ? pick : 3'(1 << check_shaft);

    always_comb begin
      a_start = history[1];
      a_last = last_edge[3*e];
      a_period = period[3*e];
      for (int k = 0; k < 3; k++) begin
        if (pick[k] & (age[3*e+k] == 2'd1))
          a_start = history[2];
        if (pick[k] & (age[3*e+k] == 2'd2))
          a_start = history[3];
        if (a_pick[k]) begin
          a_last = last_edge[3*e+k];
          a_period = period[3*e+k];
        end
      end
    end

    // a check starts only with no edge in B or C, so the state it reads holds until its decision
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_edge <= 1'b0;
        a_check <= 1'b0;
        a_select <= '0;
        a_elapsed <= '0;
        a_previous <= '0;
        a_margin <= '0;
        last_pick <= 3'b100;
        check_shaft <= '0;
      end else begin
        a_edge <= ~pipe_rst & (|edge_waiting);
        a_check <= ~pipe_rst & ~(|edge_waiting) & ~a_edge & ~b_edge;
        a_select <= a_pick;
        a_elapsed <= a_start - a_last;
        a_previous <= a_period;
        a_margin <= (|edge_waiting) ? {2'b00, a_period[32:2]} : {1'b0, a_period[32:1]};
        if (|edge_waiting)
          last_pick <= pick;
        else if (~a_edge & ~b_edge)
          check_shaft <= (check_shaft == 2'd2) ? 2'd0 : check_shaft + 2'd1;
      end
    end

    // stage B, range, change against the last period, step and slew
    assign measured = a_elapsed[32:0];
    assign excess = signed'({2'b00, a_elapsed}) - signed'({5'd0, a_previous}) - signed'({5'd0, a_margin}) - 38'sd1;
    assign shortfall = signed'({1'b0, a_elapsed}) - signed'({4'd0, a_previous}) + signed'({6'd0, a_previous[32:2]});
    assign ramp = signed'({3'b000, measured}) + signed'({2'b00, measured, 1'b0}) - signed'({3'b000, a_previous});
    assign change = signed'({1'b0, measured}) - signed'({1'b0, a_previous});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_edge <= 1'b0;
        b_check <= 1'b0;
        b_select <= '0;
        b_period <= '0;
        b_step <= '0;
        b_slew <= '0;
        b_in_range <= 1'b0;
        b_change_ok <= 1'b0;
        b_overdue <= 1'b0;
      end else begin
        b_edge <= a_edge & ~pipe_rst;
        b_check <= a_check & ~pipe_rst;
        b_select <= a_select;
        b_period <= measured;
        b_step <= ramp[35:7];
        b_slew <= change[31:12];
        b_in_range <= (a_elapsed >= PERIOD_MIN) & (a_elapsed <= PERIOD_MAX);
        b_change_ok <= excess[37] & ~shortfall[36];
        b_overdue <= ~excess[37];
      end
    end

    // stage C, lock state and pending set
    always_comb begin
      b_state = lock_state[3*e];
      for (int k = 0; k < 3; k++) begin
        if (b_select[k])
          b_state = lock_state[3*e+k];
      end
    end

    // a shaft locks on its third edge, once two periods in range agree within 25%
    assign accepted = b_in_range & b_change_ok & ((b_state == MEASURED) | (b_state == LOCKED));
    assign remeasured = (next_state == MEASURED) | accepted;

    always_comb begin
      if (accepted)
        next_state = LOCKED;
      else if (b_in_range & ((b_state == ARMED) | (b_state == MEASURED)))
        next_state = MEASURED;
      else
        next_state = ARMED;
    end

    // the first revolution after lock steps by P/64 with no slew
    assign step_source = (b_state == LOCKED) ? b_step : {2'b00, b_period[32:6]};

    always_comb begin
      if (step_source < STEP_MIN)
        clamped = STEP_MIN[26:0];
      else if (step_source > STEP_MAX)
        clamped = STEP_MAX[26:0];
      else
        clamped = step_source[26:0];
    end

    for (genvar k = 0; k < 3; k++) begin : g_decide
      localparam int S = 3 * e + k;

      assign decided[S] = b_edge & b_select[k];
      assign edge_busy[S] = waiting[S] | a_edge & a_select[k] | decided[S];
      assign load[S] = ~pipe_rst & decided[S] & accepted;
      assign unlock[S] = ~pipe_rst & b_select[k] & (b_state == LOCKED) & (b_edge & ~(b_in_range & b_change_ok) | b_check & b_overdue);
      assign lock[S] = load[S] & (b_state != LOCKED);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          waiting[S] <= 1'b0;
          age[S] <= '0;
          lock_state[S] <= UNLOCKED;
        end else if (pipe_rst) begin
          waiting[S] <= 1'b0;
          age[S] <= '0;
          lock_state[S] <= UNLOCKED;
        end else begin
          if (synced[S] & ~synced_last[S]) begin
            waiting[S] <= 1'b1;
            age[S] <= '0;
          end else if (pick[k]) begin
            waiting[S] <= 1'b0;
          end else if (waiting[S]) begin
            age[S] <= age[S] + 2'd1;
          end
          if (decided[S])
            lock_state[S] <= next_state;
          else if (unlock[S])
            lock_state[S] <= UNLOCKED;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          last_edge[S] <= '0;
          period[S] <= '0;
          pending_step[S] <= '0;
          pending_slew[S] <= '0;
        end else begin
          if (pick[k])
            last_edge[S] <= a_start;
          if (decided[S] & remeasured)
            period[S] <= b_period;
          if (load[S]) begin
            pending_step[S] <= clamped;
            pending_slew[S] <= (b_state == LOCKED) ? b_slew : '0;
          end
        end
      end

      // round-robin keeps a waiting edge within the three-cycle stamp history
      assert property (@(posedge clk) disable iff (!rst_n) !waiting[S] || (age[S] != 2'd3));
    end
  end

  // events to the status register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= '0;
      unlock_event <= '0;
      lock_event <= '0;
    end else begin
      drop_event <= dropped;
      unlock_event <= unlock;
      lock_event <= lock;
    end
  end

  // shaft registers
  logic [55:0] selected;
  logic [55:0] readout;
  logic [1:0]  beat;

  always_comb begin
    selected = '0;
    for (int s = 0; s < 6; s++) begin
      if (bus_addr[2:0] == 3'(s)) begin
        if (bus_addr[3])
          selected = {23'd0, period[s]};
        else
          selected = {abandon_count[s], overrun_count[s], drop_count[s], unlock_count[s], started_count[s], 6'd0, lock_state[s]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout <= '0;
      beat <= '0;
      rsp_valid <= 1'b0;
    end else if (bus_req) begin
      readout <= selected;
      beat <= '0;
      rsp_valid <= 1'b1;
    end else if (rsp_valid) begin
      readout <= {16'd0, readout[55:16]};
      beat <= beat + 2'd1;
      if (beat == 2'd3)
        rsp_valid <= 1'b0;
    end
  end

  assign rsp_data = readout[15:0];

  // the shaft registers are read only, and the host refuses writes to them
  assert property (@(posedge clk) disable iff (!rst_n) !(bus_req & bus_write));

  // newest_frame moves on one frame at a time, as the angle clock margins assume
  assert property (@(posedge clk) disable iff (!rst_n)
    pipe_rst || (newest_frame == $past(newest_frame)) || (newest_frame == $past(newest_frame) + 20'd1));

endmodule
