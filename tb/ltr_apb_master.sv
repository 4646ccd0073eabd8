// ============================================================================
// ltr_apb_master.sv : APB4 master with reset-aware accesses
// ============================================================================

module ltr_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import ltr_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;

  // Request slot
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic [31:0] result_data = '0;
  logic        result_error = 1'b0;
  logic        result_abandoned = 1'b0;
  real         result_time = 0.0;
  int          accesses = 0;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
  end

  // Random address and data between accesses, which APB allows
  always @(posedge pclk) begin
    if (!request && !apb_psel) begin
      apb_paddr  <= 12'($urandom());
      apb_pwrite <= 1'($urandom());
      apb_pwdata <= $urandom();
      apb_pstrb  <= 4'($urandom());
      apb_pprot  <= 3'($urandom());
    end
  end

  // One access a request, abandoned by presetn
  initial begin
    int waited;

    forever begin
      wait (request);
      result_data      = '0;
      result_error     = 1'b0;
      result_abandoned = 1'b0;

      // Setup phase
      @(posedge pclk);
      if (!presetn) begin
        result_abandoned = 1'b1;
      end else begin
        apb_paddr   <= request_address;
        apb_pwrite  <= request_write;
        apb_pwdata  <= request_write ? request_data : $urandom();
        apb_pstrb   <= request_write ? request_strobe : 4'h0;
        apb_pprot   <= 3'($urandom_range(7));
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;

        // Access phase
        @(posedge pclk or negedge presetn);
        if (presetn) begin
          apb_penable <= 1'b1;
          waited = 0;
          forever begin
            @(posedge pclk or negedge presetn);
            if (!presetn) begin
              break;
            end
            if (apb_pready) begin
              result_data  = apb_prdata;
              result_error = apb_pslverr;
              break;
            end
            waited++;
            if (waited > WAIT_LIMIT) begin
              fail($sformatf("APB access to %03h not completed after %0d pclk cycles", request_address, WAIT_LIMIT));
              break;
            end
          end
        end

        if (!presetn) begin
          result_abandoned = 1'b1;
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
        end else begin
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
        end
      end

      accesses++;
      result_time = $realtime;
      request     = 1'b0;
    end
  end

endmodule
