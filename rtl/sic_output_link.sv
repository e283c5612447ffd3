// ============================================================================
//  sic_output_link.sv : soft-symbol drain over the valid/ready link
// ============================================================================

module sic_output_link
  import sic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             drain_start,
  input  logic [USERS-1:0] user_contrib,
  input  logic             abandon,
  input  logic             close_waiting,

  output logic             rd_valid,
  output logic             rd_buffer,
  output logic [9:0]       rd_addr0,
  output logic [9:0]       rd_addr1,
  input  logic [7:0]       rd_data0,
  input  logic [7:0]       rd_data1,

  output logic             done,
  output logic             busy,

  output logic             sym_valid,
  input  logic             sym_ready,
  output logic [31:0]      sym_data,
  output logic [2:0]       sym_user,
  output logic             sym_first,
  output logic             sym_last,
  output logic             sym_abort
);

  localparam int FIFO_DEPTH = 4;
  localparam int LAST_WORD  = SYMBOLS / 4 - 1;

  // window_end marks the last transfer of a window, its last drain word or
  // its closing word, whose acceptance pulses done.
  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  user;
    logic        first;
    logic        last;
    logic        aborted;
    logic        window_end;
  } link_word_t;

  // --------------------------------------------------------------------------
  //  Read issue
  // --------------------------------------------------------------------------
  logic [USERS-1:0] remaining;
  logic             draining;
  logic [2:0]       user;
  logic [5:0]       word_index;
  logic             second_half;
  logic             first_pending;
  logic [2:0]       reserved;
  logic             reserve;
  logic             issue;
  logic             user_finished;
  logic [USERS-1:0] remaining_after;

  always_comb begin
    user = '0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (remaining[u]) begin
        user = 3'(u);
      end
    end
  end

  assign user_finished   = second_half && word_index == 6'(LAST_WORD);
  assign remaining_after = remaining & ~(USERS'(1) << user);
  assign reserve         = draining && !second_half && reserved < 3'(FIFO_DEPTH);
  assign issue           = reserve || (draining && second_half);

  // Tags travel beside the reads. Stage i is valid i cycles after its read,
  // so the last stage meets the read data.
  typedef struct packed {
    logic       valid;
    logic       second_half;
    logic [2:0] user;
    logic       first;
    logic       last;
    logic       window_end;
  } read_tag_t;

  read_tag_t tag_pipe [LAT_DRAIN+1];
  logic      tags_busy;

  always_comb begin
    tags_busy = 1'b0;
    for (int i = 0; i <= LAT_DRAIN; i++) begin
      tags_busy = tags_busy | tag_pipe[i].valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= '0;
      draining      <= 1'b0;
      word_index    <= '0;
      second_half   <= 1'b0;
      first_pending <= 1'b0;
      rd_valid      <= 1'b0;
      rd_buffer     <= 1'b0;
      rd_addr0      <= '0;
      rd_addr1      <= '0;
      for (int i = 0; i <= LAT_DRAIN; i++) begin
        tag_pipe[i] <= '0;
      end
    end else begin
      rd_valid <= issue;
      if (issue) begin
        rd_buffer <= user[0];
        rd_addr0  <= {user[2:1], word_index, second_half, 1'b0};
        rd_addr1  <= {user[2:1], word_index, second_half, 1'b1};
      end

      tag_pipe[0].valid       <= issue;
      tag_pipe[0].second_half <= second_half;
      tag_pipe[0].user        <= user;
      tag_pipe[0].first       <= first_pending;
      tag_pipe[0].last        <= user_finished;
      tag_pipe[0].window_end  <= user_finished && remaining_after == '0;
      for (int i = 1; i <= LAT_DRAIN; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end

      if (issue) begin
        second_half <= !second_half;
        if (second_half) begin
          first_pending <= 1'b0;
          word_index    <= word_index + 6'd1;
          if (user_finished) begin
            remaining <= remaining_after;
            draining  <= remaining_after != '0;
          end
        end
      end

      if (drain_start) begin
        remaining     <= user_contrib;
        draining      <= user_contrib != '0;
        word_index    <= '0;
        second_half   <= 1'b0;
        first_pending <= 1'b1;
      end

      // Reads in flight are dropped with the window.
      if (abandon) begin
        remaining   <= '0;
        draining    <= 1'b0;
        second_half <= 1'b0;
        rd_valid    <= 1'b0;
        for (int i = 0; i <= LAT_DRAIN; i++) begin
          tag_pipe[i].valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Word assembly and FIFO
  // --------------------------------------------------------------------------
  read_tag_t   arrival;
  logic [15:0] low_half;
  link_word_t  fifo [FIFO_DEPTH];
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;

  assign arrival   = tag_pipe[LAT_DRAIN];
  assign fifo_push = arrival.valid && arrival.second_half;

  always_ff @(posedge clk) begin
    if (arrival.valid && !arrival.second_half) begin
      low_half <= {rd_data1, rd_data0};
    end
    if (fifo_push) begin
      fifo[fifo_tail].data       <= {rd_data1, rd_data0, low_half};
      fifo[fifo_tail].user       <= arrival.user;
      fifo[fifo_tail].first      <= arrival.first;
      fifo[fifo_tail].last       <= arrival.last;
      fifo[fifo_tail].aborted    <= 1'b0;
      fifo[fifo_tail].window_end <= arrival.window_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
      reserved   <= '0;
    end else if (abandon) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
      reserved   <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      reserved   <= reserved + 3'(reserve) - 3'(fifo_pop);
    end
  end

  // --------------------------------------------------------------------------
  //  Closing words
  // --------------------------------------------------------------------------
  // Closing words wait in order of their windows. Only the head can have
  // sym_first low, because a drain starts with the link idle and so a window
  // is abandoned in its drain only while the queue is empty. The count is as
  // wide as the abandoned field of WINDOW_COUNT, so it holds the closing words
  // of 65,535 windows abandoned while the decoder stalls the link.
  logic [15:0] close_count;
  logic       close_head_first;
  logic       close_pop;
  logic       sent_any;
  logic       drain_idle;
  logic [16:0] close_count_next;

  assign drain_idle = !draining && !tags_busy && fifo_count == 0;

  always_comb begin
    close_count_next = {1'b0, close_count} - 17'(close_pop) + 17'(abandon) + 17'(close_waiting);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count      <= '0;
      close_head_first <= 1'b1;
    end else begin
      close_count <= close_count_next[16] ? 16'hffff : close_count_next[15:0];
      if (abandon && close_count == 0) begin
        close_head_first <= !sent_any;
      end else if (close_pop) begin
        close_head_first <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Source select
  // --------------------------------------------------------------------------
  logic       source_valid;
  link_word_t source_word;
  logic       source_ready;

  always_comb begin
    source_valid = 1'b0;
    source_word  = fifo[fifo_head];
    fifo_pop     = 1'b0;
    close_pop    = 1'b0;
    if (fifo_count != 0) begin
      source_valid = 1'b1;
      fifo_pop     = source_ready && !abandon;
    end else if (drain_idle && close_count != 0) begin
      source_valid           = 1'b1;
      source_word            = '0;
      source_word.first      = close_head_first;
      source_word.last       = 1'b1;
      source_word.aborted    = 1'b1;
      source_word.window_end = 1'b1;
      close_pop              = source_ready && !abandon;
    end
  end

  // --------------------------------------------------------------------------
  //  Skid buffer and port registers
  // --------------------------------------------------------------------------
  // sym_ready reaches only these registers. Everything upstream works from
  // the registered source_ready.
  link_word_t skid_word;
  logic       skid_valid;
  link_word_t port_word;
  logic       source_take;
  logic       accepted;
  logic       port_load;
  link_word_t port_next;
  logic       skid_discard;

  assign source_ready = !skid_valid;
  assign source_take  = source_valid && source_ready && !abandon;
  assign accepted     = sym_valid && sym_ready;
  assign skid_discard = abandon && !skid_word.aborted;

  always_comb begin
    port_load = 1'b0;
    port_next = source_word;
    if (skid_valid) begin
      port_load = sym_ready && !skid_discard;
      port_next = skid_word;
    end else if (!sym_valid || sym_ready) begin
      port_load = source_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_word  <= '0;
      sym_valid  <= 1'b0;
      port_word  <= '0;
      sent_any   <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= (accepted && port_word.window_end) || (drain_start && user_contrib == '0);

      if (port_load) begin
        port_word <= port_next;
      end
      if (port_load || accepted) begin
        sym_valid <= port_load;
      end

      // A drain word not yet offered is dropped with its window. A closing
      // word of an older window is kept.
      if (skid_discard) begin
        skid_valid <= 1'b0;
      end else if (skid_valid) begin
        skid_valid <= !sym_ready;
      end else if (sym_valid && !sym_ready && source_take) begin
        skid_valid <= 1'b1;
        skid_word  <= source_word;
      end

      if (drain_start || abandon || done) begin
        sent_any <= 1'b0;
      end else if (port_load && !port_next.aborted) begin
        sent_any <= 1'b1;
      end
    end
  end

  assign sym_data  = port_word.data;
  assign sym_user  = port_word.user;
  assign sym_first = port_word.first;
  assign sym_last  = port_word.last;
  assign sym_abort = port_word.aborted;

  // --------------------------------------------------------------------------
  //  Status
  // --------------------------------------------------------------------------
  assign busy = draining || tags_busy || fifo_count != 0 || skid_valid || sym_valid || close_count != 0;

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------
  // These are checked at the falling edge, after the first rising edge has
  // applied the reset.
  always_ff @(negedge clk) begin
    assert (!close_count_next[16])
      else $error("closing word queue overflow");
    assert (!(abandon && sent_any && close_count != 0))
      else $error("window abandoned in its drain behind another closing word");
  end

endmodule
