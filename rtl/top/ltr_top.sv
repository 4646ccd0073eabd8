// ============================================================================
// ltr_top.sv : Kapiti-LTR top level
// ============================================================================

module ltr_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          fclk_rx0,
  input  logic          fclk_rx1,
  input  logic          fclk_rx2,
  input  logic          fclk_rx3,
  input  logic          rst_rx0_n,
  input  logic          rst_rx1_n,
  input  logic          rst_rx2_n,
  input  logic          rst_rx3_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic [1151:0] phy_rx_data,
  output logic [1151:0] phy_tx_data,
  output logic          phy_ctl_req,
  output logic          phy_ctl_all,
  output logic [6:0]    phy_ctl_lane,
  output logic [4:0]    phy_ctl_phase,
  output logic [3:0]    phy_ctl_vref,
  input  logic          phy_ctl_ack,

  input  logic [1023:0] adp_tx_data,
  input  logic [3:0]    adp_tx_valid,
  output logic [3:0]    adp_tx_ready,
  output logic [1023:0] adp_rx_data,
  output logic [3:0]    adp_rx_valid,

  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic core_clk;
  logic apb_clk;

  ltr_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  ltr_clock_mux u_apb_clock_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk)
  );

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The short chain closes the adapter ports first. The long chain resets the
  // core logic, the partitions included, eight cycles later, from its last
  // flop so all four partitions leave reset in the same cycle.
  logic core_open;
  logic core_closing;
  logic core_rst_n;

  ltr_sync #(
    .STAGES (2)
  ) u_core_closing_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_open)
  );

  ltr_sync #(
    .STAGES (10)
  ) u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_rst_n)
  );

  assign core_closing = !core_open;

  // --------------------------------------------------------------------------
  // APB port and registers
  // --------------------------------------------------------------------------

  logic                access_valid;
  logic                access_write;
  logic [11:0]         access_addr;
  logic [31:0]         access_wdata;
  logic [3:0]          access_strb;
  logic                access_idle;
  logic                access_done;
  logic [31:0]         access_rdata;
  logic                access_error;

  logic [2:0]          link_state;
  logic [1:0]          cause;
  logic                cmd_error;
  logic [4:0]          point_phase;
  logic [3:0]          point_vref;
  logic                boundary_taken;
  logic                cmd_start;
  logic                cmd_abort;
  logic                cmd_boundary;
  logic                cmd_send;
  logic                cmd_clear;
  logic [15:0]         settle;
  logic [15:0]         lock_time;
  logic [15:0]         dwell;
  logic [23:0]         timeout;
  logic                center_req;
  logic [6:0]          center_lane;
  logic                center_ack;
  logic                center_usable;
  logic [4:0]          center_phase;
  logic [3:0]          center_vref;

  logic [5:0]          threshold;
  logic [3:0]          ref_vref;
  logic                analysis_start;
  logic                analysis_read;
  logic                eye_valid;
  logic [1:0]          eye_cluster;
  logic [17:0][4:0]    eye_start;
  logic [17:0][5:0]    eye_width;
  logic [17:0][3:0]    eye_low;
  logic [17:0][3:0]    eye_high;

  logic [5:0]          good_width;
  logic [3:0]          good_height;
  logic [5:0]          marginal_width;
  logic [3:0]          marginal_height;
  logic [1:0]          classifier_cluster;
  logic                class_write;
  logic [17:0][1:0]    class_value;
  logic                link_up_write;
  logic                link_up_value;
  logic                classifier_map_wr;
  logic [4:0]          classifier_map_index;
  logic [4:0]          classifier_map_value;
  logic                analysis_done;

  logic                apb_store_read;
  logic [2:0]          apb_store_sram;
  logic [7:0]          apb_store_addr;
  logic                eye_store_read;
  logic [2:0]          eye_store_sram;
  logic [7:0]          eye_store_addr;
  logic [127:0]        store_data;

  logic [3:0][125:0]   res_lane;
  logic [3:0][79:0]    sts_rx_map;
  logic [3:0][89:0]    sts_tx_map;
  logic [3:0]          sts_eb_slip;
  logic [3:0]          sts_rx_reset;
  logic [3:0]          link_up;
  logic [3:0]          rx_open;
  logic [3:0]          tx_open;
  logic [3:0]          map_wr;
  logic                map_tx;
  logic [4:0]          map_index;
  logic [4:0]          map_value;
  logic                eb_clear;

  logic                store_write;
  logic                analyzing;
  logic                tx_prbs;
  logic                link_active;
  logic                check_en;
  logic                reseed;
  logic                count_clear;
  logic                count_en;

  ltr_apb_bridge u_apb_bridge (
    .pclk           (apb_clk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rst_core_pin_n (rst_core_n),
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .core_open      (core_open),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  ltr_registers u_registers (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_strb          (access_strb),
    .access_idle          (access_idle),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .access_error         (access_error),
    .state                (link_state),
    .cause                (cause),
    .cmd_error            (cmd_error),
    .point_phase          (point_phase),
    .point_vref           (point_vref),
    .boundary_taken       (boundary_taken),
    .cmd_start            (cmd_start),
    .cmd_abort            (cmd_abort),
    .cmd_boundary         (cmd_boundary),
    .cmd_send             (cmd_send),
    .cmd_clear            (cmd_clear),
    .settle               (settle),
    .lock_time            (lock_time),
    .dwell                (dwell),
    .timeout              (timeout),
    .center_req           (center_req),
    .center_lane          (center_lane),
    .center_ack           (center_ack),
    .center_usable        (center_usable),
    .center_phase         (center_phase),
    .center_vref          (center_vref),
    .threshold            (threshold),
    .ref_vref             (ref_vref),
    .analysis_start       (analysis_start),
    .analysis_read        (analysis_read),
    .eye_write            (eye_valid),
    .eye_cluster          (eye_cluster),
    .eye_start            (eye_start),
    .eye_width            (eye_width),
    .eye_low              (eye_low),
    .eye_high             (eye_high),
    .good_width           (good_width),
    .good_height          (good_height),
    .marginal_width       (marginal_width),
    .marginal_height      (marginal_height),
    .classifier_cluster   (classifier_cluster),
    .class_write          (class_write),
    .class_value          (class_value),
    .link_up_write        (link_up_write),
    .link_up_value        (link_up_value),
    .classifier_map_wr    (classifier_map_wr),
    .classifier_map_index (classifier_map_index),
    .classifier_map_value (classifier_map_value),
    .store_read           (apb_store_read),
    .store_sram           (apb_store_sram),
    .store_addr           (apb_store_addr),
    .store_data           (store_data),
    .sts_rx_map           (sts_rx_map),
    .sts_tx_map           (sts_tx_map),
    .sts_eb_slip          (sts_eb_slip),
    .sts_rx_reset         (sts_rx_reset),
    .link_up              (link_up),
    .rx_open              (rx_open),
    .tx_open              (tx_open),
    .map_wr               (map_wr),
    .map_tx               (map_tx),
    .map_index            (map_index),
    .map_value            (map_value),
    .eb_clear             (eb_clear)
  );

  // --------------------------------------------------------------------------
  // Training
  // --------------------------------------------------------------------------

  ltr_sweep_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cmd_boundary   (cmd_boundary),
    .cmd_send       (cmd_send),
    .cmd_clear      (cmd_clear),
    .settle         (settle),
    .lock_time      (lock_time),
    .dwell          (dwell),
    .timeout        (timeout),
    .analysis_done  (analysis_done),
    .center_req     (center_req),
    .center_lane    (center_lane),
    .center_ack     (center_ack),
    .center_usable  (center_usable),
    .center_phase   (center_phase),
    .center_vref    (center_vref),
    .phy_ctl_req    (phy_ctl_req),
    .phy_ctl_all    (phy_ctl_all),
    .phy_ctl_lane   (phy_ctl_lane),
    .phy_ctl_phase  (phy_ctl_phase),
    .phy_ctl_vref   (phy_ctl_vref),
    .phy_ctl_ack    (phy_ctl_ack),
    .state          (link_state),
    .cause          (cause),
    .cmd_error      (cmd_error),
    .point_phase    (point_phase),
    .point_vref     (point_vref),
    .boundary_taken (boundary_taken),
    .store_write    (store_write),
    .analyzing      (analyzing),
    .tx_prbs        (tx_prbs),
    .active         (link_active),
    .check_en       (check_en),
    .reseed         (reseed),
    .count_clear    (count_clear),
    .count_en       (count_en)
  );

  ltr_result_store u_result_store (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write       (store_write),
    .write_phase (point_phase),
    .write_vref  (point_vref),
    .write_data  (res_lane),
    .eye_read    (eye_store_read),
    .eye_sram    (eye_store_sram),
    .eye_addr    (eye_store_addr),
    .apb_read    (apb_store_read),
    .apb_sram    (apb_store_sram),
    .apb_addr    (apb_store_addr),
    .read_data   (store_data)
  );

  ltr_eye_center u_eye_center (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .active         (analyzing),
    .threshold      (threshold),
    .ref_vref       (ref_vref),
    .store_read     (eye_store_read),
    .store_sram     (eye_store_sram),
    .store_addr     (eye_store_addr),
    .store_data     (store_data[125:0]),
    .analysis_start (analysis_start),
    .result_valid   (eye_valid),
    .result_cluster (eye_cluster),
    .result_start   (eye_start),
    .result_width   (eye_width),
    .result_low     (eye_low),
    .result_high    (eye_high)
  );

  assign analysis_read = eye_store_read;

  ltr_fault_classifier u_classifier (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .active          (analyzing),
    .good_width      (good_width),
    .good_height     (good_height),
    .marginal_width  (marginal_width),
    .marginal_height (marginal_height),
    .result_valid    (eye_valid),
    .result_cluster  (eye_cluster),
    .result_width    (eye_width),
    .result_low      (eye_low),
    .result_high     (eye_high),
    .cluster         (classifier_cluster),
    .class_write     (class_write),
    .lane_class      (class_value),
    .link_up_write   (link_up_write),
    .link_up_value   (link_up_value),
    .map_wr          (classifier_map_wr),
    .map_index       (classifier_map_index),
    .map_value       (classifier_map_value),
    .done            (analysis_done)
  );

  // --------------------------------------------------------------------------
  // Partition control stage
  // --------------------------------------------------------------------------

  // One register set drives all four partitions, so every control reaches
  // them in the same cycle. Core closing forces the open bits low here,
  // ahead of the core reset.
  logic       ctl_tx_prbs;
  logic       ctl_active;
  logic       ctl_check_en;
  logic       ctl_reseed;
  logic       ctl_count_clear;
  logic       ctl_count_en;
  logic       ctl_map_load;
  logic [3:0] ctl_map_wr;
  logic       ctl_map_tx;
  logic [4:0] ctl_map_index;
  logic [4:0] ctl_map_value;
  logic [3:0] ctl_rx_open;
  logic [3:0] ctl_tx_open;
  logic       ctl_eb_clear;
  logic [3:0] port_enable;

  assign port_enable = {4{link_active & !core_closing}} & link_up;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctl_tx_prbs     <= 1'b0;
      ctl_active      <= 1'b0;
      ctl_check_en    <= 1'b0;
      ctl_reseed      <= 1'b0;
      ctl_count_clear <= 1'b0;
      ctl_count_en    <= 1'b0;
      ctl_map_load    <= 1'b0;
      ctl_map_wr      <= '0;
      ctl_map_tx      <= 1'b0;
      ctl_map_index   <= '0;
      ctl_map_value   <= '0;
      ctl_rx_open     <= '0;
      ctl_tx_open     <= '0;
      ctl_eb_clear    <= 1'b0;
    end else begin
      ctl_tx_prbs     <= tx_prbs;
      ctl_active      <= link_active;
      ctl_check_en    <= check_en;
      ctl_reseed      <= reseed;
      ctl_count_clear <= count_clear;
      ctl_count_en    <= count_en;
      ctl_map_load    <= boundary_taken;
      ctl_map_wr      <= map_wr;
      ctl_map_tx      <= map_tx;
      ctl_map_index   <= map_index;
      ctl_map_value   <= map_value;
      ctl_rx_open     <= port_enable & rx_open;
      ctl_tx_open     <= port_enable & tx_open;
      ctl_eb_clear    <= eb_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  ltr_cluster u_cluster0 (
    .clk_core        (core_clk),
    .core_rst_n      (core_rst_n),
    .fclk_rx         (fclk_rx0),
    .rst_rx_n        (rst_rx0_n),
    .phy_rx_data     (phy_rx_data[287:0]),
    .phy_tx_data     (phy_tx_data[287:0]),
    .adp_tx_data     (adp_tx_data[255:0]),
    .adp_tx_valid    (adp_tx_valid[0]),
    .adp_tx_ready    (adp_tx_ready[0]),
    .adp_rx_data     (adp_rx_data[255:0]),
    .adp_rx_valid    (adp_rx_valid[0]),
    .ctl_tx_prbs     (ctl_tx_prbs),
    .ctl_active      (ctl_active),
    .ctl_check_en    (ctl_check_en),
    .ctl_reseed      (ctl_reseed),
    .ctl_count_clear (ctl_count_clear),
    .ctl_count_en    (ctl_count_en),
    .ctl_map_load    (ctl_map_load),
    .ctl_map_wr      (ctl_map_wr[0]),
    .ctl_map_tx      (ctl_map_tx),
    .ctl_map_index   (ctl_map_index),
    .ctl_map_value   (ctl_map_value),
    .ctl_rx_open     (ctl_rx_open[0]),
    .ctl_tx_open     (ctl_tx_open[0]),
    .ctl_eb_clear    (ctl_eb_clear),
    .res_lane        (res_lane[0]),
    .sts_rx_map      (sts_rx_map[0]),
    .sts_tx_map      (sts_tx_map[0]),
    .sts_eb_slip     (sts_eb_slip[0]),
    .sts_rx_reset    (sts_rx_reset[0]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  ltr_cluster u_cluster1 (
    .clk_core        (core_clk),
    .core_rst_n      (core_rst_n),
    .fclk_rx         (fclk_rx1),
    .rst_rx_n        (rst_rx1_n),
    .phy_rx_data     (phy_rx_data[575:288]),
    .phy_tx_data     (phy_tx_data[575:288]),
    .adp_tx_data     (adp_tx_data[511:256]),
    .adp_tx_valid    (adp_tx_valid[1]),
    .adp_tx_ready    (adp_tx_ready[1]),
    .adp_rx_data     (adp_rx_data[511:256]),
    .adp_rx_valid    (adp_rx_valid[1]),
    .ctl_tx_prbs     (ctl_tx_prbs),
    .ctl_active      (ctl_active),
    .ctl_check_en    (ctl_check_en),
    .ctl_reseed      (ctl_reseed),
    .ctl_count_clear (ctl_count_clear),
    .ctl_count_en    (ctl_count_en),
    .ctl_map_load    (ctl_map_load),
    .ctl_map_wr      (ctl_map_wr[1]),
    .ctl_map_tx      (ctl_map_tx),
    .ctl_map_index   (ctl_map_index),
    .ctl_map_value   (ctl_map_value),
    .ctl_rx_open     (ctl_rx_open[1]),
    .ctl_tx_open     (ctl_tx_open[1]),
    .ctl_eb_clear    (ctl_eb_clear),
    .res_lane        (res_lane[1]),
    .sts_rx_map      (sts_rx_map[1]),
    .sts_tx_map      (sts_tx_map[1]),
    .sts_eb_slip     (sts_eb_slip[1]),
    .sts_rx_reset    (sts_rx_reset[1]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  ltr_cluster u_cluster2 (
    .clk_core        (core_clk),
    .core_rst_n      (core_rst_n),
    .fclk_rx         (fclk_rx2),
    .rst_rx_n        (rst_rx2_n),
    .phy_rx_data     (phy_rx_data[863:576]),
    .phy_tx_data     (phy_tx_data[863:576]),
    .adp_tx_data     (adp_tx_data[767:512]),
    .adp_tx_valid    (adp_tx_valid[2]),
    .adp_tx_ready    (adp_tx_ready[2]),
    .adp_rx_data     (adp_rx_data[767:512]),
    .adp_rx_valid    (adp_rx_valid[2]),
    .ctl_tx_prbs     (ctl_tx_prbs),
    .ctl_active      (ctl_active),
    .ctl_check_en    (ctl_check_en),
    .ctl_reseed      (ctl_reseed),
    .ctl_count_clear (ctl_count_clear),
    .ctl_count_en    (ctl_count_en),
    .ctl_map_load    (ctl_map_load),
    .ctl_map_wr      (ctl_map_wr[2]),
    .ctl_map_tx      (ctl_map_tx),
    .ctl_map_index   (ctl_map_index),
    .ctl_map_value   (ctl_map_value),
    .ctl_rx_open     (ctl_rx_open[2]),
    .ctl_tx_open     (ctl_tx_open[2]),
    .ctl_eb_clear    (ctl_eb_clear),
    .res_lane        (res_lane[2]),
    .sts_rx_map      (sts_rx_map[2]),
    .sts_tx_map      (sts_tx_map[2]),
    .sts_eb_slip     (sts_eb_slip[2]),
    .sts_rx_reset    (sts_rx_reset[2]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  ltr_cluster u_cluster3 (
    .clk_core        (core_clk),
    .core_rst_n      (core_rst_n),
    .fclk_rx         (fclk_rx3),
    .rst_rx_n        (rst_rx3_n),
    .phy_rx_data     (phy_rx_data[1151:864]),
    .phy_tx_data     (phy_tx_data[1151:864]),
    .adp_tx_data     (adp_tx_data[1023:768]),
    .adp_tx_valid    (adp_tx_valid[3]),
    .adp_tx_ready    (adp_tx_ready[3]),
    .adp_rx_data     (adp_rx_data[1023:768]),
    .adp_rx_valid    (adp_rx_valid[3]),
    .ctl_tx_prbs     (ctl_tx_prbs),
    .ctl_active      (ctl_active),
    .ctl_check_en    (ctl_check_en),
    .ctl_reseed      (ctl_reseed),
    .ctl_count_clear (ctl_count_clear),
    .ctl_count_en    (ctl_count_en),
    .ctl_map_load    (ctl_map_load),
    .ctl_map_wr      (ctl_map_wr[3]),
    .ctl_map_tx      (ctl_map_tx),
    .ctl_map_index   (ctl_map_index),
    .ctl_map_value   (ctl_map_value),
    .ctl_rx_open     (ctl_rx_open[3]),
    .ctl_tx_open     (ctl_tx_open[3]),
    .ctl_eb_clear    (ctl_eb_clear),
    .res_lane        (res_lane[3]),
    .sts_rx_map      (sts_rx_map[3]),
    .sts_tx_map      (sts_tx_map[3]),
    .sts_eb_slip     (sts_eb_slip[3]),
    .sts_rx_reset    (sts_rx_reset[3]),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // The top's own chains 32 to 39 are stitched in the layout flow.
  assign scan_out[39:32] = '0;

endmodule
