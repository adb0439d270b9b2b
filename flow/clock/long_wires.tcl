# ------------------------------------------------------------------------------
# long_wires.tcl
# Repeaters on long clock tree wires
# ------------------------------------------------------------------------------

# Some tree nets end with loads far from their driver, and their routed wires
# read far more slew at SS than the placement estimate, so the rule is drawn on
# distance. Where a net's farthest load is over 70 um from its driver, its
# loads beyond 40 um are moved to new buffers. The buffers are fed from the
# driver's own input, so the far loads keep their number of tree stages and
# lose the long wire's delay, and each stands halfway between the feed's
# driver and its loads, which splits the wire evenly. A net driven by a clock
# gate or by the root hub has no such input and takes them in series.
set long_wire_um  70
set far_load_um   40
set repeater_cell BUFx24_ASAP7_75t_L

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $repeater_cell]

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [iterm_place $driver] dx dy
  set far {}
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [iterm_place $iterm] x y
    set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $far_load_um} {
      lappend far $iterm
    }
  }
  if {$farthest > $long_wire_um} {
    lappend long_nets [list $net $dx $dy $far $farthest]
  }
}

# Far loads can lie on both sides of the driver, so they are grouped by place,
# the farthest load with every far load within 40 um of it, and each group
# gets a buffer of its own
proc far_groups {far span} {
  set groups {}
  while {[llength $far] > 0} {
    set places [lmap iterm $far {iterm_place $iterm}]
    set seed [lindex $places 0]
    set group {}
    set rest {}
    foreach iterm $far place $places {
      if {abs([lindex $place 0] - [lindex $seed 0]) + abs([lindex $place 1] - [lindex $seed 1]) <= $span} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set far $rest
  }
  return $groups
}

proc farther {dx dy first second} {
  lassign [iterm_place $first] x1 y1
  lassign [iterm_place $second] x2 y2
  return [expr {(abs($x2 - $dx) + abs($y2 - $dy)) - (abs($x1 - $dx) + abs($y1 - $dy))}]
}

set index 0
foreach entry $long_nets {
  lassign $entry net dx dy far farthest
  set driver [[$net getFirstOutput] getInst]
  set feed   $net
  set fx     $dx
  set fy     $dy
  if {[string match clkbuf_* [$driver getName]] && [$driver findITerm A] ne "NULL" &&
      [[[$driver findITerm A] getNet] getFirstOutput] ne "NULL"} {
    set feed [[$driver findITerm A] getNet]
    lassign [iterm_place [$feed getFirstOutput]] fx fy
  }

  foreach group [far_groups [lsort -command [list farther $dx $dy] $far] [expr {$far_load_um * $dbu}]] {
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lassign [iterm_place $iterm] x y
      incr x_sum $x
      incr y_sum $y
    }
    set cx [expr {$x_sum / [llength $group]}]
    set cy [expr {$y_sum / [llength $group]}]

    while {[$block findInst clkbuf_repeat_$index] ne "NULL"} {
      incr index
    }
    set repeater [odb::dbInst_create $block $master clkbuf_repeat_$index]
    $repeater setLocation [expr {($fx + $cx) / 2}] [expr {($fy + $cy) / 2}]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block clknet_repeat_$index]
    $repeater_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $repeater_net
    puts [format "long_wires: %-44s farthest load %5.1f um, %d loads on clkbuf_repeat_%d, fed from %s" \
      [$net getName] $farthest [llength $group] $index [$feed getName]]
  }
}
puts "long_wires: [llength $long_nets] nets with a load over $long_wire_um um from the driver"
