// ============================================================================
//  sic_finger_table.sv : core-domain registers and finger tables
// ============================================================================

module sic_finger_table
  import sic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    req_async,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  output logic                    ack,
  output logic [31:0]             rdata,
  output logic                    err,

  input  logic                    proc_start,
  input  logic                    busy,
  input  logic                    window_completed,
  input  logic                    window_abandoned,
  input  logic                    sync_error,
  input  logic                    overrun,
  input  logic                    frame_error,
  input  logic                    small_det,
  input  logic                    frame_valid,
  input  logic                    aligned,

  output logic [FINGERS-1:0]      enable_snap,
  output logic [FINGERS-1:0][5:0] finger_delay,
  output logic [USERS-1:0][23:0]  user_code,
  output logic [USERS-1:0][7:0]   user_offset,
  output logic [USERS-1:0][1:0]   slot_format,
  output logic [USERS-1:0]        user_write,
  output logic                    ctrl_enable,
  output logic [4:0]              sym_shift,
  output logic [7:0]              loading,
  output logic                    irq
);

  // --------------------------------------------------------------------------
  //  Word addresses
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_CTRL          = 10'h000;
  localparam logic [9:0] ADDR_STATUS        = 10'h001;
  localparam logic [9:0] ADDR_IRQ_FLAGS     = 10'h002;
  localparam logic [9:0] ADDR_IRQ_MASK      = 10'h003;
  localparam logic [9:0] ADDR_LOADING       = 10'h004;
  localparam logic [9:0] ADDR_FINGER_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_FINGER_ACTIVE = 10'h006;
  localparam logic [9:0] ADDR_WINDOW_COUNT  = 10'h007;
  localparam logic [6:0] PAGE_USER_CODE     = 7'h08;   // 0x100
  localparam logic [6:0] PAGE_USER_TIMING   = 7'h09;   // 0x120
  localparam logic [4:0] PAGE_FINGER_DELAY  = 5'h04;   // 0x200

  localparam logic [7:0] MAX_FRAME_OFFSET   = 8'd149;
  localparam logic [4:0] RESET_SYM_SHIFT    = 5'd8;
  localparam logic [7:0] RESET_LOADING      = 8'h10;

  // --------------------------------------------------------------------------
  //  Request handshake
  // --------------------------------------------------------------------------
  // The request fields are held by the APB side while req is high, so they
  // are captured once the synchronized request is seen and used from there.
  logic        req_sync;
  logic        capture;
  logic [9:0]  address;
  logic        write;
  logic [31:0] wdata;

  sic_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      ack     <= 1'b0;
    end else begin
      capture <= req_sync && !ack && !capture;
      if (capture) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_sync && !ack && !capture) begin
      address <= req_addr[11:2];
      write   <= req_write;
      wdata   <= req_wdata;
    end
  end

  // --------------------------------------------------------------------------
  //  Decode and write rules
  // --------------------------------------------------------------------------
  logic [FINGERS-1:0] finger_enable;
  logic [FINGERS-1:0] finger_active;
  logic [FINGERS-1:0] finger_locked;
  logic [USERS-1:0]   user_locked;
  logic [2:0]         user_index;
  logic [4:0]         finger_index;
  logic               hit_user_code;
  logic               hit_user_timing;
  logic               hit_finger_delay;
  logic               mapped;
  logic               read_only;
  logic               locked;
  logic               reject;
  logic               write_accept;

  assign finger_active = busy ? enable_snap : '0;
  assign finger_locked = finger_enable | finger_active;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      user_locked[u] = |finger_locked[u*FINGERS_PER_USER +: FINGERS_PER_USER];
    end
  end

  assign user_index       = address[2:0];
  assign finger_index     = address[4:0];
  assign hit_user_code    = address[9:3] == PAGE_USER_CODE;
  assign hit_user_timing  = address[9:3] == PAGE_USER_TIMING;
  assign hit_finger_delay = address[9:5] == PAGE_FINGER_DELAY;

  assign mapped    = address[9:3] == 7'd0 || hit_user_code || hit_user_timing || hit_finger_delay;
  assign read_only = address == ADDR_STATUS || address == ADDR_FINGER_ACTIVE || address == ADDR_WINDOW_COUNT;

  always_comb begin
    locked = 1'b0;
    if (hit_user_code) begin
      locked = user_locked[user_index];
    end else if (hit_user_timing) begin
      locked = user_locked[user_index] || wdata[7:0] > MAX_FRAME_OFFSET;
    end else if (hit_finger_delay) begin
      locked = finger_locked[finger_index];
    end
  end

  assign reject       = !mapped || (write && (read_only || locked));
  assign write_accept = capture && write && !reject;

  // --------------------------------------------------------------------------
  //  Control and status registers
  // --------------------------------------------------------------------------
  logic [4:0]  ctrl_sym_shift;
  logic [7:0]  loading_value;
  logic [2:0]  irq_flags;
  logic [2:0]  irq_mask;
  logic [2:0]  irq_events;
  logic [15:0] completed_count;
  logic [15:0] abandoned_count;

  assign irq_events = {frame_error, overrun, sync_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable     <= 1'b0;
      ctrl_sym_shift  <= RESET_SYM_SHIFT;
      loading_value   <= RESET_LOADING;
      irq_flags       <= '0;
      irq_mask        <= '0;
      finger_enable   <= '0;
      completed_count <= '0;
      abandoned_count <= '0;
      irq             <= 1'b0;
    end else begin
      if (write_accept && address == ADDR_CTRL) begin
        ctrl_enable    <= wdata[0];
        ctrl_sym_shift <= wdata[12:8];
      end
      if (write_accept && address == ADDR_LOADING) begin
        loading_value <= wdata[7:0] == 8'd0 ? 8'd1 : wdata[7:0];
      end
      if (write_accept && address == ADDR_IRQ_MASK) begin
        irq_mask <= wdata[2:0];
      end
      if (write_accept && address == ADDR_FINGER_ENABLE) begin
        finger_enable <= wdata;
      end

      // A flag set in the cycle of its clear stays set.
      if (write_accept && address == ADDR_IRQ_FLAGS) begin
        irq_flags <= (irq_flags & ~wdata[2:0]) | irq_events;
      end else begin
        irq_flags <= irq_flags | irq_events;
      end

      if (window_completed) begin
        completed_count <= completed_count + 16'd1;
      end
      if (window_abandoned) begin
        abandoned_count <= abandoned_count + 16'd1;
      end

      irq <= |(irq_flags & irq_mask);
    end
  end

  // --------------------------------------------------------------------------
  //  Snapshots at processing start
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_snap <= '0;
      sym_shift   <= RESET_SYM_SHIFT;
      loading     <= RESET_LOADING;
    end else if (proc_start) begin
      enable_snap <= finger_enable;
      sym_shift   <= ctrl_sym_shift;
      loading     <= loading_value;
    end
  end

  // --------------------------------------------------------------------------
  //  User and finger tables
  // --------------------------------------------------------------------------
  // Each table runs on its own gated clock, opened for a write to it. The
  // gates are also open in reset, so that a simulation started from a random
  // state clears the tables even without a reset edge.
  logic user_clock;
  logic delay_clock;
  logic user_bank_write;
  logic delay_bank_write;

  assign user_bank_write  = !rst_n || (capture && write && (hit_user_code || hit_user_timing));
  assign delay_bank_write = !rst_n || (capture && write && hit_finger_delay);

  sic_clock_gate u_user_gate (
    .clk         (clk),
    .enable      (user_bank_write),
    .test_enable (scan_en),
    .gated_clk   (user_clock)
  );

  sic_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_bank_write),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge user_clock or negedge rst_n) begin
    if (!rst_n) begin
      user_code   <= '0;
      user_offset <= '0;
      slot_format <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        if (write_accept && hit_user_code && user_index == 3'(u)) begin
          user_code[u] <= wdata[23:0];
        end
        if (write_accept && hit_user_timing && user_index == 3'(u)) begin
          user_offset[u] <= wdata[7:0];
          slot_format[u] <= wdata[9:8];
        end
      end
    end
  end

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      finger_delay <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (write_accept && hit_finger_delay && finger_index == 5'(f)) begin
          finger_delay[f] <= wdata[5:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      user_write <= '0;
    end else begin
      for (int u = 0; u < USERS; u++) begin
        user_write[u] <= write_accept && (hit_user_code || hit_user_timing) && user_index == 3'(u);
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_user_code) begin
      read_value[23:0] = user_code[user_index];
    end else if (hit_user_timing) begin
      read_value[9:0] = {slot_format[user_index], user_offset[user_index]};
    end else if (hit_finger_delay) begin
      read_value[5:0] = finger_delay[finger_index];
    end else begin
      case (address)
        ADDR_CTRL:          read_value = {19'd0, ctrl_sym_shift, 7'd0, ctrl_enable};
        ADDR_STATUS:        read_value = {28'd0, small_det, aligned, busy, frame_valid};
        ADDR_IRQ_FLAGS:     read_value = {29'd0, irq_flags};
        ADDR_IRQ_MASK:      read_value = {29'd0, irq_mask};
        ADDR_LOADING:       read_value = {24'd0, loading_value};
        ADDR_FINGER_ENABLE: read_value = finger_enable;
        ADDR_FINGER_ACTIVE: read_value = finger_active;
        ADDR_WINDOW_COUNT:  read_value = {abandoned_count, completed_count};
        default:            read_value = '0;
      endcase
    end
  end

  // These have no reset, so that an access acknowledged just before a core
  // reset still returns its own data if the APB side completes it.
  always_ff @(posedge clk) begin
    if (capture) begin
      err   <= reject;
      rdata <= (write || reject) ? 32'd0 : read_value;
    end
  end

endmodule
