// ------------------------------------------------------------------------------
// amo_mem_port.sv
// Memory-controller read, read data and write ports
// ------------------------------------------------------------------------------

module amo_mem_port
  import amo_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  output logic              mem_rd_req_valid,
  output logic [LINE_W-1:0] mem_rd_req_addr,
  output logic [5:0]        mem_rd_req_tag,
  input  logic              mem_rd_req_ready,

  input  logic              mem_rd_valid,
  input  logic [BEAT_W-1:0] mem_rd_data,
  input  logic [5:0]        mem_rd_tag,
  input  logic              mem_rd_err,
  output logic              mem_rd_ready,

  output logic              mem_wr_valid,
  output logic [LINE_W-1:0] mem_wr_addr,
  output logic [BEAT_W-1:0] mem_wr_data,
  output logic [63:0]       mem_wr_be,
  input  logic              mem_wr_ready,

  input  logic              read_push_valid,
  input  logic [CTX_W-1:0]  read_push_ctx,
  input  logic [LINE_W-1:0] read_push_line,
  input  logic              read_push_two_lines,

  output logic              return_valid,
  output logic [CTX_W-1:0]  return_ctx,
  output logic              return_line,
  output logic              return_error,
  output logic              od_write_enable,
  output logic              od_write_clock_enable,
  output logic [5:0]        od_write_address,
  output logic [BEAT_W-1:0] od_write_data,

  input  logic              write_push_valid,
  input  logic [LINE_W-1:0] write_push_address,
  input  logic [WORDS-1:0]  write_push_words,
  input  logic [CTX_W-1:0]  write_push_ctx,
  input  logic              write_push_last,
  input  logic [BEAT_W-1:0] write_push_data,

  output logic              accept_toggle,
  output logic [CTX_W-1:0]  accept_ctx,
  output logic              accept_last,

  output logic              read_ready,
  output logic              event_stale,
  output logic              event_memory_error
);

  localparam int READ_PTR_W  = $clog2(READ_QUEUE_DEPTH);
  localparam int WRITE_PTR_W = $clog2(WRITE_FIFO_DEPTH);

  // ============================================================================
  // Read requests
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Request queue
  // ----------------------------------------------------------------------------

  // One entry per granted request, deep enough for every context, so a grant
  // never waits. An entry leaves with its first line. Line 1 of a two-line
  // request follows from the second-line registers at least one cycle later,
  // which leaves a whole cycle for the address increment.
  logic [READ_PTR_W-1:0]       read_write_ptr_q;
  logic [READ_QUEUE_DEPTH-1:0] read_head_q;
  logic [READ_PTR_W:0]         read_count_q;
  logic [CTX_W-1:0]            queue_ctx  [READ_QUEUE_DEPTH];
  logic [LINE_W-1:0]           queue_line [READ_QUEUE_DEPTH];
  logic                        queue_two  [READ_QUEUE_DEPTH];

  for (genvar entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin : g_read_entry
    logic              gate_enable;
    logic              entry_clk;
    logic [CTX_W-1:0]  ctx_q;
    logic [LINE_W-1:0] line_q;
    logic              two_q;

    assign gate_enable = (read_push_valid & (read_write_ptr_q == READ_PTR_W'(entry))) | reset;

    amo_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ctx_q  <= read_push_ctx;
      line_q <= read_push_line;
      two_q  <= read_push_two_lines;
    end

    assign queue_ctx[entry]  = ctx_q;
    assign queue_line[entry] = line_q;
    assign queue_two[entry]  = two_q;
  end

  // The head is selected by a one-hot pointer, so each pointer bit drives one
  // entry only.
  logic [CTX_W-1:0]  head_ctx;
  logic [LINE_W-1:0] head_line;
  logic              head_two;

  always_comb begin
    head_ctx  = '0;
    head_line = '0;
    head_two  = 1'b0;
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      head_ctx  = head_ctx | (read_head_q[entry] ? queue_ctx[entry] : '0);
      head_line = head_line | (read_head_q[entry] ? queue_line[entry] : '0);
      head_two  = head_two | (read_head_q[entry] & queue_two[entry]);
    end
  end

  // ----------------------------------------------------------------------------
  // Request output register
  // ----------------------------------------------------------------------------

  // mem_rd_req_ready reaches only the load enable of this register and of the
  // queue state, so a request is held until taken and sent once. Every
  // register below selects between a load value and a hold value, and neither
  // depends on the ready input.
  logic              read_load;
  logic              read_queued;
  logic              second_pending_q;
  logic              second_ready_q;
  logic [CTX_W-1:0]  second_ctx_q;
  logic [LINE_W-1:0] second_base_q;
  logic [LINE_W-1:0] second_line_q;
  logic              first_valid;
  logic [CTX_W-1:0]  first_ctx;
  logic [LINE_W-1:0] first_line;
  logic              first_two;
  logic              read_pop;
  logic              read_bypass;
  logic              read_keep;

  assign read_load   = ~mem_rd_req_valid | mem_rd_req_ready | reset;
  assign read_queued = read_count_q != '0;

  // Next line 0 to issue, from the queue head or else from this cycle's push
  assign first_valid = read_queued | read_push_valid;
  assign first_ctx   = read_queued ? head_ctx : read_push_ctx;
  assign first_line  = read_queued ? head_line : read_push_line;
  assign first_two   = read_queued ? head_two : read_push_two_lines;

  // Effect of a load
  assign read_pop    = ~second_pending_q & read_queued;
  assign read_bypass = ~second_pending_q & ~read_queued & read_push_valid;
  assign read_keep   = read_push_valid & ~read_bypass;

  logic [READ_PTR_W-1:0] write_ptr_load;
  logic [READ_PTR_W-1:0] write_ptr_hold;
  logic [READ_PTR_W:0]   count_load;
  logic [READ_PTR_W:0]   count_hold;

  assign write_ptr_load = read_write_ptr_q + READ_PTR_W'(read_keep);
  assign write_ptr_hold = read_write_ptr_q + READ_PTR_W'(read_push_valid);
  assign count_load     = read_count_q + (READ_PTR_W + 1)'(read_keep) - (READ_PTR_W + 1)'(read_pop);
  assign count_hold     = read_count_q + (READ_PTR_W + 1)'(read_push_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_rd_req_valid <= 1'b0;
      second_pending_q <= 1'b0;
      second_ready_q   <= 1'b0;
      read_write_ptr_q <= '0;
      read_head_q      <= READ_QUEUE_DEPTH'(1);
      read_count_q     <= '0;
    end else if (read_load) begin
      mem_rd_req_valid <= second_pending_q ? second_ready_q : first_valid;
      second_pending_q <= second_pending_q ? ~second_ready_q : first_valid & first_two;
      second_ready_q   <= second_pending_q & ~second_ready_q;
      read_write_ptr_q <= write_ptr_load;
      read_head_q      <= read_pop ? {read_head_q[READ_QUEUE_DEPTH-2:0], read_head_q[READ_QUEUE_DEPTH-1]} : read_head_q;
      read_count_q     <= count_load;
    end else begin
      second_ready_q   <= second_pending_q;
      read_write_ptr_q <= write_ptr_hold;
      read_count_q     <= count_hold;
    end
  end

  always_ff @(posedge clk) begin
    second_line_q <= line_increment(second_base_q);
    if (read_load) begin
      mem_rd_req_addr <= second_pending_q ? second_line_q : first_line;
      mem_rd_req_tag  <= second_pending_q ? {second_ctx_q, 1'b1} : {first_ctx, 1'b0};
      if (!second_pending_q) begin
        second_ctx_q  <= first_ctx;
        second_base_q <= first_line;
      end
    end
  end

  // ============================================================================
  // Read data
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  // Read data is never refused. Old data has its own write port in every lane
  // and the return needs no other resource, so mem_rd_ready is low only in
  // reset.
  logic              rd_valid_q;
  logic [5:0]        rd_tag_q;
  logic              rd_err_q;
  logic [BEAT_W-1:0] rd_data_q;
  logic              ready_q;
  logic              ready_seen_q;
  logic              take;

  always_ff @(posedge clk) begin
    rd_valid_q <= mem_rd_valid;
    rd_tag_q   <= mem_rd_tag;
    rd_err_q   <= mem_rd_err;
    rd_data_q  <= mem_rd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q      <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      ready_q      <= 1'b1;
      ready_seen_q <= ready_q;
    end
  end

  assign mem_rd_ready = ready_q;
  assign read_ready   = ready_q;
  assign take         = rd_valid_q & ready_seen_q & ~reset;

  // ----------------------------------------------------------------------------
  // Outstanding reads
  // ----------------------------------------------------------------------------

  // Data whose {ctx, line} has no read outstanding is dropped here, before it
  // can reach an old-data bank that a pass may be reading or the context
  // table, whose vectors end at NUM_CONTEXTS.
  logic [2*MAX_CONTEXTS-1:0] outstanding_q;
  logic [2*MAX_CONTEXTS-1:0] push_hot;
  logic [2*MAX_CONTEXTS-1:0] return_hot;
  logic                      expected;

  assign push_hot   = read_push_valid ? ((2*MAX_CONTEXTS)'({read_push_two_lines, 1'b1}) << {read_push_ctx, 1'b0}) : '0;
  assign expected   = outstanding_q[rd_tag_q];
  assign return_hot = (take & expected) ? ((2*MAX_CONTEXTS)'(1) << rd_tag_q) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q | push_hot) & ~return_hot;
    end
  end

  assign od_write_enable       = take & expected;
  assign od_write_clock_enable = take;
  assign od_write_address      = rd_tag_q;
  assign od_write_data         = rd_data_q;

  assign return_valid = take & expected;
  assign return_ctx   = rd_tag_q[5:1];
  assign return_line  = rd_tag_q[0];
  assign return_error = rd_err_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stale        <= 1'b0;
      event_memory_error <= 1'b0;
    end else begin
      event_stale        <= take & ~expected;
      event_memory_error <= take & expected & rd_err_q;
    end
  end

  // ============================================================================
  // Writes
  // ============================================================================

  // ----------------------------------------------------------------------------
  // Write staging
  // ----------------------------------------------------------------------------

  logic [WRITE_PTR_W-1:0] write_write_ptr_q;
  logic [WRITE_PTR_W-1:0] write_read_ptr_q;
  logic [WRITE_PTR_W:0]   write_count_q;
  logic [LINE_W-1:0]      staged_address [WRITE_FIFO_DEPTH];
  logic [WORDS-1:0]       staged_words   [WRITE_FIFO_DEPTH];
  logic [CTX_W-1:0]       staged_ctx     [WRITE_FIFO_DEPTH];
  logic                   staged_last    [WRITE_FIFO_DEPTH];
  logic [BEAT_W-1:0]      staged_data    [WRITE_FIFO_DEPTH];

  for (genvar entry = 0; entry < WRITE_FIFO_DEPTH; entry++) begin : g_write_entry
    logic gate_enable;
    logic entry_clk;

    assign gate_enable = (write_push_valid & (write_write_ptr_q == WRITE_PTR_W'(entry))) | reset;

    amo_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_W-1:0] address_q;
    logic [WORDS-1:0]  words_q;
    logic [CTX_W-1:0]  ctx_q;
    logic              last_q;
    logic [BEAT_W-1:0] data_q;

    always_ff @(posedge entry_clk) begin
      address_q <= write_push_address;
      words_q   <= write_push_words;
      ctx_q     <= write_push_ctx;
      last_q    <= write_push_last;
      data_q    <= write_push_data;
    end

    assign staged_address[entry] = address_q;
    assign staged_words[entry]   = words_q;
    assign staged_ctx[entry]     = ctx_q;
    assign staged_last[entry]    = last_q;
    assign staged_data[entry]    = data_q;
  end

  // ----------------------------------------------------------------------------
  // Write output register
  // ----------------------------------------------------------------------------

  // Same ready rule as the read request register.
  logic                   write_load;
  logic                   write_queued;
  logic                   write_bypass;
  logic                   write_keep;
  logic [LINE_W-1:0]      write_next_address;
  logic [WORDS-1:0]       write_next_words;
  logic [CTX_W-1:0]       write_next_ctx;
  logic                   write_next_last;
  logic [BEAT_W-1:0]      write_next_data;
  logic [CTX_W-1:0]       write_ctx_q;
  logic                   write_last_q;
  logic                   accept_toggle_q;
  logic [CTX_W-1:0]       accept_ctx_q;
  logic                   accept_last_q;

  assign write_load   = ~mem_wr_valid | mem_wr_ready | reset;
  assign write_queued = write_count_q != '0;
  assign write_bypass = ~write_queued & write_push_valid;
  assign write_keep   = write_push_valid & ~write_bypass;

  assign write_next_address = write_queued ? staged_address[write_read_ptr_q] : write_push_address;
  assign write_next_words   = write_queued ? staged_words[write_read_ptr_q]   : write_push_words;
  assign write_next_ctx     = write_queued ? staged_ctx[write_read_ptr_q]     : write_push_ctx;
  assign write_next_last    = write_queued ? staged_last[write_read_ptr_q]    : write_push_last;
  assign write_next_data    = write_queued ? staged_data[write_read_ptr_q]    : write_push_data;

  logic [WRITE_PTR_W-1:0] write_write_next;
  logic [WRITE_PTR_W-1:0] write_read_next;
  logic [WRITE_PTR_W:0]   write_count_load;
  logic [WRITE_PTR_W:0]   write_count_hold;

  assign write_write_next = (write_write_ptr_q == WRITE_PTR_W'(WRITE_FIFO_DEPTH - 1)) ? '0 : write_write_ptr_q + 1'b1;
  assign write_read_next  = (write_read_ptr_q == WRITE_PTR_W'(WRITE_FIFO_DEPTH - 1)) ? '0 : write_read_ptr_q + 1'b1;
  assign write_count_load = write_count_q + (WRITE_PTR_W + 1)'(write_keep) - (WRITE_PTR_W + 1)'(write_queued);
  assign write_count_hold = write_count_q + (WRITE_PTR_W + 1)'(write_push_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_wr_valid      <= 1'b0;
      write_write_ptr_q <= '0;
      write_read_ptr_q  <= '0;
      write_count_q     <= '0;
      accept_toggle_q   <= 1'b0;
    end else if (write_load) begin
      mem_wr_valid      <= write_queued | write_push_valid;
      accept_toggle_q   <= accept_toggle_q ^ mem_wr_valid;
      write_write_ptr_q <= write_keep ? write_write_next : write_write_ptr_q;
      write_read_ptr_q  <= write_queued ? write_read_next : write_read_ptr_q;
      write_count_q     <= write_count_load;
    end else begin
      write_write_ptr_q <= write_push_valid ? write_write_next : write_write_ptr_q;
      write_count_q     <= write_count_hold;
    end
  end

  // The accepted write's context is kept beside the toggle, because the
  // output register already holds the next write by then.
  always_ff @(posedge clk) begin
    if (write_load) begin
      mem_wr_addr   <= write_next_address;
      mem_wr_data   <= write_next_data;
      write_ctx_q   <= write_next_ctx;
      write_last_q  <= write_next_last;
      accept_ctx_q  <= write_ctx_q;
      accept_last_q <= write_last_q;
      for (int word = 0; word < WORDS; word++) begin
        mem_wr_be[8*word +: 8] <= {8{write_next_words[word]}};
      end
    end
  end

  assign accept_toggle = accept_toggle_q;
  assign accept_ctx    = accept_ctx_q;
  assign accept_last   = accept_last_q;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      read_queue_room : assert (!(read_push_valid && read_count_q == (READ_PTR_W + 1)'(READ_QUEUE_DEPTH)));
      write_staging_room : assert (!(write_push_valid && write_count_q == (WRITE_PTR_W + 1)'(WRITE_FIFO_DEPTH)));
    end
  end

endmodule
