// ============================================================================
//  sic_sequencer.sv : window, stage, group and pass schedule
// ============================================================================

module sic_sequencer
  import sic_pkg::*;
#(
  parameter int GROUPS = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       window_start,
  input  logic       window_done,
  input  logic       ext_ready,
  input  logic       fill_bank,
  input  logic       sync_error,
  input  logic       ctrl_enable,

  input  logic       solve_done,
  input  logic       ratio_done,
  input  logic       link_done,
  input  logic       link_busy,

  output logic       proc_start,
  output logic       busy,
  output logic       bank,
  output logic       pass_start,
  output logic [1:0] pass_kind,
  output logic [1:0] stage,
  output logic [1:0] group,
  output logic       word_valid,
  output logic [9:0] word,
  output logic       rsw_valid,
  output logic [9:0] rsw_word,
  output logic       solve_request,
  output logic [1:0] solve_group,
  output logic [1:0] solve_stage,
  output logic       drain_start,
  output logic       abandon,
  output logic       close_waiting,
  output logic       window_completed,
  output logic       window_abandoned,
  output logic       overrun
);

  // --------------------------------------------------------------------------
  //  Schedule constants
  // --------------------------------------------------------------------------
  localparam int LAST_WORD   = PASS_WORDS - 1;
  localparam int LAST_GROUP  = GROUPS - 1;

  // Every delay below counts core cycles from a pass's last seq_word, except
  // START_DELAY (from proc_start) and PASS_LEAD (from pass_start).
  localparam int START_DELAY = 3;
  localparam int PASS_LEAD   = 2;

  // The next pass starts once pass C's last read-subtract-write has landed.
  localparam int PASS_TAIL   = LAT_REGEN + 4;

  // The estimator finishes 24 cycles after pass A's last word reaches the
  // lanes. The write-back of the last pass C of a stage reaches the covariance
  // about LAT_REGEN + 3 cycles after its last word, plus the wb register.
  localparam int ESTIMATE_SETTLE  = LAT_BCAST + 24 + 1;
  localparam int COVARIANCE_CLOSE = LAT_REGEN + 3 + 4;
  localparam int DRAIN_SETTLE     = 48;

  // --------------------------------------------------------------------------
  //  Pass state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    GAP,
    LEAD,
    STREAM,
    SETTLE,
    DRAIN
  } state_t;

  state_t     state;
  logic [5:0] timer;

  // --------------------------------------------------------------------------
  //  Window bookkeeping
  // --------------------------------------------------------------------------
  logic filling_bank;
  logic waiting;
  logic waiting_bank;
  logic close_pending;
  logic deadline;
  logic start_window;
  logic stop_window;

  assign deadline     = window_start && !sync_error && busy && (fill_bank == bank);
  assign start_window = ext_ready && !sync_error && waiting && ctrl_enable && !busy;

  // A window whose last word has just been accepted has ended its work, so
  // its completion wins over a deadline in the same cycle.
  assign stop_window  = busy && (sync_error || deadline) && !(state == DRAIN && link_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_bank     <= 1'b0;
      waiting          <= 1'b0;
      waiting_bank     <= 1'b0;
      close_pending    <= 1'b0;
      proc_start       <= 1'b0;
      bank             <= 1'b0;
      abandon          <= 1'b0;
      close_waiting    <= 1'b0;
      window_abandoned <= 1'b0;
      overrun          <= 1'b0;
    end else begin
      proc_start       <= start_window;
      abandon          <= stop_window;
      overrun          <= stop_window && !sync_error;
      close_waiting    <= 1'b0;
      window_abandoned <= stop_window;
      close_pending    <= 1'b0;

      // A second abandoned window is closed one cycle later, so that the
      // older window's closing word comes first and both are counted.
      if (close_pending) begin
        close_waiting    <= 1'b1;
        window_abandoned <= 1'b1;
      end

      if (window_start) begin
        filling_bank <= fill_bank;
      end

      if (sync_error) begin
        waiting <= 1'b0;
        if (waiting && busy) begin
          close_pending <= 1'b1;
        end else if (waiting) begin
          close_waiting    <= 1'b1;
          window_abandoned <= 1'b1;
        end
      end else if (window_done) begin
        waiting      <= 1'b1;
        waiting_bank <= filling_bank;
      end else if (ext_ready) begin
        waiting <= 1'b0;
      end

      if (start_window) begin
        bank <= waiting_bank;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Solve requests
  // --------------------------------------------------------------------------
  // solve_allowed counts the groups whose solve may be requested in the
  // stage being solved. Requests go out one at a time in group order.
  logic [2:0] solve_allowed;
  logic [2:0] solve_issued;
  logic [2:0] solve_finished;
  logic       solve_outstanding;
  logic [1:0] solve_target;
  logic [4:0] solve_timer;
  logic       solve_timing;
  logic       solve_closing;
  logic [6:0] gap_timer;
  logic       pass_ending;
  logic       last_word;

  assign last_word   = word_valid && (word == 10'(LAST_WORD));
  assign pass_ending = last_word && !stop_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_allowed     <= '0;
      solve_issued      <= '0;
      solve_finished    <= '0;
      solve_outstanding <= 1'b0;
      solve_target      <= '0;
      solve_timer       <= '0;
      solve_timing      <= 1'b0;
      solve_closing     <= 1'b0;
      gap_timer         <= '0;
      solve_request     <= 1'b0;
      solve_group       <= '0;
      solve_stage       <= '0;
    end else begin
      solve_request <= 1'b0;

      if (gap_timer != 0) begin
        gap_timer <= gap_timer - 7'd1;
      end

      // Timers from the end of a source pass
      if (solve_timing) begin
        if (solve_timer != 0) begin
          solve_timer <= solve_timer - 5'd1;
        end else begin
          solve_timing <= 1'b0;
          if (solve_closing) begin
            solve_target   <= solve_target + 2'd1;
            solve_allowed  <= 3'(GROUPS);
            solve_issued   <= '0;
            solve_finished <= '0;
            gap_timer      <= 7'(SOLVE_GAP);
          end else begin
            solve_allowed <= solve_allowed + 3'd1;
          end
        end
      end

      if (pass_ending && pass_kind == PASS_A) begin
        solve_timing  <= 1'b1;
        solve_closing <= 1'b0;
        solve_timer   <= 5'(ESTIMATE_SETTLE - 3);
      end
      if (pass_ending && pass_kind == PASS_C && group == 2'(LAST_GROUP)) begin
        solve_timing  <= 1'b1;
        solve_closing <= 1'b1;
        solve_timer   <= 5'(COVARIANCE_CLOSE - 3);
      end

      // Issue and completion
      if (!solve_outstanding && solve_issued < solve_allowed) begin
        solve_request     <= 1'b1;
        solve_group       <= solve_issued[1:0];
        solve_stage       <= solve_target;
        solve_outstanding <= 1'b1;
        solve_issued      <= solve_issued + 3'd1;
      end
      if (solve_outstanding && solve_done) begin
        solve_outstanding <= 1'b0;
        solve_finished    <= solve_finished + 3'd1;
      end

      // A new window and an abandoned one start from a clean slate.
      if (start_window || stop_window) begin
        solve_allowed     <= '0;
        solve_issued      <= '0;
        solve_finished    <= '0;
        solve_outstanding <= 1'b0;
        solve_target      <= '0;
        solve_timing      <= 1'b0;
        solve_closing     <= 1'b0;
        gap_timer         <= '0;
        solve_request     <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Next pass
  // --------------------------------------------------------------------------
  logic       first_pass;
  logic [1:0] next_kind;
  logic [1:0] next_stage;
  logic [1:0] next_group;
  logic       next_ready;
  logic       ratio_seen;
  logic       final_pass;

  assign final_pass = pass_kind == PASS_B && stage == STAGE_FINAL && group == 2'(LAST_GROUP);

  always_comb begin
    next_kind  = PASS_A;
    next_stage = stage;
    next_group = '0;
    if (!first_pass) begin
      case (pass_kind)
        PASS_A: begin
          if (group == 2'(LAST_GROUP)) begin
            next_kind = PASS_B;
          end else begin
            next_kind  = PASS_A;
            next_group = group + 2'd1;
          end
        end
        PASS_B: begin
          if (stage == STAGE_FINAL) begin
            next_kind  = PASS_B;
            next_group = group + 2'd1;
          end else begin
            next_kind  = PASS_C;
            next_group = group;
          end
        end
        default: begin
          next_kind = PASS_B;
          if (group == 2'(LAST_GROUP)) begin
            next_stage = stage + 2'd1;
          end else begin
            next_group = group + 2'd1;
          end
        end
      endcase
    end else begin
      next_stage = '0;
    end
  end

  always_comb begin
    case (next_kind)
      PASS_B:  next_ready = solve_target == next_stage && {1'b0, next_group} < solve_finished && gap_timer == 0;
      PASS_C:  next_ready = next_stage != 2'd0 || ratio_seen;
      default: next_ready = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  //  Pass and drain state machine
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      timer            <= '0;
      first_pass       <= 1'b0;
      busy             <= 1'b0;
      pass_start       <= 1'b0;
      pass_kind        <= PASS_A;
      stage            <= '0;
      group            <= '0;
      word_valid       <= 1'b0;
      word             <= '0;
      ratio_seen       <= 1'b0;
      drain_start      <= 1'b0;
      window_completed <= 1'b0;
    end else begin
      pass_start       <= 1'b0;
      drain_start      <= 1'b0;
      window_completed <= 1'b0;

      if (ratio_done) begin
        ratio_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_window) begin
            state      <= GAP;
            timer      <= 6'(START_DELAY - 1);
            first_pass <= 1'b1;
            busy       <= 1'b1;
            ratio_seen <= 1'b0;
          end
        end

        GAP: begin
          if (timer != 0) begin
            timer <= timer - 6'd1;
          end else if (next_ready) begin
            state      <= LEAD;
            timer      <= 6'(PASS_LEAD - 1);
            first_pass <= 1'b0;
            pass_start <= 1'b1;
            pass_kind  <= next_kind;
            stage      <= next_stage;
            group      <= next_group;
            if (next_kind == PASS_B && next_stage == 2'd0) begin
              ratio_seen <= 1'b0;
            end
          end
        end

        LEAD: begin
          if (timer != 0) begin
            timer <= timer - 6'd1;
          end else begin
            state      <= STREAM;
            word_valid <= 1'b1;
            word       <= '0;
          end
        end

        STREAM: begin
          if (word == 10'(LAST_WORD)) begin
            word_valid <= 1'b0;
            if (final_pass) begin
              state <= SETTLE;
              timer <= 6'(DRAIN_SETTLE - 2);
            end else begin
              state <= GAP;
              timer <= 6'(PASS_TAIL - 2);
            end
          end else begin
            word <= word + 10'd1;
          end
        end

        SETTLE: begin
          if (timer != 0) begin
            timer <= timer - 6'd1;
          end else if (!link_busy) begin
            state       <= DRAIN;
            drain_start <= 1'b1;
          end
        end

        DRAIN: begin
          if (link_done) begin
            state            <= IDLE;
            busy             <= 1'b0;
            window_completed <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A sync error or the deadline stops every pass at once, and the link
      // closes the window.
      if (stop_window) begin
        state       <= IDLE;
        busy        <= 1'b0;
        word_valid  <= 1'b0;
        pass_start  <= 1'b0;
        drain_start <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Read-subtract-write stream
  // --------------------------------------------------------------------------
  // Words already read in pass C still get their write after an abandon, so
  // the delay line is never flushed.
  logic [LAT_RSW_REQUEST-2:0] rsw_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsw_delay <= '0;
      rsw_valid <= 1'b0;
      rsw_word  <= '0;
    end else begin
      rsw_delay <= {rsw_delay[LAT_RSW_REQUEST-3:0], word_valid && pass_kind == PASS_C};
      rsw_valid <= rsw_delay[LAT_RSW_REQUEST-2];
      if (rsw_delay[LAT_RSW_REQUEST-2]) begin
        rsw_word <= rsw_valid ? rsw_word + 10'd1 : 10'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------
  // These are checked at the falling edge, after the first rising edge has
  // applied the reset, so that a simulation from a random state passes them.
  always_ff @(negedge clk) begin
    if (pass_start && pass_kind == PASS_B) begin
      assert (solve_target == stage && {1'b0, group} < solve_finished)
        else $error("DR-01: pass B of group %0d started before its stage %0d weights", group, stage);
    end
    if (ext_ready && waiting && busy && !sync_error) begin
      assert (1'b0)
        else $error("window ready while the previous one is still in processing");
    end
  end

endmodule
