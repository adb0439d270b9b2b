# ------------------------------------------------------------------------------
# timing.tcl
# Threshold-voltage swaps on the paths that the lock change made critical
# ------------------------------------------------------------------------------

# Times the routed ECO block on its own extraction and swaps the cells of the
# paths under the setup target to a faster threshold voltage, but only on
# paths that pass a cell of the change or end at one of its registers or
# macro pins. Every other path keeps the base block's cells. A swap keeps the
# footprint and the pins, so no wire changes and no routing follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_2_route.sdc

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_3_extract.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
orfs_write_sdc $::env(RESULTS_DIR)/eco_4_timing.sdc

# The targets of the flow's own threshold-voltage stage
set setup_target_ps 10
set hold_floor_ps   10

proc report_slacks {label} {
  puts [format "eco timing: %-7s setup WNS %8.1f ps TNS %9.1f ps, hold WNS %8.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slacks before

# ------------------------------------------------------------------------------
# Paths of the change
# ------------------------------------------------------------------------------

# Cells of the change carry eco_lock_ or the new registers' names, and the
# lock macros' enable pins are its outputs
proc of_change {name} {
  return [regexp {eco_lock_|u_lock\.(queue_cancelled|setwrite_seen|stage2_released)|u_lock\.g_bank\[[0-9]\]\.u_sram\.u_macro/(ce_in|we_in)} $name]
}

proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc endpoints_behind {pins} {
  set found {}
  foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [get_property $path endpoint] [get_property $path slack]
  }
  return $found
}

proc hold_ok {endpoints floor} {
  foreach {end before} $endpoints {
    if {[catch {get_property $end slack_min} slack] || $slack < min($floor, $before)} {
      return 0
    }
  }
  return 1
}

# Each cell once, in path order
proc first_of_each {items} {
  set seen [dict create]
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

set targets {}
set others  0
foreach path [find_timing_paths -path_delay max -slack_max $setup_target_ps -group_path_count 5000 -endpoint_path_count 1] {
  set cells   {}
  set changed 0
  foreach pin [[$path path] pins] {
    if {[of_change [get_full_name $pin]]} {
      set changed 1
    }
    if {![$pin is_top_level_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  if {$changed} {
    lappend targets [list [get_property $path endpoint] [first_of_each $cells]]
  } else {
    incr others
  }
}
puts "eco timing: [llength $targets] endpoints of the change under $setup_target_ps ps, $others others left as they are"

# ------------------------------------------------------------------------------
# Swaps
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
        puts "eco timing: [get_full_name $cell] $original -> $candidate, [get_full_name $endpoint] [format %.1f $setup] -> [format %.1f $new_setup] ps"
        set setup    $new_setup
        set original $candidate
        incr swapped
      } else {
        replace_cell $cell $original
      }
    }
  }
}
puts "eco timing: $swapped cells swapped"
report_slacks after

# Hold of the change's paths, for the record
foreach path [find_timing_paths -path_delay min -slack_max $hold_floor_ps -group_path_count 200 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  puts [format "eco timing: hold %7.1f ps at %s%s" [get_property $path slack] $end \
    [expr {[of_change $end] ? " (change)" : ""}]]
}

orfs_write_db $::env(RESULTS_DIR)/eco_4_timing.odb
