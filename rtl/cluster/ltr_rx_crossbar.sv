// ============================================================================
// ltr_rx_crossbar.sv : 18 physical to 16 logical RX lane steering
// ============================================================================

module ltr_rx_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         map_write,
  input  logic [4:0]   map_index,
  input  logic [4:0]   map_value,
  input  logic         map_load,
  input  logic [287:0] physical_data,
  output logic [255:0] logical_data,
  output logic [79:0]  shadow_map
);

  // ==========================================================================
  // Shadow map and active selects
  // ==========================================================================

  logic [4:0] shadow [16];
  logic [4:0] select [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        shadow[i] <= 5'(i);
        select[i] <= 5'(i);
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (map_write && map_index == 5'(i)) begin
          shadow[i] <= map_value;
        end
        if (map_load) begin
          select[i] <= shadow[i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      shadow_map[5*i +: 5] = shadow[i];
    end
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  // Selects of 18 and up give zero
  logic [255:0] steered;

  always_comb begin
    steered = '0;
    for (int i = 0; i < 16; i++) begin
      for (int physical = 0; physical < 18; physical++) begin
        steered[16*i +: 16] = steered[16*i +: 16]
                            | (physical_data[16*physical +: 16] & {16{select[i] == 5'(physical)}});
      end
    end
  end

  // Output register, stopped outside ACTIVE
  logic output_clk;

  ltr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    logical_data <= steered;
  end

endmodule
