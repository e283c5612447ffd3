// ============================================================================
//  sic_lane.sv : one finger's code, despreading, weighting and regeneration
// ============================================================================

module sic_lane
  import sic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      load,
  input  logic [1:0]                pass_kind,
  input  logic [6:1]                setup_step,

  input  logic                      in_valid,
  input  logic [9:0]                in_word,
  input  logic [31:0]               in_data0,
  input  logic [31:0]               in_data1,
  input  logic [15:0]               held_data0,
  input  logic [15:0]               held_data1,

  input  logic                      active_in,
  input  logic [5:0]                delay,
  input  logic [24:0]               code_x,
  input  logic [24:0]               code_y,
  input  logic [23:0]               code_number,
  input  logic [1:0]                wrap_quarter,
  input  logic [3:0][EST_W-1:0]     estimate,
  input  logic [3:0][WEIGHT_W-1:0]  weight,
  input  logic [G8_W-1:0]           ratio,
  input  logic [16:0][3:0]          dec_window,

  output logic                      active,
  output logic                      dpcch_valid,
  output logic [1:0]                dpcch_symbol,
  output logic [3:0][DPCCH_W-1:0]   dpcch_sum,
  output logic                      y_valid,
  output logic [7:0]                y_symbol,
  output logic [Y_W-1:0]            y_value,
  output logic [7:0][REGEN_W-1:0]   regen
);

  localparam int PRODUCT_W = WEIGHT_W + 15;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int TOTAL_W   = 32;

  // The pass kind is kept from the load, so that the shared register of the
  // sequencer drives no logic inside the lane.
  logic [1:0] kind_q;
  logic       pass_a;
  logic       pass_b;
  logic       pass_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q <= PASS_A;
    end else if (load) begin
      kind_q <= pass_kind;
    end
  end

  assign pass_a = kind_q == PASS_A;
  assign pass_b = kind_q == PASS_B;
  assign pass_c = kind_q == PASS_C;

  // --------------------------------------------------------------------------
  //  Finger parameters and stream position
  // --------------------------------------------------------------------------
  logic               active_q;
  logic [5:0]         delay_q;
  logic signed [10:0] position;
  logic [5:0]         start_word;
  logic [5:0]         start_word_q;
  logic               in_range;
  logic               started;

  // Passes A and B pair the chips by local chip (c even first), so an odd
  // delay starts one word later and takes its first chip from the held word.
  // Pass C keeps the stream's own pairing and holds one chip of code instead.
  assign start_word   = pass_kind == PASS_C ? {1'b0, delay[5:1]} : {1'b0, delay[5:1]} + 6'(delay[0]);
  assign start_word_q = pass_c ? {1'b0, delay_q[5:1]} : {1'b0, delay_q[5:1]} + 6'(delay_q[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      delay_q  <= '0;
      position <= '0;
    end else if (load) begin
      active_q <= active_in;
      delay_q  <= delay;
      position <= -11'(start_word);
    end else if (in_valid) begin
      position <= position + 11'sd1;
    end
  end

  assign active   = active_q;
  assign in_range = position[10:9] == 2'b00;
  assign started  = !position[10];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && in_valid))
        else $error("lane loaded while its stream runs");
    end
    if (rst_n && in_valid && active_q) begin
      assert (11'(in_word) - 11'(start_word_q) == position)
        else $error("lane stream position out of step with word %0d", in_word);
    end
  end

  // --------------------------------------------------------------------------
  //  Long scrambling code, two chips per word
  // --------------------------------------------------------------------------
  logic [24:0] code_x_q;
  logic [24:0] code_y_q;
  logic [24:0] code_x_next;
  logic [24:0] code_y_next;
  logic [2:0]  code_next;
  logic [2:0]  code_q;
  logic        advance;
  logic        frame_wrap;

  // code_q holds {b2(k), b1(k+1), b1(k)} of the current pair, k even.
  assign advance    = active_q && in_valid && started;
  assign frame_wrap = in_range && wrap_quarter != 2'd0
                   && position[8:7] == wrap_quarter - 2'd1 && &position[6:0];

  always_comb begin
    if (load) begin
      code_x_next = code_x;
      code_y_next = code_y;
    end else if (frame_wrap) begin
      code_x_next = {1'b1, code_number};
      code_y_next = '1;
    end else begin
      code_x_next = {code_x_q[4] ^ code_x_q[1], code_x_q[3] ^ code_x_q[0], code_x_q[24:2]};
      code_y_next = {code_y_q[4] ^ code_y_q[3] ^ code_y_q[2] ^ code_y_q[1],
                     code_y_q[3] ^ code_y_q[2] ^ code_y_q[1] ^ code_y_q[0],
                     code_y_q[24:2]};
    end
  end

  assign code_next[0] = code_x_next[0] ^ code_y_next[0];
  assign code_next[1] = code_x_next[1] ^ code_y_next[1];
  assign code_next[2] = code_x_next[4] ^ code_x_next[7] ^ code_x_next[18]
                      ^ code_y_next[4] ^ code_y_next[6] ^ code_y_next[17];


  always_ff @(posedge clk) begin
    if (load || advance) begin
      code_x_q <= code_x_next;
      code_y_q <= code_y_next;
      code_q   <= code_next;
    end
  end

  // Odd chip of the previous pair, for pass C with an odd delay
  logic held_b1;
  logic held_b2;
  logic held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= 1'b0;
    end else if (in_valid) begin
      held_valid <= in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_b1 <= code_q[1];
      held_b2 <= code_q[2];
    end
  end

  // --------------------------------------------------------------------------
  //  Despreading and symbol sums
  // --------------------------------------------------------------------------
  // Chip A is the even local chip, chip B the odd one. Each component of
  // z = r conj(S) over the pair is a signed sum of four input samples.
  function automatic logic [DPCCH_W-1:0] accumulate(
    input logic [DPCCH_W-1:0] base,
    input logic [3:0][7:0]    sample,
    input logic [3:0]         negate
  );
    logic [DPCCH_W-1:0] sum;
    logic [2:0]         carry;
    sum   = base;
    carry = 3'd0;
    for (int i = 0; i < 4; i++) begin
      sum   = sum + ({{(DPCCH_W - 8){sample[i][7]}}, sample[i]} ^ {DPCCH_W{negate[i]}});
      carry = carry + 3'(negate[i]);
    end
    return sum + DPCCH_W'(carry);
  endfunction

  logic [1:0][15:0]           chip_a;
  logic [1:0][15:0]           chip_b;
  logic                       b1_a;
  logic                       b1_b;
  logic                       s2_neg_a;
  logic                       s2_neg_b;
  logic                       sum_enable;
  logic                       sum_clear;
  logic                       sum_negate;
  logic                       dpcch_done;
  logic                       symbol_done;
  logic [3:0][DPCCH_W-1:0]    accumulator_q;
  logic [3:0][DPCCH_W-1:0]    accumulator_next;
  logic [3:0][DPCCH_W-1:0]    hold_q;

  assign chip_a[0] = delay_q[0] ? held_data0 : in_data0[15:0];
  assign chip_a[1] = delay_q[0] ? held_data1 : in_data1[15:0];
  assign chip_b[0] = delay_q[0] ? in_data0[15:0] : in_data0[31:16];
  assign chip_b[1] = delay_q[0] ? in_data1[15:0] : in_data1[31:16];

  assign b1_a     = code_q[0];
  assign b1_b     = code_q[1];
  assign s2_neg_a = code_q[2];
  assign s2_neg_b = !code_q[2];

  assign sum_enable  = active_q && in_valid && in_range && (pass_a || pass_b);
  assign sum_clear   = pass_a ? position[6:0] == 7'd0 : !position[0];
  assign sum_negate  = pass_b && position[0];
  assign dpcch_done  = sum_enable && pass_a && &position[6:0];
  assign symbol_done = sum_enable && pass_b && position[0];

  logic [DPCCH_W-1:0] base_i;
  logic [DPCCH_W-1:0] base_q;

  always_comb begin
    base_i = '0;
    base_q = '0;
    for (int a = 0; a < 2; a++) begin
      base_i = sum_clear ? '0 : accumulator_q[2*a];
      base_q = sum_clear ? '0 : accumulator_q[2*a+1];

      // zI = c1 (rI + s2 rQ)
      accumulator_next[2*a] = accumulate(base_i,
        {chip_b[a][15:8], chip_b[a][7:0], chip_a[a][15:8], chip_a[a][7:0]},
        {b1_b ^ s2_neg_b, b1_b, b1_a ^ s2_neg_a, b1_a} ^ {4{sum_negate}});

      // zQ = c1 (rQ - s2 rI)
      accumulator_next[2*a+1] = accumulate(base_q,
        {chip_b[a][7:0], chip_b[a][15:8], chip_a[a][7:0], chip_a[a][15:8]},
        {!(b1_b ^ s2_neg_b), b1_b, !(b1_a ^ s2_neg_a), b1_a} ^ {4{sum_negate}});
    end
  end

  // --------------------------------------------------------------------------
  //  Weighting multipliers
  // --------------------------------------------------------------------------
  // Set-up of a pass B or C, in cycles after the load:
  //   1, 2  h0 g8 and h1 g8, G = product / 64 to the accumulator
  //   2, 3  M and P of each antenna to hold_q (pass C)
  //   4, 5  w0 G0 and w1 G1
  //   6     K = w0r G0r + w0i G0i + w1r G1r + w1i G1i
  // The add-back then enters Y as 2 t K, which equals the sum of w 2 t G,
  // so the symbol path needs no adder per component.
  logic                        setup_run;
  logic [6:1]                  step;
  logic                        done1_q;
  logic                        done2_q;
  logic                        done3_q;
  logic                        multiply_first;
  logic                        multiply_second;
  logic                        use_ratio;
  logic [1:0][14:0]            second_q;
  logic signed [WEIGHT_W-1:0]  operand_a [2];
  logic signed [14:0]          operand_b [2];
  logic signed [PRODUCT_W-1:0] product_q [2];
  logic signed [SUM_W-1:0]     partial_q;
  logic signed [SUM_W-1:0]     addback_q;
  logic [1:0]                  addback_sign_q;
  logic [1:0]                  addback_sign2_q;
  logic signed [TOTAL_W-1:0]   total;
  logic signed [14:0]          gain_i;
  logic signed [14:0]          gain_q;
  logic [REGEN_W-1:0]          gain_minus;
  logic [REGEN_W-1:0]          gain_plus;

  assign setup_run = active_q && !pass_a;
  assign step      = setup_step & {6{setup_run}};

  // The operand selects are registered a cycle ahead of their steps, to keep
  // the multipliers off the set-up decode.
  logic first_next;
  logic ratio_next;

  assign first_next = (load && active_in && pass_kind != PASS_A) || step[3] || symbol_done;
  assign ratio_next = (load && active_in && pass_kind != PASS_A) || step[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_first  <= 1'b0;
      multiply_second <= 1'b0;
      use_ratio       <= 1'b0;
    end else begin
      multiply_first  <= first_next;
      multiply_second <= multiply_first;
      use_ratio       <= ratio_next;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (multiply_first == (step[1] || step[4] || done1_q))
        else $error("first multiply select out of step");
      assert (multiply_second == (step[2] || step[5] || done2_q))
        else $error("second multiply select out of step");
      assert (use_ratio == (step[1] || step[2]))
        else $error("ratio select out of step");
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (use_ratio) begin
        operand_a[m] = signed'(WEIGHT_W'(ratio));
      end else if (multiply_second) begin
        operand_a[m] = signed'(weight[2+m]);
      end else begin
        operand_a[m] = signed'(weight[m]);
      end
      operand_b[m] = multiply_second ? signed'(second_q[m]) : signed'(accumulator_q[m][14:0]);
    end
  end

  // Product and sum registers
  always_ff @(posedge clk) begin
    if (multiply_first || multiply_second) begin
      product_q[0] <= operand_a[0] * operand_b[0];
      product_q[1] <= operand_a[1] * operand_b[1];
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_first) begin
      second_q[0] <= accumulator_q[2][14:0];
      second_q[1] <= accumulator_q[3][14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_second) begin
      partial_q <= SUM_W'(product_q[0]) + SUM_W'(product_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (step[6]) begin
      addback_q <= SUM_W'(total);
    end
  end

  // Two K: negate by inversion and a carry, enabled only for a symbol
  logic                      addback_on;
  logic                      addback_neg;
  logic signed [TOTAL_W-1:0] addback_term;

  assign addback_on   = done3_q && addback_sign2_q[0];
  assign addback_neg  = addback_sign2_q[1];
  assign addback_term = ({addback_q[SUM_W-1], addback_q, 1'b0} ^ {TOTAL_W{addback_neg}})
                      & {TOTAL_W{addback_on}};

  assign total = TOTAL_W'(partial_q) + TOTAL_W'(product_q[0]) + TOTAL_W'(product_q[1])
               + addback_term + TOTAL_W'(addback_on && addback_neg);

  // Regeneration gain from h g8 in the product registers
  assign gain_i     = product_q[0][20:6];
  assign gain_q     = product_q[1][20:6];
  assign gain_minus = REGEN_W'(gain_i) - REGEN_W'(gain_q);
  assign gain_plus  = REGEN_W'(gain_i) + REGEN_W'(gain_q);

  // --------------------------------------------------------------------------
  //  Sum registers
  // --------------------------------------------------------------------------
  // The accumulator carries h at the load, G during set-up and the running
  // sums of the stream. hold_q carries the DPCCH sums in pass A and M, P in
  // pass C.
  // One gate per antenna, because G of each antenna is loaded in its own step
  logic [1:0] accumulator_load;
  logic [1:0] accumulator_enable;

  assign accumulator_load[0]   = step[2];
  assign accumulator_load[1]   = step[3];
  assign accumulator_enable[0] = load || (!step[3] && (step[2] || sum_enable));
  assign accumulator_enable[1] = load || (!step[2] && (step[3] || sum_enable));

  for (genvar a = 0; a < 2; a++) begin : g_accumulator
    logic [1:0][DPCCH_W-1:0] stored;

    always_ff @(posedge clk) begin
      if (accumulator_enable[a]) begin
        if (load) begin
          stored[0] <= DPCCH_W'(signed'(estimate[2*a]));
          stored[1] <= DPCCH_W'(signed'(estimate[2*a+1]));
        end else if (accumulator_load[a]) begin
          stored[0] <= DPCCH_W'(gain_i);
          stored[1] <= DPCCH_W'(gain_q);
        end else begin
          stored[0] <= accumulator_next[2*a];
          stored[1] <= accumulator_next[2*a+1];
        end
      end
    end

    assign accumulator_q[2*a +: 2] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (dpcch_done) begin
      hold_q <= accumulator_next;
    end else if (pass_c && step[2]) begin
      hold_q[0][REGEN_W-1:0] <= gain_minus;
      hold_q[1][REGEN_W-1:0] <= gain_plus;
    end else if (pass_c && step[3]) begin
      hold_q[2][REGEN_W-1:0] <= gain_minus;
      hold_q[3][REGEN_W-1:0] <= gain_plus;
    end
  end

  assign dpcch_sum = hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dpcch_valid  <= 1'b0;
      dpcch_symbol <= '0;
    end else begin
      dpcch_valid <= dpcch_done;
      if (dpcch_done) begin
        dpcch_symbol <= position[8:7];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Decision taps
  // --------------------------------------------------------------------------
  // A finger reads the window at floor(d/4) or one symbol further back.
  logic [4:0] tap_index;
  logic [3:0] tap0_q;
  logic [3:0] tap1_q;
  logic       tap_enable;

  assign tap_index  = {1'b0, delay_q[5:2]};
  assign tap_enable = active_q && in_valid && !pass_a;

  always_ff @(posedge clk) begin
    if (tap_enable) begin
      tap0_q <= dec_window[tap_index];
      tap1_q <= dec_window[tap_index + 5'd1];
    end
  end

  // --------------------------------------------------------------------------
  //  Pass B symbol pipeline
  // --------------------------------------------------------------------------
  // Symbol 0 is marked in the pipeline rather than reset by the load, since
  // the next pass may load while the last symbol is still on its way out.
  logic [3:0] addback_decision;
  logic [3:1] first_q;

  assign addback_decision = delay_q[1:0] != 2'd0 ? tap1_q : tap0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done1_q         <= 1'b0;
      done2_q         <= 1'b0;
      done3_q         <= 1'b0;
      addback_sign_q  <= '0;
      addback_sign2_q <= '0;
      first_q         <= '0;
      y_valid         <= 1'b0;
      y_symbol        <= '0;
      y_value         <= '0;
    end else begin
      done1_q         <= symbol_done;
      done2_q         <= done1_q;
      done3_q         <= done2_q;
      first_q         <= {first_q[2:1], symbol_done && position[8:1] == 8'd0};
      addback_sign_q  <= done1_q ? {addback_decision[3], addback_decision != 4'd0} : 2'b00;
      addback_sign2_q <= addback_sign_q;
      y_valid         <= done3_q;
      if (done3_q) begin
        y_symbol <= first_q[3] ? 8'd0 : y_symbol + 8'd1;
        y_value  <= Y_W'(signed'(total[TOTAL_W-1:6]));
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Pass C regeneration
  // --------------------------------------------------------------------------
  // Three registers from the lane input to the regen outputs: chip code and
  // taps, then chip sign and size twice. The outputs are decoded from the
  // last of them and the static M, P of the pass, so the canceller's cluster
  // sum takes them without another register.
  logic       regen_capture;
  logic       word_odd;
  logic [1:0] chip_valid;
  logic [1:0] chip_b1;
  logic [1:0] chip_s2_neg;
  logic [1:0] chip_c4_neg;
  logic [1:0] chip_far_tap;
  logic [1:0] stage1_valid_q;
  logic [1:0] stage1_b1_q;
  logic [1:0] stage1_s2_neg_q;
  logic [1:0] stage1_c4_neg_q;
  logic [1:0] stage1_far_tap_q;
  logic [1:0] stage2_one_q;
  logic [1:0] stage2_two_q;
  logic [1:0] stage2_neg_q;
  logic [1:0] stage2_s2_neg_q;
  logic [1:0] stage3_one_q;
  logic [1:0] stage3_two_q;
  logic [1:0] stage3_neg_q;
  logic [1:0] stage3_s2_neg_q;

  assign regen_capture = active_q && in_valid && pass_c;
  assign word_odd      = position[0] ^ delay_q[1];

  // Chip 0 of the word with an odd delay is the odd chip of the previous pair.
  assign chip_valid[0]  = delay_q[0] ? held_valid : in_range;
  assign chip_b1[0]     = delay_q[0] ? held_b1 : code_q[0];
  assign chip_s2_neg[0] = delay_q[0] ? !held_b2 : code_q[2];
  assign chip_c4_neg[0] = delay_q[0] ? !position[0] : position[0];
  assign chip_valid[1]  = in_range;
  assign chip_b1[1]     = delay_q[0] ? code_q[0] : code_q[1];
  assign chip_s2_neg[1] = delay_q[0] ? code_q[2] : !code_q[2];
  assign chip_c4_neg[1] = position[0];

  // Chip i of a word of parity b needs the farther tap when 2b + i < d mod 4.
  assign chip_far_tap[0] = {word_odd, 1'b0} < delay_q[1:0];
  assign chip_far_tap[1] = {word_odd, 1'b1} < delay_q[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q  <= '0;
      stage2_one_q    <= '0;
      stage2_two_q    <= '0;
      stage2_neg_q    <= '0;
      stage3_one_q    <= '0;
      stage3_two_q    <= '0;
      stage3_neg_q    <= '0;
      stage3_s2_neg_q <= '0;
    end else begin
      stage1_valid_q <= chip_valid & {2{regen_capture}};
      for (int i = 0; i < 2; i++) begin
        logic [3:0] change;
        change = stage1_far_tap_q[i] ? tap1_q : tap0_q;
        stage2_one_q[i] <= stage1_valid_q[i] && (change == 4'd1 || change == 4'hf);
        stage2_two_q[i] <= stage1_valid_q[i] && (change == 4'd2 || change == 4'he);
        stage2_neg_q[i] <= change[3] ^ stage1_b1_q[i] ^ stage1_c4_neg_q[i];
      end
      stage3_one_q    <= stage2_one_q;
      stage3_two_q    <= stage2_two_q;
      stage3_neg_q    <= stage2_neg_q;
      stage3_s2_neg_q <= stage2_s2_neg_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_b1_q      <= chip_b1;
    stage1_s2_neg_q  <= chip_s2_neg;
    stage1_c4_neg_q  <= chip_c4_neg;
    stage1_far_tap_q <= chip_far_tap;
    stage2_s2_neg_q  <= stage1_s2_neg_q;
  end

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst_n && stage1_valid_q[i]) begin
        assert ((stage1_far_tap_q[i] ? tap1_q : tap0_q) inside {4'he, 4'hf, 4'd0, 4'd1, 4'd2})
          else $error("decision change outside -2..2");
      end
    end
  end

  // v = dt C4 c1 ((Gr - s2 Gi) + j (Gi + s2 Gr)), with M = Gr - Gi and
  // P = Gr + Gi: s2 = +1 gives (M, P), s2 = -1 gives (P, -M). The residual
  // takes bits [9:2] of the sum of every lane, so v is kept modulo 2^10.
  function automatic logic [REGEN_W-1:0] regen_value(
    input logic [REGEN_W-1:0] base,
    input logic               one,
    input logic               two
  );
    return two ? {base[REGEN_W-2:0], 1'b0} : (base & {REGEN_W{one}});
  endfunction

  logic [1:0][REGEN_W-1:0] gain_m;
  logic [1:0][REGEN_W-1:0] gain_p;
  logic [1:0][REGEN_W-1:0] gain_m_negated;
  logic [1:0][REGEN_W-1:0] gain_p_negated;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      gain_m[a]         = hold_q[2*a][REGEN_W-1:0];
      gain_p[a]         = hold_q[2*a+1][REGEN_W-1:0];
      gain_m_negated[a] = -gain_m[a];
      gain_p_negated[a] = -gain_p[a];
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < 2; i++) begin
        logic [REGEN_W-1:0] base_real;
        logic [REGEN_W-1:0] base_imaginary;
        logic        negate_imaginary;
        negate_imaginary = stage3_neg_q[i] ^ stage3_s2_neg_q[i];
        if (stage3_s2_neg_q[i]) begin
          base_real      = stage3_neg_q[i] ? gain_p_negated[a] : gain_p[a];
          base_imaginary = negate_imaginary ? gain_m_negated[a] : gain_m[a];
        end else begin
          base_real      = stage3_neg_q[i] ? gain_m_negated[a] : gain_m[a];
          base_imaginary = negate_imaginary ? gain_p_negated[a] : gain_p[a];
        end
        regen[4*a + 2*i]     = regen_value(base_real, stage3_one_q[i], stage3_two_q[i]);
        regen[4*a + 2*i + 1] = regen_value(base_imaginary, stage3_one_q[i], stage3_two_q[i]);
      end
    end
  end

endmodule
