# ------------------------------------------------------------------------------
# lock_channel.tcl
# No rows in the channel between the lock bank columns
# ------------------------------------------------------------------------------

# The channel carries the banks' pin wires only. The row segment that the tap
# step leaves between the two halos held a lock register in run P25, whose
# clock branch the router took round the banks, 67.2 ps of clock slew at TT.
# The segment and its tap cells are removed, so nothing is placed there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set left_edge   {}
set right_edge  {}
set bottom_edge {}
set top_edge    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend left_edge [$box xMax]
  } else {
    lappend right_edge [$box xMin]
  }
  lappend bottom_edge [$box yMin]
  lappend top_edge [$box yMax]
}
if {[llength $left_edge] != 4 || [llength $right_edge] != 4} {
  utl::error FLW 934 "Expected two columns of four lock banks, found [llength $left_edge] and [llength $right_edge]."
}
set channel_left   [tcl::mathfunc::max {*}$left_edge]
set channel_right  [tcl::mathfunc::min {*}$right_edge]
# The rows in the halo band above and below the array are cut to the same
# width between the halos. No M5 strap crosses that width, so their rails
# reach the grid only along M1, and in run P36 a clock buffer placed there saw
# 37 mV of VSS drop (5.3%). Those segments go too.
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel_bottom [expr {[tcl::mathfunc::min {*}$bottom_edge] - $halo_y}]
set channel_top    [expr {[tcl::mathfunc::max {*}$top_edge] + $halo_y}]

set rows 0
set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $channel_left || [$box xMax] > $channel_right ||
      [$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
        [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME) && [[$inst getMaster] getType] ni {ENDCAP CORE_WELLTAP}} {
        utl::error FLW 935 "[$inst getName] stands in the lock channel."
      }
      odb::dbInst_destroy $inst
      incr taps
    }
  }
  odb::dbRow_destroy $row
  incr rows
}
puts [format "lock_channel: %d row segments and %d tap cells removed between x %.2f and %.2f um" \
  $rows $taps [expr {double($channel_left) / $dbu}] [expr {double($channel_right) / $dbu}]]
