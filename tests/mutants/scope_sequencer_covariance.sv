// ============================================================================
//  scope_sequencer_covariance.sv : sequencer and solver, wired as in the top
// ============================================================================
// The scope of the proof of mutant 21 (see doc/verification.rst, Mutants).
// Every output of the sequencer and of the solver is an output here, but for
// the weights, which the lanes multiply only in passes B and C (their set-up
// steps run only outside pass A, and their symbol products only in pass B),
// and a window's first pass B comes before its first pass C. The weights are
// therefore shown from the first pass B start after a reset on, and as zero
// before it. All other inputs of both units are free.

module scope_sequencer_covariance
  import sic_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  window_start,
  input  logic                                  window_done,
  input  logic                                  ext_ready,
  input  logic                                  fill_bank,
  input  logic                                  sync_error,
  input  logic                                  ctrl_enable,
  input  logic                                  ratio_done,
  input  logic                                  link_done,
  input  logic                                  link_busy,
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

  output logic                                  proc_start,
  output logic                                  busy,
  output logic                                  bank,
  output logic                                  pass_start,
  output logic [1:0]                            pass_kind,
  output logic [1:0]                            stage,
  output logic [1:0]                            group,
  output logic                                  word_valid,
  output logic [9:0]                            word,
  output logic                                  rsw_valid,
  output logic [9:0]                            rsw_word,
  output logic                                  solve_request,
  output logic [1:0]                            solve_group,
  output logic [1:0]                            solve_stage,
  output logic                                  drain_start,
  output logic                                  abandon,
  output logic                                  close_waiting,
  output logic                                  window_completed,
  output logic                                  window_abandoned,
  output logic                                  overrun,
  output logic [FINGERS-1:0][3:0][WEIGHT_W-1:0] weight_read,
  output logic [USERS-1:0][Q_W-1:0]             ratio_den,
  output logic                                  solve_done,
  output logic                                  small_det
);

  // Twelve lanes: three groups of up to three users, as at the top
  localparam int LANES  = 12;
  localparam int GROUPS = 3;

  logic [FINGERS-1:0][3:0][WEIGHT_W-1:0] weight;
  logic                                  weights_read;

  sic_sequencer #(
    .GROUPS (GROUPS)
  ) u_sequencer (
    .clk, .rst_n, .window_start, .window_done, .ext_ready, .fill_bank, .sync_error,
    .ctrl_enable, .solve_done, .ratio_done, .link_done, .link_busy,
    .proc_start, .busy, .bank, .pass_start, .pass_kind, .stage, .group,
    .word_valid, .word, .rsw_valid, .rsw_word, .solve_request, .solve_group, .solve_stage,
    .drain_start, .abandon, .close_waiting, .window_completed, .window_abandoned, .overrun
  );

  sic_covariance #(
    .LANES (LANES)
  ) u_covariance (
    .clk, .rst_n, .scan_en, .pass_start, .pass_kind, .stage, .group,
    .last_group (group == 2'(GROUPS - 1)),
    .spine_valid, .spine_word, .spine_data0, .spine_data1,
    .wb_valid, .wb_word, .wb_data0, .wb_data1,
    .loading, .estimate, .finger_contrib, .solve_request, .solve_group, .solve_stage,
    .weight, .ratio_den, .solve_done, .small_det
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_read <= 1'b0;
    end else if (pass_start && pass_kind == PASS_B) begin
      weights_read <= 1'b1;
    end
  end

  assign weight_read = weights_read ? weight : '0;

endmodule
