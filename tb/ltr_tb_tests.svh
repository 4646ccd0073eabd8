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
  $display("test %s seed %0d period %0.3f ns", test_name, test_seed, period_ns);

  case (test_name)
    "workload":   test_workload();
    "eyes":       test_eyes();
    "faults":     test_faults();
    "commands":   test_commands();
    "reset_core": test_reset_core();
    "reset_rx":   test_reset_rx();
    "reset_apb":  test_reset_apb();
    "eb_phase":   test_eb_phase(test_seed);
    "eb_wander":  test_eb_wander();
    default:      fail($sformatf("unknown test %s", test_name));
  endcase
  cycles(20);
  finish_run();
end

initial begin
  #(watchdog_ns);
  fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
  finish_run();
end
