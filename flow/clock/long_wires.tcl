# ------------------------------------------------------------------------------
# long_wires.tcl
# Repeaters on long clock tree wires
# ------------------------------------------------------------------------------

# Some tree nets end with loads far from their driver, and their routed wires
# read far more slew at SS than the placement estimate, so the rule is drawn on
# distance. Where a net's farthest load is over 75 um from its driver, its
# loads beyond 40 um are moved to a new buffer halfway to their centre. The
# buffer is fed from the driver's own input, so the far loads keep their
# number of tree stages and lose the long wire's delay. A net driven by a clock
# gate or by the root hub has no such input and takes the buffer in series.
set long_wire_um  75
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

set index 0
foreach entry $long_nets {
  lassign $entry net dx dy far farthest
  set x_sum 0
  set y_sum 0
  foreach iterm $far {
    lassign [iterm_place $iterm] x y
    incr x_sum $x
    incr y_sum $y
  }
  set cx [expr {$x_sum / [llength $far]}]
  set cy [expr {$y_sum / [llength $far]}]

  while {[$block findInst clkbuf_repeat_$index] ne "NULL"} {
    incr index
  }
  set repeater [odb::dbInst_create $block $master clkbuf_repeat_$index]
  $repeater setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
  $repeater setPlacementStatus PLACED
  set repeater_net [odb::dbNet_create $block clknet_repeat_$index]
  $repeater_net setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeater_net
  }
  set driver_inst [[$net getFirstOutput] getInst]
  set feed $net
  if {[string match clkbuf_* [$driver_inst getName]] && [$driver_inst findITerm A] ne "NULL"} {
    set feed [[$driver_inst findITerm A] getNet]
  }
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $repeater_net
  puts [format "long_wires: %-44s farthest load %5.1f um, %d loads on clkbuf_repeat_%d, fed from %s" \
    [$net getName] $farthest [llength $far] $index [$feed getName]]
}
puts "long_wires: [llength $long_nets] nets with a load over $long_wire_um um from the driver"
