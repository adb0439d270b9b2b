# ------------------------------------------------------------------------------
# balance.tcl
# Clock tree leaves moved to taps of matching latency
# ------------------------------------------------------------------------------

# The tree builder balances the gated branches against the free register tree
# only coarsely, and leaves the west port registers about 140 ps late at SS.
# Each leaf buffer and each clock gate is therefore moved, as a whole, onto the
# tree net whose latency at that place brings its registers to the mean
# arrival. Slow-corner latencies are used, because both corners scale alike.
set balance_window_ps 15
set balance_passes    3
set balance_gain      0.7
set tap_radius_um     40
set tap_reach_um      60
set tap_weight_ps_um  0.8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gating root of a tree net: the clock port, or the clock gate above it
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

proc is_tree_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match clkload* $name]}]
}

# Nets below a unit, which must never become its input
proc tree_below {net} {
  set below [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $below
}

# A net that clocks registers itself
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_tree_buffer $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each net takes at most one moved unit, so that no upper net of the tree
# gathers the wire of many moves and slows every branch below it.
set ::balance_loaded [dict create]

# A tap pin can lie near a unit while its net's driver is far away, and the
# moved unit then ends a long wire with a slow clock edge. The reach is
# therefore read from the driver, and kept below the long-wire rule.
proc driver_place {net} {
  if {![dict exists $::balance_drivers $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set ::balance_drivers $net ""
    } else {
      dict set ::balance_drivers $net [pin_place $driver]
    }
  }
  return [dict get $::balance_drivers $net]
}
set ::balance_drivers [dict create]

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  estimate_parasitics -placement
  timer_check "balance pass $pass" [concat [all_registers -clock [get_clocks clk] -clock_pins] \
                                      [get_pins -of_objects [get_cells clkbuf_*] -filter "name == A"]]

  # ----------------------------------------------------------------------------
  # Register latencies
  # ----------------------------------------------------------------------------

  set total 0.0
  set count 0
  set net_sum   [dict create]
  set net_count [dict create]
  set root_sum   [dict create]
  set root_count [dict create]
  set root_of [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set net [$iterm getNet]
    set total [expr {$total + $arrival}]
    incr count
    dict incr net_count $net
    dict set net_sum $net [expr {[dict exists $net_sum $net] ? [dict get $net_sum $net] + $arrival : $arrival}]
    if {![dict exists $root_of $net]} {
      dict set root_of $net [tree_root $net]
    }
    set root [dict get $root_of $net]
    dict incr root_count $root
    dict set root_sum $root [expr {[dict exists $root_sum $root] ? [dict get $root_sum $root] + $arrival : $arrival}]
  }
  set mean [expr {$total / $count}]

  # ----------------------------------------------------------------------------
  # Tap points: every clock input of the tree, with its latency
  # ----------------------------------------------------------------------------

  set points {}
  set clock_cells [concat [get_cells clkbuf_*] [get_cells -quiet delaybuf_*] [get_cells -quiet clkload*] \
                          [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
  foreach cell $clock_cells {
    set inst [sta::sta_to_db_inst $cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {$name ne "A" && $name ne "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {![dict exists $root_of $net]} {
        dict set root_of $net [tree_root $net]
      }
      set pin [get_pins -of_objects $cell -filter "name == $name"]
      lappend points [list $net [dict get $root_of $net] {*}[pin_place $iterm] [get_property $pin arrival_max_rise] \
                        [drives_registers $net]]
    }
  }

  # ----------------------------------------------------------------------------
  # Units: leaf buffers and clock gates
  # ----------------------------------------------------------------------------

  set units {}
  foreach cell [get_cells clkbuf_*] {
    set inst [sta::sta_to_db_inst $cell]
    set output [[$inst findITerm Y] getNet]
    if {![dict exists $net_count $output]} {
      continue
    }
    set latency [expr {[dict get $net_sum $output] / [dict get $net_count $output]}]
    lappend units [list $cell $inst A $output $latency]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {![dict exists $root_count $name]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set latency [expr {[dict get $root_sum $name] / [dict get $root_count $name]}]
    lappend units [list $cell $inst CLK $output $latency]
  }

  # ----------------------------------------------------------------------------
  # Moves
  # ----------------------------------------------------------------------------

  set moved 0
  set worst 0.0
  foreach unit $units {
    lassign $unit cell inst input_name output latency
    set offset [expr {$latency - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $balance_window_ps} {
      continue
    }
    set input [$inst findITerm $input_name]
    set current [$input getNet]
    set root [dict get $root_of $current]
    set here [pin_place $input]
    set input_arrival [get_property [get_pins -of_objects $cell -filter "name == $input_name"] arrival_max_rise]
    set wanted [expr {$input_arrival - $balance_gain * $offset}]
    set below [tree_below $output]

    set best ""
    set best_score [expr {abs($offset)}]
    foreach point $points {
      lassign $point net point_root x y arrival with_registers
      if {$point_root ne $root || $net eq $current || [lsearch -exact $below $net] >= 0} {
        continue
      }
      # A leaf buffer hung on another leaf's net starts a chain, which grew by
      # one buffer a pass and left the shadow registers of the counters up to
      # 226 ps late after the tree (run P14)
      if {$input_name eq "A" && $with_registers} {
        continue
      }
      if {[dict exists $::balance_loaded $net]} {
        continue
      }
      set distance [expr {(abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])) / double($dbu)}]
      if {$distance > $tap_radius_um} {
        continue
      }
      set driver [driver_place $net]
      if {$driver eq "" || (abs([lindex $driver 0] - [lindex $here 0]) +
                            abs([lindex $driver 1] - [lindex $here 1])) / double($dbu) > $tap_reach_um} {
        continue
      }
      set score [expr {abs($arrival - $wanted) + $tap_weight_ps_um * $distance}]
      if {$score < $best_score - 5} {
        set best_score $score
        set best $net
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      dict set ::balance_loaded $best 1
      incr moved
    }
  }

  # Buffers left without loads
  set removed 0
  foreach cell [concat [get_cells clkbuf_*] [get_cells -quiet delaybuf_*]] {
    set inst [sta::sta_to_db_inst $cell]
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts [format "balance: pass %d, mean %.1f ps, worst leaf offset %.1f ps, %d units moved, %d buffers removed" \
    $pass $mean $worst $moved $removed]
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Registers still apart from the mean
# ------------------------------------------------------------------------------

# A register that its leaf leaves far from the mean is moved to a nearby leaf
# of the same gating root whose registers sit at the mean
set sink_window_ps  35
set sink_radius_um  20
set sink_new_loads  4

estimate_parasitics -placement
timer_check "balance registers" [all_registers -clock [get_clocks clk] -clock_pins]
set total 0.0
set count 0
set leaf_sum   [dict create]
set leaf_count [dict create]
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set net [$iterm getNet]
  set total [expr {$total + $arrival}]
  incr count
  dict incr leaf_count $net
  dict set leaf_sum $net [expr {[dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] + $arrival : $arrival}]
  lappend sinks [list $iterm $net $arrival]
}
set mean [expr {$total / $count}]

# A net that also drives four or more tree cells is an upper net of the tree.
# Its wire spans many leaves, so a register there sees a slow clock edge (153 ps
# at TT in run P10, against 60). Such a net takes no register, and a register
# that the tree builder left on one moves to the best leaf of its root within
# the move radius. A leaf may carry one moved unit, so nets with fewer tree
# loads stay as they are: lifting those too moved 230 registers and left hold
# misses of 160 ps between gated trees.
proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} {
      incr count
    }
  }
  return $count
}

set leaves {}
set upper  [dict create]
dict for {net sum} $leaf_sum {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[tree_loads $net] >= 4} {
    dict set upper $net 1
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net [tree_root $net] $x $y [expr {$sum / [dict get $leaf_count $net]}]]
}

set moved 0
set lifted 0
set added [dict create]
foreach sink $sinks {
  lassign $sink iterm net arrival
  set on_upper [dict exists $upper $net]
  if {!$on_upper && abs($arrival - $mean) <= $sink_window_ps} {
    continue
  }
  set root [tree_root $net]
  lassign [[$iterm getInst] getLocation] sx sy
  set best ""
  set best_score [expr {$on_upper ? 1e9 : abs($arrival - $mean)}]
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_root x y latency
    if {$leaf_net eq $net || $leaf_root ne $root} {
      continue
    }
    if {[dict exists $added $leaf_net] && [dict get $added $leaf_net] >= $sink_new_loads} {
      continue
    }
    set distance [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
    if {$distance > ($on_upper ? $tap_radius_um : $sink_radius_um)} {
      continue
    }
    set score [expr {abs($latency - $mean) + $tap_weight_ps_um * $distance}]
    if {$score < $best_score - 10} {
      set best_score $score
      set best $leaf_net
    }
  }
  if {$on_upper && $best eq ""} {
    utl::warn FLW 970 "[[$iterm getInst] getName] stays on upper tree net [$net getName]: no leaf of its root nearby"
  }
  if {$on_upper && $best ne ""} {
    incr lifted
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect $best
    dict incr added $best
    incr moved
  }
}
puts [format "balance: %d registers moved to leaves nearer the mean of %.1f ps, %d of them off upper nets" $moved $mean $lifted]

estimate_parasitics -placement
timer_check "balance end" [all_registers -clock [get_clocks clk] -clock_pins]
