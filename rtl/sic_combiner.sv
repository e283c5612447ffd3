// ============================================================================
//  sic_combiner.sv : finger alignment, decisions, ratio and decision buffers
// ============================================================================

module sic_combiner
  import sic_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pass_start,
  input  logic [1:0]                      pass_kind,
  input  logic [1:0]                      stage,
  input  logic [1:0]                      group,
  input  logic                            word_valid,
  input  logic [9:0]                      word,
  input  logic [USERS-1:0]                user_contrib,
  input  logic [4:0]                      sym_shift,
  input  logic [USERS-1:0][Q_W-1:0]       ratio_den,
  input  logic [LANES-1:0]                y_valid,
  input  logic [LANES-1:0][7:0]           y_symbol,
  input  logic [LANES-1:0][Y_W-1:0]       y_value,
  output logic [LANES/4-1:0][16:0][3:0]   dec_window,
  output logic [USERS-1:0][G8_W-1:0]      ratio,
  output logic                            ratio_done,
  input  logic                            drain_valid,
  input  logic                            drain_buffer,
  input  logic [9:0]                      drain_addr0,
  input  logic [9:0]                      drain_addr1,
  output logic [7:0]                      drain_data0,
  output logic [7:0]                      drain_data1
);

  localparam int SLOTS  = LANES / 4;
  localparam int WINDOW = 17;

  // --------------------------------------------------------------------------
  //  Close timing
  // --------------------------------------------------------------------------
  // A lane reports symbol q at most Y_LATENCY_MAX cycles after the word that
  // completes its chip 4q+3 reaches it, which is word 2q+33 at delay 63. The
  // report is held one cycle and may wait one more for its port, so a user's
  // sum is closed at stream position 2q + CLOSE_OFFSET. The spread between the
  // fastest and the slowest report sets the number of partial sums: symbol
  // q + SUMS must not open before symbol q closes.
  localparam int Y_LATENCY_MIN = 4;
  localparam int Y_LATENCY_MAX = 4;
  localparam int CLOSE_OFFSET  = 33 + LAT_BCAST + Y_LATENCY_MAX + 3;
  localparam int SUMS          = (CLOSE_OFFSET - LAT_BCAST - Y_LATENCY_MIN - 1) / 2;
  localparam int INDEX_W       = $clog2(SUMS);
  localparam int CLOSE_LAST    = CLOSE_OFFSET + 2 * (SYMBOLS - 1);
  localparam int HISTORY_TAP   = (CLOSE_OFFSET - LAT_BCAST + 1) / 2;
  localparam int POSITION_LAST = CLOSE_LAST + 1;

  localparam int MAGNITUDE_W = YU_W + 8;
  localparam int DIVIDE_W    = Q_W + 11;

  // --------------------------------------------------------------------------
  //  Slot and buffer mapping
  // --------------------------------------------------------------------------
  function automatic int slot_buffer(input logic [1:0] g, input int slot);
    slot_buffer = (int'(g) * SLOTS + slot) % 2;
  endfunction

  function automatic int buffer_slot(input logic [1:0] g, input int buffer, input int order);
    buffer_slot = ((buffer + int'(g) * SLOTS) % 2) + 2 * order;
  endfunction

  function automatic logic slot_present(input logic [1:0] g, input int slot);
    slot_present = (slot < SLOTS) && (int'(g) * SLOTS + slot < USERS);
  endfunction

  function automatic logic [2:0] slot_user(input logic [1:0] g, input int slot);
    slot_user = 3'(int'(g) * SLOTS + slot);
  endfunction

  function automatic logic [1:0] slot_pair(input logic [1:0] g, input int slot);
    slot_pair = 2'((int'(g) * SLOTS + slot) / 2);
  endfunction

  // --------------------------------------------------------------------------
  //  Stream delay
  // --------------------------------------------------------------------------
  logic [3:0]      stream_valid_d;
  logic [3:0][9:0] stream_word_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid_d <= '0;
      stream_word_d  <= '0;
    end else begin
      stream_valid_d <= {stream_valid_d[2:0], word_valid};
      stream_word_d  <= {stream_word_d[2:0], word};
    end
  end

  // --------------------------------------------------------------------------
  //  Decision buffers
  // --------------------------------------------------------------------------
  logic [1:0]      port0_enable;
  logic [1:0]      port0_write;
  logic [1:0][9:0] port0_address;
  logic [1:0][7:0] port0_data;
  logic [1:0][7:0] port0_read;
  logic [1:0]      port1_enable;
  logic [1:0][9:0] port1_address;
  logic [1:0][7:0] port1_read;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sic_sram_1024x8 u_buffer (
      .clk    (clk),
      .en0    (port0_enable[b]),
      .we0    (port0_write[b]),
      .addr0  (port0_address[b]),
      .din0   (port0_data[b]),
      .dout0  (port0_read[b]),
      .en1    (port1_enable[b]),
      .addr1  (port1_address[b]),
      .dout1  (port1_read[b])
    );
  end

  // --------------------------------------------------------------------------
  //  Window reads
  // --------------------------------------------------------------------------
  // Word p reads symbol p/2 of the buffer's first user on even words and of
  // its second user on odd words, so each buffer's read port is busy every
  // cycle of the stream. Stage 1 starts from zero decisions and reads nothing.
  logic            reads_on;
  logic [1:0]      read_request;
  logic [1:0][9:0] read_address;

  assign reads_on = (pass_kind == PASS_C) || (pass_kind == PASS_B && stage != 2'd0);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      int slot;
      slot = buffer_slot(group, b, int'(word[0]));
      read_request[b] = word_valid && reads_on && !word[9] && slot_present(group, slot);
      read_address[b] = {slot_pair(group, slot), word[8:1]};
    end
  end

  logic [1:0][2:0] read_request_d;
  logic [1:0]      hold_valid;
  logic [1:0][7:0] hold_data;
  logic [2:0]      drain_buffer_d;
  logic            drain_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request_d <= '0;
      hold_valid     <= '0;
      hold_data      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_request_d[b] <= {read_request_d[b][1:0], read_request[b]};
        if (pass_start) begin
          hold_valid[b] <= 1'b0;
        end else if (stream_valid_d[2] && !stream_word_d[2][0]) begin
          hold_valid[b] <= read_request_d[b][2];
          hold_data[b]  <= port1_read[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Decision window
  // --------------------------------------------------------------------------
  function automatic logic [3:0] window_value(input logic [7:0] entry, input logic change);
    window_value = change ? entry[7:4] - entry[3:0] : entry[7:4];
  endfunction

  logic [SLOTS-1:0][3:0] incoming;
  logic                  window_shift;

  assign window_shift = stream_valid_d[3] && !stream_word_d[3][0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic b;
      b = 1'(slot_buffer(group, s));
      incoming[s] = '0;
      if (s < 2) begin
        if (hold_valid[b]) begin
          incoming[s] = window_value(hold_data[b], pass_kind == PASS_C);
        end
      end else begin
        if (read_request_d[b][2]) begin
          incoming[s] = window_value(port1_read[b], pass_kind == PASS_C);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_window <= '0;
    end else if (window_shift) begin
      for (int s = 0; s < SLOTS; s++) begin
        dec_window[s][0] <= incoming[s];
        for (int j = 1; j < WINDOW; j++) begin
          dec_window[s][j] <= (stream_word_d[3] == 10'd0) ? 4'd0 : dec_window[s][j-1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Pass B position
  // --------------------------------------------------------------------------
  // The position follows the stream word by word and runs on past word 543
  // until the last symbol is closed.
  logic       position_running;
  logic [9:0] position;
  logic [1:0] pass_group;
  logic [1:0] pass_stage;
  logic       pass_b_first;

  assign pass_b_first = word_valid && word == 10'd0 && pass_kind == PASS_B;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_running <= 1'b0;
      position         <= '0;
      pass_group       <= '0;
      pass_stage       <= '0;
    end else if (pass_b_first) begin
      position_running <= 1'b1;
      position         <= 10'd1;
      pass_group       <= group;
      pass_stage       <= stage;
    end else if (position_running) begin
      position <= position + 10'd1;
      if (position == 10'(POSITION_LAST)) begin
        position_running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Close sequence
  // --------------------------------------------------------------------------
  // Closes run on their own counter with their own group, because in the
  // final stage the next pass B starts while the last symbols of this one are
  // still being closed. Its first report comes well after the last close.
  logic       closing;
  logic       close_wait;
  logic       close_now;
  logic       close_newest;
  logic [7:0] close_symbol;
  logic [1:0] close_group;
  logic [1:0] close_stage;

  assign close_now = closing && !close_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing      <= 1'b0;
      close_wait   <= 1'b0;
      close_newest <= 1'b0;
      close_symbol <= '0;
      close_group  <= '0;
      close_stage  <= '0;
    end else begin
      if (position_running && position == 10'(CLOSE_OFFSET - 1)) begin
        closing      <= 1'b1;
        close_wait   <= 1'b0;
        close_newest <= 1'b1;
        close_symbol <= '0;
        close_group  <= pass_group;
        close_stage  <= pass_stage;
      end else if (closing) begin
        close_wait <= !close_wait;
        if (close_now) begin
          close_symbol <= close_symbol + 8'd1;
          if (close_symbol == 8'(SYMBOLS - 1)) begin
            closing <= 1'b0;
          end
        end
      end
      if (pass_b_first) begin
        close_newest <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Previous decisions
  // --------------------------------------------------------------------------
  // The window stops with the stream, but closes run on, so the add-back
  // decisions are kept a second time for the entry writes. A following pass B
  // restarts the position and shifts this copy, which is harmless because
  // only the final stage is followed by a pass B and it writes soft symbols.
  logic [SLOTS-1:0][HISTORY_TAP:0][1:0] history;
  logic                                 history_shift;

  assign history_shift = position_running && position >= 10'(LAT_BCAST - 1)
                      && !position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (history_shift) begin
      for (int s = 0; s < SLOTS; s++) begin
        history[s][0] <= stream_valid_d[3] ? incoming[s][1:0] : 2'd0;
        for (int j = 1; j <= HISTORY_TAP; j++) begin
          history[s][j] <= history[s][j-1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Report holding
  // --------------------------------------------------------------------------
  // A lane reports at most once every two cycles, so two lanes can share one
  // accumulation port and a report waits at most one cycle.
  logic [LANES-1:0]              held;
  logic [LANES-1:0]              aged;
  logic [LANES-1:0][INDEX_W-1:0] held_index;
  logic [LANES-1:0][7:0]         held_symbol;
  logic [LANES-1:0][Y_W-1:0]     held_value;
  logic [LANES-1:0]              taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      aged <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (y_valid[l]) begin
          held[l] <= 1'b1;
          aged[l] <= 1'b0;
        end else if (taken[l]) begin
          held[l] <= 1'b0;
        end else if (held[l]) begin
          aged[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (y_valid[l]) begin
        held_index[l]  <= INDEX_W'(int'(y_symbol[l]) % SUMS);
        held_symbol[l] <= y_symbol[l];
        held_value[l]  <= y_value[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Partial sums
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0][1:0]               port_valid;
  logic [SLOTS-1:0][1:0][INDEX_W-1:0]  port_index;
  logic [SLOTS-1:0][1:0][7:0]          port_symbol;
  logic [SLOTS-1:0][1:0][YU_W-1:0]     port_value;
  logic [SLOTS-1:0][1:0][YU_W-1:0]     port_update;
  logic [SLOTS-1:0]                    port_same;
  logic [INDEX_W-1:0]                  close_index;
  logic [YU_W-1:0]                     sums [SLOTS][SUMS];

  always_comb begin
    taken = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 2; p++) begin
        int             first;
        int             second;
        logic           pick_second;
        logic [Y_W-1:0] picked;
        first       = 4 * s + 2 * p;
        second      = first + 1;
        pick_second = held[second] && (!held[first] || (aged[second] && !aged[first]));
        taken[first]  = held[first] && !pick_second;
        taken[second] = pick_second;
        port_valid[s][p]  = held[first] || held[second];
        port_index[s][p]  = pick_second ? held_index[second] : held_index[first];
        port_symbol[s][p] = pick_second ? held_symbol[second] : held_symbol[first];
        picked            = pick_second ? held_value[second] : held_value[first];
        port_value[s][p]  = {{(YU_W - Y_W){picked[Y_W-1]}}, picked};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [YU_W-1:0] base0;
      logic [YU_W-1:0] base1;
      port_same[s] = port_valid[s][0] && port_valid[s][1]
                  && port_index[s][0] == port_index[s][1];
      base0 = (close_now && port_index[s][0] == close_index) ? '0 : sums[s][port_index[s][0]];
      base1 = (close_now && port_index[s][1] == close_index) ? '0 : sums[s][port_index[s][1]];
      port_update[s][0] = base0 + port_value[s][0] + (port_same[s] ? port_value[s][1] : '0);
      port_update[s][1] = base1 + port_value[s][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int i = 0; i < SUMS; i++) begin
          sums[s][i] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int i = 0; i < SUMS; i++) begin
          if (port_valid[s][0] && int'(port_index[s][0]) == i) begin
            sums[s][i] <= port_update[s][0];
          end else if (port_valid[s][1] && !port_same[s] && int'(port_index[s][1]) == i) begin
            sums[s][i] <= port_update[s][1];
          end else if (close_now && int'(close_index) == i) begin
            sums[s][i] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_index <= '0;
    end else if (!closing) begin
      close_index <= '0;
    end else if (close_now) begin
      close_index <= (close_index == INDEX_W'(SUMS - 1)) ? '0 : close_index + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  //  Close pipeline
  // --------------------------------------------------------------------------
  logic                       decide_valid;
  logic [7:0]                 decide_symbol;
  logic [SLOTS-1:0][YU_W-1:0] user_sum;
  logic                       write_valid;
  logic [7:0]                 write_symbol;
  logic [SLOTS-1:0][7:0]      entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid  <= 1'b0;
      decide_symbol <= '0;
      write_valid   <= 1'b0;
      write_symbol  <= '0;
    end else begin
      decide_valid  <= close_now;
      decide_symbol <= close_symbol;
      write_valid   <= decide_valid;
      write_symbol  <= decide_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      for (int s = 0; s < SLOTS; s++) begin
        user_sum[s] <= sums[s][close_index];
      end
    end
  end

  function automatic logic [7:0] soft_symbol(input logic [YU_W-1:0] sum, input logic [4:0] shift);
    logic signed [YU_W-1:0] scaled;
    scaled = $signed(sum) >>> shift;
    if (scaled > $signed(YU_W'(127))) begin
      soft_symbol = 8'd127;
    end else if (scaled < -$signed(YU_W'(128))) begin
      soft_symbol = 8'h80;
    end else begin
      soft_symbol = scaled[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [3:0] decision;
        logic [3:0] previous;
        decision = '0;
        if (user_contrib[slot_user(close_group, s)]) begin
          decision = user_sum[s][YU_W-1] ? 4'hf : 4'h1;
        end
        previous = {{2{history[s][HISTORY_TAP][1]}}, history[s][HISTORY_TAP]};
        if (close_stage == STAGE_FINAL) begin
          entry[s] <= soft_symbol(user_sum[s], sym_shift);
        end else begin
          entry[s] <= {decision, previous};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Entry writes
  // --------------------------------------------------------------------------
  // Both users of one buffer close in the same cycle. The first is written at
  // once and the second one cycle later.
  logic [1:0]      first_write;
  logic [1:0][9:0] first_address;
  logic [1:0][7:0] first_data;
  logic [1:0]      pending_valid;
  logic [1:0][9:0] pending_address;
  logic [1:0][7:0] pending_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      int slot;
      slot = buffer_slot(close_group, b, 0);
      first_write[b]   = write_valid && slot_present(close_group, slot);
      first_address[b] = {slot_pair(close_group, slot), write_symbol};
      first_data[b]    = entry[slot[1:0]];
    end
  end

  logic [1:0]      second_write;
  logic [1:0][9:0] second_address;
  logic [1:0][7:0] second_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      int slot;
      slot = buffer_slot(close_group, b, 1);
      second_write[b]   = write_valid && slot_present(close_group, slot);
      second_address[b] = {slot_pair(close_group, slot), write_symbol};
      second_data[b]    = (slot < SLOTS) ? entry[slot[1:0]] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid   <= '0;
      pending_address <= '0;
      pending_data    <= '0;
    end else begin
      pending_valid   <= second_write;
      pending_address <= second_address;
      pending_data    <= second_data;
    end
  end

  // --------------------------------------------------------------------------
  //  Buffer ports
  // --------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic drain_here;
      logic write_here;
      drain_here = drain_valid && drain_buffer == b[0];
      write_here = first_write[b] || pending_valid[b];
      port0_enable[b]  = write_here || drain_here;
      port0_write[b]   = write_here;
      port0_address[b] = first_write[b] ? first_address[b]
                       : pending_valid[b] ? pending_address[b] : drain_addr0;
      port0_data[b]    = first_write[b] ? first_data[b] : pending_data[b];
      port1_enable[b]  = read_request[b] || drain_here;
      port1_address[b] = read_request[b] ? read_address[b] : drain_addr1;
    end
  end

  // --------------------------------------------------------------------------
  //  Drain
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_buffer_d <= '0;
    end else begin
      drain_buffer_d <= {drain_buffer_d[1:0], drain_buffer};
    end
  end

  assign drain_select = drain_buffer_d[2];

  assign drain_data0 = port0_read[drain_select];
  assign drain_data1 = port1_read[drain_select];

  // --------------------------------------------------------------------------
  //  Amplitude ratio
  // --------------------------------------------------------------------------
  // The sum of magnitudes doubles as the remainder of a restoring division.
  // Bit 7 of the quotient marks a ratio of 128 or more, which saturates.
  logic                              ratio_pass;
  logic [SLOTS-1:0][MAGNITUDE_W-1:0] magnitude;
  logic [SLOTS-1:0][7:0]             quotient;
  logic                              divide_load;
  logic                              divide_step;
  logic                              divide_finish;
  logic [2:0]                        divide_bit;

  assign ratio_pass = close_stage == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_load   <= 1'b0;
      divide_step   <= 1'b0;
      divide_finish <= 1'b0;
      divide_bit    <= '0;
    end else begin
      divide_load   <= close_now && ratio_pass && close_symbol == 8'(SYMBOLS - 1);
      divide_finish <= divide_step && divide_bit == 3'd0;
      if (divide_load) begin
        divide_step <= 1'b1;
        divide_bit  <= 3'd7;
      end else if (divide_step) begin
        divide_bit <= divide_bit - 3'd1;
        if (divide_bit == 3'd0) begin
          divide_step <= 1'b0;
        end
      end
    end
  end

  logic [SLOTS-1:0][Q_W-1:0]      slot_den;
  logic [SLOTS-1:0][2:0]          ratio_user;
  logic [SLOTS-1:0][YU_W-1:0]     size;
  logic [SLOTS-1:0][DIVIDE_W-1:0] divisor;
  logic [SLOTS-1:0][DIVIDE_W-1:0] remainder;
  logic [SLOTS-1:0][G8_W-1:0]     slot_ratio;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ratio_user[s] = slot_user(close_group, s);
      slot_den[s]   = ratio_den[ratio_user[s]];
      size[s]       = user_sum[s][YU_W-1] ? -user_sum[s] : user_sum[s];
      divisor[s]    = DIVIDE_W'(slot_den[s]) << ({1'b0, divide_bit} + 4'd3);
      remainder[s]  = DIVIDE_W'(magnitude[s]);
      if (slot_den[s][Q_W-1] || slot_den[s] == '0) begin
        slot_ratio[s] = '0;
      end else if (quotient[s][7]) begin
        slot_ratio[s] = 7'd127;
      end else begin
        slot_ratio[s] = quotient[s][6:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      quotient  <= '0;
    end else if (position_running && position == 10'(CLOSE_OFFSET - 1)) begin
      magnitude <= '0;
      quotient  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (decide_valid && ratio_pass && user_contrib[slot_user(close_group, s)]) begin
          magnitude[s] <= magnitude[s] + MAGNITUDE_W'(size[s]);
        end else if (divide_step && remainder[s] >= divisor[s]) begin
          magnitude[s]            <= MAGNITUDE_W'(remainder[s] - divisor[s]);
          quotient[s][divide_bit] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio      <= '0;
      ratio_done <= 1'b0;
    end else begin
      ratio_done <= 1'b0;
      if (divide_finish) begin
        ratio_done <= 1'b1;
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_present(close_group, s)) begin
            ratio[ratio_user[s]] <= slot_ratio[s];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Protocol checks
  // --------------------------------------------------------------------------
  logic [8:0] closed_count;
  logic       checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  logic [8:0] report_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_count <= '0;
    end else if (position_running && position == 10'(CLOSE_OFFSET - 1)) begin
      closed_count <= '0;
    end else if (close_now) begin
      closed_count <= closed_count + 9'd1;
    end
  end

  // Reports of a pass B that has not begun to close count from symbol 0.
  assign report_floor = closing ? closed_count + 9'(close_now)
                      : close_newest ? 9'(SYMBOLS) : 9'd0;

  always_ff @(posedge clk) begin
    if (checking) begin
      for (int l = 0; l < LANES; l++) begin
        assert (!(y_valid[l] && held[l] && !taken[l]))
          else $error("lane %0d reported twice within two cycles", l);
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int p = 0; p < 2; p++) begin
          if (port_valid[s][p] && !(p == 1 && port_same[s])) begin
            assert (9'(port_symbol[s][p]) >= report_floor
                    && 9'(port_symbol[s][p]) < report_floor + 9'(SUMS))
              else $error("symbol %0d reported outside its partial sum lifetime",
                          port_symbol[s][p]);
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        assert (!(drain_valid && drain_buffer == b[0]
                  && (read_request[b] || first_write[b] || pending_valid[b])))
          else $error("drain read during a pass on buffer %0d", b);
      end
      assert (!(pass_b_first && closing && close_stage != STAGE_FINAL))
        else $error("pass B started while a pass B of stage %0d was closing", close_stage + 1);
    end
  end

endmodule
