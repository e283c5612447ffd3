// ============================================================================
//  sic_covariance.sv : residual covariance, loading and weight solver
// ============================================================================

module sic_covariance
  import sic_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  pass_start,
  input  logic [1:0]                            pass_kind,
  input  logic [1:0]                            stage,
  input  logic [1:0]                            group,
  input  logic                                  last_group,
  input  logic                                  spine_valid,
  input  logic [9:0]                            spine_word,
  input  logic [31:0]                           spine_data0,
  input  logic [31:0]                           spine_data1,
  input  logic                                  wb_valid,
  input  logic [9:0]                            wb_word,
  input  logic [31:0]                           wb_data0,
  input  logic [31:0]                           wb_data1,
  input  logic [7:0]                            loading,
  input  logic [FINGERS-1:0][3:0][EST_W-1:0]    estimate,
  input  logic [FINGERS-1:0]                    finger_contrib,
  input  logic                                  solve_request,
  input  logic [1:0]                            solve_group,
  input  logic [1:0]                            solve_stage,
  output logic [FINGERS-1:0][3:0][WEIGHT_W-1:0] weight,
  output logic [USERS-1:0][Q_W-1:0]             ratio_den,
  output logic                                  solve_done,
  output logic                                  small_det
);

  localparam int ACC_W     = 27;
  localparam int TERM_W    = 19;
  localparam int R_W       = ACC_W - 10;
  localparam int OPERAND_W = 14;
  localparam int PRODUCT_W = 2 * OPERAND_W;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int SCALE_W   = SUM_W + 8;
  localparam int DET_W     = 22;
  localparam int SLOTS     = LANES / 4;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_U0   = 3'd1;
  localparam logic [2:0] OP_U1   = 3'd2;
  localparam logic [2:0] OP_Q    = 3'd3;
  localparam logic [2:0] OP_DET  = 3'd4;

  // --------------------------------------------------------------------------
  //  Clock gate
  // --------------------------------------------------------------------------
  logic datapath_enable;
  logic datapath_clk;

  sic_clock_gate u_datapath_gate (
    .clk          (clk),
    .enable       (datapath_enable || !rst_n),
    .test_enable  (scan_en),
    .gated_clk    (datapath_clk)
  );

  // --------------------------------------------------------------------------
  //  Source selection
  // --------------------------------------------------------------------------
  // Stage 1 takes pass A(0) from the spine. Each later stage takes the
  // write-back of the last group's pass C in the stage before.
  logic       take_spine;
  logic       take_wb;
  logic [1:0] source_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_spine   <= 1'b0;
      take_wb      <= 1'b0;
      source_stage <= '0;
    end else if (pass_start) begin
      take_spine   <= pass_kind == PASS_A && group == 2'd0;
      take_wb      <= pass_kind == PASS_C && last_group && stage != STAGE_FINAL;
      source_stage <= (pass_kind == PASS_A) ? 2'd0 : stage + 2'd1;
    end
  end

  logic        in_valid;
  logic [9:0]  in_word;
  logic [31:0] in_data0;
  logic [31:0] in_data1;
  logic        capture_accept;

  assign in_valid       = (take_spine && spine_valid) || (take_wb && wb_valid);
  assign in_word        = take_spine ? spine_word : wb_word;
  assign in_data0       = take_spine ? spine_data0 : wb_data0;
  assign in_data1       = take_spine ? spine_data1 : wb_data1;
  assign capture_accept = in_valid && !in_word[9];

  // --------------------------------------------------------------------------
  //  Accumulation control
  // --------------------------------------------------------------------------
  logic capture_valid;
  logic capture_first;
  logic capture_last;
  logic term_valid;
  logic term_first;
  logic term_last;
  logic covariance_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid     <= 1'b0;
      capture_first     <= 1'b0;
      capture_last      <= 1'b0;
      term_valid        <= 1'b0;
      term_first        <= 1'b0;
      term_last         <= 1'b0;
      covariance_closed <= 1'b0;
    end else begin
      capture_valid     <= capture_accept;
      capture_first     <= in_word == 10'd0;
      capture_last      <= in_word == 10'd511;
      term_valid        <= capture_valid;
      term_first        <= capture_first;
      term_last         <= capture_last;
      covariance_closed <= term_valid && term_last;
    end
  end

  // --------------------------------------------------------------------------
  //  Chip products
  // --------------------------------------------------------------------------
  logic [31:0] capture_data0;
  logic [31:0] capture_data1;
  logic [TERM_W-1:0] term00;
  logic [TERM_W-1:0] term11;
  logic [TERM_W-1:0] term01r;
  logic [TERM_W-1:0] term01i;

  function automatic logic [TERM_W-1:0] chip_product(input logic signed [7:0] a,
                                                     input logic signed [7:0] b);
    logic signed [15:0] product;
    product      = a * b;
    chip_product = {{(TERM_W - 16){product[15]}}, product};
  endfunction

  function automatic logic [ACC_W-1:0] extend_term(input logic [TERM_W-1:0] term);
    extend_term = {{(ACC_W - TERM_W){term[TERM_W-1]}}, term};
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (capture_accept) begin
      capture_data0 <= in_data0;
      capture_data1 <= in_data1;
    end
    if (capture_valid) begin
      logic signed [TERM_W-1:0] sum00;
      logic signed [TERM_W-1:0] sum11;
      logic signed [TERM_W-1:0] sum01r;
      logic signed [TERM_W-1:0] sum01i;
      sum00  = '0;
      sum11  = '0;
      sum01r = '0;
      sum01i = '0;
      for (int c = 0; c < 2; c++) begin
        logic [7:0] i0;
        logic [7:0] q0;
        logic [7:0] i1;
        logic [7:0] q1;
        i0 = capture_data0[16*c +: 8];
        q0 = capture_data0[16*c+8 +: 8];
        i1 = capture_data1[16*c +: 8];
        q1 = capture_data1[16*c+8 +: 8];
        sum00  = sum00 + chip_product(i0, i0) + chip_product(q0, q0);
        sum11  = sum11 + chip_product(i1, i1) + chip_product(q1, q1);
        sum01r = sum01r + chip_product(i0, i1) + chip_product(q0, q1);
        sum01i = sum01i + chip_product(q0, i1) - chip_product(i0, q1);
      end
      term00  <= sum00;
      term11  <= sum11;
      term01r <= sum01r;
      term01i <= sum01i;
    end
  end

  // --------------------------------------------------------------------------
  //  Accumulators
  // --------------------------------------------------------------------------
  logic [ACC_W-1:0] acc00;
  logic [ACC_W-1:0] acc11;
  logic [ACC_W-1:0] acc01r;
  logic [ACC_W-1:0] acc01i;

  always_ff @(posedge datapath_clk) begin
    if (term_valid) begin
      acc00  <= (term_first ? '0 : acc00)  + extend_term(term00);
      acc11  <= (term_first ? '0 : acc11)  + extend_term(term11);
      acc01r <= (term_first ? '0 : acc01r) + extend_term(term01r);
      acc01i <= (term_first ? '0 : acc01i) + extend_term(term01i);
    end
  end

  // --------------------------------------------------------------------------
  //  Scaling and loading
  // --------------------------------------------------------------------------
  function automatic logic [4:0] bit_length(input logic [DET_W-1:0] value);
    bit_length = '0;
    for (int i = 0; i < DET_W; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  logic [R_W-1:0] r00;
  logic [R_W-1:0] r11;
  logic [R_W-1:0] r01r;
  logic [R_W-1:0] r01i;
  logic [R_W-1:0] r_max;
  logic [4:0]     r_bits;

  assign r00    = acc00[ACC_W-1:10];
  assign r11    = acc11[ACC_W-1:10];
  assign r01r   = acc01r[ACC_W-1:10];
  assign r01i   = acc01i[ACC_W-1:10];
  assign r_max  = (r00 > r11) ? r00 : r11;
  assign r_bits = bit_length(DET_W'(r_max));

  logic                 prepare_n;
  logic                 prepare_det;
  logic [1:0]           closed_stage;
  logic [2:0]           scale;
  logic [OPERAND_W-1:0] n00;
  logic [OPERAND_W-1:0] n11;
  logic [OPERAND_W-1:0] n01r;
  logic [OPERAND_W-1:0] n01i;
  logic [OPERAND_W-1:0] n01i_negated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_n    <= 1'b0;
      prepare_det  <= 1'b0;
      closed_stage <= '0;
    end else begin
      prepare_n   <= covariance_closed;
      prepare_det <= prepare_n;
      if (covariance_closed) begin
        closed_stage <= source_stage;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (covariance_closed) begin
      scale <= (r_bits > 5'd10) ? 3'(r_bits - 5'd10) : 3'd0;
    end
    if (prepare_n) begin
      n00          <= OPERAND_W'(r00 >> scale) + OPERAND_W'(loading);
      n11          <= OPERAND_W'(r11 >> scale) + OPERAND_W'(loading);
      n01r         <= OPERAND_W'($signed(r01r) >>> scale);
      n01i         <= OPERAND_W'($signed(r01i) >>> scale);
      n01i_negated <= -OPERAND_W'($signed(r01i) >>> scale);
    end
  end

  // --------------------------------------------------------------------------
  //  Solve schedule
  // --------------------------------------------------------------------------
  // Each finger takes one cycle for u0 and one for u1 on six multipliers. A
  // stage 1 solve adds a third cycle in which four of them form the finger's
  // share of Qu, three cycles after its u1 products, once its weights exist.
  logic       prepared;
  logic [1:0] prepared_stage;
  logic       request_pending;
  logic [1:0] pending_group;
  logic [1:0] pending_stage;
  logic       start_valid;
  logic [1:0] start_group;
  logic [1:0] start_stage;
  logic       start;
  logic       solving;
  logic [1:0] solve_group_r;
  logic       solve_ratio;
  logic [1:0] phase;
  logic [4:0] finger_step;
  logic [2:0] issue_op;
  logic [4:0] issue_finger;
  logic       issue_last;
  logic       issue_fetch;

  assign start_valid = solve_request || request_pending;
  assign start_group = solve_request ? solve_group : pending_group;
  assign start_stage = solve_request ? solve_stage : pending_stage;
  assign start       = start_valid && !solving && prepared && prepared_stage == start_stage;

  always_comb begin
    issue_op     = OP_NONE;
    issue_finger = finger_step;
    issue_last   = 1'b0;
    issue_fetch  = 1'b0;
    if (prepare_det) begin
      issue_op = OP_DET;
    end else if (solving) begin
      if (phase == 2'd0 && int'(finger_step) < LANES) begin
        issue_op = OP_U0;
      end else if (phase == 2'd1 && int'(finger_step) < LANES) begin
        issue_op    = OP_U1;
        issue_last  = !solve_ratio && int'(finger_step) == LANES - 1;
        issue_fetch = !solve_ratio;
      end else if (phase == 2'd2) begin
        issue_fetch  = 1'b1;
        issue_finger = finger_step - 5'd1;
        if (finger_step != 5'd0) begin
          issue_op   = OP_Q;
          issue_last = int'(finger_step) == LANES;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      pending_group   <= '0;
      pending_stage   <= '0;
      solving         <= 1'b0;
      solve_group_r   <= '0;
      solve_ratio     <= 1'b0;
      phase           <= '0;
      finger_step     <= '0;
    end else begin
      if (solve_request && !start) begin
        request_pending <= 1'b1;
        pending_group   <= solve_group;
        pending_stage   <= solve_stage;
      end else if (start) begin
        request_pending <= 1'b0;
      end

      if (start) begin
        solving       <= 1'b1;
        solve_group_r <= start_group;
        solve_ratio   <= start_stage == 2'd0;
        phase         <= '0;
        finger_step   <= '0;
      end else if (solving) begin
        if (issue_last) begin
          solving <= 1'b0;
        end
        if (phase == 2'd2 || (phase == 2'd1 && !solve_ratio)) begin
          phase       <= '0;
          finger_step <= finger_step + 5'd1;
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Operand fetch
  // --------------------------------------------------------------------------
  // h of the next finger is loaded at the end of each finger's last cycle.
  // The copy in estimate_q serves the Qu products three cycles later.
  function automatic logic [3:0][EST_W-1:0] group_estimate(input logic [1:0] g, input int lane);
    int         finger;
    logic [4:0] index;
    finger = int'(g) * LANES + lane;
    index  = 5'(finger);
    group_estimate = '0;
    if (lane < LANES && finger < FINGERS) begin
      group_estimate = estimate[index];
    end
  endfunction

  logic [3:0][EST_W-1:0]    estimate_h;
  logic [3:0][EST_W-1:0]    estimate_q;
  logic [1:0][WEIGHT_W-1:0] latest_w0;
  logic [1:0][WEIGHT_W-1:0] latest_w1;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      estimate_h <= group_estimate(start_group, 0);
    end else if (issue_fetch) begin
      estimate_h <= group_estimate(solve_group_r, int'(finger_step) + 1);
      estimate_q <= estimate_h;
    end
  end

  // --------------------------------------------------------------------------
  //  Multipliers
  // --------------------------------------------------------------------------
  logic [5:0][OPERAND_W-1:0] operand_a;
  logic [5:0][OPERAND_W-1:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    case (issue_op)
      OP_U0: begin
        operand_a = {n01i, n01r, n01i, n01r, n11, n11};
        operand_b = {estimate_h[2], estimate_h[3], estimate_h[3], estimate_h[2],
                     estimate_h[1], estimate_h[0]};
      end
      OP_U1: begin
        operand_a = {n01i_negated, n01r, n01i_negated, n01r, n00, n00};
        operand_b = {estimate_h[0], estimate_h[1], estimate_h[1], estimate_h[0],
                     estimate_h[3], estimate_h[2]};
      end
      OP_Q: begin
        operand_a = {28'd0, latest_w1[1], latest_w1[0], latest_w0[1], latest_w0[0]};
        operand_b = {28'd0, estimate_q[3], estimate_q[2], estimate_q[1], estimate_q[0]};
      end
      OP_DET: begin
        operand_a = {28'd0, n01i_negated, n01r, 14'd0, n00};
        operand_b = {28'd0, n01i, n01r, 14'd0, n11};
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  logic [2:0]                product_op;
  logic [4:0]                product_finger;
  logic                      product_last;
  logic [5:0][PRODUCT_W-1:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_op     <= OP_NONE;
      product_finger <= '0;
      product_last   <= 1'b0;
    end else begin
      product_op     <= issue_op;
      product_finger <= issue_finger;
      product_last   <= issue_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (issue_op != OP_NONE) begin
      for (int m = 0; m < 6; m++) begin
        logic signed [OPERAND_W-1:0] factor_a;
        logic signed [OPERAND_W-1:0] factor_b;
        factor_a = operand_a[m];
        factor_b = operand_b[m];
        product[m] <= factor_a * factor_b;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Sums
  // --------------------------------------------------------------------------
  function automatic logic signed [SUM_W-1:0] widen(input logic [PRODUCT_W-1:0] value);
    widen = {{(SUM_W - PRODUCT_W){value[PRODUCT_W-1]}}, value};
  endfunction

  logic [2:0]       sum_op;
  logic [4:0]       sum_finger;
  logic             sum_last;
  logic [SUM_W-1:0] sum_real;
  logic [SUM_W-1:0] sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_op     <= OP_NONE;
      sum_finger <= '0;
      sum_last   <= 1'b0;
    end else begin
      sum_op     <= product_op;
      sum_finger <= product_finger;
      sum_last   <= product_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (product_op == OP_Q) begin
      sum_real <= widen(product[0]) + widen(product[1]) + widen(product[2]) + widen(product[3]);
    end else if (product_op != OP_NONE) begin
      sum_real <= widen(product[0]) - widen(product[2]) + widen(product[3]);
      sum_imag <= widen(product[1]) - widen(product[4]) - widen(product[5]);
    end
  end

  // --------------------------------------------------------------------------
  //  Weight scaling
  // --------------------------------------------------------------------------
  logic [3:0] shift_left;
  logic [3:0] shift_right;

  function automatic logic [WEIGHT_W-1:0] scaled_weight(input logic [SUM_W-1:0] u,
                                                        input logic [3:0] left,
                                                        input logic [3:0] right);
    logic signed [SCALE_W-1:0] value;
    value = {{(SCALE_W - SUM_W){u[SUM_W-1]}}, u};
    value = (value <<< left) >>> right;
    if (value > $signed(SCALE_W'(8191))) begin
      scaled_weight = WEIGHT_W'(8191);
    end else if (value < -$signed(SCALE_W'(8192))) begin
      scaled_weight = WEIGHT_W'(-8192);
    end else begin
      scaled_weight = value[WEIGHT_W-1:0];
    end
  endfunction

  logic [WEIGHT_W-1:0] scaled_real;
  logic [WEIGHT_W-1:0] scaled_imag;
  logic [Q_W-1:0]      ratio_term;
  logic                finger_present;
  logic [2:0]          finger_user;
  logic [4:0]          finger_index;

  assign scaled_real    = scaled_weight(sum_real, shift_left, shift_right);
  assign scaled_imag    = scaled_weight(sum_imag, shift_left, shift_right);
  assign ratio_term     = Q_W'($signed(sum_real) >>> 6);
  assign finger_present = int'(solve_group_r) * LANES + int'(sum_finger) < FINGERS;
  assign finger_index   = 5'(int'(solve_group_r) * LANES + int'(sum_finger));
  assign finger_user    = finger_index[4:2];

  // --------------------------------------------------------------------------
  //  Determinant
  // --------------------------------------------------------------------------
  logic [DET_W-1:0] det_clamped;
  logic [4:0]       det_bits;

  assign det_clamped = ($signed(sum_real) < $signed(SUM_W'(1))) ? DET_W'(1) : DET_W'(sum_real);
  assign det_bits    = bit_length(det_clamped);

  // --------------------------------------------------------------------------
  //  Results
  // --------------------------------------------------------------------------
  logic [USERS-1:0] group_user;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      group_user[u] = u / SLOTS == int'(start_group);
    end
  end

  // Weight registers per finger and antenna
  for (genvar f = 0; f < FINGERS; f++) begin : g_weight
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic                     write;
      logic [1:0][WEIGHT_W-1:0] stored;

      assign write = sum_op == (a == 0 ? OP_U0 : OP_U1) && finger_present
                  && finger_index == 5'(f);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else if (write) begin
          stored <= {scaled_imag, scaled_real};
        end
      end

      assign weight[f][2*a +: 2] = stored;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_den   <= '0;
      latest_w0   <= '0;
      latest_w1   <= '0;
      shift_left  <= '0;
      shift_right <= '0;
      small_det   <= 1'b0;
    end else begin
      if (start && start_stage == 2'd0) begin
        for (int u = 0; u < USERS; u++) begin
          if (group_user[u]) begin
            ratio_den[u] <= '0;
          end
        end
      end
      case (sum_op)
        OP_U0: begin
          latest_w0 <= {scaled_imag, scaled_real};
        end
        OP_U1: begin
          latest_w1 <= {scaled_imag, scaled_real};
        end
        OP_Q: begin
          if (finger_present && finger_contrib[finger_index]) begin
            ratio_den[finger_user] <= ratio_den[finger_user] + ratio_term;
          end
        end
        OP_DET: begin
          small_det   <= $signed(sum_real) < $signed(SUM_W'(256));
          shift_left  <= (det_bits < 5'd9) ? 4'(5'd9 - det_bits) : 4'd0;
          shift_right <= (det_bits > 5'd9) ? 4'(det_bits - 5'd9) : 4'd0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared       <= 1'b0;
      prepared_stage <= '0;
      solve_done     <= 1'b0;
    end else begin
      solve_done <= sum_last;
      if (covariance_closed) begin
        prepared <= 1'b0;
      end else if (sum_op == OP_DET) begin
        prepared       <= 1'b1;
        prepared_stage <= closed_stage;
      end
    end
  end

  assign datapath_enable = capture_accept || capture_valid || term_valid || covariance_closed
                        || prepare_n || start || solving || issue_op != OP_NONE
                        || product_op != OP_NONE || sum_op != OP_NONE;

  // --------------------------------------------------------------------------
  //  Protocol checks
  // --------------------------------------------------------------------------
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(solve_request && (solving || request_pending)))
        else $error("solve requested while a solve is in progress");
      assert (!(prepare_det && solving))
        else $error("covariance closed during a solve");
      assert (!(solve_request && prepared && prepared_stage != solve_stage))
        else $error("solve requested for stage %0d, covariance is for stage %0d",
                    solve_stage, prepared_stage);
    end
  end

endmodule
