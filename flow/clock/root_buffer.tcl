# ------------------------------------------------------------------------------
# root_buffer.tcl
# Clock root buffer at the clk pin
# ------------------------------------------------------------------------------

# The port's driver (a BUFx2 in the SDC) reached the tree's root buffers over
# the wire from the pin and read 123.5 ps of slew at SS on release 1.3, over
# the clock-path limit. A buffer at the pin takes that wire. Its name keeps it
# out of the taps that later steps hang loads on, so the port net keeps this
# one load.
set block [ord::get_db_block]
set port  [$block findBTerm clk]
set net   [$port getNet]
set box   [$port getBBox]
set root  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkroot_clk]
set root_net [odb::dbNet_create $block clknet_root_clk]
$root_net setSigType CLOCK
set core  [$block getCoreArea]
$root setLocation [$box xMin] [expr {min([$box yMin], [$core yMax]) - 2160}]
$root setPlacementStatus PLACED
foreach iterm [$net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $net
[$root findITerm Y] connect $root_net
puts "root_buffer: [llength [$root_net getITerms]] pins moved behind clkroot_clk"
