// ============================================================================
//  sic_channel_est.sv : filtered pilot channel estimates per finger
// ============================================================================

module sic_channel_est
  import sic_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               proc_start,
  input  logic [FINGERS-1:0]                 enable_snap,
  input  logic [FINGERS-1:0]                 finger_running,
  input  logic                               pass_start,
  input  logic [1:0]                         pass_kind,
  input  logic [1:0]                         group,
  input  logic [USERS-1:0][15:0]             code_k0,
  input  logic [USERS-1:0][1:0]              slot_format,
  input  logic [LANES-1:0]                   dpcch_valid,
  input  logic [LANES-1:0][1:0]              dpcch_symbol,
  input  logic [LANES-1:0][3:0][DPCCH_W-1:0] dpcch_sum,
  output logic [FINGERS-1:0][3:0][EST_W-1:0] estimate,
  output logic [FINGERS-1:0]                 estimate_valid
);

  localparam int UPDATERS     = 2;
  localparam int GROUP_LANES  = LANES / UPDATERS;
  localparam int SWITCH_DELAY = 64;

  // --------------------------------------------------------------------------
  //  Report group
  // --------------------------------------------------------------------------
  // The last symbol of a pass A is reported after the next pass has started,
  // so the group of the reports follows the sequencer's group only 64 cycles
  // after each pass A starts. By then every report of the previous pass is
  // in, and the new pass reports its first symbol after 256 words.
  logic [1:0] report_group;
  logic [1:0] next_group;
  logic [6:0] switch_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_group <= '0;
      next_group   <= '0;
      switch_count <= '0;
    end else if (pass_start && pass_kind == PASS_A) begin
      next_group   <= group;
      switch_count <= 7'(SWITCH_DELAY);
    end else if (switch_count != '0) begin
      switch_count <= switch_count - 7'd1;
      if (switch_count == 7'd1) begin
        report_group <= next_group;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Pending reports
  // --------------------------------------------------------------------------
  logic [LANES-1:0]      pending;
  logic [LANES-1:0][1:0] pending_symbol;
  logic [LANES-1:0]      serviced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      pending_symbol <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (dpcch_valid[l]) begin
          pending[l]        <= 1'b1;
          pending_symbol[l] <= dpcch_symbol[l];
        end else if (serviced[l]) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Pilot test
  // --------------------------------------------------------------------------
  function automatic logic pilot_symbol(input logic [7:0] start, input logic [1:0] format,
                                        input logic [1:0] symbol);
    logic [7:0] slot_symbol;
    slot_symbol  = 8'((int'(start) + int'(symbol)) % 10);
    pilot_symbol = slot_symbol < {4'd0, pilot_count(format)};
  endfunction

  // --------------------------------------------------------------------------
  //  Selection
  // --------------------------------------------------------------------------
  // Even lanes share one updater and odd lanes the other, so that a pass A
  // whose lanes all report at its last word ends within 10 cycles.
  logic [UPDATERS-1:0]                      select_valid;
  logic [UPDATERS-1:0][4:0]                 select_finger;
  logic [UPDATERS-1:0]                      select_pilot;
  logic [UPDATERS-1:0][3:0][DPCCH_W-1:0]    select_sum;

  logic [UPDATERS-1:0]                      pick_valid;
  logic [UPDATERS-1:0][$clog2(LANES)-1:0]   pick_lane;

  always_comb begin
    serviced   = '0;
    pick_valid = '0;
    pick_lane  = '0;
    for (int u = 0; u < UPDATERS; u++) begin
      for (int i = GROUP_LANES - 1; i >= 0; i--) begin
        if (pending[UPDATERS * i + u]) begin
          pick_valid[u] = 1'b1;
          pick_lane[u]  = $clog2(LANES)'(UPDATERS * i + u);
        end
      end
      if (pick_valid[u]) begin
        serviced[pick_lane[u]] = 1'b1;
      end
    end
  end

  logic [UPDATERS-1:0]      pick_running;
  logic [UPDATERS-1:0][4:0] pick_finger;
  logic [UPDATERS-1:0]      pick_pilot;

  always_comb begin
    for (int u = 0; u < UPDATERS; u++) begin
      int         finger;
      logic [2:0] user;
      finger          = int'(report_group) * LANES + int'(pick_lane[u]);
      user            = 3'(finger / FINGERS_PER_USER);
      pick_finger[u]  = 5'(finger);
      pick_running[u] = finger < FINGERS && finger_running[pick_finger[u]];
      pick_pilot[u]   = pilot_symbol(code_k0[user][15:8], slot_format[user],
                                     pending_symbol[pick_lane[u]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= '0;
      select_finger <= '0;
      select_pilot  <= '0;
    end else begin
      select_valid  <= pick_valid & pick_running;
      select_finger <= pick_finger;
      select_pilot  <= pick_pilot;
    end
  end

  always @(posedge clk) begin
    for (int u = 0; u < UPDATERS; u++) begin
      if (rst_n && select_valid[u]) begin
        assert (select_finger[u][0] == 1'(u))
          else $error("updater %0d given finger %0d", u, select_finger[u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UPDATERS; u++) begin
      if (pick_valid[u]) begin
        select_sum[u] <= dpcch_sum[pick_lane[u]];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Filter update
  // --------------------------------------------------------------------------
  function automatic logic [EST_W-1:0] sixteenth(input logic signed [DPCCH_W:0] value);
    sixteenth = EST_W'(value >>> 4);
  endfunction

  function automatic logic [EST_W-1:0] filtered(input logic [EST_W-1:0] h,
                                                input logic [EST_W-1:0] sample,
                                                input logic valid);
    logic signed [EST_W:0]   step;
    logic signed [EST_W-2:0] quarter;
    step     = $signed({sample[EST_W-1], sample}) - $signed({h[EST_W-1], h});
    quarter  = (EST_W-1)'(step >>> 2);
    filtered = valid ? h + EST_W'(quarter) : sample;
  endfunction

  logic [UPDATERS-1:0]                 update_valid;
  logic [UPDATERS-1:0][3:0][EST_W-1:0] update_value;
  logic [UPDATERS-1:0][4:0]            served_finger;

  // A group starts on an even finger, so updater u only ever serves fingers
  // of parity u. Its read and write take that bit as a constant.
  always_comb begin
    for (int u = 0; u < UPDATERS; u++) begin
      served_finger[u] = {select_finger[u][4:1], 1'(u)};
    end
  end
  logic                                clear_now;
  logic                                bank_enable;
  logic                                bank_clk;

  always_comb begin
    for (int u = 0; u < UPDATERS; u++) begin
      update_valid[u] = select_valid[u] && select_pilot[u];
      for (int a = 0; a < 2; a++) begin
        logic signed [DPCCH_W:0] in_phase;
        logic signed [DPCCH_W:0] quadrature;
        logic [EST_W-1:0]        sample_i;
        logic [EST_W-1:0]        sample_q;
        in_phase   = {select_sum[u][2*a][DPCCH_W-1], select_sum[u][2*a]};
        quadrature = {select_sum[u][2*a+1][DPCCH_W-1], select_sum[u][2*a+1]};
        sample_i   = sixteenth(quadrature);
        sample_q   = sixteenth(-in_phase);
        update_value[u][2*a]   = filtered(estimate[served_finger[u]][2*a], sample_i,
                                          estimate_valid[served_finger[u]]);
        update_value[u][2*a+1] = filtered(estimate[served_finger[u]][2*a+1], sample_q,
                                          estimate_valid[served_finger[u]]);
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Estimate bank
  // --------------------------------------------------------------------------
  // The table updates enable_snap at the end of the proc_start cycle, so the
  // fingers left out of the snapshot are cleared one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_now <= 1'b0;
    end else begin
      clear_now <= proc_start;
    end
  end

  assign bank_enable = clear_now || (|update_valid);

  sic_clock_gate u_bank_gate (
    .clk          (clk),
    .enable       (bank_enable || !rst_n),
    .test_enable  (scan_en),
    .gated_clk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (clear_now && !enable_snap[f]) begin
          estimate_valid[f] <= 1'b0;
        end
      end
      for (int u = 0; u < UPDATERS; u++) begin
        if (update_valid[u]) begin
          estimate_valid[served_finger[u]] <= 1'b1;
        end
      end
    end
  end

  // Estimate registers per finger
  for (genvar f = 0; f < FINGERS; f++) begin : g_estimate
    logic                  update;
    logic [3:0][EST_W-1:0] stored;

    assign update = update_valid[f % UPDATERS] && served_finger[f % UPDATERS] == 5'(f);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (update || (clear_now && !enable_snap[f])) begin
        stored <= update ? update_value[f % UPDATERS] : '0;
      end
    end

    assign estimate[f] = stored;
  end

endmodule
