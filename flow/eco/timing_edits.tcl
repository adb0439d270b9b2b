# ------------------------------------------------------------------------------
# timing_edits.tcl
# Delay-cell swaps and hold buffers on timed paths
# ------------------------------------------------------------------------------

# The caller brackets this file with global_route -start_incremental and
# -end_incremental, has the design timed with its parasitics, and sets
# ::hold_floor_ps, the hold slack that every edit must leave,
# ::setup_floor_ps, the setup slack at which the edits stop, and
# ::vt_floor_ps, under which threshold-voltage swaps are tried, or none.
# A caller that checks the edits on a fresh estimate afterwards may also set
# ::hold_allowance_ps, by which a candidate may read under the hold floor.
set block          [ord::get_db_block]
set hold_floor_ps  $::hold_floor_ps
set setup_floor_ps $::setup_floor_ps
set vt_floor_ps    [expr {[info exists ::vt_floor_ps] ? $::vt_floor_ps : ""}]
set pick_floor_ps  [expr {$hold_floor_ps - ([info exists ::hold_allowance_ps] ? $::hold_allowance_ps : 0)}]

# Swaps and removals, for the caller's check, and the edits that a check
# turned back, which are not tried again
if {![info exists ::edit_log]} {
  set ::edit_log {}
}
if {![info exists ::edit_rejected]} {
  set ::edit_rejected [dict create]
}

# Each item once, in the order first seen. A path's cells are kept in path
# order: the timer's handles are memory addresses, and a sort on them gave
# another edit order in every run (177 swaps in run P26, 179 in P27 on the same
# routed block).
proc first_of_each {items} {
  set seen [dict create]
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

# get_property gives slack in the SDC's unit (ps), worst_slack_cmd in seconds.
# Runs P15 to P22 read the former as seconds, so every floor acted as zero.

# Under estimated parasitics a swapped cell's nets lose their wires until the
# next full estimate. On the global-route block of the trial for run P23,
# HB4xp67 to its LVT twin read +41.2 ps setup and 18.3 ps hold that way, and
# +28.7 ps and 24.5 ps on a fresh estimate. The caller's check on a fresh
# estimate turns back what falls under the floor.

proc report_slacks {label} {
  puts [format "timing edits: %-7s setup WNS %8.1f ps TNS %9.1f ps, hold WNS %8.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_slacks before

# Instance masters and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Delay cells on the fabric inputs
# ------------------------------------------------------------------------------

# Hold repair after the tree used the HB delay cells, whose delay at SS is
# two to three times their delay at FF. On a fabric input, whose setup budget
# is tight, that breaks setup at SS while hold at FF has room. Each delay cell
# on a failing input path is replaced by a faster cell of no greater width, one
# at a time, as long as the endpoint keeps its hold slack. The smaller HB cells
# allow a partial step where HB1 or a buffer would take too much hold (run P15),
# and the LVT twins a finer one still. On the global-route block of the trial
# for run P23, HB4xp67 to HB3xp67 on fabric parity input 41 was a step of 36 ps
# of setup for 12 ps of hold, which crossed the 20 ps floor.
set faster_cells {
  HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_R
}
set swapped 0
# The path objects do not survive an edit, so the endpoint pins and their
# delay cells are collected first
set targets {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_floor_ps -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first "/" $start] >= 0} {
    continue
  }
  set delay_cells {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match HB* [get_property $cell ref_name]]} {
      lappend delay_cells $cell
    }
  }
  lappend targets [list [get_property $path endpoint] [first_of_each $delay_cells]]
}

foreach target $targets {
  lassign $target endpoint delay_cells
  foreach cell $delay_cells {
    set setup [get_property $endpoint slack_max]
    if {$setup >= $setup_floor_ps} {
      break
    }
    set original   [get_property $cell ref_name]
    set best       $original
    set best_setup $setup
    foreach candidate [lrange $faster_cells [expr {[lsearch $faster_cells $original] + 1}] end] {
      if {[dict exists $::edit_rejected [list [get_full_name $cell] $candidate]]} {
        continue
      }
      replace_cell $cell $candidate
      set new_setup [get_property $endpoint slack_max]
      set new_hold  [get_property $endpoint slack_min]
      if {$new_hold >= $pick_floor_ps && $new_setup > $best_setup} {
        set best       $candidate
        set best_setup $new_setup
      }
    }
    replace_cell $cell $best
    if {$best ne $original} {
      lappend ::edit_log [list swap $cell $original $best $endpoint]
      incr swapped
    }
  }
}
puts "timing edits: $swapped delay cells replaced on fabric inputs"

report_slacks swapped

# ------------------------------------------------------------------------------
# Surplus hold buffers on input paths
# ------------------------------------------------------------------------------

# The repair after global routing put seven buffers on fabric input 52 of run
# P22, and the routed block still had 66 ps of hold slack there at FF while
# setup missed by 6.9 ps at SS. Each hold buffer on a failing input path is
# taken out, one at a time, and put back if the endpoints behind it would fall
# under the hold floor. Only buffers with a single load qualify.
# Endpoints behind the pins, each with its hold slack now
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

set targets {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_floor_ps -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first "/" $start] >= 0} {
    continue
  }
  set buffers {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match hold* [get_full_name $cell]] &&
        [string match BUF* [get_property $cell ref_name]]} {
      lappend buffers [get_full_name $cell]
    }
  }
  lappend targets [list [get_property $path endpoint] [lsort -unique $buffers]]
}

set removed 0
set rejoined_nets {}
foreach target $targets {
  lassign $target endpoint buffers
  foreach name $buffers {
    set setup [get_property $endpoint slack_max]
    if {$setup >= $setup_floor_ps} {
      break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $::edit_rejected [list $name remove]]} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load   [lindex $loads 0]
    set behind [endpoints_behind [get_pins -of_objects [get_cells $name] -filter "direction == output"]]

    # Out
    set master   [$inst getMaster]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set net_name [$output getName]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output

    set new_setup [get_property $endpoint slack_max]
    if {$new_setup > $setup && [hold_ok $behind $pick_floor_ps]} {
      incr removed
      lappend rejoined_nets $input
      lappend ::edit_log [list remove $name [$master getName] $location $orient [$input getName] $net_name \
        [[$load getInst] getName] [[$load getMTerm] getName] $endpoint]
      continue
    }

    # Back in
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $net_name]
    $load disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $load connect $output
  }
}
puts "timing edits: $removed hold buffers taken off input paths"

report_slacks unbuffered

# ------------------------------------------------------------------------------
# Faster threshold voltage on the paths left
# ------------------------------------------------------------------------------

# A swap to the next faster threshold voltage keeps the footprint, so nothing
# moves. Barred cells (SLVT outside logic gates) are skipped. A swap stays only
# if the endpoint gains setup and no endpoint behind the cell falls under the
# hold floor. The repair after global routing swaps threshold voltages itself,
# so only the ECO asks for this step.
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set targets {}
set vt_paths {}
if {$vt_floor_ps ne ""} {
  set vt_paths [find_timing_paths -path_delay max -slack_max $vt_floor_ps -group_path_count 5000 -endpoint_path_count 1]
}
foreach path $vt_paths {
  set cells {}
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }
  lappend targets [list [get_property $path endpoint] [first_of_each $cells]]
}

set vt_swapped 0
foreach target $targets {
  lassign $target endpoint cells
  foreach cell $cells {
    set setup [get_property $endpoint slack_max]
    if {$setup >= $vt_floor_ps} {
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
      if {$new_setup > $setup && [hold_ok $behind $pick_floor_ps]} {
        lappend ::edit_log [list swap $cell $original $candidate $endpoint]
        set setup $new_setup
        set original $candidate
        incr vt_swapped
      } else {
        replace_cell $cell $original
      }
    }
  }
}
puts "timing edits: $vt_swapped cells swapped to a faster threshold voltage"

report_slacks vt

# ------------------------------------------------------------------------------
# Hold misses left at FF
# ------------------------------------------------------------------------------

# The resizer refuses to edit once cells have changed under annotated
# parasitics (EST-0104), and on placement estimates it moved thousands of cells
# and lost setup. Each hold miss therefore gets buffers ahead of its endpoint,
# written directly into the database one at a time, only while the endpoint
# has setup room for one more.
set hold_master   [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set setup_room_ps 60
set hold_targets {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[string first "/" [get_full_name $pin]] >= 0} {
    lappend hold_targets $pin
  }
}
set inserted 0
set index    0
set hold_edits [dict create]
foreach pin $hold_targets {
  set iterm [sta::sta_to_db_pin $pin]
  for {set count 0} {$count < 4} {incr count} {
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_floor_ps || $setup < $setup_room_ps} {
      break
    }
    set net    [$iterm getNet]
    while {[$block findInst hold_edit_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $hold_master hold_edit_$index]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set load_net [odb::dbNet_create $block hold_edit_net_$index]
    if {![dict exists $hold_edits $iterm]} {
      dict set hold_edits $iterm [list $net {}]
    }
    lassign [dict get $hold_edits $iterm] source_net buffers
    dict set hold_edits $iterm [list $source_net [concat $buffers [list $buffer $load_net]]]
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    incr inserted
  }
}
puts "timing edits: $inserted hold buffers on [llength $hold_targets] endpoints"
report_slacks hold

# ------------------------------------------------------------------------------
# Legalization and routing of the changed nets
# ------------------------------------------------------------------------------

# The legalizer may shift neighbours to seat a new buffer. With every other
# cell locked it seated some 20 to 40 um away in the dense west zone, and the
# long wire cost up to 110 ps of setup at SS (run P13).
detailed_placement
check_placement

# A buffer still seated more than 5 um from its endpoint is taken out again,
# with the others on the same endpoint
set dbu       [$block getDbUnitsPerMicron]
set reverted  0
dict for {iterm edit} $hold_edits {
  lassign $edit source_net chain
  lassign [[$iterm getInst] getLocation] x y
  set far 0
  foreach {buffer load_net} $chain {
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > 5 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  $iterm disconnect
  $iterm connect $source_net
  foreach {buffer load_net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $load_net
  }
  incr reverted
}
puts "timing edits: hold buffers taken out again on $reverted endpoints, seated over 5 um away"
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net $rejoined_nets {
  dict set nets $net 1
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "timing edits: $changed instances changed, [dict size $nets] nets to route again"
