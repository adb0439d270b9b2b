# ------------------------------------------------------------------------------
# check_stage_margins.tcl
# Setup margin of each stage against the next stage's loss
# ------------------------------------------------------------------------------

package require json

foreach setting {CHECK_LOGS CHECK_REPORT} {
  if {![info exists ::env($setting)]} {
    puts "MISS  $setting is not set"
    exit 1
  }
}
set logs   $::env(CHECK_LOGS)
set extras [expr {[info exists ::env(CHECK_METRICS)] ? $::env(CHECK_METRICS) : ""}]

# ------------------------------------------------------------------------------
# Metrics
# ------------------------------------------------------------------------------

# A figure measured outside the flow (CHECK_METRICS) is read last, so it wins
# over the flow's own record of the same key.
set metrics [dict create]
foreach file [concat [lsort [glob -nocomplain -directory $logs *.json]] $extras] {
  if {![file exists $file]} {
    puts "MISS  metrics file $file not found"
    exit 1
  }
  set channel [open $file]
  set record [json::json2dict [read $channel]]
  close $channel
  dict for {key value} $record {
    dict set metrics $key [list $value [file tail $file]]
  }
}

# ------------------------------------------------------------------------------
# Setup WNS at the end of each stage
# ------------------------------------------------------------------------------

set stages {
  place detailedplace__timing__setup__ws PLACE
  cts   cts__timing__setup__ws           CTS
  grt   globalroute__timing__setup__ws   GRT
  route detailedroute__timing__setup__ws ROUTE
  final finish__timing__setup__ws        FINAL
}

set wns    [dict create]
set source [dict create]
foreach {stage key prefix} $stages {
  if {[dict exists $metrics $key] && [string is double -strict [lindex [dict get $metrics $key] 0]]} {
    dict set wns    $stage [lindex [dict get $metrics $key] 0]
    dict set source $stage [lindex [dict get $metrics $key] 1]
  }
}

# The flow records a stage's metrics before its closing hook, and here the
# hooks after placement, the tree and global routing repair or edit timing. Each
# prints the slack once it is done, so its last such line stands for the end of
# the stage.
foreach {stage log} {place 3_5_place_dp.log cts 4_1_cts.log grt 5_1_grt.log} {
  set log [file join $logs $log]
  if {![file exists $log]} {
    continue
  }
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^worst slack max (\S+)} $line -> value] && [string is double -strict $value]} {
      dict set wns    $stage $value
      dict set source $stage [file tail $log]
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Margins against losses
# ------------------------------------------------------------------------------

proc stage_margin {prefix} {
  foreach name [list ${prefix}_SETUP_SLACK_MARGIN SETUP_SLACK_MARGIN] {
    if {[info exists ::env($name)] && [string is double -strict $::env($name)]} {
      return [list $::env($name) $name]
    }
  }
  return {}
}

proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  return "-"
}

set misses 0
set notes  {}
set lines  {}
lappend lines [format "%-6s %10s %10s %10s  %-6s %-26s %s" \
                 stage wns_ps margin_ps loss_ps result margin_from wns_from]
set order [lmap {stage key prefix} $stages {set stage}]
for {set index 0} {$index < [llength $order]} {incr index} {
  set stage   [lindex $order $index]
  set next    [lindex $order [expr {$index + 1}]]
  set prefix  [lindex $stages [expr {3 * $index + 2}]]
  set value   [expr {[dict exists $wns $stage] ? [dict get $wns $stage] : ""}]
  set from    [expr {[dict exists $source $stage] ? [dict get $source $stage] : "-"}]
  set setting [stage_margin $prefix]
  set margin  [lindex $setting 0]
  set loss    ""
  set result  "-"
  if {$value eq ""} {
    lappend notes "MISS  no setup WNS for $stage ([lindex $stages [expr {3 * $index + 1}]])"
    set result MISS
  } elseif {$next ne "" && [dict exists $wns $next]} {
    set loss [expr {max(0.0, $value - [dict get $wns $next])}]
  }
  if {$next ne "" && $result ne "MISS"} {
    if {$setting eq ""} {
      lappend notes "MISS  no setup margin for $stage (${prefix}_SETUP_SLACK_MARGIN or SETUP_SLACK_MARGIN)"
      set result MISS
    } elseif {$loss eq ""} {
      set result MISS
    } else {
      set result [expr {$margin >= $loss ? "ok" : "MISS"}]
    }
  }
  if {$result eq "MISS"} {
    incr misses
  }
  if {$next eq ""} {
    set margin  ""
    set setting {"" -}
  }
  lappend lines [format "%-6s %10s %10s %10s  %-6s %-26s %s" $stage [figure $value] \
                   [figure $margin] [figure $loss] $result [lindex $setting 1] $from]
}
lappend lines {*}$notes
if {$misses > 0} {
  lappend lines "MISS  $misses stages fail: each margin must cover the next stage's setup loss"
} else {
  lappend lines "ok    every stage margin covers the next stage's setup loss"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(CHECK_REPORT)]
set channel [open $::env(CHECK_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {$misses > 0}]
