# ------------------------------------------------------------------------------
# die_size.tcl
# Die and core outline, checked against the synthesized area
# ------------------------------------------------------------------------------

set synth_odb      [expr {[info exists ::env(SYNTH_ODB)] ? $::env(SYNTH_ODB) : "$::env(RESULTS_DIR)/1_synth.odb"}]
set die_mk         [expr {[info exists ::env(DIE_MK)] ? $::env(DIE_MK) : "build/flow/die.mk"}]
set utilization    0.50
set aspect         1.6
set margin         2.16
set row_pitch      2.16
set column_pitch   0.432

read_db $synth_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, because the swap after the
# floorplan would otherwise push the first utilization above its target.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regsub {^DFF([HL])QN(x[0-9]+)_} $name {SDF\1\2_} twin]} {
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan twin $twin for $name."
    }
    set master $scan_master
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is 1.6:1 with the margin added on every side, so the core height is the
# root of 1.6 h^2 + 1.2 m h - A = 0.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-1.2 * $margin + sqrt(1.44 * $margin * $margin + 6.4 * $core_target)) / 3.2}]

# Heights in steps of 2.16 um keep the rows and the M4 tracks in phase at both
# core edges, so edge macros sit on rows and their pins on tracks. Widths in
# steps of 0.432 um do the same for the sites and the M5 tracks.
set core_height [expr {$row_pitch * round($core_height / $row_pitch)}]
set core_width  [expr {$column_pitch * round($core_target / $core_height / $column_pitch)}]
set sized_width $core_width

# The outline was fixed at RTL freeze from the frozen netlist, and the die-area
# goal keeps it. Later RTL keeps it as long as the first utilization stays
# within 2 points of its target, the window of the floorplan check. The sixth
# old-data line of the egress took it past one point.
set frozen_width  225.072
set frozen_height 140.400
set core_width    $frozen_width
set core_height   $frozen_height
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set first_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Flops counted as scan flops  %8d" $flops]
puts [format "Cell area                    %10.1f um2" $cell_area]
puts [format "Macro area                   %10.1f um2" $macro_area]
puts [format "Core                         %8.3f x %.3f um" $core_width $core_height]
puts [format "Die                          %8.3f x %.3f um, aspect %.3f" $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts [format "Utilization                  %10.1f %%" $first_utilization]
puts [format "Core width at 50%%            %8.3f um" $sized_width]
if {abs($first_utilization - 100.0 * $utilization) > 2.0} {
  utl::error FLW 902 [format "The frozen outline gives %.1f%% utilization, more than 2 points from %.0f%%." \
    $first_utilization [expr {100.0 * $utilization}]]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

file mkdir [file dirname $die_mk]
set out [open $die_mk w]
puts $out "# Written by die_size.tcl from [file tail $synth_odb]"
puts $out [format "# cells %.1f um2, macros %.1f um2, utilization %.1f %%" $cell_area $macro_area $first_utilization]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
puts "Wrote $die_mk"
