# ------------------------------------------------------------------------------
# check.tcl
# Read-back checks of the hand-off views
# ------------------------------------------------------------------------------

set views   $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)
set errors  {}

proc fail {message} {
    lappend ::errors $message
    puts "check.tcl: $message"
}

# Bit names and directions of a Liberty cell's ports, buses expanded
proc liberty_bits {cell} {
    set bits {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set bits [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set bits [$port name] [sta::liberty_port_direction $port]
        }
    }
    $ports finish
    return $bits
}

# Names in one dictionary that the other lacks or gives another value
proc differences {expected found} {
    set wrong {}
    dict for {name value} $expected {
        if {![dict exists $found $name] || [dict get $found $name] ne $value} { lappend wrong $name }
    }
    dict for {name value} $found {
        if {![dict exists $expected $name]} { lappend wrong $name }
    }
    return [lsort -unique $wrong]
}

# Unused inputs and the tree's dummy loads drive no net, so they have nothing
# to annotate
proc dangling {name} {
    set block [ord::get_db_block]
    set term  [$block findBTerm $name]
    if {$term eq "NULL"} { set term [$block findITerm $name] }
    if {$term eq "NULL"} { return 0 }
    set net [$term getNet]
    if {$net eq "NULL"} { return 1 }
    return [expr {[$net getITermCount] + [$net getBTermCount] <= 1}]
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library $::env([string toupper [lindex $corners 0]]_LIB_FILES) {
    read_liberty $library
}

read_verilog $views/amo.v
link_design amo

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set instances [llength [get_cells *]]
puts "check.tcl: netlist has [dict size $ports] ports and $instances instances"

set physical 0
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical }
}
if {$physical > 0} {
    fail "amo.v: $physical fill, decap or tap cells"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Every driver of the netlist must find its net in each corner's SPEF
set annotation {}
foreach corner $corners {
    read_spef -name $corner $views/amo_$corner.spef
    set listing $::env(LOG_DIR)/annotation_$corner.txt
    report_parasitic_annotation -name $corner -report_unannotated > $listing
    set channel [open $listing r]
    set lines [split [read $channel] "\n"]
    close $channel

    set missing {}
    set unused  0
    set counted 0
    foreach line $lines {
        set name [string trim $line]
        if {[regexp {^Found (\d+)} $name]} { incr counted; continue }
        if {$name eq ""} continue
        if {[dangling $name]} { incr unused } else { lappend missing $name }
    }
    if {$counted != 2} {
        fail "amo_$corner.spef: no annotation report in $listing"
    } elseif {[llength $missing]} {
        fail "amo_$corner.spef: [llength $missing] loaded drivers unannotated, such as [lrange $missing 0 4]"
    } else {
        puts "check.tcl: amo_$corner.spef annotates every loaded driver, $unused drivers have no load"
    }
    dict set annotation $corner $unused
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $views/amo.lef
set master [[ord::get_db] findMaster amo]
if {$master eq "NULL"} {
    fail "amo.lef: no macro amo"
    error "check.tcl: [join $errors {, }]"
}
if {[$master getType] ne "BLOCK"} {
    fail "amo.lef: class [$master getType], not BLOCK"
}

set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
        dict set supply_pins [$term getName] $type
    } else {
        dict set signal_pins [$term getName] [string tolower [$term getIoType]]
    }
}
set wrong [differences $ports $signal_pins]
if {[llength $wrong]} {
    fail "amo.lef: [llength $wrong] pins differ from the netlist ports, such as [lrange $wrong 0 4]"
}
if {[lsort [dict keys $supply_pins]] ne {VDD VSS}} {
    fail "amo.lef: supply pins [dict keys $supply_pins], not VDD and VSS"
}

set supply_layers {}
foreach term [$master getMTerms] {
    if {![dict exists $supply_pins [$term getName]]} continue
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]

set obstruction_layers {}
foreach box [$master getObstructions] {
    lappend obstruction_layers [[$box getTechLayer] getName]
}
set obstruction_layers [lsort -unique $obstruction_layers]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstruction_layers} { fail "amo.lef: no obstruction on $layer" }
}
set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set obstruction_metals [lsearch -all -inline -regexp $obstruction_layers {^M[0-9]+$}]
puts "check.tcl: amo.lef is $size, [dict size $signal_pins] signal pins, supplies on [join $supply_layers], obstructions on [join $obstruction_layers]"

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The models list the supply pins as plain inputs
set model_ports $ports
dict for {name type} $supply_pins {
    dict set model_ports $name input
}

set arcs {}
foreach corner $corners {
    read_liberty $views/amo_$corner.lib
    set library [sta::find_liberty amo_$corner]
    if {$library eq "NULL" || [set cell [$library find_liberty_cell amo]] eq "NULL"} {
        fail "amo_$corner.lib: no cell amo in library amo_$corner"
        continue
    }
    set wrong [differences $model_ports [liberty_bits $cell]]
    if {[llength $wrong]} {
        fail "amo_$corner.lib: [llength $wrong] ports differ from the netlist, such as [lrange $wrong 0 4]"
    }

    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from eq "NULL"} continue
        dict incr roles "[$from name] [$arc_set role]"
    }
    foreach clock {clk pclk} {
        foreach role {setup hold {Reg Clk to Q}} {
            if {![dict exists $roles "$clock $role"]} { fail "amo_$corner.lib: no $role arc from $clock" }
        }
    }
    dict set arcs $corner [llength [$cell timing_arc_sets]]
    puts "check.tcl: amo_$corner.lib has [dict size [liberty_bits $cell]] ports and [dict get $arcs $corner] arc sets"
}

# ------------------------------------------------------------------------------
# Timing of the written SDCs
# ------------------------------------------------------------------------------

# Worst setup and hold slack in ps of a sign-off table, or the reason there is none
proc signoff_slacks {table} {
    if {![file exists $table]} { return {"no file" "no file"} }
    set worst {max "" min ""}
    set channel [open $table r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack"} continue
        set side  [lindex $fields 1]
        set slack [lindex $fields 4]
        if {![dict exists $worst $side] || ![string is double -strict $slack]} {
            close $channel
            fail "$table line $number: not a max or min slack line"
            return {unread unread}
        }
        if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} { dict set worst $side $slack }
    }
    close $channel

    set found {}
    dict for {side slack} $worst {
        if {$slack eq ""} {
            fail "$table: no $side slack lines"
            lappend found unread
        } else {
            lappend found [format %.1f [expr {$slack * 1000}]]
        }
    }
    return $found
}

set signoff_corners {slow SS fast FF}
set timing_rows {}
foreach mode $::env(VIEWS_MODES) {
    foreach corner $corners {
        set result $::env(LOG_DIR)/timing_${mode}_$corner.txt
        if {![file exists $result]} {
            fail "amo_$mode.sdc: no timing result at $corner in $result"
            continue
        }
        set channel [open $result r]
        set fields [split [string trim [read $channel]]]
        close $channel
        lassign $fields result_mode result_corner setup hold
        if {$result_mode ne $mode || $result_corner ne $corner
            || ![string is double -strict $setup] || ![string is double -strict $hold]} {
            fail "$result: not a timing result of $mode at $corner"
            continue
        }

        set table $::env(VIEWS_SIGNOFF)/$mode/[dict get $signoff_corners $corner]/sta.tsv
        lappend timing_rows [list $mode $corner [format %.1f $setup] [format %.1f $hold] {*}[signoff_slacks $table]]
    }
}

puts "check.tcl: worst slack in ps of the written SDCs on amo.v and the SPEF views, sign-off from $::env(VIEWS_SIGNOFF)"
puts [format "%-6s %-6s %9s %9s %15s %15s" mode corner setup hold signoff_setup signoff_hold]
foreach row $timing_rows {
    puts [format "%-6s %-6s %9s %9s %15s %15s" {*}$row]
}

if {[llength $errors]} {
    error "check.tcl: [llength $errors] failed checks"
}

# ------------------------------------------------------------------------------
# Notes for the integration
# ------------------------------------------------------------------------------

if {$::env(VIEWS_PARASITICS) eq "extract"} {
    set parasitics "extract_parasitics with the platform's RCX rules"
} else {
    set parasitics "estimate_parasitics -global_routing, for development only"
}
set first [lindex $corners 0]

set rows {}
lappend rows [list Layout             amo.gds       "Copy of 6_final.gds from the flow"]
lappend rows [list Abstract           amo.lef       "write_abstract_lef -bloat_occupied_layers"]
lappend rows [list Netlist            amo.v         "write_verilog without supplies, fill, decap and tap cells"]
lappend rows [list "Functional SDC"   amo_func.sdc  "write_sdc after constraints/amo_func.sdc on the extracted block"]
lappend rows [list "Shift SDC"        amo_shift.sdc "write_sdc after constraints/amo_shift.sdc on the extracted block"]
lappend rows [list "Insertion delay"  insertion_delay.txt "Clock arrival at the reference pins and mean register arrival"]
foreach corner $corners {
    lappend rows [list "Parasitics, $corner" amo_$corner.spef $parasitics]
}
foreach corner $corners {
    lappend rows [list "Timing model, $corner" amo_$corner.lib \
        "write_timing_model with the $corner Liberty and amo_$corner.spef only"]
}

set text "Hand-off views\n\n"
append text "The views of the amo block are written from $::env(VIEWS_SOURCE).odb by make views, "
append text "and each one is made as the following table shows.\n\n"
append text "| View | File | How made |\n|---|---|---|\n"
foreach row $rows {
    append text "| [join $row { | }] |\n"
}
append text "\n"
append text "Each corner has an openroad session of its own. ASAP7 has one set of extraction rules, "
append text "so the SPEF files of both corners carry the same RC. The timing models are in functional mode "
append text "(scan_en held low) with propagated clocks, and they are written from the functional SDC with "
append text "set_driving_cell removed, because write_timing_model would add the driver to every arc. They keep "
append text "the derates of the SDC and list VDD and VSS as plain inputs. The LEF has the signal pins, VDD and VSS "
append text "on [join $supply_layers {, }], and one obstruction over the block on every layer that holds a shape. The netlist keeps "
append text "the tie cells, buffers, hold delay cells, clock gates, dummy loads of the clock tree and the SRAM macros.\n\n"

append text "The SDCs hold plain SDC only. Their port delays refer to a register clock pin near the mean clock "
append text "arrival of both corners (-reference_pin), so a timer with the SPEF views times the ports from that "
append text "pin's arrival. insertion_delay.txt gives the arrival at each reference pin and the mean over the "
append text "edge-triggered register clock pins, per mode, corner and clock.\n\n"

append text "The read-back checks found the following.\n\n"
append text "| Check | Result |\n|---|---|\n"
append text "| Netlist links | [dict size $ports] ports, $instances instances, with the $first Liberty |\n"
append text "| LEF reads back | $size, [dict size $signal_pins] signal pins, VDD and VSS, obstructions on [join $obstruction_metals {, }] |\n"
foreach corner $corners {
    append text "| amo_$corner.spef | every loaded driver annotated ([dict get $annotation $corner] drivers without load) |\n"
}
foreach corner $corners {
    append text "| amo_$corner.lib | every port of the netlist, [dict get $arcs $corner] arc sets |\n"
}

append text "\nThe written SDCs read with amo.v and one corner's SPEF at a time give the following worst slack "
append text "in ps, beside the sign-off run's figures where they were found.\n\n"
append text "| Mode | Corner | Setup | Hold | Sign-off setup | Sign-off hold |\n|---|---|---|---|---|---|\n"
foreach row $timing_rows {
    append text "| [join $row { | }] |\n"
}

set channel [open $views/README.txt w]
puts -nonewline $channel $text
close $channel
