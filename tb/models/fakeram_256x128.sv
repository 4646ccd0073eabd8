// ============================================================================
// fakeram_256x128.sv : simulation model of the kit's 256x128 SRAM
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Read before write, registered. With the chip enable low the output is
  // not defined, so the model drives a marker that no real word holds.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {4{32'hDEAD_BEEF}};
    end
  end

endmodule
