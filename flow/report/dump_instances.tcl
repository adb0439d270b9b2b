# ------------------------------------------------------------------------------
# dump_instances.tcl
# Instance boxes by unit for the layout picture
# ------------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out    [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [$master isEndCap] || [string match "TAPCELL*" [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^eco_lock_|^u_lock\.(queue_cancelled|setwrite_seen|stage2_released)} $name]} {
    # Cells of the lock ECO of release 1.3
    set unit eco
  } elseif {[regexp {^(u_[a-z_]+|g_lane)} $name -> unit]} {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}
close $out
exit
