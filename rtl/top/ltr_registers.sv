// ============================================================================
// ltr_registers.sv : register map, eye results and map writes
// ============================================================================

module ltr_registers (
  input  logic               clk,
  input  logic               rst_n,

  // Bridge access
  input  logic               access_valid,
  input  logic               access_write,
  input  logic [11:0]        access_addr,
  input  logic [31:0]        access_wdata,
  input  logic [3:0]         access_strb,
  output logic               access_idle,
  output logic               access_done,
  output logic [31:0]        access_rdata,
  output logic               access_error,

  // Sequencer
  input  logic [2:0]         state,
  input  logic [1:0]         cause,
  input  logic               cmd_error,
  input  logic [4:0]         point_phase,
  input  logic [3:0]         point_vref,
  input  logic               boundary_taken,
  output logic               cmd_start,
  output logic               cmd_abort,
  output logic               cmd_boundary,
  output logic               cmd_send,
  output logic               cmd_clear,
  output logic [15:0]        settle,
  output logic [15:0]        lock_time,
  output logic [15:0]        dwell,
  output logic [23:0]        timeout,
  input  logic               center_req,
  input  logic [6:0]         center_lane,
  output logic               center_ack,
  output logic               center_usable,
  output logic [4:0]         center_phase,
  output logic [3:0]         center_vref,

  // Eye-center unit
  output logic [5:0]         threshold,
  output logic [3:0]         ref_vref,
  input  logic               analysis_start,
  input  logic               analysis_read,
  input  logic               eye_write,
  input  logic [1:0]         eye_cluster,
  input  logic [17:0][4:0]   eye_start,
  input  logic [17:0][5:0]   eye_width,
  input  logic [17:0][3:0]   eye_low,
  input  logic [17:0][3:0]   eye_high,

  // Classifier
  output logic [5:0]         good_width,
  output logic [3:0]         good_height,
  output logic [5:0]         marginal_width,
  output logic [3:0]         marginal_height,
  input  logic [1:0]         classifier_cluster,
  input  logic               class_write,
  input  logic [17:0][1:0]   class_value,
  input  logic               link_up_write,
  input  logic               link_up_value,
  input  logic               classifier_map_wr,
  input  logic [4:0]         classifier_map_index,
  input  logic [4:0]         classifier_map_value,

  // Result store
  output logic               store_read,
  output logic [2:0]         store_sram,
  output logic [7:0]         store_addr,
  input  logic [127:0]       store_data,

  // Partitions
  input  logic [3:0][79:0]   sts_rx_map,
  input  logic [3:0][89:0]   sts_tx_map,
  input  logic [3:0]         sts_eb_slip,
  input  logic [3:0]         sts_rx_reset,
  output logic [3:0]         link_up,
  output logic [3:0]         rx_open,
  output logic [3:0]         tx_open,
  output logic [3:0]         map_wr,
  output logic               map_tx,
  output logic [4:0]         map_index,
  output logic [4:0]         map_value,
  output logic               eb_clear
);

  localparam logic [31:0] ID_VALUE = 32'h4C54_5231;

  // Link states that own the store and the maps
  localparam logic [2:0] TRAIN   = 3'd2;
  localparam logic [2:0] ANALYZE = 3'd3;
  localparam logic [2:0] CENTER  = 3'd4;

  // Word addresses below 0x040
  localparam logic [3:0] WORD_ID           = 4'h0;
  localparam logic [3:0] WORD_CTRL         = 4'h1;
  localparam logic [3:0] WORD_STATUS       = 4'h2;
  localparam logic [3:0] WORD_LINK_OPEN    = 4'h3;
  localparam logic [3:0] WORD_SETTLE       = 4'h4;
  localparam logic [3:0] WORD_LOCK_TIME    = 4'h5;
  localparam logic [3:0] WORD_DWELL        = 4'h6;
  localparam logic [3:0] WORD_TIMEOUT      = 4'h7;
  localparam logic [3:0] WORD_THRESHOLD    = 4'h8;
  localparam logic [3:0] WORD_REF_VREF     = 4'h9;
  localparam logic [3:0] WORD_CLASS_LIMITS = 4'hA;
  localparam logic [3:0] WORD_LINK_UP      = 4'hB;
  localparam logic [3:0] WORD_STORE_ADDR   = 4'hC;
  localparam logic [3:0] WORD_STORE_DATA   = 4'hD;
  localparam logic [3:0] WORD_POINT        = 4'hE;
  localparam logic [3:0] WORD_ANALYZE_CYC  = 4'hF;

  // Access steps
  localparam logic [3:0] ACCESS_IDLE       = 4'd0;
  localparam logic [3:0] ACCESS_DECODE     = 4'd1;
  localparam logic [3:0] ACCESS_REGISTER   = 4'd2;
  localparam logic [3:0] ACCESS_MAP        = 4'd3;
  localparam logic [3:0] ACCESS_STORE_READ = 4'd4;
  localparam logic [3:0] ACCESS_STORE_WAIT = 4'd5;
  localparam logic [3:0] ACCESS_EYE        = 4'd6;
  localparam logic [3:0] ACCESS_READ       = 4'd7;
  localparam logic [3:0] ACCESS_RESPOND    = 4'd8;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       scalar_match;
  logic       rx_map_match;
  logic       tx_map_match;
  logic       class_match;
  logic       eye_match;
  logic       scalar_hit;
  logic       rx_map_hit;
  logic       tx_map_hit;
  logic       eye_hit;
  logic [3:0] word;
  logic       second_word;
  logic       training;
  logic       store_owned;
  logic       refused;
  logic       listed;
  logic [1:0] map_cluster;
  logic [2:0] map_word;
  logic [6:0] eye_lane;

  logic [15:0] scalar_select;
  logic [15:0] rx_map_select;
  logic [19:0] tx_map_select;
  logic [7:0]  class_select;

  assign eye_lane = access_addr[9:3];

  assign scalar_match = (access_addr[11:6] == 6'h00);
  assign rx_map_match = (access_addr[11:6] == 6'h04);
  assign tx_map_match = (access_addr[11:7] == 5'h04) & (access_addr[4:2] <= 3'd4);
  assign class_match  = (access_addr[11:5] == 7'h18);
  assign eye_match    = (access_addr[11:10] == 2'b01) & (access_addr[9:3] < 7'd72);

  // The decode is registered with the request, a cycle before the DECODE
  // step, so that no step decodes the address again. The read selects are
  // one-hot, so the read multiplexer is a single AND-OR.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      scalar_hit  <= scalar_match;
      rx_map_hit  <= rx_map_match;
      tx_map_hit  <= tx_map_match;
      eye_hit     <= eye_match;
      listed      <= (access_addr[1:0] == 2'b00)
                   & (scalar_match | rx_map_match | tx_map_match | class_match | eye_match);
      map_cluster <= tx_map_match ? access_addr[6:5] : access_addr[5:4];
      map_word    <= tx_map_match ? access_addr[4:2] : {1'b0, access_addr[3:2]};
      word        <= access_addr[5:2];
      second_word <= access_addr[2];

      for (int k = 0; k < 16; k++) begin
        scalar_select[k] <= scalar_match & (access_addr[5:2] == 4'(k));
      end
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 4; k++) begin
          rx_map_select[4*c + k] <= rx_map_match & (access_addr[5:4] == 2'(c)) & (access_addr[3:2] == 2'(k));
        end
        for (int k = 0; k < 5; k++) begin
          tx_map_select[5*c + k] <= tx_map_match & (access_addr[6:5] == 2'(c)) & (access_addr[4:2] == 3'(k));
        end
        for (int k = 0; k < 2; k++) begin
          class_select[2*c + k] <= class_match & (access_addr[4:3] == 2'(c)) & (access_addr[2] == 1'(k));
        end
      end
    end
  end

  assign training    = (state == TRAIN) | (state == ANALYZE) | (state == CENTER);
  assign store_owned = (state == TRAIN) | (state == ANALYZE);
  assign refused     = (access_write & training & rx_map_hit)
                     | (access_write & training & scalar_hit & (word == WORD_LINK_UP))
                     | (!access_write & store_owned & scalar_hit & (word == WORD_STORE_DATA));

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic [3:0]  access_step;
  logic [3:0]  map_pending;
  logic [1:0]  map_entry;
  logic        map_grant;
  logic [2:0]  store_pipe;
  logic [31:0] read_word;
  logic [3:0][19:0] map_data;
  logic [3:0][19:0] cluster_word;
  logic [19:0]      map_read;
  logic [31:0] response_data;
  logic        response_error;
  logic [31:0] register_data;
  logic [31:0] store_slice;
  logic [31:0] eye_data;
  logic        eye_req;
  logic        eye_ready;

  assign access_idle  = (access_step == ACCESS_IDLE);
  assign access_done  = (access_step == ACCESS_RESPOND);
  assign access_rdata = response_data;
  assign access_error = response_error;
  assign store_read   = (access_step == ACCESS_STORE_READ);
  assign eye_req      = (access_step == ACCESS_EYE);

  // Lowest pending map entry, sent when the classifier leaves the port free
  assign map_entry = map_pending[0] ? 2'd0 : map_pending[1] ? 2'd1 : map_pending[2] ? 2'd2 : 2'd3;
  assign map_grant = (access_step == ACCESS_MAP) & (map_pending != '0) & !classifier_map_wr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_step    <= ACCESS_IDLE;
      map_pending    <= '0;
      store_pipe     <= '0;
      response_data  <= '0;
      response_error <= 1'b0;
    end else begin
      store_pipe <= {store_pipe[1:0], store_read};

      case (access_step)
        ACCESS_IDLE: begin
          if (access_valid) begin
            access_step <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          response_data  <= '0;
          response_error <= !listed | refused;
          map_pending    <= (tx_map_hit && (map_word == 3'd4)) ? {2'b00, access_strb[1:0]} : access_strb;
          if (!listed || refused) begin
            access_step <= ACCESS_RESPOND;
          end else if (access_write && (rx_map_hit || tx_map_hit)) begin
            access_step <= ACCESS_MAP;
          end else if (!access_write && scalar_hit && (word == WORD_STORE_DATA)) begin
            access_step <= ACCESS_STORE_READ;
          end else if (!access_write && eye_hit) begin
            access_step <= ACCESS_EYE;
          end else begin
            access_step <= ACCESS_REGISTER;
          end
        end

        ACCESS_REGISTER: begin
          access_step <= access_write ? ACCESS_RESPOND : ACCESS_READ;
        end

        ACCESS_MAP: begin
          if (map_pending == '0) begin
            access_step <= ACCESS_RESPOND;
          end else if (map_grant) begin
            map_pending[map_entry] <= 1'b0;
          end
        end

        ACCESS_STORE_READ: begin
          access_step <= ACCESS_STORE_WAIT;
        end

        ACCESS_STORE_WAIT: begin
          if (store_pipe[2]) begin
            response_data <= store_slice;
            access_step   <= ACCESS_RESPOND;
          end
        end

        ACCESS_EYE: begin
          if (eye_ready) begin
            access_step <= ACCESS_READ;
          end
        end

        ACCESS_READ: begin
          response_data <= read_word | {3'd0, map_read[19:15], 3'd0, map_read[14:10],
                                        3'd0, map_read[9:5], 3'd0, map_read[4:0]};
          access_step   <= ACCESS_RESPOND;
        end

        ACCESS_RESPOND: begin
          access_step <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read words, loaded in every cycle. A register read takes its value at
  // the edge at which a write would act, and the READ step passes it to the
  // response register one cycle later. Each cluster's map fields have their
  // own register, so that they are selected beside the partition and only
  // the final OR crosses the top.
  always_ff @(posedge clk) begin
    read_word    <= eye_ready ? eye_data : register_data;
    cluster_word <= map_data;
  end

  always_comb begin
    map_read = '0;
    for (int c = 0; c < 4; c++) begin
      map_read |= cluster_word[c];
    end
  end

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic        register_write;
  logic        scalar_write;
  logic        ctrl_write;
  logic [7:0]  link_open;
  logic [7:0]  store_word;
  logic [2:0]  store_bank;
  logic [1:0]  store_part;
  logic [15:0] analyze_cycles;

  assign register_write = (access_step == ACCESS_REGISTER) & access_write;
  assign scalar_write   = register_write & scalar_hit;
  assign ctrl_write     = scalar_write & (word == WORD_CTRL) & access_strb[0];
  assign rx_open        = link_open[3:0];
  assign tx_open        = link_open[7:4];

  // Commands, of which only the first of abort, boundary, start and send acts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_abort    <= 1'b0;
      cmd_boundary <= 1'b0;
      cmd_start    <= 1'b0;
      cmd_send     <= 1'b0;
      cmd_clear    <= 1'b0;
    end else begin
      cmd_abort    <= ctrl_write & access_wdata[1];
      cmd_boundary <= ctrl_write & access_wdata[2] & !access_wdata[1];
      cmd_start    <= ctrl_write & access_wdata[0] & !access_wdata[1] & !access_wdata[2];
      cmd_send     <= ctrl_write & access_wdata[3] & !access_wdata[0] & !access_wdata[1] & !access_wdata[2];
      cmd_clear    <= ctrl_write & access_wdata[4];
    end
  end

  assign eb_clear = cmd_clear;

  // Read-write fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_open       <= '0;
      settle          <= 16'd16;
      lock_time       <= 16'd16;
      dwell           <= 16'd256;
      timeout         <= 24'd4096;
      threshold       <= 6'd0;
      ref_vref        <= 4'd8;
      good_width      <= 6'd8;
      good_height     <= 4'd4;
      marginal_width  <= 6'd4;
      marginal_height <= 4'd2;
      store_word      <= '0;
      store_bank      <= '0;
      store_part      <= '0;
    end else begin
      if (boundary_taken) begin
        link_open <= '0;
      end else if (scalar_write && (word == WORD_LINK_OPEN) && access_strb[0]) begin
        link_open <= access_wdata[7:0];
      end

      if (scalar_write) begin
        case (word)
          WORD_SETTLE: begin
            if (access_strb[0]) settle[7:0]  <= access_wdata[7:0];
            if (access_strb[1]) settle[15:8] <= access_wdata[15:8];
          end
          WORD_LOCK_TIME: begin
            if (access_strb[0]) lock_time[7:0]  <= access_wdata[7:0];
            if (access_strb[1]) lock_time[15:8] <= access_wdata[15:8];
          end
          WORD_DWELL: begin
            if (access_strb[0]) dwell[7:0]  <= access_wdata[7:0];
            if (access_strb[1]) dwell[15:8] <= access_wdata[15:8];
          end
          WORD_TIMEOUT: begin
            if (access_strb[0]) timeout[7:0]   <= access_wdata[7:0];
            if (access_strb[1]) timeout[15:8]  <= access_wdata[15:8];
            if (access_strb[2]) timeout[23:16] <= access_wdata[23:16];
          end
          WORD_THRESHOLD: begin
            if (access_strb[0]) threshold <= access_wdata[5:0];
          end
          WORD_REF_VREF: begin
            if (access_strb[0]) ref_vref <= access_wdata[3:0];
          end
          WORD_CLASS_LIMITS: begin
            if (access_strb[0]) good_width      <= access_wdata[5:0];
            if (access_strb[1]) good_height     <= access_wdata[11:8];
            if (access_strb[2]) marginal_width  <= access_wdata[21:16];
            if (access_strb[3]) marginal_height <= access_wdata[27:24];
          end
          WORD_STORE_ADDR: begin
            if (access_strb[0]) store_word <= access_wdata[7:0];
            if (access_strb[1]) store_bank <= access_wdata[10:8];
            if (access_strb[1]) store_part <= access_wdata[13:12];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Link-up bits, written by the classifier or by software outside training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= '0;
    end else if (link_up_write) begin
      link_up[classifier_cluster] <= link_up_value;
    end else if (scalar_write && (word == WORD_LINK_UP) && access_strb[0]) begin
      link_up <= access_wdata[3:0];
    end
  end

  // Store read cycles of the last analysis
  always_ff @(posedge clk) begin
    if (!rst_n || analysis_start) begin
      analyze_cycles <= '0;
    end else if (analysis_read) begin
      analyze_cycles <= analyze_cycles + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Eye results and lane classes
  // --------------------------------------------------------------------------

  logic [71:0][4:0] lane_start;
  logic [71:0][5:0] lane_width;
  logic [71:0][3:0] lane_low;
  logic [71:0][3:0] lane_high;
  logic [71:0][1:0] lane_class;

  // Lookup tables padded to the index range, lanes 72 to 127 reading zero
  logic [127:0][4:0] start_table;
  logic [127:0][5:0] width_table;
  logic [127:0][3:0] low_table;
  logic [127:0][3:0] high_table;
  logic [127:0][1:0] class_table;

  assign start_table = {{56{5'd0}}, lane_start};
  assign width_table = {{56{6'd0}}, lane_width};
  assign low_table   = {{56{4'd0}}, lane_low};
  assign high_table  = {{56{4'd0}}, lane_high};
  assign class_table = {{56{2'd0}}, lane_class};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_start <= '0;
      lane_width <= '0;
      lane_low   <= '0;
      lane_high  <= '0;
      lane_class <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (eye_write && (eye_cluster == 2'(c))) begin
          lane_start[18*c +: 18] <= eye_start;
          lane_width[18*c +: 18] <= eye_width;
          lane_low[18*c +: 18]   <= eye_low;
          lane_high[18*c +: 18]  <= eye_high;
        end
        if (class_write && (classifier_cluster == 2'(c))) begin
          lane_class[18*c +: 18] <= class_value;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane lookup, shared by CENTER and EYE reads, the sequencer first
  // --------------------------------------------------------------------------

  logic       lookup_start;
  logic       lookup_select;
  logic       lookup_for_center;
  logic [6:0] lookup_lane;
  logic [1:0] lookup_class;
  logic [4:0] lookup_start_phase;
  logic [5:0] lookup_width;
  logic [3:0] lookup_low;
  logic [3:0] lookup_high;
  logic [4:0] lookup_offset;
  logic [4:0] lookup_centre;
  logic [3:0] lookup_vref_centre;

  assign lookup_start = !lookup_select & !eye_ready & !center_ack & (center_req | eye_req);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_select     <= 1'b0;
      lookup_for_center <= 1'b0;
      lookup_lane       <= '0;
      center_ack        <= 1'b0;
      eye_ready         <= 1'b0;
    end else begin
      lookup_select <= lookup_start;
      center_ack    <= lookup_select & lookup_for_center;
      eye_ready     <= lookup_select & !lookup_for_center;
      if (lookup_start) begin
        lookup_for_center <= center_req;
        lookup_lane       <= center_req ? center_lane : eye_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_select) begin
      lookup_class       <= class_table[lookup_lane];
      lookup_start_phase <= start_table[lookup_lane];
      lookup_width       <= width_table[lookup_lane];
      lookup_low         <= low_table[lookup_lane];
      lookup_high        <= high_table[lookup_lane];
    end
  end

  // Centre phase and Vref, rounded down
  assign lookup_offset      = (lookup_width == '0) ? 5'd0 : lookup_width[5:1] - {4'd0, !lookup_width[0]};
  assign lookup_centre      = lookup_start_phase + lookup_offset;
  assign lookup_vref_centre = 4'(({1'b0, lookup_low} + {1'b0, lookup_high}) >> 1);

  assign center_usable = (lookup_class != 2'd2);
  assign center_phase  = lookup_centre;
  assign center_vref   = lookup_vref_centre;

  assign eye_data = second_word
                  ? {12'd0, lookup_vref_centre, 4'd0, lookup_high, 4'd0, lookup_low}
                  : {11'd0, lookup_centre, 2'd0, lookup_width, 3'd0, lookup_start_phase};

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [15:0][31:0] scalar_value;
  logic [35:0]       class_bits;

  always_comb begin
    scalar_value                    = '0;
    scalar_value[WORD_ID]           = ID_VALUE;
    scalar_value[WORD_STATUS]       = {8'd0, sts_rx_reset, sts_eb_slip, link_up, 3'd0, cmd_error,
                                       2'd0, cause, 1'b0, state};
    scalar_value[WORD_LINK_OPEN]    = {24'd0, link_open};
    scalar_value[WORD_SETTLE]       = {16'd0, settle};
    scalar_value[WORD_LOCK_TIME]    = {16'd0, lock_time};
    scalar_value[WORD_DWELL]        = {16'd0, dwell};
    scalar_value[WORD_TIMEOUT]      = {8'd0, timeout};
    scalar_value[WORD_THRESHOLD]    = {26'd0, threshold};
    scalar_value[WORD_REF_VREF]     = {28'd0, ref_vref};
    scalar_value[WORD_CLASS_LIMITS] = {4'd0, marginal_height, 2'd0, marginal_width,
                                       4'd0, good_height, 2'd0, good_width};
    scalar_value[WORD_LINK_UP]      = {28'd0, link_up};
    scalar_value[WORD_STORE_ADDR]   = {18'd0, store_part, 1'b0, store_bank, store_word};
    scalar_value[WORD_POINT]        = {20'd0, point_vref, 3'd0, point_phase};
    scalar_value[WORD_ANALYZE_CYC]  = {16'd0, analyze_cycles};
  end

  // Scalar and class words, one AND-OR over the selects
  always_comb begin
    register_data = '0;

    for (int k = 0; k < 16; k++) begin
      register_data |= scalar_value[k] & {32{scalar_select[k]}};
    end

    for (int c = 0; c < 4; c++) begin
      class_bits     = lane_class[18*c +: 18];
      register_data |= class_bits[31:0] & {32{class_select[2*c]}};
      register_data |= {28'd0, class_bits[35:32]} & {32{class_select[2*c + 1]}};
    end
  end

  // Map words, five bits of each byte, one AND-OR for each cluster
  always_comb begin
    map_data = '0;

    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 4; b++) begin
          map_data[c][5*b +: 5] |= sts_rx_map[c][5*(4*k + b) +: 5] & {5{rx_map_select[4*c + k]}};
        end
      end

      // Word 4 holds lanes 16 and 17 only
      for (int k = 0; k < 5; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (4*k + b < 18) begin
            map_data[c][5*b +: 5] |= sts_tx_map[c][5*(4*k + b) +: 5] & {5{tx_map_select[5*c + k]}};
          end
        end
      end
    end
  end

  // Store word slice named by STORE_ADDR
  assign store_sram  = store_bank;
  assign store_addr  = store_word;
  assign store_slice = store_data[32*store_part +: 32];

  // --------------------------------------------------------------------------
  // Shadow map port, the classifier first
  // --------------------------------------------------------------------------

  always_comb begin
    if (classifier_map_wr) begin
      map_wr    = 4'd1 << classifier_cluster;
      map_tx    = 1'b0;
      map_index = classifier_map_index;
      map_value = classifier_map_value;
    end else if (map_grant) begin
      map_wr    = 4'd1 << map_cluster;
      map_tx    = tx_map_hit;
      map_index = {map_word, map_entry};
      map_value = access_wdata[8*map_entry +: 5];
    end else begin
      map_wr    = '0;
      map_tx    = 1'b0;
      map_index = '0;
      map_value = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start at the first reset, because a random start state need not
  // be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  a_access_when_idle: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    access_valid |-> access_idle);

  a_lookup_lane_range: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    lookup_select |-> (lookup_lane < 7'd72));

  a_map_write_one_cluster: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    $onehot0(map_wr));

endmodule
