# ------------------------------------------------------------------------------
# hold_eco.tcl
# Slew steps and hold buffers on the extracted ECO block
# ------------------------------------------------------------------------------

# The ECO's route moves the hold slack of paths that it never edited. In run
# P38, when the ECO still routed the whole block, a fabric input that had
# 13.7 fF of detour on the first route lost it, and its hold at FF fell from
# +11.2 to -31.8 ps. This stage times the routed block on its own extraction,
# buffers each hold miss next to its endpoint, and routes only the nets that
# it changed and those around them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_vt_eco.odb 5_5_vt_eco.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The threshold-voltage swaps keep every wire, so the extraction of the ECO's
# route still holds
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt_eco.spef
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slacks {label} {
  puts [format "hold eco: %-7s setup WNS %8.1f ps TNS %9.1f ps, hold WNS %8.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Sign-off read hold up to 4 ps under this view in runs P18 and P23, and
# within 1.6 ps on run P38's block. Each buffer is timed in place and taken out
# again where it leaves the endpoint under 30 ps of setup. A fixed setup room
# of 90 ps, set for the 65 ps that one buffer behind a delay cell's slow edge
# took at SS, left a fabric input at -0.25 ps of hold in run P40 with 89.0 ps
# of setup. The new nets have no wires in this session, and a seat within the
# 10 um below adds only a few ps of wire.
set hold_floor_ps  3
set setup_floor_ps 30
set buffers_most   4

report_slacks before

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The timing ECO loads the new nets of its slew repair with wire capacitance
# alone, so the resistance of a long one on the lower layers is first seen
# here. In run P43 a BUFx2 of that repair drove the scan enable of 11 clock
# gates over 160 um of wire and read 218 ps at its output and 328 ps at the
# farthest gate in this view, and 324.2 ps at sign-off. The driver of each
# load over 90% of the limit steps up through the stronger buffers or
# inverters of its threshold voltage until that load is under 85% of it, and
# its nets are routed again with those of the hold buffers.
set slew_limit_ps 320
set drive_steps {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set_max_transition [expr {0.9 * $slew_limit_ps}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition $slew_limit_ps [current_design]

set stepped [dict create]
foreach line [split $slew_report "\n"] {
  if {[string first "(VIOLATED)" $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
    utl::error FLW 963 "Unread slew report line: $line"
  }
  if {[string first "/" $name] < 0} {
    continue
  }
  set pin   [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq [$iterm getInst]} {
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L)$} $master -> kind size vt]} {
    continue
  }
  # A driver stepped up for an earlier load may already serve this one
  set slew [get_property $pin slew_max]
  if {$slew <= 0.85 * $slew_limit_ps} {
    continue
  }
  set best [$inst getMaster]
  set steps [dict get $drive_steps $kind]
  foreach step [lrange $steps [expr {[lsearch $steps $kind$size] + 1}] end] {
    set candidate [[ord::get_db] findMaster ${step}_ASAP7_75t_$vt]
    if {$candidate eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] >= 0} {
      continue
    }
    $inst swapMaster $candidate
    set step_slew [get_property $pin slew_max]
    if {$step_slew < $slew} {
      set slew $step_slew
      set best $candidate
    }
    if {$slew <= 0.85 * $slew_limit_ps} {
      break
    }
  }
  $inst swapMaster $best
  if {[$best getName] ne $master} {
    dict set stepped $inst [$inst getLocation]
    puts [format "hold eco: %s %s -> %s, slew at %s %.1f ps" [$inst getName] $master [$best getName] $name $slew]
  }
}
puts "hold eco: [dict size $stepped] drivers stepped up for slew"

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# get_property gives slack in the SDC's unit (ps)
set hold_targets {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_floor_ps -group_path_count 5000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[string first "/" [get_full_name $pin]] >= 0} {
    lappend hold_targets $pin
  }
}

set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set inserted    0
set index       0
set hold_edits  [dict create]
set setup_left  [dict create]
foreach pin $hold_targets {
  set iterm [sta::sta_to_db_pin $pin]
  for {set count 0} {$count < $buffers_most} {incr count} {
    if {[get_property $pin slack_min] >= $hold_floor_ps} {
      break
    }
    set net [$iterm getNet]
    while {[$block findInst hold_late_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $hold_master hold_late_$index]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set load_net [odb::dbNet_create $block hold_late_net_$index]
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net

    set setup [get_property $pin slack_max]
    if {$setup < $setup_floor_ps} {
      puts [format "hold eco: %s/%s keeps %d buffers, another would leave %.1f ps of setup" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count $setup]
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $load_net
      break
    }
    if {![dict exists $hold_edits $iterm]} {
      dict set hold_edits $iterm [list $net {}]
    }
    lassign [dict get $hold_edits $iterm] source_net chain
    dict set hold_edits $iterm [list $source_net [concat $chain [list $buffer $load_net]]]
    incr inserted
  }
  if {[dict exists $hold_edits $iterm]} {
    dict set setup_left $iterm [get_property $pin slack_max]
  }
}
puts "hold eco: $inserted hold buffers on [llength $hold_targets] endpoints under $hold_floor_ps ps"
report_slacks buffered

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every other cell stays where it is. In the trial on run P38's block,
# letting the logic cells make room moved 472 of them, and global routing of
# their nets had not ended after 18 minutes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match hold_late_* [$inst getName]] ||
      [dict exists $stepped $inst]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# A chain seated far from its endpoint is taken out again, because seats 20
# to 40 um away cost up to 110 ps of setup at SS in run P13. In the trial on
# run P38's block 62 of 140 endpoints found no seat within 5 um in the dense
# west zone, and one in the core's corner none within 10 um. A chain may
# therefore reach 10 um, or 20 um where its endpoint keeps 40 ps of setup
# slack without the new wires.
set seat_um     10
set far_seat_um 20
set far_setup_ps 40
set reverted 0
set nets     [dict create]
dict for {iterm edit} $hold_edits {
  lassign $edit source_net chain
  lassign [[$iterm getInst] getLocation] x y
  set seat 0
  foreach {buffer load_net} $chain {
    lassign [$buffer getLocation] bx by
    set seat [expr {max($seat, abs($bx - $x) + abs($by - $y))}]
  }
  set seat_now_um [expr {double($seat) / $dbu}]
  set far [expr {$seat_now_um > $far_seat_um ||
                 ($seat_now_um > $seat_um && [dict get $setup_left $iterm] < $far_setup_ps)}]
  if {$far} {
    puts [format "hold eco: %s/%s keeps no buffer, seated %.1f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $seat_now_um]
    $iterm disconnect
    $iterm connect $source_net
    foreach {buffer load_net} $chain {
      dict unset nets $load_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $load_net
    }
    incr reverted
  } else {
    foreach {buffer load_net} $chain {
      dict set nets $load_net 1
    }
  }
  dict set nets $source_net 1
}
puts "hold eco: buffers taken out again on $reverted endpoints"

dict for {inst location} $stepped {
  lassign $location x0 y0
  lassign [$inst getLocation] x y
  puts [format "hold eco: %s placed %.1f um from its old seat" [$inst getName] \
    [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
report_slacks placed

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The nets of every cell within 10 um of a new buffer or a stepped driver are
# routed again too.
# Kept, their wires left a neighbouring register's scan input with no access
# point (DRT-1231) in the trial on run P38's block. Every other net keeps its
# wires and its guides, so the router has a guide for any net that it rips up
# (runs P11 and P12 stopped on DRT-1231 at a net without one).
set reach [expr {10 * $dbu}]
set bin   [expr {10 * $dbu}]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![string match hold_late_* [$inst getName]] && ![dict exists $stepped $inst]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                 [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
      dict lappend boxes $bx,$by $area
    }
  }
}
proc near_edit {box boxes bin} {
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      set key [expr {$x / $bin}],[expr {$y / $bin}]
      if {![dict exists $boxes $key]} {
        continue
      }
      foreach area [dict get $boxes $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Clock nets and nets of more than 32 pins keep their wires unless the edits
# changed them, so the route stays local
set neighbours 0
set kept_wide 0
foreach inst [$block getInsts] {
  if {![near_edit [$inst getBBox] $boxes $bin]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets $net]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 32} {
      incr kept_wide
      continue
    }
    dict set nets $net 1
  }
}
puts "hold eco: $neighbours cells near the edits, $kept_wide pins on clock or wide nets left routed"

foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold eco: [dict size $nets] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_hold_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode                -db_process_node 1
append_env_var route_args OR_SEED                      -or_seed 1
append_env_var route_args OR_K                         -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN              -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER         -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

source $::env(PROJECT_DIR)/flow/eco/route_changed.tcl
route_changed_nets "hold eco" $route_args

if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_6_hold_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_hold_eco.sdc

# Extraction only once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks after
report_check_types -max_slew -violators
