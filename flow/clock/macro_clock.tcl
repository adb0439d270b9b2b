# ------------------------------------------------------------------------------
# macro_clock.tcl
# Macro clock pins driven from the register tree ahead of it
# ------------------------------------------------------------------------------

# Every macro input needs 50 ps of hold at every corner, so the macros are
# clocked ahead of the registers that drive them, by at least 60 ps at FF. The
# macro branch shrinks to about 0.6 of its SS advance at FF, and the taps land
# within 20 ps of their aim, so the aim is 135 ps ahead of the mean register
# arrival at SS.
#
# Each macro gets a strong buffer at its clock pins, fed by a small one beside
# the tap. The long wire to the macro then loads the feed alone, not the tree
# net, whose other branches would otherwise be slowed by it.
set macro_advance_ps  135
set macro_buffer_ps   70
set macro_gate_ps     40
set tap_window_ps     40

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Mean register arrival
# ------------------------------------------------------------------------------

set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$total / $count}]
set target [expr {$mean_arrival - $macro_advance_ps - $macro_buffer_ps}]
puts [format "macro_clock: mean register arrival %.1f ps over %d registers, tap target %.1f ps" \
  $mean_arrival $count $target]

# ------------------------------------------------------------------------------
# Candidate taps
# ------------------------------------------------------------------------------

# A tap is a clock input of the tree ahead of every clock gate, so that the
# macros are never gated
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# The macros' own buffers are no taps. Arrivals are read afresh for each
# pass, because every feed loads the net that it hangs on.
proc collect_taps {} {
  set taps {}
  foreach cell [concat [get_cells clkbuf_*] [get_cells -quiet delaybuf_*]] {
    if {[string match clkbuf_macro_* [get_full_name $cell]]} {
      continue
    }
    set pin   [get_pins -of_objects $cell -filter "name == A"]
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [clock_root $net] ne "clk"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend taps [list $net $x $y [get_property $pin arrival_max_rise]]
  }
  return $taps
}
set taps [collect_taps]
puts "macro_clock: [llength $taps] tap points"

# ------------------------------------------------------------------------------
# Macro buffers
# ------------------------------------------------------------------------------

# A two-port macro loads its clock with 50 fF, so a strong buffer sits at its
# clock pins, fed by a smaller one beside the tap
#
# A net takes two feeds at most, so that few feeds slow the taps of another.
# The gated ports aim so early that only the first levels of the tree qualify,
# so a macro that finds no net with room takes the nearest net regardless.
set ::feed_taps [dict create]
set ::feeds_per_net 2
proc nearest_tap {taps target window_start x0 y0 {own ""}} {
  foreach limit [list $::feeds_per_net 1000] {
    set tap [nearest_tap_within $taps $target $window_start $x0 $y0 $own $limit]
    if {$tap ne ""} {
      return $tap
    }
  }
  return ""
}

proc nearest_tap_within {taps target window_start x0 y0 own limit} {
  for {set window $window_start} {$window <= 400} {incr window 20} {
    set best ""
    set best_distance 1e12
    foreach tap $taps {
      lassign $tap net x y arrival
      if {$arrival > $target || $arrival < $target - $window} {
        continue
      }
      set others [llength [lsearch -all -inline -not -exact [expr {[dict exists $::feed_taps $net] ? [dict get $::feed_taps $net] : {}}] $own]]
      if {$others >= $limit} {
        continue
      }
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $tap
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# The feed stands at its tap. A feed wire longer than the repeater distance
# gets a buffer halfway, because the wire's own delay sets the slew at its end
# (122.5 ps at SS on release 1.3, run P35).
set ::repeater_um 50
proc place_feed {feed x y px py} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  $feed setLocation $x $y
  set feed_net [[$feed findITerm Y] getNet]
  set loads    [chain_loads $feed]
  set name     [string map {clkbuf_macro_feed_ clkbuf_macro_mid_} [$feed getName]]
  set repeater [$block findInst $name]
  set long     [expr {abs($x - $px) + abs($y - $py) > $::repeater_um * $dbu}]
  if {$long && $repeater eq "NULL"} {
    set repeater [odb::dbInst_create $block [$feed getMaster] $name]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $repeater_net setSigType CLOCK
    [$repeater findITerm Y] connect $repeater_net
    [$repeater findITerm A] connect $feed_net
    move_loads $loads $repeater_net
  } elseif {!$long && $repeater ne "NULL"} {
    set repeater_net [[$repeater findITerm Y] getNet]
    foreach load $loads {
      $load disconnect
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $repeater_net
    move_loads $loads $feed_net
  }
  if {$long} {
    $repeater setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
  }
}

proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Trim buffers stand at the macro, at the end of its chain, and add a delay
# that does not depend on any wire. The feeds aim early, and each pass adds a
# trim where the macro is early or takes one away where it is late; a late
# macro without a trim moves its feed to an earlier tap. Moving feeds alone
# did not converge, because each move loads the taps of other feeds (run
# P36's first trees left macros 54 ps off after three passes).
set ::feed_trims [dict create]
set ::feed_sinks [dict create]
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trim_early_ps 20

# The pins at the end of a macro's chain: the first trim, else the sinks (the
# drive buffer, or the gates of a gated macro, which need no drive)
proc chain_loads {feed} {
  set name [$feed getName]
  if {[dict exists $::feed_trims $name] && [llength [dict get $::feed_trims $name]] > 0} {
    return [list [[lindex [dict get $::feed_trims $name] 0] findITerm A]]
  }
  return [dict get $::feed_sinks $name]
}

proc add_trim {feed x y master} {
  set block [ord::get_db_block]
  set name  [$feed getName]
  set trims [expr {[dict exists $::feed_trims $name] ? [dict get $::feed_trims $name] : {}}]
  set index [llength $trims]
  set trim_name [string map {clkbuf_macro_feed_ clkbuf_macro_trim_} $name]_$index
  while {[$block findInst $trim_name] ne "NULL"} {
    incr index
    set trim_name [string map {clkbuf_macro_feed_ clkbuf_macro_trim_} $name]_$index
  }
  set trim [odb::dbInst_create $block $master $trim_name]
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
  set trim_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $trim_name]]
  $trim_net setSigType CLOCK
  set loads [chain_loads $feed]
  set net   [[lindex $loads 0] getNet]
  move_loads $loads $trim_net
  [$trim findITerm A] connect $net
  [$trim findITerm Y] connect $trim_net
  dict set ::feed_trims $name [linsert $trims 0 $trim]
}

proc remove_trim {feed} {
  set name  [$feed getName]
  set trims [dict get $::feed_trims $name]
  set trim  [lindex $trims 0]
  set net   [[$trim findITerm A] getNet]
  set trim_net [[$trim findITerm Y] getNet]
  dict set ::feed_trims $name [lrange $trims 1 end]
  set loads [chain_loads $feed]
  foreach load $loads {
    $load disconnect
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $trim_net
  move_loads $loads $net
}

set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set drive_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macros [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]]
set index 0
set gate_index 0
set feeds {}
foreach macro $macros {
  set inst [$block findInst $macro]
  set pins {}
  set macro_pins {}
  foreach entry $::macro_clock_pins {
    lassign $entry name macro_pin sink_inst sink_pin
    if {$name eq $macro} {
      lappend pins [[$block findInst $sink_inst] findITerm $sink_pin]
      lappend macro_pins $macro/$macro_pin
    }
  }
  set box [[$inst findITerm [lindex [split [lindex $macro_pins 0] /] end]] getBBox]
  set px  [$box xMin]
  set py  [$box yMin]

  # A port behind its own clock gate gets a buffer at its pin, because the
  # gate of the production list drives the macro's 25 fF pin with over 400 ps
  # of slew at SS. The gate stands beside the buffer.
  set gated 0
  foreach pin $pins {
    set gate [$pin getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated 1
    set gate_output [$gate findITerm GCLK]
    set gate_net [$gate_output getNet]
    set macro_pin ""
    foreach load [$gate_net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set macro_pin $load
      }
    }
    set pin_box [$macro_pin getBBox]
    set gate_buffer [odb::dbInst_create $block $feed_master clkbuf_macro_gate_$gate_index]
    $gate_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $gate_buffer setPlacementStatus PLACED
    set gate_buffer_net [odb::dbNet_create $block clknet_macro_gate_$gate_index]
    $gate_buffer_net setSigType CLOCK
    $macro_pin disconnect
    $macro_pin connect $gate_buffer_net
    [$gate_buffer findITerm Y] connect $gate_buffer_net
    [$gate_buffer findITerm A] connect $gate_net
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
    incr gate_index
  }
  set macro_target [expr {($gated ? $target - $macro_gate_ps : $target) - $trim_early_ps}]

  set tap [nearest_tap $taps $macro_target $tap_window_ps $px $py]
  if {$tap eq ""} {
    error "macro_clock: no tap for $macro"
  }
  lassign $tap tap_net x y arrival

  # A gated macro's gates load its chain with two small clock inputs beside
  # the macro, so they need no drive buffer, whose delay the far macros of the
  # south row cannot spare
  set feed [odb::dbInst_create $block $feed_master clkbuf_macro_feed_$index]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block clknet_macro_feed_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$feed findITerm A] connect $tap_net
  if {$gated} {
    set sinks $pins
  } else {
    set drive [odb::dbInst_create $block $drive_master clkbuf_macro_$index]
    $drive setLocation $px $py
    $drive setPlacementStatus PLACED
    set drive_net [odb::dbNet_create $block clknet_macro_$index]
    $drive_net setSigType CLOCK
    [$drive findITerm Y] connect $drive_net
    foreach pin $pins {
      $pin connect $drive_net
    }
    set sinks [list [$drive findITerm A]]
  }
  foreach sink $sinks {
    $sink connect $feed_net
  }
  dict set ::feed_sinks [$feed getName] $sinks
  dict lappend ::feed_taps $tap_net [$feed getName]
  place_feed $feed $x $y $px $py
  lappend feeds [list $macro $feed $px $py $macro_pins]
  incr index
}

# ------------------------------------------------------------------------------
# Correction
# ------------------------------------------------------------------------------

# Each pass corrects every macro by the error measured at its pins, and the
# last pass only measures. Feeds move in the first three passes only, since a
# move in the fifth swung macros by up to 53 ps in the trial tree.
set wanted [expr {$mean_arrival - $macro_advance_ps}]
set all_macro_pins {}
foreach feed_entry $feeds {
  foreach pin [lindex $feed_entry 4] {
    lappend all_macro_pins [get_pins $pin]
  }
}
set last_pass 6
set last_move_pass 3
set window_ps 12
for {set pass 1} {$pass <= $last_pass} {incr pass} {
  estimate_parasitics -placement
  timer_check "macro_clock pass $pass" $all_macro_pins
  set taps [collect_taps]
  set worst_error 0.0
  set edits 0
  foreach feed_entry $feeds {
    lassign $feed_entry macro feed px py macro_pins
    set macro_arrival [tcl::mathfunc::max {*}[lmap pin $macro_pins {get_property [get_pins $pin] arrival_max_rise}]]
    set input [$feed findITerm A]
    set feed_arrival [get_property [get_pins -of_objects [get_cells [$feed getName]] -filter "name == A"] arrival_max_rise]
    set error_ps [expr {$macro_arrival - $wanted}]
    set worst_error [expr {max($worst_error, abs($error_ps))}]
    set trims [expr {[dict exists $::feed_trims [$feed getName]] ? [llength [dict get $::feed_trims [$feed getName]]] : 0}]
    if {$pass < $last_pass && $error_ps < -$window_ps} {
      add_trim $feed $px $py $trim_master
      incr edits
    } elseif {$pass < $last_pass && $error_ps > $window_ps && $trims > 0} {
      remove_trim $feed
      incr edits
    } elseif {$pass <= $last_move_pass && $error_ps > $window_ps} {
      set tap [nearest_tap $taps [expr {$feed_arrival - $error_ps - $trim_early_ps}] 10 $px $py [$feed getName]]
      if {$tap ne ""} {
        lassign $tap tap_net x y arrival
        set old_net [$input getNet]
        dict set ::feed_taps $old_net [lsearch -all -inline -not -exact [dict get $::feed_taps $old_net] [$feed getName]]
        dict lappend ::feed_taps $tap_net [$feed getName]
        $input disconnect
        $input connect $tap_net
        place_feed $feed $x $y $px $py
        incr edits
      }
    }
    puts [format "macro_clock: pass %d %-40s at %6.1f ps, %+6.1f ps from the wanted %6.1f ps, %d trims" \
      $pass $macro $macro_arrival $error_ps $wanted $trims]
  }
  puts [format "macro_clock: pass %d, largest error %.1f ps, %d edits" $pass $worst_error $edits]
}

estimate_parasitics -placement
timer_check "macro_clock end" $all_macro_pins
