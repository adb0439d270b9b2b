// ------------------------------------------------------------------------------
// amo_context.sv
// Context table, ALU-pass scheduler and lock release
// ------------------------------------------------------------------------------

module amo_context
  import amo_pkg::*;
#(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  output logic                               next_free_valid,
  output logic [CTX_W-1:0]                   next_free_ctx,
  input  logic                               alloc_valid,
  input  logic [3:0]                         alloc_opcode,
  input  logic                               alloc_two_lines,
  input  logic [15:0]                        alloc_txid,
  input  logic [15:0]                        alloc_enables,
  input  logic [LINE_W-1:0]                  alloc_line,

  input  logic                               beat_valid,
  input  logic [CTX_W-1:0]                   beat_ctx,
  input  logic                               beat_done,
  input  logic                               beat_parity,
  input  logic                               beat_request,
  input  logic                               beat_dropped,

  input  logic                               stage_valid,
  input  logic [CTX_W-1:0]                   stage_ctx,
  input  logic                               stage_cancel,
  input  logic                               stage_two_lines,
  input  logic [LINE_W-1:0]                  stage_line,
  input  logic                               decide_valid,
  input  logic [CTX_W-1:0]                   decide_ctx,
  input  logic                               decide_grant,

  output logic                               read_push_valid,
  output logic [CTX_W-1:0]                   read_push_ctx,
  output logic [LINE_W-1:0]                  read_push_line,
  output logic                               read_push_two_lines,
  output logic                               abort_push_valid,
  output logic [CTX_W-1:0]                   abort_push_ctx,

  input  logic                               return_valid,
  input  logic [CTX_W-1:0]                   return_ctx,
  input  logic                               return_line,
  input  logic                               return_error,

  input  logic                               accept_toggle,
  input  logic [CTX_W-1:0]                   accept_ctx,
  input  logic                               accept_last,

  input  logic                               response_push_valid,
  input  logic [CTX_W-1:0]                   response_push_ctx,
  input  logic                               response_push_write,
  input  logic                               response_push_locked,
  input  logic                               write_drop,

  input  logic [NUM_CONTEXTS-1:0]            response_sent,
  input  logic                               line_free,
  input  logic                               response_free,

  output logic                               release_valid,
  output logic [CTX_W-1:0]                   release_ctx,
  input  logic                               release_ready,
  output logic                               release_done,

  output logic                               pass_valid,
  output logic [1:0]                         pass_kind,
  output logic [3:0]                         pass_opcode,
  output logic [CTX_W-1:0]                   pass_ctx,
  output logic                               pass_line,
  output logic [WORDS-1:0]                   pass_word_enable,
  output logic                               pass_token,
  output logic [2:0]                         pass_status,
  output logic                               pass_last,
  output logic                               pass_cas,
  output logic                               pass_two_lines,
  output logic                               pass_locked,

  output logic [NUM_CONTEXTS-1:0][15:0]      entry_txid,
  output logic [NUM_CONTEXTS-1:0][LINE_W-1:0] entry_line,

  output logic                               free_valid,
  output logic [5:0]                         contexts_in_use
);

  localparam int LINE_CREDIT_W     = $clog2(STAGE_LINES + 1);
  localparam int WRITE_CREDIT_W    = $clog2(WRITE_FIFO_DEPTH + 2);
  localparam int RESPONSE_CREDIT_W = $clog2(STAGE_RESPONSES + 1);
  localparam int RELEASE_PTR_W     = $clog2(STAGE_RESPONSES);

  typedef logic [NUM_CONTEXTS-1:0]   context_vector_t;
  typedef logic [2*NUM_CONTEXTS-1:0] line_vector_t;

  function automatic context_vector_t context_hot(input logic [CTX_W-1:0] ctx);
    return context_vector_t'(1) << ctx;
  endfunction

  function automatic context_vector_t first_hot(input context_vector_t vector);
    return context_vector_t'(lowest_hot(MAX_CONTEXTS'(vector)));
  endfunction

  function automatic logic [CTX_W-1:0] first_index(input context_vector_t hot);
    return hot_index(MAX_CONTEXTS'(hot));
  endfunction

  function automatic context_vector_t above_hot(input context_vector_t hot);
    context_vector_t above;
    above = hot << 1;
    for (int span = 1; span < NUM_CONTEXTS; span = span * 2) begin
      above = above | (above << span);
    end
    return above;
  endfunction

  // ----------------------------------------------------------------------------
  // Free list
  // ----------------------------------------------------------------------------

  context_vector_t  live_q;
  context_vector_t  next_free_hot_q;
  context_vector_t  alloc_hot;
  context_vector_t  free_hot;
  context_vector_t  available;
  logic [CTX_W-1:0] next_free_ctx_q;
  logic             next_free_valid_q;

  assign alloc_hot = alloc_valid ? next_free_hot_q : '0;
  assign available = ~live_q & ~alloc_hot;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_free_valid_q <= 1'b0;
      next_free_ctx_q   <= '0;
      next_free_hot_q   <= '0;
    end else begin
      next_free_valid_q <= |available;
      next_free_ctx_q   <= first_index(first_hot(available));
      next_free_hot_q   <= first_hot(available);
    end
  end

  assign next_free_valid = next_free_valid_q;
  assign next_free_ctx   = next_free_ctx_q;

  // ----------------------------------------------------------------------------
  // Entry fields
  // ----------------------------------------------------------------------------

  // Written once per request at allocation, so each entry runs on its own
  // gated clock.
  logic [NUM_CONTEXTS-1:0][3:0]  entry_opcode;
  logic [NUM_CONTEXTS-1:0]       entry_cas;
  logic [NUM_CONTEXTS-1:0]       entry_two_lines;
  logic [NUM_CONTEXTS-1:0][15:0] entry_enables;

  for (genvar ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin : g_entry
    logic              gate_enable;
    logic              entry_clk;
    logic [3:0]        opcode_q;
    logic              cas_q;
    logic              two_lines_q;
    logic [15:0]       txid_q;
    logic [15:0]       enables_q;
    logic [LINE_W-1:0] line_q;

    assign gate_enable = alloc_hot[ctx] | reset;

    amo_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      opcode_q    <= alloc_opcode;
      cas_q       <= alloc_opcode == OP_CAS;
      two_lines_q <= alloc_two_lines;
      txid_q      <= alloc_txid;
      enables_q   <= alloc_enables;
      line_q      <= alloc_line;
    end

    assign entry_opcode[ctx]    = opcode_q;
    assign entry_cas[ctx]       = cas_q;
    assign entry_two_lines[ctx] = two_lines_q;
    assign entry_txid[ctx]      = txid_q;
    assign entry_enables[ctx]   = enables_q;
    assign entry_line[ctx]      = line_q;
  end

  // ----------------------------------------------------------------------------
  // Lock decision
  // ----------------------------------------------------------------------------

  // A lookup that the lock did not grant, or for which no decision came, is
  // answered with a retry unless ingress cancelled it.
  logic decision_grant;
  logic decision_abort;

  assign decision_grant = stage_valid & ~stage_cancel & decide_valid & decide_grant;
  assign decision_abort = stage_valid & ~stage_cancel & ~(decide_valid & decide_grant);

  assign read_push_valid     = decision_grant;
  assign read_push_ctx       = stage_ctx;
  assign read_push_line      = stage_line;
  assign read_push_two_lines = stage_two_lines;
  assign abort_push_valid    = decision_abort;
  assign abort_push_ctx      = stage_ctx;

  // ----------------------------------------------------------------------------
  // Write acceptance
  // ----------------------------------------------------------------------------

  // The memory port flips its toggle at every accepted write. The event is
  // taken from its flop directly, so the release request is registered one
  // edge after the acceptance.
  logic accept_seen_q;
  logic accept_event;
  logic accept_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_seen_q <= 1'b0;
    end else begin
      accept_seen_q <= accept_toggle;
    end
  end

  assign accept_event   = accept_toggle ^ accept_seen_q;
  assign accept_release = accept_event & accept_last;

  // ----------------------------------------------------------------------------
  // Context state
  // ----------------------------------------------------------------------------

  context_vector_t decided_q;
  context_vector_t granted_q;
  context_vector_t aborted_q;
  context_vector_t dropped_q;
  context_vector_t beats_done_q;
  context_vector_t error_request_q;
  context_vector_t error_parity_q;
  context_vector_t error_memory_q;
  context_vector_t outstanding0_q;
  context_vector_t outstanding1_q;
  context_vector_t scheduled_q;
  context_vector_t released_q;
  context_vector_t responded_q;

  context_vector_t live_next;
  context_vector_t decided_next;
  context_vector_t granted_next;
  context_vector_t aborted_next;
  context_vector_t dropped_next;
  context_vector_t beats_done_next;
  context_vector_t error_request_next;
  context_vector_t error_parity_next;
  context_vector_t error_memory_next;
  context_vector_t outstanding0_next;
  context_vector_t outstanding1_next;
  context_vector_t scheduled_next;
  context_vector_t released_next;
  context_vector_t responded_next;

  context_vector_t beat_hot;
  context_vector_t stage_hot;
  context_vector_t return_hot;
  context_vector_t pick_hot;
  context_vector_t release_done_hot;

  assign beat_hot   = beat_valid ? context_hot(beat_ctx) : '0;
  assign stage_hot  = stage_valid ? context_hot(stage_ctx) : '0;
  assign return_hot = return_valid ? context_hot(return_ctx) : '0;

  always_comb begin
    live_next          = live_q;
    decided_next       = decided_q;
    granted_next       = granted_q;
    aborted_next       = aborted_q;
    dropped_next       = dropped_q;
    beats_done_next    = beats_done_q;
    error_request_next = error_request_q;
    error_parity_next  = error_parity_q;
    error_memory_next  = error_memory_q;
    outstanding0_next  = outstanding0_q;
    outstanding1_next  = outstanding1_q;
    scheduled_next     = scheduled_q;
    released_next      = released_q;
    responded_next     = responded_q;

    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      if (alloc_hot[ctx]) begin
        live_next[ctx]          = 1'b1;
        decided_next[ctx]       = 1'b0;
        granted_next[ctx]       = 1'b0;
        aborted_next[ctx]       = 1'b0;
        dropped_next[ctx]       = 1'b0;
        beats_done_next[ctx]    = 1'b0;
        error_request_next[ctx] = 1'b0;
        error_parity_next[ctx]  = 1'b0;
        error_memory_next[ctx]  = 1'b0;
        outstanding0_next[ctx]  = 1'b0;
        outstanding1_next[ctx]  = 1'b0;
        scheduled_next[ctx]     = 1'b0;
        released_next[ctx]      = 1'b0;
        responded_next[ctx]     = 1'b0;
      end else begin
        if (free_hot[ctx]) begin
          live_next[ctx] = 1'b0;
        end

        // Ingress
        if (beat_hot[ctx]) begin
          if (beat_done) begin
            beats_done_next[ctx] = 1'b1;
          end
          if (beat_parity) begin
            error_parity_next[ctx] = 1'b1;
          end
          if (beat_request) begin
            error_request_next[ctx] = 1'b1;
          end
          if (beat_dropped) begin
            dropped_next[ctx] = 1'b1;
          end
        end

        // Lock decision
        if (stage_hot[ctx]) begin
          decided_next[ctx]      = 1'b1;
          granted_next[ctx]      = decision_grant;
          aborted_next[ctx]      = decision_abort;
          outstanding0_next[ctx] = decision_grant;
          outstanding1_next[ctx] = decision_grant & stage_two_lines;
        end

        // Read data, ignored when no read is outstanding
        if (return_hot[ctx] && !return_line && outstanding0_q[ctx]) begin
          outstanding0_next[ctx] = 1'b0;
          if (return_error) begin
            error_memory_next[ctx] = 1'b1;
          end
        end
        if (return_hot[ctx] && return_line && outstanding1_q[ctx]) begin
          outstanding1_next[ctx] = 1'b0;
          if (return_error) begin
            error_memory_next[ctx] = 1'b1;
          end
        end

        // Scheduler, release and response
        if (pick_hot[ctx]) begin
          scheduled_next[ctx] = 1'b1;
        end
        if (release_done_hot[ctx]) begin
          released_next[ctx] = 1'b1;
        end
        if (response_sent[ctx]) begin
          responded_next[ctx] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      live_q          <= '0;
      decided_q       <= '0;
      granted_q       <= '0;
      aborted_q       <= '0;
      dropped_q       <= '0;
      beats_done_q    <= '0;
      error_request_q <= '0;
      error_parity_q  <= '0;
      error_memory_q  <= '0;
      outstanding0_q  <= '0;
      outstanding1_q  <= '0;
      scheduled_q     <= '0;
      released_q      <= '0;
      responded_q     <= '0;
    end else begin
      live_q          <= live_next;
      decided_q       <= decided_next;
      granted_q       <= granted_next;
      aborted_q       <= aborted_next;
      dropped_q       <= dropped_next;
      beats_done_q    <= beats_done_next;
      error_request_q <= error_request_next;
      error_parity_q  <= error_parity_next;
      error_memory_q  <= error_memory_next;
      outstanding0_q  <= outstanding0_next;
      outstanding1_q  <= outstanding1_next;
      scheduled_q     <= scheduled_next;
      released_q      <= released_next;
      responded_q     <= responded_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Lock release
  // ----------------------------------------------------------------------------

  // Every response of a lock holder queues its context here in response
  // order. A DONE entry waits for its last write to be accepted. The head is
  // moved into the request register, so the lock sees flops only, and the
  // egress sends each lock holder's response after its release has been
  // accepted. Releases and responses then run in the same order. Every push
  // is written to the queue, and an entry taken in the cycle of its push is
  // read past at once, so release_ready reaches the pointers only.
  logic [CTX_W-1:0]         release_entry_ctx   [STAGE_RESPONSES];
  logic                     release_entry_write [STAGE_RESPONSES];
  logic [RELEASE_PTR_W-1:0] release_write_ptr_q;
  logic [RELEASE_PTR_W-1:0] release_read_ptr_q;
  logic [RELEASE_PTR_W:0]   release_count_q;
  logic [3:0]               accepted_writes_q;
  logic                     release_valid_q;
  logic [CTX_W-1:0]         release_ctx_q;
  logic [CTX_W-1:0]         release_done_ctx_q;

  logic                     release_push;
  logic                     release_queued;
  logic                     head_valid;
  logic [CTX_W-1:0]         head_ctx;
  logic                     head_write;
  logic                     head_due;
  logic                     release_accept;
  logic                     release_load;

  assign release_push   = response_push_valid & response_push_locked;
  assign release_queued = release_count_q != '0;

  // Oldest entry, from the queue or else from this cycle's push
  assign head_valid = release_queued | release_push;
  assign head_ctx   = release_queued ? release_entry_ctx[release_read_ptr_q] : response_push_ctx;
  assign head_write = release_queued ? release_entry_write[release_read_ptr_q] : response_push_write;
  assign head_due   = head_valid & (~head_write | (accepted_writes_q != '0) | accept_release);

  assign release_accept = release_valid_q & release_ready;
  assign release_load   = (~release_valid_q | release_accept) & head_due;

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_entry_ctx[release_write_ptr_q]   <= response_push_ctx;
      release_entry_write[release_write_ptr_q] <= response_push_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_write_ptr_q <= '0;
      release_read_ptr_q  <= '0;
      release_count_q     <= '0;
      accepted_writes_q   <= '0;
      release_valid_q     <= 1'b0;
      release_done        <= 1'b0;
    end else begin
      release_write_ptr_q <= release_write_ptr_q + RELEASE_PTR_W'(release_push);
      release_read_ptr_q  <= release_read_ptr_q + RELEASE_PTR_W'(release_load);
      release_count_q     <= release_count_q + (RELEASE_PTR_W + 1)'(release_push) - (RELEASE_PTR_W + 1)'(release_load);
      accepted_writes_q   <= accepted_writes_q + 4'(accept_release) - 4'(release_load & head_write);
      release_valid_q     <= release_load | (release_valid_q & ~release_ready);
      release_done        <= release_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_ctx_q <= head_ctx;
    end
    if (release_accept) begin
      release_done_ctx_q <= release_ctx_q;
    end
  end

  // The context table marks the release from these registers, one edge
  // later, so release_ready reaches no context state.
  assign release_valid    = release_valid_q;
  assign release_ctx      = release_ctx_q;
  assign release_done_hot = release_done ? context_hot(release_done_ctx_q) : '0;

  // ----------------------------------------------------------------------------
  // Context free
  // ----------------------------------------------------------------------------

  // Every condition but the response is registered one cycle ahead from the
  // next state, so the free pick sees flops and this cycle's sent vector.
  context_vector_t free_wait_next;
  context_vector_t free_wait_q;
  context_vector_t free_now_q;
  context_vector_t free_candidate;

  assign free_wait_next = decided_next & beats_done_next & ~(outstanding0_next | outstanding1_next)
                        & (~granted_next | released_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_wait_q <= '0;
      free_now_q  <= '0;
    end else begin
      free_wait_q <= free_wait_next;
      free_now_q  <= free_wait_next & (dropped_next | responded_next);
    end
  end

  assign free_candidate = live_q & (free_now_q | (free_wait_q & response_sent));
  assign free_valid     = |free_candidate;
  assign free_hot       = first_hot(free_candidate);

  // Status only, so both events are registered first
  logic alloc_seen_q;
  logic free_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_seen_q    <= 1'b0;
      free_seen_q     <= 1'b0;
      contexts_in_use <= '0;
    end else begin
      alloc_seen_q <= alloc_valid;
      free_seen_q  <= free_valid;
      case ({alloc_seen_q, free_seen_q})
        2'b10:   contexts_in_use <= contexts_in_use + 6'd1;
        2'b01:   contexts_in_use <= contexts_in_use - 6'd1;
        default: contexts_in_use <= contexts_in_use;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Staging credits
  // ----------------------------------------------------------------------------

  // Every pass reserves the staging it will fill. OPERAND and COMPARE take an
  // old-data line in egress, OPERAND and SWAP take a write slot in the memory
  // port, and each request takes one response entry.
  logic [LINE_CREDIT_W-1:0]     line_credit_q;
  logic [WRITE_CREDIT_W-1:0]    write_credit_q;
  logic [RESPONSE_CREDIT_W-1:0] response_credit_q;
  logic                         line_take;
  logic                         write_take;
  logic                         response_take;
  logic [LINE_CREDIT_W-1:0]     line_credit_back;
  logic [WRITE_CREDIT_W-1:0]    write_credit_back;
  logic [RESPONSE_CREDIT_W-1:0] response_credit_back;

  // Returns are added ahead of the pick, which then only selects.
  assign line_credit_back     = line_credit_q + LINE_CREDIT_W'(line_free);
  assign write_credit_back    = write_credit_q + WRITE_CREDIT_W'(accept_event) + WRITE_CREDIT_W'(write_drop);
  assign response_credit_back = response_credit_q + RESPONSE_CREDIT_W'(response_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      line_credit_q     <= LINE_CREDIT_W'(STAGE_LINES);
      write_credit_q    <= WRITE_CREDIT_W'(WRITE_FIFO_DEPTH + 1);
      response_credit_q <= RESPONSE_CREDIT_W'(STAGE_RESPONSES);
    end else begin
      line_credit_q     <= line_take ? line_credit_back - LINE_CREDIT_W'(1) : line_credit_back;
      write_credit_q    <= write_take ? write_credit_back - WRITE_CREDIT_W'(1) : write_credit_back;
      response_credit_q <= response_take ? response_credit_back - RESPONSE_CREDIT_W'(1) : response_credit_back;
    end
  end

  // ----------------------------------------------------------------------------
  // Scheduler pick
  // ----------------------------------------------------------------------------

  // A context whose last read returns this cycle is picked straight from the
  // return, so its first pass reads the old data one edge after it is
  // written. Contexts that are ready from their registered state go first,
  // in turn from the one above the last pick, so no ready context waits
  // more than NUM_CONTEXTS - 1 picks.
  // Both vectors are registered ahead from the next state, the waiting one
  // per {ctx, line}, and each side selects its own fields, so the return
  // only meets the other side in the last 2:1 select.
  context_vector_t  ready_q;
  context_vector_t  ready_next;
  context_vector_t  failed;
  context_vector_t  ready_hot;
  context_vector_t  ready_after;
  context_vector_t  pick_after_q;
  line_vector_t     waiting_q;
  line_vector_t     waiting_next;
  logic             sequence_busy_q;
  logic             any_ready;
  logic             pick_room;
  logic             pick_ready;
  logic             pick_return;
  logic             pick;
  logic [CTX_W-1:0] pick_ctx;
  logic [3:0]       pick_opcode;
  logic             pick_two_lines;
  logic [15:0]      pick_enables;
  logic             pick_cas;
  logic             pick_error;
  logic             pick_locked;
  logic [2:0]       pick_status;

  assign failed     = error_request_q | error_parity_q | error_memory_q;
  assign ready_next = live_next & decided_next & beats_done_next & ~(outstanding0_next | outstanding1_next)
                    & ~scheduled_next & ~dropped_next & ~aborted_next;

  always_comb begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      for (int line = 0; line < 2; line++) begin
        waiting_next[2*ctx + line] = live_next[ctx] & decided_next[ctx] & beats_done_next[ctx] & ~scheduled_next[ctx]
                                   & ~(error_request_next[ctx] | error_parity_next[ctx] | error_memory_next[ctx])
                                   & (line == 0 ? outstanding0_next[ctx] & ~outstanding1_next[ctx]
                                                : outstanding1_next[ctx] & ~outstanding0_next[ctx]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q   <= '0;
      waiting_q <= '0;
    end else begin
      ready_q   <= ready_next;
      waiting_q <= waiting_next;
    end
  end

  assign any_ready   = |ready_q;
  assign ready_after = ready_q & pick_after_q;
  assign ready_hot   = (|ready_after) ? first_hot(ready_after) : first_hot(ready_q);
  assign pick_room   = ~sequence_busy_q & (line_credit_q != '0) & (write_credit_q != '0) & (response_credit_q != '0);
  assign pick_ready  = pick_room & any_ready;
  assign pick_return = pick_room & ~any_ready & return_valid & ~return_error & waiting_q[{return_ctx, return_line}];
  assign pick        = pick_ready | pick_return;
  assign pick_hot    = pick_ready ? ready_hot : (pick_return ? return_hot : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_after_q <= '0;
    end else if (pick) begin
      pick_after_q <= above_hot(pick_hot);
    end
  end

  // Fields of the picked context, selected by the one-hot vectors
  logic [3:0]  ready_opcode;
  logic        ready_two_lines;
  logic [15:0] ready_enables;
  logic [3:0]  return_opcode;
  logic        return_two_lines;
  logic [15:0] return_enables;

  always_comb begin
    ready_opcode     = '0;
    ready_two_lines  = 1'b0;
    ready_enables    = '0;
    return_opcode    = '0;
    return_two_lines = 1'b0;
    return_enables   = '0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      ready_opcode     = ready_opcode | (ready_hot[ctx] ? entry_opcode[ctx] : '0);
      ready_two_lines  = ready_two_lines | (ready_hot[ctx] & entry_two_lines[ctx]);
      ready_enables    = ready_enables | (ready_hot[ctx] ? entry_enables[ctx] : '0);
      return_opcode    = return_opcode | (return_hot[ctx] ? entry_opcode[ctx] : '0);
      return_two_lines = return_two_lines | (return_hot[ctx] & entry_two_lines[ctx]);
      return_enables   = return_enables | (return_hot[ctx] ? entry_enables[ctx] : '0);
    end
  end

  assign pick_ctx       = any_ready ? first_index(ready_hot) : return_ctx;
  assign pick_opcode    = any_ready ? ready_opcode : return_opcode;
  assign pick_two_lines = any_ready ? ready_two_lines : return_two_lines;
  assign pick_enables   = any_ready ? ready_enables : return_enables;
  assign pick_cas       = any_ready ? |(ready_hot & entry_cas) : |(return_hot & entry_cas);
  assign pick_locked    = any_ready ? |(ready_hot & granted_q) : 1'b1;

  // A returning context has no error, because that would have kept it
  // from waiting.
  assign pick_error  = |(ready_hot & failed);
  assign pick_status = (|(ready_hot & error_request_q)) ? STATUS_ERR_REQUEST :
                       (|(ready_hot & error_parity_q))  ? STATUS_ERR_PARITY  : STATUS_ERR_MEMORY;

  // ----------------------------------------------------------------------------
  // Pass sequence
  // ----------------------------------------------------------------------------

  // Passes of one request issue back to back unless staging is short. All
  // COMPARE passes of a CAS come before its first SWAP pass.
  logic [CTX_W-1:0] sequence_ctx_q;
  logic [3:0]       sequence_opcode_q;
  logic             sequence_cas_q;
  logic             sequence_two_lines_q;
  logic [15:0]      sequence_enables_q;
  logic [1:0]       sequence_step_q;
  logic [1:0]       step_kind;
  logic             step_line;
  logic             step_last;
  logic             step_room;
  logic             step_issue;

  always_comb begin
    step_kind = PASS_OPERAND;
    step_line = 1'b1;
    step_last = 1'b1;
    if (sequence_cas_q && sequence_two_lines_q) begin
      step_kind = (sequence_step_q == 2'd1) ? PASS_COMPARE : PASS_SWAP;
      step_line = sequence_step_q != 2'd2;
      step_last = sequence_step_q == 2'd3;
    end else if (sequence_cas_q) begin
      step_kind = PASS_SWAP;
      step_line = 1'b0;
    end
  end

  assign step_room  = ((step_kind == PASS_SWAP) | (line_credit_q != '0)) & ((step_kind == PASS_COMPARE) | (write_credit_q != '0));
  assign step_issue = sequence_busy_q & step_room;

  assign line_take     = (pick & ~pick_error) | (step_issue & (step_kind != PASS_SWAP));
  assign write_take    = (pick & ~pick_error & ~pick_cas) | (step_issue & (step_kind != PASS_COMPARE));
  assign response_take = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_busy_q <= 1'b0;
    end else if (step_issue) begin
      sequence_busy_q <= ~step_last;
    end else if (pick) begin
      sequence_busy_q <= ~pick_error & (pick_cas | pick_two_lines);
    end
  end

  always_ff @(posedge clk) begin
    if (step_issue) begin
      sequence_step_q <= sequence_step_q + 2'd1;
    end else if (pick) begin
      sequence_ctx_q       <= pick_ctx;
      sequence_opcode_q    <= pick_opcode;
      sequence_cas_q       <= pick_cas;
      sequence_two_lines_q <= pick_two_lines;
      sequence_enables_q   <= pick_enables;
      sequence_step_q      <= 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Pass register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
      pass_token <= 1'b0;
    end else begin
      pass_valid <= step_issue | (pick & ~pick_error);
      pass_token <= ~step_issue & pick & pick_error;
    end
  end

  always_ff @(posedge clk) begin
    if (step_issue) begin
      pass_kind        <= step_kind;
      pass_opcode      <= sequence_opcode_q;
      pass_ctx         <= sequence_ctx_q;
      pass_line        <= step_line;
      pass_word_enable <= step_line ? sequence_enables_q[15:8] : sequence_enables_q[7:0];
      pass_status      <= STATUS_DONE;
      pass_last        <= step_last;
      pass_cas         <= sequence_cas_q;
      pass_two_lines   <= sequence_two_lines_q;
      pass_locked      <= 1'b1;
    end else if (pick) begin
      pass_kind        <= pick_cas ? PASS_COMPARE : PASS_OPERAND;
      pass_opcode      <= pick_opcode;
      pass_ctx         <= pick_ctx;
      pass_line        <= 1'b0;
      pass_word_enable <= pick_enables[7:0];
      pass_status      <= pick_error ? pick_status : STATUS_DONE;
      pass_last        <= pick_error | (~pick_cas & ~pick_two_lines);
      pass_cas         <= pick_cas;
      pass_two_lines   <= pick_two_lines;
      pass_locked      <= pick_locked;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset && stage_valid) begin
      decision_present : assert (decide_valid && decide_ctx == stage_ctx);
      cancel_not_granted : assert (!(stage_cancel && decide_grant));
    end
    if (!reset && alloc_valid) begin
      context_available : assert (next_free_valid_q);
    end
    if (!reset && release_push) begin
      release_queue_room : assert (release_count_q != (RELEASE_PTR_W + 1)'(STAGE_RESPONSES));
    end
    if (!reset && accept_release && accepted_writes_q == '0 && head_valid && head_write) begin
      release_write_order : assert (accept_ctx == head_ctx);
    end
  end

endmodule
