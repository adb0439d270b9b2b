# ------------------------------------------------------------------------------
# scan_hold.tcl
# Hold repair of scan shift paths to their own margin
# ------------------------------------------------------------------------------

# A shift hop from a flop to its neighbour on the same clock leaf needs no
# delay: on release 1.3's final block every such hop read at least 8.3 ps of
# hold at FF with its buffers taken away, yet the flow's 20 ps margin gave
# 8,516 of them a buffer (run P35). That margin covers the clock arrivals'
# move from placement to extraction, which a hop inside one leaf does not
# see. The scan inputs of such hops therefore leave the hold repair of the
# functional paths under a temporary exception, and are repaired afterwards
# to SHIFT_HOLD_SLACK_MARGIN. Hops across leaves keep the functional margin.
# The exception is removed before the stage writes its constraints.
proc scan_hold_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_hold_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set source [scan_hold_source [$inst findITerm SI]]
    if {$source eq "" || ![string match SDFH* [[$source getMaster] getName]]} {
      continue
    }
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  return $pins
}

proc scan_hold_exclude {} {
  set ::scan_hold_pins [scan_hold_inputs]
  puts "scan_hold: [llength $::scan_hold_pins] scan inputs of hops inside one leaf leave the functional hold repair"
  set_false_path -hold -to $::scan_hold_pins
}

proc scan_hold_repair {} {
  unset_path_exceptions -hold -to $::scan_hold_pins
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_SLACK_MARGIN)
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $margin
}
