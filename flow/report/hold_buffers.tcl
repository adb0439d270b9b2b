# ------------------------------------------------------------------------------
# hold_buffers.tcl
# Hold buffers with their stage, endpoints and slack
# ------------------------------------------------------------------------------

# Inputs come from the environment:
#   AMO_ODB AMO_SPEF AMO_SDC AMO_LIBS AMO_ROOT AMO_CORNER AMO_ROLE AMO_MODE
#   AMO_BUFFERS AMO_ENDS, and optionally AMO_STAGES ("label=odb ..." in flow order)

proc fail {message} {
  puts stderr "hold_buffers: $message"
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

set odb_file     [input AMO_ODB]
set spef_file    [input AMO_SPEF]
set sdc_file     [input AMO_SDC]
set lib_files    [input AMO_LIBS]
set root_dir     [input AMO_ROOT]
set corner       [input AMO_CORNER value]
set role         [input AMO_ROLE value]
set mode         [input AMO_MODE value]
set buffers_file [input AMO_BUFFERS value]
set ends_file    [input AMO_ENDS value]
set stages {}
if {[info exists ::env(AMO_STAGES)]} {
  foreach entry $::env(AMO_STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> label path] || ![file readable $path]} {
      fail "AMO_STAGES: bad entry $entry"
    }
    lappend stages $label $path
  }
}

# repair_timing -hold names its buffers hold<N>, and the flow's own timing
# edits name theirs hold_edit_<N>
proc is_hold {name} {
  return [regexp {^hold(_edit_)?[0-9]+$} $name]
}

if {[catch {

# ------------------------------------------------------------------------------
# Stage that first holds each buffer
# ------------------------------------------------------------------------------

set first [dict create]
foreach {label path} $stages {
  set stage_db [odb::dbDatabase_create]
  odb::read_db $stage_db $path
  set count 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![is_hold $name]} {
      continue
    }
    incr count
    if {![dict exists $first $name]} {
      dict set first $name [list $label [[$inst getMaster] getName]]
    }
  }
  odb::dbDatabase_destroy $stage_db
  puts "hold_buffers: $label holds $count hold buffers"
}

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
load_spef $spef_file
sta::worst_slack_cmd min

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Structure around each buffer
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads reached through buffers: register, macro or logic pins and ports
proc endpoints {inst} {
  set found {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lappend found [iterm_name $iterm]
      }
    }
  }
  return $found
}

# First driver ahead of the buffer chain that is no buffer
proc source_of {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [iterm_name $driver]
    }
  }
  return deep
}

set hold_insts [dict create]
set served [dict create]
set out [open $buffers_file w]
puts $out [join {buffer master first_stage first_master source endpoints} \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold $name]} {
    continue
  }
  dict set hold_insts $name 1
  set ends [endpoints $inst]
  foreach end $ends {
    dict set served [string map {\\ {}} [regsub {^port:} $end {}]] 1
  }
  lassign [expr {[dict exists $first $name] ? [dict get $first $name] : {- -}}] stage stage_master
  puts $out [join [list $name [[$inst getMaster] getName] $stage $stage_master [source_of $inst] [join $ends ,]] \t]
}
close $out
if {[dict size $hold_insts] == 0} {
  fail "no hold buffer in $odb_file"
}
if {[llength $stages] && [dict size $first] == 0} {
  fail "no hold buffer in any stage database"
}

# ------------------------------------------------------------------------------
# Worst hold path to each served endpoint
# ------------------------------------------------------------------------------

# Clock pin of the instance of a timer pin, as an odb pin
proc clock_iterm {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  foreach name {CLK clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Clock latency of a clock pin on its active edge, clock edge taken off
proc latency {iterm side} {
  set pin [sta::find_pin [iterm_name $iterm]]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "timer has no pin [iterm_name $iterm]"
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  return [expr {$found eq "" ? "-" : [format %.2f [expr {$found * 1e12}]]}]
}

proc clock_net {iterm} {
  return [expr {$iterm eq "" || [$iterm getNet] eq "NULL" ? "-" : [string map {\\ {}} [[$iterm getNet] getName]]}]
}

set path_ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $path_ends] < 1000} {
  fail "only [llength $path_ends] hold path ends found"
}
set out [open $ends_file w]
puts $out [join {endpoint slack_ps startpoint launch_net capture_net launch_ps capture_ps skew_ps hold_cells hold_delay_ps} \t]
set written 0
foreach path_end $path_ends {
  set end_pin [get_full_name [$path_end pin]]
  if {![dict exists $served $end_pin]} {
    continue
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]

  set cells 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [sta::pin_direction $pin] eq "output"} {
      set inst_name [get_full_name [$pin instance]]
      if {[dict exists $hold_insts $inst_name]} {
        incr cells
        set delay [expr {$delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }

  set launch_iterm  [expr {[$start is_top_level_port] ? "" : [clock_iterm $start]}]
  set capture_iterm [clock_iterm [$path_end pin]]
  set launch  [expr {$launch_iterm eq "" ? "-" : [latency $launch_iterm min]}]
  set capture [expr {$capture_iterm eq "" ? "-" : [latency $capture_iterm max]}]
  set skew [expr {$launch ne "-" && $capture ne "-" ? [format %.2f [expr {$capture - $launch}]] : "-"}]
  puts $out [join [list $end_pin [format %.2f $slack] $start_name [clock_net $launch_iterm] [clock_net $capture_iterm] \
    $launch $capture $skew $cells [format %.2f $delay]] \t]
  incr written
}
close $out
puts "hold_buffers: [dict size $hold_insts] hold buffers, [dict size $served] served pins, $written timed at $corner $mode"

} message]} {
  fail "$message\n$::errorInfo"
}
