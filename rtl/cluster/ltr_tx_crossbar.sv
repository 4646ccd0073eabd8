// ============================================================================
// ltr_tx_crossbar.sv : 16 logical to 18 physical TX lane steering
// ============================================================================

module ltr_tx_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] adp_tx_data,
  input  logic         adp_tx_valid,
  input  logic         adp_tx_ready,
  input  logic         send_data,
  input  logic         send_pattern,
  input  logic [287:0] pattern_data,
  input  logic         map_write,
  input  logic [4:0]   map_index,
  input  logic [4:0]   map_value,
  input  logic         map_load,
  output logic [287:0] phy_tx_data,
  output logic [89:0]  shadow_map
);

  // ==========================================================================
  // Shadow map and active selects
  // ==========================================================================

  // Reset map: physical j sends logical j, the two spares send zero
  logic [4:0] shadow [18];
  logic [4:0] select [18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 18; j++) begin
        shadow[j] <= (j < 16) ? 5'(j) : 5'd31;
        select[j] <= (j < 16) ? 5'(j) : 5'd31;
      end
    end else begin
      for (int j = 0; j < 18; j++) begin
        if (map_write && map_index == 5'(j)) begin
          shadow[j] <= map_value;
        end
        if (map_load) begin
          select[j] <= shadow[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      shadow_map[5*j +: 5] = shadow[j];
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Zero unless a word is accepted
  logic [255:0] accepted;
  logic         taken;

  always_ff @(posedge clk) begin
    accepted <= adp_tx_data & {256{adp_tx_valid && adp_tx_ready}};
    taken    <= adp_tx_valid && adp_tx_ready;
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  // send_data falls one edge ahead of adp_tx_ready, so the last two words
  // accepted in ACTIVE take the active selects by their own flag.
  logic         data_mode;
  logic [16:0]  source [18];
  logic [287:0] steered;
  logic [287:0] steered_q;

  assign data_mode = send_data || taken;

  // Per physical lane: logical lanes 0 to 15, then its own generator
  always_comb begin
    for (int j = 0; j < 18; j++) begin
      for (int i = 0; i < 16; i++) begin
        source[j][i] = data_mode && (select[j] == 5'(i));
      end
      source[j][16] = data_mode ? (select[j] == 5'd16) : send_pattern;
    end
  end

  always_comb begin
    steered = '0;
    for (int j = 0; j < 18; j++) begin
      for (int i = 0; i < 16; i++) begin
        steered[16*j +: 16] = steered[16*j +: 16]
                            | (accepted[16*i +: 16] & {16{source[j][i]}});
      end
      steered[16*j +: 16] = steered[16*j +: 16]
                          | (pattern_data[16*j +: 16] & {16{source[j][16]}});
    end
  end

  always_ff @(posedge clk) begin
    steered_q <= steered;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    phy_tx_data <= steered_q;
  end

endmodule
