# ------------------------------------------------------------------------------
# synth.tcl
# Synthesis of the ECO's new logic into kit cells
# ------------------------------------------------------------------------------

# Run by yosys -c with ECO_SOURCE, ECO_JSON, ECO_LIBS (Liberty files of the
# synthesis corner) and ECO_DONT_USE (the flow's barred cells) set. The
# combinational libraries go to ABC with SIMPLE first, because ABC's mapper
# lost the inverter of a merged library that started with INVBUF.
yosys -import

set libraries {}
foreach kind {SIMPLE INVBUF AO OA} {
  foreach library $::env(ECO_LIBS) {
    if {[string match *_${kind}_* [file tail $library]]} {
      lappend libraries $library
    }
  }
}
set sequential [lsearch -all -inline -glob $::env(ECO_LIBS) *SEQ*]
set dont_use {}
foreach cell $::env(ECO_DONT_USE) {
  lappend dont_use -dont_use $cell
}

read_verilog $::env(ECO_SOURCE)
synth -top lock_release -flatten

# Flops take the names of their registers' bits
splitnets
yosys rename -wire {t:$_*DFF*}
foreach library $sequential {
  read_liberty -lib $library
}
dfflibmap {*}[concat {*}[lmap library $sequential {list -liberty $library}]] {*}$dont_use
abc {*}[concat {*}[lmap library $libraries {list -liberty $library}]] {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat
write_json $::env(ECO_JSON)
