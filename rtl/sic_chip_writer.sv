// ============================================================================
//  sic_chip_writer.sv : chip pairing, window and frame counting
// ============================================================================

module sic_chip_writer
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ant_valid,
  input  logic        ant_sync,
  input  logic        ant_frame,
  input  logic [7:0]  ant_i0,
  input  logic [7:0]  ant_q0,
  input  logic [7:0]  ant_i1,
  input  logic [7:0]  ant_q1,

  output logic        wr_valid,
  output logic        wr_bank,
  output logic [8:0]  wr_word,
  output logic [31:0] wr_data0,
  output logic [31:0] wr_data1,
  input  logic        wr_ready,

  output logic        window_start,
  output logic        window_done,
  output logic        ext_ready,
  output logic        fill_bank,
  output logic        sync_error,
  output logic        frame_error,
  output logic        aligned,
  output logic        chip_valid,
  output logic        chip_first,
  output logic [15:0] frame_chip,
  output logic        frame_valid
);

  localparam logic [9:0]  LAST_CHIP      = 10'(2 * WINDOW_WORDS - 1);
  localparam logic [9:0]  EXTENSION_CHIP = 10'(2 * EXTENSION_WORDS - 1);
  localparam logic [15:0] LAST_FRAME     = 16'(FRAME_CHIPS - 1);

  // --------------------------------------------------------------------------
  //  Input registers
  // --------------------------------------------------------------------------
  logic        input_valid;
  logic        input_sync;
  logic        input_frame;
  logic [15:0] input_chip0;
  logic [15:0] input_chip1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sync  <= 1'b0;
      input_frame <= 1'b0;
    end else begin
      input_valid <= ant_valid;
      input_sync  <= ant_sync;
      input_frame <= ant_frame;
    end
  end

  always_ff @(posedge clk) begin
    input_chip0 <= {ant_q0, ant_i0};
    input_chip1 <= {ant_q1, ant_i1};
  end

  // --------------------------------------------------------------------------
  //  Window count
  // --------------------------------------------------------------------------
  logic [9:0] chip_count;
  logic [9:0] count_step;
  logic [9:0] count_next;
  logic       counted;
  logic       aligning;
  logic       resync;
  logic       bank_next;

  assign counted    = input_valid & (aligned | input_sync);
  assign aligning   = input_valid & ~aligned & input_sync;
  assign count_step = chip_count + 10'd1;
  assign resync     = input_valid & aligned & input_sync & (count_step != 10'd0);
  assign count_next = (aligning | resync) ? 10'd0 : count_step;

  always_comb begin
    if (aligning) begin
      bank_next = 1'b0;
    end else if (count_step == 10'd0) begin
      bank_next = ~fill_bank;
    end else begin
      bank_next = fill_bank;
    end
  end

  // --------------------------------------------------------------------------
  //  Frame reference
  // --------------------------------------------------------------------------
  // A sync error drops the reference before the chip's own ant_frame is
  // judged, so a frame mark on the resync chip starts a new reference.
  logic [15:0] frame_step;
  logic        reference_before;
  logic        frame_mark;
  logic        frame_ok;

  assign frame_step       = (frame_chip == LAST_FRAME) ? 16'd0 : frame_chip + 16'd1;
  assign reference_before = frame_valid & ~resync;
  assign frame_mark       = input_valid & input_frame;

  always_comb begin
    if (reference_before) begin
      frame_ok = (frame_step == 16'd0);
    end else begin
      frame_ok = counted & (count_next[7:0] == 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  //  Counters and events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned      <= 1'b0;
      chip_count   <= 10'd0;
      fill_bank    <= 1'b0;
      frame_chip   <= 16'd0;
      frame_valid  <= 1'b0;
      chip_valid   <= 1'b0;
      chip_first   <= 1'b0;
      window_start <= 1'b0;
      window_done  <= 1'b0;
      ext_ready    <= 1'b0;
      sync_error   <= 1'b0;
      frame_error  <= 1'b0;
    end else begin
      chip_valid   <= counted;
      chip_first   <= counted & (count_next == 10'd0);
      window_start <= counted & (count_next == 10'd0);
      window_done  <= counted & (count_next == LAST_CHIP);
      ext_ready    <= counted & (count_next == EXTENSION_CHIP);
      sync_error   <= resync;
      frame_error  <= frame_mark & ~frame_ok;

      if (counted) begin
        aligned    <= 1'b1;
        chip_count <= count_next;
        fill_bank  <= bank_next;
        if (frame_mark & ~reference_before) begin
          frame_chip <= 16'd0;
        end else begin
          frame_chip <= frame_step;
        end
      end

      if (frame_mark) begin
        frame_valid <= frame_ok;
      end else if (resync) begin
        frame_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Word pairing
  // --------------------------------------------------------------------------
  logic [15:0] held_chip0;
  logic [15:0] held_chip1;
  logic        pair_complete;

  assign pair_complete = counted & count_next[0];

  always_ff @(posedge clk) begin
    if (counted & ~count_next[0]) begin
      held_chip0 <= input_chip0;
      held_chip1 <= input_chip1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_bank  <= 1'b0;
      wr_word  <= 9'd0;
    end else if (pair_complete) begin
      wr_valid <= 1'b1;
      wr_bank  <= bank_next;
      wr_word  <= count_next[9:1];
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      wr_data0 <= {input_chip0, held_chip0};
      wr_data1 <= {input_chip1, held_chip1};
    end
  end

  // --------------------------------------------------------------------------
  //  Checks
  // --------------------------------------------------------------------------
  // The check is disabled in reset, which lint takes for a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  word_not_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(pair_complete && wr_valid && !wr_ready)
  ) else $error("chip writer: word %0d still waits for port 0 when the next word is complete", wr_word);
  /* verilator lint_on SYNCASYNCNET */

endmodule
