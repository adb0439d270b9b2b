// ------------------------------------------------------------------------------
// amo.sv
// Multi-word remote atomic unit, top level
// ------------------------------------------------------------------------------

module amo
  import amo_pkg::*;
#(
  parameter int NUM_CONTEXTS = 32,
  parameter int SCAN_CHAINS  = 44
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   fab_rx_valid,
  input  logic                   fab_rx_last,
  input  logic [511:0]           fab_rx_data,
  input  logic [63:0]            fab_rx_par,
  output logic                   fab_rx_credit,
  output logic                   fab_link_up,

  output logic                   fab_tx_valid,
  output logic                   fab_tx_last,
  output logic [63:0]            fab_tx_hdr,
  output logic [511:0]           fab_tx_data,
  output logic [63:0]            fab_tx_par,
  input  logic                   fab_tx_credit,

  output logic                   mem_rd_req_valid,
  output logic [45:0]            mem_rd_req_addr,
  output logic [5:0]             mem_rd_req_tag,
  input  logic                   mem_rd_req_ready,

  input  logic                   mem_rd_valid,
  input  logic [511:0]           mem_rd_data,
  input  logic [5:0]             mem_rd_tag,
  input  logic                   mem_rd_err,
  output logic                   mem_rd_ready,

  output logic                   mem_wr_valid,
  output logic [45:0]            mem_wr_addr,
  output logic [511:0]           mem_wr_data,
  output logic [63:0]            mem_wr_be,
  input  logic                   mem_wr_ready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  logic reset_release;
  logic reset;

  amo_sync u_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (reset_release)
  );

  assign reset = ~reset_release;

  // ----------------------------------------------------------------------------
  // Interconnect
  // ----------------------------------------------------------------------------

  // Ingress to context table and lock
  logic                                link_up;
  logic                                next_free_valid;
  logic [CTX_W-1:0]                    next_free_ctx;
  logic                                alloc_valid;
  logic [3:0]                          alloc_opcode;
  logic                                alloc_two_lines;
  logic [15:0]                         alloc_txid;
  logic [15:0]                         alloc_enables;
  logic [LINE_W-1:0]                   alloc_line;
  logic                                lookup_valid;
  logic [CTX_W-1:0]                    lookup_ctx;
  logic                                lookup_two_lines;
  logic [LINE_W-1:0]                   lookup_line;
  logic                                lookup_last;
  logic                                lookup_cancel;
  logic                                stage_valid;
  logic [CTX_W-1:0]                    stage_ctx;
  logic                                stage_cancel;
  logic                                stage_two_lines;
  logic [LINE_W-1:0]                   stage_line;
  logic                                lb_write_enable;
  logic [6:0]                          lb_write_address;
  logic [BEAT_W-1:0]                   lb_write_data;
  logic                                beat_valid;
  logic [CTX_W-1:0]                    beat_ctx;
  logic                                beat_done;
  logic                                beat_parity;
  logic                                beat_request;
  logic                                beat_dropped;
  logic                                free_valid;

  // Lock
  logic                                decide_valid;
  logic [CTX_W-1:0]                    decide_ctx;
  logic                                decide_grant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                          decide_reason;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                release_valid;
  logic [CTX_W-1:0]                    release_ctx;
  logic                                release_ready;
  logic                                release_done;
  logic                                clear_done;

  // Context table to memory port and egress
  logic                                read_push_valid;
  logic [CTX_W-1:0]                    read_push_ctx;
  logic [LINE_W-1:0]                   read_push_line;
  logic                                read_push_two_lines;
  logic                                abort_push_valid;
  logic [CTX_W-1:0]                    abort_push_ctx;
  logic [NUM_CONTEXTS-1:0][15:0]       entry_txid;
  logic [NUM_CONTEXTS-1:0][LINE_W-1:0] entry_line;
  logic [5:0]                          contexts_in_use;

  // Memory port
  logic                                return_valid;
  logic [CTX_W-1:0]                    return_ctx;
  logic                                return_line;
  logic                                return_error;
  logic                                od_write_enable;
  logic                                od_write_clock_enable;
  logic [5:0]                          od_write_address;
  logic [BEAT_W-1:0]                   od_write_data;
  logic                                accept_toggle;
  logic [CTX_W-1:0]                    accept_ctx;
  logic                                accept_last;
  logic                                read_ready;

  // Pass command
  logic                                pass_valid;
  logic [1:0]                          pass_kind;
  logic [3:0]                          pass_opcode;
  logic [CTX_W-1:0]                    pass_ctx;
  logic                                pass_line;
  logic [WORDS-1:0]                    pass_word_enable;
  logic                                pass_token;
  logic [2:0]                          pass_status;
  logic                                pass_last;
  logic                                pass_cas;
  logic                                pass_two_lines;
  logic                                pass_locked;

  // Lane results (commit tracks the pass kinds itself)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORDS-1:0]                    result_valid;
  logic [WORDS-1:0][1:0]               result_kind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BEAT_W-1:0]                   result_write_data;
  logic [BEAT_W-1:0]                   result_old_data;
  logic [WORDS-1:0]                    result_compare_pass;

  // Commit
  logic                                write_push_valid;
  logic [LINE_W-1:0]                   write_push_address;
  logic [WORDS-1:0]                    write_push_words;
  logic [CTX_W-1:0]                    write_push_ctx;
  logic                                write_push_last;
  logic                                write_drop;
  logic                                line_push_valid;
  logic [WORDS-1:0]                    line_push_flags;
  logic                                response_push_valid;
  logic [CTX_W-1:0]                    response_push_ctx;
  logic [15:0]                         response_push_txid;
  logic [2:0]                          response_push_status;
  logic                                response_push_two_lines;
  logic                                response_push_write;
  logic                                response_push_data;
  logic                                response_push_locked;

  // Egress
  logic [NUM_CONTEXTS-1:0]             response_sent;
  logic                                line_free;
  logic                                response_free;

  // Events
  logic [COUNTERS-1:0]                 events;

  // ----------------------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------------------

  amo_ingress #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_ingress (
    .clk                  (clk),
    .reset                (reset),
    .fab_rx_valid         (fab_rx_valid),
    .fab_rx_last          (fab_rx_last),
    .fab_rx_data          (fab_rx_data),
    .fab_rx_par           (fab_rx_par),
    .fab_rx_credit        (fab_rx_credit),
    .fab_link_up          (fab_link_up),
    .clear_done           (clear_done),
    .read_ready           (read_ready),
    .free_valid           (free_valid),
    .link_up              (link_up),
    .next_free_valid      (next_free_valid),
    .next_free_ctx        (next_free_ctx),
    .alloc_valid          (alloc_valid),
    .alloc_opcode         (alloc_opcode),
    .alloc_two_lines      (alloc_two_lines),
    .alloc_txid           (alloc_txid),
    .alloc_enables        (alloc_enables),
    .alloc_line           (alloc_line),
    .lookup_valid         (lookup_valid),
    .lookup_ctx           (lookup_ctx),
    .lookup_two_lines     (lookup_two_lines),
    .lookup_line          (lookup_line),
    .lookup_last          (lookup_last),
    .lookup_cancel        (lookup_cancel),
    .stage_valid          (stage_valid),
    .stage_ctx            (stage_ctx),
    .stage_cancel         (stage_cancel),
    .stage_two_lines      (stage_two_lines),
    .stage_line           (stage_line),
    .lb_write_enable      (lb_write_enable),
    .lb_write_address     (lb_write_address),
    .lb_write_data        (lb_write_data),
    .beat_valid           (beat_valid),
    .beat_ctx             (beat_ctx),
    .beat_done            (beat_done),
    .beat_parity          (beat_parity),
    .beat_request         (beat_request),
    .beat_dropped         (beat_dropped),
    .event_request        (events[EVENT_REQUEST]),
    .event_header_drop    (events[EVENT_HEADER_DROP]),
    .event_operand_parity (events[EVENT_OPERAND_PAR]),
    .event_illegal        (events[EVENT_ILLEGAL])
  );

  // ----------------------------------------------------------------------------
  // Context table and scheduler
  // ----------------------------------------------------------------------------

  amo_context #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_context (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .next_free_valid      (next_free_valid),
    .next_free_ctx        (next_free_ctx),
    .alloc_valid          (alloc_valid),
    .alloc_opcode         (alloc_opcode),
    .alloc_two_lines      (alloc_two_lines),
    .alloc_txid           (alloc_txid),
    .alloc_enables        (alloc_enables),
    .alloc_line           (alloc_line),
    .beat_valid           (beat_valid),
    .beat_ctx             (beat_ctx),
    .beat_done            (beat_done),
    .beat_parity          (beat_parity),
    .beat_request         (beat_request),
    .beat_dropped         (beat_dropped),
    .stage_valid          (stage_valid),
    .stage_ctx            (stage_ctx),
    .stage_cancel         (stage_cancel),
    .stage_two_lines      (stage_two_lines),
    .stage_line           (stage_line),
    .decide_valid         (decide_valid),
    .decide_ctx           (decide_ctx),
    .decide_grant         (decide_grant),
    .read_push_valid      (read_push_valid),
    .read_push_ctx        (read_push_ctx),
    .read_push_line       (read_push_line),
    .read_push_two_lines  (read_push_two_lines),
    .abort_push_valid     (abort_push_valid),
    .abort_push_ctx       (abort_push_ctx),
    .return_valid         (return_valid),
    .return_ctx           (return_ctx),
    .return_line          (return_line),
    .return_error         (return_error),
    .accept_toggle        (accept_toggle),
    .accept_ctx           (accept_ctx),
    .accept_last          (accept_last),
    .response_push_valid  (response_push_valid),
    .response_push_ctx    (response_push_ctx),
    .response_push_write  (response_push_write),
    .response_push_locked (response_push_locked),
    .write_drop           (write_drop),
    .response_sent        (response_sent),
    .line_free            (line_free),
    .response_free        (response_free),
    .release_valid        (release_valid),
    .release_ctx          (release_ctx),
    .release_ready        (release_ready),
    .release_done         (release_done),
    .pass_valid           (pass_valid),
    .pass_kind            (pass_kind),
    .pass_opcode          (pass_opcode),
    .pass_ctx             (pass_ctx),
    .pass_line            (pass_line),
    .pass_word_enable     (pass_word_enable),
    .pass_token           (pass_token),
    .pass_status          (pass_status),
    .pass_last            (pass_last),
    .pass_cas             (pass_cas),
    .pass_two_lines       (pass_two_lines),
    .pass_locked          (pass_locked),
    .entry_txid           (entry_txid),
    .entry_line           (entry_line),
    .free_valid           (free_valid),
    .contexts_in_use      (contexts_in_use)
  );

  // ----------------------------------------------------------------------------
  // Lock
  // ----------------------------------------------------------------------------

  amo_lock #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_lock (
    .clk                (clk),
    .reset              (reset),
    .lookup_valid       (lookup_valid),
    .lookup_ctx         (lookup_ctx),
    .lookup_two_lines   (lookup_two_lines),
    .lookup_line        (lookup_line),
    .lookup_last        (lookup_last),
    .lookup_cancel      (lookup_cancel),
    .decide_valid       (decide_valid),
    .decide_ctx         (decide_ctx),
    .decide_grant       (decide_grant),
    .decide_reason      (decide_reason),
    .release_valid      (release_valid),
    .release_ctx        (release_ctx),
    .release_ready      (release_ready),
    .clear_done         (clear_done),
    .event_retry_same   (events[EVENT_RETRY_SAME]),
    .event_retry_other  (events[EVENT_RETRY_OTHER]),
    .event_parity       (events[EVENT_LOCK_PARITY]),
    .event_scrub        (events[EVENT_SCRUB])
  );

  // ----------------------------------------------------------------------------
  // Memory port
  // ----------------------------------------------------------------------------

  amo_mem_port u_mem_port (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .mem_rd_req_valid      (mem_rd_req_valid),
    .mem_rd_req_addr       (mem_rd_req_addr),
    .mem_rd_req_tag        (mem_rd_req_tag),
    .mem_rd_req_ready      (mem_rd_req_ready),
    .mem_rd_valid          (mem_rd_valid),
    .mem_rd_data           (mem_rd_data),
    .mem_rd_tag            (mem_rd_tag),
    .mem_rd_err            (mem_rd_err),
    .mem_rd_ready          (mem_rd_ready),
    .mem_wr_valid          (mem_wr_valid),
    .mem_wr_addr           (mem_wr_addr),
    .mem_wr_data           (mem_wr_data),
    .mem_wr_be             (mem_wr_be),
    .mem_wr_ready          (mem_wr_ready),
    .read_push_valid       (read_push_valid),
    .read_push_ctx         (read_push_ctx),
    .read_push_line        (read_push_line),
    .read_push_two_lines   (read_push_two_lines),
    .return_valid          (return_valid),
    .return_ctx            (return_ctx),
    .return_line           (return_line),
    .return_error          (return_error),
    .od_write_enable       (od_write_enable),
    .od_write_clock_enable (od_write_clock_enable),
    .od_write_address      (od_write_address),
    .od_write_data         (od_write_data),
    .write_push_valid      (write_push_valid),
    .write_push_address    (write_push_address),
    .write_push_words      (write_push_words),
    .write_push_ctx        (write_push_ctx),
    .write_push_last       (write_push_last),
    .write_push_data       (result_write_data),
    .accept_toggle         (accept_toggle),
    .accept_ctx            (accept_ctx),
    .accept_last           (accept_last),
    .read_ready            (read_ready),
    .event_stale           (events[EVENT_STALE_READ]),
    .event_memory_error    (events[EVENT_MEMORY_ERR])
  );

  // ----------------------------------------------------------------------------
  // Word lanes
  // ----------------------------------------------------------------------------

  for (genvar lane = 0; lane < WORDS; lane++) begin : g_lane
    amo_lane #(
      .LANE (lane)
    ) u_lane (
      .clk                   (clk),
      .reset                 (reset),
      .scan_en               (scan_en),
      .lb_write_enable       (lb_write_enable),
      .lb_write_address      (lb_write_address),
      .lb_write_data         (lb_write_data[WORD_W*lane +: WORD_W]),
      .od_write_enable       (od_write_enable),
      .od_write_clock_enable (od_write_clock_enable),
      .od_write_address      (od_write_address),
      .od_write_data         (od_write_data[WORD_W*lane +: WORD_W]),
      .pass_valid            (pass_valid),
      .pass_kind             (pass_kind),
      .pass_opcode           (pass_opcode),
      .pass_ctx              (pass_ctx),
      .pass_line             (pass_line),
      .pass_word_enable      (pass_word_enable[lane]),
      .result_valid          (result_valid[lane]),
      .result_kind           (result_kind[lane]),
      .result_write_data     (result_write_data[WORD_W*lane +: WORD_W]),
      .result_old_data       (result_old_data[WORD_W*lane +: WORD_W]),
      .result_compare_pass   (result_compare_pass[lane])
    );
  end

  // ----------------------------------------------------------------------------
  // Commit
  // ----------------------------------------------------------------------------

  amo_commit #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_commit (
    .clk                     (clk),
    .reset                   (reset),
    .pass_valid              (pass_valid),
    .pass_kind               (pass_kind),
    .pass_ctx                (pass_ctx),
    .pass_line               (pass_line),
    .pass_word_enable        (pass_word_enable),
    .pass_token              (pass_token),
    .pass_status             (pass_status),
    .pass_last               (pass_last),
    .pass_cas                (pass_cas),
    .pass_two_lines          (pass_two_lines),
    .pass_locked             (pass_locked),
    .entry_txid              (entry_txid),
    .entry_line              (entry_line),
    .compare_pass            (result_compare_pass),
    .write_push_valid        (write_push_valid),
    .write_push_address      (write_push_address),
    .write_push_words        (write_push_words),
    .write_push_ctx          (write_push_ctx),
    .write_push_last         (write_push_last),
    .write_drop              (write_drop),
    .line_push_valid         (line_push_valid),
    .line_push_flags         (line_push_flags),
    .response_push_valid     (response_push_valid),
    .response_push_ctx       (response_push_ctx),
    .response_push_txid      (response_push_txid),
    .response_push_status    (response_push_status),
    .response_push_two_lines (response_push_two_lines),
    .response_push_write     (response_push_write),
    .response_push_data      (response_push_data),
    .response_push_locked    (response_push_locked)
  );

  // ----------------------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------------------

  amo_egress #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_egress (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .fab_tx_valid            (fab_tx_valid),
    .fab_tx_last             (fab_tx_last),
    .fab_tx_hdr              (fab_tx_hdr),
    .fab_tx_data             (fab_tx_data),
    .fab_tx_par              (fab_tx_par),
    .fab_tx_credit           (fab_tx_credit),
    .link_up                 (link_up),
    .abort_push_valid        (abort_push_valid),
    .abort_push_ctx          (abort_push_ctx),
    .entry_txid              (entry_txid),
    .line_push_valid         (line_push_valid),
    .line_push_flags         (line_push_flags),
    .line_push_data          (result_old_data),
    .response_push_valid     (response_push_valid),
    .response_push_ctx       (response_push_ctx),
    .response_push_txid      (response_push_txid),
    .response_push_status    (response_push_status),
    .response_push_two_lines (response_push_two_lines),
    .response_push_data      (response_push_data),
    .response_push_locked    (response_push_locked),
    .release_done            (release_done),
    .response_sent           (response_sent),
    .line_free               (line_free),
    .response_free           (response_free),
    .event_done              (events[EVENT_DONE]),
    .event_cas_fail          (events[EVENT_CAS_FAIL])
  );

  // ----------------------------------------------------------------------------
  // Registers and APB
  // ----------------------------------------------------------------------------

  logic        bridge_request;
  logic [11:0] bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        bridge_error;
  logic        core_active;

  amo_regs #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .SCAN_CHAINS  (SCAN_CHAINS)
  ) u_regs (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .events             (events),
    .link_up            (link_up),
    .clear_done         (clear_done),
    .contexts_in_use    (contexts_in_use),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .core_active        (core_active)
  );

  amo_apb u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .core_active        (core_active)
  );

endmodule
