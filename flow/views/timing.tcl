# ------------------------------------------------------------------------------
# timing.tcl
# Written SDC of one mode on the netlist view
# ------------------------------------------------------------------------------

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set sdc    $::env(CHECK_SDC)
set errors {}

proc fail {message} {
    lappend ::errors $message
    puts "timing.tcl: $message"
}

foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc] {
    if {![file readable $file]} { error "timing.tcl: $file not found" }
}

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------

# An integrator's timer has none of the project's procedures, so the file may
# neither source a script nor define one
set channel [open $sdc r]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {(^|[;\[\{])\s*(source|proc)\s} $line]} {
        fail "[file tail $sdc] line $number: [string trim $line]"
    }
}
close $channel

# ------------------------------------------------------------------------------
# Netlist and parasitics of this corner
# ------------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# Every warning of the reads is kept, and any object that is not found fails
# the check: the top would drop that constraint or parasitic without notice
utl::teeStringBegin
set status [catch {
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_TOP)
    read_spef $::env(CHECK_SPEF)
    read_sdc $sdc
} message]
set messages [utl::teeStringEnd]

if {$status} {
    fail "reading the views stopped: $message"
}
foreach line [split $messages "\n"] {
    if {[regexp -nocase {not found} $line]} { fail [string trim $line] }
}

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

if {[llength $errors]} {
    error "timing.tcl: [llength $errors] failed checks on [file tail $sdc] at $corner"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

set channel [open $::env(CHECK_RESULT) w]
puts $channel [format "%s %s %.3f %.3f" $mode $corner $setup $hold]
close $channel
puts [format "timing.tcl: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
