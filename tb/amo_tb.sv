// ------------------------------------------------------------------------------
// amo_tb.sv
// Self-checking top-level testbench of the atomic unit
// ------------------------------------------------------------------------------

module amo_tb;

  import amo_model_pkg::*;

  // ----------------------------------------------------------------------------
  // Sizes and register map
  // ----------------------------------------------------------------------------

  localparam int NUM_CONTEXTS      = 32;
  localparam int SCAN_CHAINS       = 44;
  localparam int DRAIN_CYCLES      = 512;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int RESET_SETTLE      = 4;
  localparam int HOLD_SLACK        = 64;
  localparam int ABORT_EDGE        = 6;
  localparam int LOCKLESS_EDGE     = 10;
  localparam int STALE_WINDOW      = 450;
  localparam int HISTORY           = 1024;
  localparam real DRIVE_DELAY      = 0.2;

  localparam int READY_ALWAYS      = 0;
  localparam int READY_RANDOM      = 1;
  localparam int READY_PULSE       = 2;
  localparam int READY_HOLD        = 3;

  localparam logic [11:0] REGISTER_ID      = 12'h000;
  localparam logic [11:0] REGISTER_CONFIG  = 12'h004;
  localparam logic [11:0] REGISTER_STATUS  = 12'h008;
  localparam logic [11:0] REGISTER_CONTROL = 12'h00C;
  localparam logic [11:0] REGISTER_COUNT   = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h414D_4F01;
  localparam logic [31:0] CONFIG_VALUE     = {16'd0, 8'(SCAN_CHAINS), 8'(NUM_CONTEXTS)};
  localparam logic [31:0] STATUS_IDLE      = 32'h0000_0003;

  localparam int COUNT_REQUEST    = 0;
  localparam int COUNT_DONE       = 1;
  localparam int COUNT_CAS_FAIL   = 2;
  localparam int COUNT_RETRY_SAME = 3;
  localparam int COUNT_RETRY      = 4;
  localparam int COUNT_HEADER     = 5;
  localparam int COUNT_OPERAND    = 6;
  localparam int COUNT_ILLEGAL    = 7;
  localparam int COUNT_MEMORY     = 8;
  localparam int COUNT_PARITY     = 9;
  localparam int COUNT_STALE      = 10;
  localparam int COUNT_SCRUB      = 11;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  real  clk_period_ns = 1.111;

  initial begin : clock_generator
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.111;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset, so its edges walk across the core clock
  initial begin : apb_clock_generator
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic                   rst_n            = 1'b0;
  logic                   presetn          = 1'b0;
  logic                   fab_rx_valid     = 1'b0;
  logic                   fab_rx_last      = 1'b0;
  logic [511:0]           fab_rx_data      = '0;
  logic [63:0]            fab_rx_par       = '0;
  wire                    fab_rx_credit;
  wire                    fab_link_up;
  wire                    fab_tx_valid;
  wire                    fab_tx_last;
  wire  [63:0]            fab_tx_hdr;
  wire  [511:0]           fab_tx_data;
  wire  [63:0]            fab_tx_par;
  logic                   fab_tx_credit    = 1'b0;
  wire                    mem_rd_req_valid;
  wire  [45:0]            mem_rd_req_addr;
  wire  [5:0]             mem_rd_req_tag;
  logic                   mem_rd_req_ready = 1'b0;
  logic                   mem_rd_valid     = 1'b0;
  logic [511:0]           mem_rd_data      = '0;
  logic [5:0]             mem_rd_tag       = '0;
  logic                   mem_rd_err       = 1'b0;
  wire                    mem_rd_ready;
  wire                    mem_wr_valid;
  wire  [45:0]            mem_wr_addr;
  wire  [511:0]           mem_wr_data;
  wire  [63:0]            mem_wr_be;
  logic                   mem_wr_ready     = 1'b0;
  logic                   apb_psel         = 1'b0;
  logic                   apb_penable      = 1'b0;
  logic                   apb_pwrite       = 1'b0;
  logic [11:0]            apb_paddr        = '0;
  logic [31:0]            apb_pwdata       = '0;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  logic                   scan_en          = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in          = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  amo dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .fab_rx_valid     (fab_rx_valid),
    .fab_rx_last      (fab_rx_last),
    .fab_rx_data      (fab_rx_data),
    .fab_rx_par       (fab_rx_par),
    .fab_rx_credit    (fab_rx_credit),
    .fab_link_up      (fab_link_up),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_last      (fab_tx_last),
    .fab_tx_hdr       (fab_tx_hdr),
    .fab_tx_data      (fab_tx_data),
    .fab_tx_par       (fab_tx_par),
    .fab_tx_credit    (fab_tx_credit),
    .mem_rd_req_valid (mem_rd_req_valid),
    .mem_rd_req_addr  (mem_rd_req_addr),
    .mem_rd_req_tag   (mem_rd_req_tag),
    .mem_rd_req_ready (mem_rd_req_ready),
    .mem_rd_valid     (mem_rd_valid),
    .mem_rd_data      (mem_rd_data),
    .mem_rd_tag       (mem_rd_tag),
    .mem_rd_err       (mem_rd_err),
    .mem_rd_ready     (mem_rd_ready),
    .mem_wr_valid     (mem_wr_valid),
    .mem_wr_addr      (mem_wr_addr),
    .mem_wr_data      (mem_wr_data),
    .mem_wr_be        (mem_wr_be),
    .mem_wr_ready     (mem_wr_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------------------

  string  test_name = "";
  bit     core_reset_active = 1'b1;
  int     seed_value = 1;
  longint cycle = 0;
  event   cycle_done;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $realtime);
    $fatal(1, "testbench check failed");
  endfunction

  function automatic void note(string text);
    $display("bench %s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  initial begin : watchdog
    #400_000;
    fail("watchdog: the run did not finish in 400 us");
  end

  // ----------------------------------------------------------------------------
  // Knobs
  // ----------------------------------------------------------------------------

  // Fabric neighbour
  int  request_gap_percent  = 0;
  bit  idle_noise           = 1'b0;
  int  tx_initial_credits   = 16;
  int  tx_return_min        = 2;
  int  tx_return_max        = 4;
  int  tx_credit_limit      = 255;
  int  tx_credit_percent    = 0;

  // Memory controller
  int  read_latency_min     = 47;
  int  read_latency_max     = 47;
  bit  read_out_of_order    = 1'b0;
  int  read_valid_percent   = 100;
  int  read_request_mode    = READY_ALWAYS;
  int  read_request_percent = 100;
  int  write_mode           = READY_ALWAYS;
  int  write_percent        = 100;
  int  latency_override [address_t];
  int  context_latency [int];
  int  error_plan [address_t];
  bit  junk_credits_while_down = 1'b0;

  // ----------------------------------------------------------------------------
  // Scoreboard state
  // ----------------------------------------------------------------------------

  typedef struct {
    address_t    line;
    data_t       data;
    logic [63:0] enables;
    longint      accepted;
  } write_t;

  typedef struct {
    address_t    line;
    logic [5:0]  tag;
    data_t       data;
    bit          error;
    bit          stale;
    longint      due;
  } read_t;

  typedef struct {
    logic [63:0] header;
    data_t       data;
    bit          last;
    longint      taken;
  } beat_t;

  typedef struct {
    longint      taken;
    bit          abort;
  } response_log_t;

  amo_request    by_tid [int];
  bit            lost_tid [int];
  amo_request    active [$];
  amo_request    send_queue [$];
  logic [15:0]   next_tid = 16'h0100;

  data_t         memory_image [address_t];
  data_t         shadow [address_t];
  write_t        pending_writes [$];
  bit            line_error [address_t];
  bit            corrupt_slot [int];

  longint        expect_count [COUNTERS];
  longint        expect_lock_retries = 0;
  longint        expect_scrub_min    = 0;
  longint        expect_scrub_max    = 0;

  // Totals since time zero
  longint        reads_transferred   = 0;
  longint        writes_transferred  = 0;
  longint        lines_read          = 0;
  longint        lines_written       = 0;
  longint        retries_seen        = 0;
  longint        parity_aborts_seen  = 0;
  longint        stale_delivered     = 0;
  longint        done_seen [OPCODES][2];
  longint        cas_fail_seen       = 0;
  longint        last_progress       = 0;
  longint        last_done_ready     = 0;
  longint        last_credit_edge    = 0;
  longint        read_accept_edge [address_t];
  longint        read_data_edge [address_t];
  longint        write_accept_edge [address_t];
  int            read_context [address_t];
  longint        last_retry_header   = 0;
  longint        ambiguous [COUNTERS];
  longint        finished_total      = 0;
  longint        finished_before     = 0;
  int            drops_now           = 0;
  int            drops_pending       = 0;

  // Response stream
  beat_t         partial [$];
  response_log_t response_log [$];
  longint        beat_edges [$];

  // ----------------------------------------------------------------------------
  // Memory image and shadow
  // ----------------------------------------------------------------------------

  // The simulator reads both arms of a wide conditional, and a read of a missing
  // key creates it, so these lookups are written as an if.
  function automatic data_t memory_get(address_t line);
    if (memory_image.exists(line)) return memory_image[line];
    return initial_line(line);
  endfunction

  function automatic data_t shadow_get(address_t line);
    if (shadow.exists(line)) return shadow[line];
    return initial_line(line);
  endfunction

  function automatic int pending_writes_of(address_t line);
    int count = 0;
    foreach (pending_writes[index]) if (pending_writes[index].line == line) count++;
    return count;
  endfunction

  function automatic int first_write_of(address_t line);
    foreach (pending_writes[index]) if (pending_writes[index].line == line) return index;
    return -1;
  endfunction

  function automatic string first_difference(data_t seen, data_t expected);
    for (int word = 0; word < 8; word++)
      if (seen[64*word +: 64] !== expected[64*word +: 64])
        return $sformatf("word %0d is %h, expected %h", word, seen[64*word +: 64], expected[64*word +: 64]);
    return "no difference";
  endfunction

  // ----------------------------------------------------------------------------
  // Reset monitor
  // ----------------------------------------------------------------------------

  bit     outputs_valid      = 1'b0;
  int     reset_low_count    = 0;
  longint release_edge       = -1;
  bit     link_since_release = 1'b0;
  bit     link_now           = 1'b0;
  bit     link_before        = 1'b0;
  bit     in_core_reset      = 1'b1;
  realtime last_core_reset   = 0.0;

  function automatic void core_reset_cleanup();
    foreach (by_tid[tid]) begin
      by_tid[tid].lost = 1'b1;
      lost_tid[tid] = 1'b1;
    end
    by_tid.delete();
    active.delete();
    partial.delete();

    // Writes that were accepted but never answered now belong to memory as it is
    foreach (pending_writes[index]) shadow[pending_writes[index].line] = memory_get(pending_writes[index].line);
    pending_writes.delete();

    foreach (reads[index]) begin
      reads[index].stale = 1'b1;
      reads[index].due   = 64'sh7FFF_FFFF_FFFF_FFFF;
      reads[index].data  = random_data();
    end
    if (presenting) presented.stale = 1'b1;

    line_error.delete();
    corrupt_slot.delete();
    foreach (expect_count[index]) expect_count[index] = 0;
    foreach (ambiguous[index]) ambiguous[index] = 0;
    expect_lock_retries = 0;
    expect_scrub_min    = 0;
    expect_scrub_max    = 0;
    last_done_ready     = 0;
    last_retry_header   = 0;
  endfunction

  function automatic void reset_monitor();
    if (!rst_n) last_core_reset = $realtime;
    if (!rst_n) begin
      reset_low_count++;
      in_core_reset = 1'b1;
      if (reset_low_count == RESET_SETTLE) begin
        core_reset_cleanup();
        outputs_valid = 1'b1;
      end
      if (reset_low_count >= RESET_SETTLE) begin
        if (fab_link_up || fab_rx_credit || fab_tx_valid || mem_rd_req_valid || mem_wr_valid || mem_rd_ready)
          fail($sformatf("core in reset but outputs not idle: link_up %b rx_credit %b tx_valid %b rd_req_valid %b wr_valid %b rd_ready %b",
                         fab_link_up, fab_rx_credit, fab_tx_valid, mem_rd_req_valid, mem_wr_valid, mem_rd_ready));
      end
    end else if (reset_low_count != 0) begin
      if (reset_low_count < CORE_RESET_CYCLES) fail("bench applied a core reset shorter than its minimum");
      reset_low_count    = 0;
      release_edge       = cycle;
      link_since_release = 1'b0;
      foreach (reads[index]) begin
        if (reads[index].stale) reads[index].due = (index == 0) ? cycle : cycle + random_range(1, STALE_WINDOW);
      end
    end

    if (!outputs_valid) return;

    link_before = link_now;
    link_now    = fab_link_up;
    if (link_before && !link_now && reset_low_count == 0) fail("fab_link_up fell without a core reset");

    if (release_edge >= 0 && !link_since_release && reset_low_count == 0) begin
      if (fab_link_up) begin
        if (cycle < release_edge + DRAIN_CYCLES - 1 || cycle > release_edge + DRAIN_CYCLES + 9)
          fail($sformatf("fab_link_up rose %0d cycles after reset release, outside %0d to %0d", cycle - release_edge, DRAIN_CYCLES, DRAIN_CYCLES + 8));
        link_since_release = 1'b1;
        in_core_reset      = 1'b0;
        note($sformatf("link up %0d cycles after reset release", cycle - release_edge));
      end else begin
        if (cycle >= release_edge + 4 && !mem_rd_ready) fail("mem_rd_ready low during the read drain after reset");
        if (cycle > release_edge + DRAIN_CYCLES + 9) fail("fab_link_up did not rise in time after reset");
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Fabric neighbour: request sender
  // ----------------------------------------------------------------------------

  amo_request sending = null;
  data_t      sending_data [$];
  logic [63:0] sending_parity [$];
  int         sending_index = 0;
  int         rx_credits = 0;
  bit         record_headers = 1'b0;
  longint     header_log [$];

  function automatic void build_beats(amo_request request);
    data_t operands [$];
    int    operand_count;
    int    position;
    sending_data.delete();
    sending_parity.delete();
    operand_beats(request, operands);
    operand_count = operands.size() + request.beat_delta;
    if (operand_count < 0) operand_count = 0;
    sending_data.push_back(header_beat(request));
    for (int index = 0; index < operand_count; index++)
      sending_data.push_back(index < operands.size() ? operands[index] : random_data());
    foreach (sending_data[index]) sending_parity.push_back(byte_parity(sending_data[index]));
    if (request.header_parity_error) begin
      position = random_range(0, 63);
      sending_parity[0][position] ^= 1'b1;
    end
    if (request.operand_parity_beat > 0 && request.operand_parity_beat < sending_data.size()) begin
      position = random_range(0, 63);
      sending_parity[request.operand_parity_beat][position] ^= 1'b1;
    end
    sending_index = 0;
  endfunction

  function automatic bit tid_free(logic [15:0] tid);
    return !by_tid.exists(int'(tid)) && !lost_tid.exists(int'(tid));
  endfunction

  // ----------------------------------------------------------------------------
  // Fabric neighbour: scheduled requests and handoff followers
  // ----------------------------------------------------------------------------

  amo_request scheduled [$];
  int         handoff_late = 0;

  // Last write edge of every line of the holder since its header, else -1
  function automatic longint written_edge(amo_request holder);
    longint last = -1;
    for (int index = 0; index < holder.lines(); index++) begin
      address_t line;
      line = holder.line_address(index);
      if (!write_accept_edge.exists(line) || write_accept_edge[line] <= holder.header_edge) return -1;
      if (write_accept_edge[line] > last) last = write_accept_edge[line];
    end
    return last;
  endfunction

  // Last read-data edge of the holder, or while a read is outstanding a lower
  // bound from the cycles at which the memory model may return it
  function automatic longint data_edge(amo_request holder, output bit known);
    longint last = -1;
    known = 1'b1;
    for (int index = 0; index < holder.lines(); index++) begin
      address_t line;
      longint   moment;
      line = holder.line_address(index);
      if (read_data_edge.exists(line) && read_data_edge[line] > holder.header_edge) begin
        moment = read_data_edge[line];
      end else begin
        known  = 1'b0;
        moment = cycle + 2;
        foreach (reads[position])
          if (!reads[position].stale && reads[position].line == line && reads[position].due + 1 > moment) moment = reads[position].due + 1;
      end
      if (moment > last) last = moment;
    end
    return last;
  endfunction

  // Cycle in which a scheduled request must be driven. While the holder's
  // response is still to come it is a lower bound (exact = 0) from the
  // uncontended figures: the response is in the egress register 3 edges after
  // the last write, and a single-line masked atomic writes 5 edges after its
  // read data. A holder that writes nothing is bounded from its read data only.
  function automatic longint drive_cycle(amo_request request, output bit exact);
    amo_request holder;
    longint     written;
    longint     data;
    bit         known;
    longint     lower;
    exact = 1'b1;
    if (request.holder == null) return request.send_cycle;
    holder = request.holder;
    if (holder.egress_edge >= 0 && request.handoff_offset >= 1) return holder.egress_edge + request.handoff_offset - 1;
    if (!holder.sent) begin
      exact = 1'b0;
      return cycle + 4 * HOLD_SLACK;
    end
    written = written_edge(holder);
    data    = data_edge(holder, known);
    if (request.handoff_offset <= 0) begin
      if (written >= 0) return written + 2 + request.handoff_offset;
      if (request.handoff_offset < -3 && known) return data + 7 + request.handoff_offset;
    end
    exact = 1'b0;
    if (holder.expected_status == STATUS_DONE) begin
      if (written >= 0) return written + 2 + request.handoff_offset;
      lower = data + 5 > cycle + 2 ? data + 5 : cycle + 2;
      return lower + 2 + request.handoff_offset;
    end
    lower = data + 3 > cycle + 1 ? data + 3 : cycle + 1;
    return lower + request.handoff_offset - 1;
  endfunction

  function automatic void schedule_at(amo_request request, longint drive);
    request.send_cycle = drive;
    scheduled.push_back(request);
  endfunction

  function automatic void follow(amo_request request, amo_request holder, int offset);
    request.holder         = holder;
    request.handoff_offset = offset;
    request.retry_on_abort = 1'b0;
    scheduled.push_back(request);
  endfunction

  // Scheduled requests that will need a credit soon
  function automatic int reserved_credits();
    int count = 0;
    foreach (scheduled[index]) begin
      bit exact;
      if (drive_cycle(scheduled[index], exact) <= cycle + 8) count++;
    end
    return count;
  endfunction

  // A queued request must not hold the port when a scheduled one is driven
  function automatic bit port_reserved(int beats);
    foreach (scheduled[index]) begin
      bit exact;
      if (drive_cycle(scheduled[index], exact) <= cycle + beats - 1) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The scheduled request to drive now. One that missed its cycle fails the
  // run, unless it may go late.
  function automatic int scheduled_due();
    foreach (scheduled[index]) begin
      bit     exact;
      longint drive;
      drive = drive_cycle(scheduled[index], exact);
      if (!exact || drive > cycle) continue;
      if ((drive < cycle || sending != null || rx_credits == 0) && scheduled[index].handoff_strict)
        fail($sformatf("request %0d was due at cycle %0d and could not be sent (port %s, %0d credits)", scheduled[index].serial,
                       drive, sending != null ? "busy" : "free", rx_credits));
      if (sending != null || rx_credits == 0) return -1;
      if (drive < cycle) begin
        handoff_late++;
        note($sformatf("request %0d sent %0d cycle(s) after its cycle", scheduled[index].serial, cycle - drive));
      end
      return index;
    end
    return -1;
  endfunction

  function automatic void start_request(amo_request request);
    if (request.compare_at_send) begin
      request.set_compare(0, memory_get(request.line), request.send_mismatch[0]);
      if (request.two_lines) request.set_compare(1, memory_get(request.line + 1), request.send_mismatch[1]);
      expect_final(request, ((request.send_mismatch[0] & request.enables[0]) != 0 ||
                             (request.two_lines && (request.send_mismatch[1] & request.enables[1]) != 0)) ? STATUS_CAS_FAIL : STATUS_DONE);
    end
    while (!tid_free(next_tid)) next_tid++;
    request.tid         = next_tid;
    next_tid++;
    request.sent        = 1'b1;
    request.header_edge = cycle + 1;
    rx_credits--;
    build_beats(request);
    if (!request.header_parity_error) begin
      by_tid[int'(request.tid)] = request;
      expect_count[COUNT_REQUEST]++;
    end
    active.push_back(request);
    if (record_headers) header_log.push_back(cycle + 1);
    sending = request;
  endfunction

  function automatic void start_next_request();
    int chosen = -1;
    foreach (send_queue[index]) begin
      if (send_queue[index].ready_edge <= cycle) begin
        chosen = index;
        break;
      end
    end
    if (chosen < 0) return;
    if (scheduled.size() != 0) begin
      if (rx_credits <= reserved_credits()) return;
      if (port_reserved(send_queue[chosen].expected_beats() + send_queue[chosen].beat_delta)) return;
    end
    start_request(send_queue[chosen]);
    send_queue.delete(chosen);
  endfunction

  function automatic void sender_cycle();
    logic         valid  = 1'b0;
    logic         last   = 1'b0;
    data_t        data   = idle_noise ? random_data() : '0;
    logic [63:0]  parity = idle_noise ? 64'(random64()) : '0;

    if (!link_now) begin
      sending = null;
      rx_credits = 0;
    end else begin
      int due;
      due = scheduled.size() != 0 ? scheduled_due() : -1;
      if (due >= 0) begin
        start_request(scheduled[due]);
        scheduled.delete(due);
      end else if (sending == null && rx_credits > 0 && !chance(request_gap_percent)) begin
        start_next_request();
      end
      if (sending != null && (sending_index == 0 || !chance(sending.beat_gap_percent))) begin
        valid  = 1'b1;
        data   = sending_data[sending_index];
        parity = sending_parity[sending_index];
        last   = sending_index == sending_data.size() - 1;
        sending_index++;
        last_progress = cycle;
        if (last) begin
          sending.last_edge = cycle + 1;
          if (sending.header_parity_error) begin
            sending.dropped = 1'b1;
            expect_count[COUNT_HEADER]++;
            drops_now++;
          end
          sending = null;
        end
      end
    end

    fab_rx_valid = valid;
    fab_rx_last  = valid ? last : (idle_noise ? 1'(random64()) : 1'b0);
    fab_rx_data  = data;
    fab_rx_par   = parity;
  endfunction

  int     credits_since_link = 0;
  longint first_credit_cycle = 0;
  longint finished_at_link   = 0;

  // A credit may only stand for a context freed by a request that finished in
  // an earlier cycle, so the bound uses the count from before this cycle.
  function automatic void credit_monitor();
    if (!fab_link_up) begin
      if (fab_rx_credit) fail("fab_rx_credit pulse while fab_link_up is low");
      credits_since_link = 0;
      finished_at_link   = finished_before;
      return;
    end
    if (fab_rx_credit) begin
      rx_credits++;
      credits_since_link++;
      last_credit_edge = cycle;
      if (credits_since_link == 1) first_credit_cycle = cycle;
      if (credits_since_link <= NUM_CONTEXTS && cycle != first_credit_cycle + credits_since_link - 1)
        fail($sformatf("credit %0d after link up not in the cycle after the one before", credits_since_link));
      if (credits_since_link > NUM_CONTEXTS + (finished_before - finished_at_link))
        fail($sformatf("%0d credits since link up for %0d finished requests", credits_since_link, finished_before - finished_at_link));
    end
    if (rx_credits > NUM_CONTEXTS) fail($sformatf("neighbour holds %0d request credits, more than NUM_CONTEXTS", rx_credits));
    if (rx_credits + by_tid.size() > NUM_CONTEXTS)
      fail($sformatf("%0d credits held plus %0d requests open exceeds NUM_CONTEXTS", rx_credits, by_tid.size()));
  endfunction

  // ----------------------------------------------------------------------------
  // Fabric neighbour: response receiver
  // ----------------------------------------------------------------------------

  longint tx_pulse_due [$];
  int     tx_pulses_given   = 0;
  int     tx_beats_taken    = 0;
  bit     tx_link_seen      = 1'b0;
  bit     tx_random_credits = 1'b0;
  int     pulses_history [HISTORY];
  int     beats_history [HISTORY];

  function automatic bit slots_shared(amo_request first, amo_request second);
    for (int index = 0; index < first.lines(); index++)
      for (int other = 0; other < second.lines(); other++)
        if (slot_of(first.line_address(index)) == slot_of(second.line_address(other))) return 1'b1;
    return 1'b0;
  endfunction

  // A lock RETRY needs an earlier granted request on a shared slot whose
  // response was not yet in the egress register when the refused header was
  // captured. RETRYs leave in the order of the lock decisions, so an earlier
  // request that is still open here was granted.
  function automatic bit lock_contended(amo_request request);
    foreach (active[index]) begin
      amo_request other;
      other = active[index];
      if (other == request || other.header_edge >= request.header_edge || !other.takes_lock()) continue;
      if (other.dropped || other.lost) continue;
      if (other.responded && other.status == STATUS_RETRY) continue;
      if (other.egress_edge >= 0 && other.egress_edge <= request.header_edge) continue;
      if (slots_shared(request, other)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The latest earlier granted request on a slot of this one, to explain a refusal
  function automatic string last_on_slot(amo_request request);
    amo_request latest;
    latest = null;
    foreach (active[index]) begin
      amo_request other;
      other = active[index];
      if (other == request || other.header_edge >= request.header_edge || !other.takes_lock() || !slots_shared(request, other)) continue;
      if (other.responded && other.status == STATUS_RETRY) continue;
      if (latest == null || other.header_edge > latest.header_edge) latest = other;
    end
    if (latest == null) return "no earlier granted request on its slots";
    if (latest.egress_edge < 0) return $sformatf("last earlier granted request on its slots tid %h, header at edge %0d", latest.tid, latest.header_edge);
    return $sformatf("last earlier granted request on its slots tid %h (%s), response in the egress register at edge %0d, %0d edge(s) before the refused header at edge %0d",
                     latest.tid, latest.responded ? status_name(latest.status) : "open", latest.egress_edge,
                     request.header_edge - latest.egress_edge, request.header_edge);
  endfunction

  function automatic bit slot_corrupt(amo_request request);
    for (int index = 0; index < request.lines(); index++)
      if (corrupt_slot.exists(int'(slot_of(request.line_address(index))))) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_abort_latency(amo_request request, longint taken);
    longint header = request.header_edge;
    int     credits;
    if (taken - header <= ABORT_EDGE || taken - header >= HISTORY - 8) return;
    foreach (beat_edges[index]) if (beat_edges[index] > header && beat_edges[index] < taken) return;
    credits = pulses_history[(header + 2) % HISTORY] - beats_history[(header - 1) % HISTORY];
    if (credits < 1) return;
    fail($sformatf("uncontended abort of tid %h taken %0d cycles after its header (limit %0d)", request.tid, taken - header, ABORT_EDGE));
  endfunction

  function automatic void check_no_starvation(amo_request request, longint ready, longint taken);
    int aborts = 0;
    int completions = 0;
    foreach (response_log[index]) begin
      if (response_log[index].taken > ready + 8 && response_log[index].taken < taken) begin
        if (response_log[index].abort) aborts++;
        else completions++;
      end
    end
    if (aborts > completions + 1)
      fail($sformatf("completion of tid %h waited behind %0d aborts with %0d completions between", request.tid, aborts, completions));
  endfunction

  function automatic void check_error_beat(amo_request request, beat_t beat);
    if (beat.header[20] || beat.data != '0)
      fail($sformatf("%s response of tid %h carries data", status_name(beat.header[18:16]), request.tid));
    if (beat.header[31:24] != 8'h00 || beat.header[19])
      fail($sformatf("%s response of tid %h has compare flags %h, line %b", status_name(beat.header[18:16]), request.tid,
                     beat.header[31:24], beat.header[19]));
  endfunction

  function automatic void complete_data_response(amo_request request, beat_t beats [$], logic [2:0] status);
    data_t       old_line [2];
    logic [7:0]  flags [2];
    bit          pass = 1'b1;
    longint      ready = 0;

    if (beats.size() != request.lines())
      fail($sformatf("%s response of tid %h has %0d beats for %0d lines", status_name(status), request.tid, beats.size(), request.lines()));
    for (int index = 0; index < request.lines(); index++) begin
      address_t line;
      line = request.line_address(index);
      old_line[index] = shadow_get(line);
      flags[index]    = request.is_cas() ? compare_flags(old_line[index], request.operand[index][0], request.enables[index]) : 8'hFF;
      pass            = pass && (flags[index] == 8'hFF);
      if (!beats[index].header[20]) fail($sformatf("tid %h beat %0d has data valid low", request.tid, index));
      if (beats[index].header[19] != 1'(index)) fail($sformatf("tid %h beat %0d is marked line %0d", request.tid, index, beats[index].header[19]));
      if (beats[index].data !== old_line[index])
        fail($sformatf("tid %h line %0d (%h) old data: %s", request.tid, index, line, first_difference(beats[index].data, old_line[index])));
      if (beats[index].header[31:24] != (request.is_cas() ? flags[index] : 8'h00))
        fail($sformatf("tid %h line %0d compare flags %h, expected %h", request.tid, index, beats[index].header[31:24],
                       request.is_cas() ? flags[index] : 8'h00));
    end

    if (status == STATUS_CAS_FAIL) begin
      if (!request.is_cas() || pass) fail($sformatf("tid %h answered CAS_FAIL but every enabled compare passes", request.tid));
      cas_fail_seen++;
      expect_count[COUNT_CAS_FAIL]++;
      lines_read += request.lines();
      return;
    end

    if (request.is_cas() && !pass) fail($sformatf("tid %h answered DONE but a compare fails (flags %h %h)", request.tid, flags[0], flags[1]));
    for (int index = 0; index < request.lines(); index++) begin
      address_t    line;
      data_t       result;
      logic [63:0] enables;
      data_t       mask;
      int          position;
      line     = request.line_address(index);
      result   = request.is_cas() ? request.operand[index][1] : alu_line(request.opcode, old_line[index], request.operand[index][0]);
      enables  = byte_enables(request.enables[index]);
      mask     = bit_mask(enables);
      position = first_write_of(line);
      if (position < 0) fail($sformatf("tid %h answered DONE before its write of line %h was accepted", request.tid, line));
      if (pending_writes[position].enables != enables)
        fail($sformatf("tid %h write of line %h has byte enables %h, expected %h", request.tid, line, pending_writes[position].enables, enables));
      if ((pending_writes[position].data & mask) !== (result & mask))
        fail($sformatf("tid %h (%s) write of line %h: %s", request.tid, request.is_cas() ? "CAS" : "masked", line,
                       first_difference(pending_writes[position].data & mask, result & mask)));
      if (pending_writes[position].accepted > ready) ready = pending_writes[position].accepted;
      pending_writes.delete(position);
      shadow[line] = merge(old_line[index], result, enables);
      if (pending_writes_of(line) == 0 && memory_get(line) !== shadow[line])
        fail($sformatf("memory line %h differs from the reference after tid %h: %s", line, request.tid,
                       first_difference(memory_get(line), shadow[line])));
    end
    if (beats[0].taken < ready + 2)
      fail($sformatf("tid %h taken at edge %0d, its last write accepted at edge %0d", request.tid, beats[0].taken, ready));
    if (ready < last_done_ready)
      fail($sformatf("DONE of tid %h, last write at edge %0d, after a DONE whose last write was at edge %0d", request.tid, ready, last_done_ready));
    last_done_ready = ready;
    request.written_edge = ready;
    check_no_starvation(request, ready, beats[0].taken);
    begin
      int lines_index;
      lines_index = request.lines() - 1;
      done_seen[request.opcode][lines_index]++;
    end
    expect_count[COUNT_DONE]++;
    lines_read    += request.lines();
    lines_written += request.lines();
  endfunction

  // ----------------------------------------------------------------------------
  // Handoff results
  // ----------------------------------------------------------------------------

  int handoff_checked    = 0;
  int handoff_at_edge    = 0;
  int bank_releases [8]  = '{default: 0};
  int handoff_early_granted [int];
  int handoff_early_refused [int];

  function automatic int line_in_bank(amo_request request, logic [2:0] bank);
    for (int index = 0; index < request.lines(); index++) if (bank_of(request.line_address(index)) == bank) return index;
    return -1;
  endfunction

  // A follower whose header was captured at or after the edge at which its
  // holder's response entered the egress register must be granted. Earlier
  // followers may be refused, and their outcomes are only counted.
  function automatic void handoff_result(amo_request request, logic [2:0] status);
    amo_request holder;
    longint     offset;
    holder = request.holder;
    if (!slots_shared(request, holder)) return;
    if (holder.egress_edge < 0 || request.header_edge < holder.egress_edge) begin
      offset = holder.egress_edge < 0 ? -99 : request.header_edge - holder.egress_edge;
      if (status == STATUS_RETRY) handoff_early_refused[int'(offset)]++;
      else handoff_early_granted[int'(offset)]++;
      return;
    end
    handoff_checked++;
    if (request.header_edge == holder.egress_edge) handoff_at_edge++;
    if (status == STATUS_RETRY) begin
      string slots;
      slots = $sformatf("line %h in bank %0d set %0d", request.line, bank_of(request.line), set_of(request.line));
      if (request.two_lines) slots = {slots, $sformatf(", line %h in bank %0d set %0d", request.line + 1, bank_of(request.line + 1), set_of(request.line + 1))};
      fail($sformatf("follower tid %h (%s) answered RETRY, but its header was captured at edge %0d, %0d edge(s) after the response of holder tid %h entered the egress register at edge %0d, and no other request uses its slots",
                     request.tid, slots, request.header_edge, request.header_edge - holder.egress_edge, holder.tid, holder.egress_edge));
    end
  endfunction

  function automatic void complete_response(beat_t beats [$]);
    int          tid;
    logic [2:0]  status;
    amo_request  request;
    bit          memory_error = 1'b0;
    bit          contended;

    tid    = int'(beats[0].header[15:0]);
    status = beats[0].header[18:16];
    if (!by_tid.exists(tid)) begin
      if (lost_tid.exists(tid)) fail($sformatf("%s response for tid %h, whose request was lost in a core reset", status_name(status), tid));
      fail($sformatf("%s response for tid %h, which has no open request", status_name(status), tid));
    end
    request = by_tid[tid];
    by_tid.delete(tid);
    request.responded     = 1'b1;
    request.status        = status;
    request.response_edge = beats[0].taken;

    if (status != STATUS_RETRY) begin
      if (beats[0].taken <= request.last_edge)
        fail($sformatf("%s response of tid %h before its last beat was received", status_name(status), request.tid));
      for (int index = 0; index < request.lines(); index++) begin
        if (line_error.exists(request.line_address(index))) begin
          memory_error = 1'b1;
          line_error.delete(request.line_address(index));
        end
      end
      if (request.expect_status && status != request.expected_status)
        fail($sformatf("tid %h answered %s, expected %s", request.tid, status_name(status), status_name(request.expected_status)));
    end

    if (status != STATUS_DONE && status != STATUS_CAS_FAIL) begin
      if (beats.size() != 1) fail($sformatf("%s response of tid %h has %0d beats", status_name(status), request.tid, beats.size()));
      check_error_beat(request, beats[0]);
    end

    if (request.holder != null) handoff_result(request, status);
    if (status != STATUS_RETRY && request.takes_lock())
      for (int index = 0; index < request.lines(); index++) bank_releases[bank_of(request.line_address(index))]++;

    case (status)
      STATUS_RETRY: begin
        contended = lock_contended(request);
        if (slot_corrupt(request)) begin
          parity_aborts_seen++;
          expect_count[COUNT_PARITY]++;
        end else if (contended) begin
          expect_lock_retries++;
        end else begin
          fail($sformatf("RETRY for tid %h (line %h) without another request holding its lock slot: %s", request.tid, request.line,
                         last_on_slot(request)));
        end
        if (request.illegal()) fail($sformatf("illegal request tid %h answered RETRY", request.tid));
        if (request.expect_status && request.expected_status != STATUS_RETRY && !contended)
          fail($sformatf("tid %h answered RETRY, expected %s", request.tid, status_name(request.expected_status)));
        check_abort_latency(request, beats[0].taken);
        if (request.header_edge < last_retry_header)
          fail($sformatf("RETRY of tid %h out of the order of lock decisions", request.tid));
        last_retry_header = request.header_edge;
        if (request.operand_parity_beat > 0) ambiguous[COUNT_OPERAND]++;
        if (request.beat_delta != 0) ambiguous[COUNT_ILLEGAL]++;
        retries_seen++;
        if (request.retry_on_abort) begin
          amo_request copy;
          copy = request.retry_copy();
          copy.ready_edge = cycle + random_range(0, request.retry_gap);
          request.next_attempt = copy;
          send_queue.push_back(copy);
        end
      end
      STATUS_ERR_REQUEST: begin
        if (!request.illegal() && request.beat_delta == 0)
          fail($sformatf("ERR_REQUEST for tid %h, a well-formed request", request.tid));
        expect_count[COUNT_ILLEGAL]++;
      end
      STATUS_ERR_PARITY: begin
        if (request.operand_parity_beat <= 0 || request.illegal() || request.beat_delta != 0)
          fail($sformatf("ERR_PARITY for tid %h, which has no operand parity error", request.tid));
        expect_count[COUNT_OPERAND]++;
      end
      STATUS_ERR_MEMORY: begin
        if (!memory_error) fail($sformatf("ERR_MEMORY for tid %h without mem_rd_err on its reads", request.tid));
        for (int index = 0; index < request.lines(); index++) begin
          foreach (reads[position])
            if (!reads[position].stale && reads[position].line == request.line_address(index))
              fail($sformatf("ERR_MEMORY for tid %h before its read of line %0d returned", request.tid, index));
          if (presenting && !presented.stale && presented.line == request.line_address(index))
            fail($sformatf("ERR_MEMORY for tid %h before its read of line %0d returned", request.tid, index));
        end
        if (request.illegal() || request.beat_delta != 0 || request.operand_parity_beat > 0)
          fail($sformatf("ERR_MEMORY for tid %h, which has a request error", request.tid));
        lines_read += request.lines();
      end
      STATUS_DONE, STATUS_CAS_FAIL: begin
        if (request.illegal()) fail($sformatf("illegal request tid %h answered %s", request.tid, status_name(status)));
        if (request.beat_delta != 0) fail($sformatf("tid %h with a wrong beat count answered %s", request.tid, status_name(status)));
        if (request.operand_parity_beat > 0) fail($sformatf("tid %h with an operand parity error answered %s", request.tid, status_name(status)));
        if (memory_error) fail($sformatf("tid %h answered %s after mem_rd_err on its read", request.tid, status_name(status)));
        complete_data_response(request, beats, status);
        for (int index = 0; index < request.lines(); index++) corrupt_slot.delete(int'(slot_of(request.line_address(index))));
      end
      default: fail($sformatf("reserved status %0d for tid %h", status, request.tid));
    endcase

    if (status != STATUS_RETRY) begin
      if (request.illegal() && status != STATUS_ERR_REQUEST) fail($sformatf("illegal request tid %h answered %s", request.tid, status_name(status)));
      if (request.beat_delta != 0 && status != STATUS_ERR_REQUEST)
        fail($sformatf("tid %h with a wrong beat count answered %s", request.tid, status_name(status)));
    end

    finished_total++;
    response_log.push_back('{taken: beats[0].taken, abort: status == STATUS_RETRY});
    if (response_log.size() > 256) void'(response_log.pop_front());
  endfunction

  function automatic void receiver_cycle();
    beat_t beat;

    if (partial.size() != 0 && !fab_tx_valid && fab_link_up)
      fail($sformatf("second beat of tid %h not in the cycle after the first", partial[0].header[15:0]));

    if (!fab_link_up) begin
      if (fab_tx_valid) fail("fab_tx_valid while fab_link_up is low");
      tx_pulse_due.delete();
      tx_pulses_given   = 0;
      tx_beats_taken    = 0;
      tx_link_seen      = 1'b0;
      partial.delete();
      return;
    end

    // A beat in the egress register since the last edge can only rest on credit
    // pulses sampled at an earlier edge, which the bench drove two cycles ago.
    if (fab_tx_valid) begin
      int credits_sampled;
      credits_sampled = pulses_history[(cycle - 2) % HISTORY];
      tx_beats_taken++;
      last_progress = cycle;
      if (tx_beats_taken > credits_sampled)
        fail($sformatf("response beat of tid %h sent with %0d credits sampled for %0d beats", fab_tx_hdr[15:0], credits_sampled, tx_beats_taken));
      if (!fab_tx_last && partial.size() == 0 && tx_beats_taken + 1 > credits_sampled)
        fail($sformatf("two-beat response of tid %h started with one egress credit in hand", fab_tx_hdr[15:0]));
      beat.header = fab_tx_hdr;
      beat.data   = fab_tx_data;
      beat.last   = fab_tx_last;
      beat.taken  = cycle + 1;
      if (fab_tx_par != byte_parity(fab_tx_data)) fail($sformatf("fab_tx_par %h is not the even byte parity of the data", fab_tx_par));
      if (fab_tx_hdr[23:21] != 3'b000 || fab_tx_hdr[63:32] != 32'h0) fail($sformatf("reserved response header bits set: %h", fab_tx_hdr));
      if (partial.size() == 0 && by_tid.exists(int'(fab_tx_hdr[15:0]))) by_tid[int'(fab_tx_hdr[15:0])].egress_edge = cycle;
      if (partial.size() != 0) begin
        if (fab_tx_hdr[15:0] != partial[0].header[15:0] || fab_tx_hdr[18:16] != partial[0].header[18:16] || !fab_tx_hdr[19] ||
            partial[0].taken != cycle)
          fail($sformatf("beat of tid %h status %s inside the two-beat response of tid %h", fab_tx_hdr[15:0],
                         status_name(fab_tx_hdr[18:16]), partial[0].header[15:0]));
      end
      partial.push_back(beat);
      beat_edges.push_back(cycle + 1);
      if (beat_edges.size() > 256) void'(beat_edges.pop_front());
      if (fab_tx_last) begin
        complete_response(partial);
        partial.delete();
      end else if (partial.size() >= 2) begin
        fail($sformatf("response of tid %h longer than two beats", fab_tx_hdr[15:0]));
      end
      begin
        longint due;
        due = cycle + random_range(tx_return_min, tx_return_max);
        if (tx_pulse_due.size() != 0 && tx_pulse_due[$] > due) due = tx_pulse_due[$];
        tx_pulse_due.push_back(due);
      end
    end
  endfunction

  function automatic void credit_return_cycle();
    logic pulse = 1'b0;
    if (!link_now && junk_credits_while_down) pulse = chance(30);
    if (outputs_valid && link_now) begin
      if (!tx_link_seen) begin
        tx_link_seen = 1'b1;
        repeat (tx_initial_credits) tx_pulse_due.push_back(cycle);
      end

      // Credits at random in a share of the cycles, whatever beats were taken.
      // On leaving that mode the unit is topped up to the initial credits.
      if (tx_credit_percent > 0) begin
        tx_pulse_due.delete();
        tx_random_credits = 1'b1;
        if (chance(tx_credit_percent) && tx_pulses_given - tx_beats_taken < tx_credit_limit) begin
          tx_pulses_given++;
          pulse = 1'b1;
        end
      end else if (tx_random_credits) begin
        tx_random_credits = 1'b0;
        repeat (tx_initial_credits - (tx_pulses_given - tx_beats_taken)) tx_pulse_due.push_back(cycle);
      end

      if (tx_credit_percent == 0 && tx_pulse_due.size() != 0 && tx_pulse_due[0] <= cycle && tx_pulses_given - tx_beats_taken < tx_credit_limit) begin
        void'(tx_pulse_due.pop_front());
        tx_pulses_given++;
        pulse = 1'b1;
      end
    end
    fab_tx_credit = pulse;
  endfunction

  // ----------------------------------------------------------------------------
  // Memory controller
  // ----------------------------------------------------------------------------

  read_t  reads [$];
  read_t  presented;
  bit     presenting = 1'b0;
  int     read_pulse_left = 0;
  int     write_pulse_left = 0;
  int     write_wait_cycles = 0;
  int     stale_echo_percent = 0;
  read_t  echo;
  bit     echo_waiting = 1'b0;

  function automatic int covering_requests(address_t line);
    int count = 0;
    foreach (by_tid[tid]) begin
      if (!by_tid[tid].takes_lock()) continue;
      for (int index = 0; index < by_tid[tid].lines(); index++) if (by_tid[tid].line_address(index) == line) count++;
    end
    return count;
  endfunction

  function automatic void accept_read(address_t line, logic [5:0] tag);
    read_t  entry;
    bit     found = 1'b0;
    int     latency;

    foreach (reads[index]) if (!reads[index].stale && reads[index].tag == tag)
      fail($sformatf("read request with tag %h while a read with that tag is outstanding", tag));
    if (presenting && !presented.stale && presented.tag == tag)
      fail($sformatf("read request with tag %h while its data is being returned", tag));
    foreach (by_tid[tid]) begin
      if (!by_tid[tid].takes_lock()) continue;
      if (tag[0] && !by_tid[tid].two_lines) continue;
      if (by_tid[tid].line_address(int'(tag[0])) == line) found = 1'b1;
    end
    if (!found) fail($sformatf("read request of line %h, tag %h, matches no open request", line, tag));

    reads_transferred++;
    read_accept_edge[line] = cycle + 1;
    read_context[line]     = int'(tag[5:1]);
    last_progress = cycle;
    corrupt_slot.delete(int'(slot_of(line)));
    entry.line  = line;
    entry.tag   = tag;
    entry.stale = 1'b0;
    entry.error = 1'b0;
    if (error_plan.exists(line)) begin
      entry.error = 1'b1;
      error_plan[line]--;
      if (error_plan[line] <= 0) error_plan.delete(line);
    end
    entry.data = entry.error ? random_data() : memory_get(line);
    if (latency_override.exists(line)) begin
      latency = latency_override[line];
      latency_override.delete(line);
    end else if (context_latency.exists(int'(tag[5:1]))) begin
      latency = context_latency[int'(tag[5:1])];
    end else begin
      latency = random_range(read_latency_min, read_latency_max);
    end
    entry.due = cycle + latency;
    reads.push_back(entry);
  endfunction

  function automatic void accept_write(address_t line, data_t data, logic [63:0] enables);
    int covering;
    covering = covering_requests(line);
    if (covering == 0) fail($sformatf("memory write of line %h, which no open request covers", line));
    memory_image[line] = merge(memory_get(line), data, enables);
    pending_writes.push_back('{line: line, data: data, enables: enables, accepted: cycle + 1});
    if (pending_writes_of(line) > covering)
      fail($sformatf("%0d unanswered writes of line %h for %0d open requests (a write sent twice?)", pending_writes_of(line), line, covering));
    writes_transferred++;
    write_accept_edge[line] = cycle + 1;
    last_progress = cycle;
  endfunction

  function automatic bit next_ready(int mode, int percent, bit valid, bit ready, ref int pulse_left);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return chance(percent);
      READY_HOLD:   return 1'b0;
      default: begin
        if (pulse_left > 0) begin
          pulse_left--;
          return 1'b1;
        end
        if (valid && !ready) begin
          pulse_left = 1;
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  // Runs just after the clock edge: what is driven now is taken at the next edge
  function automatic void memory_cycle();
    bit request_ready;
    bit write_ready;

    if (!presenting && rst_n && echo_waiting) begin
      presented    = echo;
      presenting   = 1'b1;
      echo_waiting = 1'b0;
    end else if (!presenting && rst_n && chance(read_valid_percent)) begin
      int chosen = -1;
      int due_count = 0;
      foreach (reads[index]) begin
        if (reads[index].due > cycle) continue;
        due_count++;
        if (chosen < 0 || (read_out_of_order && random_range(1, due_count) == 1)) chosen = index;
      end
      if (chosen >= 0) begin
        presented  = reads[chosen];
        presenting = 1'b1;
        reads.delete(chosen);
      end
    end
    mem_rd_valid = presenting;
    mem_rd_tag   = presenting ? presented.tag : 6'(random64());
    mem_rd_err   = presenting ? presented.error : 1'b0;
    mem_rd_data  = presenting ? presented.data : (idle_noise ? random_data() : '0);
    if (outputs_valid && presenting && mem_rd_ready) begin
      if (presented.stale) begin
        stale_delivered++;
        expect_count[COUNT_STALE]++;
      end else if (presented.error) begin
        expect_count[COUNT_MEMORY]++;
        line_error[presented.line] = 1'b1;
      end
      if (!presented.stale) read_data_edge[presented.line] = cycle + 1;

      // A copy of the beat in the next cycle, under a tag that is no longer outstanding
      if (!presented.stale && stale_echo_percent > 0 && chance(stale_echo_percent)) begin
        echo         = presented;
        echo.stale   = 1'b1;
        echo.error   = chance(50);
        echo.data    = random_data();
        echo_waiting = 1'b1;
        if (echo.error) ambiguous[COUNT_MEMORY]++;
      end
      presenting    = 1'b0;
      last_progress = cycle;
    end

    request_ready    = next_ready(read_request_mode, read_request_percent, outputs_valid && mem_rd_req_valid, mem_rd_req_ready, read_pulse_left);
    mem_rd_req_ready = request_ready;
    if (outputs_valid && mem_rd_req_valid && request_ready) accept_read(mem_rd_req_addr, mem_rd_req_tag);

    write_ready  = next_ready(write_mode, write_percent, outputs_valid && mem_wr_valid, mem_wr_ready, write_pulse_left);
    mem_wr_ready = write_ready;
    if (outputs_valid && mem_wr_valid && write_ready) accept_write(mem_wr_addr, mem_wr_data, mem_wr_be);
    write_wait_cycles = (outputs_valid && mem_wr_valid && !write_ready) ? write_wait_cycles + 1 : 0;
  endfunction

  // ----------------------------------------------------------------------------
  // Cycle process
  // ----------------------------------------------------------------------------

  // An answered request stays while a RETRY it could explain may still come,
  // and long enough for the release queue estimate of the handoff test
  function automatic void retire_active();
    longint oldest_open = cycle;
    foreach (by_tid[tid]) if (by_tid[tid].header_edge < oldest_open) oldest_open = by_tid[tid].header_edge;
    for (int index = active.size() - 1; index >= 0; index--) begin
      if ((active[index].responded && active[index].response_edge + 4 * HOLD_SLACK < cycle && active[index].egress_edge < oldest_open) ||
          active[index].dropped || active[index].lost)
        active.delete(index);
    end
  endfunction

  // Every input changes DRIVE_DELAY after the edge, away from the gated clocks
  // inside the design, and every output is read then.
  always @(posedge clk) begin : cycle_process
    #(DRIVE_DELAY);
    cycle = cycle + 1;
    finished_before = finished_total;
    reset_monitor();
    if (outputs_valid) receiver_cycle();
    memory_cycle();
    sender_cycle();
    if (outputs_valid) credit_monitor();
    credit_return_cycle();
    pulses_history[cycle % HISTORY] = tx_pulses_given;
    beats_history[cycle % HISTORY]  = tx_beats_taken;
    if (cycle % 16 == 0) retire_active();
    rst_n = !core_reset_active;
    finished_total += drops_pending;
    drops_pending   = drops_now;
    drops_now       = 0;
    if (outputs_valid && !in_core_reset && by_tid.size() != 0 && cycle - last_progress > 20000)
      fail("no progress for 20000 cycles with requests open");
    -> cycle_done;
  end

  // ----------------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------------

  // The master is a state machine that runs DRIVE_DELAY after each pclk edge.
  // Bench threads post a request and wait for it to complete.
  typedef enum logic [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS, APB_COMPLETE} apb_state_t;

  event        pclk_done;
  apb_state_t  apb_state           = APB_IDLE;
  bit          presetn_next        = 1'b0;
  bit          apb_busy            = 1'b0;
  bit          apb_request_valid   = 1'b0;
  bit          apb_request_write   = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data    = '0;
  bit          apb_complete        = 1'b0;
  logic [31:0] apb_result_data     = '0;
  bit          apb_result_error    = 1'b0;
  bit          apb_result_aborted  = 1'b0;
  int          apb_waited          = 0;
  int          apb_reset_cycles    = 0;
  realtime     apb_start_time      = 0.0;
  bit          apb_reset_seen      = 1'b0;
  bit          apb_drive_in_reset  = 1'b0;

  always @(posedge pclk) begin : apb_master
    #(DRIVE_DELAY);

    // The slave may finish a transfer in the first cycles of its reset, never later
    apb_reset_cycles = presetn ? 0 : apb_reset_cycles + 1;
    if (apb_reset_cycles >= 4 && (apb_pready || apb_pslverr || apb_prdata != 32'h0))
      fail($sformatf("APB outputs not zero during an APB reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));

    // A transfer in flight while presetn was low is abandoned
    if ((apb_state == APB_SETUP || apb_state == APB_ACCESS) && !presetn) begin
      apb_result_aborted = 1'b1;
      apb_state          = APB_COMPLETE;
    end
    if (apb_state == APB_COMPLETE) begin
      apb_psel     = 1'b0;
      apb_penable  = 1'b0;
      apb_complete = 1'b1;
      apb_state    = APB_IDLE;
    end

    presetn = presetn_next;

    // A write of zero to CONTROL, offered once the reset has passed the slave's
    // synchronizer, must not be taken
    if (apb_state == APB_IDLE && !presetn_next) begin
      apb_psel    = apb_drive_in_reset && apb_reset_cycles >= 3;
      apb_penable = apb_drive_in_reset && apb_reset_cycles >= 3;
      apb_pwrite  = 1'b1;
      apb_paddr   = REGISTER_CONTROL;
      apb_pwdata  = 32'h0;
    end else if (apb_state == APB_IDLE && apb_psel && !apb_request_valid) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end

    case (apb_state)
      APB_IDLE: begin
        if (apb_request_valid && presetn_next) begin
          apb_request_valid = 1'b0;
          apb_psel    = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite  = apb_request_write;
          apb_paddr   = apb_request_address;
          apb_pwdata  = apb_request_write ? apb_request_data : 32'(random64());
          apb_state   = APB_SETUP;
          apb_start_time = $realtime;
          apb_reset_seen = 1'b0;
        end
      end
      APB_SETUP: begin
        apb_penable = 1'b1;
        apb_waited  = 0;
        apb_state   = APB_ACCESS;
      end
      default: begin
        // pready seen now completes the transfer at the next edge
        if (!presetn || core_reset_active || !rst_n || $realtime - last_core_reset < 100.0) apb_reset_seen = 1'b1;
        if (apb_pready) begin
          apb_result_data  = apb_prdata;
          apb_result_error = apb_pslverr;
          apb_state        = APB_COMPLETE;
          if (!apb_reset_seen && $realtime - apb_start_time > 15 * 10.0 + 1.0)
            fail($sformatf("APB access to %h took %0.1f ns, more than 16 pclk cycles", apb_paddr, $realtime - apb_start_time));
        end else begin
          apb_waited++;
          if (apb_waited > 200) fail($sformatf("APB access to %h did not complete in 200 cycles", apb_paddr));
        end
      end
    endcase
    -> pclk_done;
  end

  task automatic pclk_tick(int count = 1);
    repeat (count) @(pclk_done);
  endtask

  task automatic apb_post(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    if (apb_busy) fail("two APB transfers at once in the bench");
    apb_busy            = 1'b1;
    apb_complete        = 1'b0;
    apb_result_aborted  = 1'b0;
    apb_result_error    = 1'b0;
    apb_result_data     = '0;
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = write_data;
    apb_request_valid   = 1'b1;
  endtask

  task automatic apb_wait(output logic [31:0] read_data, output bit error, output bit aborted);
    int waited = 0;
    while (!apb_complete) begin
      @(pclk_done);
      waited++;
      if (waited > 400) fail("APB request was never started");
    end
    read_data = apb_result_aborted ? 32'h0 : apb_result_data;
    error     = apb_result_aborted ? 1'b0 : apb_result_error;
    aborted   = apb_result_aborted;
    apb_busy  = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    apb_post(write, address, write_data);
    apb_wait(read_data, error, aborted);
  endtask

  task automatic apb_reset(input int cycles = APB_RESET_CYCLES);
    presetn_next = 1'b0;
    pclk_tick(cycles);
    presetn_next = 1'b1;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (aborted) fail("APB read aborted by a reset the bench did not plan");
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit          aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    if (aborted) fail("APB write aborted by a reset the bench did not plan");
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error) fail($sformatf("%s: read of %h answered pslverr", what, address));
    if (data !== expected) fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
  endtask

  task automatic apb_expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("%s: write of %h to %h answered pslverr", what, data, address));
  endtask

  task automatic read_counter(input int index, input bit with_high, output longint value);
    logic [31:0] low;
    logic [31:0] high = '0;
    bit          error;
    apb_read(REGISTER_COUNT + 12'(8 * index), low, error);
    if (error) fail($sformatf("read of counter %0d answered pslverr", index));
    if (with_high) begin
      apb_read(REGISTER_COUNT + 12'(8 * index + 4), high, error);
      if (error) fail($sformatf("read of counter %0d high half answered pslverr", index));
      if (high[31:16] != 16'h0) fail($sformatf("counter %0d high register has bits above 15 set: %h", index, high));
    end
    value = {16'h0, high[15:0], low};
  endtask

  // ----------------------------------------------------------------------------
  // Traffic tasks
  // ----------------------------------------------------------------------------

  address_t pool [$];
  address_t fresh_next = 46'h0200_0000_0000;
  bit       fresh_slots [int];
  bit       pool_slots [int];

  function automatic bit slot_taken(address_t line);
    return fresh_slots.exists(int'(slot_of(line))) || pool_slots.exists(int'(slot_of(line)));
  endfunction

  // Lines of their own, on lock slots that no pool line and no recent fresh line uses
  function automatic address_t fresh_line(bit two_lines);
    address_t line;
    int       tries = 0;
    do begin
      line       = fresh_next;
      fresh_next = fresh_next + 2;
      tries++;
      if (tries > 1024) begin
        fresh_slots.delete();
        tries = 0;
      end
    end while (slot_taken(line) || (two_lines && slot_taken(line + 1)));
    fresh_slots[int'(slot_of(line))] = 1'b1;
    if (two_lines) fresh_slots[int'(slot_of(line + 1))] = 1'b1;
    return line;
  endfunction

  function automatic amo_request make_request(logic [3:0] opcode, bit two_lines, address_t line);
    return amo_request::create(opcode, two_lines, line);
  endfunction

  // Compare words taken from the reference, then disturbed in the words that mismatch names
  function automatic void compare_from_shadow(amo_request request, logic [7:0] mismatch_0, logic [7:0] mismatch_1);
    request.set_compare(0, shadow_get(request.line), mismatch_0);
    if (request.two_lines) request.set_compare(1, shadow_get(request.line + 1), mismatch_1);
  endfunction

  function automatic void submit(amo_request request);
    request.ready_edge = cycle;
    send_queue.push_back(request);
  endfunction

  function automatic void expect_final(amo_request request, logic [2:0] status);
    request.expect_status   = 1'b1;
    request.expected_status = status;
  endfunction

  task automatic wait_final(amo_request request, input int limit = 20000);
    amo_request attempt;
    int         waited = 0;
    forever begin
      attempt = request.final_attempt();
      if (attempt.dropped || attempt.lost) return;
      if (attempt.responded && (attempt.status != STATUS_RETRY || !attempt.retry_on_abort)) return;
      tick();
      waited++;
      if (waited > limit) fail($sformatf("request %0d got no final response in %0d cycles", request.serial, limit));
    end
  endtask

  function automatic logic [2:0] final_status(amo_request request);
    return request.final_attempt().status;
  endfunction

  task automatic wait_idle(input int limit = 40000);
    int waited = 0;
    while (send_queue.size() != 0 || scheduled.size() != 0 || sending != null || by_tid.size() != 0 || reads.size() != 0 || presenting ||
           !link_now) begin
      tick();
      waited++;
      if (waited > limit) fail($sformatf("traffic did not drain in %0d cycles (%0d queued, %0d open, %0d reads)", limit,
                                         send_queue.size(), by_tid.size(), reads.size()));
    end
  endtask

  task automatic wait_link_up(input int limit = 3000);
    int waited = 0;
    while (!link_now) begin
      tick();
      waited++;
      if (waited > limit) fail("fab_link_up did not rise");
    end
  endtask

  task automatic wait_read_of(address_t line, input int limit = 2000);
    int waited = 0;
    forever begin
      foreach (reads[index]) if (reads[index].line == line && !reads[index].stale) return;
      tick();
      waited++;
      if (waited > limit) fail($sformatf("no read of line %h was issued", line));
    end
  endtask

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    core_reset_active = 1'b1;
    tick(cycles);
    core_reset_active = 1'b0;
  endtask

  task automatic check_counters(input string where);
    longint seen [COUNTERS];
    wait_idle();
    tick(40);
    for (int index = 0; index < COUNTERS; index++) read_counter(index, 1'b1, seen[index]);
    for (int index = 0; index < COUNTERS; index++) begin
      if (index == COUNT_RETRY_SAME || index == COUNT_RETRY || index == COUNT_SCRUB) continue;
      if (seen[index] < expect_count[index] || seen[index] > expect_count[index] + ambiguous[index])
        fail($sformatf("%s: counter %0d reads %0d, the bench counted %0d (%0d more allowed)", where, index, seen[index],
                       expect_count[index], ambiguous[index]));
    end
    if (seen[COUNT_RETRY_SAME] + seen[COUNT_RETRY] != expect_lock_retries)
      fail($sformatf("%s: lock retry counters read %0d + %0d, the bench counted %0d lock aborts", where,
                     seen[COUNT_RETRY_SAME], seen[COUNT_RETRY], expect_lock_retries));
    if (seen[COUNT_SCRUB] < expect_scrub_min || seen[COUNT_SCRUB] > expect_scrub_max)
      fail($sformatf("%s: scrub counter reads %0d, expected %0d to %0d", where, seen[COUNT_SCRUB], expect_scrub_min, expect_scrub_max));
  endtask

  task automatic finish_run();
    end_checks("end of run");
    note($sformatf("%0d reads, %0d writes, %0d retries, %0d stale reads", reads_transferred, writes_transferred, retries_seen, stale_delivered));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic end_checks(input string where);
    wait_idle();
    tick(40);
    if (pending_writes.size() != 0) fail($sformatf("%0d memory writes have no DONE response", pending_writes.size()));
    if (rx_credits != NUM_CONTEXTS) fail($sformatf("neighbour holds %0d request credits after the traffic drained, expected %0d", rx_credits, NUM_CONTEXTS));
    foreach (memory_image[line])
      if (memory_image[line] !== shadow_get(line)) fail($sformatf("memory line %h differs from the reference at the %s", line, where));
    check_counters(where);
    apb_expect(REGISTER_STATUS, STATUS_IDLE, "STATUS when idle");
  endtask

  // Random request on the pool lines
  function automatic amo_request pool_request(int cas_percent, int two_percent);
    amo_request request;
    address_t   line;
    bit         two_lines;
    line      = pool[random_range(0, pool.size() - 1)];
    two_lines = chance(two_percent);
    request   = make_request(chance(cas_percent) ? OPCODE_CAS : 4'(random_range(1, 9)), two_lines, line);
    if (request.is_cas() && chance(60)) compare_from_shadow(request, chance(50) ? 8'h00 : 8'(1 << random_range(0, 7)), 8'h00);
    request.retry_gap = random_range(0, 16);
    return request;
  endfunction

  // Request with a fault of one kind, on lines of its own
  function automatic amo_request faulty_request(int kind);
    amo_request request;
    bit         two_lines;
    two_lines = chance(50);
    request   = make_request(chance(50) ? OPCODE_CAS : 4'(random_range(1, 9)), two_lines, fresh_line(two_lines));
    request.retry_on_abort = 1'b0;
    case (kind)
      0: request.header_parity_error = 1'b1;
      1: begin
        request.operand_parity_beat = random_range(1, request.expected_beats() - 1);
        expect_final(request, STATUS_ERR_PARITY);
      end
      2: begin
        request.opcode = 4'(random_range(10, 15));
        expect_final(request, STATUS_ERR_REQUEST);
      end
      3: begin
        request.beat_delta = -random_range(1, request.expected_beats() - 1);
        expect_final(request, STATUS_ERR_REQUEST);
      end
      default: begin
        request.beat_delta = random_range(1, 7);
        expect_final(request, STATUS_ERR_REQUEST);
      end
    endcase
    return request;
  endfunction

  bit traffic_on = 1'b0;

  task automatic background_traffic(input int depth, input int cas_percent, input int two_percent);
    while (traffic_on) begin
      if (link_now && send_queue.size() < depth) submit(pool_request(cas_percent, two_percent));
      tick();
    end
  endtask

  function automatic void make_pool(address_t base, int count);
    pool.delete();
    pool_slots.delete();
    for (int index = 0; index < count; index++) pool.push_back(base + address_t'(index));
    pool.push_back(slot_alias(base, 0));
    pool.push_back(slot_alias(base + 3, 1));
    foreach (pool[index]) begin
      pool_slots[int'(slot_of(pool[index]))]     = 1'b1;
      pool_slots[int'(slot_of(pool[index] + 1))] = 1'b1;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------------------

  // Streams of 700 requests are timed between requests 80 and 620, so neither
  // the start nor the drain of the stream enters the figure
  localparam int STREAM_REQUESTS = 700;
  localparam int STREAM_FIRST    = 80;
  localparam int STREAM_LAST     = 620;
  localparam int STREAM_MASKED   = 0;
  localparam int STREAM_CAS      = 1;
  localparam int STREAM_ADD      = 2;

  string workload_faults [$];

  function automatic amo_request stream_request(input int kind, input address_t line);
    amo_request request;
    case (kind)
      STREAM_CAS: begin
        request = make_request(OPCODE_CAS, 1'b1, line);
        compare_from_shadow(request, 8'h00, 8'h00);
      end
      STREAM_ADD: request = add_one(line, 1'b1);
      default: begin
        request = make_request(4'(random_range(1, 9)), 1'b0, line);
        if (request.enables[0] == 8'h00) request.enables[0] = 8'hFF;
      end
    endcase
    request.retry_on_abort = 1'b0;
    expect_final(request, STATUS_DONE);
    return request;
  endfunction

  // One request of the kind alone gives the uncontended latency at the round
  // trip, then the stream runs back to back on lines of its own. Every request
  // of the stream must be granted and answered within the allowance.
  task automatic stream_case(input string what, input int kind, input address_t base, input int stride, input int round_trip,
                             input longint allowance, output real interval, output longint slowest);
    amo_request single;
    amo_request requests [$];
    longint     uncontended;
    longint     bound;
    int         slowest_index = 0;
    int         retries = 0;
    bit         two_lines;

    two_lines = kind != STREAM_MASKED;
    wait_idle();
    tick(20);
    read_latency_min = round_trip;
    read_latency_max = round_trip;
    single = stream_request(kind, fresh_line(two_lines));
    submit(single);
    wait_final(single);
    if (single.status != STATUS_DONE) fail($sformatf("%s: the lone request answered %s", what, status_name(single.status)));
    uncontended = single.response_edge - single.header_edge;
    bound       = uncontended + allowance;
    wait_idle();
    tick(4);

    for (int index = 0; index < STREAM_REQUESTS; index++) begin
      requests.push_back(stream_request(kind, base + address_t'(index * stride)));
      submit(requests[index]);
    end
    wait_idle();

    slowest = 0;
    foreach (requests[index]) begin
      if (requests[index].status == STATUS_RETRY) retries++;
      else if (requests[index].response_edge - requests[index].header_edge > slowest) begin
        slowest       = requests[index].response_edge - requests[index].header_edge;
        slowest_index = index;
      end
    end
    interval = real'(requests[STREAM_LAST].header_edge - requests[STREAM_FIRST].header_edge) / real'(STREAM_LAST - STREAM_FIRST);
    note($sformatf("%s, RT %0d: %0.3f cycles per request, slowest response %0d cycles after its header (request %0d), uncontended %0d, bound %0d, %0d RETRY",
                   what, round_trip, interval, slowest, slowest_index, uncontended, bound, retries));
    if (retries != 0)
      workload_faults.push_back($sformatf("%s at RT %0d: %0d of %0d requests answered RETRY", what, round_trip, retries, STREAM_REQUESTS));
    if (slowest > bound)
      workload_faults.push_back($sformatf("%s at RT %0d: request %0d answered %0d cycles after its header, bound %0d (uncontended %0d + %0d)",
                                          what, round_trip, slowest_index, slowest, bound, uncontended, allowance));
  endtask

  task automatic test_workload();
    int     masked_trips [$];
    int     cas_trips [$];
    int     covered;
    real    interval;
    real    masked = 0.0;
    real    cas    = 0.0;
    longint   slowest;
    address_t base = 46'h0000_0789_0000;

    // The masked rate holds up to the covered round trip, so a longer one is
    // taken down to it where NUM_CONTEXTS is below 32
    covered = 2 * NUM_CONTEXTS - 16;
    masked_trips.push_back(covered < 47 ? covered : 47);
    if (covered != masked_trips[0]) masked_trips.push_back(covered);
    cas_trips = '{47, 48, 5 * NUM_CONTEXTS - 22};

    // At full rate no shared resource takes more than one access per cycle,
    // and a request finds at most NUM_CONTEXTS - 1 others in the unit. Each of
    // those needs no more than one request interval of the busiest resource,
    // so a response may come up to NUM_CONTEXTS intervals after the
    // uncontended one. With the 4 KiB stride a slot comes back 49 requests
    // (98 cycles) later, well after its holder's response.
    foreach (masked_trips[index]) begin
      stream_case("masked atomics on sequential lines", STREAM_MASKED, base, 1, masked_trips[index], 2 * NUM_CONTEXTS, interval, slowest);
      if (interval > masked) masked = interval;
      if (interval > 2.0) workload_faults.push_back($sformatf("masked atomics on sequential lines at RT %0d every %0.3f cycles, slower than one per 2",
                                                              masked_trips[index], interval));
      base += 46'h1_0000;
      stream_case("masked atomics on a 4 KiB stride", STREAM_MASKED, base, 64, masked_trips[index], 2 * NUM_CONTEXTS, interval, slowest);
      if (interval > masked) masked = interval;
      if (interval > 2.0) workload_faults.push_back($sformatf("masked atomics on a 4 KiB stride at RT %0d every %0.3f cycles, slower than one per 2",
                                                              masked_trips[index], interval));
      base += 46'h10_0000;
    end

    foreach (cas_trips[index]) begin
      stream_case("two-line CAS", STREAM_CAS, base, 2, cas_trips[index], 5 * NUM_CONTEXTS, interval, slowest);
      if (interval > cas) cas = interval;
      if (interval > 5.0) workload_faults.push_back($sformatf("two-line CAS at RT %0d every %0.3f cycles, slower than one per 5",
                                                              cas_trips[index], interval));
      base += 46'h1_0000;
    end

    // The neighbour grants a response credit in half the cycles and lets the
    // unit hold eight, so responses leave at one per 4 cycles and every
    // context fills. A request then waits for the two beats of each of the
    // NUM_CONTEXTS - 1 responses ahead of it, 4 cycles each on average, and
    // half as much again covers the random spacing of the credits.
    tx_credit_percent = 50;
    tx_credit_limit   = 8;
    stream_case("two-line ADD with slow response credits", STREAM_ADD, base, 2, 20, 6 * NUM_CONTEXTS, interval, slowest);
    tx_credit_percent = 0;
    tx_credit_limit   = 255;

    $display("FIGURE masked_interval_cycles %0.3f", masked);
    $display("FIGURE cas2_interval_cycles %0.3f", cas);
    foreach (workload_faults[index]) note(workload_faults[index]);
    if (workload_faults.size() != 0) fail($sformatf("%0d workload checks failed, the first: %s", workload_faults.size(), workload_faults[0]));
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: opcodes
  // ----------------------------------------------------------------------------

  // Old and operand words agree above one bit position and differ at it. Each
  // lane meets every position in both orders, so every node of the compare tree
  // decides a result at least once.
  task automatic compare_tree_case(input logic [3:0] opcode);
    amo_request setters [$];
    amo_request probes [$];

    for (int round = 0; round < 128; round++) begin
      amo_request setter;
      amo_request probe;
      address_t   line;
      line   = fresh_line(0);
      setter = make_request(OPCODE_SWAP, 1'b0, line);
      probe  = make_request(opcode, 1'b0, line);
      setter.enables[0] = 8'hFF;
      probe.enables[0]  = 8'hFF;
      for (int word = 0; word < 8; word++) begin
        int          position;
        bit          old_larger;
        logic [63:0] above;
        logic [63:0] below;
        logic [63:0] common;
        position   = (round + 8 * word) % 64;
        old_larger = round >= 64;
        below      = (64'd1 << position) - 64'd1;
        above      = ~(below | (64'd1 << position));
        common     = random64() & above;
        setter.operand[0][0][64*word +: 64] = common | (64'(old_larger) << position) | (random64() & below);
        probe.operand[0][0][64*word +: 64]  = common | (64'(!old_larger) << position) | (random64() & below);
      end
      expect_final(setter, STATUS_DONE);
      expect_final(probe, STATUS_DONE);
      setters.push_back(setter);
      probes.push_back(probe);
    end
    foreach (setters[index]) submit(setters[index]);
    wait_idle();
    foreach (probes[index]) submit(probes[index]);
    wait_idle();
    fresh_slots.delete();
  endtask

  task automatic test_opcodes();
    read_latency_min  = 20;
    read_latency_max  = 90;
    read_out_of_order = 1'b1;
    make_pool(46'h0000_0100_0000, 16);

    foreach (pool[index]) begin
      amo_request request;
      request = make_request(OPCODE_SWAP, 1'b0, pool[index]);
      request.enables[0]    = 8'hFF;
      request.operand[0][0] = edge_data();
      submit(request);
    end
    wait_idle();

    // CAS runs on lines of its own, so the first round passes and the second fails for certain
    for (int round = 0; round < 4; round++) begin
      for (int opcode = 0; opcode < OPCODES; opcode++) begin
        for (int two_lines = 0; two_lines < 2; two_lines++) begin
          amo_request request;
          if (opcode == int'(OPCODE_CAS)) request = make_request(OPCODE_CAS, 1'(two_lines), fresh_line(1'(two_lines)));
          else request = make_request(4'(opcode), 1'(two_lines), pool[random_range(0, pool.size() - 1)]);
          if (round < 2) begin
            request.enables[0] = 8'hFF;
            request.enables[1] = 8'hFF;
          end
          if (request.is_cas()) compare_from_shadow(request, round == 1 ? 8'h10 : 8'h00, 8'h00);
          request.retry_gap = random_range(0, 12);
          submit(request);
        end
      end
      wait_idle();
    end

    note("MIN and MAX on words that differ below a common upper part");
    compare_tree_case(OPCODE_SMIN);
    compare_tree_case(OPCODE_SMAX);
    compare_tree_case(OPCODE_UMIN);
    compare_tree_case(OPCODE_UMAX);

    for (int opcode = 0; opcode < OPCODES; opcode++)
      for (int lines = 0; lines < 2; lines++)
        if (done_seen[opcode][lines] == 0) fail($sformatf("opcode %0d on %0d lines never completed with DONE", opcode, lines + 1));
    if (cas_fail_seen == 0) fail("no CAS failed in the opcode run");
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: cas
  // ----------------------------------------------------------------------------

  task automatic cas_case(input bit two_lines, input logic [7:0] enables_0, input logic [7:0] enables_1,
                          input logic [7:0] mismatch_0, input logic [7:0] mismatch_1, input logic [2:0] status, input address_t line);
    amo_request request;
    request = make_request(OPCODE_CAS, two_lines, line);
    request.enables[0] = enables_0;
    request.enables[1] = enables_1;
    compare_from_shadow(request, mismatch_0, mismatch_1);
    expect_final(request, status);
    submit(request);
    wait_final(request);
  endtask

  // Latencies of a lone single-line masked atomic against the interface figures
  task automatic latency_case();
    amo_request request;
    address_t   line;
    longint     header;
    line    = fresh_line(0);
    request = add_one(line, 1'b0);
    request.retry_on_abort = 1'b0;
    expect_final(request, STATUS_DONE);
    submit(request);
    wait_final(request);
    tick(4);
    header = request.header_edge;
    if (read_accept_edge[line] > header + 5)
      fail($sformatf("lone read request accepted at edge %0d after its header, later than edge 5", read_accept_edge[line] - header));
    if (write_accept_edge[line] > read_data_edge[line] + 5)
      fail($sformatf("lone write accepted %0d edges after its read data, later than 5", write_accept_edge[line] - read_data_edge[line]));
    if (last_credit_edge < request.response_edge || last_credit_edge > request.response_edge + 1)
      fail($sformatf("lone request credit at edge %0d, its response taken at edge %0d", last_credit_edge, request.response_edge));
  endtask

  task automatic test_cas();
    address_t line;
    read_latency_min = 30;
    read_latency_max = 60;


    note("two-line CAS cases");
    cas_case(1, 8'hFF, 8'hFF, 8'h00, 8'h00, STATUS_DONE,     fresh_line(1));
    cas_case(1, 8'hFF, 8'hFF, 8'h04, 8'h00, STATUS_CAS_FAIL, fresh_line(1));
    cas_case(1, 8'hFF, 8'hFF, 8'h00, 8'h80, STATUS_CAS_FAIL, fresh_line(1));
    cas_case(1, 8'h5A, 8'hA5, 8'h02, 8'h01, STATUS_CAS_FAIL, fresh_line(1));
    cas_case(1, 8'h0F, 8'h3C, 8'hF0, 8'hC3, STATUS_DONE,     fresh_line(1));
    cas_case(1, 8'h00, 8'h00, 8'hFF, 8'hFF, STATUS_DONE,     fresh_line(1));
    cas_case(1, 8'h81, 8'h00, 8'h00, 8'hFF, STATUS_DONE,     fresh_line(1));
    cas_case(1, 8'h00, 8'h18, 8'hFF, 8'h08, STATUS_CAS_FAIL, fresh_line(1));

    note("one-line CAS cases");
    cas_case(0, 8'hFF, 8'h00, 8'h00, 8'h00, STATUS_DONE,     fresh_line(0));
    cas_case(0, 8'h33, 8'h00, 8'h20, 8'h00, STATUS_CAS_FAIL, fresh_line(0));
    cas_case(0, 8'h33, 8'h00, 8'h04, 8'h00, STATUS_DONE,     fresh_line(0));

    note("CAS across the top of the line address space");
    cas_case(1, 8'hFF, 8'hFF, 8'h00, 8'h00, STATUS_DONE,     46'h3FFF_FFFF_FFFF);
    cas_case(1, 8'hFF, 8'hFF, 8'h00, 8'h40, STATUS_CAS_FAIL, 46'h3FFF_FFFF_FFFF);

    note("CAS repeated on the line it changed");
    line = fresh_line(1);
    begin
      amo_request first;
      amo_request second;
      first = make_request(OPCODE_CAS, 1'b1, line);
      first.enables[0] = 8'hFF;
      first.enables[1] = 8'hFF;
      compare_from_shadow(first, 8'h00, 8'h00);
      first.operand[0][1] = ~first.operand[0][0];
      first.operand[1][1] = ~first.operand[1][0];
      expect_final(first, STATUS_DONE);
      second = first.retry_copy();
      second.serial = amo_request::next_serial++;
      second.next_attempt = null;
      expect_final(second, STATUS_CAS_FAIL);
      submit(first);
      submit(second);
      wait_final(second);
    end

    note("stream of two-line CAS with random mismatches");
    read_latency_min  = 10;
    read_latency_max  = 120;
    read_out_of_order = 1'b1;
    for (int index = 0; index < 80; index++) begin
      amo_request request;
      logic [7:0] mismatch_0;
      logic [7:0] mismatch_1;
      bit         two_lines;
      two_lines  = chance(80);
      request    = make_request(OPCODE_CAS, two_lines, fresh_line(two_lines));
      mismatch_0 = chance(50) ? 8'h00 : 8'(random64());
      mismatch_1 = chance(50) ? 8'h00 : 8'(random64());
      compare_from_shadow(request, mismatch_0, mismatch_1);
      expect_final(request, ((mismatch_0 & request.enables[0]) != 0 || (two_lines && (mismatch_1 & request.enables[1]) != 0))
                            ? STATUS_CAS_FAIL : STATUS_DONE);
      submit(request);
    end
    wait_idle();
    note("latencies of a lone request");
    read_out_of_order = 1'b0;
    latency_case();
    latency_case();
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: contention
  // ----------------------------------------------------------------------------

  function automatic amo_request add_one(address_t line, bit two_lines);
    return amo_request::increment(line, two_lines);
  endfunction

  // Two-line requests take one slot in each of two banks, and the one-line
  // requests between them load the same two banks, so releases queue behind
  // lookups and set-writes. Every line has a slot of its own.
  task automatic release_mix_case(input logic [2:0] bank, input int count, input int rounds);
    address_t   lines [$];
    bit         pairs [$];
    bit         used [int];
    address_t   line;

    fresh_slots.delete();
    while (lines.size() < count) begin
      bit two_lines;
      bit odd_bank;
      two_lines = lines.size() % 2 == 0;
      odd_bank  = lines.size() % 4 == 3;
      line      = fresh_line(1);
      if (bank_of(line) != bank) continue;
      if (odd_bank) line = line + 1;
      if (used.exists(int'(slot_of(line))) || (two_lines && used.exists(int'(slot_of(line + 1))))) continue;
      used[int'(slot_of(line))] = 1'b1;
      if (two_lines) used[int'(slot_of(line + 1))] = 1'b1;
      lines.push_back(line);
      pairs.push_back(two_lines);
    end

    // Rounds overlap, so a line may meet its own earlier request
    for (int round = 0; round < rounds; round++) begin
      foreach (lines[index]) begin
        amo_request request;
        request = add_one(lines[index], pairs[index]);
        request.retry_gap = random_range(0, 4);
        submit(request);
      end
      tick(random_range(0, 40));
    end
    wait_idle();

    // The releases have been written by now, so every lookup must be granted
    tick(HOLD_SLACK + 16);
    foreach (lines[index]) begin
      amo_request request;
      request = add_one(lines[index], pairs[index]);
      request.retry_on_abort = 1'b0;
      expect_final(request, STATUS_DONE);
      submit(request);
    end
    wait_idle();
  endtask

  // Every context first holds a two-line request whose line 0 is in the given
  // bank. Then half of those line-0 slots are held again, by other contexts,
  // while the rest of the contexts run requests that hold nothing or only an
  // odd-bank line. None of their releases may free a slot that a live request holds.
  task automatic release_history_case(input logic [2:0] bank, input bit upper_half);
    amo_request first [$];
    amo_request holders [$];
    address_t   held [$];
    bit         sets [int];
    int         waited;

    read_request_mode = READY_HOLD;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      amo_request request;
      address_t   line;
      do line = fresh_line(1) + address_t'(bank[0]);
      while (bank_of(line) != bank || sets.exists(int'(set_of(line))));
      sets[int'(set_of(line))] = 1'b1;
      request = add_one(line, 1'b1);
      request.retry_on_abort = 1'b0;
      expect_final(request, STATUS_DONE);
      read_context.delete(line);
      submit(request);
      first.push_back(request);
    end
    waited = 0;
    while (send_queue.size() != 0 || sending != null) begin
      tick();
      waited++;
      if (waited > 1000) fail("the requests of every context were not all sent");
    end
    read_request_mode = READY_ALWAYS;
    wait_idle();

    // The slots of one half of the contexts are held again
    foreach (first[index]) begin
      if (!read_context.exists(first[index].line)) fail($sformatf("no read seen for tid %h", first[index].tid));
      if ((read_context[first[index].line] >= NUM_CONTEXTS / 2) == upper_half) held.push_back(first[index].line);
    end
    foreach (held[index]) begin
      amo_request holder;
      holder = add_one(held[index], 1'b0);
      holder.retry_on_abort = 1'b0;
      expect_final(holder, STATUS_DONE);
      latency_override[held[index]] = 450;
      submit(holder);
      holders.push_back(holder);
    end
    foreach (held[index]) wait_read_of(held[index]);

    // Requests that take no lock, or a lock on an odd-bank line only
    for (int round = 0; round < 3; round++) begin
      foreach (held[index]) begin
        amo_request request;
        case (round)
          0: begin
            request = add_one(held[index], 1'b0);
            expect_final(request, STATUS_RETRY);
          end
          1: begin
            request = make_request(4'(10 + index % 6), 1'b0, fresh_line(0));
            expect_final(request, STATUS_ERR_REQUEST);
          end
          default: begin
            request = add_one(fresh_line(1) + 1, 1'b0);
            expect_final(request, STATUS_DONE);
          end
        endcase
        request.retry_on_abort = 1'b0;
        submit(request);
      end
      waited = 0;
      while (send_queue.size() != 0 || sending != null || by_tid.size() > holders.size()) begin
        tick();
        waited++;
        if (waited > 2000) fail("the requests beside the holders did not finish");
      end
    end

    tick(20);
    foreach (held[index]) begin
      amo_request probe;
      probe = add_one(held[index], 1'b0);
      probe.retry_on_abort = 1'b0;
      expect_final(probe, STATUS_RETRY);
      submit(probe);
    end
    foreach (holders[index]) wait_final(holders[index]);
    wait_idle();
  endtask

  // The neighbour lets the unit hold one egress credit, so a finished two-line
  // request must wait until the second credit arrives
  task automatic one_credit_case();
    amo_request request;
    address_t   line;
    int         waited;
    longint     raised;

    tx_credit_limit = 1;
    tick(10);
    for (int index = tx_pulses_given - tx_beats_taken; index > 1; index--) begin
      amo_request spend;
      spend = make_request(4'd12, 1'b0, fresh_line(0));
      spend.retry_on_abort = 1'b0;
      expect_final(spend, STATUS_ERR_REQUEST);
      submit(spend);
    end
    wait_idle();
    tick(10);
    if (tx_pulses_given - tx_beats_taken != 1)
      fail($sformatf("the unit holds %0d egress credits, the case needs exactly one", tx_pulses_given - tx_beats_taken));

    line    = fresh_line(1);
    request = add_one(line, 1'b1);
    request.retry_on_abort = 1'b0;
    expect_final(request, STATUS_DONE);
    submit(request);
    waited = 0;
    while (pending_writes_of(line) == 0 || pending_writes_of(line + 1) == 0) begin
      tick();
      waited++;
      if (waited > 2000) fail("the two-line request was not written");
    end
    tick(60);
    if (request.responded) fail("two-line response sent with one egress credit in hand");

    raised = cycle;
    tx_credit_limit = 2;
    if (tx_pulse_due.size() == 0) tx_pulse_due.push_back(cycle);
    wait_final(request);
    if (request.response_edge < raised + 4)
      fail($sformatf("two-line response taken at edge %0d, its second credit was driven at cycle %0d", request.response_edge, raised));
    tx_credit_limit = 255;
    wait_idle();
  endtask

  // The holder's set-write waits while header-only requests, one in every
  // cycle on other sets of its bank, read the bank. A request on the holder's
  // slot is captured offset edges after the holder's response entered the
  // egress register, while the stream still runs, and must be granted.
  // Variants: 0 a one-line ADD, 1 operand parity error, 2 a one-line CAS
  // whose last beat comes too early, 3 mem_rd_err, 4 a two-line ADD.
  task automatic setwrite_wait_case(input int variant);
    amo_request holder;
    amo_request follower;
    address_t   line;
    address_t   neighbours [$];
    longint     start;
    longint     first;
    longint     last;
    int         offset;
    int         tail;
    int         sent = 0;
    bit         two_lines;

    wait_idle();
    tick(20);
    two_lines = variant == 4;
    line      = fresh_line(two_lines);
    bank_neighbours(line, 16, neighbours);
    holder = add_one(line, two_lines);
    holder.retry_on_abort = 1'b0;
    case (variant)
      1: begin
        holder.operand_parity_beat = 1;
        expect_final(holder, STATUS_ERR_PARITY);
      end
      2: begin
        holder = make_request(OPCODE_CAS, 1'b0, line);
        compare_from_shadow(holder, 8'h00, 8'h00);
        holder.retry_on_abort = 1'b0;
        holder.beat_delta     = -1;
        expect_final(holder, STATUS_ERR_REQUEST);
      end
      3: begin
        error_plan[line] = 1;
        expect_final(holder, STATUS_ERR_MEMORY);
      end
      default: expect_final(holder, STATUS_DONE);
    endcase
    latency_override[line] = random_range(1, 4);
    if (two_lines) latency_override[line + 1] = random_range(1, 4);
    start = cycle + 2;
    schedule_at(holder, start);

    follower = add_one(chance(50) ? line : slot_alias(line, random_range(0, 3)), 1'b0);
    expect_final(follower, STATUS_DONE);
    offset = random_range(1, 40);
    tail   = random_range(1, 5);
    follow(follower, holder, offset);

    // Header-only requests from the cycle after the holder's last beat. The
    // two cycles of the follower's beats are left free once its cycle is known.
    first = start + holder.expected_beats() + holder.beat_delta;
    last  = first + random_range(25, 65) - 1;
    while (cycle + 1 <= last || !follower.sent || cycle + 1 <= follower.header_edge + tail) begin
      longint next;
      bit     free;
      next = cycle + 1;
      free = next >= first;
      if (holder.egress_edge >= 0 && (next == holder.egress_edge + offset - 1 || next == holder.egress_edge + offset)) free = 1'b0;
      if (free) begin
        amo_request request;
        request = make_request(4'(random_range(0, 9)), 1'b0, neighbours[sent % neighbours.size()]);
        request.beat_delta     = 1 - request.expected_beats();
        request.retry_on_abort = 1'b0;
        request.handoff_strict = 1'b0;
        expect_final(request, STATUS_ERR_REQUEST);
        schedule_at(request, next);
        sent++;
      end
      tick();
      if (cycle > start + 400) fail("the follower of the set-write case was not sent");
    end
    wait_final(follower);
    wait_final(holder);
    note($sformatf("holder %s on %0d line(s), response %0d edges after its header, follower captured %0d edges after it, %0d header-only requests: %s",
                   status_name(holder.status), holder.lines(), holder.egress_edge - holder.header_edge,
                   follower.header_edge - holder.egress_edge, sent, status_name(follower.status)));
    if (follower.status != STATUS_DONE) fail($sformatf("follower tid %h answered %s", follower.tid, status_name(follower.status)));
    wait_idle();
  endtask

  task automatic test_contention();
    address_t line;
    address_t other;
    longint   retries_before;

    read_latency_min = 30;
    read_latency_max = 60;

    note("same line, back to back");
    line = fresh_line(0);
    retries_before = retries_seen;
    for (int index = 0; index < 8; index++) begin
      amo_request request;
      request = add_one(line, 1'b0);
      request.retry_gap = random_range(0, 6);
      submit(request);
    end
    wait_idle();
    if (retries_seen == retries_before) fail("eight requests on one line produced no RETRY");
    if (shadow_get(line) !== alu_line(OPCODE_ADD, initial_line(line), {8{64'd8}}))
      fail($sformatf("eight increments of line %h did not add up: %s", line, first_difference(shadow_get(line), alu_line(OPCODE_ADD, initial_line(line), {8{64'd8}}))));

    note("same slot, different lines");
    line  = fresh_line(0);
    other = slot_alias(line, 2);
    retries_before = retries_seen;
    for (int index = 0; index < 12; index++) begin
      amo_request request;
      request = add_one(index[0] ? other : line, 1'b0);
      request.retry_gap = random_range(0, 6);
      submit(request);
    end
    wait_idle();
    if (retries_seen == retries_before) fail("requests on one lock slot produced no RETRY");

    note("abort latency against a held line");
    line = fresh_line(0);
    begin
      amo_request holder;
      longint     slowest = 0;
      holder = add_one(line, 1'b0);
      latency_override[line] = 400;
      submit(holder);
      wait_read_of(line);
      for (int index = 0; index < 10; index++) begin
        amo_request contender;
        contender = add_one(index[0] ? line : slot_alias(line, 3), 1'b0);
        contender.retry_on_abort = 1'b0;
        expect_final(contender, STATUS_RETRY);
        submit(contender);
        wait_final(contender);
        if (contender.response_edge - contender.header_edge > ABORT_EDGE)
          fail($sformatf("abort taken %0d cycles after its header on an idle egress", contender.response_edge - contender.header_edge));
        if (contender.response_edge - contender.header_edge > slowest) slowest = contender.response_edge - contender.header_edge;
        tick(random_range(3, 12));
      end
      note($sformatf("uncontended abort taken %0d cycles after its header at most, in the egress register at edge %0d", slowest, slowest - 1));
      wait_final(holder);
      if (final_status(holder) != STATUS_DONE) fail("the holder of the line did not complete");
    end

    note("two-line requests against one-line requests on the second line");
    line = fresh_line(1);
    for (int index = 0; index < 16; index++) begin
      amo_request request;
      request = add_one(index[0] ? line + 1 : line, !index[0]);
      request.retry_gap = random_range(0, 4);
      submit(request);
    end
    wait_idle();

    note("releases of two-line and one-line requests on shared banks");
    read_latency_min = 20;
    read_latency_max = 60;
    for (int bank = 0; bank < 8; bank += 2) begin
      release_mix_case(3'(bank), 24, 1);
      release_mix_case(3'(bank), 40, 3);
    end
    read_latency_min = 30;
    read_latency_max = 60;

    note("releases that hold no way of an earlier request");
    for (int bank = 0; bank < 8; bank++) release_history_case(3'(bank), bank[0] ^ bank[1]);

    note("scarce egress credits with retries");
    tx_credit_limit = 2;
    tx_return_min   = 6;
    tx_return_max   = 14;
    make_pool(46'h0000_0300_0000, 4);
    retries_before = retries_seen;
    for (int index = 0; index < 120; index++) begin
      amo_request request;
      request = pool_request(30, 40);
      request.retry_gap = random_range(0, 3);
      submit(request);
    end
    wait_idle(80000);
    if (retries_seen == retries_before) fail("no RETRY while egress credits were scarce");
    tx_credit_limit = 255;
    tx_return_min   = 2;
    tx_return_max   = 4;

    note("two-line response with one egress credit in hand");
    one_credit_case();
    one_credit_case();

    note("request on a released slot while header-only requests hold the holder's set-write back");
    for (int variant = 0; variant < 5; variant++)
      for (int round = 0; round < 3; round++) setwrite_wait_case(variant);

    // Contexts that held a slot come back as aborted requests while another holds it
    note("long holds with retries on few lines");
    read_latency_min  = 200;
    read_latency_max  = 450;
    read_out_of_order = 1'b1;
    make_pool(46'h0000_0310_0000, 4);
    for (int index = 0; index < 150; index++) begin
      amo_request request;
      request = pool_request(30, 40);
      request.retry_gap = random_range(0, 3);
      submit(request);
    end
    wait_idle(100000);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: memory
  // ----------------------------------------------------------------------------

  task automatic transfer_case(input amo_request request, input int reads_expected, input int writes_expected, input logic [2:0] status);
    longint reads_before  = reads_transferred;
    longint writes_before = writes_transferred;
    expect_final(request, status);
    request.retry_on_abort = 1'b0;
    submit(request);
    wait_final(request);
    wait_idle();
    tick(20);
    if (reads_transferred - reads_before != reads_expected)
      fail($sformatf("request %0d moved %0d reads, expected %0d", request.serial, reads_transferred - reads_before, reads_expected));
    if (writes_transferred - writes_before != writes_expected)
      fail($sformatf("request %0d moved %0d writes, expected %0d", request.serial, writes_transferred - writes_before, writes_expected));
  endtask

  task automatic memory_error_case(input bit two_lines, input int error_line, input int latency_0, input int latency_1, input bit cas);
    amo_request request;
    amo_request follow;
    address_t   line;
    line    = fresh_line(two_lines);
    request = make_request(cas ? OPCODE_CAS : OPCODE_XOR, two_lines, line);
    if (cas) compare_from_shadow(request, 8'h00, 8'h00);
    request.retry_on_abort = 1'b0;
    error_plan[line + address_t'(error_line)] = 1;
    latency_override[line] = latency_0;
    if (two_lines) latency_override[line + 1] = latency_1;
    expect_final(request, STATUS_ERR_MEMORY);
    submit(request);
    wait_final(request);
    follow = make_request(OPCODE_SWAP, two_lines, line);
    expect_final(follow, STATUS_DONE);
    submit(follow);
    wait_final(follow);
  endtask

  bit stale_on = 1'b0;

  // A stale beat with mem_rd_err may or may not count as a memory error
  function automatic void stale_beat(input int number, input bit line_bit, input bit error);
    read_t entry;
    entry.line  = '0;
    entry.tag   = {5'(number), line_bit};
    entry.data  = random_data();
    entry.error = error;
    entry.stale = 1'b1;
    entry.due   = cycle;
    reads.push_back(entry);
    if (error) ambiguous[COUNT_MEMORY]++;
  endfunction

  // Tags of the context numbers that the unit does not have
  task automatic stale_traffic();
    while (stale_on) begin
      if (NUM_CONTEXTS < 32) stale_beat(random_range(NUM_CONTEXTS, 31), 1'(random_range(0, 1)), chance(50));
      tick(random_range(2, 9));
    end
  endtask

  task automatic expect_stale_count(input string where);
    longint seen;
    wait_idle();
    tick(20);
    read_counter(COUNT_STALE, 1'b1, seen);
    if (seen != expect_count[COUNT_STALE])
      fail($sformatf("%s: stale data counter reads %0d, the bench sent %0d stale beats", where, seen, expect_count[COUNT_STALE]));
  endtask

  function automatic void stale_request();
    amo_request request;
    bit         two_lines;
    two_lines = chance(50);
    request   = make_request(chance(30) ? OPCODE_CAS : 4'(random_range(1, 9)), two_lines, fresh_line(two_lines));
    if (request.is_cas()) compare_from_shadow(request, chance(50) ? 8'h00 : 8'h01, 8'h00);
    else expect_final(request, STATUS_DONE);
    request.retry_on_abort = 1'b0;
    submit(request);
  endfunction

  // Stale beats for every context number and both lines, with and without
  // mem_rd_err: on an idle unit, beside traffic, and while every context
  // waits on the read request port. Beside traffic, a beat is also repeated
  // in the next cycle, when its tag is no longer outstanding.
  task automatic stale_case();
    note("stale read data on an idle unit");
    wait_idle();
    tick(10);
    for (int number = 0; number < 32; number++)
      for (int line_bit = 0; line_bit < 2; line_bit++)
        for (int error = 0; error < 2; error++) stale_beat(number, 1'(line_bit), 1'(error));
    expect_stale_count("stale data on an idle unit");
    for (int index = 0; index < 2 * NUM_CONTEXTS; index++) stale_request();
    wait_idle();

    note("stale read data beside traffic");
    read_latency_min   = 10;
    read_latency_max   = 120;
    read_out_of_order  = 1'b1;
    stale_echo_percent = 25;
    stale_on           = 1'b1;
    fork
      stale_traffic();
    join_none
    for (int index = 0; index < 120; index++) stale_request();
    wait_idle();

    // A context whose read request waits at the port may take data under its
    // tag, so only the context numbers above the last are sent here
    if (NUM_CONTEXTS < 32) begin
      note("stale read data while every context waits on the read request port");
      read_request_mode = READY_HOLD;
      for (int index = 0; index < NUM_CONTEXTS + 8; index++) stale_request();
      for (int waited = 0; by_tid.size() < NUM_CONTEXTS; waited++) begin
        tick();
        if (waited > 1000) fail("the requests did not take every context");
      end
      tick(20);
      for (int number = NUM_CONTEXTS; number < 32; number++)
        for (int line_bit = 0; line_bit < 2; line_bit++)
          for (int error = 0; error < 2; error++) stale_beat(number, 1'(line_bit), 1'(error));
      tick(150);
      read_request_mode = READY_ALWAYS;
    end
    wait_idle();
    stale_on           = 1'b0;
    stale_echo_percent = 0;
    expect_stale_count("stale data beside traffic");
  endtask

  task automatic test_memory();
    longint reads_start;
    longint writes_start;
    longint lines_read_start;
    longint lines_written_start;

    reads_start         = reads_transferred;
    writes_start        = writes_transferred;
    lines_read_start    = lines_read;
    lines_written_start = lines_written;

    note("out-of-order read data");
    read_latency_min  = 5;
    read_latency_max  = 160;
    read_out_of_order = 1'b1;
    for (int index = 0; index < 60; index++) begin
      bit two_lines;
      two_lines = chance(50);
      submit(make_request(chance(30) ? OPCODE_CAS : 4'(random_range(1, 9)), two_lines, fresh_line(two_lines)));
    end
    wait_idle();

    note("random ready on every memory channel");
    read_request_mode    = READY_RANDOM;
    read_request_percent = 40;
    write_mode           = READY_RANDOM;
    write_percent        = 40;
    read_valid_percent   = 50;
    make_pool(46'h0000_0400_0000, 12);
    for (int index = 0; index < 80; index++) submit(pool_request(30, 40));
    wait_idle();

    // Every context waits on the read request port, then the port opens
    note("read requests backed up behind a stalled port");
    read_request_mode = READY_HOLD;
    write_mode        = READY_ALWAYS;
    read_latency_min  = 5;
    read_latency_max  = 60;
    for (int index = 0; index < 64; index++) begin
      bit two_lines;
      two_lines = chance(70);
      submit(make_request(chance(30) ? OPCODE_CAS : 4'(random_range(1, 9)), two_lines, fresh_line(two_lines)));
    end
    tick(300);
    read_request_mode    = READY_RANDOM;
    read_request_percent = 15;
    tick(400);
    read_request_mode = READY_ALWAYS;
    wait_idle();

    note("ready held two cycles on a single request");
    read_request_mode  = READY_PULSE;
    write_mode         = READY_PULSE;
    read_valid_percent = 100;
    read_latency_min   = 20;
    read_latency_max   = 20;
    transfer_case(make_request(OPCODE_SWAP, 1'b0, fresh_line(0)), 1, 1, STATUS_DONE);
    transfer_case(make_request(OPCODE_ADD,  1'b1, fresh_line(1)), 2, 2, STATUS_DONE);
    begin
      amo_request request;
      request = make_request(OPCODE_CAS, 1'b1, fresh_line(1));
      compare_from_shadow(request, 8'h00, 8'h00);
      transfer_case(request, 2, 2, STATUS_DONE);
      request = make_request(OPCODE_CAS, 1'b0, fresh_line(0));
      request.enables[0] = 8'hFF;
      compare_from_shadow(request, 8'h01, 8'h00);
      transfer_case(request, 1, 0, STATUS_CAS_FAIL);
    end

    note("mem_rd_err on either line");
    read_request_mode = READY_ALWAYS;
    write_mode        = READY_ALWAYS;
    read_latency_min  = 20;
    read_latency_max  = 40;
    memory_error_case(1'b0, 0, 30,  30,  1'b0);
    memory_error_case(1'b1, 0, 20,  250, 1'b0);
    memory_error_case(1'b1, 1, 250, 20,  1'b0);
    memory_error_case(1'b1, 1, 20,  250, 1'b1);
    memory_error_case(1'b1, 0, 250, 20,  1'b1);
    memory_error_case(1'b1, 0, 30,  30,  1'b1);

    stale_case();

    wait_idle();
    tick(20);
    if (reads_transferred - reads_start != lines_read - lines_read_start)
      fail($sformatf("%0d reads moved for %0d lines answered", reads_transferred - reads_start, lines_read - lines_read_start));
    if (writes_transferred - writes_start != lines_written - lines_written_start)
      fail($sformatf("%0d writes moved for %0d lines written", writes_transferred - writes_start, lines_written - lines_written_start));
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: errors
  // ----------------------------------------------------------------------------

  // Illegal opcodes and header-only requests take no lock, so on an idle unit
  // their ERR_REQUEST has a fixed edge once every beat has come back to back
  task automatic error_case(input amo_request request, input int gap_percent);
    amo_request follow;
    bit         header_only;
    request.retry_on_abort   = 1'b0;
    request.beat_gap_percent = gap_percent;
    header_only              = request.expected_beats() + request.beat_delta <= 1;
    submit(request);
    if (request.header_parity_error) begin
      while (!request.dropped) tick();
      tick(30);
      if (request.responded) fail("a request with a header parity error was answered");
    end else begin
      wait_final(request);
      if ((request.illegal() && gap_percent == 0) || header_only)
        if (request.response_edge - request.header_edge > LOCKLESS_EDGE)
          fail($sformatf("ERR_REQUEST of tid %h, which takes no lock, taken %0d cycles after its header on an idle unit (limit %0d)",
                         request.tid, request.response_edge - request.header_edge, LOCKLESS_EDGE));
    end
    follow = make_request(OPCODE_OR, request.two_lines, request.line);
    follow.header_noise = random_data();
    expect_final(follow, STATUS_DONE);
    submit(follow);
    wait_final(follow);
  endtask

  // A one-beat request lets the next header follow in the next cycle, so two
  // lookups of one bank come in consecutive cycles
  task automatic one_beat_then_same_bank(input int kind);
    amo_request first;
    amo_request second;
    address_t   line;
    address_t   other;
    line  = fresh_line(0);
    first = make_request(OPCODE_ADD, 1'b0, line);
    first.retry_on_abort = 1'b0;
    case (kind)
      0: begin
        first.beat_delta = -1;
        expect_final(first, STATUS_ERR_REQUEST);
      end
      1: begin
        first.opcode     = 4'(random_range(10, 15));
        first.beat_delta = -1;
        expect_final(first, STATUS_ERR_REQUEST);
      end
      default: begin
        first.beat_delta          = -1;
        first.header_parity_error = 1'b1;
      end
    endcase
    do other = fresh_line(0);
    while (bank_of(other) != bank_of(line));
    second = add_one(other, 1'b0);
    second.retry_on_abort = 1'b0;
    expect_final(second, STATUS_DONE);
    submit(first);
    submit(second);
    wait_final(second);
    if (second.header_edge != first.header_edge + 1) fail("the second header did not follow the one-beat request at once");
    wait_idle();
  endtask

  task automatic test_errors();
    read_latency_min = 20;
    read_latency_max = 50;


    note("header parity errors");
    for (int index = 0; index < 6; index++) begin
      amo_request request;
      request = faulty_request(0);
      if (index >= 3) request.beat_delta = index - 3;
      error_case(request, index[0] ? 40 : 0);
    end

    note("operand parity errors");
    for (int index = 0; index < 6; index++) error_case(faulty_request(1), index[0] ? 40 : 0);

    note("illegal opcodes");
    for (int opcode = 10; opcode < 16; opcode++) begin
      amo_request request;
      request = faulty_request(2);
      request.opcode = 4'(opcode);
      error_case(request, 0);
    end

    note("short and long requests");
    for (int index = 0; index < 5; index++) error_case(faulty_request(3), index[0] ? 40 : 0);
    for (int index = 0; index < 5; index++) error_case(faulty_request(4), index[0] ? 40 : 0);
    begin
      amo_request request;
      request = make_request(OPCODE_ADD, 1'b0, fresh_line(0));
      request.beat_delta = -1;
      expect_final(request, STATUS_ERR_REQUEST);
      error_case(request, 0);
    end

    note("faults back to back with good requests");
    make_pool(46'h0000_0500_0000, 8);
    for (int index = 0; index < 60; index++) begin
      if (chance(30)) submit(faulty_request(random_range(0, 4)));
      else begin
        amo_request request;
        request = pool_request(30, 40);
        request.header_noise = random_data();
        submit(request);
      end
    end
    wait_idle();

    // Long reads keep every context busy, so the faults meet each context number
    note("faults with every context in use");
    read_latency_min  = 150;
    read_latency_max  = 400;
    read_out_of_order = 1'b1;
    for (int index = 0; index < 200; index++) begin
      if (chance(35)) submit(faulty_request(random_range(0, 4)));
      else begin
        bit two_lines;
        two_lines = chance(40);
        submit(make_request(chance(30) ? OPCODE_CAS : 4'(random_range(1, 9)), two_lines, fresh_line(two_lines)));
      end
    end
    wait_idle();
    note("one-beat requests followed at once by a request to the same lock bank");
    read_latency_min = 20;
    read_latency_max = 50;
    for (int kind = 0; kind < 3; kind++) one_beat_then_same_bank(kind);
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: lock parity
  // ----------------------------------------------------------------------------

  task automatic flip_lock_bit(input address_t line, input int position);
    amo_inject_pkg::lock_flip_bank  = int'(bank_of(line));
    amo_inject_pkg::lock_flip_set   = int'(set_of(line));
    amo_inject_pkg::lock_flip_bit   = position;
    amo_inject_pkg::lock_flip_valid = 1'b1;
    corrupt_slot[int'(slot_of(line))] = 1'b1;
    for (int waited = 0; amo_inject_pkg::lock_flip_valid; waited++) begin
      tick();
      if (waited > 20) fail("the lock bank model did not take the bit flip");
    end
  endtask

  task automatic parity_idle_case(input int position);
    address_t   line;
    amo_request first;
    amo_request second;
    longint     parity_before = parity_aborts_seen;
    line = fresh_line(0);
    flip_lock_bit(line, position);
    first = add_one(line, 1'b0);
    first.retry_on_abort = 1'b0;
    expect_final(first, STATUS_RETRY);
    submit(first);
    wait_final(first);
    if (parity_aborts_seen != parity_before + 1) fail("the parity error did not abort the request");
    if (first.response_edge - first.header_edge > ABORT_EDGE) fail("parity abort later than an uncontended abort");
    expect_scrub_min++;
    expect_scrub_max++;
    tick(30);
    second = add_one(line, 1'b0);
    second.retry_on_abort = 1'b0;
    expect_final(second, STATUS_DONE);
    submit(second);
    wait_final(second);
  endtask

  // Lines in the bank of line, each in a set of its own
  function automatic void bank_neighbours(address_t line, int count, ref address_t neighbours [$]);
    address_t candidate;
    bit       sets_used [int];
    candidate = line;
    neighbours.delete();
    sets_used[int'(set_of(line))] = 1'b1;
    while (neighbours.size() < count) begin
      candidate = candidate + 1;
      if (candidate - line > 4096) fail("too few sets in one lock bank near the line");
      if (bank_of(candidate) == bank_of(line) && !sets_used.exists(int'(set_of(candidate)))) begin
        neighbours.push_back(candidate);
        sets_used[int'(set_of(candidate))] = 1'b1;
      end
    end
  endfunction

  // The parity abort comes while the bank is busy, so the scrub waits for a free
  // bank cycle, and the next request after the busy spell must find the entry clean
  task automatic parity_busy_case();
    address_t   line;
    address_t   neighbours [$];
    amo_request first;
    amo_request second;
    line = fresh_line(0);
    bank_neighbours(line, 32, neighbours);
    flip_lock_bit(line, 26);
    first = add_one(line, 1'b0);
    first.retry_on_abort = 1'b0;
    expect_final(first, STATUS_RETRY);
    for (int index = 0; index < 8; index++) submit(add_one(neighbours[index], 1'b0));
    submit(first);
    for (int index = 8; index < 32; index++) submit(add_one(neighbours[index], 1'b0));
    wait_idle();
    expect_scrub_min++;
    expect_scrub_max++;
    tick(20);
    second = add_one(line, 1'b0);
    second.retry_on_abort = 1'b0;
    expect_final(second, STATUS_DONE);
    submit(second);
    wait_final(second);
  endtask

  // Live contexts hold slots in the same bank and in the same set of other banks,
  // none of them the flipped slot, so the scrub must still be written
  task automatic parity_idle_with_holders(input int position);
    address_t   line;
    address_t   others [$];
    amo_request holders [$];
    amo_request first;
    amo_request second;
    line = fresh_line(0);
    bank_neighbours(line, 2, others);
    for (int index = 0; others.size() < 6 && index < 4096; index++) begin
      address_t candidate;
      candidate = line + address_t'(index + 1);
      if (set_of(candidate) == set_of(line) && bank_of(candidate) != bank_of(line)) others.push_back(candidate);
    end
    foreach (others[index]) begin
      amo_request holder;
      holder = add_one(others[index], 1'b0);
      latency_override[others[index]] = 400;
      holders.push_back(holder);
      submit(holder);
    end
    foreach (others[index]) wait_read_of(others[index]);
    flip_lock_bit(line, position);
    first = add_one(line, 1'b0);
    first.retry_on_abort = 1'b0;
    expect_final(first, STATUS_RETRY);
    submit(first);
    wait_final(first);
    expect_scrub_min++;
    expect_scrub_max++;
    tick(30);
    second = add_one(line, 1'b0);
    second.retry_on_abort = 1'b0;
    expect_final(second, STATUS_DONE);
    submit(second);
    wait_final(second);
    foreach (holders[index]) if (holders[index].responded) fail("a holder finished before the scrub case was done");
    wait_idle();
  endtask

  // A fresh line whose bank has the given top bit, at line offset which
  function automatic address_t line_in_bank_half(bit two_lines, int which, bit high);
    address_t line;
    do line = fresh_line(two_lines);
    while (bank_of(line + address_t'(which))[2] != high);
    return line;
  endfunction

  // The flipped entry is held, so it must not be scrubbed and keeps aborting
  task automatic parity_held_case(input bit two_lines, input int which, input bit high);
    address_t   line;
    address_t   target;
    amo_request holder;
    longint     parity_before;
    line   = line_in_bank_half(two_lines, which, high);
    target = line + address_t'(which);
    holder = add_one(line, two_lines);
    latency_override[line] = 300;
    if (two_lines) latency_override[line + 1] = 300;
    submit(holder);
    wait_read_of(target);
    tick(10);
    flip_lock_bit(target, 5);
    parity_before = parity_aborts_seen;
    for (int index = 0; index < 2; index++) begin
      amo_request probe;
      probe = add_one(target, 1'b0);
      probe.retry_on_abort = 1'b0;
      expect_final(probe, STATUS_RETRY);
      submit(probe);
      wait_final(probe);
      tick(30);
    end
    if (parity_aborts_seen != parity_before + 2) fail("parity errors in a held entry were not both counted");
    wait_final(holder);
    if (final_status(holder) != STATUS_DONE) fail("the holder of a corrupted entry did not complete");
    corrupt_slot.delete(int'(slot_of(target)));
    tick(20);
    begin
      amo_request after;
      after = add_one(target, 1'b0);
      after.retry_on_abort = 1'b0;
      expect_final(after, STATUS_DONE);
      submit(after);
      wait_final(after);
    end
  endtask

  // Two idle entries of one bank fail parity back to back, and both are scrubbed
  task automatic parity_same_bank_case();
    address_t   lines [2];
    amo_request first [2];
    lines[0] = fresh_line(0);
    do lines[1] = fresh_line(0);
    while (bank_of(lines[1]) != bank_of(lines[0]));
    flip_lock_bit(lines[0], 26);
    flip_lock_bit(lines[1], 26);
    for (int index = 0; index < 2; index++) begin
      first[index] = add_one(lines[index], 1'b0);
      first[index].retry_on_abort = 1'b0;
      expect_final(first[index], STATUS_RETRY);
      submit(first[index]);
    end
    wait_final(first[0]);
    wait_final(first[1]);
    expect_scrub_min += 2;
    expect_scrub_max += 2;
    tick(40);
    for (int index = 0; index < 2; index++) begin
      amo_request after;
      after = add_one(lines[index], 1'b0);
      after.retry_on_abort = 1'b0;
      expect_final(after, STATUS_DONE);
      submit(after);
      wait_final(after);
    end
  endtask

  // A new line of the given set in another bank, on a slot that used leaves free
  function automatic address_t idle_line_in_set(logic [5:0] set, logic [2:0] other_bank, ref bit used [int]);
    address_t candidate;
    candidate = fresh_next;
    while (set_of(candidate) != set || bank_of(candidate) == other_bank || used.exists(int'(slot_of(candidate)))) begin
      candidate = candidate + 1;
      if (candidate - fresh_next > 65536) fail($sformatf("no free slot in set %0d outside bank %0d", set, other_bank));
    end
    used[int'(slot_of(candidate))] = 1'b1;
    fresh_next = (candidate + 2) & ~address_t'(1);
    return candidate;
  endfunction

  // Sends every probe at once and waits for all of them
  task automatic probe_wave(input address_t lines [$], input logic [2:0] status);
    amo_request probes [$];
    foreach (lines[index]) begin
      amo_request probe;
      probe = add_one(lines[index], 1'b0);
      probe.retry_on_abort = 1'b0;
      expect_final(probe, status);
      submit(probe);
      probes.push_back(probe);
    end
    foreach (probes[index]) wait_final(probes[index]);
  endtask

  // Every context number gets its turn to hold both lines of a request. A flipped
  // bit in an entry the holder owns must stay, so the owner keeps its lock, while
  // a flipped bit in an idle entry of the same set in another bank is scrubbed.
  task automatic parity_owner_case(input int first_context, input int count);
    amo_request requests [$];
    amo_request holders [$];
    address_t   held [$];
    address_t   idle [$];
    bit         used [int];
    bit         sets [int];
    int         waited;

    // All contexts are taken while the read port is shut, then the reads of the
    // chosen contexts come back late. Each request has a set of its own, so every
    // set keeps idle slots in other banks.
    read_request_mode = READY_HOLD;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      amo_request request;
      address_t   line;
      do line = fresh_line(1);
      while (sets.exists(int'(set_of(line))));
      sets[int'(set_of(line))] = 1'b1;
      request = add_one(line, 1'b1);
      request.retry_on_abort = 1'b0;
      expect_final(request, STATUS_DONE);
      read_context.delete(request.line);
      read_context.delete(request.line + 1);
      submit(request);
      requests.push_back(request);
    end
    waited = 0;
    while (send_queue.size() != 0 || sending != null) begin
      tick();
      waited++;
      if (waited > 1000) fail("the holders of every context were not all sent");
    end
    for (int index = first_context; index < first_context + count; index++) context_latency[index] = 480;
    read_request_mode = READY_ALWAYS;
    foreach (requests[index]) begin
      waited = 0;
      while (!read_context.exists(requests[index].line) || !read_context.exists(requests[index].line + 1)) begin
        tick();
        waited++;
        if (waited > 1000) fail("a holder's reads were not requested");
      end
      if (read_context[requests[index].line] != read_context[requests[index].line + 1])
        fail($sformatf("the two reads of tid %h carry different contexts", requests[index].tid));
      if (context_latency.exists(read_context[requests[index].line])) holders.push_back(requests[index]);
      used[int'(slot_of(requests[index].line))]     = 1'b1;
      used[int'(slot_of(requests[index].line + 1))] = 1'b1;
    end
    if (holders.size() != count) fail($sformatf("%0d holders found for %0d contexts", holders.size(), count));
    waited = 0;
    while (by_tid.size() != count) begin
      tick();
      waited++;
      if (waited > 1000) fail("the requests of the other contexts did not finish");
    end

    foreach (holders[index]) begin
      for (int which = 0; which < 2; which++) begin
        address_t line;
        line = holders[index].line + address_t'(which);
        held.push_back(line);
        idle.push_back(idle_line_in_set(set_of(line), bank_of(line), used));
      end
    end
    foreach (held[index]) flip_lock_bit(held[index], 5 + index % 20);
    foreach (idle[index]) flip_lock_bit(idle[index], 26);

    probe_wave(held, STATUS_RETRY);
    probe_wave(idle, STATUS_RETRY);
    tick(40);
    probe_wave(held, STATUS_RETRY);
    probe_wave(idle, STATUS_DONE);
    expect_scrub_min += idle.size();
    expect_scrub_max += idle.size();
    foreach (holders[index]) if (holders[index].responded) fail("a holder finished before its entries were probed");

    // The holders' releases remove the flipped entries
    foreach (holders[index]) wait_final(holders[index]);
    context_latency.delete();
    tick(HOLD_SLACK + 16);
    probe_wave(held, STATUS_DONE);
    wait_idle();
  endtask

  // Lookups of other sets keep the bank busy, so the first scrub is still waiting
  // when the second parity error in the same bank is found. Both must be written.
  task automatic parity_pending_case(input logic [2:0] bank, input int between);
    address_t   line;
    address_t   neighbours [$];
    address_t   targets [$];
    amo_request probes [2];
    do line = fresh_line(1) + address_t'(bank[0]);
    while (bank_of(line) != bank);
    bank_neighbours(line, 26, neighbours);
    targets.push_back(line);
    targets.push_back(neighbours[25]);
    foreach (targets[index]) flip_lock_bit(targets[index], index == 0 ? 26 : 9);
    for (int index = 0; index < 2; index++) begin
      probes[index] = add_one(targets[index], 1'b0);
      probes[index].retry_on_abort = 1'b0;
      expect_final(probes[index], STATUS_RETRY);
    end
    for (int index = 0; index < 6; index++) submit(add_one(neighbours[index], 1'b0));
    submit(probes[0]);
    for (int index = 6; index < 6 + between; index++) submit(add_one(neighbours[index], 1'b0));
    submit(probes[1]);
    for (int index = 6 + between; index < 25; index++) submit(add_one(neighbours[index], 1'b0));
    wait_idle();
    expect_scrub_min += 2;
    expect_scrub_max += 2;
    tick(20);
    probe_wave(targets, STATUS_DONE);
  endtask

  task automatic test_lock_parity();
    address_t   line;
    amo_request holder;
    longint     parity_before;

    read_latency_min = 30;
    read_latency_max = 30;

    note("bit flips in idle entries: valid, tag and parity bits");
    parity_idle_case(26);
    parity_idle_case(3);
    parity_idle_case(27);
    parity_idle_case(0);

    // Requests to other sets of the same bank keep the bank busy, so scrubs, which
    // have the lowest bank priority, wait while the slot may be granted.
    note("scrub against grant on the same slot");
    line = fresh_line(0);
    begin
      address_t   neighbours [$];
      amo_request first;
      amo_request second;
      bank_neighbours(line, 24, neighbours);
      flip_lock_bit(line, 26);
      parity_before = parity_aborts_seen;
      first  = add_one(line, 1'b0);
      second = add_one(line, 1'b0);
      first.retry_on_abort  = 1'b0;
      second.retry_on_abort = 1'b0;
      holder = add_one(line, 1'b0);
      holder.retry_gap = 2;
      latency_override[line] = 300;
      for (int index = 0; index < 8; index++) submit(add_one(neighbours[index], 1'b0));
      submit(first);
      submit(second);
      for (int index = 8; index < 12; index++) submit(add_one(neighbours[index], 1'b0));
      submit(holder);
      for (int index = 12; index < 24; index++) submit(add_one(neighbours[index], 1'b0));
      wait_read_of(line);
      if (!first.responded || first.status != STATUS_RETRY) fail("first request on a corrupt slot was not aborted");
      for (int index = 0; index < 6; index++) begin
        amo_request contender;
        tick(20);
        contender = add_one(line, 1'b0);
        contender.retry_on_abort = 1'b0;
        expect_final(contender, STATUS_RETRY);
        submit(contender);
        wait_final(contender);
      end
      wait_final(holder);
      if (final_status(holder) != STATUS_DONE) fail("the request granted after the scrub did not complete");
      wait_idle();
    end
    expect_scrub_min += 1;
    expect_scrub_max += parity_aborts_seen - parity_before;

    note("bit flips in entries that live requests hold");
    parity_held_case(1'b0, 0, 1'b0);
    parity_held_case(1'b0, 0, 1'b1);
    parity_held_case(1'b1, 0, 1'b1);
    parity_held_case(1'b1, 1, 1'b0);
    parity_held_case(1'b1, 1, 1'b1);

    note("bit flips in idle entries while other contexts hold locks");
    parity_idle_with_holders(26);
    parity_idle_with_holders(12);

    note("bit flips against the owner of each context");
    for (int first = 0; first < NUM_CONTEXTS; first += 8) parity_owner_case(first, 8);

    note("two flipped entries in one bank");
    parity_same_bank_case();

    note("second parity error in a bank while its first scrub waits");
    for (int bank = 0; bank < 8; bank++) begin
      parity_pending_case(3'(bank), 0);
      parity_pending_case(3'(bank), 3);
    end

    note("scrub delayed by a busy bank");
    parity_busy_case();
    parity_busy_case();
    check_counters("after the bit flips");

    // The lock clear after a core reset must remove the flipped bit as well
    note("bit flip cleared by a core reset");
    line = fresh_line(0);
    flip_lock_bit(line, 26);
    core_reset();
    wait_link_up();
    begin
      amo_request after;
      after = add_one(line, 1'b0);
      after.retry_on_abort = 1'b0;
      expect_final(after, STATUS_DONE);
      submit(after);
      wait_final(after);
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: core reset
  // ----------------------------------------------------------------------------

  logic [31:0] side_data;
  bit          side_error;
  bit          side_aborted;
  bit          side_done;

  task automatic side_read(input logic [11:0] address);
    side_done = 1'b0;
    apb_transfer(1'b0, address, '0, side_data, side_error, side_aborted);
    side_done = 1'b1;
  endtask

  // An access that meets a core reset either completes normally or answers pslverr with zero data
  function automatic void check_reset_answer(logic [31:0] expected, string what);
    if (side_aborted) fail($sformatf("%s: access aborted", what));
    if (side_error && side_data != 32'h0) fail($sformatf("%s: pslverr with data %h", what, side_data));
    if (!side_error && side_data != expected) fail($sformatf("%s: read %h, expected %h", what, side_data, expected));
  endfunction

  task automatic first_access_after_core_reset();
    @(posedge rst_n);
    side_read(REGISTER_ID);
    check_reset_answer(ID_VALUE, "APB read in the first cycle after a core reset");
  endtask

  task automatic test_core_reset();
    longint stale_before;
    address_t line;

    note("core reset in mid-traffic with reads outstanding");
    read_latency_min  = 40;
    read_latency_max  = 400;
    read_out_of_order = 1'b1;
    make_pool(46'h0000_0600_0000, 24);
    traffic_on = 1'b1;
    fork
      background_traffic(6, 30, 40);
    join_none
    tick(900);
    if (reads.size() == 0) fail("no reads outstanding when the reset was applied");
    stale_before = stale_delivered;
    fork
      first_access_after_core_reset();
    join_none
    core_reset();
    wait_link_up();
    if (stale_delivered == stale_before) fail("no stale read was returned after the reset");
    tick(1500);
    traffic_on = 1'b0;
    wait_idle();
    check_counters("after a reset in mid-traffic");

    note("core reset while a passed CAS waits on mem_wr_ready");
    read_latency_min = 30;
    read_latency_max = 30;
    line = fresh_line(1);
    begin
      amo_request request;
      amo_request again;
      request = make_request(OPCODE_CAS, 1'b1, line);
      request.enables[0] = 8'hFF;
      request.enables[1] = 8'hFF;
      compare_from_shadow(request, 8'h00, 8'h00);
      write_mode = READY_HOLD;
      submit(request);
      for (int waited = 0; write_wait_cycles < 40; waited++) begin
        tick();
        if (waited > 2000) fail("the CAS write never reached mem_wr_valid");
      end
      if (request.responded) fail("CAS answered before its write was accepted");
      core_reset();
      write_mode = READY_ALWAYS;
      wait_link_up();
      if (!request.lost) fail("the CAS caught in the reset was not dropped by the bench");
      if (memory_get(line) !== shadow_get(line) || memory_get(line + 1) !== shadow_get(line + 1))
        fail("memory changed by a write lost in the reset");
      again = request.retry_copy();
      again.serial = amo_request::next_serial++;
      expect_final(again, STATUS_DONE);
      submit(again);
      wait_final(again);
    end

    // A bridge transfer lasts about 50 core cycles, so a step of 3 meets each of its stages
    note("core reset in each stage of an APB transfer");
    for (int offset = 0; offset < 60; offset += 3) begin
      side_done = 1'b0;
      fork
        side_read(REGISTER_CONFIG);
      join_none
      tick(offset);
      core_reset();
      while (!side_done) tick();
      check_reset_answer(CONFIG_VALUE, $sformatf("APB read with a core reset %0d cycles into it", offset));
      while (!rst_n) tick();
      pclk_tick(5);
      apb_expect(REGISTER_ID, ID_VALUE, "APB read 5 pclk cycles after a core reset");
      tick(random_range(0, 20));
    end
    wait_link_up();
    apb_expect(REGISTER_ID, ID_VALUE, "ID after the resets");

    note("traffic after the resets");
    traffic_on = 1'b1;
    fork
      background_traffic(6, 30, 40);
    join_none
    tick(1500);
    traffic_on = 1'b0;
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: APB reset
  // ----------------------------------------------------------------------------

  task automatic apb_reset_in_transfer(input int offset, input bit write);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    side_done = 1'b0;
    fork
      begin
        apb_transfer(write, write ? REGISTER_CONTROL : REGISTER_COUNT, 32'h0, side_data, side_error, side_aborted);
        side_done = 1'b1;
      end
    join_none
    pclk_tick(1 + offset);
    presetn_next       = 1'b0;
    apb_drive_in_reset = 1'b1;
    pclk_tick(APB_RESET_CYCLES);
    while (!side_done) pclk_tick();
    apb_drive_in_reset = 1'b0;
    presetn_next       = 1'b1;
    apb_transfer(1'b0, REGISTER_ID, '0, data, error, aborted);
    if (aborted || error || data != ID_VALUE) fail($sformatf("first APB read after an APB reset gave %h, pslverr %b", data, error));
    apb_expect(REGISTER_CONFIG, CONFIG_VALUE, "CONFIG after an APB reset");
    apb_read(REGISTER_CONTROL, data, error);
    if (error || (data != 32'h0 && data != 32'h1)) fail($sformatf("CONTROL reads %h after an interrupted write", data));
    if (!write && data != 32'h1) fail("CONTROL changed by a write offered during an APB reset");
    apb_expect_write(REGISTER_CONTROL, 32'h1, "CONTROL after an APB reset");
    apb_expect(REGISTER_CONTROL, 32'h1, "CONTROL written after an APB reset");
  endtask

  task automatic test_apb_reset();
    make_pool(46'h0000_0700_0000, 24);
    read_latency_min  = 30;
    read_latency_max  = 120;
    read_out_of_order = 1'b1;
    traffic_on = 1'b1;
    fork
      background_traffic(6, 30, 40);
    join_none

    note("APB reset alone in each cycle of a transfer");
    for (int offset = 0; offset < 7; offset++) apb_reset_in_transfer(offset, offset[0]);

    note("both resets together from a random start");
    for (int round = 0; round < 2; round++) begin
      logic [31:0] data;
      bit          error;
      bit          aborted;
      tick(random_range(50, 600));
      side_done = 1'b0;
      fork
        begin
          apb_reset();
          apb_transfer(1'b0, REGISTER_ID, '0, side_data, side_error, side_aborted);
          side_done = 1'b1;
        end
      join_none
      core_reset();
      while (!side_done) tick();
      check_reset_answer(ID_VALUE, "APB read in the first cycle after both resets");
      wait_link_up();
      apb_read(REGISTER_STATUS, data, error);
      if (error || data[1:0] != 2'b11) fail($sformatf("STATUS after both resets reads %h, pslverr %b", data, error));
    end
    tick(1000);
    traffic_on = 1'b0;
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: registers
  // ----------------------------------------------------------------------------

  longint snapshot [COUNTERS];

  task automatic take_snapshot();
    wait_idle();
    tick(30);
    for (int index = 0; index < COUNTERS; index++) read_counter(index, 1'b0, snapshot[index]);
  endtask

  task automatic expect_deltas(input int deltas [COUNTERS], input string what);
    longint value;
    wait_idle();
    tick(30);
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, 1'b0, value);
      if (value - snapshot[index] != deltas[index])
        fail($sformatf("%s: counter %0d moved by %0d, expected %0d", what, index, value - snapshot[index], deltas[index]));
      snapshot[index] = value;
    end
  endtask

  task automatic run_one(input amo_request request, input logic [2:0] status);
    request.retry_on_abort = 1'b0;
    expect_final(request, status);
    submit(request);
    wait_final(request);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    address_t    line;
    int          deltas [COUNTERS];
    longint      same;
    longint      other;
    logic [11:0] unmapped [$] = '{12'h010, 12'h014, 12'h020, 12'h0FC, 12'h160, 12'h164, 12'h200, 12'h800, 12'hFFC,
                                  12'h001, 12'h002, 12'h003, 12'h00D, 12'h101, 12'h106, 12'h15E};

    read_latency_min = 30;
    read_latency_max = 30;

    // No LO read has latched a shadow yet, so each HI read shows the reset value
    note("counter high halves before any low read");
    for (int index = 0; index < COUNTERS; index++)
      apb_expect(REGISTER_COUNT + 12'(8 * index + 4), 32'h0, $sformatf("COUNT%0d_HI after reset", index));

    note("identity and reset values");
    apb_expect(REGISTER_ID,      ID_VALUE,     "ID");
    apb_expect(REGISTER_CONFIG,  CONFIG_VALUE, "CONFIG");
    apb_expect(REGISTER_STATUS,  STATUS_IDLE,  "STATUS");
    apb_expect(REGISTER_CONTROL, 32'h1,        "CONTROL");
    for (int index = 0; index < COUNTERS; index++) begin
      longint value;
      read_counter(index, 1'b1, value);
      if (value != 0) fail($sformatf("counter %0d is %0d after reset", index, value));
    end

    note("unmapped and misaligned addresses");
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, error);
      if (!error || data != 32'h0) fail($sformatf("read of %h gave %h, pslverr %b", unmapped[index], data, error));
      apb_write(unmapped[index], 32'h3, error);
      if (!error) fail($sformatf("write of %h did not answer pslverr", unmapped[index]));
    end
    apb_expect(REGISTER_CONTROL, 32'h1, "CONTROL after writes to unmapped addresses");

    note("writes to read-only registers");
    apb_expect_write(REGISTER_ID,         32'h0,         "write to ID");
    apb_expect_write(REGISTER_CONFIG,     32'h0,         "write to CONFIG");
    apb_expect_write(REGISTER_STATUS,     32'h0,         "write to STATUS");
    apb_expect_write(REGISTER_COUNT,      32'hFFFF_FFFF, "write to a counter");
    apb_expect_write(REGISTER_COUNT + 4,  32'hFFFF_FFFF, "write to a counter high half");
    apb_expect(REGISTER_ID,     ID_VALUE,     "ID after a write");
    apb_expect(REGISTER_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    apb_expect(REGISTER_STATUS, STATUS_IDLE,  "STATUS after a write");
    apb_expect(REGISTER_COUNT,  32'h0,        "counter 0 after a write");

    note("one event of each kind");
    take_snapshot();
    deltas = '{default: 0};
    run_one(make_request(OPCODE_SWAP, 1'b0, fresh_line(0)), STATUS_DONE);
    deltas[COUNT_REQUEST] = 1;
    deltas[COUNT_DONE]    = 1;
    expect_deltas(deltas, "DONE");

    begin
      amo_request request;
      request = make_request(OPCODE_CAS, 1'b1, fresh_line(1));
      request.enables[1] = 8'hFF;
      compare_from_shadow(request, 8'h00, 8'h02);
      run_one(request, STATUS_CAS_FAIL);
    end
    deltas = '{default: 0};
    deltas[COUNT_REQUEST]  = 1;
    deltas[COUNT_CAS_FAIL] = 1;
    expect_deltas(deltas, "CAS_FAIL");

    line = fresh_line(0);
    begin
      amo_request holder;
      holder = add_one(line, 1'b0);
      latency_override[line] = 450;
      submit(holder);
      wait_read_of(line);
      tick(10);
      run_one(add_one(line, 1'b0), STATUS_RETRY);
      tick(10);
      read_counter(COUNT_RETRY_SAME, 1'b0, same);
      read_counter(COUNT_RETRY, 1'b0, other);
      if (same - snapshot[COUNT_RETRY_SAME] != 1 || other != snapshot[COUNT_RETRY])
        fail($sformatf("RETRY on a held line moved the retry counters by %0d and %0d, expected 1 and 0",
                       same - snapshot[COUNT_RETRY_SAME], other - snapshot[COUNT_RETRY]));
      run_one(add_one(slot_alias(line, 1), 1'b0), STATUS_RETRY);
      if (holder.responded) fail("the holder completed before the RETRY cases were done");
      wait_final(holder);
    end
    deltas = '{default: 0};
    deltas[COUNT_REQUEST]    = 3;
    deltas[COUNT_DONE]       = 1;
    deltas[COUNT_RETRY_SAME] = 1;
    deltas[COUNT_RETRY]      = 1;
    expect_deltas(deltas, "RETRY on a held line and on its slot");

    line = fresh_line(0);
    begin
      amo_request first;
      amo_request second;
      first  = add_one(line, 1'b0);
      second = add_one(line, 1'b0);
      first.retry_on_abort  = 1'b0;
      second.retry_on_abort = 1'b0;
      expect_final(first, STATUS_DONE);
      expect_final(second, STATUS_RETRY);
      submit(first);
      submit(second);
      wait_final(second);
      wait_final(first);
    end
    deltas = '{default: 0};
    deltas[COUNT_REQUEST] = 2;
    deltas[COUNT_DONE]    = 1;
    deltas[COUNT_RETRY]   = 1;
    expect_deltas(deltas, "RETRY against a grant in flight");

    error_case(faulty_request(0), 0);
    deltas = '{default: 0};
    deltas[COUNT_HEADER]  = 1;
    deltas[COUNT_REQUEST] = 1;
    deltas[COUNT_DONE]    = 1;
    expect_deltas(deltas, "header parity drop");

    error_case(faulty_request(1), 0);
    deltas = '{default: 0};
    deltas[COUNT_OPERAND] = 1;
    deltas[COUNT_REQUEST] = 2;
    deltas[COUNT_DONE]    = 1;
    expect_deltas(deltas, "operand parity error");

    error_case(faulty_request(2), 0);
    deltas = '{default: 0};
    deltas[COUNT_ILLEGAL] = 1;
    deltas[COUNT_REQUEST] = 2;
    deltas[COUNT_DONE]    = 1;
    expect_deltas(deltas, "illegal opcode");

    line = fresh_line(0);
    error_plan[line] = 1;
    run_one(make_request(OPCODE_UMAX, 1'b0, line), STATUS_ERR_MEMORY);
    deltas = '{default: 0};
    deltas[COUNT_MEMORY]  = 1;
    deltas[COUNT_REQUEST] = 1;
    expect_deltas(deltas, "memory read error");

    note("contexts in use");
    read_request_mode = READY_HOLD;
    for (int index = 0; index < 5; index++) submit(make_request(OPCODE_AND, 1'b0, fresh_line(0)));
    tick(80);
    apb_expect(REGISTER_STATUS, STATUS_IDLE | (32'd5 << 8), "STATUS with five requests waiting on memory");
    read_request_mode = READY_ALWAYS;
    wait_idle();
    tick(20);
    apb_expect(REGISTER_STATUS, STATUS_IDLE, "STATUS after the five requests");
    take_snapshot();

    note("counter enable and clear");
    apb_expect_write(REGISTER_CONTROL, 32'h0, "disable counters");
    apb_expect(REGISTER_CONTROL, 32'h0, "CONTROL with counters disabled");
    run_one(make_request(OPCODE_OR, 1'b0, fresh_line(0)), STATUS_DONE);
    deltas = '{default: 0};
    expect_deltas(deltas, "counters disabled");
    apb_expect_write(REGISTER_CONTROL, 32'h1, "enable counters");
    run_one(make_request(OPCODE_OR, 1'b0, fresh_line(0)), STATUS_DONE);
    deltas[COUNT_REQUEST] = 1;
    deltas[COUNT_DONE]    = 1;
    expect_deltas(deltas, "counters enabled again");
    apb_expect_write(REGISTER_CONTROL, 32'h3, "clear counters");
    apb_expect(REGISTER_CONTROL, 32'h1, "CONTROL after a clear");
    for (int index = 0; index < COUNTERS; index++) begin
      longint value;
      read_counter(index, 1'b1, value);
      if (value != 0) fail($sformatf("counter %0d is %0d after a clear", index, value));
    end
    foreach (expect_count[index]) expect_count[index] = 0;
    expect_lock_retries = 0;

    note("pslverr during a core reset");
    apb_expect_write(REGISTER_CONTROL, 32'h0, "disable counters before a core reset");
    apb_expect(REGISTER_ID, ID_VALUE, "ID before a core reset");
    fork
      core_reset(300);
    join_none
    tick(60);
    apb_read(REGISTER_ID, data, error);
    if (!error || data != 32'h0) fail($sformatf("read during a core reset gave %h, pslverr %b", data, error));
    apb_write(REGISTER_CONTROL, 32'h0, error);
    if (!error) fail("write during a core reset did not answer pslverr");
    apb_read(REGISTER_COUNT, data, error);
    if (!error || data != 32'h0) fail($sformatf("counter read during a core reset gave %h, pslverr %b", data, error));
    wait_link_up();
    apb_expect(REGISTER_CONTROL, 32'h1, "CONTROL after a core reset");
    apb_expect(REGISTER_STATUS, STATUS_IDLE, "STATUS after a core reset");

    note("traffic after the reset");
    make_pool(46'h0000_0800_0000, 8);
    for (int index = 0; index < 40; index++) submit(pool_request(30, 40));
    wait_idle();
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Test: random
  // ----------------------------------------------------------------------------

  // Each seed runs its own traffic on its own pool, and the end-of-run checks
  // follow each one
  task automatic test_random();
    int seeds = 1;
    if (!$value$plusargs("seeds=%d", seeds)) seeds = 1;
    for (int index = 0; index < seeds; index++) begin
      if (index > 0) begin
        end_checks($sformatf("end of seed %0d", seed_value + index - 1));
        random_seed(longint'(seed_value + index));
      end
      note($sformatf("seed %0d", seed_value + index));
      random_traffic();
    end
    finish_run();
  endtask

  task automatic random_traffic();
    make_pool(46'h0000_0900_0000 + address_t'(random_range(0, 1 << 20)) * 64, 32);
    for (int segment = 0; segment < 4; segment++) begin
      int requests;
      int depth;
      read_latency_min     = random_range(5, 50);
      read_latency_max     = read_latency_min + random_range(0, 250);
      read_out_of_order    = chance(70);
      read_valid_percent   = chance(50) ? 100 : random_range(40, 95);
      read_request_mode    = chance(50) ? READY_ALWAYS : READY_RANDOM;
      read_request_percent = random_range(30, 90);
      write_mode           = chance(50) ? READY_ALWAYS : READY_RANDOM;
      write_percent        = random_range(30, 90);
      tx_credit_limit      = chance(30) ? random_range(2, 6) : 255;
      tx_return_min        = random_range(1, 6);
      tx_return_max        = tx_return_min + random_range(0, 12);
      request_gap_percent  = chance(50) ? 0 : random_range(5, 40);
      idle_noise           = chance(50);
      note($sformatf("segment %0d: latency %0d..%0d, ready %0d/%0d, credit limit %0d", segment, read_latency_min, read_latency_max,
                     read_request_mode == READY_ALWAYS ? 100 : read_request_percent, write_mode == READY_ALWAYS ? 100 : write_percent,
                     tx_credit_limit));
      requests = 250;
      depth    = chance(50) ? 8 : 32;
      for (int index = 0; index < requests; index++) begin
        amo_request request;
        if (chance(8)) begin
          request = faulty_request(random_range(0, 4));
        end else begin
          request = pool_request(30, 35);
          if (chance(3)) error_plan[request.line + address_t'(random_range(0, int'(request.two_lines)))] = 1;
          request.header_noise = chance(20) ? random_data() : '0;
        end
        request.beat_gap_percent = chance(20) ? random_range(10, 50) : 0;
        submit(request);
        while (send_queue.size() > depth) tick();
        if (chance(2)) begin
          logic [31:0] data;
          bit          error;
          apb_read(REGISTER_STATUS, data, error);
          if (error || data[1:0] != 2'b11 || data[13:8] > NUM_CONTEXTS) fail($sformatf("STATUS during traffic reads %h", data));
        end
      end
      wait_idle(80000);
    end
    tx_credit_limit     = 255;
    request_gap_percent = 0;
    idle_noise          = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Test: handoff
  // ----------------------------------------------------------------------------

  localparam int HANDOFF_LATENCY  = 47;
  localparam int FOLLOWER_LATENCY = 150;
  localparam int OTHER_LATENCY    = 400;
  localparam int PROBE_DELAY      = 24;

  int handoff_cancels = 0;

  // A new line of a request whose line which (0 or 1) lies in the bank, on
  // slots this case has not used. The two lines of a request share their set
  // unless the second one carries into bit 3, which split asks for.
  function automatic address_t bank_line(logic [2:0] bank, bit two_lines, int which, ref bit used [int], input bit split = 1'b0);
    address_t line;
    line = fresh_next;
    while (bank_of(line + address_t'(which)) != bank || used.exists(int'(slot_of(line))) ||
           (two_lines && (used.exists(int'(slot_of(line + 1))) || (split && set_of(line) == set_of(line + 1)))))
      line++;
    used[int'(slot_of(line))] = 1'b1;
    if (two_lines) used[int'(slot_of(line + 1))] = 1'b1;
    fresh_next = line + 2;
    return line;
  endfunction

  // A new line of the bank and set given, on a slot this case has not used
  function automatic address_t set_line(logic [2:0] bank, logic [5:0] set, ref bit used [int]);
    address_t line;
    line = fresh_next;
    while (bank_of(line) != bank || set_of(line) != set || used.exists(int'(slot_of(line)))) line++;
    used[int'(slot_of(line))] = 1'b1;
    fresh_next = line + 2;
    return line;
  endfunction

  // Release queue of one bank at the read edge of a lookup, estimated from
  // the edges seen at the ports with the bank rules of the specification. A
  // lookup uses its bank one edge after its header, a set-write takes the
  // first edge from the fourth on that no lookup uses, and the oldest queued
  // invalid write is performed at an edge that neither uses. A release is
  // accepted between two edges after the holder's last write and one edge
  // before its response. The low estimate takes the earliest acceptance for
  // draining and the latest for being queued, the high one the reverse. The
  // edge of the follower's set-write comes out as well.
  function automatic void queue_estimate(input logic [2:0] bank, input longint from_edge, input longint read_edge, input amo_request holder,
                                         input amo_request follower, output int depth_low, output int depth_high, output bit pending,
                                         output bit drained, output longint follower_write);
    amo_request requests [$];
    amo_request answered [$];
    bit         busy [longint];
    longint     accept_low [$];
    longint     accept_high [$];
    int         holder_entry = -1;
    int         drained_low  = 0;
    int         drained_high = 0;

    follower_write = -1;
    foreach (active[index])
      if (active[index].sent && active[index].takes_lock() && active[index].header_edge >= from_edge &&
          active[index].header_edge <= read_edge && line_in_bank(active[index], bank) >= 0)
        requests.push_back(active[index]);
    requests.sort with (item.header_edge);

    foreach (requests[index]) busy[requests[index].header_edge + 1] = 1'b1;
    foreach (requests[index]) begin
      longint moment;
      if (requests[index].responded && requests[index].status == STATUS_RETRY) continue;
      moment = requests[index].header_edge + 4;
      while (busy.exists(moment)) moment++;
      busy[moment] = 1'b1;
      if (requests[index] == follower) follower_write = moment;
      if (requests[index].egress_edge >= 0) answered.push_back(requests[index]);
    end

    // Releases in the order of the responses
    answered.sort with (item.egress_edge);
    foreach (answered[index]) begin
      longint high;
      high = answered[index].egress_edge - 1;
      accept_high.push_back(high);
      accept_low.push_back(answered[index].written_edge >= 0 && answered[index].written_edge + 2 < high ? answered[index].written_edge + 2 : high);
      if (answered[index] == holder) holder_entry = index;
    end

    for (longint moment = from_edge; moment <= read_edge; moment++) begin
      if (busy.exists(moment)) continue;
      if (drained_low < answered.size() && accept_low[drained_low] < moment) drained_low++;
      if (drained_high < answered.size() && accept_high[drained_high] < moment) drained_high++;
    end
    depth_low  = 0;
    depth_high = 0;
    for (int index = drained_low; index < answered.size(); index++) if (accept_high[index] <= read_edge) depth_low++;
    for (int index = drained_high; index < answered.size(); index++) if (accept_low[index] <= read_edge) depth_high++;
    pending = holder_entry >= drained_low && holder_entry >= 0 && accept_high[holder_entry] <= read_edge;
    drained = holder_entry >= 0 && holder_entry < drained_high;
  endfunction

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic longint last_read_accept(amo_request request);
    longint last = -1;
    for (int index = 0; index < request.lines(); index++) begin
      address_t line;
      line = request.line_address(index);
      if (!read_accept_edge.exists(line) || read_accept_edge[line] <= request.header_edge) return -1;
      if (read_accept_edge[line] > last) last = read_accept_edge[line];
    end
    return last;
  endfunction

  task automatic wait_reads_accepted(input amo_request request, output longint accepted);
    int waited = 0;
    accepted = request.sent ? last_read_accept(request) : -1;
    while (accepted < 0) begin
      tick();
      accepted = request.sent ? last_read_accept(request) : -1;
      waited++;
      if (waited > 500) fail($sformatf("the reads of request %0d were not accepted", request.serial));
    end
  endtask

  task automatic wait_sent(input amo_request request);
    int waited = 0;
    while (!request.sent) begin
      tick();
      waited++;
      if (waited > 2000) fail($sformatf("request %0d was never sent", request.serial));
    end
  endtask

  function automatic amo_request lone(address_t line, bit two_lines, int latency);
    amo_request request;
    request = add_one(line, two_lines);
    request.retry_on_abort = 1'b0;
    expect_final(request, STATUS_DONE);
    latency_override[line] = latency;
    if (two_lines) latency_override[line + 1] = latency;
    return request;
  endfunction

  // Requests to other sets of the bank, one header every two edges before
  // and after the follower's header, so that the bank is used by a lookup or
  // a set-write at every edge around the holder's release
  task automatic keep_bank_busy(input logic [2:0] bank, input longint header, input int beats, input int leading, ref bit used [int]);
    for (int index = -leading; index < 2; index++) begin
      amo_request request;
      longint     captured;
      captured = index < 0 ? header + 2 * index : header + beats + 2 * index;
      request  = lone(bank_line(bank, 1'b0, 0, used), 1'b0, HANDOFF_LATENCY);
      schedule_at(request, captured - 1);
    end
  endtask

  // One holder and one follower on its slots. The follower's header is
  // captured offset edges after the holder's response enters the egress
  // register: at once after it is seen (1), at the edge itself (0), or before
  // it. The holder's release finds its bank idle (depth 0), queued behind
  // lookups and set-writes (1), or last of four in a full queue (4).
  task automatic handoff_case(input logic [2:0] bank, input bit two_lines, input int depth, input int offset, input int place = 0);
    bit         used [int];
    int         which;
    int         depth_low;
    int         depth_high;
    bit         pending;
    bit         drained;
    longint     follower_write;
    address_t   line;
    address_t   follow_line;
    amo_request holder;
    amo_request follower;
    amo_request probe;
    amo_request fillers [$];
    longint     start;
    longint     accepted;
    longint     planned;
    logic [3:0] opcode;

    // A full queue takes its first entry at the given place of the four,
    // counted by the releases of the bank since the reset
    wait_idle();
    if (depth == 4) begin
      for (int index = 0; index < (place - bank_releases[bank] % 4 + 4) % 4; index++)
        schedule_at(lone(bank_line(bank, 1'b0, 0, used), 1'b0, HANDOFF_LATENCY), cycle + 2 + 2 * index);
      wait_idle();
      if (bank_releases[bank] % 4 != place) fail($sformatf("bank %0d has taken %0d releases, the case needs %0d modulo 4", bank, bank_releases[bank], place));
    end
    tick(20);
    start = cycle + 2;
    which = two_lines ? int'(bank[1] ^ bank[2]) : 0;
    line  = bank_line(bank, two_lines, which, used);
    for (int index = 0; index < (depth == 4 ? 3 : 0); index++)
      fillers.push_back(lone(bank_line(bank, 1'b0, 0, used), 1'b0, HANDOFF_LATENCY));
    holder = lone(line, two_lines, HANDOFF_LATENCY);
    foreach (fillers[index]) schedule_at(fillers[index], start + 2 * index);
    schedule_at(holder, start + 2 * fillers.size());

    // Interface figures of an uncontended request: read data RT edges after
    // the read is accepted, response 8 edges after the read data of one line
    // and 9 after the second read data of two
    wait_reads_accepted(holder, accepted);
    planned = accepted + HANDOFF_LATENCY + (two_lines ? 9 : 8) + offset;

    // A follower of two beats keeps a queue of one entry until its set-write,
    // where a longer one leaves the bank a free edge first
    follow_line = (!two_lines && bank[0]) ? slot_alias(line, 1) : line;
    case ((int'(bank) + depth) % 4)
      0:       opcode = OPCODE_ADD;
      1:       opcode = OPCODE_CAS;
      2:       opcode = OPCODE_CAS;
      default: opcode = OPCODE_XOR;
    endcase
    if (depth == 1 && !two_lines && opcode == OPCODE_CAS) opcode = bank[1] ? OPCODE_UMAX : OPCODE_SWAP;
    follower = make_request(opcode, two_lines, follow_line);
    follower.enables[0] = 8'hFF;
    follower.enables[1] = 8'hFF;
    if (follower.is_cas()) begin
      follower.compare_at_send  = 1'b1;
      follower.send_mismatch[0] = ((int'(bank) + depth) % 4 == 2) ? 8'h10 : 8'h00;
    end else begin
      expect_final(follower, STATUS_DONE);
    end
    latency_override[follow_line] = FOLLOWER_LATENCY;
    if (two_lines) latency_override[follow_line + 1] = FOLLOWER_LATENCY;
    follow(follower, holder, offset);
    if (depth > 0) keep_bank_busy(bank, planned, follower.expected_beats(), depth == 4 ? 10 : 5, used);

    // Once the queue has drained, a lookup of the slot must still find the
    // follower's lock, so the holder's queued invalid write did not erase it
    wait_sent(follower);
    if (offset >= 0) begin
      probe = add_one(line + address_t'(which), 1'b0);
      probe.retry_on_abort = 1'b0;
      schedule_at(probe, follower.header_edge + PROBE_DELAY - 1);
      wait_final(probe);
      if (follower.responded) fail($sformatf("follower tid %h answered before the probe of its slot", follower.tid));
      if (probe.status != STATUS_RETRY)
        fail($sformatf("probe tid %h answered %s while follower tid %h held the slot (bank %0d set %0d), so the holder's queued release erased the follower's entry",
                       probe.tid, status_name(probe.status), follower.tid, bank, set_of(line + address_t'(which))));
    end else begin
      tick(PROBE_DELAY + 8);
    end

    queue_estimate(bank, start, follower.header_edge + 1, holder, follower, depth_low, depth_high, pending, drained, follower_write);

    // The follower's set-write must cancel the holder's queued invalid write
    // when that is still queued, which the probe then checks
    if (offset >= 0 && follower_write > 0) begin
      int     low;
      int     high;
      bit     queued;
      bit     gone;
      longint unused;
      queue_estimate(bank, start, follower_write - 1, holder, follower, low, high, queued, gone, unused);
      if (queued) handoff_cancels++;
    end
    wait_final(follower);
    begin
      string queue;
      queue = $sformatf("queue %0d", depth);
      if (depth == 4) queue = {queue, $sformatf(" from place %0d", place)};
      note($sformatf("bank %0d, %0d line(s), %s, offset %s: holder tid %h response at edge %0d, follower tid %h header at edge %0d, %s, queue estimate %0d to %0d",
                     bank, two_lines ? 2 : 1, queue, signed_text(offset), holder.tid, holder.egress_edge, follower.tid, follower.header_edge,
                     status_name(follower.status), depth_low, depth_high));
    end
    if (offset >= 0) begin
      if (depth == 0 && !drained)
        fail($sformatf("handoff case bank %0d, %0d line(s): the holder's invalid write may have been queued at the follower's read (%0d to %0d entries), the case needs an idle bank",
                       bank, two_lines ? 2 : 1, depth_low, depth_high));
      if (depth > 0 && (!pending || depth_low != depth))
        fail($sformatf("handoff case bank %0d, %0d line(s): the release queue at the follower's read is estimated at %0d to %0d entries%s, the case needs %0d",
                       bank, two_lines ? 2 : 1, depth_low, depth_high, pending ? "" : " without the holder's", depth));
    end
  endtask

  // A two-line request finds one line held and the other line's bank holding
  // a queued release of the held line's set. The release frees nothing there.
  // The two sets differ only when the second line carries into bit 3, so line
  // 0 is odd, and the held line is line 0 in an odd bank and line 1 in an even one.
  task automatic other_bank_case(input logic [2:0] bank);
    bit         used [int];
    int         depth_low;
    int         depth_high;
    bit         pending;
    bit         drained;
    longint     unused;
    logic [2:0] other;
    int         which;
    address_t   line;
    amo_request owner;
    amo_request releaser;
    amo_request request;
    longint     start;
    longint     accepted;

    wait_idle();
    tick(20);
    start    = cycle + 2;
    which    = bank[0] ? 0 : 1;
    line     = bank_line(bank, 1'b1, which, used, 1'b1);
    other    = bank_of(line + address_t'(1 - which));
    owner    = lone(line + address_t'(which), 1'b0, OTHER_LATENCY);
    releaser = lone(set_line(other, set_of(line + address_t'(which)), used), 1'b0, HANDOFF_LATENCY);
    schedule_at(owner, start);
    schedule_at(releaser, start + 2);
    wait_reads_accepted(releaser, accepted);

    request = add_one(line, 1'b1);
    expect_final(request, STATUS_RETRY);
    follow(request, releaser, 1);
    keep_bank_busy(other, accepted + HANDOFF_LATENCY + 9, request.expected_beats(), 5, used);
    wait_final(request);
    queue_estimate(other, start, request.header_edge + 1, releaser, request, depth_low, depth_high, pending, drained, unused);
    note($sformatf("bank %0d with line %0d held, release of its set queued in bank %0d: tid %h %s, queue estimate %0d to %0d",
                   bank, which, other, request.tid, status_name(request.status), depth_low, depth_high));
    if (!pending) fail($sformatf("other-bank case bank %0d: the release in bank %0d may have been performed before the read", bank, other));
    if (owner.responded) fail("the owner of the held line answered before the case was done");
    wait_final(owner);
  endtask

  // ----------------------------------------------------------------------------
  // Handoff under the full-rate workload
  // ----------------------------------------------------------------------------

  bit         stream_on = 1'b0;
  logic [2:0] stream_bank = 3'd0;
  address_t   stream_next;
  bit         chain_slots [int];
  amo_request stream_requests [$];
  int         chain_handoffs = 0;
  int         chain_pending  = 0;

  // Single-line masked atomics, as fast as the port takes them, three in five
  // in the bank of the chains and the rest in the opposite bank. The bank then
  // needs 0.9 accesses per cycle, so its releases often wait.
  task automatic stream_traffic();
    while (stream_on) begin
      if (send_queue.size() < 4) begin
        amo_request request;
        logic [2:0] bank;
        bank = chance(60) ? stream_bank : stream_bank ^ 3'd4;
        while (chain_slots.exists(int'(slot_of(stream_next))) || bank_of(stream_next) != bank) stream_next++;
        request = make_request(4'(random_range(1, 9)), 1'b0, stream_next);
        if (request.enables[0] == 8'h00) request.enables[0] = 8'hFF;
        stream_next++;
        submit(request);
        stream_requests.push_back(request);
      end
      tick();
    end
  endtask

  // A holder and three followers, each sent as soon as the response before it is seen
  task automatic handoff_chain(input address_t line, input bit two_lines, input int delay);
    amo_request stages [$];
    amo_request holder;
    tick(delay);
    holder = add_one(line, two_lines);
    holder.retry_on_abort = 1'b0;
    expect_final(holder, STATUS_DONE);
    submit(holder);
    stages.push_back(holder);
    for (int stage = 0; stage < 3; stage++) begin
      amo_request request;
      request = make_request(stage == 2 ? OPCODE_XOR : OPCODE_CAS, two_lines, line);
      request.enables[0] = 8'hFF;
      request.enables[1] = 8'hFF;
      if (request.is_cas()) begin
        request.compare_at_send  = 1'b1;
        request.send_mismatch[0] = stage == 1 ? 8'h01 : 8'h00;
      end else begin
        expect_final(request, STATUS_DONE);
      end
      request.handoff_strict = 1'b0;
      follow(request, stages[stage], 1);
      stages.push_back(request);
    end
    for (int stage = 1; stage < stages.size(); stage++) begin
      int     depth_low;
      int     depth_high;
      bit     pending;
      bit     drained;
      longint unused;
      int     which;
      wait_final(stages[stage]);
      which = two_lines ? 1 : 0;
      queue_estimate(bank_of(line + address_t'(which)), stages[stage].header_edge - 120, stages[stage].header_edge + 1, stages[stage - 1],
                     stages[stage], depth_low, depth_high, pending, drained, unused);
      chain_handoffs++;
      if (pending) chain_pending++;
    end
  endtask

  task automatic handoff_full_rate();
    bit       used [int];
    address_t lines [8][2];
    longint   first;
    longint   last;
    int       counted;

    wait_idle();
    read_latency_min = HANDOFF_LATENCY;
    read_latency_max = HANDOFF_LATENCY;
    for (int bank = 0; bank < 8; bank++)
      for (int two = 0; two < 2; two++) lines[bank][two] = bank_line(3'(bank), 1'(two), two, used);
    chain_slots = used;
    stream_next = fresh_next;
    stream_bank = 3'd0;
    stream_on   = 1'b1;
    fork
      stream_traffic();
    join_none
    tick(100);
    first = cycle;
    header_log.delete();
    record_headers = 1'b1;
    for (int bank = 0; bank < 8; bank++) begin
      stream_bank = 3'(bank);
      fork
        handoff_chain(lines[bank][0], 1'b0, 0);
        handoff_chain(lines[bank][1], 1'b1, 24);
      join
    end
    last = cycle;
    record_headers = 1'b0;
    stream_on = 1'b0;
    wait_idle();
    fresh_next = stream_next + 2;

    counted = 0;
    foreach (stream_requests[index]) if (stream_requests[index].header_edge > first && stream_requests[index].header_edge <= last) counted++;
    note($sformatf("full rate: %0d requests in %0d cycles (%0d of the stream), %0.3f cycles each, %0d chained handoffs, %0d sent late, %0d found the holder's release queued (estimate)",
                   header_log.size(), last - first, counted, real'(last - first) / real'(header_log.size()), chain_handoffs, handoff_late, chain_pending));
    if (chain_handoffs != 48) fail($sformatf("%0d chained handoffs completed, 48 planned", chain_handoffs));
  endtask

  task automatic test_handoff();
    int directed;
    read_latency_min = HANDOFF_LATENCY;
    read_latency_max = HANDOFF_LATENCY;

    note("handoff with the bank idle after the release");
    for (int bank = 0; bank < 8; bank++)
      for (int two = 0; two < 2; two++)
        for (int offset = 0; offset < 2; offset++) handoff_case(3'(bank), 1'(two), 0, offset);

    note("handoff with the holder's release queued behind lookups and set-writes");
    for (int bank = 0; bank < 8; bank++)
      for (int two = 0; two < 2; two++)
        for (int offset = 0; offset < 2; offset++) handoff_case(3'(bank), 1'(two), 1, offset);

    note("handoff with the holder's release last in a full queue, the queue starting at each place");
    for (int bank = 0; bank < 8; bank++)
      for (int two = 0; two < 2; two++)
        for (int offset = 0; offset < 2; offset++) handoff_case(3'(bank), 1'(two), 4, offset, (2 * two + offset + bank) % 4);
    directed = handoff_checked;

    // Either outcome is allowed before the response, so these are only counted
    note("followers captured before the holder's response");
    for (int bank = 0; bank < 8; bank++) handoff_case(3'(bank), 1'b0, 1, -1 - bank % 4);

    note("queued release of the held line's set in the other line's bank");
    for (int bank = 0; bank < 8; bank++) other_bank_case(3'(bank));

    note("handoff under the full-rate workload");
    handoff_full_rate();

    foreach (handoff_early_granted[offset]) note($sformatf("follower at offset %s: %0d granted", signed_text(offset), handoff_early_granted[offset]));
    foreach (handoff_early_refused[offset]) note($sformatf("follower at offset %s: %0d refused", signed_text(offset), handoff_early_refused[offset]));
    note($sformatf("%0d handoffs checked, %0d of them at the response edge itself, %0d with the holder's release still queued at the follower's set-write (estimate)",
                   handoff_checked, handoff_at_edge, handoff_cancels));
    if (handoff_cancels < 48) fail($sformatf("only %0d directed handoffs left the holder's release queued until the follower's set-write, 48 planned", handoff_cancels));
    if (directed != 96) fail($sformatf("%0d directed handoffs were checked, 96 planned", directed));
    if (handoff_at_edge < 48) fail($sformatf("only %0d followers were captured at the response edge itself, 48 planned", handoff_at_edge));
    finish_run();
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  event test_start;

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    random_seed(longint'(seed_value));
    foreach (expect_count[index]) expect_count[index] = 0;
    foreach (ambiguous[index]) ambiguous[index] = 0;
    foreach (done_seen[opcode, lines]) done_seen[opcode][lines] = 0;
    foreach (pulses_history[index]) begin
      pulses_history[index] = 0;
      beats_history[index]  = 0;
    end
    if (test_name == "workload") tx_initial_credits = 64;
    if (test_name == "core_reset") junk_credits_while_down = 1'b1;

    fork
      apb_reset();
    join_none
    tick(CORE_RESET_CYCLES);
    core_reset_active = 1'b0;
    wait_link_up();
    note("link up, starting");

    if (!(test_name inside {"workload", "opcodes", "cas", "contention", "memory", "errors", "lock_parity", "core_reset",
                             "apb_reset", "registers", "random", "handoff"}))
      fail($sformatf("unknown test %s", test_name));
    -> test_start;
  end

  // One process per test keeps each one small for the simulator's compiler
  initial begin : run_workload
    @(test_start);
    if (test_name == "workload") test_workload();
  end

  initial begin : run_opcodes
    @(test_start);
    if (test_name == "opcodes") test_opcodes();
  end

  initial begin : run_cas
    @(test_start);
    if (test_name == "cas") test_cas();
  end

  initial begin : run_contention
    @(test_start);
    if (test_name == "contention") test_contention();
  end

  initial begin : run_memory
    @(test_start);
    if (test_name == "memory") test_memory();
  end

  initial begin : run_errors
    @(test_start);
    if (test_name == "errors") test_errors();
  end

  initial begin : run_lock_parity
    @(test_start);
    if (test_name == "lock_parity") test_lock_parity();
  end

  initial begin : run_core_reset
    @(test_start);
    if (test_name == "core_reset") test_core_reset();
  end

  initial begin : run_apb_reset
    @(test_start);
    if (test_name == "apb_reset") test_apb_reset();
  end

  initial begin : run_registers
    @(test_start);
    if (test_name == "registers") test_registers();
  end

  initial begin : run_random
    @(test_start);
    if (test_name == "random") test_random();
  end

  initial begin : run_handoff
    @(test_start);
    if (test_name == "handoff") test_handoff();
  end

endmodule
