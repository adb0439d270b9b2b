# ------------------------------------------------------------------------------
# port_buffers.tcl
# Port buffers back at their pins before sizing
# ------------------------------------------------------------------------------

# Global placement pulls a port buffer towards the registers that it feeds.
# The memory read data buffers of run P22 sat up to 141 um from their east
# pins, so the block's driver model drove that wire, which no repair can
# reach, and sign-off read up to 339 ps of slew at SS on those nets. Every
# port buffer farther than the limit below is set at its pin, inside the core.
# The sizing that follows buffers the long net behind it, and detailed
# placement legalizes it.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set limit_um   20
set core       [$block getCoreArea]
set moved      0
set farthest   0.0

set reach_limit_um 60
set stronger       [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set strengthened   0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # The one buffer on the port's net
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst   [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }

  lassign [$inst getLocation] x y
  set pin  [$bterm getBBox]
  set px   [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set py   [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
  if {$distance <= $limit_um} {
    continue
  }
  set farthest [expr {max($farthest, $distance)}]
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  incr moved

  # An input buffer now drives the whole wire to its registers. The memory
  # read-data wires of run P23 ran 136 um from their east pins, and the final
  # route gave one of them 32.7 fF where the route before the ECO had 19.6 fF,
  # which took a BUFx2 to 366 ps of slew at SS. Such a buffer gets twice the
  # drive.
  if {[$bterm getIoType] ne "INPUT" || [$master getName] ne "BUFx2_ASAP7_75t_R"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set reach  0.0
  foreach iterm [$output getITerms] {
    lassign [[$iterm getInst] getLocation] lx ly
    set reach [expr {max($reach, double(abs($lx - $px) + abs($ly - $py)) / $dbu)}]
  }
  if {$reach > $reach_limit_um} {
    $inst swapMaster $stronger
    incr strengthened
  }
}

puts [format "port buffers: %d set at their pins, the farthest had been %.1f um away" $moved $farthest]
puts "port buffers: $strengthened input buffers with loads over $reach_limit_um um away set to [$stronger getName]"
