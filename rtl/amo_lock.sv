// ------------------------------------------------------------------------------
// amo_lock.sv
// Lock table with hashed banks
// ------------------------------------------------------------------------------

module amo_lock
  import amo_pkg::*;
#(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             lookup_valid,
  input  logic [CTX_W-1:0] lookup_ctx,
  input  logic             lookup_two_lines,
  input  logic [45:0]      lookup_line,
  input  logic             lookup_last,
  input  logic             lookup_cancel,
  output logic             decide_valid,
  output logic [CTX_W-1:0] decide_ctx,
  output logic             decide_grant,
  output logic [1:0]       decide_reason,
  input  logic             release_valid,
  input  logic [CTX_W-1:0] release_ctx,
  output logic             release_ready,
  output logic             clear_done,
  output logic             event_retry_same,
  output logic             event_retry_other,
  output logic             event_parity,
  output logic             event_scrub
);

  localparam int BANK_W      = 3;
  localparam int SET_W       = 6;
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_W   = 2;

  localparam logic [1:0] REASON_GRANT  = 2'd0;
  localparam logic [1:0] REASON_SAME   = 2'd1;
  localparam logic [1:0] REASON_OTHER  = 2'd2;
  localparam logic [1:0] REASON_PARITY = 2'd3;

  localparam int VALID_BIT = LOCK_TAG_W;

  // ----------------------------------------------------------------------------
  // Table clear
  // ----------------------------------------------------------------------------

  logic             clear_active;
  logic [SET_W-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_set    <= '0;
      clear_done   <= 1'b0;
    end else if (clear_active) begin
      clear_set <= clear_set + SET_W'(1);
      if (clear_set == SET_W'(LOCK_SETS - 1)) begin
        clear_active <= 1'b0;
        clear_done   <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Lookup decode
  // ----------------------------------------------------------------------------

  // Adjacent lines differ in bank bit 0, so bank N can only hold the line
  // whose bit 0 equals N[0]. That picks the set without comparing banks.
  logic [LINE_W-1:0]     lookup_next_line;
  logic [BANK_W-1:0]     lookup_bank      [2];
  logic [SET_W-1:0]      lookup_set       [2];
  logic [LOCK_TAG_W-1:0] lookup_tag       [2];
  logic [LOCK_BANKS-1:0] lookup_hit;
  logic [SET_W-1:0]      lookup_bank_set  [LOCK_BANKS];
  logic                  lookup_read;

  assign lookup_next_line = line_increment(lookup_line);

  // A header that is also its request's last beat takes no lock, so it reads
  // no bank. Every other header has a beat after it, so banks are read at
  // most every other cycle and a set-write waits at most one cycle.
  assign lookup_read = lookup_valid & ~lookup_last & ~clear_active;

  assign lookup_bank[0] = lock_bank(lookup_line);
  assign lookup_set[0]  = lock_set(lookup_line);
  assign lookup_tag[0]  = lock_tag(lookup_line);
  assign lookup_bank[1] = lock_bank(lookup_next_line);
  assign lookup_set[1]  = lock_set(lookup_next_line);
  assign lookup_tag[1]  = lock_tag(lookup_next_line);

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (bank[0] == lookup_line[0]) begin
        lookup_hit[bank]      = lookup_read & (lookup_bank[0] == BANK_W'(bank));
        lookup_bank_set[bank] = lookup_set[0];
      end else begin
        lookup_hit[bank]      = lookup_read & lookup_two_lines & (lookup_bank[1] == BANK_W'(bank));
        lookup_bank_set[bank] = lookup_set[1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Per-bank state
  // ----------------------------------------------------------------------------

  logic [LOCK_BANKS-1:0]   setwrite_valid;
  logic [SET_W-1:0]        setwrite_set     [LOCK_BANKS];
  logic [LOCK_ENTRY_W-1:0] setwrite_entry   [LOCK_BANKS];
  logic [LOCK_BANKS-1:0]   written_valid;
  logic [SET_W-1:0]        written_set      [LOCK_BANKS];
  logic [LOCK_BANKS-1:0]   scrub_valid;
  logic [SET_W-1:0]        scrub_set        [LOCK_BANKS];
  logic [SET_W-1:0]        queue_entry      [LOCK_BANKS][QUEUE_DEPTH];
  logic [POINTER_W-1:0]    queue_read       [LOCK_BANKS];
  logic [POINTER_W-1:0]    queue_write      [LOCK_BANKS];
  logic [POINTER_W:0]      queue_count      [LOCK_BANKS];
  logic [LOCK_BANKS-1:0]   queue_busy;
  logic [LOCK_BANKS-1:0]   queue_full;
  logic [SET_W-1:0]        queue_head       [LOCK_BANKS];
  logic [POINTER_W-1:0]    queue_offset     [LOCK_BANKS][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  queue_held       [LOCK_BANKS];
  logic [QUEUE_DEPTH-1:0]  queue_cancelled  [LOCK_BANKS];
  logic [QUEUE_DEPTH-1:0]  queue_live       [LOCK_BANKS];
  logic [LOCK_BANKS-1:0]   queue_head_cancelled;

  // An entry is held from its push until its pop, and live while it is held
  // and not cancelled by a grant of its slot. The offset from the read
  // pointer wraps at the queue depth.
  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      queue_busy[bank]           = queue_count[bank] != '0;
      queue_full[bank]           = queue_count[bank] == (POINTER_W + 1)'(QUEUE_DEPTH);
      queue_head[bank]           = queue_entry[bank][queue_read[bank]];
      queue_head_cancelled[bank] = queue_cancelled[bank][queue_read[bank]];
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue_offset[bank][index] = POINTER_W'(index) - queue_read[bank];
        queue_held[bank][index]   = {1'b0, queue_offset[bank][index]} < queue_count[bank];
        queue_live[bank][index]   = queue_held[bank][index] & ~queue_cancelled[bank][index];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Bank arbitration
  // ----------------------------------------------------------------------------

  // Priority per bank: clear, lookup, set-write, release, scrub. Only the
  // lookup term comes from this cycle's decode, every other term is a
  // register. Scrubs go one at a time, lowest bank first, so each is counted.
  // A cancelled release leaves the queue in its turn without a bank access,
  // and a scrub still waits for the queue to empty.
  logic [LOCK_BANKS-1:0]   scrub_turn;
  logic [LOCK_BANKS-1:0]   background_active;
  logic [SET_W-1:0]        background_set   [LOCK_BANKS];
  logic [LOCK_BANKS-1:0]   setwrite_go;
  logic [LOCK_BANKS-1:0]   release_go;
  logic [LOCK_BANKS-1:0]   scrub_go;
  logic [LOCK_BANKS-1:0]   bank_enable;
  logic [LOCK_BANKS-1:0]   bank_write;
  logic [SET_W-1:0]        bank_address     [LOCK_BANKS];
  logic [LOCK_ENTRY_W-1:0] bank_write_data  [LOCK_BANKS];
  logic [LOCK_ENTRY_W-1:0] bank_read_data   [LOCK_BANKS];

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      scrub_turn[bank] = scrub_valid[bank];
      for (int lower = 0; lower < bank; lower++) begin
        scrub_turn[bank] = scrub_turn[bank] & ~scrub_valid[lower];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      background_active[bank] = clear_active
                              | setwrite_valid[bank]
                              | (queue_busy[bank] & ~queue_head_cancelled[bank])
                              | (~queue_busy[bank] & scrub_turn[bank]);

      if (clear_active) begin
        background_set[bank] = clear_set;
      end else if (setwrite_valid[bank]) begin
        background_set[bank] = setwrite_set[bank];
      end else if (queue_busy[bank]) begin
        background_set[bank] = queue_head[bank];
      end else begin
        background_set[bank] = scrub_set[bank];
      end

      setwrite_go[bank] = ~clear_active & ~lookup_hit[bank] & setwrite_valid[bank];
      release_go[bank]  = ~clear_active & ~lookup_hit[bank] & ~setwrite_valid[bank] & queue_busy[bank];
      scrub_go[bank]    = ~clear_active & ~lookup_hit[bank] & ~setwrite_valid[bank] & ~queue_busy[bank] & scrub_turn[bank];

      bank_enable[bank]     = lookup_hit[bank] | background_active[bank];
      bank_write[bank]      = ~lookup_hit[bank] & background_active[bank];
      bank_address[bank]    = lookup_hit[bank] ? lookup_bank_set[bank] : background_set[bank];
      bank_write_data[bank] = (setwrite_valid[bank] & ~clear_active) ? setwrite_entry[bank] : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Lock banks
  // ----------------------------------------------------------------------------

  for (genvar bank = 0; bank < LOCK_BANKS; bank++) begin : g_bank
    amo_sram_lock u_sram (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // ----------------------------------------------------------------------------
  // Read stage (edge 1)
  // ----------------------------------------------------------------------------

  logic                  stage1_valid;
  logic [CTX_W-1:0]      stage1_ctx;
  logic                  stage1_two;
  logic                  stage1_lost;
  logic [BANK_W-1:0]     stage1_bank      [2];
  logic [SET_W-1:0]      stage1_set       [2];
  logic [LOCK_TAG_W-1:0] stage1_tag       [2];
  logic [1:0]            read_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
    end
  end

  // A lookup during the clear loses its banks and is refused.
  always_ff @(posedge clk) begin
    stage1_ctx  <= lookup_ctx;
    stage1_two  <= lookup_two_lines;
    stage1_lost <= clear_active;
    for (int way = 0; way < 2; way++) begin
      stage1_bank[way] <= lookup_bank[way];
      stage1_set[way]  <= lookup_set[way];
      stage1_tag[way]  <= lookup_tag[way];
    end
  end

  // ----------------------------------------------------------------------------
  // Data stage (edge 2)
  // ----------------------------------------------------------------------------

  logic                    stage2_valid;
  logic                    stage2_cancel;
  logic [CTX_W-1:0]        stage2_ctx;
  logic                    stage2_two;
  logic                    stage2_lost;
  logic [BANK_W-1:0]       stage2_bank      [2];
  logic [SET_W-1:0]        stage2_set       [2];
  logic [LOCK_TAG_W-1:0]   stage2_tag       [2];
  logic [LOCK_ENTRY_W-1:0] stage2_entry     [2];
  logic [1:0]              stage2_released;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_cancel   <= lookup_cancel;
    stage2_ctx      <= stage1_ctx;
    stage2_two      <= stage1_two;
    stage2_lost     <= stage1_lost;
    stage2_released <= read_released;
    for (int way = 0; way < 2; way++) begin
      stage2_bank[way]  <= stage1_bank[way];
      stage2_set[way]   <= stage1_set[way];
      stage2_tag[way]   <= stage1_tag[way];
      stage2_entry[way] <= bank_read_data[stage1_bank[way]];
    end
  end

  // ----------------------------------------------------------------------------
  // Held table
  // ----------------------------------------------------------------------------

  logic              held_valid [NUM_CONTEXTS][2];
  logic [BANK_W-1:0] held_bank  [NUM_CONTEXTS][2];
  logic [SET_W-1:0]  held_set   [NUM_CONTEXTS][2];

  // ----------------------------------------------------------------------------
  // Check-and-set
  // ----------------------------------------------------------------------------

  // A lookup read at edge R cannot see a set-write made at edge R+1, or one
  // still in its register at R+1. The first is caught by the written record,
  // the second by a compare with the set-write register. Both refuse only a
  // lookup of the same set. An entry whose release is queued still reads
  // valid, and the registered compare frees it.
  logic [1:0]      way_active;
  logic [1:0]      way_parity;
  logic [1:0]      way_held;
  logic [1:0]      way_same;
  logic [1:0]      way_in_flight;
  logic [1:0]      way_busy;
  logic            any_parity;
  logic            any_held;
  logic            any_same;
  logic            any_other;
  logic            grant;
  logic [1:0]      reason;
  logic            parity_found;
  logic [LOCK_TAG_W:0] setwrite_body [2];

  always_comb begin
    way_active[0] = 1'b1;
    way_active[1] = stage2_two;
    for (int way = 0; way < 2; way++) begin
      way_parity[way]    = ^stage2_entry[way];
      way_held[way]      = stage2_entry[way][VALID_BIT] & ~stage2_released[way];
      way_same[way]      = way_held[way] & (stage2_entry[way][LOCK_TAG_W-1:0] == stage2_tag[way]);
      way_in_flight[way] = written_valid[stage2_bank[way]] & (written_set[stage2_bank[way]] == stage2_set[way]);
      way_busy[way]      = setwrite_valid[stage2_bank[way]] & (setwrite_set[stage2_bank[way]] == stage2_set[way]);
    end
  end

  assign any_parity = |(way_active & way_parity);
  assign any_held   = |(way_active & way_held);
  assign any_same   = |(way_active & way_same);
  assign any_other  = |(way_active & (way_in_flight | way_busy)) | stage2_lost;

  assign grant = stage2_valid & ~stage2_cancel & ~any_parity & ~any_held & ~any_other;

  always_comb begin
    if (stage2_cancel | any_parity) begin
      reason = REASON_PARITY;
    end else if (any_same) begin
      reason = REASON_SAME;
    end else if (grant) begin
      reason = REASON_GRANT;
    end else begin
      reason = REASON_OTHER;
    end
  end

  assign parity_found = stage2_valid & ~stage2_cancel & ~stage2_lost & any_parity;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      setwrite_body[way] = {1'b1, stage2_tag[way]};
    end
  end

  // ----------------------------------------------------------------------------
  // Decision (edge 3)
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid      <= 1'b0;
      decide_ctx        <= '0;
      decide_grant      <= 1'b0;
      decide_reason     <= REASON_GRANT;
      event_retry_same  <= 1'b0;
      event_retry_other <= 1'b0;
      event_parity      <= 1'b0;
      event_scrub       <= 1'b0;
    end else begin
      decide_valid      <= stage2_valid;
      decide_ctx        <= stage2_ctx;
      decide_grant      <= grant;
      decide_reason     <= reason;
      event_retry_same  <= stage2_valid & (reason == REASON_SAME);
      event_retry_other <= stage2_valid & (reason == REASON_OTHER);
      event_parity      <= parity_found;
      event_scrub       <= |scrub_go;
    end
  end

  // ----------------------------------------------------------------------------
  // Set-write registers
  // ----------------------------------------------------------------------------

  // The way that can land in bank N is again chosen by N[0].
  logic [LOCK_BANKS-1:0] setwrite_load;
  logic [LOCK_BANKS-1:0] bank_way;

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      bank_way[bank]      = bank[0] != stage2_bank[0][0];
      setwrite_load[bank] = grant
                          & way_active[bank_way[bank]]
                          & (stage2_bank[bank_way[bank]] == BANK_W'(bank));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (reset) begin
        setwrite_valid[bank] <= 1'b0;
      end else if (setwrite_load[bank]) begin
        setwrite_valid[bank] <= 1'b1;
      end else if (setwrite_go[bank]) begin
        setwrite_valid[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (setwrite_load[bank]) begin
        setwrite_set[bank]   <= stage2_set[bank_way[bank]];
        setwrite_entry[bank] <= {^setwrite_body[bank_way[bank]], setwrite_body[bank_way[bank]]};
      end
    end
  end

  // Written record
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (reset) begin
        written_valid[bank] <= 1'b0;
      end else begin
        written_valid[bank] <= setwrite_go[bank];
      end
      written_set[bank] <= setwrite_set[bank];
    end
  end

  // ----------------------------------------------------------------------------
  // Scrub candidate
  // ----------------------------------------------------------------------------

  // The first corrupt line of a refused lookup is checked against the held
  // table one cycle after the decision. A corrupt entry that a context holds
  // is left to its release. No grant of the candidate's slot can come in that
  // cycle, because its lookup would have read the same corrupt entry.
  logic              candidate_valid;
  logic [BANK_W-1:0] candidate_bank;
  logic [SET_W-1:0]  candidate_set;
  logic              candidate_held;
  logic              candidate_way;

  assign candidate_way = ~way_parity[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= parity_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_bank <= stage2_bank[candidate_way];
    candidate_set  <= stage2_set[candidate_way];
  end

  always_comb begin
    candidate_held = 1'b0;
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      for (int way = 0; way < 2; way++) begin
        candidate_held = candidate_held
                       | (held_valid[ctx][way]
                          & (held_bank[ctx][way] == candidate_bank)
                          & (held_set[ctx][way] == candidate_set));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Scrub registers
  // ----------------------------------------------------------------------------

  // A grant of the slot cancels its pending scrub: a late scrub would clear
  // the new owner's entry after its set-write. A scrub being written this
  // edge frees the register for a new request, even for the same slot.
  logic [LOCK_BANKS-1:0] scrub_load;
  logic [LOCK_BANKS-1:0] scrub_cancel;

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      scrub_load[bank]   = candidate_valid
                         & ~candidate_held
                         & (candidate_bank == BANK_W'(bank))
                         & (~scrub_valid[bank] | scrub_go[bank]);
      scrub_cancel[bank] = setwrite_load[bank]
                         & (scrub_set[bank] == stage2_set[bank_way[bank]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (reset) begin
        scrub_valid[bank] <= 1'b0;
      end else if (scrub_load[bank]) begin
        scrub_valid[bank] <= 1'b1;
      end else if (scrub_go[bank] | scrub_cancel[bank]) begin
        scrub_valid[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (scrub_load[bank]) begin
        scrub_set[bank] <= candidate_set;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Release
  // ----------------------------------------------------------------------------

  logic [1:0]            release_way;
  logic [BANK_W-1:0]     release_bank [2];
  logic [SET_W-1:0]      release_set  [2];
  logic                  release_accept;
  logic [LOCK_BANKS-1:0] queue_push;
  logic [SET_W-1:0]      queue_push_set [LOCK_BANKS];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      release_way[way]  = held_valid[release_ctx][way];
      release_bank[way] = held_bank[release_ctx][way];
      release_set[way]  = held_set[release_ctx][way];
    end
  end

  assign release_ready  = (~release_way[0] | ~queue_full[release_bank[0]])
                        & (~release_way[1] | ~queue_full[release_bank[1]]);
  assign release_accept = release_valid & release_ready;

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (release_way[0] & (release_bank[0] == BANK_W'(bank))) begin
        queue_push[bank]     = release_accept;
        queue_push_set[bank] = release_set[0];
      end else begin
        queue_push[bank]     = release_accept & release_way[1] & (release_bank[1] == BANK_W'(bank));
        queue_push_set[bank] = release_set[1];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Release queues
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (reset) begin
        queue_read[bank]  <= '0;
        queue_write[bank] <= '0;
        queue_count[bank] <= '0;
      end else begin
        if (queue_push[bank]) begin
          queue_write[bank] <= queue_write[bank] + POINTER_W'(1);
        end
        if (release_go[bank]) begin
          queue_read[bank] <= queue_read[bank] + POINTER_W'(1);
        end
        if (queue_push[bank] & ~release_go[bank]) begin
          queue_count[bank] <= queue_count[bank] + (POINTER_W + 1)'(1);
        end else if (~queue_push[bank] & release_go[bank]) begin
          queue_count[bank] <= queue_count[bank] - (POINTER_W + 1)'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (queue_push[bank]) begin
        queue_entry[bank][queue_write[bank]] <= queue_push_set[bank];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Queued release compare
  // ----------------------------------------------------------------------------

  // Each line is compared in the read cycle with the live releases of its
  // bank, and the result is registered with the bank data, so the decision
  // takes one more gate only
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      read_released[way] = 1'b0;
      for (int bank = 0; bank < LOCK_BANKS; bank++) begin
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
          read_released[way] = read_released[way]
                             | ((stage1_bank[way] == BANK_W'(bank))
                                & queue_live[bank][index]
                                & (queue_entry[bank][index] == stage1_set[way]));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Cancel of queued releases
  // ----------------------------------------------------------------------------

  // In the first cycle of a set-write, every queued release of its slot is
  // cancelled, or its invalid write would erase the new holder's entry. The
  // holder's own release cannot be queued yet, because it follows the
  // decision by at least two cycles.
  logic [LOCK_BANKS-1:0]  setwrite_seen;
  logic [LOCK_BANKS-1:0]  setwrite_fresh;
  logic [QUEUE_DEPTH-1:0] queue_cancel [LOCK_BANKS];

  always_comb begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      setwrite_fresh[bank] = setwrite_valid[bank] & ~setwrite_seen[bank];
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        queue_cancel[bank][index] = setwrite_fresh[bank] & (queue_entry[bank][index] == setwrite_set[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < LOCK_BANKS; bank++) begin
      if (reset) begin
        setwrite_seen[bank]   <= 1'b0;
        queue_cancelled[bank] <= '0;
      end else begin
        setwrite_seen[bank]   <= setwrite_valid[bank];
        queue_cancelled[bank] <= queue_held[bank] & (queue_cancelled[bank] | queue_cancel[bank]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Held table update
  // ----------------------------------------------------------------------------

  // The held entry goes at release acceptance, while its queued clear may
  // still wait. The release queue goes ahead of the scrub, so a scrub never
  // passes a release of the same slot.
  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      for (int way = 0; way < 2; way++) begin
        if (reset) begin
          held_valid[ctx][way] <= 1'b0;
        end else if (grant && stage2_ctx == CTX_W'(ctx)) begin
          held_valid[ctx][way] <= way_active[way];
        end else if (release_accept && release_ctx == CTX_W'(ctx)) begin
          held_valid[ctx][way] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < NUM_CONTEXTS; ctx++) begin
      for (int way = 0; way < 2; way++) begin
        if (grant && stage2_ctx == CTX_W'(ctx)) begin
          held_bank[ctx][way] <= stage2_bank[way];
          held_set[ctx][way]  <= stage2_set[way];
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < LOCK_BANKS; bank++) begin
        assert (!(setwrite_load[bank] && setwrite_valid[bank]))
          else $error("two set-writes pending on bank %0d", bank);
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
          for (int other = index + 1; other < QUEUE_DEPTH; other++) begin
            if (queue_live[bank][index] && queue_live[bank][other]) begin
              assert (queue_entry[bank][index] != queue_entry[bank][other])
                else $error("two live releases of bank %0d set %0d", bank, queue_entry[bank][index]);
            end
          end
        end
      end
      if (release_valid) begin
        release_holds_locks : assert (held_valid[release_ctx][0] || held_valid[release_ctx][1])
          else $error("release of context %0d, which holds no lock", release_ctx);
      end
      if (grant) begin
        grant_holds_nothing : assert (!(held_valid[stage2_ctx][0] || held_valid[stage2_ctx][1]))
          else $error("grant to context %0d, which still holds locks", stage2_ctx);
      end
      if (lookup_valid) begin
        lookup_after_clear : assert (clear_done)
          else $error("lookup before the lock table is cleared");
        lookup_context_range : assert (int'(lookup_ctx) < NUM_CONTEXTS)
          else $error("lookup context %0d out of range", lookup_ctx);
      end
    end
  end

endmodule
