--- a/design.json
+++ b/design.json
@@ -96,7 +96,9 @@
       "+test=reset_apb",
       "+test=eb_phase +seed=1",
       "+test=eb_phase +seed=2",
-      "+test=eb_wander +seed=3"
+      "+test=eb_wander +seed=3",
+      "+test=eb_close +seed=4",
+      "+test=eb_close_reset +seed=5"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/ltr_adapter_model.sv
+++ b/tb/ltr_adapter_model.sv
@@ -23,6 +23,7 @@
   int           rx_gap = 0;
   logic         rx_aligned = 1'b0;
   int           tx_reports = 0;
+  logic         rx_valid_last = 1'b0;
 
   initial begin
     adp_tx_data  = '0;
@@ -277,15 +278,19 @@
       if (rx_expected(nominal) == word) begin
         found = nominal;
       end else begin
-        for (longint index = rx_last + 1; index <= nominal + 2 && index <= cycle - 2; index++) begin
+        for (longint index = (rx_last + 1 > cycle - 40) ? rx_last + 1 : cycle - 40;
+             index <= nominal + 2 && index <= cycle - 2; index++) begin
           if (found < 0 && rx_expected(index) == word) begin
             found = index;
           end
         end
         if (found >= 0) begin
-          rx_slips[CLUSTER]++;
           if (!rx_drop_allowed[CLUSTER]) begin
             fail($sformatf("cluster %0d RX latency moved by %0d words without a recentre", CLUSTER, found - nominal));
+          end else if (found > nominal && (slip_cycle[CLUSTER] < 0 || slip_by_test[CLUSTER])) begin
+            slip_seen(cycle, 1'b1);
+          end else if (found < nominal) begin
+            fail($sformatf("cluster %0d RX word delivered %0d words late after a recentre", CLUSTER, nominal - found));
           end
         end
       end
@@ -327,6 +332,79 @@
   endfunction
 
   // ==========================================================================
+  // Recentres and the RX port closing
+  // ==========================================================================
+
+  function automatic void slip_seen(input longint cycle, input logic skipped);
+    rx_slips[CLUSTER]++;
+    slip_cycle[CLUSTER]       = cycle;
+    slip_skipped[CLUSTER]     = skipped;
+    slip_words[CLUSTER]       = skipped ? 1 : 0;
+    slip_close_cycle[CLUSTER] = -1;
+    eb_flag[CLUSTER]          = 1'b1;
+    rx_expect[CLUSTER]        = 1'b0;
+    link_open_expect[CLUSTER] = 1'b0;
+    if (skipped) begin
+      $display("cluster %0d recentre at cycle %0d, words skipped", CLUSTER, cycle);
+    end else begin
+      $display("cluster %0d recentre at cycle %0d, words repeated", CLUSTER, cycle);
+    end
+  endfunction
+
+  // A word with adp_rx_valid low on an open port must repeat one of the
+  // last words delivered.
+  function automatic void repeat_check(input longint cycle, input logic [255:0] word);
+    logic repeated;
+
+    if (!rx_aligned || !rx_expect[CLUSTER] || slip_cycle[CLUSTER] >= 0) begin
+      return;
+    end
+    repeated = 1'b0;
+    for (longint index = rx_last - 3; index <= rx_last; index++) begin
+      if (index >= 0 && rx_expected(index) == word) begin
+        repeated = 1'b1;
+      end
+    end
+    if (!repeated) begin
+      fail($sformatf("cluster %0d adp_rx_valid low on an open port without a repeated word", CLUSTER));
+    end else if (!rx_drop_allowed[CLUSTER]) begin
+      fail($sformatf("cluster %0d repeated a word without a recentre", CLUSTER));
+    end else begin
+      slip_seen(cycle, 1'b0);
+    end
+  endfunction
+
+  // After a skip the port presents every new word before it closes, and
+  // after a repeat none.
+  function automatic void slip_close(input longint cycle, input logic valid);
+    longint after;
+    int     expected;
+
+    if (slip_cycle[CLUSTER] < 0 || slip_by_test[CLUSTER]) begin
+      return;
+    end
+    after = cycle - slip_cycle[CLUSTER];
+    if (after >= SLIP_NEW_WORDS) begin
+      rx_allow[CLUSTER] = 1'b0;
+      if (slip_close_cycle[CLUSTER] < 0) begin
+        slip_close_cycle[CLUSTER] = cycle;
+        expected = slip_skipped[CLUSTER] ? SLIP_NEW_WORDS : 0;
+        check(slip_words[CLUSTER] == expected,
+              $sformatf("cluster %0d presented %0d new words after a recentre (skip %0d), expected %0d", CLUSTER,
+                        slip_words[CLUSTER], slip_skipped[CLUSTER], expected));
+      end
+      return;
+    end
+    if (valid) begin
+      slip_words[CLUSTER]++;
+    end
+    if (valid != slip_skipped[CLUSTER]) begin
+      fail($sformatf("cluster %0d adp_rx_valid %0d %0d cycles after the first new word of a recentre", CLUSTER,
+                     valid, after));
+    end
+  endfunction
+
+  // ==========================================================================
   // Cycle by cycle
   // ==========================================================================
 
@@ -337,6 +415,7 @@
     accepted[core_cycle % RING] = take ? adp_tx_data : '0;
 
     if (armed) begin
+      slip_close(core_cycle, adp_rx_valid);
       if (adp_tx_ready && !tx_allow[CLUSTER]) begin
         fail($sformatf("cluster %0d adp_tx_ready high while the port must be closed", CLUSTER));
       end
@@ -360,9 +439,20 @@
       if (adp_rx_valid) begin
         rx_monitor(core_cycle, adp_rx_data);
       end else begin
+        repeat_check(core_cycle, adp_rx_data);
         rx_gap++;
       end
+
+      // Port edges
+      if (adp_rx_valid && !rx_valid_last) begin
+        rx_rise_cycle[CLUSTER] = core_cycle;
+        rx_rises[CLUSTER]++;
+      end
+      if (!adp_rx_valid && rx_valid_last) begin
+        rx_fall_cycle[CLUSTER] = core_cycle;
+      end
     end
+    rx_valid_last = adp_rx_valid;
 
     adp_tx_valid <= (int'($urandom_range(99)) < tx_valid_percent[CLUSTER]);
     for (int k = 0; k < 8; k++) begin
--- a/tb/ltr_apb_master.sv
+++ b/tb/ltr_apb_master.sv
@@ -31,6 +31,7 @@
   logic        result_error = 1'b0;
   logic        result_abandoned = 1'b0;
   real         result_time = 0.0;
+  real         write_setup_time = 0.0;
   int          accesses = 0;
 
   initial begin
@@ -69,6 +70,9 @@
       if (!presetn) begin
         result_abandoned = 1'b1;
       end else begin
+        if (request_write) begin
+          write_setup_time = $realtime;
+        end
         apb_paddr   <= request_address;
         apb_pwrite  <= request_write;
         apb_pwdata  <= request_write ? request_data : $urandom();
--- a/tb/ltr_fclk_source.sv
+++ b/tb/ltr_fclk_source.sv
@@ -16,6 +16,14 @@
   longint edges;
   int     leg;
 
+  function automatic int min_int(input int a, input int b);
+    return (a < b) ? a : b;
+  endfunction
+
+  function automatic int max_int(input int a, input int b);
+    return (a > b) ? a : b;
+  endfunction
+
   initial begin
     fclk_rx = 1'b0;
     wait (clocks_go);
@@ -39,7 +47,18 @@
       end else begin
         drift = 0.0;
       end
-      next_edge = first_edge + real'(edges) * period_ns + drift;
+
+      // Phase shift
+      if (fclk_shift_hold[CLUSTER] > 0) begin
+        fclk_shift_hold[CLUSTER]--;
+      end else if (fclk_shift_ps[CLUSTER] < fclk_shift_goal_ps[CLUSTER]) begin
+        fclk_shift_ps[CLUSTER] = min_int(fclk_shift_ps[CLUSTER] + fclk_shift_step_ps[CLUSTER],
+                                         fclk_shift_goal_ps[CLUSTER]);
+      end else if (fclk_shift_ps[CLUSTER] > fclk_shift_goal_ps[CLUSTER]) begin
+        fclk_shift_ps[CLUSTER] = max_int(fclk_shift_ps[CLUSTER] - fclk_shift_step_ps[CLUSTER],
+                                         fclk_shift_goal_ps[CLUSTER]);
+      end
+      next_edge = first_edge + real'(edges) * period_ns + drift + 0.001 * real'(fclk_shift_ps[CLUSTER]);
     end
   end
 
--- a/tb/ltr_tb.sv
+++ b/tb/ltr_tb.sv
@@ -193,6 +193,34 @@
     end
   end
 
+  // Last rising edges, for placing an access against a clk_core cycle
+  real    pclk_rise_time = 0.0;
+  real    core_rise_time = 0.0;
+  longint core_rise_cycle = 0;
+
+  always @(posedge pclk) begin
+    pclk_rise_time = $realtime;
+  end
+
+  always @(posedge clk_core) begin
+    core_rise_time  = $realtime;
+    core_rise_cycle = core_cycle;
+  end
+
+  // Cycle count of the first clk_core rising edge at or after a time
+  function automatic longint core_edge_at(input real at);
+    return core_rise_cycle + longint'($ceil((at - core_rise_time) / period_ns - 0.0001));
+  endfunction
+
+  // Distance from a time to the nearest clk_core rising edge, in cycles
+  function automatic real core_edge_distance(input real at);
+    real position;
+
+    position = (at - core_rise_time) / period_ns;
+    position = position - $floor(position);
+    return (position < 0.5) ? position : 1.0 - position;
+  endfunction
+
   // ==========================================================================
   // Port checks outside the models
   // ==========================================================================
@@ -256,6 +284,10 @@
   // Register access
   // ==========================================================================
 
+  // An access given a launch time waits for it, so that its setup phase
+  // falls at the next pclk edge.
+  real access_launch = 0.0;
+
   // Access through the request slot
   task automatic apb_access(input  logic        write,
                             input  logic [11:0] address,
@@ -267,6 +299,10 @@
     while (u_apb.request) begin
       @(posedge pclk);
     end
+    if (access_launch > $realtime) begin
+      #(access_launch - $realtime);
+    end
+    access_launch = 0.0;
     u_apb.request_write   = write;
     u_apb.request_address = address;
     u_apb.request_data    = write_data;
@@ -334,6 +370,11 @@
 
   task automatic command(input logic [31:0] bits);
     reg_write(ADDR_CTRL, bits);
+    if (bits[4]) begin
+      for (int c = 0; c < CLUSTERS; c++) begin
+        eb_flag[c] = 1'b0;
+      end
+    end
   endtask
 
   task automatic read_status(output logic [31:0] status);
@@ -513,6 +554,11 @@
     cycles(4);
     maps_reset();
     settings_reset();
+    link_open_expect = '0;
+    for (int c = 0; c < CLUSTERS; c++) begin
+      eb_flag[c]    = 1'b0;
+      slip_cycle[c] = -1;
+    end
     sweep_next  = -1;
     centre_next = -1;
     phy_drop_allowed = 1'b0;
@@ -659,6 +705,7 @@
     end
     maps_boundary();
     tx_mode_expect(4'hF, TX_ACTIVE);
+    link_open_expect = '0;
     command(CMD_BOUNDARY);
     expect_state(STATE_ACTIVE, "after the boundary");
     tx_settle();
@@ -677,14 +724,20 @@
     check(data[7:0] == 8'h00, $sformatf("LINK_OPEN reads %02h after the boundary", data[7:0]));
   endtask
 
-  // Port opening by LINK_OPEN
+  // Port opening by LINK_OPEN, where a slipped RX port stays closed
   task automatic open_ports(input logic [3:0] rx, input logic [3:0] tx, input logic [3:0] link_up);
     for (int c = 0; c < CLUSTERS; c++) begin
-      rx_allow[c] = rx[c] && link_up[c];
+      rx_allow[c] = rx[c] && link_up[c] && !eb_flag[c];
       tx_allow[c] = tx[c] && link_up[c];
       if (!rx_expect[c]) begin
         rx_realign[c] = 1'b1;
       end
+      if (rx_allow[c]) begin
+        slip_cycle[c]       = -1;
+        slip_close_cycle[c] = -1;
+      end
+      link_open_expect[c]     = rx[c] && !eb_flag[c];
+      link_open_expect[4 + c] = tx[c];
     end
     reg_write(ADDR_LINK_OPEN, {24'd0, tx, rx});
     cycles(12);
@@ -703,6 +756,10 @@
         tx_expect[c] = 1'b0;
       end
     end
+    for (int c = 0; c < CLUSTERS; c++) begin
+      link_open_expect[c]     = link_open_expect[c] && rx[c];
+      link_open_expect[4 + c] = link_open_expect[4 + c] && tx[c];
+    end
     reg_write(ADDR_LINK_OPEN, {24'd0, tx, rx});
     cycles(12);
     for (int c = 0; c < CLUSTERS; c++) begin
@@ -711,6 +768,49 @@
     end
   endtask
 
+  // LINK_OPEN write that may open some ports and close others
+  task automatic write_link_open(input logic [3:0] rx, input logic [3:0] tx, input logic [3:0] link_up);
+    logic [3:0] rx_open;
+    logic [3:0] tx_open;
+
+    for (int c = 0; c < CLUSTERS; c++) begin
+      rx_open[c] = rx[c] && link_up[c] && !eb_flag[c];
+      tx_open[c] = tx[c] && link_up[c];
+      if (rx_open[c] && !rx_allow[c]) begin
+        rx_allow[c]         = 1'b1;
+        rx_realign[c]       = 1'b1;
+        slip_cycle[c]       = -1;
+        slip_close_cycle[c] = -1;
+      end
+      if (!rx_open[c]) begin
+        rx_expect[c] = 1'b0;
+      end
+      if (tx_open[c]) begin
+        tx_allow[c] = 1'b1;
+      end else begin
+        tx_expect[c] = 1'b0;
+      end
+      link_open_expect[c]     = rx[c] && !eb_flag[c];
+      link_open_expect[4 + c] = tx[c];
+    end
+    reg_write(ADDR_LINK_OPEN, {24'd0, tx, rx});
+    cycles(12);
+    for (int c = 0; c < CLUSTERS; c++) begin
+      rx_allow[c]  = rx_open[c];
+      rx_expect[c] = rx_open[c] && !eb_flag[c];
+      tx_allow[c]  = tx_open[c];
+      tx_expect[c] = tx_open[c];
+    end
+  endtask
+
+  task automatic expect_link_open(input string what);
+    reg_expect(ADDR_LINK_OPEN, {24'd0, link_open_expect}, 32'hFF, what);
+  endtask
+
+  task automatic expect_eb_slip(input logic [3:0] bits, input string what);
+    reg_expect(ADDR_STATUS, {12'd0, bits, 16'd0}, 32'h000F0000, what);
+  endtask
+
   // Store point, the slices that hold the given lanes
   task automatic read_store_point(input int cluster, input int phase, input int vref, output logic [127:0] word,
                                   input int first_lane = 0, input int last_lane = LANES - 1);
--- a/tb/ltr_tb_pkg.sv
+++ b/tb/ltr_tb_pkg.sv
@@ -105,6 +105,13 @@
   real    rx_present_ns [CLUSTERS];
   int     channel_margin = 2;
 
+  // Phase shift of each fclk_rx, moved towards its goal by one step an
+  // edge, or held for a number of edges first
+  int     fclk_shift_ps [CLUSTERS];
+  int     fclk_shift_goal_ps [CLUSTERS];
+  int     fclk_shift_step_ps [CLUSTERS];
+  int     fclk_shift_hold [CLUSTERS];
+
   // ==========================================================================
   // Eyes of the 72 lanes
   // ==========================================================================
@@ -540,6 +547,36 @@
   longint       tx_pins_last = 0;
 
   // ==========================================================================
+  // Elastic buffer slips at the RX port
+  // ==========================================================================
+
+  // Counted from the recentring edge E, adp_rx_valid is low from edge
+  // E + 4, and the words of edges E + 2 and E + 3 are the first read at the
+  // new position. The bench samples a register in the cycle after the edge
+  // that sets it, so the first new word is seen in cycle E + 3 and the
+  // closed port from E + 5. A LINK_OPEN bit set at edge W shows at the port
+  // in cycle W + 4.
+  localparam int SLIP_CLOSE_EDGE   = 4;
+  localparam int SLIP_NEW_WORDS    = 2;
+  localparam int SLIP_FIRST_SAMPLE = SLIP_CLOSE_EDGE - SLIP_NEW_WORDS + 1;
+  localparam int OPEN_TO_SAMPLE    = 4;
+
+  // A recentre is seen in the cycle of the first word from the new read
+  // position: the word after the skipped ones, or the first repeated one,
+  // which has adp_rx_valid low. The port must then close and stay closed,
+  // with STATUS.eb_slip set, until CTRL[4] clears the flag and LINK_OPEN
+  // opens it again.
+  logic   eb_flag [CLUSTERS];
+  logic   slip_by_test [CLUSTERS];
+  longint slip_cycle [CLUSTERS];
+  logic   slip_skipped [CLUSTERS];
+  int     slip_words [CLUSTERS];
+  longint slip_close_cycle [CLUSTERS];
+
+  // LINK_OPEN as the bench expects it
+  logic [7:0] link_open_expect = '0;
+
+  // ==========================================================================
   // Port expectations and traffic figures
   // ==========================================================================
 
@@ -565,6 +602,9 @@
   int     rx_latency_max = 0;
   int     tx_latency_seen = -1;
   int     rx_slips [CLUSTERS];
+  longint rx_rise_cycle [CLUSTERS];
+  longint rx_fall_cycle [CLUSTERS];
+  int     rx_rises [CLUSTERS];
   longint rx_words_checked [CLUSTERS];
   longint tx_words_checked [CLUSTERS];
 
@@ -632,6 +672,19 @@
       measure_tx_words[c]   = 0;
       measure_rx_words[c]   = 0;
       rx_slips[c]           = 0;
+      rx_rise_cycle[c]      = -1;
+      rx_fall_cycle[c]      = -1;
+      rx_rises[c]           = 0;
+      fclk_shift_ps[c]      = 0;
+      fclk_shift_goal_ps[c] = 0;
+      fclk_shift_step_ps[c] = 0;
+      fclk_shift_hold[c]    = 0;
+      eb_flag[c]            = 1'b0;
+      slip_by_test[c]       = 1'b0;
+      slip_cycle[c]         = -1;
+      slip_skipped[c]       = 1'b0;
+      slip_words[c]         = 0;
+      slip_close_cycle[c]   = -1;
       rx_words_checked[c]   = 0;
       tx_words_checked[c]   = 0;
       for (int k = 0; k < RING; k++) begin
--- a/tb/ltr_tb_tests.svh
+++ b/tb/ltr_tb_tests.svh
@@ -1029,8 +1029,70 @@
   end
 endtask
 
+// The RX port no longer stays open through a recentre. The slip flag closes
+// it until CTRL[4] clears the flag and LINK_OPEN opens it again, so the
+// wander run does both after every recentre that it sees, as software
+// would, and goes on checking the data word by word after each reopening.
+logic wander_on = 1'b0;
+
+task automatic wander_recovery(output int recoveries);
+  logic [3:0]  closed;
+  logic [3:0]  moved;
+  logic [3:0]  earlier;
+  logic [3:0]  later;
+  logic [31:0] data;
+  longint      seen [CLUSTERS];
+
+  recoveries = 0;
+  while (wander_on) begin
+    closed = '0;
+    while (closed == '0 && wander_on) begin
+      cycles(1);
+      for (int c = 0; c < CLUSTERS; c++) begin
+        closed[c] = eb_flag[c] && slip_close_cycle[c] >= 0;
+      end
+    end
+    if (closed == '0) begin
+      break;
+    end
+
+    // Flags against the recentres seen, where none moved during the read
+    earlier = {eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]};
+    reg_read(ADDR_STATUS, data);
+    later = {eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]};
+    check(((data[19:16] ^ later) & ~(earlier ^ later)) == 4'h0,
+          $sformatf("wander: STATUS.eb_slip %04b after recentres on %04b", data[19:16], later));
+
+    // A recentre seen during the CTRL write may fall on either side of the
+    // edge at which the clear acts, so the flag of that cluster is taken as
+    // STATUS reads it.
+    for (int c = 0; c < CLUSTERS; c++) begin
+      seen[c] = slip_cycle[c];
+    end
+    command(CMD_CLEAR);
+    moved = '0;
+    for (int c = 0; c < CLUSTERS; c++) begin
+      moved[c] = slip_cycle[c] != seen[c];
+      seen[c]  = slip_cycle[c];
+    end
+    if (moved != '0) begin
+      reg_read(ADDR_STATUS, data);
+      for (int c = 0; c < CLUSTERS; c++) begin
+        check(slip_cycle[c] == seen[c], $sformatf("wander: cluster %0d recentred during a STATUS read", c));
+        if (moved[c]) begin
+          eb_flag[c] = data[16 + c];
+        end
+      end
+      $display("wander: recentre of clusters %04b during a clear, flags read as %04b", moved, data[19:16]);
+    end
+    write_link_open(4'hF, 4'hF, 4'hF);
+    recoveries++;
+  end
+endtask
+
 task automatic test_eb_wander();
   logic [31:0] data;
+  int          recoveries;
 
   random_clocks();
   channel_margin = 6;
@@ -1049,28 +1111,583 @@
   fclk_wander_ps[2]     = 1.0;
   fclk_wander_cycles[2] = 3000;
   wander_start_cycle    = core_cycle;
-  traffic(6000, 90);
+  wander_on             = 1'b1;
+  fork
+    begin
+      traffic(6000, 90);
 
-  // Stop at zero drift
-  for (int c = 0; c < 3; c++) begin
-    fclk_wander_cycles[c] = 0;
-  end
-  traffic(300, 90);
+      // Stop at zero drift
+      for (int c = 0; c < 3; c++) begin
+        fclk_wander_cycles[c] = 0;
+      end
+      traffic(300, 90);
+      wander_on = 1'b0;
+    end
+  join_none
+  wander_recovery(recoveries);
+  wait (!wander_on);
 
   for (int c = 0; c < 3; c++) begin
     check(rx_slips[c] > 0, $sformatf("cluster %0d never recentred under wander", c));
   end
   check(rx_slips[3] == 0, "cluster 3 recentred without wander");
+  check(recoveries > 0, "wander: no RX port was reopened");
   reg_read(ADDR_STATUS, data);
-  check(data[19:16] == 4'b0111, $sformatf("STATUS.eb_slip %04b after wander on clusters 0 to 2", data[19:16]));
+  check(data[19:16] == {eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]},
+        $sformatf("STATUS.eb_slip %04b after wander", data[19:16]));
   command(CMD_CLEAR);
   reg_read(ADDR_STATUS, data);
   check(data[19:16] == 4'b0000, $sformatf("STATUS.eb_slip %04b after clear", data[19:16]));
-  $display("wander: recentres seen %0d %0d %0d %0d", rx_slips[0], rx_slips[1], rx_slips[2], rx_slips[3]);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  traffic(200, 90);
+  $display("wander: recentres seen %0d %0d %0d %0d, ports reopened %0d times", rx_slips[0], rx_slips[1], rx_slips[2],
+           rx_slips[3], recoveries);
   check_traffic_seen(4'hF, "wander");
 endtask
 
 // ============================================================================
+// RX port closed by an elastic buffer slip
+// ============================================================================
+
+localparam int SHIFT_STEP_PS    = 4;
+localparam int SLIP_WAIT_CYCLES = 3000;
+
+// Shift the phase of the given clusters until each has recentred once at
+// the port, then hold it there.
+task automatic slip_clusters(input logic [3:0] clusters, input int shift_ps [CLUSTERS], input string what);
+  longint deadline;
+  logic   waiting;
+
+  for (int c = 0; c < CLUSTERS; c++) begin
+    if (clusters[c]) begin
+      rx_drop_allowed[c]    = 1'b1;
+      slip_cycle[c]         = -1;
+      slip_close_cycle[c]   = -1;
+      fclk_shift_step_ps[c] = SHIFT_STEP_PS;
+      fclk_shift_goal_ps[c] = fclk_shift_ps[c] + shift_ps[c];
+    end
+  end
+  deadline = core_cycle + SLIP_WAIT_CYCLES;
+  do begin
+    cycles(1);
+    waiting = 1'b0;
+    for (int c = 0; c < CLUSTERS; c++) begin
+      if (clusters[c] && slip_cycle[c] >= 0) begin
+        fclk_shift_goal_ps[c] = fclk_shift_ps[c];
+      end
+      if (clusters[c] && slip_close_cycle[c] < 0) begin
+        waiting = 1'b1;
+      end
+    end
+  end while (waiting && core_cycle < deadline);
+
+  for (int c = 0; c < CLUSTERS; c++) begin
+    if (clusters[c]) begin
+      check(slip_close_cycle[c] >= 0,
+            $sformatf("%s: cluster %0d did not recentre after a shift of %0d ps", what, c, shift_ps[c]));
+      fclk_shift_goal_ps[c] = fclk_shift_ps[c];
+      rx_drop_allowed[c]    = 1'b0;
+      $display("%s: cluster %0d recentred at a shift of %0d ps", what, c, fclk_shift_ps[c]);
+    end
+  end
+endtask
+
+task automatic test_eb_close();
+  random_clocks();
+  channel_margin = 20;
+  bring_up();
+  software_link(1'b1);
+  traffic(300, 90);
+  slip_one_cluster();
+  slip_three_clusters();
+  slip_meets_requests();
+  check_traffic_seen(4'hF, "slips");
+endtask
+
+task automatic slip_one_cluster();
+  int shift [CLUSTERS];
+
+  // Words repeated
+  shift = '{0, 0, 2500, 0};
+  slip_clusters(4'b0100, shift, "cluster 2 late");
+  expect_eb_slip(4'b0100, "after the slip of cluster 2");
+  expect_link_open("after the slip of cluster 2");
+  traffic(200, 90);
+
+  // Writes with the flag set
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("rx_open written 1 with the flag set");
+  write_link_open(4'b1101, 4'b1011, 4'hF);
+  expect_link_open("LINK_OPEN written 0xBD with the flag set");
+  traffic(100, 90);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("LINK_OPEN written 0xFF with the flag set");
+  traffic(100, 90);
+
+  // The clear leaves the port closed until it is written
+  command(CMD_CLEAR);
+  expect_eb_slip(4'b0000, "after the clear");
+  expect_link_open("after the clear");
+  traffic(150, 90);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("reopened after the clear");
+  traffic(300, 90);
+
+  // Words skipped
+  shift = '{0, 0, -2500, 0};
+  slip_clusters(4'b0100, shift, "cluster 2 early");
+  expect_eb_slip(4'b0100, "after the second slip of cluster 2");
+  expect_link_open("after the second slip of cluster 2");
+  command(CMD_CLEAR);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("reopened after the second slip");
+  traffic(300, 90);
+endtask
+
+task automatic slip_three_clusters();
+  int shift [CLUSTERS];
+
+  shift = '{-2500, 2500, 0, 2500};
+  slip_clusters(4'b1011, shift, "clusters 0, 1 and 3");
+  expect_eb_slip(4'b1011, "after three slips");
+  expect_link_open("after three slips");
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("rx_open written 1 after three slips");
+  traffic(200, 90);
+  command(CMD_CLEAR);
+  expect_eb_slip(4'b0000, "after three slips and a clear");
+  expect_link_open("after three slips and a clear");
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("reopened after three slips");
+  traffic(400, 90);
+endtask
+
+// ============================================================================
+// Requests that meet the slip flag
+// ============================================================================
+
+// Under a steady early shift the recentres of PLACE_CLUSTER recur every two
+// words of phase. At 2 ps an edge that takes 1000 fclk_rx cycles of 998 ps.
+// Holding the shift delays the next recentre by as many cycles, so that an
+// access can be made to act at a chosen edge against it. The marker
+// cluster's RX port, opened or closed by the same LINK_OPEN write, shows
+// the edge at which the write acted.
+localparam int PLACE_CLUSTER   = 1;
+localparam int MARKER_CLUSTER  = 3;
+localparam int PLACE_STEP_PS   = 2;
+localparam int RECENTRE_CYCLES = (2000 / PLACE_STEP_PS) * (1000 - PLACE_STEP_PS) / 1000;
+
+longint recentre_edge = -1;
+real    measured_setup_time = 0.0;
+
+// Fraction of a clk_core cycle from the last rising edge to a time
+function automatic real core_phase(input real at);
+  real position;
+
+  position = (at - core_rise_time) / period_ns;
+  return position - $floor(position);
+endfunction
+
+// The phase of pclk against clk_core moves by 0.6% of a cycle every pclk
+// cycle. A placed access must keep its setup edge, and the access edge
+// after it, on the same side of a clk_core edge as the measured access, or
+// the clock crossing takes one cycle more or less.
+function automatic logic same_phase_side(input real at);
+  real first;
+  real second;
+
+  first  = core_phase(at) - core_phase(measured_setup_time);
+  second = core_phase(at + PCLK_PERIOD) - core_phase(measured_setup_time + PCLK_PERIOD);
+  return first >= 0.0 && second >= 0.0 && core_edge_distance(at) > 0.01 &&
+         core_edge_distance(at + PCLK_PERIOD) > 0.01;
+endfunction
+
+// Setup edge for an access whose port change must show in cycle
+// recentre_edge + after, given the latency from setup edge to port change.
+// The first pclk edge that reaches that cycle is taken and the shift is
+// held for the cycles by which it overshoots, so that the recentre moves
+// with it.
+task automatic place_access(input int after, input int latency, output logic placed);
+  real    edge_time;
+  longint hold;
+
+  edge_time = pclk_rise_time + 2.0 * PCLK_PERIOD;
+  hold      = core_edge_at(edge_time) + latency - (recentre_edge + after);
+  while (hold < 0) begin
+    edge_time += PCLK_PERIOD;
+    hold = core_edge_at(edge_time) + latency - (recentre_edge + after);
+  end
+  placed = same_phase_side(edge_time) && hold <= 25 && recentre_edge - core_cycle > hold + 30;
+  if (placed) begin
+    fclk_shift_hold[PLACE_CLUSTER] += int'(hold);
+    recentre_edge += hold;
+    access_launch = edge_time - PCLK_PERIOD + 1.0;
+  end
+endtask
+
+// Where the pclk phase has moved too far from the measured access, the
+// shift is held for PLACE_RETRY_CYCLES while the latency is measured again.
+localparam int PLACE_RETRY_CYCLES = 250;
+
+task automatic place_retry();
+  fclk_shift_hold[PLACE_CLUSTER] += PLACE_RETRY_CYCLES;
+  recentre_edge += PLACE_RETRY_CYCLES;
+endtask
+
+// Setup edge away from a clk_core edge
+task automatic safe_launch();
+  real edge_time;
+
+  edge_time = pclk_rise_time + 2.0 * PCLK_PERIOD;
+  while (core_edge_distance(edge_time) < 0.01 || core_edge_distance(edge_time + PCLK_PERIOD) < 0.01) begin
+    edge_time += PCLK_PERIOD;
+  end
+  access_launch = edge_time - PCLK_PERIOD + 1.0;
+endtask
+
+// Marker port opened or closed by a LINK_OPEN write, with the latency from
+// the write's setup edge to the port change. The RX-open bit passes the same
+// register stages either way.
+task automatic marker_write(input logic [3:0] rx, input logic open, output int latency);
+  longint setup;
+
+  rx_allow[MARKER_CLUSTER]  = 1'b1;
+  rx_expect[MARKER_CLUSTER] = 1'b0;
+  safe_launch();
+  reg_write(ADDR_LINK_OPEN, {24'd0, 4'hF, rx});
+  measured_setup_time = u_apb.write_setup_time;
+  setup               = core_edge_at(u_apb.write_setup_time);
+  cycles(12);
+  latency = int'((open ? rx_rise_cycle[MARKER_CLUSTER] : rx_fall_cycle[MARKER_CLUSTER]) - setup);
+
+  rx_allow[MARKER_CLUSTER]  = open;
+  rx_expect[MARKER_CLUSTER] = open;
+  link_open_expect          = {4'hF, rx & ~{eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]}};
+endtask
+
+// Marker closed by a measured write, then an access placed from it
+task automatic marker_placed(input int after, input string what);
+  int   latency;
+  logic placed;
+
+  marker_write(4'b0101, 1'b0, latency);
+  place_access(after, latency, placed);
+  if (!placed) begin
+    place_retry();
+    marker_write(4'b1101, 1'b1, latency);
+    marker_write(4'b0101, 1'b0, latency);
+    place_access(after, latency, placed);
+  end
+  check(placed, $sformatf("%s: no pclk edge in reach of the recentre", what));
+endtask
+
+// Next recentre at the open port, against the prediction
+task automatic recentre_seen(input string what);
+  longint deadline;
+
+  slip_cycle[PLACE_CLUSTER] = -1;
+  deadline                  = core_cycle + RECENTRE_CYCLES + 100;
+  while (slip_cycle[PLACE_CLUSTER] < 0 && core_cycle < deadline) begin
+    cycles(1);
+  end
+  check(slip_cycle[PLACE_CLUSTER] >= 0, $sformatf("%s: no recentre seen", what));
+  if (recentre_edge >= 0) begin
+    check(slip_cycle[PLACE_CLUSTER] == recentre_edge + SLIP_FIRST_SAMPLE,
+          $sformatf("%s: recentre seen in cycle %0d, predicted %0d", what, slip_cycle[PLACE_CLUSTER],
+                    recentre_edge + SLIP_FIRST_SAMPLE));
+  end
+  recentre_edge = slip_cycle[PLACE_CLUSTER] - SLIP_FIRST_SAMPLE;
+endtask
+
+// A LINK_OPEN write of 1 to the closed port, acting at edge W = E + offset.
+// The port then presents the words of cycles W + 4 to E + 4, which are
+// none for a write at E + 1, the edge at which the register sees the flag.
+task automatic write_against_flag(input int offset, input string what);
+  int     rises;
+  longint write_edge;
+  longint first;
+  int     unused;
+
+  marker_write(4'b1101, 1'b1, unused);
+  while (core_cycle < recentre_edge - 200) begin
+    cycles(1);
+  end
+  marker_placed(offset + OPEN_TO_SAMPLE, what);
+
+  slip_by_test[PLACE_CLUSTER] = 1'b1;
+  slip_cycle[PLACE_CLUSTER]   = -1;
+  rx_allow[PLACE_CLUSTER]     = 1'b1;
+  rx_allow[MARKER_CLUSTER]    = 1'b1;
+  rises                       = rx_rises[PLACE_CLUSTER];
+  reg_write(ADDR_LINK_OPEN, 32'h000000FF);
+  while (core_cycle < recentre_edge + 12) begin
+    cycles(1);
+  end
+
+  // Edge of the write, then the words presented
+  write_edge = rx_rise_cycle[MARKER_CLUSTER] - OPEN_TO_SAMPLE;
+  first      = write_edge + OPEN_TO_SAMPLE;
+  check(write_edge == recentre_edge + offset,
+        $sformatf("%s: the write acted at edge %0d, placed at %0d", what, write_edge, recentre_edge + offset));
+  if (first <= recentre_edge + SLIP_CLOSE_EDGE) begin
+    check(rx_rises[PLACE_CLUSTER] == rises + 1 && rx_rise_cycle[PLACE_CLUSTER] == first &&
+          rx_fall_cycle[PLACE_CLUSTER] == recentre_edge + SLIP_CLOSE_EDGE + 1,
+          $sformatf("%s: cluster %0d presented words from cycle %0d to %0d (%0d pulses), expected %0d to %0d",
+                    what, PLACE_CLUSTER, rx_rise_cycle[PLACE_CLUSTER], rx_fall_cycle[PLACE_CLUSTER] - 1,
+                    rx_rises[PLACE_CLUSTER] - rises, first, recentre_edge + SLIP_CLOSE_EDGE));
+    check(slip_cycle[PLACE_CLUSTER] == first && slip_skipped[PLACE_CLUSTER],
+          $sformatf("%s: the first word presented is not one past the skipped words", what));
+  end else begin
+    check(rx_rises[PLACE_CLUSTER] == rises,
+          $sformatf("%s: cluster %0d presented words from cycle %0d", what, PLACE_CLUSTER,
+                    rx_rise_cycle[PLACE_CLUSTER]));
+  end
+  $display("%s: write at edge %0d against recentring edge %0d, %0d words presented", what, write_edge, recentre_edge,
+           rx_rises[PLACE_CLUSTER] == rises ? 0 : rx_fall_cycle[PLACE_CLUSTER] - rx_rise_cycle[PLACE_CLUSTER]);
+
+  // The flag holds the port closed, and the rest of the write took effect.
+  slip_by_test[PLACE_CLUSTER] = 1'b0;
+  slip_cycle[PLACE_CLUSTER]   = -1;
+  rx_allow[PLACE_CLUSTER]     = 1'b0;
+  rx_expect[PLACE_CLUSTER]    = 1'b0;
+  rx_expect[MARKER_CLUSTER]   = 1'b1;
+  eb_flag[PLACE_CLUSTER]      = 1'b1;
+  link_open_expect            = 8'hFD;
+  expect_eb_slip(4'b0010, what);
+  expect_link_open(what);
+  recentre_edge += RECENTRE_CYCLES;
+  command(CMD_CLEAR);
+endtask
+
+// The boundary acting at edge E + 1 with every port open, placed from the
+// latency of a boundary just before
+task automatic boundary_against_flag(input string what);
+  int   latency;
+  logic placed;
+
+  while (core_cycle < recentre_edge - 450) begin
+    cycles(1);
+  end
+  placed = 1'b0;
+  for (int attempt = 0; attempt < 2 && !placed; attempt++) begin
+    if (attempt > 0) begin
+      place_retry();
+    end
+    safe_launch();
+    boundary_into_active(1'b0);
+    measured_setup_time = u_apb.write_setup_time;
+    latency             = int'(rx_fall_cycle[MARKER_CLUSTER] - core_edge_at(u_apb.write_setup_time));
+    write_link_open(4'hF, 4'hF, 4'hF);
+    place_access(1 + OPEN_TO_SAMPLE, latency, placed);
+  end
+  check(placed, $sformatf("%s: no pclk edge in reach of the recentre", what));
+
+  slip_cycle[PLACE_CLUSTER] = -1;
+  boundary_into_active(1'b0);
+  check(rx_fall_cycle[MARKER_CLUSTER] == recentre_edge + 1 + OPEN_TO_SAMPLE,
+        $sformatf("%s: the boundary acted at edge %0d, placed at %0d", what,
+                  rx_fall_cycle[MARKER_CLUSTER] - OPEN_TO_SAMPLE, recentre_edge + 1));
+  check(slip_cycle[PLACE_CLUSTER] == recentre_edge + SLIP_FIRST_SAMPLE &&
+        rx_fall_cycle[PLACE_CLUSTER] == recentre_edge + SLIP_CLOSE_EDGE + 1,
+        $sformatf("%s: recentre seen in cycle %0d and port closed in cycle %0d, expected %0d and %0d", what,
+                  slip_cycle[PLACE_CLUSTER], rx_fall_cycle[PLACE_CLUSTER], recentre_edge + SLIP_FIRST_SAMPLE,
+                  recentre_edge + SLIP_CLOSE_EDGE + 1));
+  $display("%s: boundary at edge %0d against recentring edge %0d", what,
+           rx_fall_cycle[MARKER_CLUSTER] - OPEN_TO_SAMPLE, recentre_edge);
+  expect_eb_slip(4'b0010, what);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open($sformatf("%s, then rx_open written 1", what));
+  recentre_edge += RECENTRE_CYCLES;
+endtask
+
+// CTRL[4] clearing the flag at edge E + offset. A CTRL write is taken to
+// act at the edge at which a LINK_OPEN write launched at the same pclk
+// edge acts, and its clear reaches the flag three edges later.
+localparam int CLEAR_TO_FLAG = 3;
+
+task automatic clear_against_recentre(input int offset, input logic flag_after, input string what);
+  while (core_cycle < recentre_edge - 200) begin
+    cycles(1);
+  end
+  marker_placed(offset - CLEAR_TO_FLAG + OPEN_TO_SAMPLE, what);
+  command(CMD_CLEAR);
+  while (core_cycle < recentre_edge + 12) begin
+    cycles(1);
+  end
+  eb_flag[PLACE_CLUSTER] = flag_after;
+  expect_eb_slip(flag_after ? 4'b0010 : 4'b0000, what);
+  $display("%s: clear placed at edge %0d against recentring edge %0d", what, recentre_edge + offset, recentre_edge);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open($sformatf("%s, then rx_open written 1", what));
+  recentre_edge += RECENTRE_CYCLES;
+endtask
+
+task automatic slip_meets_requests();
+  rx_drop_allowed[PLACE_CLUSTER]    = 1'b1;
+  fclk_shift_step_ps[PLACE_CLUSTER] = PLACE_STEP_PS;
+  fclk_shift_goal_ps[PLACE_CLUSTER] = -30000;
+
+  // Period of the recentres
+  recentre_edge = -1;
+  recentre_seen("first recentre under a steady shift");
+  command(CMD_CLEAR);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  recentre_edge += RECENTRE_CYCLES;
+  recentre_seen("second recentre under a steady shift");
+  command(CMD_CLEAR);
+  recentre_edge += RECENTRE_CYCLES;
+
+  // Flag and LINK_OPEN write
+  write_against_flag(-1, "write of 1 one edge before the recentring edge");
+  write_against_flag(0, "write of 1 at the recentring edge");
+  write_against_flag(1, "write of 1 at the edge that sees the flag");
+
+  // Flag and boundary
+  write_link_open(4'hF, 4'hF, 4'hF);
+  boundary_against_flag("boundary at the edge that sees the flag");
+
+  // CTRL[4] and a recentre
+  clear_against_recentre(0, 1'b1, "clear at the recentring edge");
+  clear_against_recentre(1, 1'b0, "clear one edge after the recentring edge");
+
+  fclk_shift_goal_ps[PLACE_CLUSTER] = fclk_shift_ps[PLACE_CLUSTER];
+  rx_drop_allowed[PLACE_CLUSTER]    = 1'b0;
+  command(CMD_CLEAR);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  traffic(400, 90);
+endtask
+
+// ============================================================================
+// Resets with a port closed by a slip
+// ============================================================================
+
+// rst_rxN_n alone in traffic. A LINK_OPEN write of 0xFF is issued in the
+// cycle in which the pin rises, and the TX port of cluster n reopens no
+// earlier than 17 cycles after it. The RX port reopens only where
+// rx_reopens is set, because a slip flag left set keeps it closed.
+task automatic rx_reset_alone(input int n, input logic rx_reopens, input logic clear_in_reset, input string what);
+  logic [3:0] bit_of;
+  int         waited;
+  real        released;
+
+  bit_of = 4'(1 << n);
+  reset_pin($sformatf("rst_rx%0d_n", n), 1'b0);
+  fork
+    close_ports_within(bit_of, 4);
+  join_none
+  cycles(30);
+  expect_rx_reset_bits(bit_of, what);
+  expect_eb_slip({eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]}, $sformatf("%s, pin low", what));
+  if (clear_in_reset) begin
+    command(CMD_CLEAR);
+    expect_eb_slip(4'b0000, $sformatf("%s, cleared with the pin low", what));
+  end
+  cycles(100);
+
+  reset_pin($sformatf("rst_rx%0d_n", n), 1'b1);
+  released = reset_time;
+  access_in_flight(1'b1, ADDR_LINK_OPEN, 32'h000000FF);
+  tx_allow[n] = 1'b1;
+  if (rx_reopens) begin
+    rx_allow[n]   = 1'b1;
+    rx_realign[n] = 1'b1;
+    slip_cycle[n] = -1;
+  end
+  waited = 0;
+  while (!adp_tx_ready[n] && waited < 200) begin
+    cycles(1);
+    #(0.1);
+    waited++;
+  end
+  check(waited < 200 && $realtime - 0.1 - released >= 17.0 * period_ns,
+        $sformatf("%s: cluster %0d TX port reopened %0.2f cycles after the pin rose", what, n,
+                  ($realtime - 0.1 - released) / period_ns));
+  cycles(3);
+  #(0.1);
+  tx_expect[n] = 1'b1;
+  wait_in_flight();
+  check(!flight_error && !flight_abandoned, $sformatf("%s: LINK_OPEN write after the pin rose failed", what));
+  cycles(12);
+  rx_expect[n] = rx_reopens;
+  link_open_expect = {4'hF, ~{eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]}};
+  expect_link_open($sformatf("%s, written 0xFF after the pin rose", what));
+  expect_eb_slip({eb_flag[3], eb_flag[2], eb_flag[1], eb_flag[0]}, $sformatf("%s, after the pin rose", what));
+  expect_rx_reset_bits(4'b0000, $sformatf("%s, after the pin rose", what));
+  traffic(200, 90);
+endtask
+
+task automatic test_eb_close_reset();
+  int shift [CLUSTERS];
+
+  random_clocks();
+  channel_margin = 6;
+  bring_up();
+  software_link(1'b1);
+  traffic(300, 90);
+
+  // fclk_rx reset of the slipped cluster
+  shift = '{0, 2500, 0, 0};
+  slip_clusters(4'b0010, shift, "cluster 1 late");
+  traffic(100, 90);
+  rx_reset_alone(1, 1'b0, 1'b0, "rst_rx1_n with the flag set");
+  command(CMD_CLEAR);
+  write_link_open(4'hF, 4'hF, 4'hF);
+  traffic(300, 90);
+
+  // Clear while the pin is low
+  shift = '{0, -2500, 0, 0};
+  slip_clusters(4'b0010, shift, "cluster 1 early");
+  traffic(100, 90);
+  rx_reset_alone(1, 1'b1, 1'b1, "rst_rx1_n with a clear while low");
+  traffic(100, 90);
+
+  // fclk_rx reset of an open cluster, beside a slipped one
+  shift = '{0, 0, 2500, 0};
+  slip_clusters(4'b0100, shift, "cluster 2 late");
+  rx_reset_alone(0, 1'b1, 1'b0, "rst_rx0_n beside a slipped cluster");
+
+  // presetn
+  traffic(100, 90);
+  access_in_flight(1'b0, ADDR_STATUS, '0);
+  wait_access_phase(3.0);
+  reset_pin("presetn", 1'b0);
+  #(25.0);
+  reset_pin("presetn", 1'b1);
+  expect_link_open("first access after presetn");
+  wait_in_flight();
+  check(flight_abandoned, "read in flight across presetn was not abandoned");
+  write_link_open(4'hF, 4'hF, 4'hF);
+  expect_link_open("rx_open written 1 after presetn");
+  expect_eb_slip(4'b0100, "after presetn");
+  traffic(200, 90);
+
+  // rst_core_n
+  shift = '{0, 0, 0, 2500};
+  slip_clusters(4'b1000, shift, "cluster 3 late");
+  traffic(100, 90);
+  core_reset_assert();
+  cycles(60);
+  fork
+    begin
+      wait (rst_core_n);
+      access_in_flight(1'b0, ADDR_STATUS, '0);
+    end
+  join_none
+  core_reset_release();
+  wait_in_flight();
+  check(!flight_error && !flight_abandoned && flight_data[19:16] == 4'h0 && flight_data[2:0] == STATE_IDLE,
+        $sformatf("first access after the core reset: STATUS reads %08h", flight_data));
+  expect_link_open("after the core reset");
+  for (int c = 0; c < CLUSTERS; c++) begin
+    tx_map_inverse(c, 5'd31);
+  end
+  software_link(1'b1);
+  expect_link_open("reopened after the core reset");
+  traffic(400, 90);
+  check_traffic_seen(4'hF, "resets with a slipped cluster");
+endtask
+
+// ============================================================================
 // Selection and watchdog
 // ============================================================================
 
@@ -1098,16 +1715,18 @@
   $display("test %s seed %0d period %0.3f ns", test_name, test_seed, period_ns);
 
   case (test_name)
-    "workload":   test_workload();
-    "eyes":       test_eyes();
-    "faults":     test_faults();
-    "commands":   test_commands();
-    "reset_core": test_reset_core();
-    "reset_rx":   test_reset_rx();
-    "reset_apb":  test_reset_apb();
-    "eb_phase":   test_eb_phase(test_seed);
-    "eb_wander":  test_eb_wander();
-    default:      fail($sformatf("unknown test %s", test_name));
+    "workload":       test_workload();
+    "eyes":           test_eyes();
+    "faults":         test_faults();
+    "commands":       test_commands();
+    "reset_core":     test_reset_core();
+    "reset_rx":       test_reset_rx();
+    "reset_apb":      test_reset_apb();
+    "eb_phase":       test_eb_phase(test_seed);
+    "eb_wander":      test_eb_wander();
+    "eb_close":       test_eb_close();
+    "eb_close_reset": test_eb_close_reset();
+    default:          fail($sformatf("unknown test %s", test_name));
   endcase
   cycles(20);
   finish_run();
