// ============================================================================
// ltr_clock_mux.sv : functional or scan clock select
// ============================================================================

module ltr_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_b;

  // Kit AND-OR cells, since ASAP7 has no mux cell. scan_mode is static.
  INVx2_ASAP7_75t_R u_inv (
    .A (scan_mode),
    .Y (scan_mode_b)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (clk_func),
    .A2 (scan_mode_b),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
