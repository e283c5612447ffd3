// ============================================================================
//  scope_writer_sequencer.sv : chip writer and sequencer, wired as in the top
// ============================================================================
// The scope of the proof of mutant 5 (see doc/verification.rst, Mutants).
// ext_ready is read only by the sequencer, so it is no output here. Every
// other output of both units is, and the sequencer's other inputs are free.

module scope_writer_sequencer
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
  input  logic        wr_ready,
  input  logic        ctrl_enable,
  input  logic        solve_done,
  input  logic        ratio_done,
  input  logic        link_done,
  input  logic        link_busy,

  output logic        wr_valid,
  output logic        wr_bank,
  output logic [8:0]  wr_word,
  output logic [31:0] wr_data0,
  output logic [31:0] wr_data1,
  output logic        window_start,
  output logic        window_done,
  output logic        fill_bank,
  output logic        sync_error,
  output logic        frame_error,
  output logic        aligned,
  output logic        chip_valid,
  output logic        chip_first,
  output logic [15:0] frame_chip,
  output logic        frame_valid,

  output logic        proc_start,
  output logic        busy,
  output logic        bank,
  output logic        pass_start,
  output logic [1:0]  pass_kind,
  output logic [1:0]  stage,
  output logic [1:0]  group,
  output logic        word_valid,
  output logic [9:0]  word,
  output logic        rsw_valid,
  output logic [9:0]  rsw_word,
  output logic        solve_request,
  output logic [1:0]  solve_group,
  output logic [1:0]  solve_stage,
  output logic        drain_start,
  output logic        abandon,
  output logic        close_waiting,
  output logic        window_completed,
  output logic        window_abandoned,
  output logic        overrun
);

  logic ext_ready;

  sic_chip_writer u_chip_writer (
    .clk, .rst_n, .ant_valid, .ant_sync, .ant_frame, .ant_i0, .ant_q0, .ant_i1, .ant_q1,
    .wr_valid, .wr_bank, .wr_word, .wr_data0, .wr_data1, .wr_ready,
    .window_start, .window_done, .ext_ready, .fill_bank, .sync_error, .frame_error,
    .aligned, .chip_valid, .chip_first, .frame_chip, .frame_valid
  );

  // Three groups of up to three users, as at the top's 12 lanes
  sic_sequencer #(
    .GROUPS (3)
  ) u_sequencer (
    .clk, .rst_n, .window_start, .window_done, .ext_ready, .fill_bank, .sync_error,
    .ctrl_enable, .solve_done, .ratio_done, .link_done, .link_busy,
    .proc_start, .busy, .bank, .pass_start, .pass_kind, .stage, .group,
    .word_valid, .word, .rsw_valid, .rsw_word, .solve_request, .solve_group, .solve_stage,
    .drain_start, .abandon, .close_waiting, .window_completed, .window_abandoned, .overrun
  );

endmodule
