// ============================================================================
// ltr_cluster_scan_tb.sv : scan shift through every partition chain
// ============================================================================

`timescale 1ns/1ps

module ltr_cluster_scan_tb;

  `include "scan_chains.svh"

  localparam int CHECK_BITS = 64;

  function automatic int longest();
    int result = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      result = SCAN_LATENCY[i] > result ? SCAN_LATENCY[i] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECK_BITS + 2;

  // ==========================================================================
  // Device in shift mode
  // ==========================================================================

  logic scan_clk = 1'b0;

  always #5 scan_clk = ~scan_clk;

  logic [287:0] phy_tx_data;
  logic         adp_tx_ready;
  logic [255:0] adp_rx_data;
  logic         adp_rx_valid;
  logic [125:0] res_lane;
  logic [79:0]  sts_rx_map;
  logic [89:0]  sts_tx_map;
  logic         sts_eb_slip;
  logic         sts_rx_reset;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // clk_core arrives behind the top's test mux, so it carries scan_clk in
  // shift mode. fclk_rx has its own test mux and stays low.
  ltr_cluster dut (
    .clk_core        (scan_clk),
    .core_rst_n      (1'b1),
    .fclk_rx         (1'b0),
    .rst_rx_n        (1'b1),
    .phy_rx_data     ('0),
    .phy_tx_data     (phy_tx_data),
    .adp_tx_data     ('0),
    .adp_tx_valid    (1'b0),
    .adp_tx_ready    (adp_tx_ready),
    .adp_rx_data     (adp_rx_data),
    .adp_rx_valid    (adp_rx_valid),
    .ctl_tx_prbs     (1'b0),
    .ctl_active      (1'b0),
    .ctl_check_en    (1'b0),
    .ctl_reseed      (1'b0),
    .ctl_count_clear (1'b0),
    .ctl_count_en    (1'b0),
    .ctl_map_load    (1'b0),
    .ctl_map_wr      (1'b0),
    .ctl_map_tx      (1'b0),
    .ctl_map_index   (5'd0),
    .ctl_map_value   (5'd0),
    .ctl_rx_open     (1'b0),
    .ctl_tx_open     (1'b0),
    .ctl_eb_clear    (1'b0),
    .res_lane        (res_lane),
    .sts_rx_map      (sts_rx_map),
    .sts_tx_map      (sts_tx_map),
    .sts_eb_slip     (sts_eb_slip),
    .sts_rx_reset    (sts_rx_reset),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Chains
  // ==========================================================================

  logic                   start = 1'b0;
  int                     offset = 0;
  logic [SCAN_CHAINS-1:0] done;
  logic [SCAN_CHAINS-1:0] failed;

  for (genvar i = 0; i < SCAN_CHAINS; i++) begin : g_chain
    ltr_scan_chain_check #(
      .PORT    (SCAN_PORT[i]),
      .LENGTH  (SCAN_LENGTH[i]),
      .LATENCY (SCAN_LATENCY[i]),
      .INVERT  (SCAN_INVERT[i]),
      .CYCLES  (CYCLES)
    ) u_check (
      .scan_clk (scan_clk),
      .start    (start),
      .offset   (offset),
      .scan_in  (scan_in[SCAN_PORT[i]]),
      .scan_out (scan_out[SCAN_PORT[i]]),
      .done     (done[i]),
      .failed   (failed[i])
    );
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("length_offset=%d", offset));
    #20;
    start = 1'b1;
    wait (&done);
    if (|failed) begin
      $display("SCAN FAIL %0d of %0d chains", $countones(failed), SCAN_CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", SCAN_CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "watchdog");
  end

endmodule
