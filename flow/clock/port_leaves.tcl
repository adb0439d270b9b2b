# ------------------------------------------------------------------------------
# port_leaves.tcl
# Fabric input registers fed ahead of their leaves
# ------------------------------------------------------------------------------

# The west edge is the far end of the register tree, and its leaves still sit
# 25 to 65 ps after the mean arrival once the tree is balanced (run P14). The
# fabric inputs count from the mean, so a late capture register needs that much
# more hold delay at FF, and the delay cells then cost about twice as much
# setup at SS. Groups of these leaves are therefore fed by a buffer of their
# own from an earlier tap, aimed just ahead of the mean. An aim of -25 ps
# (run P21) moved the reference pin of the port budgets and left the fabric
# inputs with up to eight hold buffers and -101.5 ps of setup after global
# routing, against -5.3 ps with this aim.
set port_target_ps     -5
set port_window_ps     15
set port_group_size    4
set port_group_span_um 30
set port_tap_radius_um 60
set port_tap_weight    0.3
set port_buffer_cell   BUFx24_ASAP7_75t_L

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fabric input registers
# ------------------------------------------------------------------------------

# A register whose D pin a fabric input reaches directly or through buffers
proc port_registers {ports} {
  set found [dict create]
  foreach port $ports {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    set queue [list $net]
    for {set depth 0} {$depth < 4 && [llength $queue] > 0} {incr depth} {
      set next {}
      foreach current $queue {
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst   [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            dict set found $inst 1
          }
        }
      }
      set queue $next
    }
  }
  return [dict keys $found]
}

set fabric_inputs [get_ports {fab_rx_valid fab_rx_last fab_rx_data[*] fab_rx_par[*] fab_tx_credit}]
set registers [port_registers $fabric_inputs]

# ------------------------------------------------------------------------------
# Late leaves
# ------------------------------------------------------------------------------

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc net_latency {net} {
  set sum   0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

estimate_parasitics -placement
set mean [mean_register_arrival]

set leaves [dict create]
foreach inst $registers {
  set net    [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  dict set leaves $net [$driver getInst]
}

set late {}
dict for {net leaf} $leaves {
  set offset [expr {[net_latency $net] - $mean}]
  if {$offset <= $port_target_ps + $port_window_ps} {
    continue
  }
  set input [$leaf findITerm A]
  lassign [pin_place $input] x y
  set input_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
  lappend late [list $leaf $y $x $offset $input_arrival]
}
puts [format "port_leaves: %d fabric input registers on %d leaves, %d of them more than %.0f ps after the mean of %.1f ps" \
  [llength $registers] [dict size $leaves] [llength $late] [expr {$port_target_ps + $port_window_ps}] $mean]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set points {}
foreach cell [concat [get_cells clkbuf_*] [get_cells -quiet delaybuf_*]] {
  set inst  [sta::sta_to_db_inst $cell]
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL" || [drives_registers [$input getNet]]} {
    continue
  }
  lappend points [list [$input getNet] [tree_root [$input getNet]] {*}[pin_place $input] \
    [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
}

# ------------------------------------------------------------------------------
# Feed buffers
# ------------------------------------------------------------------------------

# Leaves are grouped along the edge, and each group's buffer is placed at the
# middle of its leaves' inputs. Its delay is taken from the first buffer and
# refined for the next. The leaves are shared evenly among the groups, so
# that the last group is not left with a single leaf at the end of the edge.
set master      [[ord::get_db] findMaster $port_buffer_cell]
set buffer_ps   25.0
set fed         0
set buffers     0
set index       0
set late [lsort -real -index 1 $late]
set groups_left [expr {([llength $late] + $port_group_size - 1) / $port_group_size}]
while {[llength $late] > 0} {
  set group_size [expr {min($port_group_size, ([llength $late] + max($groups_left, 1) - 1) / max($groups_left, 1))}]
  incr groups_left -1
  set group [list [lindex $late 0]]
  set late  [lrange $late 1 end]
  while {[llength $group] < $group_size && [llength $late] > 0 &&
         abs([lindex $late 0 1] - [lindex $group 0 1]) <= $port_group_span_um * $dbu} {
    lappend group [lindex $late 0]
    set late [lrange $late 1 end]
  }

  set sum_x 0
  set sum_y 0
  set wanted 0.0
  set lateness 0.0
  foreach member $group {
    lassign $member leaf y x offset input_arrival
    set sum_x    [expr {$sum_x + $x}]
    set sum_y    [expr {$sum_y + $y}]
    set wanted   [expr {$wanted + $input_arrival - ($offset - $port_target_ps)}]
    set lateness [expr {$lateness + $offset - $port_target_ps}]
  }
  set lateness [expr {$lateness / [llength $group]}]
  set x      [expr {$sum_x / [llength $group]}]
  set y      [expr {$sum_y / [llength $group]}]
  set wanted [expr {$wanted / [llength $group] - $buffer_ps}]

  set root  [tree_root [[[lindex $group 0 0] findITerm A] getNet]]
  set below {}
  foreach member $group {
    lappend below {*}[tree_below [[[lindex $member 0] findITerm Y] getNet]]
    lappend below [[[lindex $member 0] findITerm A] getNet]
  }
  set best ""
  set best_score 1e9
  set best_arrival 0.0
  set best_distance 0.0
  foreach point $points {
    lassign $point net point_root px py arrival
    if {$point_root ne $root || [lsearch -exact $below $net] >= 0} {
      continue
    }
    set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$distance > $port_tap_radius_um} {
      continue
    }
    set score [expr {abs($arrival - $wanted) + $port_tap_weight * $distance}]
    if {$score < $best_score} {
      set best_score    $score
      set best          $net
      set best_arrival  $arrival
      set best_distance $distance
    }
  }
  # A tap is taken only where it brings the group nearer its aim than it is
  # on its own leaves
  set names [lmap member $group {[lindex $member 0] getName}]
  if {$best eq "" || $best_arrival - $wanted >= $lateness} {
    puts [format "port_leaves: %s keep their feed, %.1f ps late, %s" $names $lateness \
      [expr {$best eq "" ? "no tap within reach" : [format "best tap %.1f ps late" [expr {$best_arrival - $wanted}]]}]]
    continue
  }
  puts [format "port_leaves: %s %.1f ps late, fed from %s %.1f um away, %.1f ps after the aim" \
    $names $lateness [$best getName] $best_distance [expr {$best_arrival - $wanted}]]

  while {[$block findInst clkbuf_port_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clkbuf_port_$index]
  set output [odb::dbNet_create $block clknet_port_$index]
  $output setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  foreach member $group {
    set input [[lindex $member 0] findITerm A]
    $input disconnect
    $input connect $output
  }
  incr fed [llength $group]
  incr buffers

  # Delay of this buffer for the next group
  timer_check "port_leaves buffer $index" [get_pins "clkbuf_port_$index/A clkbuf_port_$index/Y"]
  set buffer_ps [expr {[get_property [get_pins clkbuf_port_$index/Y] arrival_max_rise] -
                       [get_property [get_pins clkbuf_port_$index/A] arrival_max_rise]}]
}

timer_check "port_leaves end" [all_registers -clock [get_clocks clk] -clock_pins]
set mean   [mean_register_arrival]
set worst  0.0
dict for {net leaf} $leaves {
  set offset [expr {[net_latency [[$leaf findITerm Y] getNet]] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
puts [format "port_leaves: %d leaves fed by %d buffers, mean %.1f ps, leaf farthest from it %+.1f ps" \
  $fed $buffers $mean $worst]
