// ============================================================================
// ltr_tb_pkg.sv : shared state and helpers of the testbench
// ============================================================================

package ltr_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int CLUSTERS     = 4;
  localparam int LANES        = 18;
  localparam int LOGICAL      = 16;
  localparam int GLOBAL_LANES = 72;
  localparam int PHASES       = 32;
  localparam int VREFS        = 16;
  localparam int POINTS       = 512;
  localparam int RING         = 128;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_SEND    = 3'd1;
  localparam logic [2:0] STATE_TRAIN   = 3'd2;
  localparam logic [2:0] STATE_ANALYZE = 3'd3;
  localparam logic [2:0] STATE_CENTER  = 3'd4;
  localparam logic [2:0] STATE_READY   = 3'd5;
  localparam logic [2:0] STATE_ACTIVE  = 3'd6;
  localparam logic [2:0] STATE_FAILED  = 3'd7;

  localparam logic [1:0] CLASS_GOOD     = 2'd0;
  localparam logic [1:0] CLASS_MARGINAL = 2'd1;
  localparam logic [1:0] CLASS_FAILED   = 2'd2;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_LINK_OPEN    = 12'h00C;
  localparam logic [11:0] ADDR_SETTLE       = 12'h010;
  localparam logic [11:0] ADDR_LOCK_TIME    = 12'h014;
  localparam logic [11:0] ADDR_DWELL        = 12'h018;
  localparam logic [11:0] ADDR_TIMEOUT      = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h020;
  localparam logic [11:0] ADDR_REF_VREF     = 12'h024;
  localparam logic [11:0] ADDR_CLASS_LIMITS = 12'h028;
  localparam logic [11:0] ADDR_LINK_UP      = 12'h02C;
  localparam logic [11:0] ADDR_STORE_ADDR   = 12'h030;
  localparam logic [11:0] ADDR_STORE_DATA   = 12'h034;
  localparam logic [11:0] ADDR_POINT        = 12'h038;
  localparam logic [11:0] ADDR_ANALYZE_CYC  = 12'h03C;
  localparam logic [11:0] ADDR_RX_MAP       = 12'h100;
  localparam logic [11:0] ADDR_TX_MAP       = 12'h200;
  localparam logic [11:0] ADDR_CLASS        = 12'h300;
  localparam logic [11:0] ADDR_EYE          = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4C54_5231;

  localparam logic [31:0] CMD_START    = 32'h01;
  localparam logic [31:0] CMD_ABORT    = 32'h02;
  localparam logic [31:0] CMD_BOUNDARY = 32'h04;
  localparam logic [31:0] CMD_SEND     = 32'h08;
  localparam logic [31:0] CMD_CLEAR    = 32'h10;

  localparam int TX_ZERO   = 0;
  localparam int TX_PRBS   = 1;
  localparam int TX_ACTIVE = 2;

  localparam int FAULT_NONE   = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;

  // ==========================================================================
  // Failures
  // ==========================================================================

  int fail_count = 0;
  int check_count = 0;

  function automatic void fail(input string text);
    fail_count++;
    if (fail_count <= 60) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void check(input logic condition, input string text);
    check_count++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  // ==========================================================================
  // Clocks and cycle count
  // ==========================================================================

  real    period_ns = 1.0;
  longint core_cycle = 0;
  logic   clocks_go = 1'b0;

  real    fclk_phase [CLUSTERS];
  real    fclk_duty [CLUSTERS];
  real    fclk_wander_ps [CLUSTERS];
  int     fclk_wander_cycles [CLUSTERS];
  longint wander_start_cycle = 0;
  real    rx_present_ns [CLUSTERS];
  int     channel_margin = 2;

  // ==========================================================================
  // Eyes of the 72 lanes
  // ==========================================================================

  // Pass masks, errors and faults by lane
  logic [15:0] eye_pass [GLOBAL_LANES][PHASES];
  logic [2:0]  eye_errors [GLOBAL_LANES][PHASES][VREFS];
  logic [15:0] error_mask [GLOBAL_LANES];
  int          eye_edge [GLOBAL_LANES];
  int          lane_fault [GLOBAL_LANES];
  logic        far_zero [CLUSTERS];
  int          far_zero_end [CLUSTERS];

  // Lock rule probes by sweep point: an error of probe_mask at a set number
  // of cycles after the point's acknowledge, or zeros on every lane
  int          probe_offset [PHASES][VREFS];
  logic        probe_zero [PHASES][VREFS];
  int          probe_lane_offset [GLOBAL_LANES];
  logic [15:0] probe_mask = 16'h8000;
  longint      probe_cycle [GLOBAL_LANES];
  logic        probe_pending [GLOBAL_LANES];

  // Eye results stated by a case file
  logic                case_given [GLOBAL_LANES];
  ltr_model_pkg::eye_t case_eye [GLOBAL_LANES];

  function automatic void eye_reset_all();
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      for (int point = 0; point < POINTS; point++) begin
        eye_pass[g][point / VREFS]                  = 16'hFFFF;
        eye_errors[g][point / VREFS][point % VREFS] = '0;
      end
      eye_edge[g]   = PHASES;
      error_mask[g] = 16'h0020;
      lane_fault[g] = FAULT_NONE;
      case_given[g] = 1'b0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      far_zero[c]     = 1'b0;
      far_zero_end[c] = 0;
    end
    probes_clear();
  endfunction

  function automatic void probes_clear();
    for (int point = 0; point < POINTS; point++) begin
      probe_offset[point / VREFS][point % VREFS] = -1;
      probe_zero[point / VREFS][point % VREFS]   = 1'b0;
    end
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      probe_lane_offset[g] = 0;
      probe_pending[g]     = 1'b0;
      probe_cycle[g]       = 0;
    end
  endfunction

  function automatic void eye_close(input int lane);
    for (int p = 0; p < PHASES; p++) begin
      eye_pass[lane][p] = '0;
    end
  endfunction

  function automatic logic [15:0] vref_span(input int low, input int high);
    logic [15:0] mask;

    mask = '0;
    for (int v = 0; v < VREFS; v++) begin
      mask[v] = (v >= low && v <= high);
    end
    return mask;
  endfunction

  // Rectangle of phases around the circle
  function automatic void eye_window(input int lane, input int start, input int width,
                                     input int low, input int high);
    for (int k = 0; k < width; k++) begin
      eye_pass[lane][(start + k) % PHASES] |= vref_span(low, high);
    end
  endfunction

  function automatic void eye_column(input int lane, input int phase, input int low, input int high);
    eye_pass[lane][phase % PHASES] |= vref_span(low, high);
  endfunction

  function automatic void eye_cut(input int lane, input int phase, input int vref);
    eye_pass[lane][phase % PHASES][vref] = 1'b0;
  endfunction

  // Eye narrowing towards its sides
  function automatic void eye_diamond(input int lane, input int start, input int width,
                                      input int middle_vref, input int half_height);
    int middle;
    int distance;
    int half;

    middle = (width - 1) / 2;
    for (int k = 0; k < width; k++) begin
      distance = (k > middle) ? k - middle : middle - k;
      half = half_height - distance;
      if (half < 0) begin
        half = 0;
      end
      eye_column(lane, start + k, middle_vref - half < 0 ? 0 : middle_vref - half,
                 middle_vref + half > 15 ? 15 : middle_vref + half);
    end
  endfunction

  function automatic void eye_error_point(input int lane, input int phase, input int vref, input int count);
    eye_errors[lane][phase][vref] = 3'(count);
  endfunction

  // Bits inverted in each error word of a lane, bit 5 unless a case sets more
  function automatic void eye_error_bits(input int lane, input logic [15:0] mask);
    error_mask[lane] = mask;
  endfunction

  function automatic logic [5:0] error_count(input int lane, input int phase, input int vref);
    return 6'(int'(eye_errors[lane][phase][vref]) * $countones(error_mask[lane]));
  endfunction

  function automatic void eye_data_edge(input int lane, input int phase);
    eye_edge[lane] = phase;
  endfunction

  function automatic void eye_stuck(input int lane, input logic value);
    lane_fault[lane] = value ? FAULT_STUCK1 : FAULT_STUCK0;
  endfunction

  // Healthy lane placed by lane number
  function automatic void eye_healthy(input int lane);
    int start;
    int width;
    int low;
    int high;

    start = 3 + (lane * 5) % 7;
    width = 14 + (lane * 3) % 7;
    low   = 2 + lane % 3;
    high  = 12 + (lane / 3) % 3;
    eye_close(lane);
    eye_window(lane, start, width, low, high);
  endfunction

  // Expected store entry of a point
  function automatic logic [6:0] point_value(input int lane, input int phase, input int vref);
    int cluster;

    cluster = lane / LANES;
    if (lane_fault[lane] != FAULT_NONE) begin
      return {1'b0, 6'd63};
    end
    if (phase < far_zero_end[cluster] || probe_zero[phase][vref]) begin
      return {1'b0, 6'd63};
    end
    if (!eye_pass[lane][phase][vref]) begin
      return {1'b0, 6'd63};
    end
    return {1'b1, error_count(lane, phase, vref)};
  endfunction

  function automatic void eye_expect(input int lane, input int start, input int width, input int centre,
                                     input int low, input int high, input int vref_centre);
    case_given[lane]           = 1'b1;
    case_eye[lane].start       = 5'(start);
    case_eye[lane].width       = 6'(width);
    case_eye[lane].centre      = 5'(centre);
    case_eye[lane].vref_low    = 4'(low);
    case_eye[lane].vref_high   = 4'(high);
    case_eye[lane].vref_centre = 4'(vref_centre);
  endfunction

  // ==========================================================================
  // PHY settings and handshake knobs
  // ==========================================================================

  logic [4:0] lane_phase [GLOBAL_LANES];
  logic [3:0] lane_vref [GLOBAL_LANES];

  int     ack_delay_min = 1;
  int     ack_delay_max = 4;
  int     ack_fall_min  = 1;
  int     ack_fall_max  = 4;
  logic   phy_silent = 1'b0;
  logic   phy_hold_ack = 1'b0;
  logic   phy_drop_allowed = 1'b0;
  int     phy_dropped = 0;
  int     phy_requests = 0;

  int     sweep_next = -1;
  longint sweep_ack_cycle = 0;
  longint sweep_period = 0;
  longint last_sweep_ack_cycle = 0;
  longint first_centre_req_cycle = 0;
  longint req_rise_cycle = 0;

  int     centre_lane [GLOBAL_LANES];
  int     centre_total = 0;
  int     centre_next = -1;

  // Single bit errors by clk_core cycle
  longint error_cycle [GLOBAL_LANES][4];
  int     error_pending [GLOBAL_LANES];

  // ==========================================================================
  // Crossbar maps as software and the classifier leave them
  // ==========================================================================

  logic [4:0] rx_shadow [CLUSTERS][LOGICAL];
  logic [4:0] tx_shadow [CLUSTERS][LANES];
  logic [4:0] rx_active [CLUSTERS][LOGICAL];
  logic [4:0] tx_active [CLUSTERS][LANES];
  logic [4:0] tx_before [CLUSTERS][LANES];

  // Flat loops over all 72 lanes keep these short in the simulator, which
  // unrolls loops of 64 turns or fewer.
  function automatic void maps_reset();
    int c;
    int j;

    for (int index = 0; index < CLUSTERS * LANES; index++) begin
      c = index / LANES;
      j = index % LANES;
      if (j < LOGICAL) begin
        rx_shadow[c][j] = 5'(j);
        rx_active[c][j] = 5'(j);
      end
      tx_shadow[c][j] = (j < LOGICAL) ? 5'(j) : 5'd31;
      tx_active[c][j] = tx_shadow[c][j];
      tx_before[c][j] = tx_shadow[c][j];
    end
  endfunction

  function automatic void maps_boundary();
    int c;
    int j;

    for (int index = 0; index < CLUSTERS * LANES; index++) begin
      c = index / LANES;
      j = index % LANES;
      if (j < LOGICAL) begin
        rx_active[c][j] = rx_shadow[c][j];
      end
      tx_before[c][j] = tx_active[c][j];
      tx_active[c][j] = tx_shadow[c][j];
    end
  endfunction

  // TX map inverse to the RX map
  function automatic void tx_map_inverse(input int cluster, input logic [4:0] spare_select);
    for (int j = 0; j < LANES; j++) begin
      tx_shadow[cluster][j] = spare_select;
    end
    for (int i = 0; i < LOGICAL; i++) begin
      if (rx_shadow[cluster][i] < 5'd18) begin
        tx_shadow[cluster][rx_shadow[cluster][i]] = 5'(i);
      end
    end
  endfunction

  // ==========================================================================
  // Software settings and expected analysis
  // ==========================================================================

  int          reg_settle = 16;
  int          reg_lock_time = 16;
  int          reg_dwell = 256;
  logic [5:0]  reg_threshold = 6'd0;
  logic [3:0]  reg_ref_vref = 4'd8;
  logic [5:0]  reg_good_width = 6'd8;
  logic [3:0]  reg_good_height = 4'd4;
  logic [5:0]  reg_marginal_width = 6'd4;
  logic [3:0]  reg_marginal_height = 4'd2;

  ltr_model_pkg::eye_t expected_eye [GLOBAL_LANES];
  logic [1:0]          expected_class [GLOBAL_LANES];
  logic [4:0]          expected_map [CLUSTERS][LOGICAL];
  logic [CLUSTERS-1:0] expected_link_up = '0;

  function automatic void settings_reset();
    reg_settle          = 16;
    reg_lock_time       = 16;
    reg_dwell           = 256;
    reg_threshold       = 6'd0;
    reg_ref_vref        = 4'd8;
    reg_good_width      = 6'd8;
    reg_good_height     = 4'd4;
    reg_marginal_width  = 6'd4;
    reg_marginal_height = 4'd2;
  endfunction

  // Catalogue of usable shapes, spread over the 18 eye engines by the case
  // files. Vref ranges follow the reference Vref of the run.
  localparam int EYE_SHAPES = 16;

  int shape_offset = 0;

  function automatic void eye_shape(input int lane, input int kind);
    int r;

    r = int'(reg_ref_vref);
    eye_close(lane);
    case (kind % EYE_SHAPES)
      1: begin
        eye_window(lane, 2, 5, r - 4, r + 4);
        eye_window(lane, 18, 9, r - 4, r + 4);
      end
      2: begin
        eye_window(lane, 3, 10, r - 5, r + 4);
        eye_window(lane, 20, 6, r - 5, r + 4);
      end
      3: begin
        eye_window(lane, 4, 8, r - 3, r + 3);
        eye_window(lane, 18, 8, r - 3, r + 3);
      end
      4: begin
        eye_window(lane, 28, 8, r - 2, r + 3);
        eye_window(lane, 12, 8, r - 2, r + 3);
      end
      5: begin
        eye_window(lane, 20, 16, r - 4, r + 4);
        eye_column(lane, 2, r - 6, r + 6);
        eye_data_edge(lane, 30);
      end
      6: begin
        eye_window(lane, 0, 32, 1, 14);
        eye_column(lane, 20, 0, 15);
      end
      7: begin
        eye_window(lane, 0, 12, r - 4, r + 5);
        eye_window(lane, 25, 6, r - 4, r + 5);
      end
      8: begin
        eye_window(lane, 20, 12, r - 3, r + 4);
        eye_window(lane, 1, 5, r - 3, r + 4);
      end
      9: begin
        eye_diamond(lane, 5, 19, r, 6);
      end
      10: begin
        eye_window(lane, 8, 14, r - 2, r + 2);
        eye_column(lane, 10, r - 4, r + 4);
        eye_column(lane, 16, r - 2, r + 6);
      end
      11: begin
        eye_window(lane, 6, 14, r - 2, r + 2);
        eye_column(lane, 12, r - 5, r + 5);
        eye_cut(lane, 12, r + 2);
      end
      12: begin
        eye_window(lane, 9 + lane % 16, 31, r - 4, r + 4);
        eye_column(lane, 0, r - 6, r + 6);
        eye_column(lane, 5, r - 5, r + 7);
      end
      13: begin
        eye_window(lane, 9, 14, r, 15);
      end
      14: begin
        eye_window(lane, 26, 16, r - 2, r + 2);
        eye_column(lane, 28, r - 4, r + 3);
        eye_column(lane, 4, r - 3, r + 4);
      end
      15: begin
        eye_window(lane, 6, 14, r, r + 1);
      end
      default: begin
        eye_healthy(lane);
      end
    endcase
  endfunction

  // Model results of a full training
  function automatic void compute_expectations();
    logic [6:0] point [PHASES][VREFS];
    logic [1:0] classes [LANES];
    logic [4:0] map [LOGICAL];
    int         lane;

    centre_total = 0;
    for (lane = 0; lane < GLOBAL_LANES; lane++) begin
      for (int index = 0; index < POINTS; index++) begin
        point[index / VREFS][index % VREFS] = point_value(lane, index / VREFS, index % VREFS);
      end
      expected_eye[lane]   = ltr_model_pkg::eye_center(point, reg_threshold, reg_ref_vref);
      expected_class[lane] = ltr_model_pkg::lane_class(expected_eye[lane], reg_good_width,
                                                       reg_good_height, reg_marginal_width,
                                                       reg_marginal_height);
      if (expected_class[lane] != CLASS_FAILED) begin
        centre_lane[centre_total] = lane;
        centre_total++;
      end
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      for (int l = 0; l < LANES; l++) begin
        classes[l] = expected_class[c * LANES + l];
      end
      expected_link_up[c] = ltr_model_pkg::build_rx_map(classes, map);
      for (int i = 0; i < LOGICAL; i++) begin
        expected_map[c][i] = expected_link_up[c] ? map[i] : rx_shadow[c][i];
      end
    end
  endfunction

  // ==========================================================================
  // Generator reference
  // ==========================================================================

  // gen_ring holds the word that each generator gives in clk_core cycle n,
  // counted from the cycle in which the bench released rst_core_n. The
  // design's own start lies a fixed number of cycles later, which the TX
  // monitor finds once and then holds.
  logic [30:0] gen_state [LANES];
  logic [15:0] gen_ring [LANES][RING];
  longint      gen_first = 0;
  int          gen_delay = -1;

  function automatic void gen_restart(input longint cycle);
    for (int j = 0; j < LANES; j++) begin
      gen_state[j] = {26'h2AAAAAA, 5'(j)};
    end
    gen_first = cycle;
    gen_delay = -1;
  endfunction

  function automatic void gen_step(input longint cycle);
    logic [30:0] state;

    for (int j = 0; j < LANES; j++) begin
      state = gen_state[j];
      gen_ring[j][cycle % RING] = ltr_model_pkg::prbs31_next_word(state);
      gen_state[j] = state;
    end
  endfunction

  function automatic logic [15:0] gen_word(input int lane, input longint cycle);
    return gen_ring[lane][cycle % RING];
  endfunction

  // ==========================================================================
  // Pins seen by the PHY model
  // ==========================================================================

  logic [287:0] tx_pins [CLUSTERS][RING];
  real          rx_time [CLUSTERS][RING];
  longint       tx_pins_last = 0;

  // ==========================================================================
  // Port expectations and traffic figures
  // ==========================================================================

  // Ports allowed or expected open
  logic   tx_allow [CLUSTERS];
  logic   tx_expect [CLUSTERS];
  logic   rx_allow [CLUSTERS];
  logic   rx_expect [CLUSTERS];
  logic   rx_drop_allowed [CLUSTERS];
  logic   rx_realign [CLUSTERS];
  int     tx_valid_percent [CLUSTERS];

  int tx_mode [CLUSTERS];
  int tx_mode_next [CLUSTERS];
  logic     tx_window [CLUSTERS];
  logic     tx_closing [CLUSTERS];
  longint   tx_switch_cycle [CLUSTERS];

  logic   measure_on = 1'b0;
  longint measure_cycles = 0;
  longint measure_tx_words [CLUSTERS];
  longint measure_rx_words [CLUSTERS];
  int     rx_latency_max = 0;
  int     tx_latency_seen = -1;
  int     rx_slips [CLUSTERS];
  longint rx_words_checked [CLUSTERS];
  longint tx_words_checked [CLUSTERS];

  function automatic void ports_closed_all();
    for (int c = 0; c < CLUSTERS; c++) begin
      tx_allow[c]        = 1'b0;
      tx_expect[c]       = 1'b0;
      rx_allow[c]        = 1'b0;
      rx_expect[c]       = 1'b0;
      rx_drop_allowed[c] = 1'b0;
      rx_realign[c]      = 1'b1;
    end
  endfunction

  function automatic void tx_mode_force(input int cluster, input int mode);
    tx_mode[cluster]      = mode;
    tx_mode_next[cluster] = mode;
    tx_window[cluster]    = 1'b0;
    tx_closing[cluster]   = 1'b0;
  endfunction

  // A window into mission mode follows maps_boundary, which keeps the
  // previous selects in tx_before. Any other window keeps the selects.
  function automatic void tx_mode_expect(input logic [CLUSTERS-1:0] clusters, input int mode);
    int c;
    int j;

    for (int index = 0; index < CLUSTERS * LANES; index++) begin
      c = index / LANES;
      j = index % LANES;
      if (clusters[c]) begin
        if (mode != TX_ACTIVE) begin
          tx_before[c][j] = tx_active[c][j];
        end
        tx_mode_next[c]    = mode;
        tx_window[c]       = 1'b1;
        tx_closing[c]      = 1'b0;
        tx_switch_cycle[c] = -1;
      end
    end
  endfunction

  function automatic void bench_init();
    eye_reset_all();
    settings_reset();
    maps_reset();
    ports_closed_all();
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      lane_phase[g]    = 5'd0;
      lane_vref[g]     = 4'd8;
      error_pending[g] = 0;
      for (int k = 0; k < 4; k++) begin
        error_cycle[g][k] = 0;
      end
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      fclk_phase[c]         = 0.0;
      fclk_duty[c]          = 0.5;
      fclk_wander_ps[c]     = 0.0;
      fclk_wander_cycles[c] = 0;
      rx_present_ns[c]      = 0.2;
      tx_valid_percent[c]   = 100;
      tx_mode_force(c, TX_ZERO);
      tx_switch_cycle[c]    = -1;
      measure_tx_words[c]   = 0;
      measure_rx_words[c]   = 0;
      rx_slips[c]           = 0;
      rx_words_checked[c]   = 0;
      tx_words_checked[c]   = 0;
      for (int k = 0; k < RING; k++) begin
        tx_pins[c][k] = '0;
        rx_time[c][k] = 0.0;
      end
    end
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < RING; k++) begin
        gen_ring[j][k] = '0;
      end
    end
    gen_restart(0);
  endfunction

endpackage
