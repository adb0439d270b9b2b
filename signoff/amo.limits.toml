# ------------------------------------------------------------------------------
# amo.limits.toml
# Sign-off limits of the amo block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Fabric ports
[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.722]
output_ns = [0.0, 0.722]

# Memory-controller port
[[timing.port]]
name      = ["mem_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB
[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0, fakeram7_64x28 = 0.5 }

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Single-line masked atomics, cycles between accepted requests
[[goal]]
figure = "bench_masked_interval_cycles"
max    = 2.0

# Two-line compare-and-swap, cycles between accepted requests
[[goal]]
figure = "bench_cas2_interval_cycles"
max    = 5.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 1.6:1 at 50% starting utilization of the frozen netlist
# gives a die of 229.4 x 144.7 um
[[goal]]
figure = "die_area_um2"
max    = 33200
