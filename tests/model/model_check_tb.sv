// ============================================================================
// model_check_tb.sv : self-check of the reference model
// ============================================================================

module model_check_tb;

  import ltr_model_pkg::*;

  localparam logic [6:0] PASS_POINT = {1'b1, 6'd0};
  localparam logic [6:0] FAIL_POINT = {1'b1, 6'd63};

  logic [6:0] point [32][16];
  int         errors;
  int         checks;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fill_points(input logic [6:0] value);
    for (int p = 0; p < 32; p++) begin
      for (int v = 0; v < 16; v++) begin
        point[p][v] = value;
      end
    end
  endtask

  task automatic set_points(input int first_phase, input int last_phase,
                            input int low, input int high, input logic [6:0] value);
    for (int p = first_phase; p <= last_phase; p++) begin
      for (int v = low; v <= high; v++) begin
        point[p][v] = value;
      end
    end
  endtask

  function automatic eye_t make_eye(input int start, input int width, input int centre,
                                    input int low, input int high, input int vref_centre);
    eye_t eye;

    eye.start       = 5'(start);
    eye.width       = 6'(width);
    eye.centre      = 5'(centre);
    eye.vref_low    = 4'(low);
    eye.vref_high   = 4'(high);
    eye.vref_centre = 4'(vref_centre);
    return eye;
  endfunction

  task automatic check_eye(input string name, input logic [5:0] threshold,
                           input logic [3:0] ref_vref, input eye_t expected);
    eye_t got;

    got = eye_center(point, threshold, ref_vref);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s: got start %0d width %0d centre %0d vref %0d..%0d centre %0d",
               name, got.start, got.width, got.centre, got.vref_low, got.vref_high, got.vref_centre);
      $display("         %s: expected start %0d width %0d centre %0d vref %0d..%0d centre %0d",
               name, expected.start, expected.width, expected.centre,
               expected.vref_low, expected.vref_high, expected.vref_centre);
    end
  endtask

  task automatic check_value(input string name, input int got, input int expected);
    checks++;
    if (got != expected) begin
      errors++;
      $display("MISMATCH %s: got %0d, expected %0d", name, got, expected);
    end
  endtask

  // ==========================================================================
  // Eye centre cases
  // ==========================================================================

  task automatic eye_cases();

    // two windows, the later one wider
    fill_points(FAIL_POINT);
    set_points(2, 6, 4, 12, PASS_POINT);
    set_points(20, 27, 4, 12, PASS_POINT);
    check_eye("two_windows", 6'd0, 4'd8, make_eye(20, 8, 23, 4, 12, 8));

    // window wrapping from phase 31 to 0
    fill_points(FAIL_POINT);
    set_points(21, 31, 6, 10, PASS_POINT);
    set_points(0, 18, 6, 10, PASS_POINT);
    check_eye("wrapping", 6'd0, 4'd8, make_eye(21, 30, 3, 6, 10, 8));

    // eye narrowing towards its sides, with a passing island below the reference
    fill_points(FAIL_POINT);
    for (int p = 10; p <= 22; p++) begin
      int side;

      side = (p - 10 < 22 - p) ? p - 10 : 22 - p;
      set_points(p, p, 8 - ((side < 3) ? side : 3), 8 + side, PASS_POINT);
    end
    set_points(16, 16, 0, 2, PASS_POINT);
    check_eye("narrowing", 6'd0, 4'd8, make_eye(10, 13, 16, 5, 14, 9));

    // every phase open
    fill_points(PASS_POINT);
    check_eye("all_open", 6'd0, 4'd8, make_eye(0, 32, 15, 0, 15, 7));

    // passes only away from the reference
    fill_points(FAIL_POINT);
    set_points(0, 31, 3, 3, PASS_POINT);
    check_eye("none_open", 6'd0, 4'd8, make_eye(0, 0, 0, 0, 0, 0));

    // a saturated count fails at the highest threshold
    fill_points(FAIL_POINT);
    check_eye("saturated", 6'd63, 4'd8, make_eye(0, 0, 0, 0, 0, 0));

    fill_points(FAIL_POINT);
    set_points(0, 9, 7, 9, {1'b1, 6'd62});
    check_eye("count_62", 6'd63, 4'd8, make_eye(0, 10, 4, 7, 9, 8));

    // equal widths, including one that wraps and starts at 30
    fill_points(FAIL_POINT);
    set_points(30, 31, 8, 8, PASS_POINT);
    set_points(0, 1, 8, 8, PASS_POINT);
    set_points(12, 15, 8, 8, PASS_POINT);
    check_eye("equal_width", 6'd0, 4'd8, make_eye(12, 4, 13, 8, 8, 8));

    // threshold boundary and lock bit
    fill_points(FAIL_POINT);
    set_points(0, 7, 8, 8, {1'b1, 6'd5});
    set_points(8, 15, 8, 8, {1'b1, 6'd6});
    set_points(16, 27, 8, 8, {1'b0, 6'd0});
    check_eye("threshold", 6'd5, 4'd8, make_eye(0, 8, 3, 8, 8, 8));

    // equal heights, the first from the window's start wins
    fill_points(FAIL_POINT);
    set_points(28, 31, 8, 8, PASS_POINT);
    set_points(0, 3, 8, 8, PASS_POINT);
    set_points(30, 30, 6, 10, PASS_POINT);
    set_points(1, 1, 7, 11, PASS_POINT);
    check_eye("equal_height", 6'd0, 4'd8, make_eye(28, 8, 31, 6, 10, 8));

    // other reference Vref
    fill_points(FAIL_POINT);
    set_points(5, 9, 0, 3, PASS_POINT);
    set_points(5, 9, 5, 15, PASS_POINT);
    check_eye("low_reference", 6'd0, 4'd2, make_eye(5, 5, 7, 0, 3, 1));
  endtask

  // ==========================================================================
  // Lane class cases
  // ==========================================================================

  task automatic class_cases();
    check_value("class_good",          int'(lane_class(make_eye(0, 8, 3, 6, 9, 7),    6'd8, 4'd4, 6'd4, 4'd2)), 0);
    check_value("class_narrow",        int'(lane_class(make_eye(0, 7, 3, 0, 15, 7),   6'd8, 4'd4, 6'd4, 4'd2)), 1);
    check_value("class_short",         int'(lane_class(make_eye(0, 10, 4, 7, 9, 8),   6'd8, 4'd4, 6'd4, 4'd2)), 1);
    check_value("class_marginal_edge", int'(lane_class(make_eye(0, 4, 1, 7, 8, 7),    6'd8, 4'd4, 6'd4, 4'd2)), 1);
    check_value("class_too_narrow",    int'(lane_class(make_eye(0, 3, 1, 0, 15, 7),   6'd8, 4'd4, 6'd4, 4'd2)), 2);
    check_value("class_too_short",     int'(lane_class(make_eye(0, 32, 15, 8, 8, 8),  6'd8, 4'd4, 6'd4, 4'd2)), 2);
    check_value("class_closed",        int'(lane_class(make_eye(0, 0, 0, 0, 0, 0),    6'd0, 4'd0, 6'd0, 4'd0)), 2);
  endtask

  // ==========================================================================
  // Repair map cases
  // ==========================================================================

  task automatic map_cases();
    logic [1:0] classes [18];
    logic [4:0] map [16];
    logic       repairable;
    int         expected [16];

    // lane 3 failed and lane 5 marginal leave exactly 16 good lanes
    for (int lane = 0; lane < 18; lane++) begin
      classes[lane] = 2'd0;
    end
    classes[3] = 2'd2;
    classes[5] = 2'd1;
    repairable = build_rx_map(classes, map);
    expected   = '{0, 1, 2, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17};
    check_value("map_16_good", int'(repairable), 1);
    for (int i = 0; i < 16; i++) begin
      check_value($sformatf("map_16_good[%0d]", i), int'(map[i]), expected[i]);
    end

    // marginal lanes fill in after the good ones
    classes[3] = 2'd1;
    classes[7] = 2'd2;
    classes[9] = 2'd2;
    repairable = build_rx_map(classes, map);
    expected   = '{0, 1, 2, 4, 6, 8, 10, 11, 12, 13, 14, 15, 16, 17, 3, 5};
    check_value("map_marginal", int'(repairable), 1);
    for (int i = 0; i < 16; i++) begin
      check_value($sformatf("map_marginal[%0d]", i), int'(map[i]), expected[i]);
    end

    // three failed lanes cannot be repaired
    classes[3] = 2'd2;
    repairable = build_rx_map(classes, map);
    check_value("map_unrepairable", int'(repairable), 0);
  endtask

  // ==========================================================================
  // Crossbar cases
  // ==========================================================================

  task automatic crossbar_cases();
    logic [15:0] physical [18];
    logic [15:0] logical [16];

    for (int lane = 0; lane < 18; lane++) begin
      physical[lane] = 16'hA000 + 16'(lane);
    end
    for (int lane = 0; lane < 16; lane++) begin
      logical[lane] = 16'h5000 + 16'(lane);
    end

    check_value("rx_select_0",  int'(rx_crossbar_lane(physical, 5'd0)),  'hA000);
    check_value("rx_select_17", int'(rx_crossbar_lane(physical, 5'd17)), 'hA011);
    check_value("rx_select_18", int'(rx_crossbar_lane(physical, 5'd18)), 0);
    check_value("rx_select_31", int'(rx_crossbar_lane(physical, 5'd31)), 0);

    check_value("tx_select_5",  int'(tx_crossbar_lane(logical, 16'hBEEF, 5'd5)),  'h5005);
    check_value("tx_select_15", int'(tx_crossbar_lane(logical, 16'hBEEF, 5'd15)), 'h500F);
    check_value("tx_select_16", int'(tx_crossbar_lane(logical, 16'hBEEF, 5'd16)), 'hBEEF);
    check_value("tx_select_17", int'(tx_crossbar_lane(logical, 16'hBEEF, 5'd17)), 0);
    check_value("tx_select_31", int'(tx_crossbar_lane(logical, 16'hBEEF, 5'd31)), 0);
  endtask

  // ==========================================================================
  // PRBS31 against a bit-serial sequence
  // ==========================================================================

  task automatic prbs_cases();
    localparam int WORDS = 300;

    logic        sequence_bits [18][31 + 16 * WORDS];
    logic [30:0] state [18];
    logic [30:0] lane_state;
    logic [15:0] word;
    logic [15:0] expected;
    int          mismatches;

    for (int lane = 0; lane < 18; lane++) begin
      state[lane] = {26'h2AAAAAA, 5'(lane)};
      for (int n = 0; n < 31; n++) begin
        sequence_bits[lane][n] = state[lane][n];
      end
      for (int n = 31; n < 31 + 16 * WORDS; n++) begin
        sequence_bits[lane][n] = sequence_bits[lane][n-31] ^ sequence_bits[lane][n-28];
      end
    end

    mismatches = 0;
    for (int k = 0; k < WORDS; k++) begin
      for (int lane = 0; lane < 18; lane++) begin
        // Pass the state through a plain variable, because Verilator 5.046
        // drops the copy-in of an inout argument that is an array element.
        lane_state  = state[lane];
        word        = prbs31_next_word(lane_state);
        state[lane] = lane_state;

        for (int b = 0; b < 16; b++) begin
          expected[b] = sequence_bits[lane][16 * k + b];
        end
        if (word !== expected && mismatches < 10) begin
          $display("MISMATCH prbs lane %0d word %0d: got %h, expected %h", lane, k, word, expected);
        end
        if (word !== expected) begin
          mismatches++;
        end
      end
    end

    checks++;
    if (mismatches != 0) begin
      errors++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors = 0;
    checks = 0;

    eye_cases();
    class_cases();
    map_cases();
    crossbar_cases();
    prbs_cases();

    $display("FIGURE model_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d of %0d checks)", errors, checks);
      $fatal(1, "model check failed");
    end
    $finish;
  end

endmodule
