# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed block
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco.spef

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

remove_fillers
global_route -start_incremental

# Instance masters and places before any edit, under a name that the timing
# edits do not use
set unedited [dict create]
foreach inst [$block getInsts] {
  dict set unedited [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# On the extracted block of run P9, 92 pins were over the 320 ps slew limit at
# SS, most of them on long nets behind small drivers, and repair_design left 23
# of them. Clock nets are left to the tree. Only the new and resized cells move.
repair_design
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

set ::hold_floor_ps  5
set ::setup_floor_ps 0
source $::env(PROJECT_DIR)/flow/eco/timing_edits.tcl

# The nets of the slew repair join those of the timing edits
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unedited $name] &&
      [dict get $unedited $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets $net]} {
      dict set nets $net 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [dict size $nets] nets to route again"

# An ECO touches a few thousand nets at most. More means that the comparison
# above went wrong, and the router would route the whole block again.
if {[dict size $nets] > 0.05 * [llength [$block getNets]]} {
  utl::error FLW 960 "The ECO would route [dict size $nets] nets again, over 5% of the block."
}

global_route -end_incremental

# The detailed router routes every net that has guides again, over the wires
# that it already has, so only the nets that the edits touched keep theirs.
set kept 0
foreach net [$block getNets] {
  if {[dict exists $nets $net]} {
    incr kept
  } else {
    $net clearGuides
  }
}
puts "eco: guides kept on $kept nets"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 12 -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Extraction only once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks after
