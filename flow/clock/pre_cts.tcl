# ------------------------------------------------------------------------------
# pre_cts.tcl
# Clock wire model and macro clock pins before the tree
# ------------------------------------------------------------------------------

# The tree is routed on M5 and above, so its wires are estimated with M5
# rather than the platform's averaged clock resistance, which is 2.7 times
# higher and makes the builder insert extra levels.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder balances the SRAMs on a tree of their own against the
# clock gates, not against the registers that drive them. Their clock sinks are
# taken off the clock net here and joined to the register tree after it is
# built, at a tap that clocks them ahead of the registers (macro_clock.tcl).
# A macro pin behind its own clock gate is reached through that gate, whose
# clock input is then the sink.
set block [ord::get_db_block]
set clock_port clk
set clock_net [$block findNet $clock_port]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set sink ""
    if {$net eq $clock_net} {
      set sink $iterm
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        if {[$gate_clock getNet] eq $clock_net} {
          set sink $gate_clock
        }
      }
    }
    if {$sink eq ""} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] \
                                  [[$sink getInst] getName] [[$sink getMTerm] getName] $clock_port]
    $sink disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock sinks taken off the clock net,\
  [llength [lsearch -all -exact -index 3 $::macro_clock_pins CLK]] of them through clock gates"
