// ============================================================================
// ltr_cluster.sv : lane capture, check and steering partition
// ============================================================================

module ltr_cluster #(
  parameter int EB_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         fclk_rx,
  input  logic         rst_rx_n,

  input  logic [287:0] phy_rx_data,
  output logic [287:0] phy_tx_data,

  input  logic [255:0] adp_tx_data,
  input  logic         adp_tx_valid,
  output logic         adp_tx_ready,
  output logic [255:0] adp_rx_data,
  output logic         adp_rx_valid,

  input  logic         ctl_tx_prbs,
  input  logic         ctl_active,
  input  logic         ctl_check_en,
  input  logic         ctl_reseed,
  input  logic         ctl_count_clear,
  input  logic         ctl_count_en,
  input  logic         ctl_map_load,
  input  logic         ctl_map_wr,
  input  logic         ctl_map_tx,
  input  logic [4:0]   ctl_map_index,
  input  logic [4:0]   ctl_map_value,
  input  logic         ctl_rx_open,
  input  logic         ctl_tx_open,
  input  logic         ctl_eb_clear,
  output logic [125:0] res_lane,
  output logic [79:0]  sts_rx_map,
  output logic [89:0]  sts_tx_map,
  output logic         sts_eb_slip,
  output logic         sts_rx_reset,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // fclk_rx clock and reset
  // ==========================================================================

  logic rx_clk;
  logic rx_rst_n;

  ltr_clock_mux u_rx_clock_mux (
    .clk_func  (fclk_rx),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clk)
  );

  // Eight stages delay the fclk_rx reset until the core side has closed the
  // adapter ports, which takes at most 4 clk_core cycles.
  ltr_sync #(
    .WIDTH  (1),
    .STAGES (8)
  ) u_rx_reset_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (rst_rx_n),
    .q     (rx_rst_n)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       core_reset_n;
  logic       send_data;
  logic       send_pattern;
  logic       check_en;
  logic       checker_enable;
  logic       reseed;
  logic       count_clear;
  logic       count_en;
  logic       map_load;
  logic       rx_map_write;
  logic       tx_map_write;
  logic [4:0] map_index;
  logic [4:0] map_value;
  logic       eb_clear;
  logic       eb_hold;
  logic       eb_valid;

  ltr_cluster_control u_control (
    .clk             (clk_core),
    .core_rst_n      (core_rst_n),
    .rst_rx_n        (rst_rx_n),
    .rst_n           (core_reset_n),
    .ctl_tx_prbs     (ctl_tx_prbs),
    .ctl_active      (ctl_active),
    .ctl_check_en    (ctl_check_en),
    .ctl_reseed      (ctl_reseed),
    .ctl_count_clear (ctl_count_clear),
    .ctl_count_en    (ctl_count_en),
    .ctl_map_load    (ctl_map_load),
    .ctl_map_wr      (ctl_map_wr),
    .ctl_map_tx      (ctl_map_tx),
    .ctl_map_index   (ctl_map_index),
    .ctl_map_value   (ctl_map_value),
    .ctl_rx_open     (ctl_rx_open),
    .ctl_tx_open     (ctl_tx_open),
    .ctl_eb_clear    (ctl_eb_clear),
    .send_data       (send_data),
    .send_pattern    (send_pattern),
    .check_en        (check_en),
    .checker_enable  (checker_enable),
    .reseed          (reseed),
    .count_clear     (count_clear),
    .count_en        (count_en),
    .map_load        (map_load),
    .rx_map_write    (rx_map_write),
    .tx_map_write    (tx_map_write),
    .map_index       (map_index),
    .map_value       (map_value),
    .eb_clear        (eb_clear),
    .eb_hold         (eb_hold),
    .eb_valid        (eb_valid),
    .adp_tx_ready    (adp_tx_ready),
    .adp_rx_valid    (adp_rx_valid),
    .sts_rx_reset    (sts_rx_reset)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic [287:0] captured;
  logic [287:0] received;

  ltr_rx_capture u_rx_capture (
    .clk         (rx_clk),
    .phy_rx_data (phy_rx_data),
    .captured    (captured)
  );

  ltr_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_data    (captured),
    .rd_clk     (clk_core),
    .rd_rst_n   (core_reset_n),
    .rd_hold    (eb_hold),
    .slip_clear (eb_clear),
    .scan_en    (scan_en),
    .rd_data    (received),
    .rd_valid   (eb_valid),
    .slip       (sts_eb_slip)
  );

  ltr_rx_crossbar u_rx_crossbar (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .active        (send_data),
    .map_write     (rx_map_write),
    .map_index     (map_index),
    .map_value     (map_value),
    .map_load      (map_load),
    .physical_data (received),
    .logical_data  (adp_rx_data),
    .shadow_map    (sts_rx_map)
  );

  // ==========================================================================
  // Lane checkers
  // ==========================================================================

  logic checker_clk;

  ltr_clock_gate u_checker_gate (
    .clk         (clk_core),
    .enable      (checker_enable),
    .test_enable (scan_en),
    .gated_clk   (checker_clk)
  );

  for (genvar lane = 0; lane < 18; lane++) begin : lane_check
    ltr_prbs_checker u_checker (
      .clk         (checker_clk),
      .rst_n       (core_reset_n),
      .data        (received[16*lane +: 16]),
      .data_valid  (eb_valid),
      .check_en    (check_en),
      .reseed      (reseed),
      .count_clear (count_clear),
      .count_en    (count_en),
      .lock        (res_lane[7*lane + 6]),
      .count       (res_lane[7*lane +: 6])
    );
  end

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic [287:0] pattern;

  for (genvar lane = 0; lane < 18; lane++) begin : lane_pattern
    ltr_prbs_generator #(
      .LANE (lane)
    ) u_generator (
      .clk   (clk_core),
      .rst_n (core_reset_n),
      .word  (pattern[16*lane +: 16])
    );
  end

  ltr_tx_crossbar u_tx_crossbar (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .adp_tx_data  (adp_tx_data),
    .adp_tx_valid (adp_tx_valid),
    .adp_tx_ready (adp_tx_ready),
    .send_data    (send_data),
    .send_pattern (send_pattern),
    .pattern_data (pattern),
    .map_write    (tx_map_write),
    .map_index    (map_index),
    .map_value    (map_value),
    .map_load     (map_load),
    .phy_tx_data  (phy_tx_data),
    .shadow_map   (sts_tx_map)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement and replace this tie-off.
  assign scan_out = 8'd0;

endmodule
