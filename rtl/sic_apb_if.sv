// ============================================================================
//  sic_apb_if.sv : APB3 slave and request handshake, pclk domain
// ============================================================================

module sic_apb_if (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_out,

  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_async,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,
  input  logic        irq_async
);

  // --------------------------------------------------------------------------
  //  Synchronizers
  // --------------------------------------------------------------------------
  logic ack_sync;
  logic core_reset_sync;
  logic irq_sync;

  sic_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  sic_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  sic_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (irq_async),
    .q     (irq_sync)
  );

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_out <= 1'b0;
    end else begin
      irq_out <= irq_sync;
    end
  end

  // --------------------------------------------------------------------------
  //  Transfer control
  // --------------------------------------------------------------------------
  // A transfer is open while psel is high and pready has not yet ended it.
  // It is launched from its setup cycle, or from its access cycle when the
  // setup cycle fell within a reset.
  logic open_transfer;
  logic launch;

  assign open_transfer = psel && !pready && !req;
  assign launch        = open_transfer && !core_reset_sync && !ack_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;

      if (req) begin
        if (core_reset_sync) begin
          req     <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (ack_sync) begin
          req     <= 1'b0;
          pready  <= 1'b1;
          pslverr <= ack_err;
          prdata  <= ack_rdata;
        end
      end else if (open_transfer && core_reset_sync) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
      end else if (launch) begin
        req <= 1'b1;
      end
    end
  end

  // The request fields have no reset. An APB reset drops req at once, and
  // the core may still sample the fields under it.
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr  <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

endmodule
