// ------------------------------------------------------------------------------
// amo_sram_od.sv
// Old-data bank, 64 x 64 register file
// ------------------------------------------------------------------------------

module amo_sram_od (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic        write_clock_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------

  // The macro draws most of its power at its clock pins, on every edge, so each
  // port is clocked only in the cycles that use it. The write enable waits on the outstanding-read lookup, which leaves too
  // little of the cycle for a gate ahead of the macro, so the write clock
  // follows every read return instead.
  logic read_gate_enable;
  logic write_gate_enable;
  logic read_clk;
  logic write_clk;

  assign read_gate_enable  = read_enable | reset;
  assign write_gate_enable = write_clock_enable | reset;

  amo_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  amo_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // ----------------------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------------------

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
