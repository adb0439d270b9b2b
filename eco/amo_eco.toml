# ------------------------------------------------------------------------------
# amo_eco.toml
# Sign-off configuration of the lock ECO on the amo block
# ------------------------------------------------------------------------------

include = ["signoff/amo.limits.toml", "signoff/amo_common.toml"]
name    = "amo-eco"
design  = "design.json"

[vars]
results  = "build/flow/results/asap7/amo/eco"
base     = "build/flow/results/asap7/amo/base"
database = "6_final"

# The new netlist is the synthesis of the current RTL, to which equivalence
# compares the ECO block
[files]
synth = "$results/1_synth.v"
odb   = "$results/$database.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The clock tree gains the change's 42 new registers as sinks on the leaves
# of their neighbours: the 32 cancel flags of the release queues, the 8
# records of the set-write registers and the 2 release flags of the lookup.
# No clock cell is added, moved or removed.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_lock.queue_cancelled*", "u_lock.setwrite_seen*", "u_lock.stage2_released*"]
reason = "the lock change is written into the signed-off base block, whose ports, pins, outline, placement and clock tree stay as they are; the new registers of the change join the clock tree as sinks"

# ------------------------------------------------------------------------------
# Renamed registers
# ------------------------------------------------------------------------------

# The cancel flags of the release queues are packed by Yosys into two words
# of sixteen, as the queue arrays of the shared configuration are, so a name
# of the netlist means another bit in the RTL
[[retimed]]
registers = ["u_lock.queue_cancelled*"]
reason    = "synthesis packs the cancel flags of the eight release queues into two words under other names"

# ------------------------------------------------------------------------------
# Faults of the lock change
# ------------------------------------------------------------------------------

# Each patch breaks one part of the new logic: the compare of a lookup with
# the queued releases, the cancel of a queued release by the set-write, and
# the bank whose queue a line is compared with
[[fault]]
patch = "tests/faults/lock_release_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_release_cancel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lock_release_bank.patch"
fails = "bench"
