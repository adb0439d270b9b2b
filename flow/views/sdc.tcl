# ------------------------------------------------------------------------------
# sdc.tcl
# Plain SDC and insertion delays of one mode
# ------------------------------------------------------------------------------

set mode    $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set views   $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Design and parasitics of every corner
# ------------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

read_db $::env(VIEWS_ODB)

foreach corner $corners {
    read_spef -corner $corner $views/amo_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# at_mean_arrival picks one reference pin per clock over all corners loaded
# here, so the written SDC holds the same pin for both corners
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/amo_$mode.sdc
set_propagated_clock [all_clocks]

set sdc $views/amo_$mode.sdc
write_sdc -no_timestamp $sdc

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------

set channel [open $sdc r]
set text [read $channel]
close $channel

set written {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict incr written $pin
}

set chosen {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock pin
        dict set chosen $pin $clock
    }
}

# ------------------------------------------------------------------------------
# Insertion delays
# ------------------------------------------------------------------------------

# Early and late arrival at a pin of the clock's rising edge, taken from
# whichever transition the tree brings to the pin
proc rise_arrival {pin clock corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set report [sta::redirect_string_end]
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    foreach line [split $report "\n"] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock} continue
        if {$rise_early ne "---"} { return [list [expr {$rise_early - $edge}] [expr {$rise_late - $edge}]] }
        if {$fall_early ne "---"} { return [list [expr {$fall_early - $edge}] [expr {$fall_late - $edge}]] }
    }
    return {}
}

# Latches are left out, which leaves the clock gates out of the mean
set rows {}
foreach corner $corners {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set count 0
        set early 0.0
        set late  0.0
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            set arrival [rise_arrival $pin $clock $corner]
            if {![llength $arrival]} continue
            incr count
            set early [expr {$early + [lindex $arrival 0]}]
            set late  [expr {$late + [lindex $arrival 1]}]
        }
        if {$count == 0} {
            error "sdc.tcl: no register clock pin of $clock has an arrival at $corner"
        }
        set mean_early [expr {$early / $count}]
        set mean_late  [expr {$late / $count}]
        set mean       [expr {($mean_early + $mean_late) / 2}]

        foreach pin [lsort [dict keys [dict merge $written $chosen]]] {
            set owner [expr {[dict exists $chosen $pin] ? [dict get $chosen $pin] : ""}]
            if {$owner ne "" && $owner ne $clock} continue
            set arrival [rise_arrival [get_pins $pin] $clock $corner]
            if {![llength $arrival]} {
                if {$owner eq $clock} { error "sdc.tcl: reference pin $pin has no $clock arrival at $corner" }
                continue
            }
            lassign $arrival reference_early reference_late
            set offset [expr {($reference_early + $reference_late) / 2 - $mean}]
            lappend rows [format "%-6s %-6s %-5s %9.1f %9.1f %9d %9.1f %9.1f %9.1f  %s" \
                $mode $corner $clock $reference_early $reference_late $count $mean_early $mean_late $offset $pin]
        }
    }
}

# ------------------------------------------------------------------------------
# Insertion delay table
# ------------------------------------------------------------------------------

# The other mode's session writes the same file, so only this mode's rows
# are replaced
set table $views/insertion_delay.txt
set header "mode   corner clock   ref_early  ref_late registers mean_early mean_late ref_offset  reference_pin"
set kept {}
if {[file exists $table]} {
    set channel [open $table r]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "mode *" $line]} continue
        if {[lindex $line 0] ne $mode} { lappend kept $line }
    }
    close $channel
}
set lines [lsort -index 0 [concat $kept $rows]]

set channel [open $table w]
puts $channel "# Clock arrival in ps at the reference pins of the port delays and mean over the"
puts $channel "# edge-triggered register clock pins; ref_offset is the reference midpoint less the mean"
puts $channel $header
foreach line $lines {
    puts $channel $line
}
close $channel

puts "sdc.tcl: insertion delays of $mode"
puts $header
foreach row $rows {
    puts $row
}

# ------------------------------------------------------------------------------
# Written SDC against the chosen pins
# ------------------------------------------------------------------------------

set lost    [lsort [lmap pin [dict keys $chosen] { if {[dict exists $written $pin]} continue; set pin }]]
set unknown [lsort [lmap pin [dict keys $written] { if {[dict exists $chosen $pin]} continue; set pin }]]
if {[llength $lost]} {
    error "sdc.tcl: amo_$mode.sdc has no -reference_pin for [join $lost {, }], which at_mean_arrival chose"
}
if {[llength $unknown]} {
    error "sdc.tcl: amo_$mode.sdc refers to [join $unknown {, }], which at_mean_arrival did not choose"
}
if {![dict size $written]} {
    error "sdc.tcl: amo_$mode.sdc has no -reference_pin"
}
dict for {pin count} $written {
    puts "sdc.tcl: amo_$mode.sdc has $count port delays from $pin ([dict get $chosen $pin])"
}
