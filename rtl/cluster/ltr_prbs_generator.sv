// ============================================================================
// ltr_prbs_generator.sv : PRBS31 lane generator, 16 bits a cycle
// ============================================================================

module ltr_prbs_generator #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] word
);

  // state[0] is the next bit in time
  logic [30:0] state;
  logic [15:0] following;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      following[k] = state[k] ^ state[k+3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {26'h2AAAAAA, 5'(LANE)};
    end else begin
      state <= {following, state[30:16]};
    end
  end

  assign word = state[15:0];

endmodule
