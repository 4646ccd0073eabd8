// ============================================================================
// ltr_tb.sv : self-checking top-level testbench of ltr_top
// ============================================================================

module ltr_tb;

  import ltr_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and design ports
  // ==========================================================================

  logic          clk_core = 1'b0;
  logic          pclk = 1'b0;
  logic          scan_clk = 1'b0;
  logic [3:0]    fclk_rx;
  logic          rst_core_n = 1'b1;
  logic [3:0]    rst_rx_n = 4'hF;
  logic          presetn = 1'b1;
  logic          armed = 1'b0;

  logic [1151:0] phy_rx_data;
  logic [1151:0] phy_tx_data;
  logic          phy_ctl_req;
  logic          phy_ctl_all;
  logic [6:0]    phy_ctl_lane;
  logic [4:0]    phy_ctl_phase;
  logic [3:0]    phy_ctl_vref;
  logic          phy_ctl_ack;
  logic [1023:0] adp_tx_data;
  logic [3:0]    adp_tx_valid;
  logic [3:0]    adp_tx_ready;
  logic [1023:0] adp_rx_data;
  logic [3:0]    adp_rx_valid;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [2:0]    apb_pprot;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  ltr_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fclk_rx0      (fclk_rx[0]),
    .fclk_rx1      (fclk_rx[1]),
    .fclk_rx2      (fclk_rx[2]),
    .fclk_rx3      (fclk_rx[3]),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .pclk          (pclk),
    .presetn       (presetn),
    .phy_rx_data   (phy_rx_data),
    .phy_tx_data   (phy_tx_data),
    .phy_ctl_req   (phy_ctl_req),
    .phy_ctl_all   (phy_ctl_all),
    .phy_ctl_lane  (phy_ctl_lane),
    .phy_ctl_phase (phy_ctl_phase),
    .phy_ctl_vref  (phy_ctl_vref),
    .phy_ctl_ack   (phy_ctl_ack),
    .adp_tx_data   (adp_tx_data),
    .adp_tx_valid  (adp_tx_valid),
    .adp_tx_ready  (adp_tx_ready),
    .adp_rx_data   (adp_rx_data),
    .adp_rx_valid  (adp_rx_valid),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    ltr_fclk_source #(.CLUSTER(c)) u_fclk (
      .fclk_rx (fclk_rx[c])
    );

    ltr_phy_channel #(.CLUSTER(c)) u_channel (
      .clk_core    (clk_core),
      .fclk_rx     (fclk_rx[c]),
      .phy_tx_data (phy_tx_data[288*c +: 288]),
      .phy_rx_data (phy_rx_data[288*c +: 288])
    );

    ltr_adapter_model #(.CLUSTER(c)) u_adapter (
      .clk_core     (clk_core),
      .armed        (armed),
      .adp_tx_data  (adp_tx_data[256*c +: 256]),
      .adp_tx_valid (adp_tx_valid[c]),
      .adp_tx_ready (adp_tx_ready[c]),
      .adp_rx_data  (adp_rx_data[256*c +: 256]),
      .adp_rx_valid (adp_rx_valid[c]),
      .phy_tx_data  (phy_tx_data[288*c +: 288])
    );
  end

  ltr_phy_control u_phy (
    .clk_core      (clk_core),
    .armed         (armed),
    .phy_ctl_req   (phy_ctl_req),
    .phy_ctl_all   (phy_ctl_all),
    .phy_ctl_lane  (phy_ctl_lane),
    .phy_ctl_phase (phy_ctl_phase),
    .phy_ctl_vref  (phy_ctl_vref),
    .phy_ctl_ack   (phy_ctl_ack)
  );

  ltr_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  // Run pclk 0.06% slow so that its edges sweep across clk_core.
  localparam real PCLK_PERIOD = 10.006;
  localparam real SCAN_PERIOD = 10.0;

  initial begin
    wait (clocks_go);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_go);
    #(1.37);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    wait (clocks_go);
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Move the cycle count and generator reference on the falling edge, so
  // that every model sees the same values at the rising edge. The reference
  // restarts when rst_core_n rises, because the design's generators run on
  // for 10 cycles after the pin falls.
  logic core_pin_last = 1'b0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (rst_core_n && !core_pin_last) begin
      gen_restart(core_cycle);
    end
    core_pin_last = rst_core_n;
    gen_step(core_cycle);
    if (measure_on) begin
      measure_cycles++;
    end
  end

  // ==========================================================================
  // Port checks outside the models
  // ==========================================================================

  logic core_in_reset = 1'b0;
  real  reset_time = 0.0;

  always @(posedge clk_core) begin
    if (armed && core_in_reset) begin
      check(!phy_ctl_req, "phy_ctl_req high while the core is in reset");
    end
  end

  // apb_pready in presetn
  int presetn_edges = 0;

  always @(posedge pclk or posedge presetn) begin
    presetn_edges <= presetn ? 0 : presetn_edges + 1;
  end

  always @(negedge pclk) begin
    if (armed && !presetn && presetn_edges > 0) begin
      check(!apb_pready, "apb_pready high while presetn is low");
    end
  end

  // ==========================================================================
  // Long procedures
  // ==========================================================================

  // Each runs in a process of its own, so that the simulator keeps one copy
  // of its code however many tests call it.
  localparam int JOB_EXPECTATIONS = 1;
  localparam int JOB_RESULTS      = 2;
  localparam int JOB_RESET_PIN    = 3;

  int    job = 0;
  string job_text = "";
  logic  job_value = 1'b0;

  initial begin
    forever begin
      wait (job != 0);
      case (job)
        JOB_EXPECTATIONS: compute_expectations();
        JOB_RESULTS:      training_results_body(job_text);
        JOB_RESET_PIN:    reset_pin_body(job_text, job_value);
        default:          fail($sformatf("unknown job %0d", job));
      endcase
      job = 0;
    end
  end

  task automatic run_job(input int which, input string text);
    job_text = text;
    job      = which;
    wait (job == 0);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Access through the request slot
  task automatic apb_access(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] write_data,
                            input  logic [3:0]  strobe,
                            output logic [31:0] read_data,
                            output logic        error,
                            output logic        abandoned);
    while (u_apb.request) begin
      @(posedge pclk);
    end
    u_apb.request_write   = write;
    u_apb.request_address = address;
    u_apb.request_data    = write_data;
    u_apb.request_strobe  = strobe;
    u_apb.request         = 1'b1;
    wait (!u_apb.request);
    read_data = u_apb.result_data;
    error     = u_apb.result_error;
    abandoned = u_apb.result_abandoned;
  endtask

  // Access left in flight
  logic        flight_busy = 1'b0;
  logic [31:0] flight_data = '0;
  logic        flight_error = 1'b0;
  logic        flight_abandoned = 1'b0;
  real         flight_time = 0.0;

  task automatic access_in_flight(input logic write, input logic [11:0] address, input logic [31:0] data);
    flight_busy = 1'b1;
    fork
      begin
        apb_access(write, address, data, 4'hF, flight_data, flight_error, flight_abandoned);
        flight_time = u_apb.result_time;
        flight_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_in_flight();
    wait (!flight_busy);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error = 1'b0, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic        error;
    logic        abandoned;

    apb_access(1'b1, address, data, strobe, unused, error, abandoned);
    check(!abandoned, $sformatf("write of %03h abandoned", address));
    check(error == expect_error, $sformatf("write of %08h to %03h: pslverr %0d, expected %0d",
                                           data, address, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic expect_error = 1'b0);
    logic error;
    logic abandoned;

    apb_access(1'b0, address, '0, 4'h0, data, error, abandoned);
    check(!abandoned, $sformatf("read of %03h abandoned", address));
    check(error == expect_error, $sformatf("read of %03h: pslverr %0d, expected %0d",
                                           address, error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;

    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(ADDR_CTRL, bits);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_state(input logic [2:0] state, input string what);
    logic [31:0] status;

    read_status(status);
    check(status[2:0] == state, $sformatf("%s: state %0d, expected %0d", what, status[2:0], state));
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit_cycles, input string what);
    logic [31:0] status;
    longint      deadline;

    deadline = core_cycle + limit_cycles;
    forever begin
      read_status(status);
      if (status[2:0] == state) begin
        return;
      end
      if (core_cycle > deadline) begin
        fail($sformatf("%s: state %0d after %0d cycles, expected %0d", what, status[2:0], limit_cycles, state));
        return;
      end
      cycles(40);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Settings and maps by register
  // ==========================================================================

  task automatic write_sweep_settings(input int settle, input int lock_time, input int dwell);
    reg_settle    = settle;
    reg_lock_time = lock_time;
    reg_dwell     = dwell;
    reg_write(ADDR_SETTLE, settle);
    reg_write(ADDR_LOCK_TIME, lock_time);
    reg_write(ADDR_DWELL, dwell);
  endtask

  task automatic write_analysis_settings();
    reg_write(ADDR_THRESHOLD, {26'd0, reg_threshold});
    reg_write(ADDR_REF_VREF, {28'd0, reg_ref_vref});
    reg_write(ADDR_CLASS_LIMITS, {4'd0, reg_marginal_height, 2'd0, reg_marginal_width,
                                  4'd0, reg_good_height, 2'd0, reg_good_width});
  endtask

  function automatic logic [31:0] rx_map_word(input int cluster, input int word);
    logic [31:0] value;

    value = '0;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 5] = rx_shadow[cluster][4*word + b];
    end
    return value;
  endfunction

  function automatic logic [31:0] tx_map_word(input int cluster, input int word);
    logic [31:0] value;

    value = '0;
    for (int b = 0; b < 4; b++) begin
      if (4*word + b < LANES) begin
        value[8*b +: 5] = tx_shadow[cluster][4*word + b];
      end
    end
    return value;
  endfunction

  task automatic write_rx_map(input int cluster, input logic expect_error = 1'b0);
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDR_RX_MAP + 12'(16*cluster + 4*k), rx_map_word(cluster, k), expect_error);
    end
  endtask

  task automatic write_tx_map(input int cluster);
    for (int k = 0; k < 5; k++) begin
      reg_write(ADDR_TX_MAP + 12'(32*cluster + 4*k), tx_map_word(cluster, k));
    end
  endtask

  task automatic check_maps(input int cluster, input string what);
    for (int k = 0; k < 4; k++) begin
      reg_expect(ADDR_RX_MAP + 12'(16*cluster + 4*k), rx_map_word(cluster, k), 32'h1F1F1F1F,
                 $sformatf("%s, cluster %0d RX map word %0d", what, cluster, k));
    end
    for (int k = 0; k < 5; k++) begin
      reg_expect(ADDR_TX_MAP + 12'(32*cluster + 4*k), tx_map_word(cluster, k),
                 (k == 4) ? 32'h00001F1F : 32'h1F1F1F1F,
                 $sformatf("%s, cluster %0d TX map word %0d", what, cluster, k));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic logic [2303:0] output_snapshot(input logic with_apb);
    return {phy_tx_data, adp_rx_data, adp_tx_ready, adp_rx_valid, phy_ctl_req, phy_ctl_all,
            phy_ctl_lane, phy_ctl_phase, phy_ctl_vref, apb_pready,
            with_apb ? {apb_pslverr, apb_prdata} : 33'd0};
  endfunction

  // Drive a reset pin mid-cycle and compare every output 10 ps either side.
  // presetn may clear the APB read data and error at once.
  task automatic reset_pin(input string name, input logic value);
    job_value = value;
    run_job(JOB_RESET_PIN, name);
  endtask

  task automatic reset_pin_body(input string name, input logic value);
    logic [2303:0] earlier;
    logic [2303:0] later;
    logic          with_apb;

    @(posedge clk_core);
    #(0.37 * period_ns);
    with_apb = (name != "presetn");
    earlier  = output_snapshot(with_apb);
    #(0.01);
    case (name)
      "rst_core_n": rst_core_n = value;
      "rst_rx0_n":  rst_rx_n[0] = value;
      "rst_rx1_n":  rst_rx_n[1] = value;
      "rst_rx2_n":  rst_rx_n[2] = value;
      "rst_rx3_n":  rst_rx_n[3] = value;
      default:      presetn = value;
    endcase
    reset_time = $realtime;
    #(0.01);
    later = output_snapshot(with_apb);
    check(earlier == later, $sformatf("outputs changed asynchronously when %s went to %0d", name, value));
  endtask

  // Port closing after a reset pin
  task automatic close_ports_within(input logic [3:0] clusters, input int count);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (clusters[c]) begin
        tx_expect[c] = 1'b0;
        rx_expect[c] = 1'b0;
      end
    end
    cycles(count);
    #(0.1);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (clusters[c]) begin
        tx_allow[c]   = 1'b0;
        rx_allow[c]   = 1'b0;
        rx_realign[c] = 1'b1;
      end
    end
  endtask

  task automatic core_reset_assert();
    tx_mode_expect(4'hF, TX_ZERO);
    phy_drop_allowed = 1'b1;
    reset_pin("rst_core_n", 1'b0);
    fork
      close_ports_within(4'hF, 6);
    join_none
    cycles(11);
    core_in_reset = 1'b1;
  endtask

  task automatic core_reset_release();
    reset_pin("rst_core_n", 1'b1);
    cycles(10);
    core_in_reset = 1'b0;
    cycles(4);
    maps_reset();
    settings_reset();
    sweep_next  = -1;
    centre_next = -1;
    phy_drop_allowed = 1'b0;
    tx_settle();
  endtask

  // ==========================================================================
  // Bring-up and training
  // ==========================================================================

  task automatic tx_settle();
    cycles(4);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (tx_window[c]) begin
        tx_closing[c] = 1'b1;
      end
    end
    cycles(3);
    for (int c = 0; c < CLUSTERS; c++) begin
      check(!tx_window[c], $sformatf("cluster %0d TX pins never changed mode", c));
      tx_window[c]  = 1'b0;
      tx_closing[c] = 1'b0;
    end
  endtask

  task automatic bring_up();
    logic [31:0] data;

    rst_core_n = 1'b0;
    rst_rx_n   = 4'h0;
    presetn    = 1'b0;
    clocks_go  = 1'b1;
    cycles(24);
    #(0.21);
    presetn = 1'b1;
    #(0.33);
    rst_rx_n = 4'hF;
    cycles(3);
    #(0.45);
    rst_core_n = 1'b1;
    cycles(30);
    armed = 1'b1;
    reg_read(ADDR_ID, data);
    check(data == ID_VALUE, $sformatf("ID reads %08h", data));
  endtask

  task automatic send_prbs();
    tx_mode_expect(4'hF, TX_PRBS);
    command(CMD_SEND);
    tx_settle();
  endtask

  // Training start and end
  task automatic start_training();
    logic [3:0] mask;

    run_job(JOB_EXPECTATIONS, "");
    sweep_next  = 0;
    centre_next = 0;
    sweep_period = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      mask[c] = (tx_mode[c] != TX_PRBS);
    end
    tx_mode_expect(mask, TX_PRBS);
    command(CMD_START);
  endtask

  task automatic finish_training();
    int limit;

    limit = POINTS * (reg_settle + reg_lock_time + reg_dwell + 40) + 8000 + 80 * GLOBAL_LANES;
    wait_state(STATE_READY, limit, "training");
    tx_settle();
    check(sweep_next == POINTS, $sformatf("sweep ended after %0d of 512 points", sweep_next));
    check(centre_next == centre_total, $sformatf("%0d centre requests for %0d usable lanes", centre_next, centre_total));
  endtask

  task automatic check_training_results(input string what);
    run_job(JOB_RESULTS, what);
  endtask

  task automatic training_results_body(input string what);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] expected;

    for (int n = 0; n < GLOBAL_LANES; n++) begin
      reg_read(ADDR_EYE + 12'(8*n), word0);
      reg_read(ADDR_EYE + 12'(8*n + 4), word1);
      check(word0[4:0] == expected_eye[n].start && word0[13:8] == expected_eye[n].width &&
            word0[20:16] == expected_eye[n].centre && word1[3:0] == expected_eye[n].vref_low &&
            word1[11:8] == expected_eye[n].vref_high && word1[19:16] == expected_eye[n].vref_centre,
            $sformatf("%s: lane %0d eye start %0d width %0d centre %0d Vref %0d..%0d centre %0d, expected %0d %0d %0d %0d..%0d %0d",
                      what, n, word0[4:0], word0[13:8], word0[20:16], word1[3:0], word1[11:8], word1[19:16],
                      expected_eye[n].start, expected_eye[n].width, expected_eye[n].centre,
                      expected_eye[n].vref_low, expected_eye[n].vref_high, expected_eye[n].vref_centre));
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 2; k++) begin
        expected = '0;
        for (int l = 16 * k; l < LANES && l < 16 * (k + 1); l++) begin
          expected[2*(l % 16) +: 2] = expected_class[c * LANES + l];
        end
        reg_expect(ADDR_CLASS + 12'(8*c + 4*k), expected, (k == 0) ? 32'hFFFFFFFF : 32'h0000000F,
                   $sformatf("%s, cluster %0d classes", what, c));
      end
    end

    reg_expect(ADDR_LINK_UP, {28'd0, expected_link_up}, 32'hF, $sformatf("%s, LINK_UP", what));
    reg_expect(ADDR_STATUS, {16'd0, expected_link_up, 12'd0}, 32'h0000F000, $sformatf("%s, STATUS.link_up", what));

    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < LOGICAL; i++) begin
        rx_shadow[c][i] = expected_map[c][i];
      end
      check_maps(c, what);
    end
  endtask

  // Eye analysis time
  task automatic check_analysis_time(output int read_cycles);
    logic [31:0] data;
    longint      window;

    reg_read(ADDR_ANALYZE_CYC, data);
    read_cycles = int'(data[15:0]);
    window = first_centre_req_cycle - last_sweep_ack_cycle - reg_settle - reg_lock_time - reg_dwell;
    $display("eye analysis: ANALYZE_CYC %0d, %0d cycles between the last sweep point and the first centre request",
             read_cycles, window);
    check(read_cycles >= 4 * POINTS,
          $sformatf("ANALYZE_CYC %0d is below the 2048 store words", read_cycles));
    check(longint'(read_cycles) <= window && window - longint'(read_cycles) <= 64,
          $sformatf("ANALYZE_CYC %0d does not fit the %0d cycles seen at the PHY port", read_cycles, window));
  endtask

  task automatic boundary_into_active(input logic check_same_cycle);
    logic [31:0] data;

    // Every port may close from here, since the boundary clears LINK_OPEN.
    for (int c = 0; c < CLUSTERS; c++) begin
      rx_expect[c] = 1'b0;
      tx_expect[c] = 1'b0;
    end
    maps_boundary();
    tx_mode_expect(4'hF, TX_ACTIVE);
    command(CMD_BOUNDARY);
    expect_state(STATE_ACTIVE, "after the boundary");
    tx_settle();
    for (int c = 0; c < CLUSTERS; c++) begin
      rx_allow[c] = 1'b0;
      tx_allow[c] = 1'b0;
    end
    if (check_same_cycle) begin
      for (int c = 1; c < CLUSTERS; c++) begin
        check(tx_switch_cycle[c] == tx_switch_cycle[0],
              $sformatf("boundary reached cluster %0d in cycle %0d and cluster 0 in cycle %0d",
                        c, tx_switch_cycle[c], tx_switch_cycle[0]));
      end
    end
    reg_read(ADDR_LINK_OPEN, data);
    check(data[7:0] == 8'h00, $sformatf("LINK_OPEN reads %02h after the boundary", data[7:0]));
  endtask

  // Port opening by LINK_OPEN
  task automatic open_ports(input logic [3:0] rx, input logic [3:0] tx, input logic [3:0] link_up);
    for (int c = 0; c < CLUSTERS; c++) begin
      rx_allow[c] = rx[c] && link_up[c];
      tx_allow[c] = tx[c] && link_up[c];
      if (!rx_expect[c]) begin
        rx_realign[c] = 1'b1;
      end
    end
    reg_write(ADDR_LINK_OPEN, {24'd0, tx, rx});
    cycles(12);
    for (int c = 0; c < CLUSTERS; c++) begin
      rx_expect[c] = rx_allow[c];
      tx_expect[c] = tx_allow[c];
    end
  endtask

  task automatic close_ports(input logic [3:0] rx, input logic [3:0] tx);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!rx[c]) begin
        rx_expect[c] = 1'b0;
      end
      if (!tx[c]) begin
        tx_expect[c] = 1'b0;
      end
    end
    reg_write(ADDR_LINK_OPEN, {24'd0, tx, rx});
    cycles(12);
    for (int c = 0; c < CLUSTERS; c++) begin
      rx_allow[c] = rx_allow[c] && rx[c];
      tx_allow[c] = tx_allow[c] && tx[c];
    end
  endtask

  // Store point, the slices that hold the given lanes
  task automatic read_store_point(input int cluster, input int phase, input int vref, output logic [127:0] word,
                                  input int first_lane = 0, input int last_lane = LANES - 1);
    logic [31:0] slice;

    word = '0;
    for (int s = (7 * first_lane) / 32; s <= (7 * last_lane + 6) / 32; s++) begin
      reg_write(ADDR_STORE_ADDR, {18'd0, 2'(s), 1'b0, 3'(2 * cluster + phase / 16), 4'(phase % 16), 4'(vref)});
      reg_read(ADDR_STORE_DATA, slice);
      word[32*s +: 32] = slice;
    end
    check(word[127:126] == 2'b00, "result store bits 127:126 are not zero");
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic traffic(input int count, input int valid_percent);
    for (int c = 0; c < CLUSTERS; c++) begin
      tx_valid_percent[c] = valid_percent;
    end
    cycles(count);
  endtask

  function automatic void check_traffic_seen(input logic [3:0] clusters, input string what);
    for (int c = 0; c < CLUSTERS; c++) begin
      if (clusters[c]) begin
        check(rx_words_checked[c] > 0, $sformatf("%s: cluster %0d delivered no RX word", what, c));
      end
    end
  endfunction

  // ==========================================================================
  // Ending a run
  // ==========================================================================

  task automatic finish_run();
    int checked;

    checked = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      checked += int'(rx_words_checked[c]);
    end
    $display("checks %0d, RX words checked %0d, PHY requests %0d, APB accesses %0d, failures %0d",
             check_count, checked, phy_requests, u_apb.accesses, fail_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", fail_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "ltr_tb_tests.svh"

endmodule
