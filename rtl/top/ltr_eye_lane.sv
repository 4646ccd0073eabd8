// ============================================================================
// ltr_eye_lane.sv : eye window and Vref span of one lane
// ============================================================================

module ltr_eye_lane (
  input  logic       clk,

  input  logic [5:0] threshold,
  input  logic [3:0] ref_vref,

  input  logic       lock,
  input  logic [5:0] count,

  input  logic       point_next,
  input  logic [3:0] vref_next,
  input  logic       phase_end_next,
  input  logic [4:0] phase,
  input  logic       cluster_end_next,

  output logic [4:0] start,
  output logic [5:0] width,
  output logic [3:0] low,
  output logic [3:0] high
);

  // --------------------------------------------------------------------------
  // Point check
  // --------------------------------------------------------------------------

  // Each lane keeps its own copy of the stage controls, so that no shared
  // register drives the enables of all 18 engines.
  logic       pass;
  logic       point_valid;
  logic [3:0] point_vref;
  logic       at_ref;
  logic       phase_end;
  logic       cluster_end;

  always_ff @(posedge clk) begin
    pass        <= lock & (count <= threshold) & (count != 6'd63);
    point_valid <= point_next;
    point_vref  <= vref_next;
    at_ref      <= (vref_next == ref_vref);
    phase_end   <= phase_end_next;
    cluster_end <= cluster_end_next;
  end

  // --------------------------------------------------------------------------
  // Vref range around REF_VREF at one phase
  // --------------------------------------------------------------------------

  logic [3:0] run_low;
  logic [3:0] run_low_now;
  logic       extending;
  logic       open;
  logic [3:0] range_low;
  logic [3:0] range_high;

  assign run_low_now = (point_vref == 4'd0) ? 4'd0 : run_low;

  // Points before REF_VREF may update the range with values of the previous
  // phase, which the point at REF_VREF then overwrites.
  always_ff @(posedge clk) begin
    if (point_valid) begin
      if (!pass) begin
        run_low <= point_vref + 4'd1;
      end else if (point_vref == 4'd0) begin
        run_low <= 4'd0;
      end

      if (at_ref) begin
        open       <= pass;
        extending  <= pass;
        range_low  <= run_low_now;
        range_high <= point_vref;
      end else if (extending) begin
        if (pass) begin
          range_high <= point_vref;
        end else begin
          extending <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Runs of open phases and the widest one
  // --------------------------------------------------------------------------

  logic [4:0] current_start;
  logic [5:0] current_width;
  logic [3:0] current_low;
  logic [3:0] current_high;
  logic       first_open;
  logic [5:0] first_width;
  logic [3:0] first_low;
  logic [3:0] first_high;
  logic [5:0] joined_width;
  logic       taller;
  logic       first_taller;

  assign taller       = (range_high - range_low) > (current_high - current_low);
  assign first_taller = (first_high - first_low) > (current_high - current_low);

  always_ff @(posedge clk) begin
    if (phase_end) begin
      if (phase == 5'd0) begin
        start         <= '0;
        width         <= '0;
        low           <= '0;
        high          <= '0;
        first_open    <= open;
        first_width   <= '0;
        current_start <= '0;
        current_width <= {5'd0, open};
        current_low   <= range_low;
        current_high  <= range_high;
      end else if (open) begin
        if (current_width == '0) begin
          current_start <= phase;
          current_width <= 6'd1;
          joined_width  <= first_width + 6'd1;
          current_low   <= range_low;
          current_high  <= range_high;
        end else begin
          current_width <= current_width + 6'd1;
          joined_width  <= joined_width + 6'd1;
          if (taller) begin
            current_low  <= range_low;
            current_high <= range_high;
          end
        end
      end else begin
        if (current_width > width) begin
          start <= current_start;
          width <= current_width;
          low   <= current_low;
          high  <= current_high;
        end
        if ((current_start == '0) && (current_width != '0)) begin
          first_width <= current_width;
          first_low   <= current_low;
          first_high  <= current_high;
        end
        current_width <= '0;
      end
    end else if (cluster_end && (current_width != '0)) begin
      // A run that reaches phase 31 joins the run from phase 0 and starts
      // at its own first phase, so it wins only when strictly wider. The
      // joined width has been counted alongside the run.
      if (first_open && (current_start != '0)) begin
        if (joined_width > width) begin
          start <= current_start;
          width <= joined_width;
          low   <= first_taller ? first_low : current_low;
          high  <= first_taller ? first_high : current_high;
        end
      end else if (current_width > width) begin
        start <= current_start;
        width <= current_width;
        low   <= current_low;
        high  <= current_high;
      end
    end
  end

endmodule
