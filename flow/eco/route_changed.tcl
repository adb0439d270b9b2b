# ------------------------------------------------------------------------------
# route_changed.tcl
# Detailed route of an ECO's changed nets
# ------------------------------------------------------------------------------

# The router can stop on DRT-1231 (a pin without an access point) at a pin of
# a net that kept its wires. In run P40 this happened at a register's scan
# input about 90 um from every hold buffer. The stop is read back from the
# router's messages, the wires of every net on the named cells and on the
# cells within 3 um of them are destroyed, and the route starts again. On
# run P40's block the wires of the named cell alone were not enough, and the
# next attempt stopped at another register of the same write entry. Only
# after the last attempt is every signal wire destroyed and the whole block
# routed from its guides.
proc route_changed_nets {label route_args {attempts 4}} {
  set block [ord::get_db_block]
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set cells [dict create]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set messages ""
    if {![catch {tee -variable messages [list detailed_route {*}$route_args]} route_error]} {
      puts "$label: changed nets routed at attempt $attempt"
      return $attempt
    }
    puts "$label: route of the changed nets stopped at attempt $attempt: $route_error"
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
      dict set cells [string range $pin 0 [expr {[string last "/" $pin] - 1}]] 1
    }
    set areas {}
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "$label: cell $name of a DRT-1231 stop not found"
        continue
      }
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set destroyed 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set near 0
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr destroyed
        }
      }
    }
    puts "$label: [dict size $cells] cells named by DRT-1231 so far, wires of $destroyed nets destroyed"
    if {$destroyed == 0} {
      break
    }
  }

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$label: whole block routed again, wires of $destroyed nets destroyed"
  detailed_route {*}$route_args
  return 0
}
