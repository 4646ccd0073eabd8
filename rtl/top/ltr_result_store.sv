// ============================================================================
// ltr_result_store.sv : sweep result store of eight SRAMs
// ============================================================================

module ltr_result_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write,
  input  logic [4:0]          write_phase,
  input  logic [3:0]          write_vref,
  input  logic [3:0][125:0]   write_data,

  input  logic                eye_read,
  input  logic [2:0]          eye_sram,
  input  logic [7:0]          eye_addr,

  input  logic                apb_read,
  input  logic [2:0]          apb_sram,
  input  logic [7:0]          apb_addr,

  output logic [127:0]        read_data
);

  logic              read;
  logic [2:0]        read_sram;
  logic [7:0]        read_addr;
  logic [7:0]        sram_enable;
  logic              sram_read;
  logic [3:0]        pair_write;
  logic [3:0][7:0]   pair_addr;
  logic [3:0][125:0] pair_wdata;
  logic [7:0]        read_select;
  logic [7:0][127:0] sram_rdata;
  logic [127:0]      read_word;

  // Read port, the eye-center unit first
  assign read      = eye_read | apb_read;
  assign read_sram = eye_read ? eye_sram : apb_sram;
  assign read_addr = eye_read ? eye_addr : apb_addr;

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  // Every macro input leaves a flop placed in the channel of its pair, so
  // the SRAM hold requirement is met from a short, known path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_read   <= 1'b0;
      pair_write  <= '0;
      read_select <= '0;
    end else begin
      if (write) begin
        sram_enable <= write_phase[4] ? 8'b1010_1010 : 8'b0101_0101;
      end else if (read) begin
        sram_enable <= 8'd1 << read_sram;
      end else begin
        sram_enable <= '0;
      end
      sram_read   <= read & !write;
      pair_write  <= {4{write}};
      read_select <= sram_enable & {8{sram_read}};
    end
  end

  // One address and data register set for both SRAMs of a pair
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      pair_addr[c]  <= write ? {write_phase[3:0], write_vref} : read_addr;
      pair_wdata[c] <= write_data[c];
    end
  end

  // --------------------------------------------------------------------------
  // SRAMs, cluster c in 2c (phases 0 to 15) and 2c+1 (phases 16 to 31)
  // --------------------------------------------------------------------------

  // Each SRAM's clock is gated by its registered chip enable, which saves
  // most of the power that its clock pin takes when it toggles every cycle.
  for (genvar s = 0; s < 8; s++) begin : sram
    logic sram_clk;

    ltr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (sram_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk)
    );

    ltr_sram_256x128 u_sram (
      .clk    (sram_clk),
      .enable (sram_enable[s]),
      .write  (pair_write[s/2]),
      .addr   (pair_addr[s/2]),
      .wdata  ({2'b00, pair_wdata[s/2]}),
      .rdata  (sram_rdata[s])
    );
  end

  // Read data of the SRAM read in the previous cycle
  always_comb begin
    read_word = '0;
    for (int s = 0; s < 8; s++) begin
      read_word = read_word | (sram_rdata[s] & {128{read_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_word;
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

  // The sweep writes only in TRAIN, where reads are refused or absent
  a_write_alone: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    write |-> !(eye_read || apb_read));

  // APB reads are refused while the eye-center unit reads
  a_one_reader: assert property (@(posedge clk) disable iff (!checks_armed || (rst_n !== 1'b1))
    !(eye_read && apb_read));

endmodule
