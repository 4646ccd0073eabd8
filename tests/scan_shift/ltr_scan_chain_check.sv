// ============================================================================
// ltr_scan_chain_check.sv : shifts a pattern through one scan chain
// ============================================================================

`timescale 1ns/1ps

module ltr_scan_chain_check #(
  parameter int PORT    = 0,
  parameter int LENGTH  = 1,
  parameter int LATENCY = 1,
  parameter bit INVERT  = 1'b1,
  parameter int CYCLES  = 1
) (
  input  logic scan_clk,
  input  logic start,
  input  int   offset,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  logic        history [CYCLES];
  logic [31:0] state;
  logic        expected;
  int          latency;
  int          mismatches;
  int          unknowns;
  int          first_error;

  // scan_in moves just after the rising edge and scan_out is sampled just
  // after the falling edge, so falling-edge flops at the head of a chain
  // take their bit half a cycle early.
  initial begin
    scan_in     = 1'b0;
    done        = 1'b0;
    failed      = 1'b0;
    mismatches  = 0;
    unknowns    = 0;
    first_error = -1;
    state       = 32'h9E37_79B9 ^ PORT;
    wait (start);
    latency = LATENCY + offset;

    for (int t = 0; t < CYCLES; t++) begin
      @(posedge scan_clk);
      #1;
      state      = state ^ (state << 13);
      state      = state ^ (state >> 17);
      state      = state ^ (state << 5);
      history[t] = state[0];
      scan_in    = state[0];

      @(negedge scan_clk);
      #1;
      if (t >= latency) begin
        expected = history[t - latency] ^ INVERT;
        if ($isunknown(scan_out)) begin
          unknowns++;
        end else if (scan_out !== expected) begin
          mismatches++;
        end
        if ((unknowns + mismatches) > 0 && first_error < 0) begin
          first_error = t;
        end
      end
    end

    failed = (mismatches + unknowns) > 0;
    if (failed) begin
      $error("chain %0d: %0d flops, latency %0d, %0d mismatches and %0d unknowns, first in cycle %0d",
             PORT, LENGTH, latency, mismatches, unknowns, first_error);
    end else begin
      $display("chain %0d: %0d flops, latency %0d, inverted %0d, %0d bits checked",
               PORT, LENGTH, latency, INVERT, CYCLES - latency);
    end
    done = 1'b1;
  end

endmodule
