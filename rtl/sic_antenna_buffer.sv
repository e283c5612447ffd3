// ============================================================================
//  sic_antenna_buffer.sv : antenna banks, read capture and residual update
// ============================================================================

module sic_antenna_buffer
  import sic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cw_valid,
  input  logic                      cw_bank,
  input  logic [8:0]                cw_word,
  input  logic [31:0]               cw_data0,
  input  logic [31:0]               cw_data1,
  output logic                      cw_ready,

  input  logic                      bank,
  input  logic [1:0]                pass_kind,
  input  logic                      rd_request,
  input  logic [9:0]                rd_word,
  input  logic                      rsw_request,
  input  logic [9:0]                rsw_word,

  input  logic                      cancel_valid,
  input  logic [9:0]                cancel_word,
  // Only bits [9:2] of a sum reach the residual, because the quarter of the
  // sum is taken modulo 256.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][CANCEL_W-1:0]  cancel_value,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      rd_valid,
  output logic [9:0]                rd_word_out,
  output logic [31:0]               rd_data0,
  output logic [31:0]               rd_data1,

  output logic                      wb_valid,
  output logic [9:0]                wb_word,
  output logic [31:0]               wb_data0,
  output logic [31:0]               wb_data1
);

  // --------------------------------------------------------------------------
  //  Read requests
  // --------------------------------------------------------------------------
  // Words from 512 on are the extension words, at the same address of the
  // filling bank. Pass C streams its words without reading them, because the
  // lanes ignore the data and port 1 serves the residual reads instead.
  logic            stream_read;
  logic            stream_bank;
  logic            residual_bank;
  logic [1:0]      read_enable;
  logic [1:0][8:0] read_address;

  assign stream_read = rd_request & (pass_kind != PASS_C);
  assign stream_bank = rd_word[9] ? ~bank : bank;
  assign residual_bank = rsw_word[9] ? ~bank : bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (rsw_request && residual_bank == 1'(b)) begin
        read_enable[b]  = 1'b1;
        read_address[b] = rsw_word[8:0];
      end else begin
        read_enable[b]  = stream_read && stream_bank == 1'(b);
        read_address[b] = rd_word[8:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Write requests
  // --------------------------------------------------------------------------
  // The residual write goes first, and the chip writer's word waits.
  logic                  update_valid;
  logic [9:0]            update_word;
  logic                  update_write_bank;
  logic [1:0][31:0]      update_data;
  logic [1:0]            write_enable;
  logic [1:0][8:0]       write_address;
  logic [1:0][1:0][31:0] write_data;

  assign cw_ready = ~(update_valid & (update_write_bank == cw_bank));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (update_valid && update_write_bank == 1'(b)) begin
        write_enable[b]  = 1'b1;
        write_address[b] = update_word[8:0];
        write_data[b]    = update_data;
      end else begin
        write_enable[b]  = cw_valid && cw_bank == 1'(b);
        write_address[b] = cw_word;
        write_data[b]    = {cw_data1, cw_data0};
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Banks
  // --------------------------------------------------------------------------
  logic [1:0][1:0][31:0] read_data;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    for (genvar b = 0; b < 2; b++) begin : g_bank
      sic_sram_512x32 u_bank (
        .clk   (clk),
        .we0   (write_enable[b]),
        .addr0 (write_address[b]),
        .din0  (write_data[b][a]),
        .en1   (read_enable[b]),
        .addr1 (read_address[b]),
        .dout1 (read_data[a][b])
      );
    end
  end

  // --------------------------------------------------------------------------
  //  Stream to the spine
  // --------------------------------------------------------------------------
  // The bank select is delayed with the read, so that only a 2:1 mux sits
  // between the capture registers and the spine.
  logic [2:0]       stream_valid;
  logic [2:0][9:0]  stream_word;
  logic [2:0]       stream_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid  <= '0;
      stream_word   <= '0;
      stream_select <= '0;
    end else begin
      stream_valid  <= {stream_valid[1:0], rd_request};
      stream_word   <= {stream_word[1:0], rd_word};
      stream_select <= {stream_select[1:0], stream_bank};
    end
  end

  assign rd_valid    = stream_valid[2];
  assign rd_word_out = stream_word[2];
  assign rd_data0    = stream_select[2] ? read_data[0][1] : read_data[0][0];
  assign rd_data1    = stream_select[2] ? read_data[1][1] : read_data[1][0];

  // --------------------------------------------------------------------------
  //  Read-subtract-write
  // --------------------------------------------------------------------------
  logic [2:0]       residual_valid;
  logic [2:0][9:0]  residual_word;
  logic [2:0]       residual_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid  <= '0;
      residual_word   <= '0;
      residual_select <= '0;
    end else begin
      residual_valid  <= {residual_valid[1:0], rsw_request};
      residual_word   <= {residual_word[1:0], rsw_word};
      residual_select <= {residual_select[1:0], residual_bank};
    end
  end

  // wrap8(r - floor(V / 4)) per component
  logic [1:0][31:0] residual_data;
  logic [1:0][31:0] difference;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      residual_data[a] = residual_select[2] ? read_data[a][1] : read_data[a][0];
      for (int j = 0; j < 4; j++) begin
        difference[a][8*j +: 8] = residual_data[a][8*j +: 8] - cancel_value[4*a + j][9:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid      <= 1'b0;
      update_word       <= 10'd0;
      update_write_bank <= 1'b0;
    end else begin
      update_valid      <= residual_valid[2];
      update_word       <= residual_word[2];
      update_write_bank <= residual_select[2];
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid[2]) begin
      update_data <= difference;
    end
  end

  // --------------------------------------------------------------------------
  //  Write-back stream
  // --------------------------------------------------------------------------
  assign wb_valid = update_valid;
  assign wb_word  = update_word;
  assign wb_data0 = update_data[0];
  assign wb_data1 = update_data[1];

  // --------------------------------------------------------------------------
  //  Checks
  // --------------------------------------------------------------------------
  // Checks are disabled in reset, which lint takes for a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  read_port_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rsw_request && stream_read && residual_bank == stream_bank)
  ) else $error("antenna buffer: stream word %0d and update word %0d meet on port 1 of bank %0d",
                rd_word, rsw_word, residual_bank);

  cancel_aligned : assert property (
    @(posedge clk) disable iff (!rst_n)
    !residual_valid[2] || (cancel_valid && cancel_word == residual_word[2])
  ) else $error("antenna buffer: update of word %0d has no matching canceller sum", residual_word[2]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
