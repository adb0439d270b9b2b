# ------------------------------------------------------------------------------
# clock_tree_report.tcl
# Clock tree slews, latencies and power at one corner
# ------------------------------------------------------------------------------

# Inputs come from the environment:
#   AMO_ODB AMO_SPEF AMO_SDC AMO_LIBS AMO_ROOT AMO_CORNER AMO_ROLE AMO_MODE
#   AMO_REPORT AMO_PINS, and at TT optionally AMO_POWER AMO_ACTIVITY

proc fail {message} {
  puts stderr "clock_tree_report: $message"
  exit 1
}

proc input {name {kind file}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$kind eq "file"} {
    foreach path $::env($name) {
      if {![file readable $path]} {
        fail "$name: cannot read $path"
      }
    }
  }
  return $::env($name)
}

set odb_file    [input AMO_ODB]
set spef_file   [input AMO_SPEF]
set sdc_file    [input AMO_SDC]
set lib_files   [input AMO_LIBS]
set root_dir    [input AMO_ROOT]
set corner      [input AMO_CORNER value]
set role        [input AMO_ROLE value]
set mode        [input AMO_MODE value]
set report_file [input AMO_REPORT value]
set pins_file   [input AMO_PINS value]
set power_file    [expr {[info exists ::env(AMO_POWER)] ? [input AMO_POWER] : ""}]
set activity_file [expr {[info exists ::env(AMO_ACTIVITY)] ? [input AMO_ACTIVITY] : ""}]

if {[catch {

# ------------------------------------------------------------------------------
# Corner, read as sign-off reads it
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $lib_files {
  read_liberty $lib
}
read_db $odb_file

proc load_spef {file} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef $file
  sta::set_path_divider /
}
load_spef $spef_file

# The SDC measures the mean arrival for its port budgets, so the tree counts
# as built and the corner variables are set before it is read.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root_dir
source $sdc_file
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asked for an arrival keeps each net's reduced model, so the
# parasitics are read again as sign-off does.
load_spef $spef_file
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ------------------------------------------------------------------------------
# Wire of a net by layer
# ------------------------------------------------------------------------------

proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                     $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr lengths [[$decoder getLayer] getName] \
          [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

# Every net reached from a clock source through cells whose output still
# carries the clock. Cells stopping the clock are its sinks.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "timer has no pin $name"
  }
  return $pin
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[string match ICG* $master]} { return icg }
  if {[string match clkload* [$inst getName]]} { return dummy }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[string match *MUX* $master]} { return mux }
  return logic
}

set nets {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set net [$block findNet [get_full_name $source]]
    dict set nets $net [list clock [get_name $clock] level 0 root [$net getName] parent ""]
  }
}
set queue [dict keys $nets]
set sinks {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set info [dict get $nets $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    set carried {}
    if {$kind ni {macro dummy}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [sta_pin $output]]} {
          lappend carried $output
        }
      }
    }
    if {![llength $carried]} {
      if {$kind eq "dummy"} { set sink dummy } elseif {$kind eq "macro"} { set sink macro } else { set sink register }
      lappend sinks [list $iterm $sink $net]
      continue
    }
    foreach output $carried {
      set below [$output getNet]
      if {[dict exists $nets $below]} {
        continue
      }
      set root [dict get $info root]
      if {$kind eq "icg"} {
        set root [$inst getName]
      }
      dict set nets $below [list clock [dict get $info clock] level [expr {[dict get $info level] + 1}] root $root \
                              parent $net]
      lappend queue $below
    }
  }
}

# ------------------------------------------------------------------------------
# Net figures and groups
# ------------------------------------------------------------------------------

proc tree_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::nets_by_input $iterm]} {
      incr count
    }
  }
  return $count
}

set ::nets_by_input [dict create]
dict for {net info} $nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [$iterm getNet]]} {
        dict set ::nets_by_input $iterm 1
      }
    }
  }
}

# A group follows the net's name and gating root. The port leaves are the
# leaf nets under a clkbuf_port buffer.
proc net_group {net info} {
  set name [$net getName]
  if {[dict get $info clock] eq "pclk"} { return pclk }
  if {[string match clknet_macro* $name]} { return macro }
  set parent [dict get $info parent]
  if {[string match clknet_port_* $name] || ($parent ne "" && [string match clknet_port_* [$parent getName]])} {
    return port
  }
  if {[string match u_egress.g_line* [dict get $info root]]} { return egress }
  return register
}

set net_rows [dict create]
dict for {net info} $nets {
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "[$net getName] (port)" : [[$driver getInst] getName]}]
  set driver_cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set layers [wire_layers $net]
  set length 0
  dict for {layer value} $layers { incr length $value }
  set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  set tree [tree_loads $net]
  set sta_net [sta::find_net [$net getName]]
  set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set pin_cap  [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  set kind [expr {$tree >= 4 ? "upper" : ($tree == $loads ? "trunk" : "leaf")}]
  dict set net_rows $net [list group [net_group $net $info] driver $driver_name cell $driver_cell fanout $loads \
    tree_loads $tree length [expr {double($length) / $dbu}] layers $layers wire_cap $wire_cap pin_cap $pin_cap \
    kind $kind {*}$info]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ps {value} { format %.1f $value }

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set pins {}
set pin_out [open $pins_file w]
puts $pin_out [join {pin direction kind cell net group level net_kind driver driver_cell fanout length_um slew_ps} \t]
proc add_pin {iterm direction kind net} {
  set row [dict get $::net_rows $net]
  set pin [sta_pin $iterm]
  set slew [pin_slew $pin]
  set name [get_full_name $pin]
  lappend ::pins [list $name $direction $kind $net $slew]
  puts $::pin_out [join [list $name $direction $kind [[[$iterm getInst] getMaster] getName] [$net getName] \
    [dict get $row group] [dict get $row level] [dict get $row kind] [dict get $row driver] [dict get $row cell] \
    [dict get $row fanout] [format %.1f [dict get $row length]] [ps $slew]] \t]
}

dict for {net info} $nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    add_pin $driver output [cell_kind [$driver getInst]] $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::nets_by_input $iterm]} {
      add_pin $iterm input [cell_kind [$iterm getInst]] $net
    }
  }
}
foreach sink $sinks {
  lassign $sink iterm kind net
  add_pin $iterm input $kind $net
}
close $pin_out
if {[llength $pins] < 1000} {
  fail "only [llength $pins] clock pins found"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $report_file w]
puts $out "# Clock tree at $corner, mode $mode"
puts $out ""
puts $out [format "%d clock nets, %d pins, %d sinks" [dict size $nets] [llength $pins] [llength $sinks]]

proc net_of {name} { return [[ord::get_db_block] findNet $name] }

puts $out "\n## Worst 30 pins\n"
puts $out [format "%-8s %-6s %-8s %-5s %-6s %-6s %-3s %-8s %-60s %-30s %s" slew_ps dir kind group level fanout tree \
  length pin driver net]
set ranked [lsort -real -decreasing -index 4 $pins]
foreach entry [lrange $ranked 0 29] {
  lassign $entry name direction kind net slew
  set row [dict get $net_rows $net]
  puts $out [format "%-8s %-6s %-8s %-5s %-6s %-6s %-3s %-8s %-60s %-30s %s" [ps $slew] $direction $kind \
    [dict get $row group] [dict get $row level] [dict get $row fanout] [dict get $row tree_loads] \
    [format %.1f [dict get $row length]] $name "[dict get $row driver] [dict get $row cell]" [$net getName]]
}

puts $out "\n## Slew histogram (pins, 10 ps bins)\n"
set bins [dict create]
foreach entry $pins {
  dict incr bins [expr {int([lindex $entry 4] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts $out [format "%4d-%-4d %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

proc worst_by {key_proc title} {
  set worst [dict create]
  foreach entry $::pins {
    set key [$key_proc $entry]
    if {![dict exists $worst $key] || [lindex $entry 4] > [lindex [dict get $worst $key] 4]} {
      dict set worst $key $entry
    }
    dict incr ::counted $key
  }
  puts $::out "\n## Worst pin by $title\n"
  puts $::out [format "%-22s %7s %8s %-60s %s" $title pins slew_ps pin net]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] name direction kind net slew
    puts $::out [format "%-22s %7d %8s %-60s %s" $key [dict get $::counted $key] [ps $slew] $name [$net getName]]
  }
  set ::counted [dict create]
}
set ::counted [dict create]
proc by_level {entry} {
  set row [dict get $::net_rows [lindex $entry 3]]
  return "[dict get $row clock] [format %02d [dict get $row level]]"
}
proc by_group {entry} { dict get $::net_rows [lindex $entry 3] group }
proc by_group_kind {entry} {
  set row [dict get $::net_rows [lindex $entry 3]]
  return "[dict get $row group] [dict get $row kind]"
}
worst_by by_level level
worst_by by_group group
worst_by by_group_kind "group net_kind"

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Latency of each sink's active edge, early and late, with the clock edge
# taken off. A dummy load has no active edge and is left out.
proc sink_latency {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  return $found
}

set latencies [dict create]
foreach sink $sinks {
  lassign $sink iterm kind net
  if {$kind eq "dummy"} {
    continue
  }
  set pin [sta_pin $iterm]
  set early [sink_latency $pin min]
  set late  [sink_latency $pin max]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set row [dict get $net_rows $net]
  set group [dict get $row group]
  if {$kind eq "macro"} {
    set group macro
  }
  dict lappend latencies "[dict get $row clock] $group" [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
  dict lappend latencies "[dict get $row clock] all" [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
}
if {![dict size $latencies]} {
  fail "no sink latency found"
}
puts $out "\n## Insertion delay and skew (ps; early = min corner arrival, late = max)\n"
puts $out [format "%-16s %6s %9s %9s %9s %9s %9s %9s" group sinks early_min late_min late_mean late_max skew_late \
  skew_hold]
foreach key [lsort [dict keys $latencies]] {
  set values [dict get $latencies $key]
  set earlies [lmap value $values { lindex $value 0 }]
  set lates   [lmap value $values { lindex $value 1 }]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set late_max [tcl::mathfunc::max {*}$lates]
  set early_min [tcl::mathfunc::min {*}$earlies]
  puts $out [format "%-16s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $key [llength $values] $early_min \
    [tcl::mathfunc::min {*}$lates] $mean $late_max [expr {$late_max - [tcl::mathfunc::min {*}$lates]}] \
    [expr {$late_max - $early_min}]]
}

# ------------------------------------------------------------------------------
# Upper nets of the egress line trees
# ------------------------------------------------------------------------------

puts $out "\n## Upper nets of the egress line trees\n"
puts $out [format "%-48s %-24s %5s %6s %8s %8s %8s %8s %8s  %s" net driver loads tree wire_um wire_fF pin_fF \
  drv_slew max_slew layers_um]
dict for {net row} $net_rows {
  if {[dict get $row group] ne "egress" || [dict get $row kind] ne "upper"} {
    continue
  }
  set driver [$net getFirstOutput]
  set driver_slew [pin_slew [sta_pin $driver]]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew [sta_pin $iterm]])}]
    }
  }
  set layers {}
  foreach layer [lsort [dict keys [dict get $row layers]]] {
    lappend layers "$layer=[format %.1f [expr {double([dict get $row layers $layer]) / $dbu}]]"
  }
  puts $out [format "%-48s %-24s %5d %6d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" [$net getName] [dict get $row cell] \
    [dict get $row fanout] [dict get $row tree_loads] [dict get $row length] [dict get $row wire_cap] \
    [dict get $row pin_cap] $driver_slew $worst [join $layers " "]]
}

# ------------------------------------------------------------------------------
# Power by tree level
# ------------------------------------------------------------------------------

if {$power_file ne ""} {
  set power [dict create]
  set stream [open $power_file]
  set header [split [gets $stream] \t]
  if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    fail "unexpected header in $power_file: $header"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lrange $fields 2 4]
  }
  close $stream

  if {$activity_file ne ""} {
    namespace eval ::so {}
    source $activity_file
  }

  # A tree cell is counted at the level of the net it drives, a sink at the
  # level of its clock net plus one. Sink power is the whole instance's.
  set levels [dict create]
  proc add_power {key name} {
    set name [string map {\\ {}} $name]
    if {![dict exists $::power $name]} {
      incr ::missing
      return
    }
    lassign [dict get $::power $name] internal switching leakage
    dict incr ::level_count $key
    foreach field {internal switching leakage} value [list $internal $switching $leakage] {
      dict set ::levels $key $field [expr {([dict exists $::levels $key $field] ? [dict get $::levels $key $field] : 0) + $value}]
    }
  }
  set ::missing 0
  set ::level_count [dict create]
  set toggles [dict create]
  dict for {net row} $net_rows {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set key "[dict get $row clock] [format %02d [dict get $row level]] tree"
    add_power $key [[$driver getInst] getName]
    set pin_name [string map {\\ {}} "[[$driver getInst] getName].[[$driver getMTerm] getName]"]
    if {[info exists ::so::activity($pin_name)]} {
      dict lappend toggles $key [lindex $::so::activity($pin_name) 0]
    }
  }
  set counted_sinks [dict create]
  foreach sink $sinks {
    lassign $sink iterm kind net
    set row [dict get $net_rows $net]
    # A macro with two clock pins is counted once
    if {[dict exists $counted_sinks [$iterm getInst]]} {
      continue
    }
    dict set counted_sinks [$iterm getInst] 1
    add_power "[dict get $row clock] [format %02d [expr {[dict get $row level] + 1}]] $kind" [[$iterm getInst] getName]
  }
  puts $out "\n## Power by level at $corner (mW; tree cells by driven net, sinks as whole instances)\n"
  puts $out [format "%-24s %6s %10s %10s %10s %10s %14s" "clock level kind" cells internal switching leakage total \
    toggle_per_ns]
  set sums [dict create]
  foreach key [lsort [dict keys $levels]] {
    set internal  [expr {[dict get $levels $key internal] * 1e3}]
    set switching [expr {[dict get $levels $key switching] * 1e3}]
    set leakage   [expr {[dict get $levels $key leakage] * 1e3}]
    set rate ""
    if {[dict exists $toggles $key]} {
      set rates [dict get $toggles $key]
      set rate [format %.3f [expr {[tcl::mathop::+ {*}$rates] / [llength $rates] * 1e-9}]]
    }
    puts $out [format "%-24s %6d %10.4f %10.4f %10.4f %10.4f %14s" $key [dict get $::level_count $key] $internal \
      $switching $leakage [expr {$internal + $switching + $leakage}] $rate]
    set kind [lindex $key 2]
    dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0) + $internal + $switching + $leakage}]
  }
  dict for {kind total} $sums {
    puts $out [format "total %-18s %.4f mW" $kind $total]
  }
  puts $out "instances without a power figure: $::missing"
}

close $out

} message]} {
  fail "$message\n$::errorInfo"
}
puts "clock_tree_report: wrote $report_file and $pins_file"
