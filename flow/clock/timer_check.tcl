# ------------------------------------------------------------------------------
# timer_check.tcl
# Arrival freshness after odb reconnections
# ------------------------------------------------------------------------------

# The clock scripts reconnect pins with odb calls and then read arrivals. The
# timer hears of each change through the database callbacks, but in run P28 it
# kept the old slews of moved leaves and read new buffers' inputs at 0 ps until
# it was told that the network had changed. This reads the given pins, tells
# the timer, estimates the parasitics again, reads the pins once more and
# prints the largest change. The timer is fresh for every later read.
proc timer_check {label pins} {
  if {[llength $pins] == 0} {
    utl::error FLW 972 "$label: no pins to check."
  }
  set before [lmap pin $pins {get_property $pin arrival_max_rise}]
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  set worst 0.0
  set worst_pin ""
  foreach pin $pins old $before {
    set change [expr {abs([get_property $pin arrival_max_rise] - $old)}]
    if {$change > $worst} {
      set worst $change
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "timer check: %s, %d pins, largest change after a full update %.3f ps %s" \
    $label [llength $pins] $worst $worst_pin]
  if {$worst > 0.01} {
    utl::warn FLW 971 "$label: arrivals were stale by up to [format %.3f $worst] ps at $worst_pin"
  }
}
