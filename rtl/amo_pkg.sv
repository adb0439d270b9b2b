// ------------------------------------------------------------------------------
// amo_pkg.sv
// Shared sizes, opcodes and status codes
// ------------------------------------------------------------------------------

package amo_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------

  localparam int MAX_CONTEXTS  = 32;
  localparam int CTX_W         = 5;
  localparam int LINE_W        = 46;
  localparam int WORDS         = 8;
  localparam int WORD_W        = 64;
  localparam int BEAT_W        = 512;
  localparam int LOCK_BANKS    = 8;
  localparam int LOCK_SETS     = 64;
  localparam int LOCK_TAG_W    = 26;
  localparam int LOCK_ENTRY_W  = 28;
  localparam int COUNTERS      = 12;
  localparam int DRAIN_CYCLES  = 512;
  localparam int CLEAR_CYCLES  = 64;

  // ----------------------------------------------------------------------------
  // Staging sizes
  // ----------------------------------------------------------------------------

  localparam int READ_QUEUE_DEPTH = 32;
  localparam int WRITE_FIFO_DEPTH = 3;
  localparam int STAGE_LINES      = 6;
  localparam int STAGE_RESPONSES  = 8;

  // ----------------------------------------------------------------------------
  // Opcodes
  // ----------------------------------------------------------------------------

  localparam logic [3:0] OP_CAS  = 4'd0;
  localparam logic [3:0] OP_SWAP = 4'd1;
  localparam logic [3:0] OP_ADD  = 4'd2;
  localparam logic [3:0] OP_SMIN = 4'd3;
  localparam logic [3:0] OP_SMAX = 4'd4;
  localparam logic [3:0] OP_UMIN = 4'd5;
  localparam logic [3:0] OP_UMAX = 4'd6;
  localparam logic [3:0] OP_AND  = 4'd7;
  localparam logic [3:0] OP_OR   = 4'd8;
  localparam logic [3:0] OP_XOR  = 4'd9;

  // ----------------------------------------------------------------------------
  // Response status
  // ----------------------------------------------------------------------------

  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_CAS_FAIL    = 3'd1;
  localparam logic [2:0] STATUS_RETRY       = 3'd2;
  localparam logic [2:0] STATUS_ERR_PARITY  = 3'd3;
  localparam logic [2:0] STATUS_ERR_REQUEST = 3'd4;
  localparam logic [2:0] STATUS_ERR_MEMORY  = 3'd5;

  // ----------------------------------------------------------------------------
  // ALU pass kinds
  // ----------------------------------------------------------------------------

  localparam logic [1:0] PASS_OPERAND = 2'd0;
  localparam logic [1:0] PASS_COMPARE = 2'd1;
  localparam logic [1:0] PASS_SWAP    = 2'd2;

  // ----------------------------------------------------------------------------
  // Event counter numbers
  // ----------------------------------------------------------------------------

  localparam int EVENT_REQUEST      = 0;
  localparam int EVENT_DONE         = 1;
  localparam int EVENT_CAS_FAIL     = 2;
  localparam int EVENT_RETRY_SAME   = 3;
  localparam int EVENT_RETRY_OTHER  = 4;
  localparam int EVENT_HEADER_DROP  = 5;
  localparam int EVENT_OPERAND_PAR  = 6;
  localparam int EVENT_ILLEGAL      = 7;
  localparam int EVENT_MEMORY_ERR   = 8;
  localparam int EVENT_LOCK_PARITY  = 9;
  localparam int EVENT_STALE_READ   = 10;
  localparam int EVENT_SCRUB        = 11;

  // ----------------------------------------------------------------------------
  // Lock hash
  // ----------------------------------------------------------------------------

  function automatic logic [1:0] lock_fold2(input logic [LINE_W-1:0] line);
    logic [1:0] fold;
    fold = 2'b00;
    for (int chunk = 0; chunk < 21; chunk++) begin
      fold = fold ^ line[3 + 2*chunk +: 2];
    end
    fold = fold ^ {1'b0, line[45]};
    return fold;
  endfunction

  function automatic logic [2:0] lock_bank(input logic [LINE_W-1:0] line);
    return {line[2:1] ^ lock_fold2(line), line[0]};
  endfunction

  function automatic logic [5:0] lock_set(input logic [LINE_W-1:0] line);
    logic [5:0] fold;
    fold = 6'b0;
    for (int chunk = 0; chunk < 7; chunk++) begin
      fold = fold ^ line[3 + 6*chunk +: 6];
    end
    fold = fold ^ {5'b0, line[45]};
    return fold;
  endfunction

  function automatic logic [LOCK_TAG_W-1:0] lock_tag(input logic [LINE_W-1:0] line);
    return line[28:3];
  endfunction

  // ----------------------------------------------------------------------------
  // Line addresses
  // ----------------------------------------------------------------------------

  // A + 1 mod 2^46 with every carry as its own AND over the bits below, so
  // synthesis builds trees instead of a ripple chain.
  function automatic logic [LINE_W-1:0] line_increment(input logic [LINE_W-1:0] line);
    logic [LINE_W-1:0] below;
    logic [LINE_W-1:0] carry;
    for (int bit_index = 0; bit_index < LINE_W; bit_index++) begin
      below            = (LINE_W'(1) << bit_index) - LINE_W'(1);
      carry[bit_index] = &(line | ~below);
    end
    return line ^ carry;
  endfunction

  // ----------------------------------------------------------------------------
  // Context vectors
  // ----------------------------------------------------------------------------

  // Lowest set bit as a one-hot vector. The OR of all lower bits is a
  // five-level prefix tree.
  function automatic logic [MAX_CONTEXTS-1:0] lowest_hot(input logic [MAX_CONTEXTS-1:0] vector);
    logic [MAX_CONTEXTS-1:0] below;
    below = vector << 1;
    for (int span = 1; span < MAX_CONTEXTS; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  function automatic logic [CTX_W-1:0] hot_index(input logic [MAX_CONTEXTS-1:0] hot);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int slot = 0; slot < MAX_CONTEXTS; slot++) begin
      index = index | (hot[slot] ? CTX_W'(slot) : '0);
    end
    return index;
  endfunction

endpackage
