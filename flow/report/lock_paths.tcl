# ------------------------------------------------------------------------------
# lock_paths.tcl
# Slack of the lock's check-and-set and release paths
# ------------------------------------------------------------------------------

# Reads a results folder's final database and SPEF (LOCK_RESULTS) in the
# flow's environment and prints the worst setup slack at the slow corner and
# the worst hold slack at the fast corner of each group of lock paths. The SDC
# is read after the parasitics, as in the flow's ECO, so that the port budgets
# take the extracted arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(LOCK_RESULTS)
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LOCK_RESULTS)/6_final.spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Groups by their start and end registers
set decision_from [get_pins -quiet {u_lock.stage2_*/CLK u_lock.written_*/CLK u_lock.setwrite_valid*/CLK}]
set decision_to   [get_pins -quiet {u_lock.decide_*/D u_lock.setwrite_*/D u_lock.held_*/D u_lock.event_*/D u_lock.scrub_valid*/D}]
set read_to       [get_pins -quiet {u_lock.stage2_released*/D}]
set cancel_to     [get_pins -quiet {u_lock.queue_cancelled*/D u_lock.setwrite_seen*/D}]
set macro_to      [get_pins -quiet {u_lock.g_bank*/ce_in u_lock.g_bank*/we_in}]

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "lock paths: $::env(LOCK_RESULTS)/6_final.odb"
foreach {label args} [list \
  "check-and-set"         [list -from $decision_from -to $decision_to] \
  "read-cycle compare"    [list -to $read_to] \
  "cancel flags"          [list -to $cancel_to] \
  "lock macro enables"    [list -to $macro_to]] {
  if {[lsearch $args {}] >= 0} {
    puts [format "lock paths: %-20s not in this block" $label]
    continue
  }
  puts [format "lock paths: %-20s setup SS %s" $label [worst max slow {*}$args]]
  puts [format "lock paths: %-20s hold FF  %s" $label [worst min fast {*}$args]]
}
