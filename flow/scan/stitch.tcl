# ------------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by placement, one clock per chain
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the values that the
# procedures below share are declared global.
global block

set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]
set longest_chain  400
set band_height    5.4
set first_stage    {_sync\.stage1}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set net [[lindex [inputs $inst] 0] getNet]
    } else {
      utl::error FLW 941 "Clock of [[$iterm getInst] getName] passes [$inst getName] ([[$inst getMaster] getName])."
    }
  }
  utl::error FLW 942 "Clock of [[$iterm getInst] getName] has no source."
}

# Net that an input port's loads hang on, past the port buffer if there is one
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set loads [$net getITerms]
  }

  # The RTL leaves the scan inputs unread, so they have no port buffer yet. A
  # chain that needed no hold buffer then met its port directly (run P22).
  if {$net eq [$bterm getNet] && [llength $loads] == 0} {
    set net [port_buffer $bterm $net]
  }
  return $net
}

# Buffer at a port for a net that would otherwise meet it directly. The buffer
# stands at the pin, inside the core, and the placer legalizes it.
proc port_buffer {port net} {
  global block
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name   [string map {[ _ ] {}} [$port getName]]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set core   [$block getCoreArea]
  set pin    [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# The RTL ties each scan output low. Walk back from the port through buffers to
# the tie cell, hand its load to the chain, and remove the tie.
proc drive_output {name net} {
  global block
  set load [$block findBTerm $name]
  set tied [$load getNet]
  while {1} {
    set source [driver $tied]
    if {$source eq "NULL"} {
      utl::error FLW 943 "$name has no driver to replace."
    }
    set inst [$source getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      break
    }
    if {![is_buffer $inst]} {
      utl::error FLW 944 "$name is driven by [$inst getName], not by the tie of the RTL."
    }
    set load [lindex [inputs $inst] 0]
    set tied [$load getNet]
  }
  set port [$block findBTerm $name]
  if {$load eq $port} {
    set net [port_buffer $port $net]
  }
  $load disconnect
  $load connect $net
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
  }
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

set core_bottom [[$block getCoreArea] yMin]
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    utl::error FLW 945 "[$inst getName] is clocked on the falling edge and needs a chain of its own."
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set band [expr {($y - $core_bottom) / round($band_height * $dbu)}]
  lappend domain_flops($clock) [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------

# Every domain gets the fewest chains that keep it within 400 flops, and the
# ports left over go one by one to the domain whose chains are longest.
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set domains [lmap pair [lsort -integer -index 0 [lmap domain [array names domain_flops] {
  list [llength $domain_flops($domain)] $domain
}]] {lindex $pair 1}]
set used 0
foreach domain $domains {
  set chains($domain) [expr {([llength $domain_flops($domain)] + $longest_chain - 1) / $longest_chain}]
  incr used $chains($domain)
}
if {$used > $ports} {
  utl::error FLW 946 "$used chains of at most $longest_chain flops are needed and there are $ports scan ports."
}
for {} {$used < $ports} {incr used} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {double([llength $domain_flops($domain)]) / $chains($domain) >
        double([llength $domain_flops($longest)]) / $chains($longest)} {
      set longest $domain
    }
  }
  incr chains($longest)
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The snake runs east and west in alternate bands of 5.4 um from the north edge
# down, and each domain's snake is cut into chains of equal length. A chain that
# would end on the first stage of a synchronizer ends on its last other flop.
set scan_enable [port_net scan_en]
set report      {}
set chain       0
foreach domain $domains {
  set ordered [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $domain_flops($domain)]]
  set snake   [lmap entry $ordered {lindex $entry 2}]

  set count [llength $snake]
  for {set part 0} {$part < $chains($domain)} {incr part} {
    set flops [lrange $snake [expr {$part * $count / $chains($domain)}] \
      [expr {($part + 1) * $count / $chains($domain) - 1}]]
    set last [llength $flops]
    while {[incr last -1] >= 0 && [regexp $first_stage [[lindex $flops $last] getName]]} {}
    if {$last < 0} {
      utl::error FLW 947 "Chain $chain holds synchronizer first stages only."
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set net [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net    [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
        $output connect $net
      }
    }
    drive_output "scan_out\[$chain\]" $net

    lappend report [format "%3d  %-5s %4d  %s  %s" $chain $domain [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
}

puts "Scan chains: $chain on $ports ports, at most $longest_chain flops each"
puts "Chain Clock Flops First and last flop"
puts [join $report \n]

# ------------------------------------------------------------------------------
# Scan-enable tree
# ------------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/scan/enable_tree.tcl
