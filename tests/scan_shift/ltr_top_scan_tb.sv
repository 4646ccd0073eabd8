// ============================================================================
// ltr_top_scan_tb.sv : scan shift through every chain of the top
// ============================================================================

`timescale 1ns/1ps

module ltr_top_scan_tb;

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

  logic [1151:0]         phy_tx_data;
  logic                  phy_ctl_req;
  logic                  phy_ctl_all;
  logic [6:0]            phy_ctl_lane;
  logic [4:0]            phy_ctl_phase;
  logic [3:0]            phy_ctl_vref;
  logic [3:0]            adp_tx_ready;
  logic [1023:0]         adp_rx_data;
  logic [3:0]            adp_rx_valid;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  // Every clock root has a test mux, so the functional clocks stay low
  ltr_top dut (
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .fclk_rx0      (1'b0),
    .fclk_rx1      (1'b0),
    .fclk_rx2      (1'b0),
    .fclk_rx3      (1'b0),
    .rst_rx0_n     (1'b1),
    .rst_rx1_n     (1'b1),
    .rst_rx2_n     (1'b1),
    .rst_rx3_n     (1'b1),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .phy_rx_data   ('0),
    .phy_tx_data   (phy_tx_data),
    .phy_ctl_req   (phy_ctl_req),
    .phy_ctl_all   (phy_ctl_all),
    .phy_ctl_lane  (phy_ctl_lane),
    .phy_ctl_phase (phy_ctl_phase),
    .phy_ctl_vref  (phy_ctl_vref),
    .phy_ctl_ack   (1'b0),
    .adp_tx_data   ('0),
    .adp_tx_valid  (4'd0),
    .adp_tx_ready  (adp_tx_ready),
    .adp_rx_data   (adp_rx_data),
    .adp_rx_valid  (adp_rx_valid),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
