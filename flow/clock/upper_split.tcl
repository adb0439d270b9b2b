# ------------------------------------------------------------------------------
# upper_split.tcl
# Wide upper clock nets split among buffers
# ------------------------------------------------------------------------------

# The upper nets of the egress line trees drive 14 leaf buffers each over
# about 55 x 40 um from a buffer at one end. On release 1.3 their far leaves
# read up to 204.8 ps of input slew at TT while the driver's output read 12 ps,
# because the wire's resistance sits ahead of the whole load (run P35). Each
# such net keeps its driver, and its leaves are shared among new buffers, each
# set at the centre of a group of nearby leaves. A dummy load of the tree
# builder stays on the driver's net. The split runs before the balance step,
# which then brings the lines' leaves back to the mean.
set split_min_loads   8
set split_min_span_um 40
set split_group_size  5
set split_buffer      BUFx24_ASAP7_75t_L

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc split_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads grouped by k-means from centres spread along the longer side
proc load_groups {places count} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -indices [lmap place $places {lindex $place $axis}]]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set index [lindex $order [expr {int(($group + 0.5) * [llength $places] / $count)}]]
    lappend centres [lindex $places $index]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach place $places {
      set best 0
      set best_distance 1e18
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] x y
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $group
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set moved_centres {}
    for {set group 0} {$group < $count} {incr group} {
      set group_members [lindex $members $group]
      if {[llength $group_members] == 0} {
        lappend moved_centres [lindex $centres $group]
        continue
      }
      set x_sum 0
      set y_sum 0
      foreach member $group_members {
        incr x_sum [lindex $places $member 0]
        incr y_sum [lindex $places $member 1]
      }
      lappend moved_centres [list [expr {$x_sum / [llength $group_members]}] [expr {$y_sum / [llength $group_members]}]]
    }
    if {$moved_centres eq $centres} {
      break
    }
    set centres $moved_centres
  }
  return [list $centres $members]
}

# ------------------------------------------------------------------------------
# Upper nets
# ------------------------------------------------------------------------------

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set leaves_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set name [[$iterm getInst] getName]
    if {[string match clkload* $name]} {
      continue
    }
    if {![string match clkbuf_leaf_* $name]} {
      set leaves_only 0
      break
    }
    lappend loads $iterm
  }
  if {!$leaves_only || $driver eq "" || [llength $loads] < $split_min_loads} {
    continue
  }
  if {![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  if {$span < $split_min_span_um} {
    continue
  }
  lappend candidates [list $net $driver $loads $span]
}

# insert_buffer refuses to edit while the parasitics predate odb edits of the
# steps before (EST-0104)
estimate_parasitics -placement

set split_nets 0
set split_buffers 0
foreach candidate $candidates {
  lassign $candidate net driver loads span
  set places [lmap iterm $loads {split_place $iterm}]
  set count [expr {([llength $loads] + $split_group_size - 1) / $split_group_size}]
  lassign [load_groups $places $count] centres members

  set group 0
  foreach centre $centres group_members $members {
    if {[llength $group_members] == 0} {
      incr group
      continue
    }
    set pins [lmap member $group_members {sta::find_pin [[lindex $loads $member] getName /]}]
    lassign $centre x y
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $split_buffer -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    incr split_buffers
    incr group
  }
  incr split_nets
}
puts [format "upper_split: %d upper nets split among %d buffers" $split_nets $split_buffers]

if {$split_buffers > 0} {
  timer_check "upper_split end" [get_pins clkbuf_split_*/Y]
}
