# ------------------------------------------------------------------------------
# vt_eco.tcl
# Threshold-voltage swaps on the extracted ECO block
# ------------------------------------------------------------------------------

# The ECO times the nets of its own slew repair without wires, and in run P23
# a path behind such a buffer read +6.6 ps or more there and -1.1 ps at
# sign-off. This stage times the ECO's routed block on its own extraction and
# swaps cells of the paths under the setup target to a faster threshold
# voltage. A swap keeps the footprint and the pins, so no wire changes and no
# routing follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt_eco.spef
}

# The port budgets' reference pin comes from the extracted arrivals, as in the
# ECO
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slacks {label} {
  puts [format "vt eco: %-7s setup WNS %8.1f ps TNS %9.1f ps, hold WNS %8.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Sign-off read setup up to 5 ps under this view and hold 4 ps under it
# (runs P18 and P23), so the swaps work to 10 ps of setup and keep 10 ps of
# hold, or the hold that an endpoint already had
set setup_target_ps 10
set hold_floor_ps   10

report_slacks before

# ------------------------------------------------------------------------------
# Paths and their cells
# ------------------------------------------------------------------------------

# Each cell once, in path order. A sort on the timer's handles, which are
# memory addresses, changed the swap order from run to run.
proc first_of_each {items} {
  set seen [dict create]
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

# get_property gives slack in the SDC's unit (ps)
set targets {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_target_ps -group_path_count 5000 -endpoint_path_count 1] {
  set cells {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  lappend targets [list [get_property $path endpoint] [first_of_each $cells]]
}
puts "vt eco: [llength $targets] endpoints under $setup_target_ps ps"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Endpoints behind a cell's outputs, each with its hold slack now
proc endpoints_behind {pins} {
  set found {}
  foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [get_property $path endpoint] [get_property $path slack]
  }
  return $found
}

# No endpoint may end under the floor, or under its own slack where that was
# lower already. An endpoint whose slack cannot be read counts as a miss.
proc hold_ok {endpoints floor} {
  foreach {end before} $endpoints {
    if {[catch {get_property $end slack_min} slack] || $slack < min($floor, $before)} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The ECO judges slew on the block that it then routes again, and that route
# can change a long wire's capacitance by half (19.6 to 32.7 fF on one
# memory read-data wire in run P23). In run P24 two such loads ended at 329 and
# 326 ps at SS. Here every load over 90% of the limit gets its driver stepped
# to a faster threshold voltage, kept where the load's slew falls and hold
# stays above its floor. The SDC is written first, because the tighter slew
# limit is for this step only.
orfs_write_sdc $::env(RESULTS_DIR)/5_5_vt_eco.sdc
set slew_limit_ps 320
set slew_target_ps [expr {0.9 * $slew_limit_ps}]

set_max_transition $slew_target_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]

set slew_loads {}
set slew_over 0
foreach line [split $slew_report "\n"] {
  if {[string first "(VIOLATED)" $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
    utl::error FLW 962 "Unread slew report line: $line"
  }
  lappend slew_loads $name
  if {$slew > $slew_limit_ps} {
    incr slew_over
  }
}
puts "vt eco: [llength $slew_loads] pins over $slew_target_ps ps of slew, $slew_over of them over the limit"

set slew_swapped 0
foreach name $slew_loads {
  if {[string first "/" $name] < 0} {
    continue
  }
  # The tree's own nets are left to the tree
  set pin    [sta::find_pin $name]
  set net    [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell     [get_cells -of_objects $driver]
  set original [get_property $cell ref_name]
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $original -> base vt]} {
    continue
  }
  set slew   [get_property $pin slew_max]
  set behind [endpoints_behind $driver]
  foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
    set candidate $base$faster
    if {[barred $candidate] || [get_lib_cells -quiet */$candidate] eq ""} {
      continue
    }
    replace_cell $cell $candidate
    set new_slew [get_property $pin slew_max]
    if {$new_slew < $slew && [hold_ok $behind $hold_floor_ps]} {
      puts "vt eco: [get_full_name $cell] $original -> $candidate, slew at $name [format %.1f $slew] -> [format %.1f $new_slew] ps"
      set slew     $new_slew
      set original $candidate
      incr slew_swapped
      if {$slew <= $slew_target_ps} {
        break
      }
    } else {
      replace_cell $cell $original
    }
  }
}
puts "vt eco: $slew_swapped drivers swapped for slew"

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

set swapped 0
foreach target $targets {
  lassign $target endpoint cells
  foreach cell $cells {
    set setup [get_property $endpoint slack_max]
    if {$setup >= $setup_target_ps} {
      break
    }
    set original [get_property $cell ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $original -> base vt]} {
      continue
    }
    set behind [endpoints_behind [get_pins -of_objects $cell -filter "direction == output"]]
    foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
      set candidate $base$faster
      if {[barred $candidate] || [get_lib_cells -quiet */$candidate] eq ""} {
        continue
      }
      replace_cell $cell $candidate
      set new_setup [get_property $endpoint slack_max]
      if {$new_setup > $setup && [hold_ok $behind $hold_floor_ps]} {
        puts "vt eco: [get_full_name $cell] $original -> $candidate, [get_full_name $endpoint] [format %.1f $setup] -> [format %.1f $new_setup] ps"
        set setup    $new_setup
        set original $candidate
        incr swapped
      } else {
        replace_cell $cell $original
      }
    }
  }
}
puts "vt eco: $swapped cells swapped"
report_slacks after

orfs_write_db $::env(RESULTS_DIR)/5_5_vt_eco.odb
