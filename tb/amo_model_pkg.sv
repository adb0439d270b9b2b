// ------------------------------------------------------------------------------
// amo_model_pkg.sv
// Transaction-level reference model for the testbench
// ------------------------------------------------------------------------------

package amo_model_pkg;

  // ----------------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------------

  typedef logic [45:0]  address_t;
  typedef logic [511:0] data_t;

  localparam logic [3:0] OPCODE_CAS  = 4'd0;
  localparam logic [3:0] OPCODE_SWAP = 4'd1;
  localparam logic [3:0] OPCODE_ADD  = 4'd2;
  localparam logic [3:0] OPCODE_SMIN = 4'd3;
  localparam logic [3:0] OPCODE_SMAX = 4'd4;
  localparam logic [3:0] OPCODE_UMIN = 4'd5;
  localparam logic [3:0] OPCODE_UMAX = 4'd6;
  localparam logic [3:0] OPCODE_AND  = 4'd7;
  localparam logic [3:0] OPCODE_OR   = 4'd8;
  localparam logic [3:0] OPCODE_XOR  = 4'd9;
  localparam int         OPCODES     = 10;

  localparam logic [2:0] STATUS_DONE        = 3'd0;
  localparam logic [2:0] STATUS_CAS_FAIL    = 3'd1;
  localparam logic [2:0] STATUS_RETRY       = 3'd2;
  localparam logic [2:0] STATUS_ERR_PARITY  = 3'd3;
  localparam logic [2:0] STATUS_ERR_REQUEST = 3'd4;
  localparam logic [2:0] STATUS_ERR_MEMORY  = 3'd5;

  localparam int COUNTERS = 12;

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_DONE:        return "DONE";
      STATUS_CAS_FAIL:    return "CAS_FAIL";
      STATUS_RETRY:       return "RETRY";
      STATUS_ERR_PARITY:  return "ERR_PARITY";
      STATUS_ERR_REQUEST: return "ERR_REQUEST";
      STATUS_ERR_MEMORY:  return "ERR_MEMORY";
      default:            return "RESERVED";
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Model arithmetic
  // ----------------------------------------------------------------------------

  // The bodies live in a class because the simulator compiles class methods
  // once, where it would copy a package function into every caller.
  class amo_model;

    // Random numbers

    // xorshift64* keeps every run repeatable from its seed alone, whatever the
    // simulator does with $urandom.
    static longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    static function void random_seed(longint unsigned seed);
      random_state = (seed + 64'd1) * 64'hD6E8_FEB8_6659_FD93 ^ 64'h9E37_79B9_7F4A_7C15;
      if (random_state == 64'd0) random_state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    static function longint unsigned random64();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return random_state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function int random_range(int low, int high);
      longint unsigned span;
      if (high <= low) return low;
      span = longint'(high - low) + 1;
      return low + int'(random64() % span);
    endfunction

    static function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    static function data_t random_data();
      data_t value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = random64();
      return value;
    endfunction

    // Words that sit on the edges of the signed and unsigned orders
    static function logic [63:0] edge_word();
      case (random_range(0, 9))
        0:       return 64'h0000_0000_0000_0000;
        1:       return 64'h0000_0000_0000_0001;
        2:       return 64'hFFFF_FFFF_FFFF_FFFF;
        3:       return 64'h7FFF_FFFF_FFFF_FFFF;
        4:       return 64'h8000_0000_0000_0000;
        5:       return 64'h8000_0000_0000_0001;
        6:       return 64'h0000_0000_FFFF_FFFF;
        7:       return 64'hFFFF_FFFF_0000_0000;
        default: return random64();
      endcase
    endfunction

    static function logic [7:0] random_enables();
      case (random_range(0, 9))
        0:       return 8'hFF;
        1:       return 8'h00;
        2:       return 8'(1 << random_range(0, 7));
        default: return 8'(random64());
      endcase
    endfunction

    static function data_t edge_data();
      data_t value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = edge_word();
      return value;
    endfunction

    // Parity

    static int bytes_per_beat = 64;

    static function logic [63:0] byte_parity(data_t data);
      logic [63:0] parity;
      data_t       rest;
      rest = data;
      for (int index = 0; index < bytes_per_beat; index++) begin
        parity[index] = ^rest[7:0];
        rest          = rest >> 8;
      end
      return parity;
    endfunction

    // Lock hash

    // Bit k of the bank fold collects line bits 3+k, 5+k, ... 43+k; line bit 45
    // joins bit 0.
    static function logic [1:0] bank_fold(address_t line);
      logic [1:0] fold;
      fold = 2'b00;
      for (int position = 3; position <= 44; position++) fold[(position - 3) % 2] ^= line[position];
      fold[0] ^= line[45];
      return fold;
    endfunction

    static function logic [2:0] bank_of(address_t line);
      logic [1:0] fold;
      fold = bank_fold(line);
      return {line[2] ^ fold[1], line[1] ^ fold[0], line[0]};
    endfunction

    static function logic [5:0] set_of(address_t line);
      logic [5:0] fold;
      fold = 6'b0;
      for (int position = 3; position <= 44; position++) fold[(position - 3) % 6] ^= line[position];
      fold[0] ^= line[45];
      return fold;
    endfunction

    static function logic [25:0] tag_of(address_t line);
      return line[28:3];
    endfunction

    static function logic [8:0] slot_of(address_t line);
      return {bank_of(line), set_of(line)};
    endfunction

    // Another line in the same bank and set, with a different tag
    static function address_t slot_alias(address_t line, int which);
      address_t candidate;
      for (int step = 1; step < 4096; step++) begin
        candidate = line ^ (address_t'(step + which * 4096) << 3);
        if (slot_of(candidate) == slot_of(line) && tag_of(candidate) != tag_of(line)) return candidate;
      end
      return line;
    endfunction

    // Arithmetic

    static function logic [63:0] alu_word(logic [3:0] opcode, logic [63:0] old_word, logic [63:0] operand);
      case (opcode)
        OPCODE_SWAP: return operand;
        OPCODE_ADD:  return old_word + operand;
        OPCODE_SMIN: return ($signed(old_word) < $signed(operand)) ? old_word : operand;
        OPCODE_SMAX: return ($signed(old_word) > $signed(operand)) ? old_word : operand;
        OPCODE_UMIN: return (old_word < operand) ? old_word : operand;
        OPCODE_UMAX: return (old_word > operand) ? old_word : operand;
        OPCODE_AND:  return old_word & operand;
        OPCODE_OR:   return old_word | operand;
        OPCODE_XOR:  return old_word ^ operand;
        default:     return old_word;
      endcase
    endfunction

    static function data_t alu_line(logic [3:0] opcode, data_t old_line, data_t operand);
      data_t result;
      for (int word = 0; word < 8; word++) result[64*word +: 64] = alu_word(opcode, old_line[64*word +: 64], operand[64*word +: 64]);
      return result;
    endfunction

    static function logic [63:0] byte_enables(logic [7:0] word_enables);
      logic [63:0] enables;
      for (int word = 0; word < 8; word++) enables[8*word +: 8] = {8{word_enables[word]}};
      return enables;
    endfunction

    static function data_t bit_mask(logic [63:0] enables);
      data_t mask;
      mask = '0;
      for (int index = bytes_per_beat - 1; index >= 0; index--) mask = (mask << 8) | data_t'({8{enables[index]}});
      return mask;
    endfunction

    static function data_t merge(data_t old_line, data_t new_line, logic [63:0] enables);
      data_t mask;
      mask = bit_mask(enables);
      return (old_line & ~mask) | (new_line & mask);
    endfunction

    static function logic [7:0] compare_flags(data_t old_line, data_t compare, logic [7:0] word_enables);
      logic [7:0] flags;
      for (int word = 0; word < 8; word++) flags[word] = !word_enables[word] || old_line[64*word +: 64] == compare[64*word +: 64];
      return flags;
    endfunction

    // Memory image

    static function logic [63:0] mix64(logic [63:0] value);
      logic [63:0] mixed;
      mixed = value + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    // Contents of a line that was never written
    static function data_t initial_line(address_t line);
      data_t value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = mix64({15'd0, line, 3'(word)});
      return value;
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Model functions
  // ----------------------------------------------------------------------------

  function automatic void random_seed(longint unsigned seed);
    amo_model::random_seed(seed);
  endfunction

  function automatic longint unsigned random64();
    return amo_model::random64();
  endfunction

  function automatic int random_range(int low, int high);
    return amo_model::random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return amo_model::chance(percent);
  endfunction

  function automatic data_t random_data();
    return amo_model::random_data();
  endfunction

  function automatic logic [63:0] edge_word();
    return amo_model::edge_word();
  endfunction

  function automatic logic [7:0] random_enables();
    return amo_model::random_enables();
  endfunction

  function automatic data_t edge_data();
    return amo_model::edge_data();
  endfunction

  function automatic logic [63:0] byte_parity(data_t data);
    return amo_model::byte_parity(data);
  endfunction

  function automatic logic [1:0] bank_fold(address_t line);
    return amo_model::bank_fold(line);
  endfunction

  function automatic logic [2:0] bank_of(address_t line);
    return amo_model::bank_of(line);
  endfunction

  function automatic logic [5:0] set_of(address_t line);
    return amo_model::set_of(line);
  endfunction

  function automatic logic [25:0] tag_of(address_t line);
    return amo_model::tag_of(line);
  endfunction

  function automatic logic [8:0] slot_of(address_t line);
    return amo_model::slot_of(line);
  endfunction

  function automatic address_t slot_alias(address_t line, int which);
    return amo_model::slot_alias(line, which);
  endfunction

  function automatic logic [63:0] alu_word(logic [3:0] opcode, logic [63:0] old_word, logic [63:0] operand);
    return amo_model::alu_word(opcode, old_word, operand);
  endfunction

  function automatic data_t alu_line(logic [3:0] opcode, data_t old_line, data_t operand);
    return amo_model::alu_line(opcode, old_line, operand);
  endfunction

  function automatic logic [63:0] byte_enables(logic [7:0] word_enables);
    return amo_model::byte_enables(word_enables);
  endfunction

  function automatic data_t bit_mask(logic [63:0] enables);
    return amo_model::bit_mask(enables);
  endfunction

  function automatic data_t merge(data_t old_line, data_t new_line, logic [63:0] enables);
    return amo_model::merge(old_line, new_line, enables);
  endfunction

  function automatic logic [7:0] compare_flags(data_t old_line, data_t compare, logic [7:0] word_enables);
    return amo_model::compare_flags(old_line, compare, word_enables);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    return amo_model::mix64(value);
  endfunction

  function automatic data_t initial_line(address_t line);
    return amo_model::initial_line(line);
  endfunction

  // ----------------------------------------------------------------------------
  // Request
  // ----------------------------------------------------------------------------

  class amo_request;

    // Contents
    int unsigned serial;
    logic [15:0] tid;
    logic [3:0]  opcode;
    logic        two_lines;
    logic [7:0]  enables [2];
    address_t    line;
    data_t       operand [2][2];
    data_t       header_noise;

    // Faults to send
    bit          header_parity_error;
    int          operand_parity_beat;
    int          beat_delta;

    // Sending
    bit          retry_on_abort;
    int          retry_gap;
    int          beat_gap_percent;
    longint      ready_edge;

    // Progress
    bit          sent;
    bit          responded;
    bit          dropped;
    bit          lost;
    logic [2:0]  status;
    longint      header_edge;
    longint      last_edge;
    longint      response_edge;
    logic [2:0]  expected_status;
    bit          expect_status;
    amo_request  next_attempt;
    int          attempt;
    longint      egress_edge;
    longint      written_edge;

    // Handoff: a request driven at a fixed cycle, or in answer to the response
    // of the holder of its slots, at handoff_offset edges from that response
    longint      send_cycle;
    amo_request  holder;
    int          handoff_offset;
    bit          handoff_strict;
    bit          compare_at_send;
    logic [7:0]  send_mismatch [2];

    function new();
      serial              = 0;
      tid                 = '0;
      opcode              = OPCODE_SWAP;
      two_lines           = 1'b0;
      enables[0]          = 8'hFF;
      enables[1]          = 8'hFF;
      line                = '0;
      for (int index = 0; index < 2; index++) begin
        operand[index][0] = '0;
        operand[index][1] = '0;
      end
      header_noise        = '0;
      header_parity_error = 1'b0;
      operand_parity_beat = -1;
      beat_delta          = 0;
      retry_on_abort      = 1'b1;
      retry_gap           = 8;
      beat_gap_percent    = 0;
      ready_edge          = 0;
      sent                = 1'b0;
      responded           = 1'b0;
      dropped             = 1'b0;
      lost                = 1'b0;
      status              = '0;
      header_edge         = 0;
      last_edge           = 64'sh7FFF_FFFF_FFFF_FFFF;
      response_edge       = 0;
      expected_status     = '0;
      expect_status       = 1'b0;
      next_attempt        = null;
      attempt             = 0;
      egress_edge         = -1;
      written_edge        = -1;
      send_cycle          = -1;
      holder              = null;
      handoff_offset      = 1;
      handoff_strict      = 1'b1;
      compare_at_send     = 1'b0;
      send_mismatch[0]    = 8'h00;
      send_mismatch[1]    = 8'h00;
    endfunction

    static int unsigned next_serial = 1;

    // Random contents on the lines given
    static function amo_request create(logic [3:0] opcode, logic two_lines, address_t line);
      amo_request request;
      request = new();
      request.serial     = next_serial++;
      request.opcode     = opcode;
      request.two_lines  = two_lines;
      request.line       = line;
      request.enables[0] = random_enables();
      request.enables[1] = random_enables();
      for (int index = 0; index < 2; index++) begin
        request.operand[index][0] = chance(30) ? edge_data() : random_data();
        request.operand[index][1] = chance(30) ? edge_data() : random_data();
      end
      return request;
    endfunction

    // ADD of one to every word of its lines
    static function amo_request increment(address_t line, logic two_lines);
      amo_request request;
      request = create(OPCODE_ADD, two_lines, line);
      request.enables[0] = 8'hFF;
      request.enables[1] = 8'hFF;
      for (int index = 0; index < 2; index++) request.operand[index][0] = {8{64'd1}};
      return request;
    endfunction

    // Compare beat from the current line, with one bit flipped in each word of mismatch
    function void set_compare(int index, data_t current, logic [7:0] mismatch);
      for (int word = 0; word < 8; word++)
        if (mismatch[word]) current[64*word +: 64] ^= 64'(1) << random_range(0, 63);
      operand[index][0] = current;
    endfunction

    function amo_request retry_copy();
      amo_request copy;
      copy = new();
      copy.serial              = serial;
      copy.opcode              = opcode;
      copy.two_lines           = two_lines;
      copy.enables             = enables;
      copy.line                = line;
      copy.operand             = operand;
      copy.header_noise        = header_noise;
      copy.header_parity_error = header_parity_error;
      copy.operand_parity_beat = operand_parity_beat;
      copy.beat_delta          = beat_delta;
      copy.retry_on_abort      = retry_on_abort;
      copy.retry_gap           = retry_gap;
      copy.beat_gap_percent    = beat_gap_percent;
      copy.expected_status     = expected_status;
      copy.expect_status       = expect_status;
      copy.attempt             = attempt + 1;
      return copy;
    endfunction

    function bit is_cas();
      return opcode == OPCODE_CAS;
    endfunction

    function bit illegal();
      return opcode >= 4'(OPCODES);
    endfunction

    // A header that carries fab_rx_last takes no lock
    function bit header_only();
      return expected_beats() + beat_delta <= 1;
    endfunction

    function bit takes_lock();
      return !illegal() && !header_parity_error && !header_only();
    endfunction

    function int lines();
      return two_lines ? 2 : 1;
    endfunction

    function address_t line_address(int index);
      return line + address_t'(index);
    endfunction

    function int expected_beats();
      return 1 + (is_cas() ? 2 : 1) * lines();
    endfunction

    // Follows the chain of retries to the attempt that is still open or ended
    function amo_request final_attempt();
      amo_request attempt_now;
      attempt_now = this;
      while (attempt_now.next_attempt != null) attempt_now = attempt_now.next_attempt;
      return attempt_now;
    endfunction

  endclass

  // ----------------------------------------------------------------------------
  // Beats
  // ----------------------------------------------------------------------------

  function automatic data_t header_beat(amo_request request);
    data_t beat;
    beat          = request.header_noise;
    beat[3:0]     = request.opcode;
    beat[4]       = request.two_lines;
    beat[23:8]    = request.tid;
    beat[31:24]   = request.enables[0];
    beat[39:32]   = request.enables[1];
    beat[85:40]   = request.line;
    return beat;
  endfunction

  // Operand beats in their order on the port
  function automatic void operand_beats(amo_request request, ref data_t beats[$]);
    beats.delete();
    for (int index = 0; index < request.lines(); index++) begin
      beats.push_back(request.operand[index][0]);
      if (request.is_cas()) beats.push_back(request.operand[index][1]);
    end
  endfunction

endpackage
