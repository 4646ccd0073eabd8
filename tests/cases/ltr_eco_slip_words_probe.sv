// ltr_eco_slip_words_probe.sv : passive probe of cluster 1's RX path around
// the skip recentre of test=eb_close_reset seed 5 (run record
// runs/ltr_top_eco-07-idle-word-skip.rst). dbg_probe2 prints the time of
// every value change of the elastic buffer's pointers, flag and read data,
// of the port and of the clocks, and the words as the adapter model samples
// them. dbg_probe3 prints the words that the model expects for indices 7349
// to 7357. Compiled on RTL beside the bench as further top levels; it only
// prints.
module dbg_probe2;
  import ltr_tb_pkg::*;
  `define C ltr_tb.dut.u_cluster1
  function automatic bit win(); return core_cycle >= 7355 && core_cycle <= 7372; endfunction
  always @(`C .adp_rx_valid) if (win()) $display("P2 t=%0t cyc=%0d adp_rx_valid=%b", $realtime, core_cycle, `C .adp_rx_valid);
  always @(`C .adp_rx_data) if (win()) $display("P2 t=%0t cyc=%0d adp_rx_data=%h", $realtime, core_cycle, `C .adp_rx_data[31:0]);
  always @(`C .u_elastic_buffer.rd_pointer) if (win()) $display("P2 t=%0t cyc=%0d rd_pointer=%0d wr_index=%0d", $realtime, core_cycle, `C .u_elastic_buffer.rd_pointer, `C .u_elastic_buffer.wr_index);
  always @(`C .u_elastic_buffer.wr_index) if (win()) $display("P2 t=%0t cyc=%0d wr_index=%0d", $realtime, core_cycle, `C .u_elastic_buffer.wr_index);
  always @(`C .u_elastic_buffer.slip) if (win()) $display("P2 t=%0t cyc=%0d slip=%b", $realtime, core_cycle, `C .u_elastic_buffer.slip);
  always @(`C .u_elastic_buffer.wr_pointer) if (win()) $display("P2 t=%0t cyc=%0d wr_pointer=%b", $realtime, core_cycle, `C .u_elastic_buffer.wr_pointer);
  always @(`C .u_elastic_buffer.rd_data) if (win()) $display("P2 t=%0t cyc=%0d eb_rd_data=%h", $realtime, core_cycle, `C .u_elastic_buffer.rd_data[31:0]);
  always @(ltr_tb.fclk_rx[1]) if (win()) $display("P2 t=%0t cyc=%0d fclk_rx1=%b", $realtime, core_cycle, ltr_tb.fclk_rx[1]);
  always @(ltr_tb.clk_core) if (win()) $display("P2 t=%0t cyc=%0d clk_core=%b", $realtime, core_cycle, ltr_tb.clk_core);
  always @(posedge ltr_tb.clk_core) if (win()) $display("P2 t=%0t cyc=%0d BENCHVIEW valid=%b data=%h rx_last=%0d rx_gap=%0d", $realtime, core_cycle, ltr_tb.adp_rx_valid[1], ltr_tb.adp_rx_data[256+:32], ltr_tb.g_cluster[1].u_adapter.rx_last, ltr_tb.g_cluster[1].u_adapter.rx_gap);
endmodule
module dbg_probe3;
  import ltr_tb_pkg::*;
  always @(posedge ltr_tb.clk_core) if (core_cycle == 7370)
    for (longint k = 7349; k <= 7357; k++)
      $display("P3 expected(%0d) = %h ... zero=%b", k, ltr_tb.g_cluster[1].u_adapter.rx_expected(k), ltr_tb.g_cluster[1].u_adapter.rx_expected(k) == '0);
endmodule
