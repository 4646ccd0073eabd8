// ============================================================================
// ltr_fclk_source.sv : forwarded clock locked to clk_core
// ============================================================================

module ltr_fclk_source #(
  parameter int CLUSTER = 0
) (
  output logic fclk_rx
);

  import ltr_tb_pkg::*;

  real    first_edge;
  real    next_edge;
  real    drift;
  longint edges;
  int     leg;

  initial begin
    fclk_rx = 1'b0;
    wait (clocks_go);
    first_edge = 4.0 * period_ns + fclk_phase[CLUSTER] * period_ns;
    edges      = 0;
    next_edge  = first_edge;
    forever begin
      #(next_edge - $realtime);
      fclk_rx = 1'b1;
      #(fclk_duty[CLUSTER] * period_ns);
      fclk_rx = 1'b0;
      edges++;

      // Triangle wander
      if (fclk_wander_cycles[CLUSTER] > 0 && core_cycle > wander_start_cycle) begin
        leg = int'((core_cycle - wander_start_cycle) % (2 * fclk_wander_cycles[CLUSTER]));
        if (leg > fclk_wander_cycles[CLUSTER]) begin
          leg = 2 * fclk_wander_cycles[CLUSTER] - leg;
        end
        drift = 0.001 * fclk_wander_ps[CLUSTER] * real'(leg);
      end else begin
        drift = 0.0;
      end
      next_edge = first_edge + real'(edges) * period_ns + drift;
    end
  end

endmodule
