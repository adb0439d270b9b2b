# ------------------------------------------------------------------------------
# long_wires.tcl
# Repeaters on long clock tree wires
# ------------------------------------------------------------------------------

# Some tree nets end with loads far from their driver, and their routed wires
# read far more slew at SS than the placement estimate, so the rule is drawn on
# distance. Where a net's farthest load is over 70 um from its driver, its
# loads beyond 40 um are grouped by place and moved to new buffers, one for
# each group. Each buffer stands halfway between the feed's driver and its
# group, which splits the wire evenly.
#
# The far loads keep their number of tree stages: a buffer's feed is a copy of
# the driver one stage up, the driver of the long net's input, placed beside
# it and fed from the same net. The wire to the buffer then loads that copy
# alone, and the upper net keeps its own loads and its reach. Where that
# driver has no buffer input, the buffer hangs on the long net's input
# itself, and a net driven by a clock gate or by the root hub takes the
# buffers in series.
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

# The driver of a net, if it is a tree buffer whose input net has a driver
proc tree_buffer_driver {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return ""
  }
  set inst  [$output getInst]
  set input [$inst findITerm A]
  if {![string match clkbuf_* [$inst getName]] || $input eq "NULL" || [$input getNet] eq "NULL" ||
      [[$input getNet] getFirstOutput] eq "NULL"} {
    return ""
  }
  return $inst
}

set index 0
foreach entry $long_nets {
  lassign $entry net dx dy far farthest
  set feed   $net
  set fx     $dx
  set fy     $dy
  set upper  ""
  if {[tree_buffer_driver $net] ne ""} {
    set feed [[[tree_buffer_driver $net] findITerm A] getNet]
    lassign [iterm_place [$feed getFirstOutput]] fx fy
    set upper [tree_buffer_driver $feed]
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

    while {[$block findInst clkbuf_repeat_$index] ne "NULL" || [$block findInst clkbuf_repeat_feed_$index] ne "NULL"} {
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
    [$repeater findITerm Y] connect $repeater_net

    set source $feed
    if {$upper ne ""} {
      set copy [odb::dbInst_create $block [$upper getMaster] clkbuf_repeat_feed_$index]
      $copy setLocation {*}[$upper getLocation]
      $copy setPlacementStatus PLACED
      set source [odb::dbNet_create $block clknet_repeat_feed_$index]
      $source setSigType CLOCK
      [$copy findITerm A] connect [[$upper findITerm A] getNet]
      [$copy findITerm Y] connect $source
    }
    [$repeater findITerm A] connect $source
    puts [format "long_wires: %-44s farthest load %5.1f um, %d loads on clkbuf_repeat_%d, fed from %s%s" \
      [$net getName] $farthest [llength $group] $index [$feed getName] \
      [expr {$upper ne "" ? " through a copy of [$upper getName]" : ""}]]
  }
}
puts "long_wires: [llength $long_nets] nets with a load over $long_wire_um um from the driver"
