// ============================================================================
// ltr_adapter_model.sv : adapter ports and TX pin monitor of one cluster
// ============================================================================

module ltr_adapter_model #(
  parameter int CLUSTER = 0
) (
  input  logic         clk_core,
  input  logic         armed,
  output logic [255:0] adp_tx_data,
  output logic         adp_tx_valid,
  input  logic         adp_tx_ready,
  input  logic [255:0] adp_rx_data,
  input  logic         adp_rx_valid,
  input  logic [287:0] phy_tx_data
);

  import ltr_tb_pkg::*;

  logic [255:0] accepted [RING];
  int           tx_delay = -1;
  longint       rx_last = -1;
  int           rx_gap = 0;
  logic         rx_aligned = 1'b0;
  int           tx_reports = 0;

  initial begin
    adp_tx_data  = '0;
    adp_tx_valid = 1'b0;
    for (int k = 0; k < RING; k++) begin
      accepted[k] = '0;
    end
  end

  // ==========================================================================
  // Expected TX pins
  // ==========================================================================

  function automatic logic uses_generator(input int mode, input logic previous, input int lane);
    if (mode == TX_PRBS) begin
      return 1'b1;
    end
    if (mode == TX_ACTIVE) begin
      return (previous ? tx_before[CLUSTER][lane] : tx_active[CLUSTER][lane]) == 5'd16;
    end
    return 1'b0;
  endfunction

  // Generator delay to the pins
  function automatic logic generator_search(input int mode, input logic previous, input longint cycle,
                                            input logic [287:0] word);
    logic ok;
    logic any;

    for (int delay = 0; delay < RING - 4; delay++) begin
      if (cycle - delay < gen_first) begin
        break;
      end
      ok  = 1'b1;
      any = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (uses_generator(mode, previous, j)) begin
          any = 1'b1;
          if (word[16*j +: 16] != gen_word(j, cycle - delay)) begin
            ok = 1'b0;
          end
        end
      end
      if (ok && any) begin
        gen_delay = delay;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] expected_lane(input int mode, input logic previous, input int lane,
                                                input longint cycle);
    logic [4:0] select;

    case (mode)
      TX_PRBS: begin
        return gen_word(lane, cycle - gen_delay);
      end
      TX_ACTIVE: begin
        select = previous ? tx_before[CLUSTER][lane] : tx_active[CLUSTER][lane];
        if (select < 5'd16) begin
          return (tx_delay < 0) ? 16'h0000 : accepted[(cycle - tx_delay) % RING][16*select +: 16];
        end
        if (select == 5'd16) begin
          return gen_word(lane, cycle - gen_delay);
        end
        return 16'h0000;
      end
      default: begin
        return 16'h0000;
      end
    endcase
  endfunction

  // TX latency from the first accepted word
  function automatic void latency_search(input logic previous, input longint cycle, input logic [287:0] word);
    logic [4:0]   select;
    logic         ok;
    logic         any;
    int           delay;
    int           lane;
    logic [255:0] source;

    ok  = 1'b1;
    any = 1'b0;
    for (int index = 0; index < 11 * LANES; index++) begin
      delay  = 1 + index / LANES;
      lane   = index % LANES;
      source = accepted[(cycle - delay) % RING];
      if (lane == 0) begin
        ok  = 1'b1;
        any = 1'b0;
      end
      select = previous ? tx_before[CLUSTER][lane] : tx_active[CLUSTER][lane];
      if (select < 5'd16) begin
        if (word[16*lane +: 16] != source[16*select +: 16]) begin
          ok = 1'b0;
        end
        if (source[16*select +: 16] != '0) begin
          any = 1'b1;
        end
      end
      if (lane == LANES - 1 && ok && any) begin
        tx_delay = delay;
        if (tx_latency_seen < 0) begin
          tx_latency_seen = delay;
        end
        check(delay == ltr_model_pkg::TX_LATENCY,
              $sformatf("cluster %0d TX latency is %0d cycles", CLUSTER, delay));
        return;
      end
    end
  endfunction

  function automatic logic tx_matches(input int mode, input logic previous, input longint cycle,
                                      input logic [287:0] word, output int bad_lane);
    logic needs_generator;
    logic has_data;

    bad_lane        = -1;
    needs_generator = 1'b0;
    has_data        = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (uses_generator(mode, previous, j)) begin
        needs_generator = 1'b1;
      end
      if (word[16*j +: 16] != '0) begin
        has_data = 1'b1;
      end
    end
    if (needs_generator && gen_delay < 0) begin
      if (!has_data || !generator_search(mode, previous, cycle, word)) begin
        bad_lane = 0;
        return 1'b0;
      end
    end
    if (mode == TX_ACTIVE && tx_delay < 0 && has_data) begin
      latency_search(previous, cycle, word);
    end
    for (int j = 0; j < LANES; j++) begin
      if (word[16*j +: 16] != expected_lane(mode, previous, j, cycle)) begin
        bad_lane = j;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string mode_name(input int mode);
    case (mode)
      TX_ZERO: return "zero";
      TX_PRBS: return "PRBS31";
      default: return "mission";
    endcase
  endfunction

  // During a mode change the pins keep the old mode until they first show
  // the new one. A change that the pins cannot show (both modes all zero)
  // is taken when the window closes. One call site of tx_matches keeps
  // the simulator's inlined code small.
  function automatic void tx_monitor(input longint cycle, input logic [287:0] word);
    int   bad_lane;
    int   tries;
    int   mode;
    logic previous;
    logic old_ok;

    tries  = tx_window[CLUSTER] ? 2 : 1;
    old_ok = 1'b0;
    for (int attempt = 0; attempt < tries; attempt++) begin
      mode     = (attempt == 0) ? tx_mode[CLUSTER] : tx_mode_next[CLUSTER];
      previous = tx_window[CLUSTER] && attempt == 0;
      if (tx_matches(mode, previous, cycle, word, bad_lane)) begin
        if (attempt == 0) begin
          old_ok = 1'b1;
          if (!tx_window[CLUSTER]) begin
            tx_words_checked[CLUSTER]++;
            return;
          end
          if (!tx_closing[CLUSTER]) begin
            return;
          end
        end else begin
          tx_mode[CLUSTER]         = tx_mode_next[CLUSTER];
          tx_window[CLUSTER]       = 1'b0;
          tx_closing[CLUSTER]      = 1'b0;
          tx_switch_cycle[CLUSTER] = cycle;
          return;
        end
      end
    end
    if (old_ok) begin
      return;
    end
    if (tx_reports < 8) begin
      tx_reports++;
      fail($sformatf("cluster %0d TX lane %0d sends %04h, expected %s", CLUSTER, bad_lane < 0 ? 0 : bad_lane,
                     word[16*(bad_lane < 0 ? 0 : bad_lane) +: 16], mode_name(tx_mode[CLUSTER])));
    end else begin
      fail_count++;
    end
  endfunction

  // ==========================================================================
  // RX words against the TX pins through the loopback
  // ==========================================================================

  function automatic logic [255:0] rx_expected(input longint index);
    logic [255:0] word;
    logic [4:0]   select;

    for (int i = 0; i < LOGICAL; i++) begin
      select = rx_active[CLUSTER][i];
      word[16*i +: 16] = (select < 5'd18) ? tx_pins[CLUSTER][index % RING][16*select +: 16] : 16'h0000;
    end
    return word;
  endfunction

  // Counted from the PHY presenting the word to the clk_core edge at which
  // the adapter takes it, rounded up to whole cycles
  function automatic void rx_latency(input longint index);
    real taken;
    int  cycles;

    taken = $realtime;
    if (rx_time[CLUSTER][index % RING] > taken - period_ns) begin
      fail($sformatf("cluster %0d RX word delivered before the PHY presented it", CLUSTER));
      return;
    end
    cycles = int'($ceil((taken - rx_time[CLUSTER][index % RING]) / period_ns - 0.001));
    if (cycles > rx_latency_max) begin
      rx_latency_max = cycles;
    end
    check(cycles <= ltr_model_pkg::RX_LATENCY_MAX,
          $sformatf("cluster %0d RX latency %0d cycles from the PHY pins", CLUSTER, cycles));
  endfunction

  function automatic void rx_monitor(input longint cycle, input logic [255:0] word);
    longint nominal;
    longint found;
    int     match_count;

    if (rx_realign[CLUSTER]) begin
      rx_aligned          = 1'b0;
      rx_realign[CLUSTER] = 1'b0;
    end

    if (rx_aligned) begin
      nominal = rx_last + 1 + rx_gap;
      found   = -1;
      if (rx_expected(nominal) == word) begin
        found = nominal;
      end else begin
        for (longint index = rx_last + 1; index <= nominal + 2 && index <= cycle - 2; index++) begin
          if (found < 0 && rx_expected(index) == word) begin
            found = index;
          end
        end
        if (found >= 0) begin
          rx_slips[CLUSTER]++;
          if (!rx_drop_allowed[CLUSTER]) begin
            fail($sformatf("cluster %0d RX latency moved by %0d words without a recentre", CLUSTER, found - nominal));
          end
        end
      end
      if (found < 0) begin
        for (longint index = cycle - 40; index <= cycle - 1; index++) begin
          if (found < 0 && index >= 0 && rx_expected(index) == word) begin
            found = index;
          end
        end
        fail($sformatf("cluster %0d RX word %064h does not match the word sent %0d cycles earlier (it matches %0d cycles earlier)",
                       CLUSTER, word, cycle - nominal, found < 0 ? -1 : cycle - found));
        rx_aligned = 1'b0;
        return;
      end
    end else begin
      match_count = 0;
      found   = -1;
      for (longint index = cycle - 28; index <= cycle - 2; index++) begin
        if (index > rx_last && index >= 0 && rx_expected(index) == word) begin
          match_count++;
          found = index;
        end
      end
      if (match_count == 0) begin
        fail($sformatf("cluster %0d RX word %064h matches no word sent", CLUSTER, word));
        return;
      end
      if (match_count > 1) begin
        rx_words_checked[CLUSTER]++;
        return;
      end
      rx_aligned = 1'b1;
    end

    rx_latency(found);
    rx_last = found;
    rx_gap  = 0;
    rx_words_checked[CLUSTER]++;
  endfunction

  // ==========================================================================
  // Cycle by cycle
  // ==========================================================================

  always @(posedge clk_core) begin
    logic take;

    take = adp_tx_valid && adp_tx_ready;
    accepted[core_cycle % RING] = take ? adp_tx_data : '0;

    if (armed) begin
      if (adp_tx_ready && !tx_allow[CLUSTER]) begin
        fail($sformatf("cluster %0d adp_tx_ready high while the port must be closed", CLUSTER));
      end
      if (!adp_tx_ready && tx_expect[CLUSTER]) begin
        fail($sformatf("cluster %0d adp_tx_ready low while the port must be open", CLUSTER));
      end
      if (adp_rx_valid && !rx_allow[CLUSTER]) begin
        fail($sformatf("cluster %0d adp_rx_valid high while the port must be closed", CLUSTER));
      end
      if (!adp_rx_valid && rx_expect[CLUSTER] && !rx_drop_allowed[CLUSTER]) begin
        fail($sformatf("cluster %0d adp_rx_valid low while the port must be open", CLUSTER));
      end

      if (measure_on) begin
        measure_tx_words[CLUSTER] += take ? 1 : 0;
        measure_rx_words[CLUSTER] += adp_rx_valid ? 1 : 0;
      end

      tx_monitor(core_cycle, phy_tx_data);

      if (adp_rx_valid) begin
        rx_monitor(core_cycle, adp_rx_data);
      end else begin
        rx_gap++;
      end
    end

    adp_tx_valid <= (int'($urandom_range(99)) < tx_valid_percent[CLUSTER]);
    for (int k = 0; k < 8; k++) begin
      adp_tx_data[32*k +: 32] <= $urandom();
    end
  end

endmodule
