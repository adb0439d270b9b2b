# ------------------------------------------------------------------------------
# generate.tcl
# Production copy of the ASAP7 platform
# ------------------------------------------------------------------------------

lassign $argv kit_dir out_dir
if {$kit_dir eq "" || $out_dir eq ""} {
    puts stderr "usage: tclsh generate.tcl KIT_DIR OUT_DIR"
    exit 2
}
set kit_dir [file normalize $kit_dir]
set out_dir [file normalize $out_dir]

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Replace exactly one match, so that a changed kit stops the generator.
proc edit_once {text_name pattern replacement what} {
    upvar $text_name text
    set count [regsub -line -- $pattern $text $replacement text]
    if {$count != 1} {
        puts stderr "generate.tcl: expected one match for $what, found $count"
        exit 1
    }
}

set banner_rule "# [string repeat - 78]"

# ------------------------------------------------------------------------------
# Kit views, linked unchanged
# ------------------------------------------------------------------------------

file delete -force $out_dir
file mkdir $out_dir

set generated {config.mk setRC.tcl openRoad}
foreach entry [glob -directory $kit_dir -tails *] {
    if {$entry in $generated} continue
    file link -symbolic [file join $out_dir $entry] [file join $kit_dir $entry]
}

file mkdir [file join $out_dir openRoad]
foreach entry [glob -directory [file join $kit_dir openRoad] -tails *] {
    if {$entry eq "make_tracks.tcl"} continue
    file link -symbolic [file join $out_dir openRoad $entry] [file join $kit_dir openRoad $entry]
}

# ------------------------------------------------------------------------------
# Production cell list
# ------------------------------------------------------------------------------

set vt_of_tag {L LVT R RVT SL SLVT}

set cells {}
foreach library [lsort [glob -directory [file join $kit_dir lib NLDM] asap7sc7p5t_*_SS_nldm_*.lib*]] {
    if {![regexp {asap7sc7p5t_[A-Z]+_(LVT|RVT|SLVT)_SS} [file tail $library]]} continue
    if {[file extension $library] eq ".gz"} {
        set text [exec zcat $library]
    } else {
        set text [read_text $library]
    }
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} $text] {
        lappend cells $name
    }
}
set cells [lsort -unique $cells]
if {[llength $cells] < 500} {
    puts stderr "generate.tcl: only [llength $cells] cells found under $kit_dir/lib/NLDM"
    exit 1
}

# Reason for barring a cell, or "" for a production cell
proc barred_reason {name vt} {
    set base [lindex [split $name _] 0]

    # Clock gates: the RTL instantiates ICGx1 (RVT) behind amo_clock_gate
    if {[string match ICG* $base]} {
        if {$name eq "ICGx1_ASAP7_75t_R"} { return "" }
        return "clock gate other than the one the RTL instantiates"
    }

    if {[string match *x1p* $base] || [string match *xp* $base]} {
        return "weak drive, poor pin access"
    }
    if {$base in {DFFHQx4 DFFLQx4}} { return "no scan twin" }
    if {[string match DFFL* $base] || [string match SDFL* $base]} { return "falling edge" }
    if {[string match DFFASR* $base]} { return "asynchronous set and reset" }
    if {[string match DHL* $base] || [string match DLL* $base]} { return "latch" }

    if {$vt eq "SLVT"} {
        foreach prefix {DFF SDF BUF INV CKINV HB TIE} {
            if {[string match $prefix* $base]} { return "SLVT only in logic gates" }
        }
    }
    return ""
}

set barred {}
set production {}
set hold_buffers {}
foreach name $cells {
    set tag [lindex [split $name _] end]
    if {![dict exists $vt_of_tag $tag]} continue
    set vt [dict get $vt_of_tag $tag]
    set reason [barred_reason $name $vt]
    if {[string match HB*xp67_* $name] && $vt ne "SLVT"} {
        lappend hold_buffers $name
    }
    if {$reason eq ""} {
        lappend production [format "%-28s %s" $name $vt]
    } else {
        lappend barred $name
    }
}

set cells_mk "$banner_rule\n# cells.mk\n# Barred cells of the production list\n$banner_rule\n\n"
append cells_mk "export DONT_USE_CELLS = \\\n"
foreach name [lrange $barred 0 end-1] {
    append cells_mk "  $name \\\n"
}
append cells_mk "  [lindex $barred end]\n"
append cells_mk "\n# Delay cells, barred above and released for hold repair after the clock tree\n"
append cells_mk "export HOLD_BUFFER_CELLS = [join $hold_buffers]\n"
write_text [file join $out_dir cells.mk] $cells_mk

write_text [file join $out_dir production_cells.txt] "[join $production \n]\n"

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set config [read_text [file join $kit_dir config.mk]]

edit_once config {^export DONT_USE_CELLS +\+=.*\n} "" "the second DONT_USE_CELLS line"
edit_once config {^export DONT_USE_CELLS +=.*$} {include $(PLATFORM_DIR)/cells.mk} "DONT_USE_CELLS"

# Signals on M2 to M7, clocks from M4, M8 and M9 left to the power grid
edit_once config {^export MIN_ROUTING_LAYER +\?=.*$} {export MIN_ROUTING_LAYER       = M2} "MIN_ROUTING_LAYER"
edit_once config {^export MIN_CLK_ROUTING_LAYER +\?=.*$} {export MIN_CLK_ROUTING_LAYER   = M4} "MIN_CLK_ROUTING_LAYER"
edit_once config {^export MAX_ROUTING_LAYER +\?=.*$} {export MAX_ROUTING_LAYER       = M7} "MAX_ROUTING_LAYER"

# Synthesis maps into the flavours outside SYNTH_EXCLUDED_VT. Timing repair
# still sees every flavour through the corner lists.
edit_once config {^export LIB_FILES +\+= \$\(\$\(CORNER\)_\$\(LIB_MODEL\)_LIB_FILES\)$} \
    {export SYNTH_EXCLUDED_VT    ?= SLVT
export LIB_FILES             += $(foreach library,$($(CORNER)_$(LIB_MODEL)_LIB_FILES),$(if $(filter $(SYNTH_EXCLUDED_VT),$(subst _, ,$(notdir $(library)))),,$(library)))} \
    "LIB_FILES"

write_text [file join $out_dir config.mk] $config

# ------------------------------------------------------------------------------
# Routing tracks, without the pad layer
# ------------------------------------------------------------------------------

set tracks [read_text [file join $kit_dir openRoad make_tracks.tcl]]
edit_once tracks {^make_tracks Pad .*\n} "" "the Pad tracks"
write_text [file join $out_dir openRoad make_tracks.tcl] $tracks

# ------------------------------------------------------------------------------
# Layer RC
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the drop analysis of a
# grid with straps there. The values are the extraction rules' own.
set layer_rc [read_text [file join $kit_dir setRC.tcl]]
append layer_rc "\n# M8 and M9 straps\n"
append layer_rc "set_layer_rc -layer M8 -resistance 8.4E-03\n"
append layer_rc "set_layer_rc -layer M9 -resistance 8.9E-03\n"

# Signal layers from the block's own extraction, where a fit exists
set block_rc [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
if {[file exists $block_rc]} {
  append layer_rc "\n# M2 to M7 from the block's extraction\n"
  append layer_rc [read_text $block_rc]
}
write_text [file join $out_dir setRC.tcl] $layer_rc

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# ORFS sources derate.tcl after every read of the SDC. The stages read the SDC
# that write_sdc left, which drops set_timing_derate, so the sign-off derates
# are applied again here.
set derate "$banner_rule\n# derate.tcl\n# Sign-off derates for every flow stage\n$banner_rule\n\n"
append derate "set_timing_derate -cell_delay -early 0.95\n"
append derate "set_timing_derate -cell_delay -late  1.05\n"
append derate "set_timing_derate -net_delay  -early 0.95\n"
append derate "set_timing_derate -net_delay  -late  1.05\n\n"
append derate "# The fake SRAMs have a typical view only, so their delays carry 10%\n"
append derate "set sram_cells \[get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x28}\]\n"
append derate "if {\[llength \$sram_cells\] > 0} {\n"
append derate "    set_timing_derate -cell_delay -early 0.90 \$sram_cells\n"
append derate "    set_timing_derate -cell_delay -late  1.10 \$sram_cells\n"
append derate "}\n"
write_text [file join $out_dir derate.tcl] $derate

puts "generate.tcl: [llength $production] production cells, [llength $barred] barred, in $out_dir"
