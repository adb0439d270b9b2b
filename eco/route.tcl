# ------------------------------------------------------------------------------
# route.tcl
# Detailed route of the block with the lock change
# ------------------------------------------------------------------------------

# Reads the database that eco/edit.tcl wrote, with the guides of its global
# route, and routes the block in detail from its guides. Every signal wire is
# destroyed first. The router's first pass reroutes the whole block from its
# guides in any case: in run P32 a route that kept all other wires (the
# touched nets and those of the cells within 2 um of a new cell unrouted) ran
# its first pass over the whole die, to 20,481 markers and 823 mm of wire, as
# the route from guides alone did (31,865 and 825 mm). Kept wires only added
# stops on DRT-1231, at the scan enable pins of registers 60 to 130 um from
# the change, one pin a restart (three in 40 minutes).
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_edit.odb eco_1_edit.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The base block's filler and decap cells are taken out for the route and
# put back after it, each under its own name in its own place, as every
# route of the flow runs before the fill step. The gaps around the new cells
# are filled anew.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
                          [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco route: [llength $fill_cells] filler and decap cells taken out for the route"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode                -db_process_node 1
append_env_var route_args OR_SEED                      -or_seed 1
append_env_var route_args OR_K                         -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER         -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER         -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN              -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER         -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# ECO_DRC_STEP=1 writes the marker report after every pass (eco_drc.rpt-N.rpt)
append_env_var route_args ECO_DRC_STEP                 -drc_report_iter_step 1

set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco route: wires of $destroyed nets destroyed, guides kept"

# The router stops on DRT-1231 when a pin of a routed net has no access
# point: in runs P11, P12 and P31 next to the edits, and in run P32 at scan
# enable pins far from them, with their nets' wires kept. Should it stop
# here, the database is unchanged: the wires of the signal nets on that cell
# and on the cells within 2 um of it, and of every net on the same pin of the
# same master, are then destroyed and the route starts again, at most eight
# times.
proc route_log_pin {message} {
  if {[regexp {Pin (\S+) does not have access point} $message -> pin]} {
    return $pin
  }
  # The error's own text may leave out the pin: take it from the log
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set pin ""
  if {[file exists $log]} {
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $stream
  }
  return $pin
}

proc destroy_wire {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

proc clear_around {pin reach} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name  [string range $pin 0 [expr {$slash - 1}]]
  set term  [string range $pin [expr {$slash + 1}] end]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 985 "DRT-1231 names pin $pin, whose cell is not in the database."
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set near    0
  set classed 0
  foreach other [$block getInsts] {
    if {[$other getMaster] eq $master} {
      incr classed [destroy_wire [[$other findITerm $term] getNet]]
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      incr near [destroy_wire [$iterm getNet]]
    }
  }
  return "$near nets around it and $classed nets on pin $term of [$master getName]"
}

set restarts 0
while {[catch {detailed_route {*}$route_args} message]} {
  if {[string first DRT-1231 $message] < 0} {
    error $message
  }
  set pin [route_log_pin $message]
  if {$pin eq ""} {
    utl::error FLW 986 "DRT-1231 without a pin name: $message"
  }
  incr restarts
  if {$restarts > 8} {
    utl::error FLW 987 "The route stopped on DRT-1231 nine times, the last at $pin."
  }
  set cleared [clear_around $pin [expr {2 * $dbu}]]
  puts "eco route: stopped on DRT-1231 at $pin; wires of $cleared destroyed, route $restarts restarted"
}
puts "eco route: routed after $restarts restarts"

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
# The base block's fill goes back, and the gaps around the new cells are
# filled
foreach cell $fill_cells {
  lassign $cell name master x y orient status
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 988 "Filler $name could not be put back."
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_2_route.sdc
