# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid from rails to M9 straps
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------------------

# Sign-off adds 2 mW for each two-port bank and 0.5 mW for each lock bank to
# the power that their Liberty states, which is clock-pin power of about 5 mW
# and 2.6 mW at 900 MHz. A line buffer then draws 7 mW, 10 mA at 0.7 V, and a
# lock bank 3.1 mW. About 50,000 cells at 900 MHz draw about 50 mW, 1 uW each,
# or 3.5 uA/um2 where they are densest. The block draws about 190 mW.
#
# The budget is 3% of the supply on each rail, 21 mV at 0.7 V. The banks set
# the grid: their current leaves on M5 stripes over the bank, rises to the
# nearest M8 straps and runs along them to an M9 strap.
#
#   Segment                                   Pitch      Drop
#   M1 and M2 rails to the M5 stripes         5.4 um     0.1 mV
#   M5 over a line buffer to the M8 straps    5.4 um     0.6 mV
#   M5 to M8 via stacks under a bank          -          1.1 mV
#   M8 strap to the M9 straps, bank current   5.4 um     1.0 mV
#
# With M8 every 10.8 um and M9 every 21.6 um the M8 segment alone reached
# 11 mV, so both pitches are halved. The placed block then read 8 mV (1.3%)
# in the solver at the slow corner with the platform's RC table, worst at the
# lock banks. The M8 pitch also puts a strap across every 6 um lock bank.
# Fed at bumps 50 um apart per rail, the routed block of run P9 still read
# 21.5 mV (3.07%) at the lock banks, so M9 now runs at the M8 pitch too.

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16  -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.5   -spacing 1.2   -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.5   -spacing 1.2   -pitch 5.4  -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays space V6 and V7 cuts 34 nm apart, and V8 cuts too
# closely, against the deck's rules, which only sign-off checks. The stacks
# therefore get explicit cut pitches. A stack under a full 1.5 um M8 strap
# also leaves M6 landing pads 1.46 um tall, over the 640 nm maximum width of
# M6 (414 markers in run P9), so each stack keeps seven rows of cuts, which
# gives pads of 500 and 522 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Every macro has horizontal M4 supply pins. M5 stripes at 2.16 um, a
# quarter of the core pitch, cross them over the bank and reach the core M6
# and M8 straps.
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28} -grid_over_boundary

add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.096 -pitch 2.16 -offset 0.54

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
