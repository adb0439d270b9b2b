# ------------------------------------------------------------------------------
# hold_eco.tcl
# Hold buffers on the extracted ECO block
# ------------------------------------------------------------------------------

# The ECO routes the whole block again from its guides, and that route moves
# the hold slack of paths that it never edited. In run P38 a fabric input
# that had 13.7 fF of detour on the first route lost it, and its hold at FF
# fell from +11.2 to -31.8 ps. In runs P37 and P38 a register that the ECO gave
# a clock buffer of its own took its scan input from the same leaf at -6.5
# and -4.1 ps. This stage times the routed block on its own extraction,
# buffers each hold miss next to its endpoint, and routes only the nets that
# it changed, so no other wire moves.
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

# Sign-off read hold up to 4 ps under this view (runs P18 and P23). A new
# buffer costs about 25 ps of setup at SS with its short wires.
set hold_floor_ps 10
set setup_room_ps 45
set buffers_most  4

report_slacks before

remove_fillers
global_route -start_incremental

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
foreach pin $hold_targets {
  set iterm [sta::sta_to_db_pin $pin]
  for {set count 0} {$count < $buffers_most} {incr count} {
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $hold_floor_ps || $setup < $setup_room_ps} {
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
    if {![dict exists $hold_edits $iterm]} {
      dict set hold_edits $iterm [list $net {}]
    }
    lassign [dict get $hold_edits $iterm] source_net chain
    dict set hold_edits $iterm [list $source_net [concat $chain [list $buffer $load_net]]]
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    incr inserted
  }
}
puts "hold eco: $inserted hold buffers on [llength $hold_targets] endpoints under $hold_floor_ps ps"
report_slacks buffered

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only the new buffers move. One seated more than 5 um from its endpoint is
# taken out again with the rest of its chain, because a long wire there cost
# up to 110 ps of setup at SS in run P13.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_late_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set reverted 0
set nets     [dict create]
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
  if {$far} {
    $iterm disconnect
    $iterm connect $source_net
    foreach {buffer load_net} $chain {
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
puts "hold eco: buffers taken out again on $reverted endpoints, seated over 5 um away"
report_slacks placed

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Every other net keeps its wires and its guides, so the router has a guide
# for any net that it rips up (runs P11 and P12 stopped on DRT-1231 at a net
# without one).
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
detailed_route {*}$route_args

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
