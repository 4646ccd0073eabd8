// ============================================================================
// ltr_model_pkg.sv : reference model of lane training and repair
// ============================================================================

package ltr_model_pkg;

  // ==========================================================================
  // Latencies
  // ==========================================================================

  localparam int RX_LATENCY_MAX = 8;
  localparam int TX_LATENCY     = 3;

  // ==========================================================================
  // Eye result of one lane
  // ==========================================================================

  typedef struct packed {
    logic [4:0] start;
    logic [5:0] width;
    logic [4:0] centre;
    logic [3:0] vref_low;
    logic [3:0] vref_high;
    logic [3:0] vref_centre;
  } eye_t;

  // ==========================================================================
  // PRBS31
  // ==========================================================================

  // The state holds the next 31 sequence bits, bit 0 first in time, so a
  // generator seeded with S sends S[15:0] as its first word.
  function automatic logic [15:0] prbs31_next_word(inout logic [30:0] state);
    logic [15:0] word;
    logic [46:0] bits;

    bits[30:0] = state;
    for (int n = 31; n < 47; n++) begin
      bits[n] = bits[n-31] ^ bits[n-28];
    end

    word  = bits[15:0];
    state = bits[46:16];
    return word;
  endfunction

  // ==========================================================================
  // Eye centre
  // ==========================================================================

  function automatic eye_t eye_center(input logic [6:0] point [32][16],
                                      input logic [5:0] threshold,
                                      input logic [3:0] ref_vref);
    eye_t        eye;
    logic        passes [32][16];
    logic        open [32];
    int          open_count;
    int          best_start;
    int          best_width;
    int          best_low;
    int          best_high;
    int          best_height;

    // pass table
    for (int p = 0; p < 32; p++) begin
      for (int v = 0; v < 16; v++) begin
        passes[p][v] = point[p][v][6] && (point[p][v][5:0] <= threshold) && (point[p][v][5:0] != 6'd63);
      end
      open[p] = passes[p][ref_vref];
    end

    // widest circular run
    open_count = 0;
    for (int p = 0; p < 32; p++) begin
      if (open[p]) begin
        open_count++;
      end
    end

    best_start = 0;
    best_width = 0;
    if (open_count == 32) begin
      best_width = 32;
    end else begin
      for (int start = 0; start < 32; start++) begin
        int width;

        if (!open[start] || open[(start + 31) % 32]) begin
          continue;
        end

        width = 0;
        while (open[(start + width) % 32]) begin
          width++;
        end
        if (width > best_width) begin
          best_start = start;
          best_width = width;
        end
      end
    end

    eye = '0;
    if (best_width == 0) begin
      return eye;
    end

    // tallest Vref range around the reference
    best_low    = 0;
    best_high   = 0;
    best_height = 0;
    for (int offset = 0; offset < best_width; offset++) begin
      int p;

      p = (best_start + offset) % 32;
      for (int low = 0; low <= int'(ref_vref); low++) begin
        for (int high = int'(ref_vref); high < 16; high++) begin
          logic all_pass;

          all_pass = 1'b1;
          for (int v = low; v <= high; v++) begin
            if (!passes[p][v]) begin
              all_pass = 1'b0;
            end
          end
          if (all_pass && (high - low + 1) > best_height) begin
            best_low    = low;
            best_high   = high;
            best_height = high - low + 1;
          end
        end
      end
    end

    eye.start       = best_start[4:0];
    eye.width       = best_width[5:0];
    eye.centre      = 5'((best_start + (best_width - 1) / 2) % 32);
    eye.vref_low    = best_low[3:0];
    eye.vref_high   = best_high[3:0];
    eye.vref_centre = 4'((best_low + best_high) / 2);
    return eye;
  endfunction

  // ==========================================================================
  // Lane class and repair map
  // ==========================================================================

  function automatic logic [1:0] lane_class(input eye_t       eye,
                                            input logic [5:0] good_width,
                                            input logic [3:0] good_height,
                                            input logic [5:0] marginal_width,
                                            input logic [3:0] marginal_height);
    int width;
    int height;

    width  = int'(eye.width);
    height = int'(eye.vref_high) - int'(eye.vref_low) + 1;

    if (width == 0) begin
      return 2'd2;
    end
    if (width >= int'(good_width) && height >= int'(good_height)) begin
      return 2'd0;
    end
    if (width >= int'(marginal_width) && height >= int'(marginal_height)) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // Entries past the usable lanes select zero (31). When 0 is returned the
  // caller keeps its previous map, as the classifier does.
  function automatic logic build_rx_map(input  logic [1:0] classes [18],
                                        output logic [4:0] map [16]);
    int count;

    for (int i = 0; i < 16; i++) begin
      map[i] = 5'd31;
    end

    count = 0;
    for (int wanted = 0; wanted < 2; wanted++) begin
      for (int lane = 0; lane < 18; lane++) begin
        if (int'(classes[lane]) == wanted) begin
          if (count < 16) begin
            map[count] = 5'(lane);
          end
          count++;
        end
      end
    end

    return count >= 16;
  endfunction

  // ==========================================================================
  // Crossbars
  // ==========================================================================

  function automatic logic [15:0] rx_crossbar_lane(input logic [15:0] physical [18],
                                                   input logic [4:0]  select);
    if (select < 5'd18) begin
      return physical[select];
    end
    return '0;
  endfunction

  function automatic logic [15:0] tx_crossbar_lane(input logic [15:0] logical [16],
                                                   input logic [15:0] generator,
                                                   input logic [4:0]  select);
    if (select < 5'd16) begin
      return logical[select[3:0]];
    end
    if (select == 5'd16) begin
      return generator;
    end
    return '0;
  endfunction

endpackage
