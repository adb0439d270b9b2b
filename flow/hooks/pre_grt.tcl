# ------------------------------------------------------------------------------
# pre_grt.tcl
# Routing resources by layer before global routing
# ------------------------------------------------------------------------------

# M2 holds the cell pin access and the rails, and it took two thirds of the
# detailed router's first-pass violations while M5 to M7 stayed nearly empty.
# Global routing therefore gets less of M2 and M3, which moves the long
# wires up before the detailed router sees them.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.25

# ------------------------------------------------------------------------------
# Repair margin
# ------------------------------------------------------------------------------

# The stage's repair after global routing works to its own setup margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
