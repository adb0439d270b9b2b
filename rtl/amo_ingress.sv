// ------------------------------------------------------------------------------
// amo_ingress.sv
// Fabric ingress, beat sequencing and credit return
// ------------------------------------------------------------------------------

module amo_ingress
  import amo_pkg::*;
#(
  parameter int NUM_CONTEXTS = 32
) (
  input  logic              clk,
  input  logic              reset,

  input  logic              fab_rx_valid,
  input  logic              fab_rx_last,
  input  logic [BEAT_W-1:0] fab_rx_data,
  input  logic [63:0]       fab_rx_par,
  output logic              fab_rx_credit,
  output logic              fab_link_up,

  input  logic              clear_done,
  input  logic              read_ready,
  input  logic              free_valid,
  output logic              link_up,

  input  logic              next_free_valid,
  input  logic [CTX_W-1:0]  next_free_ctx,
  output logic              alloc_valid,
  output logic [3:0]        alloc_opcode,
  output logic              alloc_two_lines,
  output logic [15:0]       alloc_txid,
  output logic [15:0]       alloc_enables,
  output logic [LINE_W-1:0] alloc_line,

  output logic              lookup_valid,
  output logic [CTX_W-1:0]  lookup_ctx,
  output logic              lookup_two_lines,
  output logic [LINE_W-1:0] lookup_line,
  output logic              lookup_last,
  output logic              lookup_cancel,

  output logic              stage_valid,
  output logic [CTX_W-1:0]  stage_ctx,
  output logic              stage_cancel,
  output logic              stage_two_lines,
  output logic [LINE_W-1:0] stage_line,

  output logic              lb_write_enable,
  output logic [6:0]        lb_write_address,
  output logic [BEAT_W-1:0] lb_write_data,

  output logic              beat_valid,
  output logic [CTX_W-1:0]  beat_ctx,
  output logic              beat_done,
  output logic              beat_parity,
  output logic              beat_request,
  output logic              beat_dropped,

  output logic              event_request,
  output logic              event_header_drop,
  output logic              event_operand_parity,
  output logic              event_illegal
);

  localparam int DRAIN_W = $clog2(DRAIN_CYCLES + 1);

  // ----------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------

  // Pins go straight into these flops. Reset and link state qualify them
  // afterwards, so no gate sits between pin and flop.
  logic              rx_valid_q;
  logic              rx_last_q;
  logic [BEAT_W-1:0] rx_data_q;
  logic [63:0]       rx_par_q;

  always_ff @(posedge clk) begin
    rx_valid_q <= fab_rx_valid;
    rx_last_q  <= fab_rx_last;
    rx_data_q  <= fab_rx_data;
    rx_par_q   <= fab_rx_par;
  end

  // ----------------------------------------------------------------------------
  // Parity check
  // ----------------------------------------------------------------------------

  logic [63:0] byte_error;
  logic        parity_error;

  for (genvar index = 0; index < 64; index++) begin : g_parity
    assign byte_error[index] = ^{rx_data_q[8*index +: 8], rx_par_q[index]};
  end

  assign parity_error = |byte_error;

  // ----------------------------------------------------------------------------
  // Beat classification
  // ----------------------------------------------------------------------------

  logic link_up_q;
  logic in_request_q;
  logic beat;
  logic header;
  logic operand;

  assign beat    = rx_valid_q & link_up_q;
  assign header  = beat & ~in_request_q;
  assign operand = beat & in_request_q;

  // ----------------------------------------------------------------------------
  // Header decode
  // ----------------------------------------------------------------------------

  logic [3:0] opcode;
  logic       two_lines;
  logic       illegal;
  logic       is_cas;
  logic [2:0] expected;

  assign opcode    = rx_data_q[3:0];
  assign two_lines = rx_data_q[4];
  assign illegal   = opcode > OP_XOR;
  assign is_cas    = opcode == OP_CAS;
  assign expected  = is_cas ? (two_lines ? 3'd4 : 3'd2) : (two_lines ? 3'd2 : 3'd1);

  // ----------------------------------------------------------------------------
  // Context allocation and lock lookup
  // ----------------------------------------------------------------------------

  assign alloc_valid     = header & next_free_valid;
  assign alloc_opcode    = opcode;
  assign alloc_two_lines = two_lines;
  assign alloc_txid      = rx_data_q[23:8];
  assign alloc_enables   = rx_data_q[39:24];
  assign alloc_line      = rx_data_q[85:40];

  assign lookup_valid     = alloc_valid;
  assign lookup_ctx       = next_free_ctx;
  assign lookup_two_lines = two_lines;
  assign lookup_line      = rx_data_q[85:40];
  assign lookup_last      = rx_last_q;

  // ----------------------------------------------------------------------------
  // Decision stage delay line
  // ----------------------------------------------------------------------------

  // The lock decides a fixed two edges after its bank read, so the request
  // fields ride along here and meet the decision without a context lookup.
  // A header that is also the last beat is cancelled like an illegal opcode,
  // so a request that can only fail never takes a lock.
  logic              cancel_q;
  logic              stage1_valid_q;
  logic [CTX_W-1:0]  stage1_ctx_q;
  logic              stage1_two_q;
  logic [LINE_W-1:0] stage1_line_q;
  logic              stage2_valid_q;
  logic [CTX_W-1:0]  stage2_ctx_q;
  logic              stage2_cancel_q;
  logic              stage2_two_q;
  logic [LINE_W-1:0] stage2_line_q;
  logic              stage3_valid_q;
  logic [CTX_W-1:0]  stage3_ctx_q;
  logic              stage3_cancel_q;
  logic              stage3_two_q;
  logic [LINE_W-1:0] stage3_line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_q       <= 1'b0;
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      cancel_q       <= alloc_valid & (parity_error | illegal | rx_last_q);
      stage1_valid_q <= alloc_valid;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_ctx_q    <= next_free_ctx;
    stage1_two_q    <= two_lines;
    stage1_line_q   <= rx_data_q[85:40];
    stage2_ctx_q    <= stage1_ctx_q;
    stage2_cancel_q <= cancel_q;
    stage2_two_q    <= stage1_two_q;
    stage2_line_q   <= stage1_line_q;
    stage3_ctx_q    <= stage2_ctx_q;
    stage3_cancel_q <= stage2_cancel_q;
    stage3_two_q    <= stage2_two_q;
    stage3_line_q   <= stage2_line_q;
  end

  assign lookup_cancel   = cancel_q;
  assign stage_valid     = stage3_valid_q;
  assign stage_ctx       = stage3_ctx_q;
  assign stage_cancel    = stage3_cancel_q;
  assign stage_two_lines = stage3_two_q;
  assign stage_line      = stage3_line_q;

  // ----------------------------------------------------------------------------
  // Request sequencing
  // ----------------------------------------------------------------------------

  logic [CTX_W-1:0] request_ctx_q;
  logic             request_cas_q;
  logic [2:0]       request_expected_q;
  logic [2:0]       request_index_q;
  logic             request_skip_q;
  logic             request_orphan_q;
  logic             write_armed_q;

  logic             in_request_next;
  logic [2:0]       expected_next;
  logic [2:0]       index_next;
  logic             skip_next;

  always_comb begin
    in_request_next = in_request_q;
    expected_next   = request_expected_q;
    index_next      = request_index_q;
    skip_next       = request_skip_q;
    if (header) begin
      in_request_next = ~rx_last_q;
      expected_next   = expected;
      index_next      = 3'd0;
      skip_next       = parity_error | illegal | ~next_free_valid;
    end else if (operand) begin
      in_request_next = ~rx_last_q;
      index_next      = (request_index_q == 3'd7) ? 3'd7 : request_index_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_request_q  <= 1'b0;
      write_armed_q <= 1'b0;
    end else begin
      in_request_q  <= in_request_next;
      write_armed_q <= in_request_next & (index_next < expected_next) & ~skip_next;
    end
  end

  always_ff @(posedge clk) begin
    request_expected_q <= expected_next;
    request_index_q    <= index_next;
    request_skip_q     <= skip_next;
    if (header) begin
      request_ctx_q    <= next_free_ctx;
      request_cas_q    <= is_cas;
      request_orphan_q <= ~next_free_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Operand beats
  // ----------------------------------------------------------------------------

  logic [3:0] index_after;
  logic       in_range;
  logic       last_early;
  logic       last_missing;
  logic       operand_line;
  logic       operand_kind;

  assign index_after  = {1'b0, request_index_q} + 4'd1;
  assign in_range     = request_index_q < request_expected_q;
  assign last_early   = rx_last_q & (index_after < {1'b0, request_expected_q});
  assign last_missing = ~rx_last_q & (index_after == {1'b0, request_expected_q});
  assign operand_line = request_cas_q ? request_index_q[1] : request_index_q[0];
  assign operand_kind = request_cas_q & request_index_q[0];

  // Lane w takes word w of the beat straight from the input register.
  assign lb_write_enable  = rx_valid_q & write_armed_q;
  assign lb_write_address = {request_ctx_q, operand_line, operand_kind};
  assign lb_write_data    = rx_data_q;

  // ----------------------------------------------------------------------------
  // Beat events
  // ----------------------------------------------------------------------------

  logic beat_valid_next;
  logic beat_parity_next;
  logic beat_request_next;

  assign beat_valid_next   = alloc_valid | (operand & ~request_orphan_q);
  assign beat_parity_next  = operand & parity_error & in_range & ~request_skip_q;
  assign beat_request_next = header ? (~parity_error & (illegal | rx_last_q)) : (~request_skip_q & (last_early | last_missing));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid           <= 1'b0;
      event_request        <= 1'b0;
      event_header_drop    <= 1'b0;
      event_operand_parity <= 1'b0;
      event_illegal        <= 1'b0;
    end else begin
      beat_valid           <= beat_valid_next;
      event_request        <= alloc_valid & ~parity_error;
      event_header_drop    <= header & parity_error;
      event_operand_parity <= beat_valid_next & beat_parity_next;
      event_illegal        <= beat_valid_next & beat_request_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_ctx     <= header ? next_free_ctx : request_ctx_q;
    beat_done    <= rx_last_q;
    beat_parity  <= beat_parity_next;
    beat_request <= beat_request_next;
    beat_dropped <= header & parity_error;
  end

  // ----------------------------------------------------------------------------
  // Link and credits
  // ----------------------------------------------------------------------------

  // The link rises once the lock table is clear and read data has drained for
  // the longest read latency, so no read issued before a reset can reach a new
  // context.
  logic [DRAIN_W-1:0] drain_q;
  logic [5:0]         owed_q;
  logic               credit_q;
  logic               drained;

  assign drained = drain_q == DRAIN_W'(DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q <= 1'b0;
      drain_q   <= '0;
      owed_q    <= '0;
      credit_q  <= 1'b0;
    end else if (!link_up_q) begin
      if (read_ready && !drained) begin
        drain_q <= drain_q + 1'b1;
      end
      if (drained && clear_done) begin
        link_up_q <= 1'b1;
        owed_q    <= 6'(NUM_CONTEXTS);
      end
    end else begin
      credit_q <= free_valid | (owed_q != 6'd0);
      if (!free_valid && owed_q != 6'd0) begin
        owed_q <= owed_q - 6'd1;
      end
    end
  end

  assign fab_link_up   = link_up_q;
  assign fab_rx_credit = credit_q;
  assign link_up       = link_up_q;

endmodule
