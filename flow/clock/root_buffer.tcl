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

# The root net then reached the tree's first buffer and up to 16 macro feeds
# about 55 um south, and read 159.5 ps of slew at SS on the far end of that
# wire in run P40. A strong buffer at the centre of the root's loads takes
# them over, so the wire from the pin carries one input, and the feeds that
# later hang on the first tree net stand beside their driver.
set hub_net [odb::dbNet_create $block clknet_hub_clk]
$hub_net setSigType CLOCK
set loads [lsearch -all -inline -not -exact [$root_net getITerms] [$root findITerm Y]]
set x_sum 0
set y_sum 0
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set hub [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkroot_hub_clk]
$hub setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
$hub setPlacementStatus PLACED
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $hub_net
}
[$hub findITerm A] connect $root_net
[$hub findITerm Y] connect $hub_net
puts "root_buffer: [llength $loads] pins moved behind clkroot_hub_clk"
