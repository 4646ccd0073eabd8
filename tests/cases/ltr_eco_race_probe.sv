// ltr_eco_race_probe.sv : passive probe of cluster 1's elastic buffer around
// the recentre of test=eb_close_reset seed 5 (run record
// runs/ltr_top_eco-06-gatesim-trace.rst). It only prints; compiled beside
// the bench as a second top level, with GATE defined for the netlist.
module dbg_probe;
  import ltr_tb_pkg::*;
`ifdef GATE
  `define C ltr_tb.dut.\u_u_cluster1
`else
  `define C ltr_tb.dut.u_cluster1
`endif
  always @(posedge `C .clk_core) begin
    if (core_cycle >= 7340 && core_cycle <= 7372)
      $display("DBG %0d t=%0t wp=%b wps=%b wi=%0d rp=%0d cen=%b oob=%b hold=%b rv=%b slip=%b open=%b clr=%b rst=%b aval=%b fclk=%b",
        core_cycle, $realtime, `C .u_elastic_buffer.wr_pointer, `C .u_elastic_buffer.wr_pointer_sync,
        `C .u_elastic_buffer.wr_index, `C .u_elastic_buffer.rd_pointer, `C .u_elastic_buffer.centred,
        `C .u_elastic_buffer.out_of_band, `C .u_elastic_buffer.rd_hold, `C .u_elastic_buffer.rd_valid,
        `C .u_elastic_buffer.slip, `C .ctl_rx_open, `C .ctl_eb_clear, `C .core_rst_n, `C .adp_rx_valid, `C .fclk_rx);
  end
  always @(posedge `C .fclk_rx) begin
    if (core_cycle >= 7340 && core_cycle <= 7372)
      $display("DBG fclk edge t=%0t cycle=%0d", $realtime, core_cycle);
  end
endmodule
