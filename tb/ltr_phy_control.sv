// ============================================================================
// ltr_phy_control.sv : PHY setting port with four-phase acknowledge
// ============================================================================

module ltr_phy_control (
  input  logic       clk_core,
  input  logic       armed,
  input  logic       phy_ctl_req,
  input  logic       phy_ctl_all,
  input  logic [6:0] phy_ctl_lane,
  input  logic [4:0] phy_ctl_phase,
  input  logic [3:0] phy_ctl_vref,
  output logic       phy_ctl_ack
);

  import ltr_tb_pkg::*;

  logic       pending = 1'b0;
  logic       req_last = 1'b0;
  int         rise_wait = 0;
  int         fall_wait = 0;
  logic       held_all = 1'b0;
  logic [6:0] held_lane = '0;
  logic [4:0] held_phase = '0;
  logic [3:0] held_vref = '0;

  initial begin
    phy_ctl_ack = 1'b0;
  end

  function automatic int delay_between(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Request log and order checks
  // ==========================================================================

  function automatic void request_seen();
    int expected_lane;

    phy_requests++;
    req_rise_cycle = core_cycle;
    if (phy_ctl_all) begin
      if (sweep_next < 0 || sweep_next >= POINTS) begin
        fail($sformatf("sweep request phase %0d Vref %0d outside a training", phy_ctl_phase, phy_ctl_vref));
        return;
      end
      if (sweep_next > 0) begin
        sweep_period = core_cycle - sweep_ack_cycle;
      end
      check(phy_ctl_phase == 5'(sweep_next / VREFS) && phy_ctl_vref == 4'(sweep_next % VREFS),
            $sformatf("sweep point %0d requested as phase %0d Vref %0d", sweep_next, phy_ctl_phase, phy_ctl_vref));
      check(phy_ctl_lane == '0, $sformatf("phy_ctl_lane is %0d during the sweep", phy_ctl_lane));
    end else begin
      if (centre_next < 0 || centre_next >= centre_total) begin
        fail($sformatf("single-lane request for lane %0d not expected", phy_ctl_lane));
        return;
      end
      if (centre_next == 0) begin
        first_centre_req_cycle = core_cycle;
      end
      expected_lane = centre_lane[centre_next];
      check(int'(phy_ctl_lane) == expected_lane,
            $sformatf("centre request %0d names lane %0d, expected lane %0d", centre_next, phy_ctl_lane, expected_lane));
      check(phy_ctl_phase == expected_eye[expected_lane].centre && phy_ctl_vref == expected_eye[expected_lane].vref_centre,
            $sformatf("lane %0d centred at phase %0d Vref %0d, expected phase %0d Vref %0d", expected_lane,
                      phy_ctl_phase, phy_ctl_vref, expected_eye[expected_lane].centre,
                      expected_eye[expected_lane].vref_centre));
      centre_next++;
    end
  endfunction

  // Plan the single bit errors of a point in the middle of its dwell, as
  // the previous point timed it.
  function automatic void request_done();
    int     point;
    int     count;
    longint first;

    if (held_all) begin
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        lane_phase[g] = held_phase;
        lane_vref[g]  = held_vref;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (far_zero[c] && int'(held_phase) >= far_zero_end[c]) begin
          far_zero[c] = 1'b0;
        end
      end
      if (probe_offset[held_phase][held_vref] >= 0) begin
        for (int g = 0; g < GLOBAL_LANES; g++) begin
          probe_cycle[g]   = core_cycle + probe_offset[held_phase][held_vref] + probe_lane_offset[g];
          probe_pending[g] = 1'b1;
        end
      end
      point = sweep_next;
      sweep_ack_cycle = core_cycle;
      if (point >= 0 && point < POINTS) begin
        sweep_next++;
        if (point == POINTS - 1) begin
          last_sweep_ack_cycle = core_cycle;
        end
      end
      if (sweep_period > 0) begin
        first = core_cycle + sweep_period - reg_dwell / 2 - 8;
        for (int g = 0; g < GLOBAL_LANES; g++) begin
          count = int'(eye_errors[g][held_phase][held_vref]);
          if (eye_pass[g][held_phase][held_vref] && count > 0) begin
            for (int k = 0; k < count; k++) begin
              error_cycle[g][count - 1 - k] = first + 3 * k;
            end
            error_pending[g] = count;
          end
        end
      end
    end else if (held_lane < 7'(GLOBAL_LANES)) begin
      lane_phase[held_lane] = held_phase;
      lane_vref[held_lane]  = held_vref;
    end
  endfunction

  // ==========================================================================
  // Four-phase acknowledge
  // ==========================================================================

  always @(posedge clk_core) begin
    if (!armed) begin
      pending     <= 1'b0;
      phy_ctl_ack <= 1'b0;
      req_last    <= phy_ctl_req;
    end else begin
      req_last <= phy_ctl_req;

      if (phy_ctl_ack) begin
        if (phy_ctl_req && !req_last) begin
          fail("phy_ctl_req raised while phy_ctl_ack is high");
        end
        if (!phy_ctl_req && !phy_hold_ack) begin
          if (fall_wait <= 0) begin
            phy_ctl_ack <= 1'b0;
          end else begin
            fall_wait <= fall_wait - 1;
          end
        end
      end else if (pending) begin
        if (!phy_ctl_req) begin
          phy_dropped++;
          pending <= 1'b0;
          if (!phy_drop_allowed) begin
            fail("phy_ctl_req withdrawn before the acknowledge");
          end
        end else begin
          if (phy_ctl_all != held_all || phy_ctl_lane != held_lane ||
              phy_ctl_phase != held_phase || phy_ctl_vref != held_vref) begin
            fail("PHY setting changed while phy_ctl_req is high");
          end
          if (rise_wait <= 0) begin
            if (!phy_silent) begin
              request_done();
              pending     <= 1'b0;
              phy_ctl_ack <= 1'b1;
              fall_wait   <= delay_between(ack_fall_min, ack_fall_max);
            end
          end else begin
            rise_wait <= rise_wait - 1;
          end
        end
      end else if (phy_ctl_req) begin
        request_seen();
        pending    <= 1'b1;
        held_all   <= phy_ctl_all;
        held_lane  <= phy_ctl_lane;
        held_phase <= phy_ctl_phase;
        held_vref  <= phy_ctl_vref;
        rise_wait  <= delay_between(ack_delay_min, ack_delay_max) - 1;
      end
    end
  end

endmodule
