// ============================================================================
// ltr_eye_center.sv : store read pass and 18 lane engines
// ============================================================================

module ltr_eye_center (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               active,
  input  logic [5:0]         threshold,
  input  logic [3:0]         ref_vref,

  output logic               store_read,
  output logic [2:0]         store_sram,
  output logic [7:0]         store_addr,
  input  logic [125:0]       store_data,

  output logic               analysis_start,
  output logic               result_valid,
  output logic [1:0]         result_cluster,
  output logic [17:0][4:0]   result_start,
  output logic [17:0][5:0]   result_width,
  output logic [17:0][3:0]   result_low,
  output logic [17:0][3:0]   result_high
);

  // Store data arrive three cycles after the read, and the lane's point
  // check adds one more, so the point stage runs four cycles behind.
  localparam int POINT_DELAY = 4;

  // --------------------------------------------------------------------------
  // Read pass: cluster, phase, then Vref, one word a cycle
  // --------------------------------------------------------------------------

  logic        started;
  logic        reading;
  logic [10:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      started    <= 1'b0;
      reading    <= 1'b0;
      read_index <= '0;
    end else if (!started) begin
      started <= 1'b1;
      reading <= 1'b1;
    end else if (reading) begin
      read_index <= read_index + 11'd1;
      if (read_index == 11'd2047) begin
        reading <= 1'b0;
      end
    end
  end

  assign analysis_start = active & !started;
  assign store_read     = reading & active;
  assign store_sram     = read_index[10:8];
  assign store_addr     = read_index[7:0];

  // --------------------------------------------------------------------------
  // Lane engine controls
  // --------------------------------------------------------------------------

  // The controls below lead the lane stages by one cycle, and every lane
  // registers its own copy.
  logic [POINT_DELAY-1:0] read_pipe;
  logic                   point_next;
  logic                   point_valid;
  logic [10:0]            point_index;
  logic [10:0]            next_index;
  logic                   phase_end_next;
  logic                   phase_end;
  logic [4:0]             phase;
  logic                   cluster_end_next;
  logic                   cluster_end;

  assign point_next       = read_pipe[POINT_DELAY-2];
  assign point_valid      = read_pipe[POINT_DELAY-1];
  assign next_index       = point_valid ? point_index + 11'd1 : point_index;
  assign phase_end_next   = point_valid & (point_index[3:0] == 4'd15);
  assign cluster_end_next = phase_end & (phase == 5'd31);

  // Phase and cluster are held from the last point of a phase, so they stay
  // valid through the phase and cluster stages while the next points arrive.
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      read_pipe      <= '0;
      point_index    <= '0;
      phase_end      <= 1'b0;
      phase          <= '0;
      result_cluster <= '0;
      cluster_end    <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      read_pipe    <= {read_pipe[POINT_DELAY-2:0], reading};
      point_index  <= next_index;
      phase_end    <= phase_end_next;
      cluster_end  <= cluster_end_next;
      result_valid <= cluster_end;
      if (phase_end_next) begin
        phase          <= point_index[8:4];
        result_cluster <= point_index[10:9];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane engines, clocked only while the analysis runs
  // --------------------------------------------------------------------------

  logic lane_clk;

  ltr_clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar l = 0; l < 18; l++) begin : lane
    ltr_eye_lane u_lane (
      .clk              (lane_clk),
      .threshold        (threshold),
      .ref_vref         (ref_vref),
      .lock             (store_data[7*l+6]),
      .count            (store_data[7*l+5:7*l]),
      .point_next       (point_next),
      .vref_next        (next_index[3:0]),
      .phase_end_next   (phase_end_next),
      .phase            (phase),
      .cluster_end_next (cluster_end_next),
      .start            (result_start[l]),
      .width            (result_width[l]),
      .low              (result_low[l]),
      .high             (result_high[l])
    );
  end

endmodule
