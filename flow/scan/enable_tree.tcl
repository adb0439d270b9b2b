# ------------------------------------------------------------------------------
# enable_tree.tcl
# Scan-enable buffer tree built by sink location
# ------------------------------------------------------------------------------

# Runs at the end of stitch.tcl, before the flow's repair_design, on the
# unbuffered net that the stitching made. A net that is buffered already is
# left as it is.
#
# Bounds measured on amo at SS with placement parasitics, aiming at 150 ps at
# most at the SE pins, as the extraction reads some 30% above the estimate:
#   leaf BUFx4, at most 24 loads   136 ps;  16 loads  98 ps (1,040 buffers)
#   leaf BUFx8, at most 32 loads    96 ps (523 buffers);  40 loads  118 ps
#   upper BUFx16f, 12 loads within 150 um, 113 ps at the inputs below it
#   upper BUFx12f, same bounds, 129 ps;  8 loads within 120 um, 78 ps
set leaf_cell       BUFx8_ASAP7_75t_R
set leaf_fanout     32
set leaf_span_um    35
set upper_cell      BUFx16f_ASAP7_75t_R
set upper_fanout    12
set upper_span_um   150

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc enable_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clusters of {x y iterm} items, split at the median of the longer side
proc enable_clusters {items fanout span} {
  set x_values [lmap item $items {lindex $item 0}]
  set y_values [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {[llength $items] == 1 || ([llength $items] <= $fanout && $width + $height <= $span)} {
    return [list $items]
  }
  # Median weighted by the clusters each side needs, so that they come out full
  set parts  [expr {max(2, ([llength $items] + $fanout - 1) / $fanout)}]
  set half   [expr {round([llength $items] * ($parts / 2) / double($parts))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [enable_clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                 [enable_clusters [lrange $sorted $half end] $fanout $span]]
}

# ------------------------------------------------------------------------------
# Net and sinks
# ------------------------------------------------------------------------------

# Root: past the port buffer, as stitch.tcl's port_net finds it
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 951 "Scan enable port scan_en or its net is not found."
}
if {[$block findInst scan_enable_buffer_1_0] ne "NULL"} {
  utl::warn FLW 953 "Scan enable tree is already built, not built again."
  return
}
set root [$port getNet]
set loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
while {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set output [[[lindex $loads 0] getInst] getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    break
  }
  set root  [$output getNet]
  set loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}
set sinks   $loads
set enables [lmap iterm $sinks {if {[[$iterm getMTerm] getName] eq "SE"} {set iterm} else continue}]

# Buffered already, by repair_design or by hand: a scan flop whose SE is elsewhere
set elsewhere 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $root} {
    incr elsewhere
  }
}
if {$elsewhere > 0} {
  utl::warn FLW 954 "Scan enable net [$root getName] is already buffered ($elsewhere scan flops elsewhere), tree not built."
  return
}
if {[llength $enables] == 0} {
  utl::error FLW 952 "Net [$root getName] behind scan_en has no SE pins."
}
puts "Scan enable net [$root getName]: [llength $sinks] sinks, [llength $enables] SE pins"

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getBBox} else continue}]
set core   [$block getCoreArea]
set items  [lmap iterm $sinks {concat [enable_centre $iterm] $iterm}]
set level  0
while {$level == 0 || [llength $items] > 1} {
  incr level
  if {$level == 1} {
    set master [[ord::get_db] findMaster $leaf_cell]
    set clusters [enable_clusters $items $leaf_fanout [expr {round($leaf_span_um * $dbu)}]]
  } elseif {[llength $items] > $upper_fanout} {
    set master [[ord::get_db] findMaster $upper_cell]
    set clusters [enable_clusters $items $upper_fanout [expr {round($upper_span_um * $dbu)}]]
  } else {
    # Top: one buffer for the last few, whatever their span
    set master [[ord::get_db] findMaster $upper_cell]
    set clusters [list $items]
  }
  if {$level > 1 && [llength $clusters] >= [llength $items]} {
    utl::error FLW 955 "Scan enable level $level does not gather its [llength $items] sinks."
  }

  set next    {}
  set fanout  0
  set span    0
  set index   0
  foreach cluster $clusters {
    set x_values [lmap item $cluster {lindex $item 0}]
    set y_values [lmap item $cluster {lindex $item 1}]
    set fanout [expr {max($fanout, [llength $cluster])}]
    set span   [expr {max($span, [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] +
                                 [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values])}]

    # Centroid, or the sink nearest to it when it falls on a macro
    set x [expr {round(([tcl::mathop::+ {*}$x_values]) / double([llength $x_values]))}]
    set y [expr {round(([tcl::mathop::+ {*}$y_values]) / double([llength $y_values]))}]
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set nearest [lindex [lsort -integer -index 0 [lmap item $cluster {
          list [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}] {*}[lrange $item 0 1]
        }]] 0]
        lassign [lrange $nearest 1 2] x y
        break
      }
    }
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]

    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_${index}]
    set net    [odb::dbNet_create $block scan_enable_${level}_${index}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer getFirstOutput] connect $net
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $root
    lappend next [concat [enable_centre $input] $input]
    incr index
  }
  puts [format "Scan enable level %d: %5d %s, fan-out at most %2d, half-perimeter at most %6.1f um" \
    $level [llength $clusters] [$master getName] $fanout [expr {$span / double($dbu)}]]
  set items $next
}
puts "Scan enable root [$root getName]: [llength $items] buffers of level $level"
