// ============================================================================
// ltr_prbs_checker.sv : PRBS31 lane checker with saturating error count
// ============================================================================

module ltr_prbs_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] data,
  input  logic        data_valid,
  input  logic        check_en,
  input  logic        reseed,
  input  logic        count_clear,
  input  logic        count_en,
  output logic        lock,
  output logic [5:0]  count
);

  // ==========================================================================
  // Prediction
  // ==========================================================================

  // history[30] is the newest bit. Before lock it holds the received bits,
  // after lock the generated ones.
  logic [30:0] history;
  logic [15:0] expected;
  logic [15:0] mismatch;
  logic        seeded;
  logic        clean;
  logic        locked;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      expected[k] = history[k] ^ history[k+3];
    end
  end

  assign mismatch = data ^ expected;
  assign seeded   = |history;
  assign clean    = seeded && (mismatch == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (data_valid) begin
      history <= {locked ? expected : data, history[30:16]};
    end
  end

  // ==========================================================================
  // Lock
  // ==========================================================================

  logic       lock_next;
  logic [1:0] clean_run;
  logic [1:0] clean_run_next;

  always_comb begin
    lock_next      = locked;
    clean_run_next = clean_run;
    if (!check_en || reseed) begin
      lock_next      = 1'b0;
      clean_run_next = 2'd0;
    end else if (data_valid && !locked) begin
      if (!clean) begin
        clean_run_next = 2'd0;
      end else if (clean_run == 2'd3) begin
        lock_next = 1'b1;
      end else begin
        clean_run_next = clean_run + 2'd1;
      end
    end
  end

  // The port copy of the lock flag carries no other load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      lock      <= 1'b0;
      clean_run <= 2'd0;
    end else begin
      locked    <= lock_next;
      lock      <= lock_next;
      clean_run <= clean_run_next;
    end
  end

  // ==========================================================================
  // Error count
  // ==========================================================================

  logic [4:0] mismatch_ones;
  logic [4:0] error_bits;
  logic       errors_valid;
  logic [6:0] count_sum;

  always_comb begin
    mismatch_ones = 5'd0;
    for (int k = 0; k < 16; k++) begin
      mismatch_ones = mismatch_ones + 5'(mismatch[k]);
    end
  end

  // Errors are registered before they are added, to keep the popcount and
  // the saturating add in separate cycles.
  always_ff @(posedge clk) begin
    error_bits <= mismatch_ones;
  end

  assign count_sum = {1'b0, count} + {2'b00, error_bits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_valid <= 1'b0;
      count        <= 6'd0;
    end else begin
      errors_valid <= check_en && locked && data_valid;

      if (count_clear) begin
        count <= 6'd0;
      end else if (check_en && count_en) begin
        if (!locked) begin
          count <= 6'd63;
        end else if (errors_valid) begin
          count <= count_sum[6] ? 6'd63 : count_sum[5:0];
        end
      end
    end
  end

endmodule
