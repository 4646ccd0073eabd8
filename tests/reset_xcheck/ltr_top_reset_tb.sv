// ============================================================================
// ltr_top_reset_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module ltr_top_reset_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       clk_core = 1'b0;
  logic [3:0] fclk_rx  = '0;
  logic       pclk     = 1'b0;
  logic       scan_clk = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // Each forwarded clock runs at the core rate with a phase of its own
  for (genvar c = 0; c < 4; c++) begin : g_fclk
    initial begin
      #(0.13 + 0.21 * c);
      forever #0.5 fclk_rx[c] = ~fclk_rx[c];
    end
  end

  initial begin
    #1.7;
    forever #5 pclk = ~pclk;
  end

  always #5 scan_clk = ~scan_clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  localparam int SCAN_WIDTH = 40;

  logic                  rst_core_n;
  logic [3:0]            rst_rx_n;
  logic                  presetn;
  logic [1151:0]         phy_rx_data;
  logic [1151:0]         phy_tx_data;
  logic                  phy_ctl_req;
  logic                  phy_ctl_all;
  logic [6:0]            phy_ctl_lane;
  logic [4:0]            phy_ctl_phase;
  logic [3:0]            phy_ctl_vref;
  logic                  phy_ctl_ack;
  logic [1023:0]         adp_tx_data;
  logic [3:0]            adp_tx_valid;
  logic [3:0]            adp_tx_ready;
  logic [1023:0]         adp_rx_data;
  logic [3:0]            adp_rx_valid;
  logic [11:0]           apb_paddr;
  logic                  apb_psel;
  logic                  apb_penable;
  logic                  apb_pwrite;
  logic [31:0]           apb_pwdata;
  logic [3:0]            apb_pstrb;
  logic [2:0]            apb_pprot;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  scan_mode;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Every output but the data buses, apb_prdata and scan_out
  int errors = 0;

  task automatic expect_known(string name, logic [31:0] value, int width, string phase);
    int unknown = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown++;
      end
    end
    if (unknown > 0) begin
      errors++;
      $error("%s: %0d of %0d bits of %s unknown", phase, unknown, width, name);
    end
  endtask

  task automatic check_outputs(string phase);
    expect_known("phy_ctl_req",   32'(phy_ctl_req),   1, phase);
    expect_known("phy_ctl_all",   32'(phy_ctl_all),   1, phase);
    expect_known("phy_ctl_lane",  32'(phy_ctl_lane),  7, phase);
    expect_known("phy_ctl_phase", 32'(phy_ctl_phase), 5, phase);
    expect_known("phy_ctl_vref",  32'(phy_ctl_vref),  4, phase);
    expect_known("adp_tx_ready",  32'(adp_tx_ready),  4, phase);
    expect_known("adp_rx_valid",  32'(adp_rx_valid),  4, phase);
    expect_known("apb_pready",    32'(apb_pready),    1, phase);
    expect_known("apb_pslverr",   32'(apb_pslverr),   1, phase);
    $display("checked %s at %0t: req %b ready %b valid %b pready %b", phase, $time,
             phy_ctl_req, adp_tx_ready, adp_rx_valid, apb_pready);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  string skip = "";

  // Every reset pin is asynchronous. Each moves away from the clock edges.
  task automatic set_reset(string name, logic level);
    if (name == skip) begin
      return;
    end
    @(negedge clk_core);
    case (name)
      "rst_core_n": rst_core_n  = level;
      "rst_rx0_n":  rst_rx_n[0] = level;
      "rst_rx1_n":  rst_rx_n[1] = level;
      "rst_rx2_n":  rst_rx_n[2] = level;
      "rst_rx3_n":  rst_rx_n[3] = level;
      "presetn":    presetn     = level;
      default:      $fatal(1, "unknown reset %s", name);
    endcase
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Long enough for 20 pclk cycles
  localparam int RESET_CYCLES  = 200;
  localparam int SETTLE_CYCLES = 300;

  string resets [6] = '{"rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n", "presetn"};

  initial begin
    void'($value$plusargs("skip_reset=%s", skip));

    // Functional mode, ports idle, data known
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    phy_rx_data  = {36{32'h5A3C_96E1}};
    phy_ctl_ack  = 1'b0;
    adp_tx_data  = {32{32'h0F1E_2D3C}};
    adp_tx_valid = '0;
    apb_paddr    = '0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_pwdata   = '0;
    apb_pstrb    = '0;
    apb_pprot    = '0;
    rst_core_n   = 1'b1;
    rst_rx_n     = '1;
    presetn      = 1'b1;

    // Every reset together
    foreach (resets[i]) begin
      set_reset(resets[i], 1'b0);
    end
    wait_core(RESET_CYCLES);
    check_outputs("all resets asserted");
    foreach (resets[i]) begin
      set_reset(resets[i], 1'b1);
    end
    wait_core(SETTLE_CYCLES);
    check_outputs("all resets released");

    // Each reset alone
    foreach (resets[i]) begin
      set_reset(resets[i], 1'b0);
      wait_core(RESET_CYCLES);
      check_outputs({resets[i], " asserted alone"});
      set_reset(resets[i], 1'b1);
      wait_core(SETTLE_CYCLES);
      check_outputs({resets[i], " released alone"});
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "watchdog");
  end

endmodule
