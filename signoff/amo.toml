# ------------------------------------------------------------------------------
# amo.toml
# Sign-off configuration of the amo block
# ------------------------------------------------------------------------------

include = ["signoff/amo.limits.toml"]
design  = "design.json"

# Results folder of the flow. Another work area is given with -D results=PATH,
# and the logic checks can run on an earlier database with -D database=4_cts.
[vars]
results  = "build/flow/results/asap7/amo/base"
database = "6_final"

[files]
synth = "$results/1_synth.v"
odb   = "$results/$database.odb"
gds   = "$results/6_final.gds"


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/amo_inject_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/amo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amo_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The RTL declares the scan ports and ties scan_out low. The flow swaps in scan
# flops and stitches the chains after synthesis, so the netlists are compared
# with scan_en held low, as in functional mode.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ------------------------------------------------------------------------------
# Renamed registers
# ------------------------------------------------------------------------------

# Yosys packs these arrays into words of four or more elements and names the
# bits by the packed word, so a name of the netlist means another bit in the
# RTL. Their fan-out is compared over random cycles instead of by name.
[[retimed]]
registers = [
  "u_regs.shadow*", "u_lock.setwrite_entry*", "u_lock.setwrite_set*", "u_lock.scrub_set*",
  "u_lock.queue_entry*", "u_lock.queue_count*", "u_lock.queue_read*", "u_lock.queue_write*",
  "u_lock.queue_cancelled*",
]
reason    = "synthesis packs these register arrays into wider words under other names"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Resets. In shift every flop takes its scan input, so that mode is not
# searched and needs no entries of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "outside pin, taken through a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "outside pin, taken through a two-flop synchronizer in pclk"

# APB bridge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_request*"]
reason = "four-phase request level, two flops in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_address*", "u_apb.bridge_write*"]
reason = "held stable while the request is high, used once the synchronized request is seen"

# APB bridge, clk to pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.bridge_acknowledge*", "u_regs.core_active*"]
reason = "four-phase acknowledge and core-active levels, two flops in pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.bridge_read_data*", "u_regs.bridge_error*"]
reason = "held stable while the acknowledge is high, taken once the synchronized acknowledge is seen"

# ------------------------------------------------------------------------------
# Allowed structures
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
  "fab_tx_hdr[21]", "fab_tx_hdr[22]", "fab_tx_hdr[23]", "fab_tx_hdr[32]", "fab_tx_hdr[33]", "fab_tx_hdr[34]", "fab_tx_hdr[35]",
  "fab_tx_hdr[36]", "fab_tx_hdr[37]", "fab_tx_hdr[38]", "fab_tx_hdr[39]", "fab_tx_hdr[40]", "fab_tx_hdr[41]", "fab_tx_hdr[42]",
  "fab_tx_hdr[43]", "fab_tx_hdr[44]", "fab_tx_hdr[45]", "fab_tx_hdr[46]", "fab_tx_hdr[47]", "fab_tx_hdr[48]", "fab_tx_hdr[49]",
  "fab_tx_hdr[50]", "fab_tx_hdr[51]", "fab_tx_hdr[52]", "fab_tx_hdr[53]", "fab_tx_hdr[54]", "fab_tx_hdr[55]", "fab_tx_hdr[56]",
  "fab_tx_hdr[57]", "fab_tx_hdr[58]", "fab_tx_hdr[59]", "fab_tx_hdr[60]", "fab_tx_hdr[61]", "fab_tx_hdr[62]", "fab_tx_hdr[63]",
]
reason = "reserved fields of the response header, zero by the specification"

[[allow]]
what   = "unread_input"
names  = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "CONTROL is the only writable register and uses write data bits 1 and 0"

# ------------------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------------------

# The block is fed through its M9 straps. Fed along their whole length they
# show almost no drop, so the feed is taken at bumps instead: a 25 um
# checkerboard in rows 50 um apart, each rail's bumps 50 um apart, each bump on
# the nearest strap of its rail. A bump's pad is about 16 um across and joins
# that strap along most of its width, so each bump feeds three points 6 um
# apart on the strap. A single point would add the strap's
# spreading resistance around it, which no real pad has. The points must
# follow the parent's bump map once it exists, and the straps if the die
# changes.
[power.sources]
VDD = [
  ["M9",   18.36,   16.4], ["M9",   18.36,   22.4], ["M9",   18.36,   28.4],
  ["M9",   61.56,   16.4], ["M9",   61.56,   22.4], ["M9",   61.56,   28.4],
  ["M9",  115.56,   16.4], ["M9",  115.56,   22.4], ["M9",  115.56,   28.4],
  ["M9",  169.56,   16.4], ["M9",  169.56,   22.4], ["M9",  169.56,   28.4],
  ["M9",  212.76,   16.4], ["M9",  212.76,   22.4], ["M9",  212.76,   28.4],
  ["M9",   39.96,   66.4], ["M9",   39.96,   72.4], ["M9",   39.96,   78.4],
  ["M9",   93.96,   66.4], ["M9",   93.96,   72.4], ["M9",   93.96,   78.4],
  ["M9",  137.16,   66.4], ["M9",  137.16,   72.4], ["M9",  137.16,   78.4],
  ["M9",  191.16,   66.4], ["M9",  191.16,   72.4], ["M9",  191.16,   78.4],
  ["M9",   18.36,  116.4], ["M9",   18.36,  122.4], ["M9",   18.36,  128.4],
  ["M9",   61.56,  116.4], ["M9",   61.56,  122.4], ["M9",   61.56,  128.4],
  ["M9",  115.56,  116.4], ["M9",  115.56,  122.4], ["M9",  115.56,  128.4],
  ["M9",  169.56,  116.4], ["M9",  169.56,  122.4], ["M9",  169.56,  128.4],
  ["M9",  212.76,  116.4], ["M9",  212.76,  122.4], ["M9",  212.76,  128.4],
]
VSS = [
  ["M9",   37.26,   16.4], ["M9",   37.26,   22.4], ["M9",   37.26,   28.4],
  ["M9",   91.26,   16.4], ["M9",   91.26,   22.4], ["M9",   91.26,   28.4],
  ["M9",  134.46,   16.4], ["M9",  134.46,   22.4], ["M9",  134.46,   28.4],
  ["M9",  188.46,   16.4], ["M9",  188.46,   22.4], ["M9",  188.46,   28.4],
  ["M9",   15.66,   66.4], ["M9",   15.66,   72.4], ["M9",   15.66,   78.4],
  ["M9",   69.66,   66.4], ["M9",   69.66,   72.4], ["M9",   69.66,   78.4],
  ["M9",  112.86,   66.4], ["M9",  112.86,   72.4], ["M9",  112.86,   78.4],
  ["M9",  166.86,   66.4], ["M9",  166.86,   72.4], ["M9",  166.86,   78.4],
  ["M9",  210.06,   66.4], ["M9",  210.06,   72.4], ["M9",  210.06,   78.4],
  ["M9",   37.26,  116.4], ["M9",   37.26,  122.4], ["M9",   37.26,  128.4],
  ["M9",   91.26,  116.4], ["M9",   91.26,  122.4], ["M9",   91.26,  128.4],
  ["M9",  134.46,  116.4], ["M9",  134.46,  122.4], ["M9",  134.46,  128.4],
  ["M9",  188.46,  116.4], ["M9",  188.46,  122.4], ["M9",  188.46,  128.4],
]

# ------------------------------------------------------------------------------
# Faults of the lock
# ------------------------------------------------------------------------------

# Each patch breaks one part of the release queue's lookup: the compare of a
# lookup with the queued releases, the cancel of a queued release by the
# set-write, and the bank whose queue a line is compared with
[[fault]]
patch = "tests/faults/lock_release_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_release_cancel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_release_bank.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Workload power of the final netlist with its parasitics, at most 5% under
# release 1.3's 163.1 mW
[[goal]]
figure = "power_mw"
max    = 155.0
