// ============================================================================
// ltr_phy_channel.sv : loopback of one cluster through its lane eyes
// ============================================================================

module ltr_phy_channel #(
  parameter int CLUSTER = 0
) (
  input  logic         clk_core,
  input  logic         fclk_rx,
  input  logic [287:0] phy_tx_data,
  output logic [287:0] phy_rx_data
);

  import ltr_tb_pkg::*;

  longint word_index = 0;
  logic   started = 1'b0;

  initial begin
    phy_rx_data = '0;
  end

  // ==========================================================================
  // TX pins, one word a clk_core cycle
  // ==========================================================================

  always @(posedge clk_core) begin
    tx_pins[CLUSTER][core_cycle % RING] = phy_tx_data;
  end

  // ==========================================================================
  // RX pins, one word an fclk_rx cycle
  // ==========================================================================

  // Phases at or past the lane's data edge deliver the stream one bit
  // later, as a sampler in the next bit time would.
  function automatic logic [15:0] lane_word(input int lane, input longint index);
    int          global_lane;
    logic [15:0] word;
    logic [15:0] previous;
    int          phase;
    int          vref;

    global_lane = CLUSTER * LANES + lane;
    phase       = int'(lane_phase[global_lane]);
    vref        = int'(lane_vref[global_lane]);
    word        = tx_pins[CLUSTER][index % RING][16*lane +: 16];
    previous    = tx_pins[CLUSTER][(index - 1) % RING][16*lane +: 16];

    if (far_zero[CLUSTER] || probe_zero[phase][vref]) begin
      return '0;
    end
    case (lane_fault[global_lane])
      FAULT_STUCK0: return 16'h0000;
      FAULT_STUCK1: return 16'hFFFF;
      default: ;
    endcase

    if (phase >= eye_edge[global_lane]) begin
      word = {word[0], previous[15:1]};
    end
    if (!eye_pass[global_lane][phase][vref]) begin
      word ^= 16'($urandom() & $urandom());
    end else if (error_pending[global_lane] > 0 &&
                 core_cycle >= error_cycle[global_lane][error_pending[global_lane] - 1]) begin
      word ^= error_mask[global_lane];
      error_pending[global_lane]--;
    end
    if (probe_pending[global_lane] && core_cycle >= probe_cycle[global_lane]) begin
      word ^= probe_mask;
      probe_pending[global_lane] = 1'b0;
    end
    return word;
  endfunction

  initial begin
    logic [287:0] word;

    wait (clocks_go);
    forever begin
      @(posedge fclk_rx);
      if (!started) begin
        word_index = core_cycle - longint'(channel_margin);
        started    = 1'b1;
      end else begin
        word_index++;
      end
      if (word_index > core_cycle - 1 || word_index < core_cycle - longint'(RING - 4)) begin
        fail($sformatf("cluster %0d PHY channel lost its place (word %0d at cycle %0d)", CLUSTER, word_index, core_cycle));
      end
      for (int l = 0; l < LANES; l++) begin
        word[16*l +: 16] = lane_word(l, word_index);
      end
      #(rx_present_ns[CLUSTER]);
      phy_rx_data = word;
      rx_time[CLUSTER][word_index % RING] = $realtime;
    end
  end

endmodule
