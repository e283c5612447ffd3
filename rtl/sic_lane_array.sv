// ============================================================================
//  sic_lane_array.sv : lane clusters and per-pass finger loading
// ============================================================================

module sic_lane_array
  import sic_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic                                       pass_start,
  input  logic [1:0]                                 pass_kind,
  input  logic [1:0]                                 stage,
  input  logic [1:0]                                 group,

  input  logic [LANES/4-1:0]                         bc_valid,
  input  logic [LANES/4-1:0][9:0]                    bc_word,
  input  logic [LANES/4-1:0][31:0]                   bc_data0,
  input  logic [LANES/4-1:0][31:0]                   bc_data1,

  input  logic [FINGERS-1:0]                         finger_running,
  input  logic [FINGERS-1:0]                         finger_contrib,
  input  logic [FINGERS-1:0][5:0]                    finger_delay,
  input  logic [USERS-1:0][24:0]                     code_x,
  input  logic [USERS-1:0][24:0]                     code_y,
  input  logic [USERS-1:0][15:0]                     code_k0,
  input  logic [USERS-1:0][23:0]                     code_number,
  input  logic [FINGERS-1:0][3:0][EST_W-1:0]         estimate,
  input  logic [FINGERS-1:0][3:0][WEIGHT_W-1:0]      weight,
  input  logic [USERS-1:0][G8_W-1:0]                 ratio,
  input  logic [LANES/4-1:0][16:0][3:0]              dec_window,

  output logic [LANES-1:0]                           dpcch_valid,
  output logic [LANES-1:0][1:0]                      dpcch_symbol,
  output logic [LANES-1:0][3:0][DPCCH_W-1:0]         dpcch_sum,
  output logic [LANES-1:0]                           y_valid,
  output logic [LANES-1:0][7:0]                      y_symbol,
  output logic [LANES-1:0][Y_W-1:0]                  y_value,
  output logic                                       regen_valid,
  output logic [9:0]                                 regen_word,
  output logic [LANES-1:0][7:0][REGEN_W-1:0]         regen
);

  localparam int CLUSTERS = LANES / 4;
  localparam int SLOTS    = LANES / 4;
  localparam int GROUPS   = (USERS + SLOTS - 1) / SLOTS;

  // --------------------------------------------------------------------------
  //  Pass set-up steps
  // --------------------------------------------------------------------------
  // setup_q[n] is high n cycles after the load. The last two steps keep idle
  // lanes clocked until their output registers have flushed to zero.
  logic [8:1] setup_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q <= '0;
    end else begin
      setup_q <= {setup_q[7:1], pass_start};
    end
  end

  always @(posedge clk) begin
    if (rst_n && pass_start) begin
      assert (pass_kind != PASS_A || stage == 2'd0)
        else $error("pass A outside stage 1");
      assert (32'(group) < GROUPS)
        else $error("group %0d out of range", group);
    end
  end

  // --------------------------------------------------------------------------
  //  Per-user values, one set per cluster
  // --------------------------------------------------------------------------
  logic [CLUSTERS-1:0][24:0]      cluster_x;
  logic [CLUSTERS-1:0][24:0]      cluster_y;
  logic [CLUSTERS-1:0][15:0]      cluster_k0;
  logic [CLUSTERS-1:0][23:0]      cluster_code;
  logic [CLUSTERS-1:0][G8_W-1:0]  cluster_ratio;
  logic [CLUSTERS-1:0][G8_W-1:0]  ratio_q;
  logic [CLUSTERS-1:0][1:0]       wrap_q;
  logic [CLUSTERS-1:0][31:0]      held_q;

  always_comb begin
    cluster_x     = '0;
    cluster_y     = '0;
    cluster_k0    = '0;
    cluster_code  = '0;
    cluster_ratio = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group == 2'(g) && g * SLOTS + k < USERS) begin
          cluster_x[k]     = code_x[g * SLOTS + k];
          cluster_y[k]     = code_y[g * SLOTS + k];
          cluster_k0[k]    = code_k0[g * SLOTS + k];
          cluster_code[k]  = code_number[g * SLOTS + k];
          cluster_ratio[k] = ratio[g * SLOTS + k];
        end
      end
    end
  end

  // The frame wraps inside the window when k0 is 147, 148 or 149 times 256,
  // that is 3, 2 or 1 quarters of the window after its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_q <= '0;
      wrap_q  <= '0;
    end else if (pass_start) begin
      for (int k = 0; k < CLUSTERS; k++) begin
        ratio_q[k] <= cluster_ratio[k];
        if (cluster_k0[k][15:8] >= 8'd147 && cluster_k0[k][15:8] <= 8'd149) begin
          wrap_q[k] <= 2'(8'd150 - cluster_k0[k][15:8]);
        end else begin
          wrap_q[k] <= 2'd0;
        end
      end
    end
  end

  // Only a cluster whose user has a running finger uses its k0. While the
  // frame reference is invalid no code is valid, and k0 may be off the grid.
  always @(posedge clk) begin
    if (rst_n && pass_start) begin
      for (int k = 0; k < CLUSTERS; k++) begin
        automatic logic running = 1'b0;
        for (int f = 0; f < FINGERS; f++) begin
          if (f / FINGERS_PER_USER == int'(group) * SLOTS + k && finger_running[f]) begin
            running = 1'b1;
          end
        end
        if (running) begin
          assert (cluster_k0[k][7:0] == 8'd0)
            else $error("cluster %0d k0 not on a 256-chip boundary", k);
        end
      end
    end
  end

  // Chip 1 of the previous word, shared by a cluster's odd-delay fingers
  always_ff @(posedge clk) begin
    for (int k = 0; k < CLUSTERS; k++) begin
      if (bc_valid[k]) begin
        held_q[k] <= {bc_data1[k][31:16], bc_data0[k][31:16]};
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Per-finger values, one set per lane
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                     lane_active_in;
  logic [LANES-1:0][5:0]                lane_delay;
  logic [LANES-1:0][3:0][EST_W-1:0]     lane_estimate;
  logic [LANES-1:0][3:0][WEIGHT_W-1:0]  lane_weight;

  always_comb begin
    lane_active_in = '0;
    lane_delay     = '0;
    lane_estimate  = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (group == 2'(g) && g * LANES + l < FINGERS) begin
          lane_active_in[l] = pass_kind == PASS_A ? finger_running[g * LANES + l]
                                                  : finger_contrib[g * LANES + l];
          lane_delay[l]     = finger_delay[g * LANES + l];
          lane_estimate[l]  = estimate[g * LANES + l];
        end
      end
    end
  end

  // The lanes multiply the weights where the solver keeps them. A group's
  // weights hold still through its passes, so the select is kept per cluster
  // from the pass start rather than taken from the shared group register.
  logic [CLUSTERS-1:0][GROUPS-1:0] weight_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_select <= '0;
    end else if (pass_start) begin
      for (int k = 0; k < CLUSTERS; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          weight_select[k][g] <= group == 2'(g);
        end
      end
    end
  end

  always_comb begin
    lane_weight = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (weight_select[l / 4][g] && g * LANES + l < FINGERS) begin
          lane_weight[l] = lane_weight[l] | weight[g * LANES + l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_clk;
  logic             clock_wanted;

  assign clock_wanted = pass_start || |setup_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int K = l / 4;

    sic_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_wanted || lane_active[l] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    sic_lane u_lane (
      .clk          (lane_clk[l]),
      .rst_n        (rst_n),
      .load         (pass_start),
      .pass_kind    (pass_kind),
      .setup_step   (setup_q[6:1]),
      .in_valid     (bc_valid[K]),
      .in_word      (bc_word[K]),
      .in_data0     (bc_data0[K]),
      .in_data1     (bc_data1[K]),
      .held_data0   (held_q[K][15:0]),
      .held_data1   (held_q[K][31:16]),
      .active_in    (lane_active_in[l]),
      .delay        (lane_delay[l]),
      .code_x       (cluster_x[K]),
      .code_y       (cluster_y[K]),
      .code_number  (cluster_code[K]),
      .wrap_quarter (wrap_q[K]),
      .estimate     (lane_estimate[l]),
      .weight       (lane_weight[l]),
      .ratio        (ratio_q[K]),
      .dec_window   (dec_window[K]),
      .active       (lane_active[l]),
      .dpcch_valid  (dpcch_valid[l]),
      .dpcch_symbol (dpcch_symbol[l]),
      .dpcch_sum    (dpcch_sum[l]),
      .y_valid      (y_valid[l]),
      .y_symbol     (y_symbol[l]),
      .y_value      (y_value[l]),
      .regen        (regen[l])
    );
  end

  // --------------------------------------------------------------------------
  //  Regeneration word
  // --------------------------------------------------------------------------
  logic [3:1]       regen_valid_q;
  logic [3:1][9:0]  regen_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_valid_q <= '0;
      regen_word_q  <= '0;
    end else begin
      regen_valid_q <= {regen_valid_q[2:1], bc_valid[0] && pass_kind == PASS_C};
      regen_word_q  <= {regen_word_q[2:1], bc_word[0]};
    end
  end

  assign regen_valid = regen_valid_q[3];
  assign regen_word  = regen_word_q[3];

endmodule
