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
# Die margin
# ------------------------------------------------------------------------------

# The strip between the core and the die edge holds no cells, rails or macro
# keep-outs, and the global router ran long wires along it on the lowest
# layers. In run P24, 281 nets had over 10 um there, 2.9 mm of M2 along the
# south edge alone, and memory read-data wires of 123 um on M2 ended at 329 ps
# of slew at SS. No pin uses M2 or M3, so both are kept out of the strip.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set strips [list \
  [list [$die xMin]  [$die yMin]  [$die xMax]  [$core yMin]] \
  [list [$die xMin]  [$core yMax] [$die xMax]  [$die yMax]] \
  [list [$die xMin]  [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$die xMax]  [$core yMax]]]
foreach layer_name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach strip $strips {
    odb::dbObstruction_create $block $layer {*}$strip
  }
}

# ------------------------------------------------------------------------------
# Repair margin
# ------------------------------------------------------------------------------

# The stage's repair after global routing works to its own setup margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)

# Scan inputs leave the stage's hold repair, and post_grt.tcl repairs them to
# the shift margin (flow/hooks/scan_hold.tcl)
source $::env(PROJECT_DIR)/flow/hooks/scan_hold.tcl
scan_hold_exclude
