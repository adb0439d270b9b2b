# ------------------------------------------------------------------------------
# scan_hold.tcl
# Hold repair of scan shift paths to their own margin
# ------------------------------------------------------------------------------

# A shift hop from a flop to its neighbour on the same clock leaf needs no
# delay: on release 1.3's final block every such hop read at least 8.3 ps of
# hold at FF with its buffers taken away, yet the flow's 20 ps margin gave
# 8,516 of them a buffer (run P35). That margin covers the clock
# arrivals' move from placement to extraction, which a hop inside one leaf
# does not see. The scan inputs therefore leave the hold repair of the
# functional paths under a temporary exception, and are repaired afterwards
# to SHIFT_HOLD_SLACK_MARGIN. The exception is removed before the stage writes
# its constraints.
proc scan_hold_inputs {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
}

proc scan_hold_exclude {} {
  set_false_path -hold -to [scan_hold_inputs]
}

proc scan_hold_repair {} {
  unset_path_exceptions -hold -to [scan_hold_inputs]
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SLACK_MARGIN)
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $margin
}
