// ============================================================================
// ltr_apb_bridge.sv : APB4 slave with toggle handshake into clk_core
// ============================================================================

module ltr_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        rst_core_pin_n,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_open,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // --------------------------------------------------------------------------
  // pclk side
  // --------------------------------------------------------------------------

  logic        apb_rst_n;
  logic        request_toggle;
  logic        pending;
  logic        reissue;
  logic        core_up;
  logic        ack_synced;
  logic        access_start;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;

  logic        ack_toggle;
  logic [31:0] hold_rdata;
  logic        hold_error;

  ltr_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // The acknowledge takes one stage more than the core reset pin, so an
  // acknowledge sent after the pin fell is never seen before the pin is.
  ltr_sync #(
    .STAGES (3)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  ltr_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (rst_core_pin_n),
    .q     (core_up)
  );

  assign access_start = apb_psel & apb_penable & !pending & !apb_pready;

  // Request toggle and completion
  // An access still pending when the core reset is seen is not completed.
  // It is issued again once the reset has ended, against the acknowledge
  // that the core then holds, so the core serves it exactly once more.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      reissue        <= 1'b0;
      apb_pready     <= 1'b0;
      apb_prdata     <= '0;
      apb_pslverr    <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;

      if (access_start) begin
        request_toggle <= !request_toggle;
        pending        <= 1'b1;
      end

      if (pending && !core_up) begin
        reissue <= 1'b1;
      end else if (pending && reissue) begin
        request_toggle <= !ack_synced;
        reissue        <= 1'b0;
      end else if (pending && (ack_synced == request_toggle)) begin
        pending     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_prdata  <= hold_rdata;
        apb_pslverr <= hold_error;
      end
    end
  end

  // Held request
  always_ff @(posedge pclk) begin
    if (access_start) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_strb  <= apb_pstrb;
    end
  end

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------

  // The handshake state here is reset by presetn alone. The core stops
  // serving as soon as its reset pin is seen and resumes after the reset.
  logic bridge_rst_n;
  logic request_synced;
  logic busy;
  logic serve;

  ltr_reset_sync u_bridge_reset (
    .clk       (clk),
    .rst_in_n  (presetn),
    .rst_out_n (bridge_rst_n)
  );

  ltr_sync u_request_sync (
    .clk   (clk),
    .rst_n (bridge_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  assign serve = core_rst_n & core_open & access_idle & !busy & (request_synced != ack_toggle);

  // Access in progress
  always_ff @(posedge clk) begin
    if (!bridge_rst_n || !core_rst_n) begin
      busy         <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= serve;
      if (serve) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Request taken over from pclk
  always_ff @(posedge clk) begin
    if (serve) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
      access_strb  <= held_strb;
    end
  end

  // Acknowledge and response
  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      ack_toggle <= 1'b0;
      hold_rdata <= '0;
      hold_error <= 1'b0;
    end else if (busy && access_done) begin
      ack_toggle <= !ack_toggle;
      hold_rdata <= access_rdata;
      hold_error <= access_error;
    end
  end

  // Checks start at the first reset, because a random start state need not
  // be reachable.
  bit checks_armed = 1'b0;

  always_ff @(posedge pclk) begin
    if (apb_rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // apb_pready is a single-cycle pulse from a register
  a_ready_pulse: assert property (@(posedge pclk) disable iff (!checks_armed || (apb_rst_n !== 1'b1))
    apb_pready |=> !apb_pready);

endmodule
