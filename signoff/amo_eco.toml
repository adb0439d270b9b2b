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

[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the lock change is written into the signed-off base block, whose ports, pins, outline, placement and clock tree stay as they are"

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
