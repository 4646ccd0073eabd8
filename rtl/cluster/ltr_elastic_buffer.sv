// ============================================================================
// ltr_elastic_buffer.sv : fclk_rx to clk_core elastic buffer
// ============================================================================

module ltr_elastic_buffer #(
  parameter int EB_DEPTH = 6
) (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic [287:0] wr_data,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_hold,
  input  logic         slip_clear,
  input  logic         scan_en,
  output logic [287:0] rd_data,
  output logic         rd_valid,
  output logic         slip
);

  // ==========================================================================
  // Depth and read band
  // ==========================================================================

  // Any depth but 5 or 6 stops elaboration here. At 4 and below no read
  // position keeps its margin when the synchroniser resolves a cycle late,
  // and from 7 up the read can sit too far back for the RX latency limit.
  if (EB_DEPTH != 5 && EB_DEPTH != 6) begin : depth_refused
    ltr_elastic_buffer_depth_must_be_5_or_6 u_refuse ();
  end

  // Pointers count 2 * EB_DEPTH states. The lag is the synchronised write
  // pointer minus the read pointer, modulo the state count. Lags from -1 to
  // EB_DEPTH - 5 keep a cycle of margin on both sides of the read.
  localparam int         STATES     = 2 * EB_DEPTH;
  localparam logic [3:0] LAST_STATE = 4'(STATES - 1);
  localparam logic [3:0] BAND_HIGH  = 4'(EB_DEPTH - 5);
  localparam logic [3:0] BAND_LOW   = LAST_STATE;
  localparam logic [3:0] CENTRE_LAG = 4'd0;

  function automatic logic [3:0] wrap_increment(input logic [3:0] value);
    return (value == LAST_STATE) ? 4'd0 : value + 4'd1;
  endfunction

  function automatic logic [3:0] wrap_difference(input logic [3:0] minuend,
                                                 input logic [3:0] subtrahend);
    logic [4:0] difference;

    difference = {1'b0, minuend} - {1'b0, subtrahend};
    if (difference[4]) begin
      difference = difference + 5'(STATES);
    end
    return difference[3:0];
  endfunction

  function automatic logic [3:0] johnson_index(input logic [EB_DEPTH-1:0] code);
    logic [3:0] ones;

    ones = 4'd0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      ones = ones + 4'(code[i]);
    end
    return code[EB_DEPTH-1] ? 4'(STATES) - ones : ones;
  endfunction

  function automatic logic johnson_legal(input logic [EB_DEPTH-1:0] code);
    int steps;

    steps = 0;
    for (int i = 1; i < EB_DEPTH; i++) begin
      if (code[i] != code[i-1]) begin
        steps++;
      end
    end
    return steps <= 1;
  endfunction

  function automatic logic [EB_DEPTH-1:0] entry_select(input logic [3:0] pointer);
    logic [3:0]          position;
    logic [EB_DEPTH-1:0] select;

    position = (pointer >= 4'(EB_DEPTH)) ? pointer - 4'(EB_DEPTH) : pointer;
    for (int e = 0; e < EB_DEPTH; e++) begin
      select[e] = (position == 4'(e));
    end
    return select;
  endfunction

  // ==========================================================================
  // Write side (wr_clk)
  // ==========================================================================

  logic [EB_DEPTH-1:0] wr_pointer;
  logic [EB_DEPTH-1:0] wr_select;
  logic [287:0]        stored [EB_DEPTH];

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_pointer <= '0;
    end else begin
      wr_pointer <= {wr_pointer[EB_DEPTH-2:0], ~wr_pointer[EB_DEPTH-1]};
    end
  end

  // Johnson decode, entry e holds states e and e + EB_DEPTH
  always_comb begin
    wr_select[0] = wr_pointer[EB_DEPTH-1] == wr_pointer[0];
    for (int e = 1; e < EB_DEPTH; e++) begin
      wr_select[e] = wr_pointer[e-1] != wr_pointer[e];
    end
  end

  for (genvar e = 0; e < EB_DEPTH; e++) begin : entry
    logic         entry_clk;
    logic [287:0] word;

    ltr_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign stored[e] = word;
  end

  // ==========================================================================
  // Pointer crossing (rd_clk)
  // ==========================================================================

  logic [EB_DEPTH-1:0] wr_pointer_sync;
  logic [3:0]          wr_index;

  ltr_sync #(
    .WIDTH  (EB_DEPTH),
    .STAGES (2)
  ) u_pointer_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_pointer),
    .q     (wr_pointer_sync)
  );

  always_ff @(posedge rd_clk) begin
    wr_index <= johnson_index(wr_pointer_sync);
  end

  // ==========================================================================
  // Read position
  // ==========================================================================

  logic [3:0]          rd_pointer;
  logic [EB_DEPTH-1:0] rd_select;
  logic [3:0]          next_word;
  logic                centred;
  logic                out_of_band;
  logic [3:0]          lag;
  logic                in_band;
  logic [3:0]          centre_pointer;
  logic                word_new;
  logic                centring;
  logic                recentre;

  assign lag            = wrap_difference(wr_index, rd_pointer);
  assign in_band        = (lag == BAND_LOW) || (lag <= BAND_HIGH);
  assign centre_pointer = wrap_difference(wrap_increment(wr_index), CENTRE_LAG);

  // A word behind the next undelivered one is a repeat after a recentre.
  assign word_new = wrap_difference(rd_pointer, next_word) < 4'(EB_DEPTH);

  assign centring = !rd_hold && (!centred || out_of_band);
  assign recentre = centring && centred;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      centred     <= 1'b0;
      out_of_band <= 1'b0;
      rd_valid    <= 1'b0;
    end else if (rd_hold) begin
      centred     <= 1'b0;
      out_of_band <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      centred     <= 1'b1;
      out_of_band <= !centring && !in_band;
      rd_valid    <= centred && word_new;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (centring) begin
      rd_pointer <= centre_pointer;
      rd_select  <= entry_select(centre_pointer);
    end else if (!rd_hold) begin
      rd_pointer <= wrap_increment(rd_pointer);
      rd_select  <= {rd_select[EB_DEPTH-2:0], rd_select[EB_DEPTH-1]};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_hold) begin
      if (!centred) begin
        next_word <= centre_pointer;
      end else if (word_new) begin
        next_word <= wrap_increment(rd_pointer);
      end
    end
  end

  // Sticky slip flag, a set wins over a clear
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      slip <= 1'b0;
    end else if (recentre) begin
      slip <= 1'b1;
    end else if (slip_clear) begin
      slip <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         rd_data_clk;
  logic [287:0] read_word;

  ltr_clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (!rd_hold),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_comb begin
    read_word = '0;
    for (int e = 0; e < EB_DEPTH; e++) begin
      read_word = read_word | (stored[e] & {288{rd_select[e]}});
    end
  end

  always_ff @(posedge rd_data_clk) begin
    rd_data <= read_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start at the first reset, because a random start state need not
  // be reachable.
  bit write_checks_armed = 1'b0;

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n === 1'b0) begin
      write_checks_armed <= 1'b1;
    end
  end

  // Checks start at the first reset, because a random start state need not
  // be reachable.
  bit read_checks_armed = 1'b0;

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n === 1'b0) begin
      read_checks_armed <= 1'b1;
    end
  end

  write_pointer_legal : assert property (
    @(posedge wr_clk) disable iff (!write_checks_armed || (wr_rst_n !== 1'b1)) johnson_legal(wr_pointer)
  );

  read_select_single : assert property (
    @(posedge rd_clk) disable iff (!read_checks_armed || (rd_rst_n !== 1'b1))
    !centred || ((rd_select != '0) && ((rd_select & (rd_select - 1'b1)) == '0))
  );

endmodule
