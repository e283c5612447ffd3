// ============================================================================
//  sic_code_tracker.sv : real-time long-code state of every user
// ============================================================================

module sic_code_tracker
  import sic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   chip_valid,
  input  logic                   chip_first,
  input  logic [15:0]            frame_chip,
  input  logic                   frame_valid,

  input  logic [USERS-1:0][23:0] user_code,
  input  logic [USERS-1:0][7:0]  user_offset,
  input  logic [USERS-1:0]       user_write,

  output logic [USERS-1:0][24:0] snap_x,
  output logic [USERS-1:0][24:0] snap_y,
  output logic [USERS-1:0][15:0] snap_k0,
  output logic [USERS-1:0]       snap_valid
);

  // The tracker runs a window behind the antenna, in blocks of 256 chips.
  localparam int         FRAME_BLOCKS = FRAME_CHIPS / 256;
  localparam logic [8:0] LAG_BLOCKS   = 9'(2 * WINDOW_WORDS / 256);

  // --------------------------------------------------------------------------
  //  Reference restart
  // --------------------------------------------------------------------------
  // A sync error drops the frame reference even where a frame mark on the
  // same chip starts it again at once, so frame_valid alone can stay high.
  // A window start that does not follow chip 1023 marks that case.
  logic [9:0] window_chip;
  logic       restart;

  assign restart = chip_valid & chip_first & (window_chip != 10'(2 * WINDOW_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_chip <= 10'd0;
    end else if (chip_valid) begin
      window_chip <= chip_first ? 10'd0 : window_chip + 10'd1;
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_user

    // ------------------------------------------------------------------------
    //  User chip of the lagged position
    // ------------------------------------------------------------------------
    // Only the block number needs arithmetic, because the lag, the offset and
    // the frame length are all whole blocks.
    logic [8:0]  block_difference;
    logic [8:0]  block_wrapped;
    logic [7:0]  block_wrapped_twice;
    logic [7:0]  user_block;
    logic [15:0] user_chip;
    logic        load;

    assign block_difference    = {1'b0, frame_chip[15:8]} - LAG_BLOCKS - {1'b0, user_offset[u]};
    assign block_wrapped       = block_difference + 9'(FRAME_BLOCKS);
    assign block_wrapped_twice = block_difference[7:0] + 8'(2 * FRAME_BLOCKS);

    always_comb begin
      if (!block_difference[8]) begin
        user_block = block_difference[7:0];
      end else if (!block_wrapped[8]) begin
        user_block = block_wrapped[7:0];
      end else begin
        user_block = block_wrapped_twice;
      end
    end

    assign user_chip = {user_block, frame_chip[7:0]};
    assign load      = chip_valid & frame_valid & (user_chip == 16'd0);

    // ------------------------------------------------------------------------
    //  Shift registers
    // ------------------------------------------------------------------------
    // Bit 0 of each register is the current chip, and the feedback enters at
    // bit 24.
    logic [24:0] x;
    logic [24:0] y;
    logic        valid;
    logic [24:0] x_next;
    logic [24:0] y_next;
    logic        valid_next;

    always_comb begin
      if (load) begin
        x_next = {1'b1, user_code[u]};
        y_next = '1;
      end else if (chip_valid) begin
        x_next = {x[3] ^ x[0], x[24:1]};
        y_next = {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
      end else begin
        x_next = x;
        y_next = y;
      end
    end

    // A written code number or offset must not be loaded before its next
    // user chip 0, so the write wins over a load in the same cycle.
    always_comb begin
      if (user_write[u] | ~frame_valid | restart) begin
        valid_next = 1'b0;
      end else if (load) begin
        valid_next = 1'b1;
      end else begin
        valid_next = valid;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x     <= '0;
        y     <= '0;
        valid <= 1'b0;
      end else begin
        x     <= x_next;
        y     <= y_next;
        valid <= valid_next;
      end
    end

    // ------------------------------------------------------------------------
    //  Window snapshot
    // ------------------------------------------------------------------------
    // A write also clears the snapshot, because the lanes reload the code
    // from the new number when the user chip wraps.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_x[u]     <= '0;
        snap_y[u]     <= '0;
        snap_k0[u]    <= '0;
        snap_valid[u] <= 1'b0;
      end else if (chip_valid & chip_first) begin
        snap_x[u]     <= x_next;
        snap_y[u]     <= y_next;
        snap_k0[u]    <= user_chip;
        snap_valid[u] <= valid_next;
      end else if (user_write[u]) begin
        snap_valid[u] <= 1'b0;
      end
    end

  end

endmodule
