// ============================================================================
// ltr_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

// ============================================================================
// Eye cases
// ============================================================================

task automatic load_eyes_workload();
  `include "tests/cases/ltr_eyes_workload.svh"
endtask

task automatic load_eyes_shapes();
  `include "tests/cases/ltr_eyes_shapes.svh"
endtask

task automatic load_eyes_faults();
  `include "tests/cases/ltr_eyes_faults.svh"
endtask

task automatic check_case_expectations();
  for (int n = 0; n < GLOBAL_LANES; n++) begin
    if (case_given[n]) begin
      check(expected_eye[n] == case_eye[n],
            $sformatf("reference model gives lane %0d start %0d width %0d centre %0d Vref %0d..%0d centre %0d, the case file %0d %0d %0d %0d..%0d %0d",
                      n, expected_eye[n].start, expected_eye[n].width, expected_eye[n].centre,
                      expected_eye[n].vref_low, expected_eye[n].vref_high, expected_eye[n].vref_centre,
                      case_eye[n].start, case_eye[n].width, case_eye[n].centre,
                      case_eye[n].vref_low, case_eye[n].vref_high, case_eye[n].vref_centre));
    end
  end
endtask

// ============================================================================
// Clock set-ups
// ============================================================================

function automatic void random_clocks();
  for (int c = 0; c < CLUSTERS; c++) begin
    fclk_phase[c]    = real'($urandom_range(999)) / 1000.0;
    fclk_duty[c]     = 0.5;
    rx_present_ns[c] = 0.04 + real'($urandom_range(310)) / 1000.0;
  end
endfunction

// Eight phases over two runs, duty and delay spread
function automatic void phase_clocks(input int seed);
  real duty [4];
  real present [4];

  duty    = (seed % 2 == 1) ? '{0.475, 0.5, 0.525, 0.5} : '{0.525, 0.475, 0.5, 0.5};
  present = (seed % 2 == 1) ? '{0.04, 0.35, 0.2, 0.1} : '{0.35, 0.04, 0.1, 0.3};
  for (int c = 0; c < CLUSTERS; c++) begin
    fclk_phase[c]    = (real'(c) * 0.25) + ((seed % 2 == 1) ? 0.0 : 0.125);
    fclk_duty[c]     = duty[c];
    rx_present_ns[c] = present[c];
  end
endfunction

// ============================================================================
// Shared steps
// ============================================================================

// Software maps and boundary
task automatic software_link(input logic check_same_cycle);
  for (int c = 0; c < CLUSTERS; c++) begin
    write_rx_map(c);
    write_tx_map(c);
  end
  reg_write(ADDR_LINK_UP, 32'h0000000F);
  expected_link_up = 4'hF;
  send_prbs();
  boundary_into_active(check_same_cycle);
  open_ports(4'hF, 4'h0, 4'hF);
  cycles(20);
  open_ports(4'hF, 4'hF, 4'hF);
endtask

task automatic print_figures(input int read_cycles);
  longint tx_words;
  longint rx_words;

  tx_words = 0;
  rx_words = 0;
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_words += measure_tx_words[c];
    rx_words += measure_rx_words[c];
  end
  check(measure_cycles > 0, "no cycles measured");
  if (measure_cycles > 0) begin
    $display("FIGURE tx_bits_per_cycle %0d", (256 * tx_words) / measure_cycles);
    $display("FIGURE rx_bits_per_cycle %0d", (256 * rx_words) / measure_cycles);
  end
  $display("FIGURE eye_read_cycles %0d", read_cycles);
  $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
  $display("FIGURE tx_latency_cycles %0d", tx_latency_seen);
  check(tx_latency_seen >= 0, "TX latency never measured");
endtask

task automatic measure(input int count);
  cycles(1);
  #(0.1);
  measure_on = 1'b1;
  cycles(count);
  #(0.1);
  measure_on = 1'b0;
endtask

// Access phase wait
task automatic wait_access_phase(input real delay_ns);
  while (!(apb_psel && apb_penable)) begin
    @(posedge pclk);
  end
  #(delay_ns);
endtask

task automatic expect_rx_reset_bits(input logic [3:0] bits, input string what);
  reg_expect(ADDR_STATUS, {8'd0, bits, 20'd0}, 32'h00F00000, what);
endtask

// ============================================================================
// Sustained workload
// ============================================================================

task automatic test_workload();
  int read_cycles;
  int requests;

  load_eyes_workload();
  bring_up();
  write_sweep_settings(8, 8, 8);

  // SEND without a sweep
  send_prbs();
  expect_state(STATE_SEND, "after send");
  requests = phy_requests;
  cycles(200);
  check(phy_requests == requests, "the PHY was asked for a setting in SEND");

  start_training();
  finish_training();
  check_analysis_time(read_cycles);
  check_training_results("workload");

  // Far-die repair result
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd31);
    write_tx_map(c);
  end

  // LINK_OPEN before the boundary
  reg_write(ADDR_LINK_OPEN, 32'h000000FF);
  cycles(40);
  boundary_into_active(1'b1);
  cycles(40);

  open_ports(4'hF, 4'h0, expected_link_up);
  cycles(60);
  open_ports(4'hF, 4'hF, expected_link_up);
  cycles(40);

  traffic(0, 100);
  measure(3000);
  check_traffic_seen(4'hF, "workload");
  print_figures(read_cycles);
endtask

// ============================================================================
// Eye shapes against the model
// ============================================================================

task automatic test_eyes();
  logic [127:0] word;
  logic [6:0]   entry;
  logic [6:0]   expected;

  load_eyes_shapes();
  bring_up();
  write_sweep_settings(8, 8, 32);
  write_analysis_settings();
  send_prbs();
  start_training();
  finish_training();
  check_case_expectations();
  check_training_results("eye shapes");

  // Store words of cluster 0
  for (int p = 0; p < PHASES; p += 5) begin
    read_store_point(0, p, int'(reg_ref_vref), word);
    for (int l = 0; l < LANES; l++) begin
      entry    = word[7*l +: 7];
      expected = point_value(l, p, int'(reg_ref_vref));
      if (expected[6]) begin
        check(entry == expected, $sformatf("store phase %0d lane %0d holds lock %0d count %0d, expected count %0d",
                                           p, l, entry[6], entry[5:0], expected[5:0]));
      end else begin
        check(!entry[6] || entry[5:0] > reg_threshold,
              $sformatf("store phase %0d lane %0d passes at a closed point (lock %0d count %0d)",
                        p, l, entry[6], entry[5:0]));
      end
    end
  end
endtask

// ============================================================================
// Faulty lanes, mid-training resets and an unrepairable cluster
// ============================================================================

task automatic test_faults();
  logic [127:0] word;
  logic [6:0]   entry;
  logic [31:0]  data;
  int           lane;
  int           point;
  int           l;
  int           p;
  int           v;

  load_eyes_faults();
  bring_up();
  write_sweep_settings(8, 8, 32);
  write_analysis_settings();
  send_prbs();
  start_training();

  // presetn across a read
  wait (sweep_next >= 100);
  access_in_flight(1'b0, ADDR_POINT, '0);
  wait_access_phase(3.0);
  reset_pin("presetn", 1'b0);
  #(25.0);
  reset_pin("presetn", 1'b1);
  wait_in_flight();
  check(flight_abandoned, "read in flight across presetn was not abandoned");
  point = sweep_next - 1;
  reg_read(ADDR_POINT, data);
  check(int'(data[4:0]) >= point / VREFS && int'(data[4:0]) <= sweep_next / VREFS,
        $sformatf("POINT reads phase %0d after presetn, the sweep is between points %0d and %0d",
                  data[4:0], point, sweep_next));

  // rst_rx2_n over closed points
  wait (sweep_next >= 29 * VREFS + 2);
  reset_pin("rst_rx2_n", 1'b0);
  expect_rx_reset_bits(4'b0100, "cluster 2 fclk_rx in reset");
  wait (sweep_next >= 30 * VREFS + 4);
  reset_pin("rst_rx2_n", 1'b1);
  cycles(40);
  expect_rx_reset_bits(4'b0000, "cluster 2 fclk_rx out of reset");

  finish_training();
  check_training_results("faults");

  // Error bits counted once, one or two a word
  for (int index = 0; index < 2 * LANES * POINTS; index++) begin
    l     = (index / POINTS) % LANES;
    p     = (index % POINTS) / VREFS;
    v     = index % VREFS;
    lane  = (2 + index / (LANES * POINTS)) * LANES + l;
    if (eye_errors[lane][p][v] != 0 && eye_pass[lane][p][v] && p >= far_zero_end[lane / LANES]) begin
      read_store_point(lane / LANES, p, v, word, l, l);
      entry = word[7*l +: 7];
      check(entry == {1'b1, error_count(lane, p, v)},
            $sformatf("lane %0d phase %0d Vref %0d: lock %0d count %0d after %0d error words of %0d bits",
                      lane, p, v, entry[6], entry[5:0], eye_errors[lane][p][v], $countones(error_mask[lane])));
    end
  end

  // Stuck lanes and silent far die
  read_store_point(0, 12, 8, word, 2, 9);
  check(!word[7*2 + 6], "cluster 0 lane 2 (stuck at 0) locked");
  check(!word[7*9 + 6], "cluster 0 lane 9 (stuck at 1) locked");
  read_store_point(2, 6, 8, word);
  for (int l = 0; l < LANES; l++) begin
    check(!word[7*l + 6], $sformatf("cluster 2 lane %0d locked on a far die sending zeros", l));
  end

  // Traffic with cluster 1 idle
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd31);
    write_tx_map(c);
  end
  boundary_into_active(1'b1);
  open_ports(4'hF, 4'hF, expected_link_up);
  check(expected_link_up == 4'b1101, $sformatf("faults case expects link-up 1101, the model gives %04b", expected_link_up));
  traffic(800, 90);
  check_traffic_seen(expected_link_up, "faults");

  lock_rule();
endtask

// ============================================================================
// Checker lock rule at single sweep points
// ============================================================================

// LOCK_MINIMUM is the shortest LOCK_TIME at which a clean lane passes, as
// found on the design. The checks hold it there: one cycle less fails every
// lane, and an error in any of the four lock words fails the point. The
// probe offsets put the scan's errors from a word before the reseed to
// inside the dwell.
localparam int LOCK_MINIMUM = 3;
localparam int PROBE_FIRST  = 7;
localparam int PROBE_POINTS = 10;
localparam int END_SCAN     = 16;

// Store entries of one sweep point for all 72 lanes
task automatic read_point_all(input int phase, input int vref, output logic [6:0] entry [GLOBAL_LANES]);
  logic [127:0] word;

  for (int c = 0; c < CLUSTERS; c++) begin
    read_store_point(c, phase, vref, word);
    for (int l = 0; l < LANES; l++) begin
      entry[c * LANES + l] = word[7*l +: 7];
    end
  end
endtask

// Sweep up to a point, then abort
task automatic partial_sweep(input int lock_time, input int points);
  write_sweep_settings(8, lock_time, 24);
  phy_drop_allowed = 1'b1;
  start_training();
  wait (sweep_next >= points);
  tx_mode_expect(4'hF, TX_ZERO);
  command(CMD_ABORT);
  tx_settle();
  cycles(10);
  phy_drop_allowed = 1'b0;
  sweep_next = -1;
endtask

task automatic lock_rule();
  logic [6:0]   entry [GLOBAL_LANES];
  logic [127:0] word;
  logic         failed [GLOBAL_LANES][PROBE_POINTS];
  int           word_of [4];
  int           first_word [GLOBAL_LANES];
  int           last_counted [GLOBAL_LANES];
  int           fails;
  int           last_fail;
  int           first_fail;
  longint       ack;

  close_ports(4'h0, 4'h0);
  traffic(20, 0);
  eye_reset_all();

  // Scan at the shortest lock time
  // Phase 1 carries one error in bit 15 of every lane, one cycle later at
  // each Vref step. Phase 2 has a clean point, a point of zeros, and an
  // fclk_rx reset of cluster 0 in the middle of a dwell.
  for (int v = 0; v < PROBE_POINTS; v++) begin
    probe_offset[1][v] = PROBE_FIRST + v;
  end
  probe_zero[2][1] = 1'b1;
  write_sweep_settings(8, LOCK_MINIMUM, 24);
  phy_drop_allowed = 1'b1;
  start_training();
  wait (sweep_next >= 2 * VREFS + 3);
  ack = sweep_ack_cycle;
  wait (core_cycle >= ack + PROBE_FIRST + 20);
  reset_pin("rst_rx0_n", 1'b0);
  wait (sweep_next >= 2 * VREFS + 4);
  tx_mode_expect(4'hF, TX_ZERO);
  command(CMD_ABORT);
  tx_settle();
  reset_pin("rst_rx0_n", 1'b1);
  cycles(40);
  phy_drop_allowed = 1'b0;
  sweep_next = -1;

  for (int v = 0; v < PROBE_POINTS; v++) begin
    read_point_all(1, v, entry);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      failed[g][v] = !entry[g][6] || entry[g][5:0] == 6'd63;
      if (!failed[g][v]) begin
        check(entry[g][5:0] <= 6'd1, $sformatf("lane %0d probe %0d: count %0d after one error", g, v, entry[g][5:0]));
      end
    end
    if (v == PROBE_POINTS - 1) begin
      for (int g = 0; g < GLOBAL_LANES; g++) begin
        check(entry[g] == {1'b1, 6'd1}, $sformatf("lane %0d: error in the dwell gives lock %0d count %0d",
                                                  g, entry[g][6], entry[g][5:0]));
      end
    end
  end

  // The failing probes of a lane are the error in one of the four lock
  // words, and two more when bits received before the reseed count.
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    fails      = 0;
    first_fail = -1;
    last_fail  = -1;
    for (int v = 0; v < PROBE_POINTS; v++) begin
      if (failed[g][v]) begin
        fails++;
        if (first_fail < 0) begin
          first_fail = v;
        end
        last_fail = v;
      end
    end
    check(fails >= 4 && fails <= 6 && last_fail - first_fail + 1 == fails,
          $sformatf("lane %0d: errors at probes %0d to %0d (%0d of them) stop the lock, expected four or up to six in a row",
                    g, first_fail, last_fail, fails));
    first_word[g] = PROBE_FIRST + last_fail - 3;
  end
  $display("lock rule: first lock word %0d %0d %0d %0d cycles after the acknowledge in clusters 0 to 3",
           first_word[0], first_word[LANES], first_word[2 * LANES], first_word[3 * LANES]);

  read_point_all(2, 0, entry);
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    check(entry[g] == {1'b1, 6'd0}, $sformatf("lane %0d clean at the shortest lock time: lock %0d count %0d",
                                              g, entry[g][6], entry[g][5:0]));
  end
  read_point_all(2, 1, entry);
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    check(entry[g] == {1'b0, 6'd63}, $sformatf("lane %0d locked on zeros: lock %0d count %0d",
                                               g, entry[g][6], entry[g][5:0]));
  end
  read_store_point(0, 2, 2, word);
  for (int l = 0; l < LANES; l++) begin
    check(word[7*l +: 7] == {1'b1, 6'd0}, $sformatf("lane %0d across an fclk_rx reset in the dwell: lock %0d count %0d",
                                                    l, word[7*l + 6], word[7*l +: 6]));
  end

  // Two cycles more lock time
  // Each lane takes its error in lock word 1, 2 or 3, or in word 5, placed
  // by the scan above.
  word_of = '{1, 2, 3, 5};
  probes_clear();
  for (int v = 0; v < 4; v++) begin
    probe_offset[1][v] = word_of[v] - 1;
  end
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    probe_lane_offset[g] = first_word[g];
  end
  partial_sweep(LOCK_MINIMUM + 2, VREFS + 5);
  for (int v = 0; v < 4; v++) begin
    read_point_all(1, v, entry);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      check((word_of[v] <= 4) == (!entry[g][6] || entry[g][5:0] == 6'd63),
            $sformatf("lane %0d, LOCK_TIME %0d, error in word %0d after the reseed: lock %0d count %0d",
                      g, LOCK_MINIMUM + 2, word_of[v], entry[g][6], entry[g][5:0]));
    end
  end

  // One cycle less than the shortest lock time
  probes_clear();
  partial_sweep(LOCK_MINIMUM - 1, 3);
  read_point_all(0, 1, entry);
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    check(entry[g][5:0] == 6'd63, $sformatf("lane %0d passes at LOCK_TIME %0d: lock %0d count %0d",
                                            g, LOCK_MINIMUM - 1, entry[g][6], entry[g][5:0]));
  end

  // First point of a sweep
  // The sweep above was aborted with its lanes locked. The first point of
  // the next one must still lock from the words received after the reseed,
  // as any other point does at the shortest lock time.
  partial_sweep(LOCK_MINIMUM, 3);
  read_point_all(0, 0, entry);
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    check(entry[g] == {1'b1, 6'd0}, $sformatf("lane %0d, first point of a sweep at LOCK_TIME %0d: lock %0d count %0d",
                                              g, LOCK_MINIMUM, entry[g][6], entry[g][5:0]));
  end

  // End of the dwell
  // A scan of one error a point, from END_SCAN words after the first lock
  // word, across the end of the dwell. Every lane of a cluster counts the
  // same words, so each counts the probes before one offset and none after.
  probes_clear();
  for (int v = 0; v < VREFS; v++) begin
    probe_offset[1][v] = END_SCAN + v;
  end
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    probe_lane_offset[g] = first_word[g];
  end
  partial_sweep(LOCK_MINIMUM, 2 * VREFS + 1);
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    last_counted[g] = -1;
  end
  for (int v = 0; v < VREFS; v++) begin
    read_point_all(1, v, entry);
    for (int g = 0; g < GLOBAL_LANES; g++) begin
      check(entry[g] == {1'b1, 6'd0} || entry[g] == {1'b1, 6'd1},
            $sformatf("lane %0d, one error %0d words after the first lock word: lock %0d count %0d", g,
                      END_SCAN + v, entry[g][6], entry[g][5:0]));
      if (entry[g][5:0] == 6'd1) begin
        check(last_counted[g] == v - 1 || v == 0 && last_counted[g] < 0,
              $sformatf("lane %0d counts the error %0d words after the first lock word, but not the one before",
                        g, END_SCAN + v));
        last_counted[g] = v;
      end
    end
  end
  for (int g = 0; g < GLOBAL_LANES; g++) begin
    check(last_counted[g] >= 0 && last_counted[g] < VREFS - 1,
          $sformatf("lane %0d: the end of the dwell is not within the scan (last counted probe %0d)", g, last_counted[g]));
    check(last_counted[g] == last_counted[LANES * (g / LANES)],
          $sformatf("lane %0d counts errors up to %0d words after the first lock word, lane %0d up to %0d", g,
                    END_SCAN + last_counted[g], LANES * (g / LANES), END_SCAN + last_counted[LANES * (g / LANES)]));
  end
  $display("lock rule: last counted error %0d %0d %0d %0d words after the first lock word in clusters 0 to 3",
           END_SCAN + last_counted[0], END_SCAN + last_counted[LANES], END_SCAN + last_counted[2 * LANES],
           END_SCAN + last_counted[3 * LANES]);
endtask

// ============================================================================
// Commands and requests that meet
// ============================================================================

task automatic test_commands();
  logic [31:0] data;
  logic [31:0] status;
  longint      started;
  int          requests;
  real         read_start;

  shape_offset = 2;
  load_eyes_workload();
  bring_up();

  // Reset values
  reg_expect(ADDR_STATUS, 32'h0, 32'h00FFF13F, "STATUS after reset");
  reg_expect(ADDR_LINK_OPEN, 32'h0, 32'hFF, "LINK_OPEN reset value");
  reg_expect(ADDR_SETTLE, 32'd16, 32'hFFFF, "SETTLE reset value");
  reg_expect(ADDR_LOCK_TIME, 32'd16, 32'hFFFF, "LOCK_TIME reset value");
  reg_expect(ADDR_DWELL, 32'd256, 32'hFFFF, "DWELL reset value");
  reg_expect(ADDR_TIMEOUT, 32'd4096, 32'hFFFFFF, "TIMEOUT reset value");
  reg_expect(ADDR_THRESHOLD, 32'd0, 32'h3F, "THRESHOLD reset value");
  reg_expect(ADDR_REF_VREF, 32'd8, 32'hF, "REF_VREF reset value");
  reg_expect(ADDR_CLASS_LIMITS, 32'h02040408, 32'h0F3F0F3F, "CLASS_LIMITS reset value");
  reg_expect(ADDR_LINK_UP, 32'h0, 32'hF, "LINK_UP reset value");
  for (int c = 0; c < CLUSTERS; c++) begin
    check_maps(c, "reset maps");
  end
  reg_expect(ADDR_EYE + 12'(8*40), 32'h0, 32'h001F3F1F, "EYE after reset");
  reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL reads 0");

  // Unlisted addresses and strobes
  reg_read(12'h040, data, 1'b1);
  reg_write(12'h0FC, 32'h1, 1'b1);
  reg_write(ADDR_ID, 32'h12345678);
  reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
  reg_write(ADDR_SETTLE, 32'h00001234, 1'b0, 4'b0001);
  reg_expect(ADDR_SETTLE, 32'h00000034, 32'hFFFF, "SETTLE after a byte 0 write");
  reg_write(ADDR_SETTLE, 32'h0000AB00, 1'b0, 4'b0010);
  reg_expect(ADDR_SETTLE, 32'h0000AB34, 32'hFFFF, "SETTLE after a byte 1 write");
  reg_write(ADDR_SETTLE, 32'h00000000, 1'b0, 4'b0000);
  reg_expect(ADDR_SETTLE, 32'h0000AB34, 32'hFFFF, "SETTLE after a write without strobes");

  // abort in IDLE
  command(CMD_ABORT);
  reg_expect(ADDR_STATUS, {26'd0, 2'd0, 1'b0, STATE_IDLE}, 32'h37, "abort in IDLE");

  // boundary with send
  maps_boundary();
  tx_mode_expect(4'hF, TX_ACTIVE);
  command(CMD_BOUNDARY | CMD_SEND);
  expect_state(STATE_ACTIVE, "boundary with send");
  tx_settle();

  // start with send
  write_sweep_settings(8, 8, 8);
  start_training();
  reg_write(ADDR_CTRL, CMD_START | CMD_SEND);
  expect_state(STATE_TRAIN, "start with send");

  // Refusals in TRAIN
  wait (sweep_next >= 3);
  requests = sweep_next;
  command(CMD_BOUNDARY);
  command(CMD_START);
  command(CMD_SEND);
  read_status(status);
  check(status[2:0] == STATE_TRAIN && status[8], $sformatf("commands in TRAIN: STATUS %08h", status));
  check(sweep_next >= requests, "start in TRAIN restarted the sweep");
  reg_write(ADDR_RX_MAP + 12'h4, 32'h1F1F1F1F, 1'b1);
  reg_write(ADDR_LINK_UP, 32'hF, 1'b1);
  reg_read(ADDR_STORE_DATA, data, 1'b1);
  check(data == 32'h0, $sformatf("STORE_DATA in TRAIN reads %08h", data));
  tx_shadow[2][5] = 5'd16;
  write_tx_map(2);
  check_maps(2, "TX map write in TRAIN");
  command(CMD_CLEAR);
  reg_expect(ADDR_STATUS, {23'd0, 1'b0, 5'd0, STATE_TRAIN}, 32'h107, "sticky bits cleared in TRAIN");

  // Refusals in ANALYZE
  wait (sweep_next >= POINTS);
  ack_delay_min = 30;
  ack_delay_max = 40;
  cycles(80);
  expect_state(STATE_ANALYZE, "after the last sweep point");
  reg_read(ADDR_STORE_DATA, data, 1'b1);
  check(data == 32'h0, $sformatf("STORE_DATA in ANALYZE reads %08h", data));
  reg_write(ADDR_RX_MAP, 32'h03020100, 1'b1);
  command(CMD_BOUNDARY);
  reg_expect(ADDR_STATUS, {23'd0, 1'b1, 5'd0, STATE_ANALYZE}, 32'h107, "boundary in ANALYZE");

  // EYE reads in ANALYZE
  for (int n = 0; n < GLOBAL_LANES; n += GLOBAL_LANES - 1) begin
    read_start = $realtime;
    reg_read(ADDR_EYE + 12'(8 * n), data);
    check($realtime - read_start < 12.0 * PCLK_PERIOD,
          $sformatf("EYE read of lane %0d in ANALYZE took %0.1f pclk cycles", n,
                    ($realtime - read_start) / PCLK_PERIOD));
  end
  expect_state(STATE_ANALYZE, "after the EYE reads in ANALYZE");

  // Refusals in CENTER
  wait (centre_next >= 2);
  expect_state(STATE_CENTER, "during centring");
  reg_write(ADDR_LINK_UP, 32'h0, 1'b1);
  reg_write(ADDR_RX_MAP + 12'h10, 32'h03020100, 1'b1);
  reg_read(ADDR_STORE_DATA, data, 1'b0);
  command(CMD_START);
  command(CMD_SEND);
  command(CMD_BOUNDARY);
  expect_state(STATE_CENTER, "commands in CENTER");
  ack_delay_min = 1;
  ack_delay_max = 4;

  finish_training();
  check_training_results("commands");
  reg_expect(ADDR_STATUS, {23'd0, 1'b1, 8'd0}, 32'h100, "cmd_error sticky after refusals");
  command(CMD_CLEAR);
  reg_expect(ADDR_STATUS, 32'h0, 32'h100, "cmd_error after clear");

  // abort with a request in flight
  ack_delay_min = 300;
  ack_delay_max = 300;
  phy_drop_allowed = 1'b1;
  requests = phy_dropped;
  start_training();
  wait (u_phy.pending);
  cycles(20);
  tx_mode_expect(4'hF, TX_ZERO);
  command(CMD_ABORT);
  reg_expect(ADDR_STATUS, {26'd0, 2'd1, 1'b0, STATE_FAILED}, 32'h37, "abort in TRAIN");
  tx_settle();
  cycles(20);
  check(phy_dropped == requests + 1, "the request in flight at the abort was not dropped");
  sweep_next = -1;

  // Stale acknowledge
  ack_delay_min = 1;
  ack_delay_max = 2;
  ack_fall_min  = 400;
  ack_fall_max  = 400;
  start_training();
  reg_expect(ADDR_STATUS, {26'd0, 2'd0, 1'b0, STATE_TRAIN}, 32'h37, "start from FAILED clears the cause");
  wait (sweep_next >= 1);
  cycles(30);
  check(phy_ctl_ack, "the PHY no longer holds its acknowledge");
  tx_mode_expect(4'hF, TX_ZERO);
  command(CMD_ABORT);
  expect_state(STATE_FAILED, "abort with the acknowledge high");
  tx_settle();
  ack_fall_min = 1;
  ack_fall_max = 4;
  start_training();
  wait (sweep_next >= 3);
  tx_mode_expect(4'hF, TX_ZERO);
  command(CMD_ABORT);
  tx_settle();
  cycles(10);

  // Acknowledge time-out
  reg_write(ADDR_TIMEOUT, 32'd200);
  phy_silent = 1'b1;
  start_training();
  wait (u_phy.pending);
  started = req_rise_cycle;
  requests = phy_dropped;
  wait (phy_dropped > requests);
  check(core_cycle - started >= 200 && core_cycle - started <= 230,
        $sformatf("request dropped %0d cycles after it rose, TIMEOUT is 200", core_cycle - started));
  tx_mode_expect(4'hF, TX_ZERO);
  reg_expect(ADDR_STATUS, {26'd0, 2'd2, 1'b0, STATE_FAILED}, 32'h37, "acknowledge time-out");
  tx_settle();

  // TIMEOUT of 0
  reg_write(ADDR_TIMEOUT, 32'd0);
  start_training();
  cycles(4200);
  reg_expect(ADDR_STATUS, {26'd0, 2'd0, 1'b0, STATE_TRAIN}, 32'h37, "TIMEOUT 0 with a silent PHY");
  phy_silent = 1'b0;
  wait (sweep_next >= 2);
  tx_mode_expect(4'hF, TX_ZERO);
  command(CMD_ABORT);
  tx_settle();
  phy_drop_allowed = 1'b0;
  sweep_next = -1;
  cycles(10);

  // Clean the channel at every setting, because the aborted sweeps left
  // every lane at an early sweep point.
  eye_reset_all();

  // send, then a boundary from SEND
  send_prbs();
  expect_state(STATE_SEND, "send from FAILED");
  command(CMD_SEND);
  reg_expect(ADDR_STATUS, {23'd0, 1'b0, 5'd0, STATE_SEND}, 32'h107, "send in SEND");
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd31);
    write_tx_map(c);
  end
  reg_write(ADDR_LINK_UP, {28'd0, expected_link_up});
  reg_write(ADDR_LINK_OPEN, 32'h000000FF);
  boundary_into_active(1'b1);
  open_ports(4'hF, 4'hF, expected_link_up);
  traffic(600, 95);

  // TX shadow write in ACTIVE
  tx_shadow[0][16] = 5'd16;
  tx_shadow[0][17] = 5'd16;
  write_tx_map(0);
  check_maps(0, "TX map write in ACTIVE");
  traffic(300, 95);

  // Boundary in ACTIVE
  close_ports(4'hF, 4'h0);
  traffic(20, 0);
  boundary_into_active(1'b0);
  cycles(20);
  open_ports(4'hF, 4'hF, expected_link_up);
  traffic(600, 95);
  check_traffic_seen(expected_link_up, "commands");
endtask

// ============================================================================
// Runs chained after another
// ============================================================================

// The two runs below go through one list of tests, which a run may extend
// with +then=NAME,NAME. A test after the first starts from a core reset in
// the state that the test before left, in place of the bring-up.
task automatic begin_test();
  if (!clocks_go) begin
    bring_up();
    return;
  end
  ack_delay_min    = 1;
  ack_delay_max    = 4;
  ack_fall_min     = 1;
  ack_fall_max     = 4;
  phy_silent       = 1'b0;
  phy_hold_ack     = 1'b0;
  expected_link_up = '0;
  core_reset_assert();
  cycles(40);
  core_reset_release();
  eye_reset_all();
endtask

task automatic run_chain(input string names);
  string name;
  int    first;

  while (names.len() > 0) begin
    first = 0;
    while (first < names.len() && names[first] != ",") begin
      first++;
    end
    name  = names.substr(0, first - 1);
    names = (first < names.len()) ? names.substr(first + 1, names.len() - 1) : "";
    $display("test %s", name);
    case (name)
      "tx_leave":   test_tx_leave();
      "wait_write": test_wait_write();
      default:      fail($sformatf("test %s cannot be chained", name));
    endcase
  end
endtask

// ============================================================================
// Write timing at clk_core edges
// ============================================================================

longint edge_index = 0;
real    edge_time = 0.0;

always @(posedge clk_core) begin
  edge_index = core_cycle;
  edge_time  = $realtime;
end

function automatic longint edge_after(input real at_ns);
  return edge_index + longint'($floor((at_ns - edge_time) / period_ns)) + 1;
endfunction

// A write acts at the sixth clk_core edge after the first pclk edge that
// samples its access phase, or at the seventh when the request
// synchroniser resolves late. The task gives the sixth.
task automatic write_launch(input logic [11:0] address, input logic [31:0] data, output longint acting);
  access_in_flight(1'b1, address, data);
  @(posedge apb_psel);
  acting = edge_after($realtime + 2.0 * PCLK_PERIOD) + 5;
endtask

task automatic write_landed(input string what);
  wait_in_flight();
  check(!flight_error && !flight_abandoned, $sformatf("%s did not complete cleanly", what));
endtask

// Models sample a knob changed here at the given edge, or at the next one
// when that edge has passed.
task automatic before_edge(input longint target);
  while (edge_index < target - 1 || $realtime - edge_time > 0.5 * period_ns) begin
    @(posedge clk_core);
    #(0.01);
  end
  if ($realtime - edge_time < 0.25 * period_ns) begin
    #(0.25 * period_ns - ($realtime - edge_time));
  end
endtask

// Steps run by one process of their own, so that the simulator keeps one
// copy of each however many places call them. A time-out may end training
// at any cycle, so the pins may go to zero while a window is open.
localparam int STEP_PINS_ZERO   = 1;
localparam int STEP_PINS_KEPT   = 2;
localparam int STEP_SWEEP_START = 3;
localparam int STEP_ABORT       = 4;

int   step_pending = 0;
logic step_expected = 1'b0;

initial begin
  forever begin
    wait (step_pending != 0);
    case (step_pending)
      STEP_PINS_ZERO: begin
        tx_mode_expect(4'hF, TX_ZERO);
      end
      STEP_PINS_KEPT: begin
        for (int c = 0; c < CLUSTERS; c++) begin
          if (tx_window[c] && tx_mode[c] == TX_PRBS) begin
            tx_mode_force(c, TX_PRBS);
          end
        end
      end
      // The model's results are computed for the first sweep of a test
      // only, since the later ones never reach centring.
      STEP_SWEEP_START: begin
        if (!step_expected) begin
          start_training();
          step_expected = 1'b1;
        end else begin
          sweep_next   = 0;
          centre_next  = 0;
          sweep_period = 0;
          tx_mode_expect(4'(tx_mode[0] != TX_PRBS ? 4'hF : 4'h0), TX_PRBS);
          command(CMD_START);
        end
        tx_settle();
      end
      default: begin
        tx_mode_expect(4'hF, TX_ZERO);
        command(CMD_ABORT);
        tx_settle();
      end
    endcase
    step_pending = 0;
  end
end

task automatic step(input int which);
  step_pending = which;
  wait (step_pending == 0);
endtask

// ============================================================================
// Accepted TX words across a change of link state
// ============================================================================

logic         leave_on = 1'b0;
string        leave_name = "";
int           leave_pattern = TX_ACTIVE;
longint       leave_start = 0;
logic         leave_taken [CLUSTERS][RING];
logic [255:0] leave_data [CLUSTERS][RING];
longint       leave_closed [CLUSTERS];
int           leave_accepted [CLUSTERS];
int           leave_sent [CLUSTERS];
logic         leave_shown [CLUSTERS];
int           leave_reports [CLUSTERS];

function automatic void leave_report(input int cluster, input longint slot, input int lane, input logic [15:0] pin,
                                     input logic [15:0] expected, input string what);
  string when;

  leave_reports[cluster]++;
  if (leave_reports[cluster] > 4) begin
    fail_count++;
    return;
  end
  if (leave_closed[cluster] >= 0) begin
    when = $sformatf("X + %0d", slot - leave_closed[cluster] + 4);
  end else begin
    when = "an edge before the state change";
  end
  fail($sformatf("cluster %0d, %s in ACTIVE: %s at %s (adp_tx_ready low from X + 3), lane %0d sends %04h, expected %04h",
                 cluster, leave_name, what, when, lane, pin, expected));
endfunction

// The PHY takes the word accepted at edge k at edge k + 3. Once the port
// has closed, every free slot shows the new state's pattern. The lane loop
// runs flat over all 72 lanes, which keeps the simulator from unrolling it.
localparam int SLOT_NONE   = 0;
localparam int SLOT_WORD   = 1;
localparam int SLOT_CLOSED = 2;

always @(posedge clk_core) begin
  longint      slot;
  int          c;
  int          j;
  logic [4:0]  select;
  logic [15:0] pin;
  logic [15:0] generator;
  logic [15:0] data;
  logic [15:0] idle;
  logic [15:0] pattern;
  int          kind [CLUSTERS];
  int          bad_lane [CLUSTERS];
  logic [15:0] bad_pin [CLUSTERS];
  logic [15:0] bad_expected [CLUSTERS];

  if (leave_on) begin
    slot = core_cycle - 3;
    for (c = 0; c < CLUSTERS; c++) begin
      leave_taken[c][core_cycle % RING] = adp_tx_valid[c] && adp_tx_ready[c];
      leave_data[c][core_cycle % RING]  = adp_tx_data[256*c +: 256];
      if (adp_tx_valid[c] && adp_tx_ready[c]) begin
        leave_accepted[c]++;
      end
      if (!adp_tx_ready[c] && leave_closed[c] < 0) begin
        leave_closed[c] = core_cycle;
      end
      if (slot < leave_start) begin
        kind[c] = SLOT_NONE;
      end else if (leave_taken[c][slot % RING]) begin
        kind[c] = SLOT_WORD;
      end else if (leave_closed[c] >= 0 && slot >= leave_closed[c]) begin
        kind[c] = SLOT_CLOSED;
      end else begin
        kind[c] = SLOT_NONE;
      end
      bad_lane[c] = -1;
    end

    for (int index = 0; index < CLUSTERS * LANES; index++) begin
      c         = index / LANES;
      j         = index % LANES;
      select    = tx_active[c][j];
      pin       = phy_tx_data[16*index +: 16];
      generator = gen_word(j, core_cycle - gen_delay);
      data      = (select < 5'd16) ? leave_data[c][slot % RING][16*select +: 16] : 16'h0000;
      idle      = (select == 5'd16) ? generator : 16'h0000;
      data      = (select < 5'd16) ? data : idle;
      case (leave_pattern)
        TX_PRBS: pattern = generator;
        TX_ZERO: pattern = 16'h0000;
        default: pattern = idle;
      endcase
      if (kind[c] == SLOT_WORD && pin != data && bad_lane[c] < 0) begin
        bad_lane[c]     = j;
        bad_pin[c]      = pin;
        bad_expected[c] = data;
      end
      if (kind[c] == SLOT_CLOSED && pin != pattern && bad_lane[c] < 0) begin
        bad_lane[c]     = j;
        bad_pin[c]      = pin;
        bad_expected[c] = pattern;
      end
    end

    for (c = 0; c < CLUSTERS; c++) begin
      if (kind[c] == SLOT_WORD) begin
        if (bad_lane[c] < 0) begin
          leave_sent[c]++;
        end else begin
          leave_report(c, slot, bad_lane[c], bad_pin[c], bad_expected[c], "word lost, the word accepted");
        end
      end else if (kind[c] == SLOT_CLOSED) begin
        if (bad_lane[c] < 0) begin
          leave_shown[c] = 1'b1;
        end else begin
          leave_report(c, slot, bad_lane[c], bad_pin[c], bad_expected[c], "wrong pattern in the free slot");
        end
      end
    end
  end
end

// Non-identity TX maps: spares carrying data, own generators and zero
// selects in the middle of the lane range
task automatic leave_maps();
  tx_shadow[0][16] = 5'd3;
  tx_shadow[0][17] = 5'd7;
  tx_shadow[0][3]  = 5'd16;
  tx_shadow[0][7]  = 5'd31;
  for (int j = 0; j < LANES; j++) begin
    tx_shadow[1][j] = (j >= 2) ? 5'(17 - j) : 5'(16 + 4 * j);
    tx_shadow[2][j] = ((j + 5) % LANES < LOGICAL) ? 5'((j + 5) % LANES) : 5'(16 + 9 * (j % 2));
  end
  for (int c = 0; c < CLUSTERS; c++) begin
    write_tx_map(c);
  end
endtask

task automatic leave_enter_active();
  for (int c = 0; c < CLUSTERS; c++) begin
    rx_expect[c] = 1'b0;
    tx_expect[c] = 1'b0;
  end
  maps_boundary();
  tx_mode_expect(4'hF, TX_ACTIVE);
  command(CMD_BOUNDARY | CMD_CLEAR);
  expect_state(STATE_ACTIVE, "boundary with CTRL[4]");
  tx_settle();
  for (int c = 0; c < CLUSTERS; c++) begin
    rx_allow[c] = 1'b0;
    tx_allow[c] = 1'b0;
  end
  open_ports(4'hF, 4'hF, 4'hF);
  traffic(40, 100);
endtask

task automatic leave_active(input logic [31:0] bits);
  longint acting;
  int     late;
  logic [2:0] state;

  case (bits)
    CMD_SEND: begin
      leave_name    = "send";
      leave_pattern = TX_PRBS;
      state         = STATE_SEND;
    end
    CMD_START: begin
      leave_name    = "start";
      leave_pattern = TX_PRBS;
      state         = STATE_TRAIN;
    end
    CMD_ABORT: begin
      leave_name    = "abort";
      leave_pattern = TX_ZERO;
      state         = STATE_FAILED;
    end
    default: begin
      leave_name    = "boundary";
      leave_pattern = TX_ACTIVE;
      state         = STATE_ACTIVE;
    end
  endcase

  for (int c = 0; c < CLUSTERS; c++) begin
    check(adp_tx_ready[c], $sformatf("cluster %0d TX port closed before the %s", c, leave_name));
    rx_expect[c]      = 1'b0;
    tx_expect[c]      = 1'b0;
    leave_closed[c]   = -1;
    leave_accepted[c] = 0;
    leave_sent[c]     = 0;
    leave_shown[c]    = 1'b0;
    leave_reports[c]  = 0;
  end
  if (bits == CMD_BOUNDARY) begin
    maps_boundary();
  end
  tx_mode_expect(4'hF, leave_pattern);
  if (bits == CMD_START) begin
    sweep_next       = 0;
    sweep_period     = 0;
    phy_drop_allowed = 1'b1;
  end

  @(posedge clk_core);
  #(0.1);
  leave_start = core_cycle + 1;
  leave_on    = 1'b1;
  write_launch(ADDR_CTRL, bits, acting);
  write_landed(leave_name);
  tx_settle();
  for (int c = 0; c < CLUSTERS; c++) begin
    rx_allow[c] = 1'b0;
    tx_allow[c] = 1'b0;
  end
  cycles(12);
  leave_on = 1'b0;

  // Ready closes at X + 3 = W + 4, the words of edges X + 1 to X + 3 included
  for (int c = 0; c < CLUSTERS; c++) begin
    late = 0;
    for (longint k = leave_closed[c] - 3; k < leave_closed[c]; k++) begin
      late += leave_taken[c][k % RING] ? 1 : 0;
    end
    check(leave_closed[c] - 1 == acting + 4 || leave_closed[c] - 1 == acting + 5,
          $sformatf("cluster %0d, %s: adp_tx_ready fell at edge %0d, the command acted at edge %0d or %0d", c,
                    leave_name, leave_closed[c] - 1, acting, acting + 1));
    check(late == 3, $sformatf("cluster %0d, %s: %0d words accepted at edges X + 1 to X + 3, expected 3", c, leave_name, late));
    check(leave_sent[c] == leave_accepted[c],
          $sformatf("cluster %0d, %s in ACTIVE: %0d words accepted, %0d of them reached phy_tx_data", c,
                    leave_name, leave_accepted[c], leave_sent[c]));
    check(leave_shown[c], $sformatf("cluster %0d, %s: the pins never showed the new state's pattern", c, leave_name));
    $display("%s in ACTIVE: cluster %0d accepted %0d words, %0d sent, adp_tx_ready fell %0d edges after the command",
             leave_name, c, leave_accepted[c], leave_sent[c], leave_closed[c] - 1 - acting);
  end
  expect_state(state, $sformatf("after the %s in ACTIVE", leave_name));

  if (bits == CMD_START) begin
    step(STEP_ABORT);
    cycles(10);
    sweep_next       = -1;
    phy_drop_allowed = 1'b0;
  end
endtask

task automatic test_tx_leave();
  logic [31:0] order [4];
  int          count;

  if (!clocks_go) begin
    random_clocks();
  end
  begin_test();
  leave_maps();
  reg_write(ADDR_LINK_UP, 32'h0000000F);
  expected_link_up = 4'hF;
  send_prbs();
  traffic(0, 100);

  // Each command twice. The loop bound is a variable, so that the loop is
  // not unrolled.
  order = '{CMD_SEND, CMD_START, CMD_ABORT, CMD_BOUNDARY};
  count = 8;
  for (int index = 0; index < count; index++) begin
    leave_enter_active();
    leave_active(order[index % 4]);
  end
  check_traffic_seen(4'hF, "words across a change of link state");
endtask

// ============================================================================
// Register writes at the start of sweep and centring waits
// ============================================================================

localparam int WAIT_SETTLE = 0;
localparam int WAIT_LOCK   = 1;
localparam int WAIT_DWELL  = 2;
localparam int STALL_LIMIT = 400;

// Request edges at the PHY control port
logic       req_before = 1'b0;
longint     req_rise = -1;
longint     req_fall = -1;
int         req_rises = 0;
int         req_falls = 0;
int         req_dropped = 0;
logic [4:0] rise_phase = '0;
logic [3:0] rise_vref = '0;
logic [4:0] fall_phase = '0;
logic [3:0] fall_vref = '0;

// Sweep timing, from the fall of a request to the next rise
logic       interval_on = 1'b0;
logic       interval_skip = 1'b1;
int         interval_fixed = -1;
int         interval_count = 0;
int         interval_reports = 0;

// Register values with the first edge at which a wait may load each and
// the first at which it must
localparam int HELD_MAX = 64;

int         held_count [3];
int         held_value [3][HELD_MAX];
longint     held_may [3][HELD_MAX];
longint     held_sure [3][HELD_MAX];

string      wait_last_write = "no write";
int         wait_faults = 0;
int         fall_lag = -1;
int         rise_lag = -1;

// Offsets of the acting edge from the wait start, by case
logic       wait_cover [string];

function automatic void held_reset(input int settle, input int lock_time, input int dwell);
  int values [3];

  values = '{settle, lock_time, dwell};
  for (int r = 0; r < 3; r++) begin
    held_count[r]    = 1;
    held_value[r][0] = values[r];
    held_may[r][0]   = 0;
    held_sure[r][0]  = 0;
  end
endfunction

// A write acting at edge a or a + 1 (with one edge of margin either way)
// is loaded by a wait that starts at edge a at the earliest, and by every
// wait that starts from edge a + 3.
function automatic void held_push(input int which, input int value, input longint acting);
  int k;

  if (held_count[which] == HELD_MAX) begin
    fail("more register writes than the list of held values takes");
    return;
  end
  k = held_count[which];
  held_value[which][k] = value;
  held_may[which][k]   = acting;
  held_sure[which][k]  = acting + 3;
  held_count[which]++;
endfunction

function automatic int held_now(input int which);
  return held_value[which][held_count[which] - 1];
endfunction

function automatic string held_list(input int values [$]);
  string text;

  text = "";
  foreach (values[k]) begin
    text = {text, (k == 0) ? "" : " or ", $sformatf("%0d", values[k])};
  end
  return text;
endfunction

// Values that the waits between edges first and last can load
function automatic void held_between(input int which, input longint first, input longint last, output int values [$]);
  int count;

  values.delete();
  count = held_count[which];
  for (int k = 0; k < count; k++) begin
    if (held_may[which][k] <= last && (k == count - 1 || held_sure[which][k + 1] > first)) begin
      values.push_back(held_value[which][k]);
    end
  end
endfunction

function automatic void interval_check();
  int   settle [$];
  int   lock_time [$];
  int   dwell [$];
  int   interval;
  logic legal;

  interval = int'(req_rise - req_fall);
  held_between(WAIT_SETTLE, req_fall, req_rise, settle);
  held_between(WAIT_LOCK, req_fall, req_rise, lock_time);
  held_between(WAIT_DWELL, req_fall, req_rise, dwell);

  // The fixed part of the point's time is found on the first point
  if (interval_fixed < 0) begin
    interval_fixed = interval - settle[0] - lock_time[0] - dwell[0];
    $display("wait write: %0d cycles from the fall of phy_ctl_req to the next request, SETTLE + LOCK_TIME + DWELL + %0d",
             interval, interval_fixed);
    check(interval_fixed == 13, $sformatf("a sweep point takes SETTLE + LOCK_TIME + DWELL + %0d cycles, expected 13", interval_fixed));
    return;
  end

  legal = 1'b0;
  foreach (settle[a]) begin
    foreach (lock_time[b]) begin
      foreach (dwell[d]) begin
        if (interval == settle[a] + lock_time[b] + dwell[d] + interval_fixed) begin
          legal = 1'b1;
        end
      end
    end
  end
  interval_count++;
  if (!legal) begin
    interval_reports++;
    fail($sformatf("point phase %0d Vref %0d took %0d cycles from the fall of phy_ctl_req to the next request, expected SETTLE %s, LOCK_TIME %s and DWELL %s plus %0d, after %s",
                   fall_phase, fall_vref, interval, held_list(settle), held_list(lock_time), held_list(dwell),
                   interval_fixed, wait_last_write));
  end
endfunction

always @(posedge clk_core) begin
  if (armed) begin
    if (phy_ctl_req && !req_before) begin
      req_rise = core_cycle - 1;
      req_rises++;
      if (interval_on && !interval_skip && req_fall >= 0) begin
        interval_check();
      end
      interval_skip = 1'b0;
      rise_phase    = phy_ctl_phase;
      rise_vref     = phy_ctl_vref;
    end
    if (!phy_ctl_req && req_before) begin
      req_fall   = core_cycle - 1;
      fall_phase = rise_phase;
      fall_vref  = rise_vref;
      req_falls++;
      if (!phy_ctl_ack) begin
        req_dropped++;
      end
    end
    req_before = phy_ctl_req;
  end
end

function automatic string wait_register_name(input int which);
  case (which)
    WAIT_SETTLE: return "SETTLE";
    WAIT_LOCK:   return "LOCK_TIME";
    default:     return "DWELL";
  endcase
endfunction

function automatic logic [11:0] wait_register_address(input int which);
  case (which)
    WAIT_SETTLE: return ADDR_SETTLE;
    WAIT_LOCK:   return ADDR_LOCK_TIME;
    default:     return ADDR_DWELL;
  endcase
endfunction

// Nominal start of each wait after the fall of the request
function automatic int wait_start(input int which);
  case (which)
    WAIT_SETTLE: return 0;
    WAIT_LOCK:   return held_now(WAIT_SETTLE) + 1;
    default:     return held_now(WAIT_SETTLE) + held_now(WAIT_LOCK) + 2;
  endcase
endfunction


// Holds back the acknowledge of the next request that the PHY has not yet
// answered, and gives the count of rises that includes it.
task automatic hold_next_request(output int rises);
  @(posedge clk_core);
  #(0.1);
  phy_silent = 1'b1;
  rises = (req_before && !phy_ctl_ack) ? req_rises : req_rises + 1;
endtask

// Waits for a count of request edges, bounded
task automatic wait_rises(input int count, input int limit, output logic seen);
  longint deadline;

  deadline = core_cycle + limit;
  while (req_rises < count && core_cycle < deadline) begin
    cycles(1);
  end
  seen = (req_rises >= count);
endtask

task automatic wait_falls(input int count, input int limit, output logic seen);
  longint deadline;

  deadline = core_cycle + limit;
  while (req_falls < count && core_cycle < deadline) begin
    cycles(1);
  end
  seen = (req_falls >= count);
endtask

// A fault stops the sweep or ends training. It is reported with the state,
// and the sweep is started again so that the run goes on.
task automatic wait_fault(input string text, input logic restart = 1'b1);
  logic [31:0] status;

  wait_faults++;
  interval_skip = 1'b1;
  wait_in_flight();
  read_status(status);
  fail($sformatf("%s, after %s (STATUS state %0d cause %0d)", text, wait_last_write, status[2:0], status[5:4]));
  phy_silent    = 1'b0;
  phy_hold_ack  = 1'b0;
  ack_delay_min = 1;
  ack_delay_max = 4;
  step(STEP_ABORT);
  cycles(20);
  if (!restart) begin
    return;
  end
  write_sweep_settings(2, 6, 4);
  reg_write(ADDR_TIMEOUT, 32'd0);
  held_reset(2, 6, 4);
  step(STEP_SWEEP_START);
  interval_skip = 1'b1;
  step(STEP_PINS_ZERO);
endtask

// TIMEOUT written at an offset from the rise of a request, which starts the
// wait for the acknowledge. The acknowledge of the request before is held
// high, so that the wait for it to fall ends at the wanted edge, and
// writes before the rise act in that wait.
task automatic timeout_at_rise(input int value, input int offset, input string where, output logic ok);
  longint acting;
  int     rises;
  int     dropped;
  logic   seen;
  string  name;

  // The acknowledge comes 6 cycles after the request, so that writes up to
  // R + 6 act in the wait for it.
  ok            = 1'b0;
  ack_delay_min = 6;
  ack_delay_max = 6;
  rises         = req_rises;
  dropped       = req_dropped;

  wait_rises(rises + 1, STALL_LIMIT, seen);
  if (!seen) begin
    wait_fault($sformatf("sweep stalled: no request for %0d cycles in %s", STALL_LIMIT, where));
    return;
  end
  phy_hold_ack  = 1'b1;
  interval_skip = 1'b1;
  wait_falls(rises + 1, STALL_LIMIT, seen);
  if (!seen || req_dropped != dropped) begin
    wait_fault($sformatf("false acknowledge time-out in %s: the request of phase %0d Vref %0d ended without acknowledge",
                         where, fall_phase, fall_vref));
    return;
  end

  cycles(25);
  write_launch(ADDR_TIMEOUT, value, acting);
  wait_last_write = $sformatf("a TIMEOUT write of %0d aimed at edge R%s%0d of a wait for the acknowledge in %s",
                              value, offset < 0 ? "" : "+", offset, where);
  before_edge(acting - offset - rise_lag);
  phy_hold_ack = 1'b0;

  wait_rises(rises + 2, STALL_LIMIT, seen);
  if (!seen) begin
    wait_fault($sformatf("false acknowledge time-out in %s: no request came after the acknowledge of phase %0d Vref %0d",
                         where, fall_phase, fall_vref));
    return;
  end
  name = $sformatf("%s %0s %0d", where, value == 0 ? "to 0" : "from 0", acting - req_rise);
  wait_cover[name] = 1'b1;

  wait_falls(rises + 2, STALL_LIMIT, seen);
  if (!seen || req_dropped != dropped) begin
    wait_fault($sformatf("false acknowledge time-out in %s: the request of phase %0d Vref %0d ended without acknowledge %0d cycles after it rose, TIMEOUT write acting at R%s%0d",
                         where, rise_phase, rise_vref, req_fall - req_rise, acting < req_rise ? "" : "+", acting - req_rise));
    return;
  end
  write_landed("TIMEOUT write");
  ack_delay_min = 1;
  ack_delay_max = 4;
  ok            = 1'b1;
endtask

// SETTLE, LOCK_TIME or DWELL written at an offset from the nominal start of
// its wait. The acknowledge is held back until the edge that places the
// fall of the request there.
task automatic wait_at_fall(input int which, input int value, input int offset, output logic ok);
  longint acting;
  int     rises;
  int     start;
  logic   seen;
  string  name;

  ok = 1'b0;
  hold_next_request(rises);
  wait_rises(rises, STALL_LIMIT, seen);
  if (!seen) begin
    wait_fault($sformatf("sweep stalled: no request for %0d cycles after the request of phase %0d Vref %0d fell",
                         STALL_LIMIT, fall_phase, fall_vref));
    return;
  end

  start = wait_start(which);
  name  = $sformatf("%s %0d to %0d", wait_register_name(which), held_now(which), value);
  write_launch(wait_register_address(which), value, acting);
  held_push(which, value, acting);
  before_edge(acting - offset - start - fall_lag);
  phy_silent = 1'b0;

  wait_falls(rises, STALL_LIMIT, seen);
  if (!seen) begin
    wait_fault($sformatf("the request of phase %0d Vref %0d was never acknowledged", rise_phase, rise_vref));
    return;
  end
  wait_last_write = $sformatf("a write of %s acting at edge F%s%0d, F the fall of the request of phase %0d Vref %0d",
                              name, acting - req_fall < 0 ? "" : "+", acting - req_fall, fall_phase, fall_vref);
  wait_cover[$sformatf("%s %0d", name, acting - req_fall - start)] = 1'b1;
  write_landed(wait_register_name(which));
  case (which)
    WAIT_SETTLE: reg_settle    = value;
    WAIT_LOCK:   reg_lock_time = value;
    default:     reg_dwell     = value;
  endcase
  ok = 1'b1;
endtask

// A sweep started with TIMEOUT 150, so that every wait begins with it. The
// wait of a held request must keep that limit whatever is written during it.
task automatic timeout_kept(input int value);
  longint acting;
  int     rises;
  int     falls;
  int     dropped;
  logic   seen;
  logic [31:0] status;

  reg_write(ADDR_TIMEOUT, 32'd150);
  step(STEP_SWEEP_START);
  step(STEP_PINS_ZERO);
  wait_rises(req_rises + 2, STALL_LIMIT, seen);
  hold_next_request(rises);
  wait_rises(rises, STALL_LIMIT, seen);
  falls   = req_falls;
  dropped = req_dropped;
  write_launch(ADDR_TIMEOUT, value, acting);
  wait_last_write = $sformatf("a TIMEOUT write of %0d (was 150) acting at edge R+%0d", value, acting - req_rise);
  write_landed("TIMEOUT write");
  wait_falls(falls + 1, 300, seen);
  if (!seen) begin
    wait_fault($sformatf("acknowledge wait without its limit: phy_ctl_req of phase %0d Vref %0d still high %0d cycles after it rose",
                         rise_phase, rise_vref, core_cycle - req_rise), 1'b0);
    return;
  end
  check(req_dropped == dropped + 1, "the timed-out request fell with the acknowledge high");
  check(req_fall - req_rise == 151,
        $sformatf("request dropped %0d cycles after it rose, the wait began with TIMEOUT 150 and must end at 151, after %s",
                  req_fall - req_rise, wait_last_write));
  tx_settle();
  read_status(status);
  check(status[2:0] == STATE_FAILED && status[5:4] == 2'd2,
        $sformatf("STATUS state %0d cause %0d after the time-out, expected FAILED with cause 2", status[2:0], status[5:4]));
  phy_silent = 1'b0;
  $display("wait write: %s, time-out %0d cycles after the request rose", wait_last_write, req_fall - req_rise);
endtask

task automatic test_wait_write();
  longint free_edge;
  logic   ok;
  logic   seen;
  int     rises;
  int     base [3];
  int     which;
  int     count;

  begin_test();
  step_expected = 1'b0;
  write_sweep_settings(2, 6, 4);
  reg_write(ADDR_TIMEOUT, 32'd0);
  held_reset(2, 6, 4);
  base = '{2, 6, 4};

  // Every drop of a request is judged by the run
  phy_drop_allowed = 1'b1;
  ack_fall_min     = 0;
  ack_fall_max     = 0;
  send_prbs();
  step(STEP_SWEEP_START);
  step(STEP_PINS_ZERO);
  interval_on = 1'b1;
  wait_rises(req_rises + 4, STALL_LIMIT, seen);

  // Edges from a released acknowledge to the fall of the request, and from
  // a released held acknowledge to the next rise
  hold_next_request(rises);
  wait_rises(rises, STALL_LIMIT, seen);
  cycles(10);
  free_edge = edge_index + 20;
  before_edge(free_edge);
  phy_hold_ack = 1'b1;
  phy_silent   = 1'b0;
  wait_falls(rises, STALL_LIMIT, seen);
  fall_lag = int'(req_fall - free_edge);
  interval_skip = 1'b1;
  cycles(60);
  free_edge = edge_index + 5;
  before_edge(free_edge);
  phy_hold_ack = 1'b0;
  wait_rises(rises + 1, STALL_LIMIT, seen);
  rise_lag = int'(req_rise - free_edge);
  $display("wait write: request falls %0d edges after the acknowledge is released, rises %0d edges after it falls",
           fall_lag, rise_lag);

  // TIMEOUT at edges -6 to 6 from the rise of sweep requests, 0 to 5810
  // and back. Loop bounds are variables, so that no loop is unrolled.
  ok    = 1'b1;
  count = 26;
  for (int index = 0; index < count && ok; index++) begin
    timeout_at_rise((index % 2 == 0) ? 5810 : 0, index / 2 - 6, "TRAIN", ok);
  end

  // TIMEOUT deep in an acknowledge held for 300 cycles
  ok    = 1'b1;
  count = 2;
  for (int index = 0; index < count && ok; index++) begin
    hold_next_request(rises);
    wait_rises(rises, STALL_LIMIT, seen);
    timeout_held((index == 0) ? 5810 : 0, ok);
  end

  // TIMEOUT at edges -3 to 5 from the rise of centring requests
  interval_on = 1'b0;
  wait (centre_next >= 2);
  ok    = 1'b1;
  count = 18;
  for (int index = 0; index < count && ok && centre_next < centre_total - 2; index++) begin
    timeout_at_rise((index % 2 == 0) ? 5810 : 0, index / 2 - 3, "CENTER", ok);
  end
  step(STEP_PINS_KEPT);
  finish_training();
  check_training_results("training with TIMEOUT writes");

  // SETTLE, LOCK_TIME and DWELL to 0 and back at edges -4 to 4 from the
  // nominal start of their waits. A fault ends that register's cases.
  reg_write(ADDR_TIMEOUT, 32'd0);
  step(STEP_SWEEP_START);
  step(STEP_PINS_ZERO);
  interval_skip = 1'b1;
  interval_on   = 1'b1;
  count = 54;
  for (int index = 0; index < count; index++) begin
    which = index / 18;
    wait_at_fall(which, (index % 2 == 0) ? 0 : base[which], (index % 18) / 2 - 4, ok);
    if (!ok) begin
      index = 18 * which + 17;
    end
  end

  // The cases one edge before and at the start of each wait are tried
  // again until reached, so that no aim that misses drops them.
  count = 18;
  for (int index = 0; index < count && wait_faults == 0; index++) begin
    which = (index / 2) % 3;
    if (!wait_cover.exists($sformatf("%s %0d to 0 %0d", wait_register_name(which), base[which], index % 2 - 1)) ||
        !wait_cover.exists($sformatf("%s 0 to %0d %0d", wait_register_name(which), base[which], index % 2 - 1))) begin
      wait_at_fall(which, 0, index % 2 - 1, ok);
      if (ok) begin
        wait_at_fall(which, base[which], index % 2 - 1, ok);
      end
    end
  end
  wait_rises(req_rises + 2, STALL_LIMIT, seen);
  if (!seen) begin
    wait_fault("sweep stalled after the last write");
  end

  // A wait keeps its limit
  interval_on = 1'b0;
  step(STEP_PINS_KEPT);
  step(STEP_ABORT);
  count = 2;
  for (int index = 0; index < count; index++) begin
    timeout_kept((index == 0) ? 0 : 5810);
  end
  sweep_next = -1;

  // Cases reached, when no fault cut them short
  if (wait_faults == 0) begin
    for (int index = 0; index < 6; index++) begin
      which = index / 2;
      check(wait_cover.exists($sformatf("%s %0d to 0 %0d", wait_register_name(which), base[which], index % 2 - 1)) &&
            wait_cover.exists($sformatf("%s 0 to %0d %0d", wait_register_name(which), base[which], index % 2 - 1)),
            $sformatf("no %s write acted at edge %0d from the nominal start of its wait", wait_register_name(which),
                      index % 2 - 1));
    end
    for (int offset = -1; offset <= 3; offset++) begin
      check(wait_cover.exists($sformatf("TRAIN from 0 %0d", offset)) && wait_cover.exists($sformatf("TRAIN to 0 %0d", offset)),
            $sformatf("no TIMEOUT write acted at edge %0d from the rise of a sweep request", offset));
    end
    check(wait_cover.exists("CENTER from 0 0") && wait_cover.exists("CENTER from 0 2"),
          "no TIMEOUT write acted at the start of a centring wait");
  end
  $display("wait write: %0d sweep points timed, %0d cases reached, %0d faults", interval_count, wait_cover.num(), wait_faults);
endtask

// TIMEOUT written while the PHY holds a request's acknowledge back for 300
// cycles. The request rose before the call.
task automatic timeout_held(input int value, output logic ok);
  longint acting;
  int     falls;
  int     dropped;
  logic   seen;

  ok      = 1'b0;
  falls   = req_falls;
  dropped = req_dropped;
  write_launch(ADDR_TIMEOUT, value, acting);
  wait_last_write = $sformatf("a TIMEOUT write of %0d acting at edge R+%0d of an acknowledge held for 300 cycles",
                              value, acting - req_rise);
  write_landed("TIMEOUT write");
  while (core_cycle < req_rise + 300 && req_falls == falls) begin
    cycles(1);
  end
  phy_silent = 1'b0;
  wait_falls(falls + 1, STALL_LIMIT, seen);
  if (!seen || req_dropped != dropped) begin
    wait_fault($sformatf("false acknowledge time-out: the request of phase %0d Vref %0d ended without acknowledge %0d cycles after it rose",
                         rise_phase, rise_vref, req_fall - req_rise));
    return;
  end
  ok = 1'b1;
endtask

// ============================================================================
// Core reset in training, in traffic and across APB accesses
// ============================================================================

// An access caught by rst_core_n completes within three pclk cycles of the
// pin when the core served it before the pin fell, or else after the core
// reset, issued again. Gives 1 for the second case.
task automatic judge_across_core_reset(input string what, input real fall, input real rise, output logic again);
  real done;

  wait_in_flight();
  done  = flight_time;
  again = (done > rise + 10.0 * period_ns);
  check(again || done <= fall + 3.0 * PCLK_PERIOD + 0.1,
        $sformatf("%s: pin fell at %0.3f ns and rose at %0.3f ns, the access completed at %0.3f ns",
                  what, fall, rise, done));
  $display("%s: %s", what, again ? "issued again after the core reset" : "served before the core reset");
endtask

task automatic test_reset_core();
  logic        again;
  real         fall;
  real         access_start;
  real         access_time;

  bring_up();
  write_sweep_settings(8, 8, 16);
  send_prbs();
  start_training();

  // Write caught before service
  wait (sweep_next >= 40);
  access_in_flight(1'b1, ADDR_SETTLE, 32'h21);
  // The pin is held for the shortest time allowed, three pclk cycles.
  wait_access_phase(4.0);
  core_reset_assert();
  fall = reset_time;
  #(fall + 3.0 * PCLK_PERIOD + 0.2 - $realtime);
  core_reset_release();
  judge_across_core_reset("write across the core reset", fall, reset_time, again);
  check(!flight_error && !flight_abandoned, "the write across the core reset did not complete cleanly");
  reg_expect(ADDR_SETTLE, again ? 32'h21 : 32'd16, 32'hFFFF, "SETTLE after a write across the core reset");
  reg_expect(ADDR_STATUS, 32'h0, 32'h00F0013F, "STATUS after the core reset");
  reg_expect(ADDR_LOCK_TIME, 32'd16, 32'hFFFF, "LOCK_TIME after the core reset");
  reg_expect(ADDR_LINK_UP, 32'h0, 32'hF, "LINK_UP after the core reset");
  for (int c = 0; c < CLUSTERS; c++) begin
    check_maps(c, "maps after the core reset");
  end

  // Full training after the core reset
  shape_offset = 1;
  load_eyes_workload();
  write_sweep_settings(8, 8, 8);
  send_prbs();
  start_training();
  finish_training();
  check_training_results("training after the core reset");
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd16);
    write_tx_map(c);
  end
  boundary_into_active(1'b1);
  open_ports(4'hF, 4'hF, expected_link_up);
  traffic(800, 90);

  // Read caught after service
  reg_write(ADDR_SETTLE, 32'h77);

  // Time a plain read, then catch the next one just over a pclk cycle
  // before it would complete, when the core has served it.
  access_in_flight(1'b0, ADDR_SETTLE, '0);
  wait_access_phase(0.0);
  access_start = $realtime;
  wait_in_flight();
  access_time = flight_time - access_start;
  access_in_flight(1'b0, ADDR_SETTLE, '0);
  wait_access_phase(access_time - PCLK_PERIOD - 4.0);
  core_reset_assert();
  fall = reset_time;
  cycles(60);
  core_reset_release();
  judge_across_core_reset("read across the core reset", fall, reset_time, again);
  check(!flight_error && !flight_abandoned && flight_data[15:0] == (again ? 16'd16 : 16'h77),
        $sformatf("read across the core reset returned %08h", flight_data));
  reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "first access after the core reset");

  // Traffic resumes after a new boundary
  eye_reset_all();
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd16);
  end
  software_link(1'b1);
  traffic(800, 90);
  check_traffic_seen(4'hF, "after the core reset");
endtask

// ============================================================================
// Each fclk_rx reset alone in traffic
// ============================================================================

task automatic test_reset_rx();
  logic [3:0]  bit_of;
  int          waited;
  real         released;
  real         reopened;

  random_clocks();
  bring_up();
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd31);
  end
  software_link(1'b1);
  traffic(600, 90);

  for (int n = 0; n < CLUSTERS; n++) begin
    bit_of = 4'(1 << n);

    // APB accesses across the reset
    if (n == 1) begin
      access_in_flight(1'b1, ADDR_THRESHOLD, 32'h5);
      wait_access_phase(3.0);
    end else if (n == 2) begin
      access_in_flight(1'b0, ADDR_ID, '0);
      wait_access_phase(3.0);
    end

    reset_pin($sformatf("rst_rx%0d_n", n), 1'b0);
    fork
      close_ports_within(bit_of, 4);
    join_none
    cycles(30);
    wait_in_flight();
    if (n == 1) begin
      check(!flight_error && !flight_abandoned, "write across rst_rx1_n failed");
      reg_expect(ADDR_THRESHOLD, 32'h5, 32'h3F, "write across rst_rx1_n");
    end else if (n == 2) begin
      check(!flight_error && !flight_abandoned && flight_data == ID_VALUE,
            $sformatf("read across rst_rx2_n returned %08h", flight_data));
    end
    expect_rx_reset_bits(bit_of, $sformatf("rst_rx%0d_n asserted", n));
    cycles(150);

    reset_pin($sformatf("rst_rx%0d_n", n), 1'b1);
    released = reset_time;
    reopened = 0.0;
    rx_allow[n]   = 1'b1;
    tx_allow[n]   = 1'b1;
    rx_realign[n] = 1'b1;
    waited = 0;
    while (!(adp_rx_valid[n] && adp_tx_ready[n]) && waited < 200) begin
      cycles(1);
      #(0.1);
      if ((adp_rx_valid[n] || adp_tx_ready[n]) && reopened == 0.0) begin
        reopened = $realtime - 0.1;
      end
      waited++;
    end
    check(waited < 200, $sformatf("cluster %0d ports did not reopen after rst_rx%0d_n", n, n));

    // STATUS.rx_reset clears no earlier than 17 cycles after the pin rises,
    // and the ports do not reopen before it.
    check(reopened - released >= 17.0 * period_ns,
          $sformatf("cluster %0d ports reopened %0.2f cycles after rst_rx%0d_n rose", n,
                    (reopened - released) / period_ns, n));
    cycles(3);
    #(0.1);
    rx_expect[n] = 1'b1;
    tx_expect[n] = 1'b1;
    expect_rx_reset_bits(4'b0000, $sformatf("rst_rx%0d_n released", n));
    traffic(400, 90);
  end
  reg_write(ADDR_THRESHOLD, 32'h0);
  check_traffic_seen(4'hF, "fclk_rx resets");
endtask

// ============================================================================
// presetn alone in traffic and across accesses
// ============================================================================

task automatic test_reset_apb();
  logic [31:0] data;

  random_clocks();
  bring_up();
  for (int c = 0; c < CLUSTERS; c++) begin
    tx_map_inverse(c, 5'd16);
  end
  software_link(1'b1);
  reg_write(ADDR_SETTLE, 32'h40);
  reg_write(ADDR_THRESHOLD, 32'h0);
  traffic(300, 90);

  // Write abandoned by presetn
  access_in_flight(1'b1, ADDR_THRESHOLD, 32'h5);
  wait_access_phase(2.0);
  reset_pin("presetn", 1'b0);
  #(25.0);
  reset_pin("presetn", 1'b1);
  wait_in_flight();
  check(flight_abandoned, "write in flight across presetn was not abandoned");
  reg_expect(ADDR_REF_VREF, 32'd8, 32'hF, "first access after presetn");
  reg_read(ADDR_THRESHOLD, data);
  check(data[5:0] == 6'd0 || data[5:0] == 6'd5, $sformatf("THRESHOLD reads %0d after an abandoned write", data[5:0]));
  reg_expect(ADDR_SETTLE, 32'h40, 32'hFFFF, "core register across presetn");
  traffic(200, 90);

  // Read abandoned by presetn
  access_in_flight(1'b0, ADDR_ID, '0);
  wait_access_phase(6.0);
  reset_pin("presetn", 1'b0);
  #(43.0);
  reset_pin("presetn", 1'b1);
  wait_in_flight();
  check(flight_abandoned, "read in flight across presetn was not abandoned");
  reg_expect(ADDR_SETTLE, 32'h40, 32'hFFFF, "first access after presetn during a read");

  // presetn in the setup phase of a write
  access_in_flight(1'b1, ADDR_LOCK_TIME, 32'h33);
  while (!apb_psel) begin
    @(posedge pclk);
  end
  #(1.0);
  presetn = 1'b0;
  #(12.0);
  presetn = 1'b1;
  reg_read(ADDR_LOCK_TIME, data);
  check(data[15:0] == 16'd16 || data[15:0] == 16'h33, $sformatf("LOCK_TIME reads %0d after an abandoned write", data[15:0]));
  reg_write(ADDR_LOCK_TIME, 32'd16);
  reg_expect(ADDR_LOCK_TIME, 32'd16, 32'hFFFF, "write after presetn");
  traffic(300, 90);
  check_traffic_seen(4'hF, "presetn");
endtask

// ============================================================================
// Elastic buffer at fixed fclk_rx phases and under slow wander
// ============================================================================

task automatic eb_maps();

  // Cluster 0 spares for logical 3 and 7
  rx_shadow[0][3] = 5'd16;
  rx_shadow[0][7] = 5'd17;
  tx_map_inverse(0, 5'd16);

  // Cluster 1 in reverse
  for (int i = 0; i < LOGICAL; i++) begin
    rx_shadow[1][i] = 5'(17 - i);
  end
  tx_map_inverse(1, 5'd16);

  // Cluster 2 with a zero select
  rx_shadow[2][5] = 5'd20;
  tx_map_inverse(2, 5'd17);

  // Cluster 3 keeps the reset maps
endtask

task automatic test_eb_phase(input int seed);
  logic [31:0] data;

  phase_clocks(seed);
  bring_up();
  eb_maps();

  // RX map word by byte strobes
  reg_write(ADDR_RX_MAP + 12'(16*1 + 4), rx_map_word(1, 1) & 32'h0000FFFF, 1'b0, 4'b0011);
  reg_write(ADDR_RX_MAP + 12'(16*1 + 4), rx_map_word(1, 1) & 32'hFFFF0000, 1'b0, 4'b1100);
  reg_expect(ADDR_RX_MAP + 12'(16*1 + 4), rx_map_word(1, 1), 32'h1F1F1F1F, "RX map word written by halves");
  software_link(1'b1);
  traffic(1500, 85);

  // New TX selects wait for the next boundary
  tx_shadow[0][3] = 5'd31;
  write_tx_map(0);
  traffic(200, 85);
  close_ports(4'hF, 4'h0);
  traffic(20, 0);
  boundary_into_active(1'b0);
  cycles(20);
  open_ports(4'hF, 4'hF, 4'hF);
  traffic(600, 85);

  crossbar_rounds(seed);
  rx_select_sweep(seed);

  reg_read(ADDR_STATUS, data);
  check(data[19:16] == 4'h0, $sformatf("STATUS.eb_slip %04b at fixed fclk_rx phases", data[19:16]));
  check_traffic_seen(4'hF, "fixed phases");
endtask

// Nine map rotations a run, so that the two phase runs give each cluster
// all 18, and every crossbar pair carries data both ways. One logical lane
// and one physical lane a round take a zero select above the lane range.
task automatic crossbar_rounds(input int seed);
  int turn;
  int source;

  for (int round = 0; round < 9; round++) begin
    close_ports(4'h0, 4'h0);
    traffic(20, 0);
    for (int c = 0; c < CLUSTERS; c++) begin
      turn = (2 * round + seed % 2 + c) % LANES;
      for (int i = 0; i < LOGICAL; i++) begin
        rx_shadow[c][i] = 5'((i + turn) % LANES);
      end
      rx_shadow[c][round % LOGICAL] = 5'(18 + (round + c) % 14);
      for (int j = 0; j < LANES; j++) begin
        source = (j + LANES - turn) % LANES;
        tx_shadow[c][j] = (source == 17) ? 5'(17 + (round + c) % 15) : 5'(source);
      end
      write_rx_map(c);
      write_tx_map(c);
    end
    boundary_into_active(1'b0);
    open_ports(4'hF, 4'hF, 4'hF);
    traffic(60, 85);
  end
endtask

// RX selects against live lanes
// Every physical lane sends its own generator, so each carries data that
// no other lane has, and a select that also picks up a second lane shows
// in the delivered word. Logical lane i of cluster c takes select
// (i + round + 8c) mod 32. Seed 1 runs rounds 0 to 3 and seed 2 rounds
// 4 to 7, so that over both runs every logical lane meets all 32 values.
task automatic rx_select_sweep(input int seed);
  int first;

  close_ports(4'h0, 4'h0);
  traffic(20, 0);
  for (int c = 0; c < CLUSTERS; c++) begin
    for (int j = 0; j < LANES; j++) begin
      tx_shadow[c][j] = 5'd16;
    end
    write_tx_map(c);
  end

  first = (seed % 2 == 1) ? 0 : 4;
  for (int round = first; round < first + 4; round++) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < LOGICAL; i++) begin
        rx_shadow[c][i] = 5'((i + round + 8 * c) % 32);
      end
      write_rx_map(c);
    end
    boundary_into_active(1'b0);
    open_ports(4'hF, 4'h0, 4'hF);
    traffic(60, 85);
    close_ports(4'h0, 4'h0);
    traffic(20, 0);
  end
endtask

task automatic test_eb_wander();
  logic [31:0] data;

  random_clocks();
  channel_margin = 6;
  bring_up();
  software_link(1'b1);
  traffic(300, 90);

  // Wander on clusters 0 to 2
  for (int c = 0; c < 3; c++) begin
    rx_drop_allowed[c] = 1'b1;
  end
  fclk_wander_ps[0]     = 2.0;
  fclk_wander_cycles[0] = 1500;
  fclk_wander_ps[1]     = -2.0;
  fclk_wander_cycles[1] = 1500;
  fclk_wander_ps[2]     = 1.0;
  fclk_wander_cycles[2] = 3000;
  wander_start_cycle    = core_cycle;
  traffic(6000, 90);

  // Stop at zero drift
  for (int c = 0; c < 3; c++) begin
    fclk_wander_cycles[c] = 0;
  end
  traffic(300, 90);

  for (int c = 0; c < 3; c++) begin
    check(rx_slips[c] > 0, $sformatf("cluster %0d never recentred under wander", c));
  end
  check(rx_slips[3] == 0, "cluster 3 recentred without wander");
  reg_read(ADDR_STATUS, data);
  check(data[19:16] == 4'b0111, $sformatf("STATUS.eb_slip %04b after wander on clusters 0 to 2", data[19:16]));
  command(CMD_CLEAR);
  reg_read(ADDR_STATUS, data);
  check(data[19:16] == 4'b0000, $sformatf("STATUS.eb_slip %04b after clear", data[19:16]));
  $display("wander: recentres seen %0d %0d %0d %0d", rx_slips[0], rx_slips[1], rx_slips[2], rx_slips[3]);
  check_traffic_seen(4'hF, "wander");
endtask

// ============================================================================
// Selection and watchdog
// ============================================================================

string test_name = "workload";
string chain_names = "";
int    test_seed = 1;
real   watchdog_ns = 400000.0;
real   period_arg = 1.0;

initial begin
  if (!$value$plusargs("test=%s", test_name)) begin
    test_name = "workload";
  end
  if (!$value$plusargs("seed=%d", test_seed)) begin
    test_seed = 1;
  end
  if ($value$plusargs("period_ns=%f", period_arg)) begin
    period_ns = period_arg;
  end
  void'($urandom(test_seed));
  bench_init();
  for (int c = 0; c < CLUSTERS; c++) begin
    fclk_phase[c]    = real'($urandom_range(999)) / 1000.0;
    rx_present_ns[c] = 0.04 + real'($urandom_range(310)) / 1000.0;
  end
  if (!$value$plusargs("then=%s", chain_names)) begin
    chain_names = "";
  end
  $display("test %s seed %0d period %0.3f ns", test_name, test_seed, period_ns);

  case (test_name)
    "workload":   test_workload();
    "eyes":       test_eyes();
    "faults":     test_faults();
    "commands":   test_commands();
    "tx_leave":   chain_names = {test_name, ",", chain_names};
    "wait_write": chain_names = {test_name, ",", chain_names};
    "reset_core": test_reset_core();
    "reset_rx":   test_reset_rx();
    "reset_apb":  test_reset_apb();
    "eb_phase":   test_eb_phase(test_seed);
    "eb_wander":  test_eb_wander();
    default:      fail($sformatf("unknown test %s", test_name));
  endcase
  run_chain(chain_names);
  cycles(20);
  finish_run();
end

initial begin
  #(watchdog_ns);
  fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
  finish_run();
end
