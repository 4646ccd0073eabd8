// ============================================================================
// ltr_rx_capture.sv : falling-edge capture of the PHY RX lanes
// ============================================================================

module ltr_rx_capture (
  input  logic         clk,
  input  logic [287:0] phy_rx_data,
  output logic [287:0] captured
);

  // The falling edge puts half a cycle between the PHY's launching edge and
  // capture, so the 40 ps minimum input delay needs no hold buffers.
  always_ff @(negedge clk) begin
    captured <= phy_rx_data;
  end

endmodule
