..
   ------------------------------------------------------------------------------
   p9_route_signoff.rst
   Run P9: routed block, GDS and the first full sign-off
   ------------------------------------------------------------------------------

=====================================
Run P9: route, GDS and sign-off
=====================================

Run P9 continued run P8 from its global-routed database (commit 96028b9, clock tree of commit 1052cf3).
The trunk rule was taken off the 513 trunk nets before detailed routing, because in run P8 it left 5,101
rectangle-only violations on M4 and M5 after the router's second pass, and they were not converging. The
global routes themselves still had the rule. Detailed routing used 12 threads, and the finish stage, the
GDS, the hand-off views, the own checks and ``signoff run`` (``-j 6``) followed in ``build/p9``.

1 Detailed route
================

The router reached 6 violations after its fifth pass and kept them to the end, 70 minutes in all with a
peak of 36 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33525.      (pass 0, 13 minutes)
   [INFO DRT-0199]   Number of violations = 4626.       (pass 1)
   [INFO DRT-0199]   Number of violations = 3162.       (pass 2)
   [INFO DRT-0199]   Number of violations = 6.
   violation type: Metal Spacing
     srcs: inst:u_lock.g_bank\[6\].u_sram.u_macro net:u_lock.g_bank\[4\].u_sram.read_data\[0\]
     bbox = (50.5040, 66.4800) - (50.5400, 66.5280) on Layer M4

All six lie where one lock bank abuts the next from below: the first read-data pin sits on a bank's
lower edge, and no wire can leave it with M4 spacing to the bank under it. Commit 45b7352 stands the
lock-bank rows 2.16 um apart. It was tried through the floorplan stage only, not routed.

2 Timing ECO
============

The ECO of ``flow/eco/eco.tcl`` ran on the routed database with extracted parasitics and reported:

.. code-block:: text

   eco: before  setup WNS   -124.2 ps TNS   -4778.0 ps, hold WNS    -66.6 ps
   eco: 100 delay cells replaced on fabric inputs
   eco: swapped setup WNS    -71.9 ps TNS   -1991.8 ps, hold WNS    -66.6 ps
   eco: 1191 hold buffers on 664 endpoints
   eco: hold    setup WNS    -71.9 ps TNS   -1991.8 ps, hold WNS    -22.9 ps
   eco: 1291 instances changed, 1782 nets to route again

Its router pass over the changed nets then reported 1,535,712 markers at 30% of the first pass, so it was
stopped, and the finish stage ran on the routed database without the ECO. The cause is not known yet. The
likely one is that global routing in incremental mode, started on a database read from disk, gave guides
only to the changed nets. The ECO is kept as ``make eco`` outside the flow until it routes clean.

3 Results
=========

The finish stage gave 19,111 um2 of standard cells (60% of the core), 873 mm of signal wire and 1,065,370
vias. Its own report, at SS with the extracted parasitics, read a setup WNS of -114.45 ps and a TNS of
-3.35 ns. The own checks gave the figures below.

=========================  ==========================================================  ======
Check                      Result                                                      Pass
=========================  ==========================================================  ======
scan shift                 44 chains of the final netlist, longest 378, every pattern  yes
four-state reset           no control output unknown after reset                       yes
SLVT share                 0.12% of 95,172 standard cells                              yes
RC correlation             499 of 500 within 5%, worst 5.67%, mean bias 0.15%          no
stage margins              place loses 12.2 ps, clock tree 122.5 ps, margins are 0     no
floorplan and pin sides    all met on the placed database (run P4)                     yes
=========================  ==========================================================  ======

The one arrival over 5% is the path from ``u_mem_port.g_write_entry[0].data_q[3]`` to ``scan_out[29]``
(917 ps estimated, 868 ps extracted). The clock-tree stage's loss is the delay-cell effect of run P8,
not a parasitic error.

The per-layer RC fit to this extraction is committed as ``flow/platform/layer_rc.tcl`` and enters the
technology set-up of the next run. Resistance fits every net within 0.2% rms and capacitance within 15%
rms a net.

4 Sign-off
==========

``signoff run signoff/amo.toml -D results=RESULTS -j 6 --record``, with RESULTS the results folder of
run P9's work area, took 32 minutes and ended:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 386 s
   FAIL  slack        29 of 36 items passed, 389 s
   FAIL  ir           0 of 2 items passed, 723 s
   FAIL  clocks       11 of 16 items passed, 1666 s
   FAIL  drc          3 of 4 items passed, 1704 s
   FAIL  routing      5 of 6 items passed, 1824 s
   SIGNOFF FAIL amo (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks, electrical

The 22 that pass include bench, gatesim (all twelve runs on the synthesized and final netlists),
mutants, coverage, equivalence, RTL against netlist, crossings, LVS, placement, macros, grid, power,
parasitics, corners, sdc, constrained and exceptions. The misses are listed below, each with the item
that the command names.

======================  ==========================================================================
Item                    Figure
======================  ==========================================================================
setup/func/SS           -153 ps, ``fab_rx_par[34]`` to ``u_ingress.rx_par_q[34]``, 622 endpoints
hold/func/FF            -67 ps, ``u_lock.queue_entry[1][50]`` to a scan input of ``u_egress``, 647
port_skew/func/SS/clk   96 ps (limit 55.5), 6 of 2,507 port registers
slew/func/TT (clocks)   67 ps (limit 60), 10 of 16,325 clock pins
slew/func/SS            92 pins over 320 ps
port_buffers            14 scan outputs without a port buffer
drop/VDD, drop/VSS      3.85% and 3.36% (limit 3%), worst at the lock banks
rule/M6.W.2             414 markers in 69 of 345 windows
rules/Metal_Spacing/M4  6 markers at the lock array
======================  ==========================================================================

The power of the workload run was 164 mW, 137 mW of it the SRAMs' stated 2 and 0.5 mW each (an
estimate, since the SRAM views are typical only). The mean clock arrival was 413 ps at SS, 315 ps at TT
and 259 ps at FF. The command wrote its figures to ``runs/signoff.csv``, against which later runs are
compared.

5 What follows
==============

The next run starts from a clean checkout with ``make signoff`` and carries the changes made after this
run: the lock-bank row spacing, the per-layer RC, and no trunk rule. The setup and hold misses need the
hold repair after the tree to stop using HB cells on the fabric inputs, and the ECO's routing to be made
to work. The M6 width rule needs the grid's M5-to-M8 stacks to land on stripes. Not run here: the
hand-off views on this database were written (``make views``) but not compared with anything, and the
stage-margin and RC-correlation fixes are not tried.
