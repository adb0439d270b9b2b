# ------------------------------------------------------------------------------
# reorder.tcl
# Scan chains reordered by clock leaf
# ------------------------------------------------------------------------------

# Stitching by place, before the tree exists, puts most neighbours of a chain
# on different clock leaves, and every such hop needs hold buffers for the
# skew and derates below the split. Once the leaves are final, each chain keeps
# its flops, its first and its last flop, and visits the flops of one leaf in
# a row. On the placed block of run P10 this cut the hops across leaves from
# 12,897 to 3,189 and the hold buffers of the tree stage from 16,309 to 13,805.
set block [ord::get_db_block]

proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq "NULL"} {
      return NULL
    }
    set inst [$source getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $inst
  }
  return NULL
}

# Chains from their scan flops' SI drivers
set next  [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {$source eq "port"} {
    lappend heads $inst
  } elseif {$source ne "NULL"} {
    dict set next $source $inst
  }
}

proc hop_length {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# Two-hop exchange on a chain whose first and last flops stay in place
proc shorten_long_hops {order long_hop_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set long [expr {$long_hop_um * $dbu}]
  set places {}
  set leaves {}
  foreach flop $order {
    lappend places [$flop getLocation]
    lappend leaves [[$flop findITerm CLK] getNet]
  }
  set count [llength $order]
  for {set pass 0} {$pass < 5} {incr pass} {
    set changed 0
    for {set hop 1} {$hop < $count} {incr hop} {
      if {[hop_distance $places [expr {$hop - 1}] $hop] <= $long} {
        continue
      }
      set best_gain 0
      set best_other 0
      for {set other 1} {$other < $count} {incr other} {
        if {abs($other - $hop) < 2} {
          continue
        }
        set first [expr {min($hop, $other)}]
        set end   [expr {max($hop, $other) - 1}]
        set gain [expr {[hop_distance $places [expr {$first - 1}] $first] + [hop_distance $places $end [expr {$end + 1}]] -
                        [hop_distance $places [expr {$first - 1}] $end] - [hop_distance $places $first [expr {$end + 1}]]}]
        set apart_before [expr {([lindex $leaves [expr {$first - 1}]] ne [lindex $leaves $first]) +
                                ([lindex $leaves $end] ne [lindex $leaves [expr {$end + 1}]])}]
        set apart_after  [expr {([lindex $leaves [expr {$first - 1}]] ne [lindex $leaves $end]) +
                                ([lindex $leaves $first] ne [lindex $leaves [expr {$end + 1}]])}]
        if {$gain > $best_gain && $apart_after <= $apart_before} {
          set best_gain $gain
          set best_other $other
        }
      }
      if {$best_gain > 0} {
        set first [expr {min($hop, $best_other)}]
        set end   [expr {max($hop, $best_other) - 1}]
        foreach name {order places leaves} {
          set $name [lreplace [set $name] $first $end {*}[lreverse [lrange [set $name] $first $end]]]
        }
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $order
}

proc hop_distance {places from to} {
  lassign [lindex $places $from] from_x from_y
  lassign [lindex $places $to] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# Leaf latencies at SS. A hop across leaves is cheap for hold where it goes to
# a leaf clocked no later than its own, so the next leaf group is chosen by
# distance plus 1 um for each picosecond by which it is clocked later. On
# release 1.3's final block the hops across leaves held 3,401 hold buffers
# (run P35).
set skew_weight_dbu [expr {1.0 * [$block getDbUnitsPerMicron]}]
estimate_parasitics -placement
set leaf_sum   [dict create]
set leaf_count [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  dict incr leaf_count $net
  dict set leaf_sum $net [expr {([dict exists $leaf_sum $net] ? [dict get $leaf_sum $net] : 0.0) + \
                                [get_property $pin arrival_max_rise]}]
}
proc leaf_latency {net} {
  if {![dict exists $::leaf_count $net]} {
    return 0.0
  }
  return [expr {[dict get $::leaf_sum $net] / [dict get $::leaf_count $net]}]
}
set ::leaf_sum   $leaf_sum
set ::leaf_count $leaf_count

set long_hop_um 20
set reconnected 0
set later_hops 0
set before_apart 0
set after_apart 0
set before_length 0
set after_length 0
foreach head $heads {
  set chain [list $head]
  set flop $head
  while {[dict exists $next $flop]} {
    set flop [dict get $next $flop]
    lappend chain $flop
  }
  if {[llength $chain] < 4} {
    continue
  }

  # Leaf groups, first and last flops in place. Each step goes to the nearest
  # flop of the leaf group in hand, or of the nearest group once that one is
  # done. In order of first appearance, the groups of run P24 left 13 hops of
  # over 40 um, up to 117 um, and one of them loaded the QN net of a fabric
  # output register with 80 um of wire.
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  set groups [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set order [list $first]
  set current {}
  while {[dict size $groups] > 0} {
    lassign [[lindex $order end] getLocation] x y
    set from_latency [leaf_latency [[[lindex $order end] findITerm CLK] getNet]]
    set best ""
    set best_distance 1e18
    dict for {leaf flops} $groups {
      if {$current ne "" && $leaf ne $current} {
        continue
      }
      set later [expr {max(0.0, [leaf_latency $leaf] - $from_latency)}]
      foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y) + ($current eq "" ? $skew_weight_dbu * $later : 0)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_leaf $leaf
          set best $flop
        }
      }
    }
    lappend order $best
    set flops [lsearch -all -inline -not -exact [dict get $groups $best_leaf] $best]
    if {[llength $flops] > 0} {
      dict set groups $best_leaf $flops
      set current $best_leaf
    } else {
      dict unset groups $best_leaf
      set current {}
    }
  }
  lappend order $last

  # The nearest-group walk leaves some long hops at the end of a chain, where
  # the groups left over lie far apart. A long hop is taken out where reversing
  # the stretch up to another hop shortens the chain without adding a hop
  # across leaves.
  set order [shorten_long_hops $order $long_hop_um]

  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain [expr {$index - 1}]]
    if {[[$previous findITerm CLK] getNet] ne [[[lindex $chain $index] findITerm CLK] getNet]} {
      incr before_apart
    }
    set previous [lindex $order [expr {$index - 1}]]
    set previous_leaf [[$previous findITerm CLK] getNet]
    set leaf [[[lindex $order $index] findITerm CLK] getNet]
    if {$previous_leaf ne $leaf} {
      incr after_apart
      if {[leaf_latency $leaf] > [leaf_latency $previous_leaf] + 10} {
        incr later_hops
      }
    }
    set before_length [expr {$before_length + [hop_length [lindex $chain [expr {$index - 1}]] [lindex $chain $index]]}]
    set after_length  [expr {$after_length + [hop_length $previous [lindex $order $index]]}]
  }

  # New SI connections
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop     [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    set output   [[$previous findITerm QN] getNet]
    set input    [$flop findITerm SI]
    if {[$input getNet] ne $output} {
      $input disconnect
      $input connect $output
      incr reconnected
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
puts "reorder: [llength $heads] chains, $reconnected SI pins reconnected, hops across leaves $before_apart before and $after_apart after"
puts "reorder: $later_hops hops across leaves go to a leaf clocked over 10 ps later"
puts [format "reorder: chain length %.0f um before and %.0f um after" [expr {$before_length / double($dbu)}] [expr {$after_length / double($dbu)}]]
