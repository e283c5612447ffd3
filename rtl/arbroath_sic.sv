// ============================================================================
//  arbroath_sic.sv : interference cancellation receiver top level
// ============================================================================

module arbroath_sic
  import sic_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        ant_valid,
  input  logic        ant_sync,
  input  logic        ant_frame,
  input  logic [7:0]  ant_i0,
  input  logic [7:0]  ant_q0,
  input  logic [7:0]  ant_i1,
  input  logic [7:0]  ant_q1,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic [2:0]  sym_user,
  output logic        sym_first,
  output logic        sym_last,
  output logic        sym_abort,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLOTS    = LANES / 4;
  localparam int GROUPS   = (USERS + SLOTS - 1) / SLOTS;
  localparam int CLUSTERS = LANES / 4;

  // --------------------------------------------------------------------------
  //  Resets
  // --------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  sic_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_rst_sync_n)
  );

  sic_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_in_n   (presetn),
    .scan_mode  (scan_mode),
    .rst_out_n  (apb_rst_sync_n)
  );

  // Chains are stitched after placement; the ports stand here until then.
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  //  Interconnect
  // --------------------------------------------------------------------------
  // chip writer
  logic                     cw_wr_valid;
  logic                     cw_wr_bank;
  logic [8:0]               cw_wr_word;
  logic [31:0]              cw_wr_data0;
  logic [31:0]              cw_wr_data1;
  logic                     ab_cw_ready;
  logic                     cw_window_start;
  logic                     cw_window_done;
  logic                     cw_ext_ready;
  logic                     cw_fill_bank;
  logic                     cw_sync_error;
  logic                     cw_frame_error;
  logic                     cw_aligned;
  logic                     cw_chip_valid;
  logic                     cw_chip_first;
  logic [15:0]              cw_frame_chip;
  logic                     cw_frame_valid;

  // code tracker
  logic [USERS-1:0][24:0]   ct_x;
  logic [USERS-1:0][24:0]   ct_y;
  logic [USERS-1:0][15:0]   ct_k0;
  logic [USERS-1:0]         ct_valid;

  // tables
  logic [FINGERS-1:0]       ft_enable_snap;
  logic [FINGERS-1:0][5:0]  ft_delay;
  logic [USERS-1:0][23:0]   ft_user_code;
  logic [USERS-1:0][7:0]    ft_user_offset;
  logic [USERS-1:0][1:0]    ft_slot_format;
  logic [USERS-1:0]         ft_user_write;
  logic                     ft_ctrl_enable;
  logic [4:0]               ft_sym_shift;
  logic [7:0]               ft_loading;
  logic                     ft_irq;
  logic                     ft_ack;
  logic [31:0]              ft_rdata;
  logic                     ft_err;

  // APB request to the core
  logic                     apb_req;
  logic [11:0]              apb_addr;
  logic                     apb_write;
  logic [31:0]              apb_wdata;

  // sequencer
  logic                     seq_proc_start;
  logic                     seq_busy;
  logic                     seq_bank;
  logic                     seq_pass_start;
  logic [1:0]               seq_pass_kind;
  logic [1:0]               seq_stage;
  logic [1:0]               seq_group;
  logic                     seq_word_valid;
  logic [9:0]               seq_word;
  logic                     seq_rsw_valid;
  logic [9:0]               seq_rsw_word;
  logic                     seq_solve_req;
  logic [1:0]               seq_solve_group;
  logic [1:0]               seq_solve_stage;
  logic                     seq_drain_start;
  logic                     seq_abandon;
  logic                     seq_close_waiting;
  logic                     seq_window_done;
  logic                     seq_window_abandoned;
  logic                     seq_overrun;

  // antenna buffer
  logic                     ab_rd_valid;
  logic [9:0]               ab_rd_word;
  logic [31:0]              ab_rd_data0;
  logic [31:0]              ab_rd_data1;
  logic                     ab_wb_valid;
  logic [9:0]               ab_wb_word;
  logic [31:0]              ab_wb_data0;
  logic [31:0]              ab_wb_data1;

  // broadcast
  logic                     bc_spine_valid;
  logic [9:0]               bc_spine_word;
  logic [31:0]              bc_spine_data0;
  logic [31:0]              bc_spine_data1;
  logic [CLUSTERS-1:0]      bc_valid;
  logic [CLUSTERS-1:0][9:0] bc_word;
  logic [CLUSTERS-1:0][31:0] bc_data0;
  logic [CLUSTERS-1:0][31:0] bc_data1;

  // lanes
  logic [LANES-1:0]                  ln_dpcch_valid;
  logic [LANES-1:0][1:0]             ln_dpcch_symbol;
  logic [LANES-1:0][3:0][DPCCH_W-1:0] ln_dpcch_sum;
  logic [LANES-1:0]                  ln_y_valid;
  logic [LANES-1:0][7:0]             ln_y_symbol;
  logic [LANES-1:0][Y_W-1:0]         ln_y_value;
  logic                              ln_regen_valid;
  logic [9:0]                        ln_regen_word;
  logic [LANES-1:0][7:0][REGEN_W-1:0] ln_regen;

  // canceller
  logic                     cnc_valid;
  logic [9:0]               cnc_word;
  logic [7:0][CANCEL_W-1:0] cnc_value;

  // estimates, weights, ratio, decisions
  logic [FINGERS-1:0][3:0][EST_W-1:0]    ce_h;
  logic [FINGERS-1:0]                    ce_valid;
  logic [FINGERS-1:0][3:0][WEIGHT_W-1:0] cv_w;
  logic [USERS-1:0][Q_W-1:0]             cv_q;
  logic                                  cv_solve_done;
  logic                                  cv_small_det;
  logic [USERS-1:0][G8_W-1:0]            cb_g8;
  logic [SLOTS-1:0][16:0][3:0]           cb_dec_window;
  logic                                  cb_ratio_done;

  // output link and decision buffer drain
  logic                     ol_rd_valid;
  logic                     ol_rd_buffer;
  logic [9:0]               ol_rd_addr0;
  logic [9:0]               ol_rd_addr1;
  logic [7:0]               cb_rd_data0;
  logic [7:0]               cb_rd_data1;
  logic                     ol_done;
  logic                     ol_busy;

  // --------------------------------------------------------------------------
  //  Running and contributing fingers
  // --------------------------------------------------------------------------
  logic [FINGERS-1:0] finger_running;
  logic [FINGERS-1:0] finger_contrib;
  logic [USERS-1:0]   user_contrib;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      finger_running[f] = ft_enable_snap[f] & ct_valid[f / FINGERS_PER_USER];
      finger_contrib[f] = finger_running[f] & ce_valid[f];
    end
    for (int u = 0; u < USERS; u++) begin
      user_contrib[u] = |finger_contrib[u*FINGERS_PER_USER +: FINGERS_PER_USER];
    end
  end

  // --------------------------------------------------------------------------
  //  Antenna input
  // --------------------------------------------------------------------------
  sic_chip_writer u_chip_writer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .ant_valid       (ant_valid),
    .ant_sync        (ant_sync),
    .ant_frame       (ant_frame),
    .ant_i0          (ant_i0),
    .ant_q0          (ant_q0),
    .ant_i1          (ant_i1),
    .ant_q1          (ant_q1),
    .wr_valid        (cw_wr_valid),
    .wr_bank         (cw_wr_bank),
    .wr_word         (cw_wr_word),
    .wr_data0        (cw_wr_data0),
    .wr_data1        (cw_wr_data1),
    .wr_ready        (ab_cw_ready),
    .window_start    (cw_window_start),
    .window_done     (cw_window_done),
    .ext_ready       (cw_ext_ready),
    .fill_bank       (cw_fill_bank),
    .sync_error      (cw_sync_error),
    .frame_error     (cw_frame_error),
    .aligned         (cw_aligned),
    .chip_valid      (cw_chip_valid),
    .chip_first      (cw_chip_first),
    .frame_chip      (cw_frame_chip),
    .frame_valid     (cw_frame_valid)
  );

  sic_code_tracker u_code_tracker (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .chip_valid      (cw_chip_valid),
    .chip_first      (cw_chip_first),
    .frame_chip      (cw_frame_chip),
    .frame_valid     (cw_frame_valid),
    .user_code       (ft_user_code),
    .user_offset     (ft_user_offset),
    .user_write      (ft_user_write),
    .snap_x          (ct_x),
    .snap_y          (ct_y),
    .snap_k0         (ct_k0),
    .snap_valid      (ct_valid)
  );

  sic_antenna_buffer u_antenna_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cw_valid        (cw_wr_valid),
    .cw_bank         (cw_wr_bank),
    .cw_word         (cw_wr_word),
    .cw_data0        (cw_wr_data0),
    .cw_data1        (cw_wr_data1),
    .cw_ready        (ab_cw_ready),
    .bank            (seq_bank),
    .pass_kind       (seq_pass_kind),
    .rd_request      (seq_word_valid),
    .rd_word         (seq_word),
    .rsw_request     (seq_rsw_valid),
    .rsw_word        (seq_rsw_word),
    .cancel_valid    (cnc_valid),
    .cancel_word     (cnc_word),
    .cancel_value    (cnc_value),
    .rd_valid        (ab_rd_valid),
    .rd_word_out     (ab_rd_word),
    .rd_data0        (ab_rd_data0),
    .rd_data1        (ab_rd_data1),
    .wb_valid        (ab_wb_valid),
    .wb_word         (ab_wb_word),
    .wb_data0        (ab_wb_data0),
    .wb_data1        (ab_wb_data1)
  );

  sic_broadcast #(
    .CLUSTERS        (CLUSTERS)
  ) u_broadcast (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (ab_rd_valid),
    .in_word         (ab_rd_word),
    .in_data0        (ab_rd_data0),
    .in_data1        (ab_rd_data1),
    .spine_valid     (bc_spine_valid),
    .spine_word      (bc_spine_word),
    .spine_data0     (bc_spine_data0),
    .spine_data1     (bc_spine_data1),
    .cluster_valid   (bc_valid),
    .cluster_word    (bc_word),
    .cluster_data0   (bc_data0),
    .cluster_data1   (bc_data1)
  );

  // --------------------------------------------------------------------------
  //  Lanes and cancellation
  // --------------------------------------------------------------------------
  sic_lane_array #(
    .LANES           (LANES)
  ) u_lane_array (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pass_start      (seq_pass_start),
    .pass_kind       (seq_pass_kind),
    .stage           (seq_stage),
    .group           (seq_group),
    .bc_valid        (bc_valid),
    .bc_word         (bc_word),
    .bc_data0        (bc_data0),
    .bc_data1        (bc_data1),
    .finger_running  (finger_running),
    .finger_contrib  (finger_contrib),
    .finger_delay    (ft_delay),
    .code_x          (ct_x),
    .code_y          (ct_y),
    .code_k0         (ct_k0),
    .code_number     (ft_user_code),
    .estimate        (ce_h),
    .weight          (cv_w),
    .ratio           (cb_g8),
    .dec_window      (cb_dec_window),
    .dpcch_valid     (ln_dpcch_valid),
    .dpcch_symbol    (ln_dpcch_symbol),
    .dpcch_sum       (ln_dpcch_sum),
    .y_valid         (ln_y_valid),
    .y_symbol        (ln_y_symbol),
    .y_value         (ln_y_value),
    .regen_valid     (ln_regen_valid),
    .regen_word      (ln_regen_word),
    .regen           (ln_regen)
  );

  sic_canceller #(
    .LANES           (LANES)
  ) u_canceller (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .in_valid        (ln_regen_valid),
    .in_word         (ln_regen_word),
    .in_regen        (ln_regen),
    .out_valid       (cnc_valid),
    .out_word        (cnc_word),
    .out_value       (cnc_value)
  );

  // --------------------------------------------------------------------------
  //  Estimation, weights and combining
  // --------------------------------------------------------------------------
  sic_channel_est #(
    .LANES           (LANES)
  ) u_channel_est (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .proc_start      (seq_proc_start),
    .enable_snap     (ft_enable_snap),
    .finger_running  (finger_running),
    .pass_start      (seq_pass_start),
    .pass_kind       (seq_pass_kind),
    .group           (seq_group),
    .code_k0         (ct_k0),
    .slot_format     (ft_slot_format),
    .dpcch_valid     (ln_dpcch_valid),
    .dpcch_symbol    (ln_dpcch_symbol),
    .dpcch_sum       (ln_dpcch_sum),
    .estimate        (ce_h),
    .estimate_valid  (ce_valid)
  );

  sic_covariance #(
    .LANES           (LANES)
  ) u_covariance (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pass_start      (seq_pass_start),
    .pass_kind       (seq_pass_kind),
    .stage           (seq_stage),
    .group           (seq_group),
    .last_group      (seq_group == 2'(GROUPS - 1)),
    .spine_valid     (bc_spine_valid),
    .spine_word      (bc_spine_word),
    .spine_data0     (bc_spine_data0),
    .spine_data1     (bc_spine_data1),
    .wb_valid        (ab_wb_valid),
    .wb_word         (ab_wb_word),
    .wb_data0        (ab_wb_data0),
    .wb_data1        (ab_wb_data1),
    .loading         (ft_loading),
    .estimate        (ce_h),
    .finger_contrib  (finger_contrib),
    .solve_request   (seq_solve_req),
    .solve_group     (seq_solve_group),
    .solve_stage     (seq_solve_stage),
    .weight          (cv_w),
    .ratio_den       (cv_q),
    .solve_done      (cv_solve_done),
    .small_det       (cv_small_det)
  );

  sic_combiner #(
    .LANES           (LANES)
  ) u_combiner (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .pass_start      (seq_pass_start),
    .pass_kind       (seq_pass_kind),
    .stage           (seq_stage),
    .group           (seq_group),
    .word_valid      (seq_word_valid),
    .word            (seq_word),
    .user_contrib    (user_contrib),
    .sym_shift       (ft_sym_shift),
    .ratio_den       (cv_q),
    .y_valid         (ln_y_valid),
    .y_symbol        (ln_y_symbol),
    .y_value         (ln_y_value),
    .dec_window      (cb_dec_window),
    .ratio           (cb_g8),
    .ratio_done      (cb_ratio_done),
    .drain_valid     (ol_rd_valid),
    .drain_buffer    (ol_rd_buffer),
    .drain_addr0     (ol_rd_addr0),
    .drain_addr1     (ol_rd_addr1),
    .drain_data0     (cb_rd_data0),
    .drain_data1     (cb_rd_data1)
  );

  sic_output_link u_output_link (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .drain_start     (seq_drain_start),
    .user_contrib    (user_contrib),
    .abandon         (seq_abandon),
    .close_waiting   (seq_close_waiting),
    .rd_valid        (ol_rd_valid),
    .rd_buffer       (ol_rd_buffer),
    .rd_addr0        (ol_rd_addr0),
    .rd_addr1        (ol_rd_addr1),
    .rd_data0        (cb_rd_data0),
    .rd_data1        (cb_rd_data1),
    .done            (ol_done),
    .busy            (ol_busy),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .sym_user        (sym_user),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_abort       (sym_abort)
  );

  // --------------------------------------------------------------------------
  //  Control
  // --------------------------------------------------------------------------
  sic_sequencer #(
    .GROUPS          (GROUPS)
  ) u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .window_start    (cw_window_start),
    .window_done     (cw_window_done),
    .ext_ready       (cw_ext_ready),
    .fill_bank       (cw_fill_bank),
    .sync_error      (cw_sync_error),
    .ctrl_enable     (ft_ctrl_enable),
    .solve_done      (cv_solve_done),
    .ratio_done      (cb_ratio_done),
    .link_done       (ol_done),
    .link_busy       (ol_busy),
    .proc_start      (seq_proc_start),
    .busy            (seq_busy),
    .bank            (seq_bank),
    .pass_start      (seq_pass_start),
    .pass_kind       (seq_pass_kind),
    .stage           (seq_stage),
    .group           (seq_group),
    .word_valid      (seq_word_valid),
    .word            (seq_word),
    .rsw_valid       (seq_rsw_valid),
    .rsw_word        (seq_rsw_word),
    .solve_request   (seq_solve_req),
    .solve_group     (seq_solve_group),
    .solve_stage     (seq_solve_stage),
    .drain_start     (seq_drain_start),
    .abandon         (seq_abandon),
    .close_waiting   (seq_close_waiting),
    .window_completed(seq_window_done),
    .window_abandoned(seq_window_abandoned),
    .overrun         (seq_overrun)
  );

  sic_finger_table u_finger_table (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .req_async       (apb_req),
    .req_addr        (apb_addr),
    .req_write       (apb_write),
    .req_wdata       (apb_wdata),
    .ack             (ft_ack),
    .rdata           (ft_rdata),
    .err             (ft_err),
    .proc_start      (seq_proc_start),
    .busy            (seq_busy),
    .window_completed(seq_window_done),
    .window_abandoned(seq_window_abandoned),
    .sync_error      (cw_sync_error),
    .overrun         (seq_overrun),
    .frame_error     (cw_frame_error),
    .small_det       (cv_small_det),
    .frame_valid     (cw_frame_valid),
    .aligned         (cw_aligned),
    .enable_snap     (ft_enable_snap),
    .finger_delay    (ft_delay),
    .user_code       (ft_user_code),
    .user_offset     (ft_user_offset),
    .slot_format     (ft_slot_format),
    .user_write      (ft_user_write),
    .ctrl_enable     (ft_ctrl_enable),
    .sym_shift       (ft_sym_shift),
    .loading         (ft_loading),
    .irq             (ft_irq)
  );

  sic_apb_if u_apb_if (
    .pclk            (pclk),
    .rst_n           (apb_rst_sync_n),
    .core_in_reset   (~core_rst_sync_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq_out         (apb_irq),
    .req             (apb_req),
    .req_addr        (apb_addr),
    .req_write       (apb_write),
    .req_wdata       (apb_wdata),
    .ack_async       (ft_ack),
    .ack_rdata       (ft_rdata),
    .ack_err         (ft_err),
    .irq_async       (ft_irq)
  );

endmodule
