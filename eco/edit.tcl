# ------------------------------------------------------------------------------
# edit.tcl
# Lock change written into the routed base block
# ------------------------------------------------------------------------------

# Reads the base block's final database, adds the cells of the synthesized
# lock_release module with the taps and outputs that eco/lock_release.py
# listed, hooks the new registers to a clock leaf and a scan chain, seats the
# new cells in free sites and routes the nets that the edits touched
# globally. eco/route.tcl routes them in detail.
# ECO_STOP=place writes the database after placement, for an equivalence
# check before routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set stop  [expr {[info exists ::env(ECO_STOP)] ? $::env(ECO_STOP) : ""}]

# The global router follows every edit from here and routes the nets that
# they touched when the edits end
if {$stop ne "place"} {
  global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

set eco_cells    {}
set eco_drives   {}
set eco_connects {}
set eco_repoints {}
set eco_splits   {}

proc eco_cell {name master} {
  lappend ::eco_cells [list $name $master]
}
proc eco_drive {name pin} {
  lappend ::eco_drives [list $name $pin]
}
proc eco_connect {name pin ref} {
  lappend ::eco_connects [list $name $pin $ref]
}
proc eco_repoint {name pin ref} {
  lappend ::eco_repoints [list $name $pin $ref]
}
proc eco_split {name pin ref} {
  lappend ::eco_splits [list $name $pin $ref]
}

source $::env(ECO_EDITS)
puts "eco edit: [llength $eco_cells] cells to add, [llength $eco_repoints] pins to repoint, [llength $eco_splits] nets to split"

# ------------------------------------------------------------------------------
# Names and references
# ------------------------------------------------------------------------------

# Netlist names carry plain brackets, the database escapes them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "Cell $name is not in the database."
  }
  return $inst
}

proc net_name {inst pin} {
  return [string map {[ _ ] _ . _ \\ {} $ _} eco_net_${inst}_$pin]
}

set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $net 1
  }
}

# A reference is {new CELL PIN} for a new cell's output, {qn REGISTER} for a
# base register's output, {pin CELL PIN} for the net on a pin of the base
# block, or {const 0|1}
set tie_count 0
proc resolve {ref} {
  set block [ord::get_db_block]
  lassign $ref kind first second
  switch $kind {
    new {
      set net [$block findNet [net_name $first $second]]
    }
    qn {
      set net [[[find_inst $first] findITerm QN] getNet]
    }
    pin {
      set net [[[find_inst $first] findITerm $second] getNet]
    }
    const {
      set master [expr {$first eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_lock_tie_$::tie_count]
      set net [odb::dbNet_create $block eco_lock_tie_net_$::tie_count]
      [$tie findITerm [expr {$first eq "1" ? "H" : "L"}]] connect $net
      lappend ::new_insts $tie
      incr ::tie_count
    }
    default {
      utl::error FLW 975 "Unknown reference $ref."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 972 "Reference $ref has no net."
  }
  return $net
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# Registers are made as their scan twins, as the scan swap of the flow does
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name
  if {[regsub {^DFF([HL])QN(x[0-9]+)_} $master_name {SDF\1\2_} twin]} {
    set master_name $twin
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 976 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_insts $inst
  if {[string match SDF* $master_name]} {
    lappend new_flops $inst
  }
}

foreach entry $eco_drives {
  lassign $entry name pin
  set net [odb::dbNet_create $block [net_name $name $pin]]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# Clock pins of the new registers are hooked to a leaf below
foreach entry $eco_connects {
  lassign $entry name pin ref
  if {[lindex $ref 0] eq "clock"} {
    continue
  }
  set net [resolve $ref]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# ------------------------------------------------------------------------------
# Outputs of the new logic
# ------------------------------------------------------------------------------

# A repointed pin leaves its base net for the new one
foreach entry $eco_repoints {
  lassign $entry name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve $ref]
  touch [resolve $ref]
}

# A split net keeps its parity and scan loads, and hands every other load to
# the new net. The layout may have buffered the net, so the loads are found
# through buffers, and a buffer whose loads all move goes with them.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach load [net_loads [[$inst findITerm Y] getNet]] {
          lappend loads $load
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set moved 0
foreach entry $eco_splits {
  lassign $entry name pin ref
  set net [[[find_inst $name] findITerm $pin] getNet]
  set new_net [resolve $ref]
  foreach iterm [net_loads $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^X(N)?OR} $master] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $new_insts} {
      continue
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  touch $new_net
}
puts "eco edit: $moved loads moved to the new held lines"

# A base net that the change loads with more than eight inputs gets a buffer
# that takes those loads, so that the base register behind it sees one new
# load. The stage-1 set registers take 29 to 35 each, spread over the queue
# registers, and the reset synchronizer 22.
set tap_limit 8
set tap_loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && ![string match eco_* [$net getName]] &&
        [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      dict lappend tap_loads $net $iterm
    }
  }
}
set tap_buffers 0
dict for {net iterms} $tap_loads {
  if {[llength $iterms] <= $tap_limit} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] eco_lock_tap_$tap_buffers]
  set tap_net [odb::dbNet_create $block eco_net_tap_$tap_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend new_insts $buffer
  touch $net
  touch $tap_net
  incr tap_buffers
}
puts "eco edit: $tap_buffers buffers on base nets with more than $tap_limit new loads"

# ------------------------------------------------------------------------------
# Seats
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the cells that it connects to, found
# in a few rounds because new cells may connect only to each other
proc neighbours_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} {
        continue
      }
      lassign [dict get $placed [$peer getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set centre [neighbours_centre $inst $placed]
    if {[llength $centre]} {
      dict set placed [$inst getName] $centre
    }
  }
}
# The centres are only the global placer's starting points (see Legalization)
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 979 "New cell [$inst getName] connects to no placed cell."
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# The new cells are seated by the global placer, with every base cell fixed,
# at the flow's placement density and in its routability mode, and then
# legalized. Their centres alone crowded the lock's queue registers (run P31:
# squares of 10 um to 84% of cell area), and spreading them to the nearest
# square of 5 um under 65% left the route there at 2,666 markers; in run P32
# the router's markers after its second pass lay in M2 to M5 over those
# squares, so the change's wires, not only its cells, need room. The placer
# weighs both.
# Filler and decap cells are taken out for the placer, which would take them
# for fixed cells, and every one that no new cell overlaps goes back, under
# its own name in its own place. The route fills the rest.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
                          [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set gpl_args [list -skip_initial_place -routability_driven -density $::env(PLACE_DENSITY)]
append_env_var gpl_args CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_left 1
append_env_var gpl_args CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right 1
global_placement {*}$gpl_args

# Slew and capacitance of the change's nets are repaired on the placement's
# parasitics, before anything is routed: in run P32 sign-off found 51 load
# pins of the change over the 320 ps slew limit at SS (worst 400 ps), behind
# new cells that drive 14 to 19 loads and on base nets whose new loads lie
# far from their register. Base cells and the base nets that the change does
# not load are marked do-not-touch, so only new cells are resized or added,
# and only nets that the change loads are buffered. The repair works 20%
# under the limits, as the route is not known yet.
set change_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set change_nets $net 1
    }
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst 1
  if {![dict exists $is_new $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $change_nets $net]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    $inst rename eco_lock_repair_$repaired
    lappend new_insts $inst
    dict set is_new $inst 1
    incr repaired
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco edit: $repaired buffers added by the slew and capacitance repair of the change's nets"

detailed_placement
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}

# Base fill back where no new cell stands
set covered [dict create]
foreach new $new_insts {
  set box [$new getBBox]
  for {set gx [expr {[$box xMin] / $dbu}]} {$gx <= ([$box xMax] - 1) / $dbu} {incr gx} {
    for {set gy [expr {[$box yMin] / $dbu}]} {$gy <= ([$box yMax] - 1) / $dbu} {incr gy} {
      dict lappend covered "$gx $gy" $box
    }
  }
}
proc overlaps_new {xl yl xh yh} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set gx [expr {$xl / $dbu}]} {$gx <= ($xh - 1) / $dbu} {incr gx} {
    for {set gy [expr {$yl / $dbu}]} {$gy <= ($yh - 1) / $dbu} {incr gy} {
      if {![dict exists $::covered "$gx $gy"]} {
        continue
      }
      foreach box [dict get $::covered "$gx $gy"] {
        if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
          return 1
        }
      }
    }
  }
  return 0
}
set restored 0
foreach cell $fill_cells {
  lassign $cell name master x y orient state
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  if {[overlaps_new [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    continue
  }
  $inst setPlacementStatus $state
  incr restored
}
puts "eco edit: [expr {[llength $fill_cells] - $restored}] of [llength $fill_cells] filler and decap cells stay out, under new cells"
check_placement

set moved_far 0
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    continue
  }
  lassign [dict get $placed [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  if {abs($nx - $x) + abs($ny - $y) > 10 * $dbu} {
    incr moved_far
  }
}
puts "eco edit: [llength $new_insts] new cells seated, $moved_far of them over 10 um from their starting point"

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------

# Net at the root of a clock net, up through the tree's buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Scan input pin that a register's output reaches, and the pin on the
# register's own net that leads there. Only buffers that drive nothing but
# the scan path are followed: moving a buffer that also drives logic would
# hand that logic to the new register (seen on the block of run P27, where
# u_lock.stage2_set[0][0] then took a new register's output).
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      continue
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]} {
      continue
    }
    return 0
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

proc scan_next {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list $iterm $iterm]
    }
  }
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {![scan_only $net]} {
      continue
    }
    while {1} {
      set next {}
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          return [list $load $iterm]
        }
        if {[$load isInputSignal]} {
          set next [[[$load getInst] findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
  }
  return {}
}

proc scan_previous {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc chain_length {flop} {
  set count 1
  set inst $flop
  while {[set inst [scan_previous $inst]] ne "NULL"} {
    incr count
  }
  set inst $flop
  while {[llength [set next [scan_next $inst]]]} {
    set inst [[lindex $next 0] getInst]
    incr count
  }
  return $count
}

# The new registers are all on clk, ungated. Each joins the chain of the
# nearest register on the same clock root, right behind it, and takes that
# register's clock leaf and scan enable.
# A chain that would pass 400 registers is not used.
set longest_chain 400
set chain_added   [dict create]
set flop_sites {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend flop_sites [list $inst {*}[$inst getLocation]]
  }
}
foreach flop $new_flops {
  set root [clock_root [[$block findBTerm clk] getNet]]
  lassign [$flop getLocation] x y
  set ranked [lsort -integer -index 1 [lmap site $flop_sites {
    lassign $site inst sx sy
    list $inst [expr {abs($sx - $x) + abs($sy - $y)}]
  }]]
  set anchor NULL
  foreach pair [lrange $ranked 0 199] {
    set candidate [lindex $pair 0]
    if {[clock_root [[$candidate findITerm CLK] getNet]] ne $root || ![llength [scan_next $candidate]]} {
      continue
    }
    set length [chain_length $candidate]
    if {$length < $longest_chain} {
      set anchor $candidate
      break
    }
  }
  if {$anchor eq "NULL"} {
    utl::error FLW 980 "No register with room in its chain near [$flop getName]."
  }
  [$flop findITerm CLK] connect [[$anchor findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
  lassign [scan_next $anchor] next_si first
  set anchor_net [[$anchor findITerm QN] getNet]
  set flop_net   [[$flop findITerm QN] getNet]
  $first disconnect
  $first connect $flop_net
  [$flop findITerm SI] connect $anchor_net
  touch $anchor_net
  touch $flop_net
  puts "eco edit: [$flop getName] clocked and chained behind [$anchor getName] (chain of [expr {$length + 1}])"
}

if {$stop eq "place"} {
  orfs_write_db $::env(RESULTS_DIR)/eco_1_edit.odb
  exit
}

# ------------------------------------------------------------------------------
# Global routing of the touched nets
# ------------------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set destroyed 0
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco edit: [dict size $touched] nets touched, [llength $new_insts] new cells, wires of $destroyed destroyed"

orfs_write_db $::env(RESULTS_DIR)/eco_1_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_1_edit.sdc
