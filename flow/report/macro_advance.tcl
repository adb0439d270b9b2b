# ------------------------------------------------------------------------------
# macro_advance.tcl
# Clock advance of each SRAM macro against the mean register arrival
# ------------------------------------------------------------------------------

# Reads a results folder's final database and SPEF (ADVANCE_RESULTS) with the
# libraries of one corner only (ADVANCE_CORNER, default fast), and prints for
# each macro the late mean arrival over the clk register clock pins less the
# late arrival at the macro's clock pin, as the Boehmite-AMO Architecture Plan
# (section 10) sets it: at least 60 ps at FF. One corner is loaded so that no arrival mixes
# the delays of another.
set corner [expr {[info exists ::env(ADVANCE_CORNER)] ? $::env(ADVANCE_CORNER) : "fast"}]
set results $::env(ADVANCE_RESULTS)

source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set total 0.0
set count 0
set macros {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macros $pin
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0 || ![llength $macros]} {
  error "macro_advance: no register or no macro clock pin on clk"
}
set mean [expr {$total / $count}]
puts [format "macro advance: %s, mean arrival %.1f ps over %d register clock pins" $corner $mean $count]
set rows {}
foreach pin $macros {
  lappend rows [list [expr {$mean - [get_property $pin arrival_max_rise]}] [get_full_name $pin]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row advance name
  puts [format "macro advance: %6.1f ps  %s" $advance $name]
}
