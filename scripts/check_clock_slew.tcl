# ------------------------------------------------------------------------------
# check_clock_slew.tcl
# Clock-tree slew against the SDC's clock-path limit
# ------------------------------------------------------------------------------

# One session times one corner in both modes, inside the flow's make, which
# gives the platform and the Liberty of every corner.
foreach setting {CHECK_DESIGN CHECK_CORNER CHECK_SDC_FUNC CHECK_SDC_SHIFT CHECK_REPORT} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    puts "MISS  $setting is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set corner_libs {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $corner_libs $corner]} {
  puts "MISS  corner $corner is none of [dict keys $corner_libs] (CHECK_CORNER)"
  exit 1
}
if {[info exists ::env(CHECK_SPEF_$corner)] && $::env(CHECK_SPEF_$corner) ne ""} {
  set spef $::env(CHECK_SPEF_$corner)
} elseif {[info exists ::env(CHECK_SPEF_DIR)] && $::env(CHECK_SPEF_DIR) ne ""} {
  set spef [file join $::env(CHECK_SPEF_DIR) $corner.spef]
} else {
  puts "MISS  no SPEF for $corner (CHECK_SPEF_$corner or CHECK_SPEF_DIR)"
  exit 1
}
set modes [dict create func $::env(CHECK_SDC_FUNC) shift $::env(CHECK_SDC_SHIFT)]
foreach path [concat $::env(CHECK_DESIGN) $spef [dict values $modes]] {
  if {![file exists $path]} {
    puts "MISS  $path not found"
    exit 1
  }
}
set report_dir $::env(CHECK_REPORT)
file mkdir $report_dir
set worst_count 50

# ------------------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------------------

suppress_message STA 1212
set libs [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)]
foreach lib $libs {
  read_liberty $lib
}

if {[file extension $::env(CHECK_DESIGN)] eq ".v"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(CHECK_DESIGN)
  link_design $::env(CHECK_TOP)
} else {
  read_db $::env(CHECK_DESIGN)
}
puts "Design      $::env(CHECK_DESIGN)"
puts "Corner      $corner"

# ------------------------------------------------------------------------------
# Modes and parasitics
# ------------------------------------------------------------------------------

# Each mode is a scene of its own on the corner's Liberty and the one SPEF,
# so that both modes share a single read of the parasitics.
dict for {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  puts [format "%-12s%s" "SDC $mode" $sdc]
}
read_spef -name $corner $spef
puts "Parasitics  $spef"
dict for {mode sdc} $modes {
  define_scene ${corner}_$mode -mode $mode -liberty $libs -spef $corner
}
dict for {mode sdc} $modes {
  sta::set_cmd_scene ${corner}_$mode
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Clock-path limit of each mode
# ------------------------------------------------------------------------------

# OpenSTA keeps the clock-path slew limit without a getter, so it is read back
# from the mode's constraints as the timer holds them.
set limits [dict create]
set misses {}
dict for {mode sdc} $modes {
  sta::set_cmd_scene ${corner}_$mode
  set written [file join $report_dir clock_slew_${mode}_$corner.sdc]
  write_sdc $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  set pattern {set_max_transition\s+-clock_path\s+(?:-rise\s+|-fall\s+)?([0-9.eE+-]+)\s+\[get_clocks\s+\{([^\}]*)\}\]}
  foreach {match value names} [regexp -all -inline $pattern $text] {
    set limit_ps [expr {[sta::time_ui_sta $value] * 1e12}]
    foreach name $names {
      if {![dict exists $limits $mode $name] || $limit_ps < [dict get $limits $mode $name]} {
        dict set limits $mode $name $limit_ps
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $mode $name]} {
      lappend misses "MISS  no set_max_transition -clock_path for clock $name in $mode ($sdc)"
    }
  }
  if {[llength [all_clocks]] == 0} {
    lappend misses "MISS  no clock in $mode ($sdc)"
  }
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# The tree is traced from each clock's source along wires and cell arcs, as
# far as the mode's case analysis lets the clock through. A pin with a
# clock-to-output arc or a timing check, through which the clock goes no
# further, is a sink (register, macro or latch).
proc trace_clock {clock} {
  set name    [get_name $clock]
  set visited [dict create]
  set sinks   0
  set queue   [$clock sources]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set pin_name [get_full_name $pin]
    if {[dict exists $visited $pin_name]} {
      continue
    }
    dict set visited $pin_name $pin
    set checked 0
    set passed  0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q" setup hold recovery removal}} {
          set checked 1
        } elseif {$role in {wire combinational}} {
          set next [$edge to_pin]
          if {$name in [lmap reached [get_property $next clocks] {get_name $reached}]} {
            lappend queue $next
            set passed 1
          }
        }
      }
      $edges finish
    }
    # A clock gate's clock pin also checks its enable, but the clock goes on
    if {$checked && !$passed} {
      incr sinks
    }
  }
  return [list $visited $sinks]
}

# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

set rows  {}
set lines {}
dict for {mode sdc} $modes {
  set scene_name ${corner}_$mode
  sta::set_cmd_scene $scene_name
  set scene [sta::find_scene $scene_name]

  # Pins of every clock, each with the tightest limit of the clocks on it
  set pins      [dict create]
  set pin_limit [dict create]
  set summary   {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [trace_clock $clock] visited sinks
    lappend summary "$name [dict size $visited] pins, $sinks sinks"
    if {$sinks == 0} {
      lappend misses "MISS  clock $name reaches no register or macro clock pin in $mode at $corner"
    }
    dict for {pin_name pin} $visited {
      dict set pins $pin_name $pin
      if {![dict exists $limits $mode $name]} {
        continue
      }
      set limit [dict get $limits $mode $name]
      if {![dict exists $pin_limit $pin_name] || $limit < [dict get $pin_limit $pin_name]} {
        dict set pin_limit $pin_name $limit
      }
    }
  }

  set read    {}
  set no_slew {}
  dict for {pin_name pin} $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [string trim [$vertex slew_scenes_string $edge $scene max 0 3]]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
    if {$slew <= 0.0} {
      lappend no_slew $pin_name
      continue
    }
    set limit [expr {[dict exists $pin_limit $pin_name] ? [format %g [dict get $pin_limit $pin_name]] : "none"}]
    lappend read [list $pin_name $slew $limit]
    lappend rows [list $mode $corner $pin_name $slew $limit]
  }

  set limit_text [join [lmap limit [lsort -unique -real [dict values $pin_limit]] {format %g $limit}] /]
  set over [lsort -real -decreasing -index 1 [lmap row $read {
    if {[lindex $row 2] ne "none" && [lindex $row 1] > [lindex $row 2]} { set row } else { continue }
  }]]
  lappend lines ""
  lappend lines "Mode $mode at $corner: [join $summary {; }]"
  lappend lines [format "%-28s %10d" "clock pins read" [llength $read]]
  lappend lines [format "%-28s %10s" "limit (ps)" [expr {$limit_text eq "" ? "none" : $limit_text}]]
  if {[llength $read] > 0} {
    set worst [lindex [lsort -real -decreasing -index 1 $read] 0]
    lappend lines [format "%-28s %10.1f  %s" "worst slew (ps)" [lindex $worst 1] [lindex $worst 0]]
  }
  lappend lines [format "%-28s %10d" "pins over the limit" [llength $over]]
  foreach row [lrange $over 0 [expr {$worst_count - 1}]] {
    lassign $row pin_name slew limit
    lappend lines [format "  %9.1f ps  (limit %g)  %s" $slew $limit $pin_name]
  }
  if {[llength $over] > $worst_count} {
    lappend lines "  ... [expr {[llength $over] - $worst_count}] more in the TSV"
  }

  foreach pin_name [lrange $no_slew 0 9] {
    lappend misses "MISS  clock pin $pin_name has no slew in $mode at $corner"
  }
  if {[llength $no_slew] > 10} {
    lappend misses "MISS  [llength $no_slew] clock pins in all have no slew in $mode at $corner"
  }
  if {[llength $read] == 0} {
    lappend misses "MISS  no clock pin read in $mode at $corner"
  }
  if {[llength $over] > 0} {
    lappend misses "MISS  [llength $over] clock pins over the $limit_text ps limit in $mode at $corner"
  } elseif {[llength $read] > 0 && $limit_text ne ""} {
    lappend lines "ok    [llength $read] clock pins within the $limit_text ps limit in $mode at $corner"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lappend lines ""
lappend lines {*}$misses
puts [join $lines "\n"]

set tsv [file join $report_dir clock_slew_$corner.tsv]
set channel [open $tsv w]
puts $channel [join {mode corner pin slew_ps limit_ps} "\t"]
foreach row $rows {
  lassign $row mode row_corner pin_name slew limit
  puts $channel [join [list $mode $row_corner $pin_name [format %.3f $slew] $limit] "\t"]
}
close $channel

set channel [open [file join $report_dir clock_slew_$corner.txt] w]
puts $channel [join $lines "\n"]
close $channel
puts "Pins        $tsv"
exit [expr {[llength $misses] > 0}]
