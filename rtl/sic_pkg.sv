// ============================================================================
//  sic_pkg.sv : shared sizes, codes and pipeline latencies
// ============================================================================

package sic_pkg;

  // ------------------------------------------------------------------------
  //  Sizes
  // ------------------------------------------------------------------------
  localparam int USERS            = 8;
  localparam int FINGERS_PER_USER = 4;
  localparam int FINGERS          = USERS * FINGERS_PER_USER;
  localparam int WINDOW_WORDS     = 512;
  localparam int EXTENSION_WORDS  = 32;
  localparam int PASS_WORDS       = WINDOW_WORDS + EXTENSION_WORDS;
  localparam int SYMBOLS          = 256;
  localparam int FRAME_CHIPS      = 38400;

  // ------------------------------------------------------------------------
  //  Word widths
  // ------------------------------------------------------------------------
  localparam int EST_W    = 14;   // channel estimate component
  localparam int WEIGHT_W = 14;   // weight component
  localparam int DPCCH_W  = 18;   // DPCCH symbol sum component
  localparam int Y_W      = 26;   // finger output per symbol
  localparam int YU_W     = 28;   // user output per symbol
  localparam int Q_W      = 26;   // ratio denominator per user
  localparam int G8_W     = 7;    // amplitude ratio in steps of 1/8
  localparam int REGEN_W  = 10;   // regenerated chip component, modulo 2^10
  localparam int CANCEL_W = 10;   // canceller sum component, modulo 2^10

  // ------------------------------------------------------------------------
  //  Pass kinds and stages
  // ------------------------------------------------------------------------
  localparam logic [1:0] PASS_A = 2'd0;
  localparam logic [1:0] PASS_B = 2'd1;
  localparam logic [1:0] PASS_C = 2'd2;

  localparam logic [1:0] STAGE_FINAL = 2'd3;

  // ------------------------------------------------------------------------
  //  Pipeline latencies, in core cycles after seq_word
  // ------------------------------------------------------------------------
  // Word p is requested in cycle t. The lanes see it in cycle t + LAT_BCAST,
  // the canceller's sum for it is valid in cycle t + LAT_REGEN, and the
  // antenna buffer's read-subtract-write for it is requested in cycle
  // t + LAT_REGEN - 3, so that its captured read data meets that sum.
  localparam int LAT_BCAST = 5;
  localparam int LAT_LANE_REGEN = 3;
  localparam int LAT_CANCEL = 2;
  localparam int LAT_REGEN = LAT_BCAST + LAT_LANE_REGEN + LAT_CANCEL;
  localparam int LAT_RSW_REQUEST = LAT_REGEN - 3;

  // A drain read is requested in cycle t and its two entries are valid in
  // cycle t + LAT_DRAIN.
  localparam int LAT_DRAIN = 3;

  // ------------------------------------------------------------------------
  //  Schedule gaps
  // ------------------------------------------------------------------------
  localparam int SOLVE_GAP = 64;
  localparam int RATIO_GAP = 48;

  // ------------------------------------------------------------------------
  //  Slot formats
  // ------------------------------------------------------------------------
  function automatic logic [3:0] pilot_count(input logic [1:0] slot_format);
    case (slot_format)
      2'd0:    pilot_count = 4'd6;
      2'd1:    pilot_count = 4'd8;
      2'd2:    pilot_count = 4'd5;
      default: pilot_count = 4'd7;
    endcase
  endfunction

endpackage
