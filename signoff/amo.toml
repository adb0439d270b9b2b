# ------------------------------------------------------------------------------
# amo.toml
# Sign-off configuration of the base block, release 1.2
# ------------------------------------------------------------------------------

include = ["signoff/amo.limits.toml", "signoff/amo_common.toml"]
design  = "build/release_1_2/design.json"

# The base block is built from the release 1.2 sources, which make
# release-sources writes into build/release_1_2 (eco/eco.mk).

# Results folder of the flow. Another work area is given with -D results=PATH,
# and the logic checks can run on an earlier database with -D database=4_cts.
[vars]
results  = "build/flow/results/asap7/amo/base"
database = "6_final"

[files]
synth = "$results/1_synth.v"
odb   = "$results/$database.odb"
gds   = "$results/6_final.gds"

