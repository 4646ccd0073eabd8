// ============================================================================
// ltr_fault_classifier.sv : lane classes, link-up and RX repair map
// ============================================================================

module ltr_fault_classifier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,

  input  logic [5:0]         good_width,
  input  logic [3:0]         good_height,
  input  logic [5:0]         marginal_width,
  input  logic [3:0]         marginal_height,

  input  logic               result_valid,
  input  logic [1:0]         result_cluster,
  input  logic [17:0][5:0]   result_width,
  input  logic [17:0][3:0]   result_low,
  input  logic [17:0][3:0]   result_high,

  output logic [1:0]         cluster,
  output logic               class_write,
  output logic [17:0][1:0]   lane_class,
  output logic               link_up_write,
  output logic               link_up_value,
  output logic               map_wr,
  output logic [4:0]         map_index,
  output logic [4:0]         map_value,
  output logic               done
);

  localparam logic [1:0] CLASS_GOOD     = 2'd0;
  localparam logic [1:0] CLASS_MARGINAL = 2'd1;
  localparam logic [1:0] CLASS_FAILED   = 2'd2;

  // --------------------------------------------------------------------------
  // Lane classes
  // --------------------------------------------------------------------------

  logic [17:0][1:0] class_next;

  always_comb begin
    for (int l = 0; l < 18; l++) begin
      logic [4:0] height;
      logic       opened;
      logic       good;
      logic       marginal;

      height   = {1'b0, result_high[l]} - {1'b0, result_low[l]} + 5'd1;
      opened   = (result_width[l] != '0);
      good     = opened & (result_width[l] >= good_width) & (height >= {1'b0, good_height});
      marginal = opened & (result_width[l] >= marginal_width) & (height >= {1'b0, marginal_height});

      if (good) begin
        class_next[l] = CLASS_GOOD;
      end else if (marginal) begin
        class_next[l] = CLASS_MARGINAL;
      end else begin
        class_next[l] = CLASS_FAILED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      lane_class <= class_next;
      cluster    <= result_cluster;
    end
  end

  // --------------------------------------------------------------------------
  // Usable lanes
  // --------------------------------------------------------------------------

  logic [4:0] failed_count;
  logic       repairable;
  logic       last_cluster;

  always_comb begin
    failed_count = '0;
    for (int l = 0; l < 18; l++) begin
      failed_count = failed_count + {4'd0, lane_class[l][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (class_write) begin
      repairable <= (failed_count <= 5'd2);
    end
  end

  assign last_cluster = (cluster == 2'd3);

  // --------------------------------------------------------------------------
  // Map scan: good lanes ascending, then marginal lanes ascending
  // --------------------------------------------------------------------------

  logic             scanning;
  logic             scan_marginal;
  logic [4:0]       scan_lane;
  logic [31:0][1:0] scan_class;
  logic             candidate;
  logic             map_full;

  // Unused scan positions hold code 3, which no pass selects
  assign scan_class    = {{14{2'b11}}, lane_class};
  assign link_up_value = repairable;
  assign candidate     = (scan_class[scan_lane] == {1'b0, scan_marginal});
  assign map_wr        = scanning & candidate;
  assign map_value     = scan_lane;
  assign map_full      = map_wr & (map_index == 5'd15);

  // With 16 or more usable lanes the scan always fills the map before it
  // runs out of candidates, so it needs no end of its own.
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      class_write   <= 1'b0;
      link_up_write <= 1'b0;
      scanning      <= 1'b0;
      scan_marginal <= 1'b0;
      scan_lane     <= '0;
      map_index     <= '0;
      done          <= 1'b0;
    end else begin
      class_write   <= result_valid;
      link_up_write <= class_write;
      done          <= ((link_up_write & !repairable) | map_full) & last_cluster;

      if (link_up_write && repairable) begin
        scanning      <= 1'b1;
        scan_marginal <= 1'b0;
        scan_lane     <= '0;
        map_index     <= '0;
      end else if (scanning) begin
        if (map_full) begin
          scanning <= 1'b0;
        end
        if (map_wr) begin
          map_index <= map_index + 5'd1;
        end
        if (scan_lane == 5'd17) begin
          scan_lane     <= '0;
          scan_marginal <= 1'b1;
        end else begin
          scan_lane <= scan_lane + 5'd1;
        end
      end
    end
  end

  // Checks start at the first reset, because a random start state need not
  // be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // A map is written only for a repairable cluster, 16 entries at most
  a_map_repairable: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1) || !active)
    map_wr |-> (repairable && (map_index <= 5'd15)));

endmodule
