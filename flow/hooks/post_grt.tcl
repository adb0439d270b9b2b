# ------------------------------------------------------------------------------
# post_grt.tcl
# Timing edits, supplies and arrival record after global routing
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/hooks/supply.tcl

# ------------------------------------------------------------------------------
# Scan shift paths
# ------------------------------------------------------------------------------

# The stage's repair has left the scan inputs of hops inside one leaf out
# (pre_grt.tcl). Their exception is removed here, and the timing edits below
# buffer any of them that misses hold. The resizer cannot repair them here: it
# stops with EST-0104 once the stage has annotated its parasitics (run P36).
unset_path_exceptions -hold -to $::scan_hold_pins

# ------------------------------------------------------------------------------
# Delay cells and hold buffers
# ------------------------------------------------------------------------------

# The repair after the tree leaves HB delay cells on fabric inputs that cost
# setup at SS, and the repair here leaves hold misses at FF (run P9). Both are
# mended before detailed routing, so that the router sees every net once. The
# hold floor is the flow's hold margin, which covers the loss from global
# routing to extraction.
set ::hold_floor_ps  $::env(HOLD_SLACK_MARGIN)
set ::setup_floor_ps $::env(GRT_SETUP_SLACK_MARGIN)

# The edits of run P14 saw setup at +0.4 ps, and a fresh estimate afterwards
# read -11.1 ps on fabric inputs that they had left alone. Each round therefore
# starts from a fresh estimate, and a second round mends what the first one
# could not see. On the global-route database of run P14 the second round
# started at -11.1 ps and ended at +0.4 ps on a fresh estimate.
#
# The edits judge a candidate with its nets' wires gone, which reads setup too
# high and hold too low. They may therefore pick a cell whose hold reads up to
# 5 ps under the floor, and each round first turns back, on its fresh
# estimate, every edit of the round before whose endpoint is under the floor.
# The last round only checks.
proc turn_back_edits {floor} {
  set block  [ord::get_db_block]
  set failed {}
  foreach edit $::edit_log {
    if {[get_property [lindex $edit end] slack_min] < $floor} {
      lappend failed $edit
    }
  }
  foreach edit [lreverse $failed] {
    if {[lindex $edit 0] eq "swap"} {
      lassign $edit kind cell original candidate
      replace_cell $cell $original
      dict set ::edit_rejected [list [get_full_name $cell] $candidate] 1
      continue
    }
    lassign $edit kind name master location orient input_name output_name load_name mterm
    set input  [$block findNet $input_name]
    set load   [[$block findInst $load_name] findITerm $mterm]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setOrient $orient
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $load disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $load connect $output
    dict set ::edit_rejected [list $name remove] 1
  }
  set ::edit_log {}
  return [llength $failed]
}

set ::hold_allowance_ps 5
set ::edit_log          {}
set ::edit_rejected     [dict create]
set last_round          4
for {set round 1} {$round <= $last_round} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set turned [turn_back_edits $::hold_floor_ps]
  if {$round < $last_round} {
    source $::env(PROJECT_DIR)/flow/eco/timing_edits.tcl
  } elseif {$turned > 0} {
    detailed_placement
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing_edits.rpt
  global_connect
  puts "timing edits: round $round turned back $turned edits of the round before"
}

source $::env(PROJECT_DIR)/flow/hooks/grt_record.tcl

# The flow records this stage's metrics before the hook, so the slack after the
# edits is printed for the stage-margin check
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
