# ------------------------------------------------------------------------------
# power_classes.tcl
# Per-instance workload power and clock network of a block
# ------------------------------------------------------------------------------

proc fail {message} {
  puts "ERROR $message"
  exit 1
}

foreach name {POWER_LIBERTY POWER_ODB POWER_SPEF POWER_SDC POWER_SAIF POWER_SAIF_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach path [list {*}$::env(POWER_LIBERTY) $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) \
                $::env(POWER_SAIF) $::env(POWER_OUT)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
set out $::env(POWER_OUT)

# ------------------------------------------------------------------------------
# Design, parasitics, constraints
# ------------------------------------------------------------------------------

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.rpt
report_activity_annotation -report_unannotated > $out/unannotated.rpt
report_power -digits 6 > $out/power.rpt

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Walk from each clock port through buffers, inverters and clock gates. Every
# sink records its clock, the nearest gate above it and its depth in the tree.
set block [ord::get_db_block]
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "instance\tmaster\tpin\tclock\tgate"
set tree [open $out/clock_tree.tsv w]
puts $tree "instance\tmaster\tkind\tclock\tgate"
set visited [dict create]

foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    fail "no clock port $clock"
  }
  set front [list [list [$port getNet] -]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^ICG} $master]} {
          if {$pin ne "CLK" || [dict exists $visited $name]} {
            continue
          }
          dict set visited $name 1
          puts $tree "$name\t$master\tgate\t$clock\t$gate"
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output $name]
          }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          if {[dict exists $visited $name]} {
            continue
          }
          dict set visited $name 1
          puts $tree "$name\t$master\tbuffer\t$clock\t$gate"
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output $gate]
          }
        } else {
          puts $sinks "$name\t$master\t$pin\t$clock\t$gate"
        }
      }
    }
    set front $next
  }
}
close $sinks
close $tree

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
set macros {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set master [get_property $inst ref_name]
  puts $table [join [list [get_full_name $inst] $master {*}[sta::instance_power $inst $scene]] \t]
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend registers $inst
  } elseif {[regexp {^fake} $master]} {
    lappend macros $inst
  }
}
close $table

# ------------------------------------------------------------------------------
# Pin activity
# ------------------------------------------------------------------------------

proc pin_line {pin} {
  lassign [get_property $pin activity] density duty origin
  set inst [$pin instance]
  return [join [list [get_full_name $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name] \
                  $density $duty $origin] \t]
}

set pins [open $out/pins.tsv w]
puts $pins "instance\tmaster\tpin\tdensity_per_s\tduty\torigin"
foreach inst [concat $registers $macros [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] in {input output}} {
      puts $pins [pin_line $pin]
    }
  }
}
foreach port {clk pclk} {
  lassign [get_property [get_ports $port] activity] density duty origin
  puts $pins [join [list $port port $port $density $duty $origin] \t]
}
close $pins

# ------------------------------------------------------------------------------
# Clock-only power of registers and macros
# ------------------------------------------------------------------------------

# Every pin of a register or macro except its clock is held with no toggles,
# so what internal power remains is drawn by the clock edge. All duties are
# read before any pin is set, because a query after a change propagates the
# activity of the whole block again. Pins are set in batches by duty rounded
# to 0.05.
set clock_pins {CLK rclk wclk clk}
set held [dict create]
foreach inst [concat $registers $macros] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in $clock_pins} {
      continue
    }
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set duty [format %.2f [expr {round([lindex [get_property $pin activity] 1] * 20) / 20.0}]]
    dict lappend held $duty $pin
  }
}
dict for {duty list} $held {
  set_power_activity -pins $list -density 0 -duty $duty
}

set table [open $out/clock_only.tsv w]
puts $table "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [concat $registers $macros] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
                        {*}[sta::instance_power $inst $scene]] \t]
}
close $table
report_power -digits 6 > $out/power_clock_only.rpt

puts "POWER CLASSES DONE"
