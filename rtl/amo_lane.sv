// ------------------------------------------------------------------------------
// amo_lane.sv
// One 64-bit word lane with its banks
// ------------------------------------------------------------------------------

module amo_lane
  import amo_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             lb_write_enable,
  input  logic [6:0]       lb_write_address,
  input  logic [63:0]      lb_write_data,
  input  logic             od_write_enable,
  input  logic             od_write_clock_enable,
  input  logic [5:0]       od_write_address,
  input  logic [63:0]      od_write_data,
  input  logic             pass_valid,
  input  logic [1:0]       pass_kind,
  input  logic [3:0]       pass_opcode,
  input  logic [CTX_W-1:0] pass_ctx,
  input  logic             pass_line,
  input  logic             pass_word_enable,
  output logic             result_valid,
  output logic [1:0]       result_kind,
  output logic [63:0]      result_write_data,
  output logic [63:0]      result_old_data,
  output logic             result_compare_pass
);

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  // The pass command comes straight from the scheduler register, so both
  // banks are read at the edge after it.
  logic        lb_read_enable;
  logic [6:0]  lb_read_address;
  logic [63:0] lb_read_data;
  logic        od_read_enable;
  logic [5:0]  od_read_address;
  logic [63:0] od_read_data;

  assign lb_read_enable  = pass_valid;
  assign lb_read_address = {pass_ctx, pass_line, pass_kind == PASS_SWAP};
  assign od_read_enable  = pass_valid & (pass_kind != PASS_SWAP);
  assign od_read_address = {pass_ctx, pass_line};

  amo_sram_lb u_lb (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (lb_read_enable),
    .read_address  (lb_read_address),
    .read_data     (lb_read_data),
    .write_enable  (lb_write_enable),
    .write_address (lb_write_address),
    .write_data    (lb_write_data)
  );

  amo_sram_od u_od (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .read_enable        (od_read_enable),
    .read_address       (od_read_address),
    .read_data          (od_read_data),
    .write_enable       (od_write_enable),
    .write_clock_enable (od_write_clock_enable),
    .write_address      (od_write_address),
    .write_data         (od_write_data)
  );

  // ----------------------------------------------------------------------------
  // Command stage
  // ----------------------------------------------------------------------------

  logic       command_valid;
  logic       command_gate_enable;
  logic       command_clk;
  logic [1:0] command_kind;
  logic [3:0] command_opcode;
  logic       command_clear;
  logic       command_word_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= pass_valid;
    end
  end

  assign command_gate_enable = pass_valid | reset;

  amo_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Compare and swap passes run the ALU as SWAP, which returns the line-buffer word.
  always_ff @(posedge command_clk) begin
    if (reset) begin
      command_kind        <= PASS_OPERAND;
      command_opcode      <= OP_SWAP;
      command_clear       <= 1'b1;
      command_word_enable <= 1'b0;
    end else begin
      command_kind        <= pass_kind;
      command_opcode      <= (pass_kind == PASS_OPERAND) ? pass_opcode : OP_SWAP;
      command_clear       <= 1'b0;
      command_word_enable <= pass_word_enable;
    end
  end

  // ----------------------------------------------------------------------------
  // ALU
  // ----------------------------------------------------------------------------

  logic [63:0] alu_result;
  logic        alu_equal;

  amo_alu u_alu (
    .opcode   (command_opcode),
    .clear    (command_clear),
    .old_data (od_read_data),
    .operand  (lb_read_data),
    .result   (alu_result),
    .equal    (alu_equal)
  );

  // ----------------------------------------------------------------------------
  // Result stage
  // ----------------------------------------------------------------------------

  logic result_gate_enable;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= command_valid;
    end
  end

  assign result_gate_enable = command_valid | reset;

  amo_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The ALU result takes its reset value through the cleared ALU selects,
  // so no reset term sits on the slowest path of the lane.
  always_ff @(posedge result_clk) begin
    result_write_data <= alu_result;
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_kind         <= PASS_OPERAND;
      result_old_data     <= '0;
      result_compare_pass <= 1'b0;
    end else begin
      result_kind         <= command_kind;
      result_old_data     <= od_read_data;
      result_compare_pass <= alu_equal | ~command_word_enable;
    end
  end

endmodule
