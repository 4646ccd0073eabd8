// ============================================================================
// ltr_cluster_control.sv : control registers, resets and port gating
// ============================================================================

module ltr_cluster_control (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       rst_rx_n,
  output logic       rst_n,

  input  logic       ctl_tx_prbs,
  input  logic       ctl_active,
  input  logic       ctl_check_en,
  input  logic       ctl_reseed,
  input  logic       ctl_count_clear,
  input  logic       ctl_count_en,
  input  logic       ctl_map_load,
  input  logic       ctl_map_wr,
  input  logic       ctl_map_tx,
  input  logic [4:0] ctl_map_index,
  input  logic [4:0] ctl_map_value,
  input  logic       ctl_rx_open,
  input  logic       ctl_tx_open,
  input  logic       ctl_eb_clear,

  output logic       send_data,
  output logic       send_pattern,
  output logic       check_en,
  output logic       checker_enable,
  output logic       reseed,
  output logic       count_clear,
  output logic       count_en,
  output logic       map_load,
  output logic       rx_map_write,
  output logic       tx_map_write,
  output logic [4:0] map_index,
  output logic [4:0] map_value,
  output logic       eb_clear,
  output logic       eb_hold,
  input  logic       eb_valid,

  output logic       adp_tx_ready,
  output logic       adp_rx_valid,
  output logic       sts_rx_reset
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The core reset is registered at the partition edge, because its port
  // budget leaves too little of the cycle for a tree to every reset flop.
  // The partition therefore enters and leaves reset one cycle after the pin.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // ==========================================================================
  // Control inputs
  // ==========================================================================

  logic tx_prbs_q;
  logic active_q;
  logic check_en_q;
  logic reseed_q;
  logic count_clear_q;
  logic count_en_q;
  logic map_load_q;
  logic map_wr_q;
  logic map_tx_q;
  logic rx_open_q;
  logic tx_open_q;
  logic eb_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_prbs_q     <= 1'b0;
      active_q      <= 1'b0;
      check_en_q    <= 1'b0;
      reseed_q      <= 1'b0;
      count_clear_q <= 1'b0;
      count_en_q    <= 1'b0;
      map_load_q    <= 1'b0;
      map_wr_q      <= 1'b0;
      map_tx_q      <= 1'b0;
      map_index     <= 5'd0;
      map_value     <= 5'd0;
      rx_open_q     <= 1'b0;
      tx_open_q     <= 1'b0;
      eb_clear_q    <= 1'b0;
    end else begin
      tx_prbs_q     <= ctl_tx_prbs;
      active_q      <= ctl_active;
      check_en_q    <= ctl_check_en;
      reseed_q      <= ctl_reseed;
      count_clear_q <= ctl_count_clear;
      count_en_q    <= ctl_count_en;
      map_load_q    <= ctl_map_load;
      map_wr_q      <= ctl_map_wr;
      map_tx_q      <= ctl_map_tx;
      map_index     <= ctl_map_index;
      map_value     <= ctl_map_value;
      rx_open_q     <= ctl_rx_open;
      tx_open_q     <= ctl_tx_open;
      eb_clear_q    <= ctl_eb_clear;
    end
  end

  // ==========================================================================
  // Mode and strobes
  // ==========================================================================

  assign send_data    = active_q;
  assign send_pattern = tx_prbs_q && !active_q;
  assign check_en     = check_en_q;
  assign reseed       = reseed_q;
  assign count_clear  = count_clear_q;
  assign count_en     = count_en_q;
  assign map_load     = map_load_q;
  assign rx_map_write = map_wr_q && !map_tx_q;
  assign tx_map_write = map_wr_q && map_tx_q;
  assign eb_clear     = eb_clear_q;

  // The checker clock runs one cycle past check_en to drop the lock flags,
  // and for a clear or the core reset, which must act on stopped checkers.
  logic check_en_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_en_last <= 1'b0;
    end else begin
      check_en_last <= check_en_q;
    end
  end

  assign checker_enable = check_en_q || check_en_last || count_clear_q || !rst_n;

  // ==========================================================================
  // fclk_rx reset in clk_core
  // ==========================================================================

  localparam int RELEASE_CYCLES = 16;

  logic       rx_released;
  logic       rx_hold;
  logic [3:0] release_count;

  ltr_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rx_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_rx_n),
    .q     (rx_released)
  );

  // rx_hold follows the fclk_rx reset alone and ignores the core reset. It
  // stays set until the fclk_rx logic has left reset (8 to 9 cycles after
  // the pin rises) and its write pointer has crossed the synchroniser.
  logic rx_hold_next;

  always_comb begin
    rx_hold_next = rx_hold;
    if (!rx_released) begin
      rx_hold_next = 1'b1;
    end else if (release_count == 4'(RELEASE_CYCLES - 1)) begin
      rx_hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rx_released) begin
      release_count <= 4'd0;
    end else if (rx_hold) begin
      release_count <= release_count + 4'd1;
    end
  end

  // sts_rx_reset is a copy of rx_hold that drives only the port.
  always_ff @(posedge clk) begin
    rx_hold      <= rx_hold_next;
    sts_rx_reset <= rx_hold_next;
  end

  assign eb_hold = rx_hold;

  // ==========================================================================
  // Adapter ports
  // ==========================================================================

  logic rx_ready;

  assign rx_ready = rx_released && !rx_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adp_rx_valid <= 1'b0;
      adp_tx_ready <= 1'b0;
    end else begin
      adp_rx_valid <= rx_open_q && active_q && eb_valid && rx_ready;
      adp_tx_ready <= tx_open_q && active_q && rx_ready;
    end
  end

endmodule
