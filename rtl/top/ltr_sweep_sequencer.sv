// ============================================================================
// ltr_sweep_sequencer.sv : link state, PHY sweep and lane centring
// ============================================================================

module ltr_sweep_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        cmd_boundary,
  input  logic        cmd_send,
  input  logic        cmd_clear,

  input  logic [15:0] settle,
  input  logic [15:0] lock_time,
  input  logic [15:0] dwell,
  input  logic [23:0] timeout,

  input  logic        analysis_done,

  output logic        center_req,
  output logic [6:0]  center_lane,
  input  logic        center_ack,
  input  logic        center_usable,
  input  logic [4:0]  center_phase,
  input  logic [3:0]  center_vref,

  output logic        phy_ctl_req,
  output logic        phy_ctl_all,
  output logic [6:0]  phy_ctl_lane,
  output logic [4:0]  phy_ctl_phase,
  output logic [3:0]  phy_ctl_vref,
  input  logic        phy_ctl_ack,

  output logic [2:0]  state,
  output logic [1:0]  cause,
  output logic        cmd_error,
  output logic [4:0]  point_phase,
  output logic [3:0]  point_vref,

  output logic        boundary_taken,
  output logic        store_write,
  output logic        analyzing,
  output logic        tx_prbs,
  output logic        active,
  output logic        check_en,
  output logic        reseed,
  output logic        count_clear,
  output logic        count_en
);

  // Link states
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SEND    = 3'd1;
  localparam logic [2:0] TRAIN   = 3'd2;
  localparam logic [2:0] ANALYZE = 3'd3;
  localparam logic [2:0] CENTER  = 3'd4;
  localparam logic [2:0] READY   = 3'd5;
  localparam logic [2:0] ACTIVE  = 3'd6;
  localparam logic [2:0] FAILED  = 3'd7;

  // Steps within TRAIN and CENTER
  localparam logic [2:0] STEP_ACK_LOW  = 3'd0;
  localparam logic [2:0] STEP_ACK_HIGH = 3'd1;
  localparam logic [2:0] STEP_SETTLE   = 3'd2;
  localparam logic [2:0] STEP_LOCK     = 3'd3;
  localparam logic [2:0] STEP_DWELL    = 3'd4;
  localparam logic [2:0] STEP_DRAIN    = 3'd5;
  localparam logic [2:0] STEP_STORE    = 3'd6;
  localparam logic [2:0] STEP_LOOKUP   = 3'd7;

  // The counts reach res_lane through the top's control stage, the
  // partition's input register, the counter and its output register. Eight
  // cycles after the dwell cover that with margin.
  localparam logic [23:0] DRAIN_CYCLES = 24'd7;

  localparam logic [1:0] CAUSE_NONE    = 2'd0;
  localparam logic [1:0] CAUSE_ABORT   = 2'd1;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd2;

  logic [2:0]  step;
  logic [23:0] timer;
  logic        timer_zero;
  logic        wait_limited;
  logic        ack_sampled;
  logic        training;
  logic        sweeping;
  logic        centring;
  logic        abort_taken;
  logic        start_taken;
  logic        send_taken;
  logic        refused;
  logic        timed_out;
  logic        last_point;
  logic        last_lane;

  // PHY acknowledge input register
  always_ff @(posedge clk) begin
    ack_sampled <= phy_ctl_ack;
  end

  // Zero flags of the values that a wait loads
  logic timeout_zero;
  logic settle_zero;
  logic lock_zero;
  logic dwell_zero;

  assign timeout_zero = (timeout == '0);
  assign settle_zero  = (settle == '0);
  assign lock_zero    = (lock_time == '0);
  assign dwell_zero   = (dwell == '0);

  // Command decode
  assign training       = (state == TRAIN) | (state == ANALYZE) | (state == CENTER);
  assign abort_taken    = cmd_abort & (state != IDLE);
  assign boundary_taken = cmd_boundary & !training;
  assign start_taken    = cmd_start & !training;
  assign send_taken     = cmd_send & !training & (state != SEND);
  assign refused        = (cmd_start | cmd_boundary | cmd_send) & training;

  // Step decode
  assign sweeping   = (state == TRAIN);
  assign centring   = (state == CENTER);
  assign timed_out  = timer_zero & wait_limited;
  assign last_point = (point_phase == 5'd31) & (point_vref == 4'd15);
  assign last_lane  = (center_lane == 7'd71);

  // Partition and unit controls
  assign store_write = sweeping & (step == STEP_STORE);
  assign reseed      = sweeping & (step == STEP_SETTLE) & timer_zero;
  assign count_clear = sweeping & (step == STEP_LOCK) & timer_zero;
  assign count_en    = sweeping & (step == STEP_DWELL) & !timer_zero;
  assign center_req  = centring & (step == STEP_LOOKUP);
  assign analyzing   = (state == ANALYZE);
  assign active      = (state == ACTIVE);
  assign check_en    = sweeping;
  assign tx_prbs     = (state != IDLE) & (state != ACTIVE) & (state != FAILED);

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  logic wait_failed;
  logic sweep_done;
  logic centring_done;

  assign wait_failed   = timed_out & (((step == STEP_ACK_LOW) & ack_sampled)
                                    | ((step == STEP_ACK_HIGH) & !ack_sampled));
  assign sweep_done    = (step == STEP_STORE) & last_point;
  assign centring_done = last_lane & (((step == STEP_ACK_HIGH) & ack_sampled)
                                    | ((step == STEP_LOOKUP) & center_ack & !center_usable));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cause <= CAUSE_NONE;
    end else if (abort_taken) begin
      state <= FAILED;
      cause <= CAUSE_ABORT;
    end else if (boundary_taken) begin
      state <= ACTIVE;
    end else if (start_taken) begin
      state <= TRAIN;
      cause <= CAUSE_NONE;
    end else if (send_taken) begin
      state <= SEND;
    end else if ((sweeping || centring) && wait_failed) begin
      state <= FAILED;
      cause <= CAUSE_TIMEOUT;
    end else if (sweeping && sweep_done) begin
      state <= ANALYZE;
    end else if (centring && centring_done) begin
      state <= READY;
    end else if (analyzing && analysis_done) begin
      state <= CENTER;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep and centring steps
  // --------------------------------------------------------------------------

  // Only start among the commands loads these registers, and it is never
  // taken while they run, so they need no command priority. A state change
  // above leaves them where they stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step          <= STEP_ACK_LOW;
      timer         <= '0;
      timer_zero    <= 1'b1;
      wait_limited  <= 1'b0;
      point_phase   <= '0;
      point_vref    <= '0;
      center_lane   <= '0;
      phy_ctl_all   <= 1'b0;
      phy_ctl_lane  <= '0;
      phy_ctl_phase <= '0;
      phy_ctl_vref  <= '0;
    end else if (sweeping || centring) begin
      if (!timer_zero) begin
        timer      <= timer - 24'd1;
        timer_zero <= (timer == 24'd1);
      end

      case (step)
        STEP_ACK_LOW: begin
          if (!ack_sampled) begin
            step         <= STEP_ACK_HIGH;
            timer        <= timeout;
            timer_zero   <= timeout_zero;
            wait_limited <= !timeout_zero;
            if (sweeping) begin
              phy_ctl_all   <= 1'b1;
              phy_ctl_lane  <= '0;
              phy_ctl_phase <= point_phase;
              phy_ctl_vref  <= point_vref;
            end
          end
        end

        STEP_ACK_HIGH: begin
          if (ack_sampled) begin
            if (sweeping) begin
              step       <= STEP_SETTLE;
              timer      <= {8'd0, settle};
              timer_zero <= settle_zero;
            end else if (!last_lane) begin
              center_lane <= center_lane + 7'd1;
              step        <= STEP_LOOKUP;
            end
          end
        end

        STEP_SETTLE: begin
          if (timer_zero) begin
            step       <= STEP_LOCK;
            timer      <= {8'd0, lock_time};
            timer_zero <= lock_zero;
          end
        end

        STEP_LOCK: begin
          if (timer_zero) begin
            step       <= STEP_DWELL;
            timer      <= {8'd0, dwell};
            timer_zero <= dwell_zero;
          end
        end

        STEP_DWELL: begin
          if (timer_zero) begin
            step       <= STEP_DRAIN;
            timer      <= DRAIN_CYCLES;
            timer_zero <= 1'b0;
          end
        end

        STEP_DRAIN: begin
          if (timer_zero) begin
            step <= STEP_STORE;
          end
        end

        STEP_STORE: begin
          if (!last_point) begin
            {point_phase, point_vref} <= {point_phase, point_vref} + 9'd1;
            step         <= STEP_ACK_LOW;
            timer        <= timeout;
            timer_zero   <= timeout_zero;
            wait_limited <= !timeout_zero;
          end
        end

        STEP_LOOKUP: begin
          if (center_ack) begin
            if (center_usable) begin
              step          <= STEP_ACK_LOW;
              timer         <= timeout;
              timer_zero    <= timeout_zero;
              wait_limited  <= !timeout_zero;
              phy_ctl_all   <= 1'b0;
              phy_ctl_lane  <= center_lane;
              phy_ctl_phase <= center_phase;
              phy_ctl_vref  <= center_vref;
            end else if (!last_lane) begin
              center_lane <= center_lane + 7'd1;
            end
          end
        end
      endcase
    end else if (start_taken) begin
      step         <= STEP_ACK_LOW;
      timer        <= timeout;
      timer_zero   <= timeout_zero;
      wait_limited <= !timeout_zero;
      point_phase  <= '0;
      point_vref   <= '0;
    end else if (analyzing) begin
      step        <= STEP_LOOKUP;
      center_lane <= '0;
    end
  end

  // PHY request, dropped at once by an abort or a time-out
  always_ff @(posedge clk) begin
    if (!rst_n || abort_taken) begin
      phy_ctl_req <= 1'b0;
    end else if (sweeping || centring) begin
      if ((step == STEP_ACK_LOW) && !ack_sampled) begin
        phy_ctl_req <= 1'b1;
      end else if ((step == STEP_ACK_HIGH) && (ack_sampled || timed_out)) begin
        phy_ctl_req <= 1'b0;
      end
    end
  end

  // Sticky command error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_error <= 1'b0;
    end else if (refused) begin
      cmd_error <= 1'b1;
    end else if (cmd_clear) begin
      cmd_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The synchronised reset is unknown until its chain has filled, so the
  // checks wait for a known high reset.

  // Checks start at the first reset, because a random start state need not
  // be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Commands arrive already reduced to the first one set
  a_one_command: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    $onehot0({cmd_start, cmd_abort, cmd_boundary, cmd_send}));

  // Four-phase handshake: a request rises only after the acknowledge fell
  a_request_after_ack_low: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    $rose(phy_ctl_req) |-> $past(!ack_sampled));

endmodule
