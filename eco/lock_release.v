// ------------------------------------------------------------------------------
// lock_release.v
// New logic of the lock change, for the ECO
// ------------------------------------------------------------------------------

// The queued release compare, the cancel flags and the bank access of a
// cancelled release, written against the signals of the routed base block
// that eco/edit.tcl connects. Registers arrive as their flops' inverted
// outputs (suffix _n), because the base block's flops have only QN.
// Vectors are flattened: bank b, entry k, bit i of queue_entry is bit
// (b * 4 + k) * 6 + i, and so on.

module lock_release (
  input  wire         clk,
  input  wire         reset,
  input  wire         clear_active_n,
  input  wire [7:0]   setwrite_valid_n,
  input  wire [47:0]  setwrite_set,
  input  wire [191:0] queue_entry_n,
  input  wire [15:0]  queue_read_n,
  input  wire [23:0]  queue_count_n,
  input  wire [5:0]   stage1_bank_n,
  input  wire [11:0]  stage1_set_n,
  input  wire [1:0]   entry_valid_n,
  input  wire [7:0]   bank_enable_base,
  input  wire [7:0]   bank_write_base,
  output wire [1:0]   entry_held_n,
  output wire [7:0]   bank_enable,
  output wire [7:0]   bank_write
);

  // ----------------------------------------------------------------------------
  // Queue state
  // ----------------------------------------------------------------------------

  reg  [31:0] queue_cancelled;
  reg  [7:0]  setwrite_seen;
  reg  [1:0]  stage2_released;

  wire [191:0] queue_entry    = ~queue_entry_n;
  wire [15:0]  queue_read     = ~queue_read_n;
  wire [23:0]  queue_count    = ~queue_count_n;
  wire [7:0]   setwrite_valid = ~setwrite_valid_n;
  wire         clear_active   = ~clear_active_n;

  wire [31:0] queue_held;
  wire [31:0] queue_live;
  wire [31:0] queue_cancel;
  wire [7:0]  head_cancelled;
  wire [7:0]  queue_busy;
  wire [7:0]  setwrite_fresh;

  genvar bank;
  genvar index;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [1:0] read  = queue_read[bank * 2 +: 2];
      wire [2:0] count = queue_count[bank * 3 +: 3];

      assign queue_busy[bank]     = count != 3'd0;
      assign head_cancelled[bank] = queue_cancelled[bank * 4 + read];
      assign setwrite_fresh[bank] = setwrite_valid[bank] & ~setwrite_seen[bank];

      for (index = 0; index < 4; index = index + 1) begin : g_index
        wire [1:0] offset = index[1:0] - read;
        wire [5:0] entry  = queue_entry[(bank * 4 + index) * 6 +: 6];

        assign queue_held[bank * 4 + index]   = {1'b0, offset} < count;
        assign queue_live[bank * 4 + index]   = queue_held[bank * 4 + index] & ~queue_cancelled[bank * 4 + index];
        assign queue_cancel[bank * 4 + index] = setwrite_fresh[bank] & (entry == setwrite_set[bank * 6 +: 6]);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      setwrite_seen   <= 8'd0;
      queue_cancelled <= 32'd0;
    end else begin
      setwrite_seen   <= setwrite_valid;
      queue_cancelled <= queue_held & (queue_cancelled | queue_cancel);
    end
  end

  // ----------------------------------------------------------------------------
  // Queued release compare
  // ----------------------------------------------------------------------------

  wire [2:0] stage1_bank [0:1];
  wire [5:0] stage1_set  [0:1];
  reg  [1:0] read_released;
  integer    way;
  integer    slot;

  assign stage1_bank[0] = ~stage1_bank_n[2:0];
  assign stage1_bank[1] = ~stage1_bank_n[5:3];
  assign stage1_set[0]  = ~stage1_set_n[5:0];
  assign stage1_set[1]  = ~stage1_set_n[11:6];

  always @(*) begin
    for (way = 0; way < 2; way = way + 1) begin
      read_released[way] = 1'b0;
      for (slot = 0; slot < 32; slot = slot + 1) begin
        read_released[way] = read_released[way]
                           | ((stage1_bank[way] == slot[4:2])
                              & queue_live[slot]
                              & (queue_entry[slot * 6 +: 6] == stage1_set[way]));
      end
    end
  end

  always @(posedge clk) begin
    stage2_released <= read_released;
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------

  // A line whose release is queued is not held
  assign entry_held_n = entry_valid_n | stage2_released;

  // A cancelled head takes the bank's release turn without an access
  wire [7:0] release_cancelled = ~{8{clear_active}} & ~setwrite_valid & queue_busy & head_cancelled;

  assign bank_write  = bank_write_base & ~release_cancelled;
  assign bank_enable = bank_enable_base & ~(release_cancelled & bank_write_base);

endmodule
