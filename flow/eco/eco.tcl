# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed block
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco.spef

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The SDC picks the port budgets' reference pin from the arrivals that it
# finds, so it is read once the parasitics are in. Read before them, it took a
# register about 12 ps off the mean at FF, and the ECO saw setup on the fabric
# inputs 20 ps better and hold 20 ps worse than sign-off (run P16).
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# load_design leaves the production list to each stage, and without it the
# slew repair of run P17 took HB1xp67 delay cells as buffers
set_dont_use $::env(DONT_USE_CELLS)

# The slew step below tightens the limit and loads new nets for this session
# only, so the SDC is written before it
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

remove_fillers
global_route -start_incremental

# Instance masters and places before any edit, under a name that the timing
# edits do not use
set unedited [dict create]
foreach inst [$block getInsts] {
  dict set unedited [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# Sign-off holds every register clock pin to 60 ps of slew at TT, and on a
# long branch the slew at TT is nearly that at SS. A register across a macro
# from its leaf can get a branch that the router takes round the macro. In run
# P25, u_lock.written_valid[1], in the channel between the lock macro columns,
# read 68.3 ps at SS on the route before the ECO and 67.2 ps at TT on the route
# after it, while every other register clock pin stayed under 55 ps at SS.
# A register whose clock pin is over 90% of the limit here gets a clock buffer
# of its own beside it, so that its edge no longer rests on that branch.
set clock_slew_limit_ps 60
set sink_buffers 0
# By name, so that the buffers are numbered alike in every run
set clock_pins [lsort -index 0 [lmap pin [all_registers -clock_pins] {list [get_full_name $pin] $pin}]]
foreach entry $clock_pins {
  set pin   [lindex $entry 1]
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= 0.9 * $clock_slew_limit_ps} {
    continue
  }
  set slew [get_property $pin slew_max]
  set box  [$inst getBBox]
  set name clock_sink_buffer_$sink_buffers
  # insert_buffer appends a number to the names that it is given
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                    [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name $name -net_name clock_sink_net_$sink_buffers]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "eco: %s/CLK at %.1f ps gets %s" [$inst getName] $slew [$buffer getName]]
  incr sink_buffers
}
puts "eco: $sink_buffers register clock pins given a buffer of their own"

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# On the extracted block of run P9, 92 pins were over the 320 ps slew limit at
# SS, most of them on long nets behind small drivers, and repair_design left 23
# of them. Clock nets are left to the tree. Only the new and resized cells move.
# The repair works to 10% under the limit, because sign-off read up to 325 ps on
# 20 pins that this view had put under it (run P18).
set extracted [dict create]
foreach net [$block getNets] {
  dict set extracted [$net getName] 1
}
repair_design -slew_margin 10

# The nets of the repair's new buffers have no parasitics in this view, so a
# new buffer seems to drive no wire. In run P24 the repair put BUFx2 cells
# 10 um behind the memory read-data port buffers, each then driving 123 um of
# wire to its register, and sign-off read up to 329 ps at the far end. Each
# new net therefore carries the wire capacitance of its half-perimeter here.
set wire_cap_per_um [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]
set dbu [$block getDbUnitsPerMicron]
set loaded 0
foreach net [$block getNets] {
  if {[dict exists $extracted [$net getName]] || [$net isSpecial]} {
    continue
  }
  set box [$net getTermBBox]
  set_load [expr {$wire_cap_per_um * ([$box dx] + [$box dy]) / double($dbu)}] [sta::find_net [$net getName]]
  incr loaded
}
puts [format "eco: %d new nets loaded at %.3f fF/um" $loaded $wire_cap_per_um]

# The resizer passes some far loads that are still over the limit while their
# driver's own pin is well under it. In run P22, place11547 (BUFx3) drove a
# 105 um net with 204 ps at its output and 339 ps at the far load. The driver
# of each load over 90% of the limit steps up through the stronger buffers or
# inverters of its threshold voltage until that load is 20% under the limit,
# which leaves room for the route that follows.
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
set stepped 0
set slew_left {}
foreach line [split $slew_report "\n"] {
  if {[string first "(VIOLATED)" $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
    utl::error FLW 961 "Unread slew report line: $line"
  }
  if {[string first "/" $name] < 0} {
    lappend slew_left $name
    continue
  }
  set pin    [sta::find_pin $name]
  set iterm  [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq [$iterm getInst]} {
    lappend slew_left $name
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  set target [expr {0.8 * $slew_limit_ps}]
  if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(R|L)$} $master -> kind size vt]} {
    lappend slew_left $name
    continue
  }
  set steps [dict get $drive_steps $kind]
  set fixed 0
  foreach step [lrange $steps [expr {[lsearch $steps $kind$size] + 1}] end] {
    set candidate [[ord::get_db] findMaster ${step}_ASAP7_75t_$vt]
    if {$candidate eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$candidate getName]] >= 0} {
      continue
    }
    $inst swapMaster $candidate
    if {[get_property $pin slew_max] <= $target} {
      set fixed 1
      break
    }
  }
  if {$fixed} {
    incr stepped
  } else {
    lappend slew_left $name
  }
}
puts "eco: $stepped drivers stepped up for far loads, [llength $slew_left] loads left over 90% of the limit"
if {[llength $slew_left]} {
  puts "eco: over 90% of the limit still: [join [lrange $slew_left 0 19] { }]"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unedited $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $unedited $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# A route of the whole block after the edits moved the slack of untouched
# paths by up to 12 ps, and sign-off read hold 4 ps under this view (runs P14
# and P18), so the edits leave room on both sides
set ::hold_floor_ps  10
set ::setup_floor_ps 15

# Threshold-voltage swaps keep every footprint, so they may reach further. In
# run P23 the read address of lane 7's old-data bank read at least +6.6 ps in
# this view and -1.1 ps at sign-off, behind a buffer of the slew repair whose
# nets this view times without wires.
set ::vt_floor_ps    30
source $::env(PROJECT_DIR)/flow/eco/timing_edits.tcl

# The nets of the slew repair join those of the timing edits
set edited {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unedited $name] &&
      [dict get $unedited $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  lappend edited $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
puts "eco: [llength $edited] cells edited, [dict size $nets] nets changed"

# An ECO touches a few thousand nets at most. More means that the comparison
# above went wrong.
if {[dict size $nets] > 0.05 * [llength [$block getNets]]} {
  utl::error FLW 960 "The ECO would route [dict size $nets] nets again, over 5% of the block."
}

# Only the changed nets and the nets of every cell within 3 um of an edited
# cell are routed again, so the route stage's wires stay on every other net
# and the RC correlation and route slack of that stage hold for the delivered
# block. Kept, the wires of the neighbours left a pin with no access point
# (DRT-1231) in the hold ECO's trial on run P38's block. Every net keeps its
# guides, so the router has a guide for any net that it rips up (runs P11 and
# P12 stopped on DRT-1231 at a net without one).
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {3 * $dbu}]
set bin   [expr {10 * $dbu}]
set boxes [dict create]
foreach inst $edited {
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

set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![near_edit [$inst getBBox] $boxes $bin]} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr signal_nets
  }
}
puts [format "eco: %d cells near the edits, %d of %d signal nets to route again (%.1f%%)" \
  $neighbours [dict size $nets] $signal_nets [expr {100.0 * [dict size $nets] / $signal_nets}]]

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The settings of the flow's own route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode                -db_process_node 1
append_env_var route_args OR_SEED                      -or_seed 1
append_env_var route_args OR_K                         -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN              -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER         -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

source $::env(PROJECT_DIR)/flow/eco/route_changed.tcl
route_changed_nets "eco" $route_args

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

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Extraction only once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks after
