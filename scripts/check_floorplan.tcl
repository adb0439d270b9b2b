# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of the placed design
# ------------------------------------------------------------------------------

set misses 0

proc miss {message} {
  global misses
  puts "MISS  $message"
  incr misses
}

proc pass {message} {
  puts "ok    $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Design and settings
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_DESIGN)] || ![file exists $::env(CHECK_DESIGN)]} {
  puts "MISS  placed design not found (CHECK_DESIGN)"
  exit 1
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "Design $design"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

foreach {setting expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![info exists ::env($setting)]} {
    miss "$setting is not set"
  } elseif {$::env($setting) ne $expected} {
    miss "$setting is $::env($setting), expected $expected"
  } else {
    pass "$setting $expected"
  }
}

# ------------------------------------------------------------------------------
# Utilization of the first floorplan
# ------------------------------------------------------------------------------

set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) \
  : [file join [file dirname $design] 2_1_floorplan.odb]}]
if {![file exists $floorplan]} {
  miss "first floorplan $floorplan not found"
} else {
  set first [odb::dbDatabase_create]
  odb::read_db $first $floorplan
  set first_block [[$first getChip] getBlock]
  set first_core  [$first_block getCoreArea]
  set used 0.0
  foreach inst [$first_block getInsts] {
    set master [$inst getMaster]
    set used   [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / ([$first_core dx] * double([$first_core dy]))}]
  if {abs($utilization - 50.0) > 2.0} {
    miss [format "first floorplan utilization %.1f%%, expected 50 +/- 2" $utilization]
  } else {
    pass [format "first floorplan utilization %.1f%%" $utilization]
  }
  set aspect [expr {double([[$first_block getDieArea] dx]) / [[$first_block getDieArea] dy]}]
  if {abs($aspect - 1.6) > 0.05} {
    miss [format "die aspect %.3f, expected 1.6 with the long side east-west" $aspect]
  } else {
    pass [format "die aspect %.3f" $aspect]
  }
  odb::dbDatabase_destroy $first
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

# Ports by prefix: edge, layers, and the span of the edge in percent
set pin_rules {
  fab_*     west  {M4 M6}  {0 100}
  mem_*     east  {M4 M6}  {0 100}
  apb_*     north {M5 M7}  {0 25}
  scan_*    north {M5 M7}  {0 25}
  rst_n     north {M5 M7}  {0 25}
  presetn   north {M5 M7}  {0 25}
  pclk      north {M5 M7}  {0 25}
  clk       north {M5 M7}  {45 55}
}
set wrong 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set rule {}
  foreach {pattern edge layers span} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers $span]
      break
    }
  }
  if {$rule eq {}} {
    miss "port $name has no edge rule"
    incr wrong
    continue
  }
  lassign $rule edge layers span
  incr ports
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    miss "port $name is not placed"
    incr wrong
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set sides {}
  if {[$box xMin] <= [$die xMin]} {lappend sides west}
  if {[$box xMax] >= [$die xMax]} {lappend sides east}
  if {[$box yMax] >= [$die yMax]} {lappend sides north}
  if {[$box yMin] <= [$die yMin]} {lappend sides south}
  if {$edge ni $sides} {
    miss "port $name is on the [expr {$sides eq {} ? {inside} : [join $sides /]}] edge, expected $edge"
    incr wrong
  } elseif {$layer ni $layers} {
    miss "port $name is on $layer, expected [join $layers { or }]"
    incr wrong
  } elseif {$edge eq "north"} {
    set percent [expr {100.0 * ($x - [$die xMin]) / [$die dx]}]
    if {$percent < [lindex $span 0] || $percent > [lindex $span 1]} {
      miss [format "port %s is at %.0f%% of the north edge, expected %s to %s%%" $name $percent {*}$span]
      incr wrong
    }
  }
}
if {$wrong == 0} {
  pass "$ports ports on their edges and layers"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The placement sets every port buffer within 20 um of its pin before sizing.
# Legalization may shift it a few microns more.
set buffer_limit_um 25
set far_buffers 0
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  incr port_buffers
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set dx  [expr {max(0, max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax]))}]
  set dy  [expr {max(0, max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax]))}]
  set distance [microns [expr {$dx + $dy}]]
  if {$distance > $buffer_limit_um} {
    miss [format "port buffer %s of %s is %.1f um from its pin, limit %d um" \
      [$inst getName] [$bterm getName] $distance $buffer_limit_um]
    incr far_buffers
  }
}
if {$far_buffers == 0} {
  pass "$port_buffers port buffers within $buffer_limit_um um of their pins"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro: the core edge it must touch, allowed orientations, pin edge by
# orientation. Every macro of these kits has its signal pins on its west edge.
set macro_rules {
  fakeregfile_128x64  {north  {R0 MY}}
  fakeregfile_64x64   {south  {MX R180}}
  fakeram7_64x28      {none   {R0 MY MX R180}}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 24} {
  miss "[llength $macros] macros, expected 24"
}

set m4 [$block findTrackGrid [$tech findLayer M4]]
if {$m4 eq "NULL"} {
  miss "no M4 tracks"
  set macros {}
} else {
  set m4_tracks [$m4 getGridY]
  set m4_first  [lindex $m4_tracks 0]
  set m4_step   [expr {[lindex $m4_tracks 1] - $m4_first}]
  set m4_pitch  [microns $m4_step]
}
set halos {}
set wrong 0
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {![dict exists $macro_rules $master]} {
    miss "macro $name is a $master, which has no placement rule"
    incr wrong
    continue
  }
  lassign [dict get $macro_rules $master] edge orients
  set orient [$inst getOrient]
  if {$orient ni $orients} {
    miss "macro $name is $orient, expected [join $orients { or }]"
    incr wrong
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], expected fixed"
    incr wrong
  }

  # Edge contact, within one M4 pitch that puts the pins on tracks
  set top_gap    [microns [expr {[$core yMax] - [$box yMax]}]]
  set bottom_gap [microns [expr {[$box yMin] - [$core yMin]}]]
  if {$edge eq "north" && ($top_gap < 0.0 || $top_gap >= $m4_pitch)} {
    miss [format "macro %s is %.3f um from the north core edge" $name $top_gap]
    incr wrong
  } elseif {$edge eq "south" && ($bottom_gap < 0.0 || $bottom_gap >= $m4_pitch)} {
    miss [format "macro %s is %.3f um from the south core edge" $name $bottom_gap]
    incr wrong
  } elseif {$edge eq "none" && min($top_gap, $bottom_gap) < 10.0} {
    miss [format "macro %s is %.3f um from a core edge, expected in the middle band" $name \
      [expr {min($top_gap, $bottom_gap)}]]
    incr wrong
  }

  # Pins on M4 tracks
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_first) % $m4_step != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    miss "macro $name has $off_track pins off the M4 tracks"
    incr wrong
  }

  # The pin edge faces a channel at least 4 um wide
  set pins_east [expr {$orient in {MY R180}}]
  set reach     [expr {round(4.0 * $dbu)}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pins_east} {
      set clear [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set clear [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$clear >= 0 && $clear < $reach} {
      miss [format "macro %s faces %s across %.2f um" $name [$other getName] [microns $clear]]
      incr wrong
    }
  }

  # Halo: a blockage of this macro reaching 1 um beyond it, or to the core edge
  set halo {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $inst} {
      set halo [$blockage getBBox]
    }
  }
  set reach [expr {round(1.0 * $dbu)}]
  if {$halo eq {}} {
    miss "macro $name has no halo"
    incr wrong
  } elseif {[$halo xMin] > [$box xMin] - $reach || [$halo xMax] < [$box xMax] + $reach ||
            ([$halo yMin] > [$box yMin] - $reach && [$halo yMin] > [$core yMin]) ||
            ([$halo yMax] < [$box yMax] + $reach && [$halo yMax] < [$core yMax])} {
    miss "macro $name has a halo narrower than 1 um"
    incr wrong
  } else {
    lappend halos $halo
  }
}

# Standard cells inside a halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach halo $halos {
    if {$x >= [$halo xMin] && $x < [$halo xMax] && $y >= [$halo yMin] && $y < [$halo yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells inside macro halos"
  incr wrong
}
if {$wrong == 0 && [llength $macros] == 24} {
  pass "[llength $macros] macros on their edges, oriented, on tracks, with halos"
}

# ------------------------------------------------------------------------------
# Zone density
# ------------------------------------------------------------------------------

# The macro step records the zone edges. The east zone holds the memory port
# registers and must stay under 60% before timing repair.
set zones [odb::dbStringProperty_find $block zone_edges]
if {$zones eq "NULL"} {
  miss "no zone edges in the design"
} else {
  set edges [lmap edge [$zones getValue] {expr {round($edge * $dbu)}}]
  set names {west control lanes east}
  foreach zone $names {
    set cells($zone) 0.0
    set blocked($zone) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set centre [expr {[[$inst getBBox] xMin] + [$master getWidth] / 2}]
    for {set index 0} {$index < 4} {incr index} {
      if {$centre < [lindex $edges [expr {$index + 1}]]} {
        set zone [lindex $names $index]
        set cells($zone) [expr {$cells($zone) + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  foreach halo $halos {
    for {set index 0} {$index < 4} {incr index} {
      set left  [expr {max([$halo xMin], [lindex $edges $index])}]
      set right [expr {min([$halo xMax], [lindex $edges [expr {$index + 1}]])}]
      if {$right > $left} {
        set zone [lindex $names $index]
        set blocked($zone) [expr {$blocked($zone) + double($right - $left) * [$halo getDY]}]
      }
    }
  }
  for {set index 0} {$index < 4} {incr index} {
    set zone  [lindex $names $index]
    set width [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]
    set free  [expr {double($width) * [$core dy] - $blocked($zone)}]
    set density($zone) [expr {100.0 * $cells($zone) / $free}]
    puts [format "      zone %-8s %6.1f um wide  density %5.1f%%" $zone [microns $width] $density($zone)]
  }
  if {$density(east) > 60.0} {
    miss [format "east zone density %.1f%%, expected under 60%%" $density(east)]
  } else {
    pass [format "east zone density %.1f%%" $density(east)]
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set longest_chain 400
set first_stage   {_sync\.stage1}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Pins and ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  set nets  [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [[output $inst] getNet] ne "NULL"} {
        lappend nets [[output $inst] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Port behind an input pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return {}
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
    } else {
      return {}
    }
  }
  return {}
}

set scan_flops {}
set plain      0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    incr plain
  }
}
if {$plain > 0} {
  miss "$plain flops without scan"
}

set wrong_enable 0
foreach flop $scan_flops {
  if {[source_port [$flop findITerm SE]] ne "scan_en"} {
    incr wrong_enable
  }
}
if {$wrong_enable > 0} {
  miss "$wrong_enable scan flops with SE not on scan_en"
}

set scan_ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]
set chained    0
set unused     {}
set wrong      0
foreach port $scan_ports {
  regexp {\[([0-9]+)\]} $port -> chain
  set net   [[$block findBTerm $port] getNet]
  set flops {}
  set ends  {}
  while {1} {
    if {$net eq "NULL"} {
      break
    }
    set next {}
    foreach target [reached $net] {
      if {[$target getName] eq "scan_out\[$chain\]"} {
        lappend ends $target
      } elseif {[string match *ITerm* $target] && [[$target getMTerm] getName] eq "SI"} {
        lappend next [$target getInst]
      }
    }
    if {[llength $next] > 1} {
      miss "chain $chain forks after [llength $flops] flops"
      incr wrong
      break
    }
    if {$next eq {}} {
      break
    }
    if {[llength $flops] > 20000} {
      miss "chain $chain loops"
      incr wrong
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$flops eq {}} {
    lappend unused $chain
    continue
  }
  incr chained [llength $flops]
  if {$ends eq {}} {
    miss "chain $chain does not reach scan_out\[$chain\]"
    incr wrong
  }
  if {[llength $flops] > $longest_chain} {
    miss "chain $chain has [llength $flops] flops, more than $longest_chain"
    incr wrong
  }
  set clocks [lsort -unique [lmap flop $flops {source_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1 || $clocks eq {{}}} {
    miss "chain $chain mixes clocks [join $clocks {, }]"
    incr wrong
  }
  if {[regexp $first_stage [[lindex $flops end] getName]]} {
    miss "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
    incr wrong
  }
  set lengths($chain) [list [llength $flops] [lindex $clocks 0]]
}

if {$scan_ports eq {} || $scan_flops eq {}} {
  miss "[llength $scan_ports] scan ports and [llength $scan_flops] scan flops"
}
set needed [expr {([llength $scan_flops] + $longest_chain - 1) / $longest_chain}]
set count  [array size lengths]
if {$unused ne {}} {
  miss "scan ports without a chain: [join [lsort -integer $unused] {, }]"
} elseif {$count < $needed} {
  miss "$count chains, at least $needed needed"
}
if {$chained != [llength $scan_flops]} {
  miss "[expr {[llength $scan_flops] - $chained}] of [llength $scan_flops] scan flops are on no chain"
}
if {[llength [lsearch -all -regexp [lmap flop $scan_flops {$flop getName}] $first_stage]] == 0} {
  miss "no synchronizer first stage found by the pattern $first_stage"
}
if {$wrong == 0 && $unused eq {} && $count >= $needed && $count > 0 && $chained == [llength $scan_flops] &&
    $wrong_enable == 0} {
  set longest 0
  foreach chain [array names lengths] {
    set longest [expr {max($longest, [lindex $lengths($chain) 0])}]
  }
  pass "$count chains on [llength $scan_ports] ports, $chained flops, longest $longest, one clock each"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
  puts "Floorplan check failed: $misses misses"
  exit 1
}
puts "Floorplan check passed"
exit 0
