// ============================================================================
// ltr_cluster_reset_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module ltr_cluster_reset_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core = 1'b0;
  logic fclk_rx  = 1'b0;
  logic scan_clk = 1'b0;

  always #0.5 clk_core = ~clk_core;

  // fclk_rx runs at the same rate with an unrelated phase
  initial begin
    #0.37;
    forever #0.5 fclk_rx = ~fclk_rx;
  end

  always #5 scan_clk = ~scan_clk;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic         core_rst_n;
  logic         rst_rx_n;
  logic [287:0] phy_rx_data;
  logic [287:0] phy_tx_data;
  logic [255:0] adp_tx_data;
  logic         adp_tx_valid;
  logic         adp_tx_ready;
  logic [255:0] adp_rx_data;
  logic         adp_rx_valid;
  logic         ctl_tx_prbs;
  logic         ctl_active;
  logic         ctl_check_en;
  logic         ctl_reseed;
  logic         ctl_count_clear;
  logic         ctl_count_en;
  logic         ctl_map_load;
  logic         ctl_map_wr;
  logic         ctl_map_tx;
  logic [4:0]   ctl_map_index;
  logic [4:0]   ctl_map_value;
  logic         ctl_rx_open;
  logic         ctl_tx_open;
  logic         ctl_eb_clear;
  logic [125:0] res_lane;
  logic [79:0]  sts_rx_map;
  logic [89:0]  sts_tx_map;
  logic         sts_eb_slip;
  logic         sts_rx_reset;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  ltr_cluster dut (.*);

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Every output but the data buses and scan_out
  int errors = 0;

  task automatic expect_known(string name, logic [255:0] value, int width, string phase);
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
    expect_known("adp_tx_ready", 256'(adp_tx_ready), 1,   phase);
    expect_known("adp_rx_valid", 256'(adp_rx_valid), 1,   phase);
    expect_known("res_lane",     256'(res_lane),     126, phase);
    expect_known("sts_rx_map",   256'(sts_rx_map),   80,  phase);
    expect_known("sts_tx_map",   256'(sts_tx_map),   90,  phase);
    expect_known("sts_eb_slip",  256'(sts_eb_slip),  1,   phase);
    expect_known("sts_rx_reset", 256'(sts_rx_reset), 1,   phase);
    $display("checked %s at %0t: ready %b valid %b rx_reset %b slip %b", phase, $time,
             adp_tx_ready, adp_rx_valid, sts_rx_reset, sts_eb_slip);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  string skip = "";

  // core_rst_n is synchronous, so it moves on the falling edge
  task automatic set_reset(string name, logic level);
    if (name == skip) begin
      return;
    end
    @(negedge clk_core);
    case (name)
      "core_rst_n": core_rst_n = level;
      "rst_rx_n":   rst_rx_n   = level;
      default:      $fatal(1, "unknown reset %s", name);
    endcase
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 100;

  string resets [2] = '{"core_rst_n", "rst_rx_n"};

  initial begin
    void'($value$plusargs("skip_reset=%s", skip));

    // Functional mode, ports idle, data known
    scan_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    phy_rx_data     = {9{32'h5A3C_96E1}};
    adp_tx_data     = {8{32'h0F1E_2D3C}};
    adp_tx_valid    = 1'b0;
    ctl_tx_prbs     = 1'b0;
    ctl_active      = 1'b0;
    ctl_check_en    = 1'b0;
    ctl_reseed      = 1'b0;
    ctl_count_clear = 1'b0;
    ctl_count_en    = 1'b0;
    ctl_map_load    = 1'b0;
    ctl_map_wr      = 1'b0;
    ctl_map_tx      = 1'b0;
    ctl_map_index   = '0;
    ctl_map_value   = '0;
    ctl_rx_open     = 1'b0;
    ctl_tx_open     = 1'b0;
    ctl_eb_clear    = 1'b0;
    core_rst_n      = 1'b1;
    rst_rx_n        = 1'b1;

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
