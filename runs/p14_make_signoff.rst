..
   ------------------------------------------------------------------------------
   p14_make_signoff.rst
   Run P14: make signoff with the closure changes
   ------------------------------------------------------------------------------

==============================================
Run P14: make signoff with the closure changes
==============================================

Run P14 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of commit
041cec0. It carried the changes of run P13 (scan-enable tree, registers off upper tree nets, tree
without non-default rule, per-layer RC fitted on P10, stage margins) and two more: hold buffers of the
global-route edits are seated beside their endpoint or taken out, and the scan chains are reordered by
clock leaf after the tree. It ran to GDS, wrote the views, ran ``signoff run`` and the own checks in 1 h
30 min of wall time, with a peak of 17.3 GB in detailed routing.

1 Flow
======

Synthesis and the floorplan gave the results of run P10 (69,872 cells, 49.8% utilization). The
stages took the times below.

==================  ========  ====================================================================
Stage               Time      Result
==================  ========  ====================================================================
synthesis           1.5 min   69,872 cells
floorplan           1 min     die 229.4 x 144.7 um
placement           10 min    setup +7.3 ps, +26.8 ps after the repair to the 25 ps margin
clock tree          7 min     setup +10.5 ps; hold -119.3 ps at the shadow registers' SI pins
global route        13 min    overflow 0; setup -18.7 ps after ORFS's repair, -11.1 ps at the end
detailed route      18 min    0 violations after the fifth pass, peak 17.3 GB at 12 threads
finish and GDS      5 min
==================  ========  ====================================================================

The chain reorder printed:

.. code-block:: text

   reorder: 44 chains, 12407 SI pins reconnected, hops across leaves 12841 before and 3299 after

The tree stage found 15,001 hold misses (17,747 in run P13 without the reorder). The global-route hook
reported:

.. code-block:: text

   timing edits: before  setup WNS    -18.7 ps TNS     -88.8 ps, hold WNS      0.4 ps
   timing edits: 5 delay cells replaced on fabric inputs
   timing edits: swapped setup WNS      0.4 ps TNS       0.0 ps, hold WNS      0.1 ps
   timing edits: 0 hold buffers on 0 endpoints
   worst slack max -11.11
   worst slack min 0.42

The edits' own report (+0.4 ps) times the edited nets without fresh parasitics, and the hook's closing
estimate gives -11.1 ps on ``fab_rx_data[491]``. Detailed routing took 18 minutes against 83 in run
P10, and 17.3 GB against 36.9, now that the tree has no non-default rule.

2 Sign-off
==========

``signoff run`` ended with SIGNOFF FAIL, 24 checks passing:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 177 s
         fail slew/func/SS: 41 pins over; worst u_regs.g_counter[10].high_q[17]$_SDFF_PP0_/SI 0.3569 ns (at most 0.32), g_lane[7].u_lane.u_result_gate.u_icg/SE 0.3471 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 179 s
         fail setup/func/SS: -0.028866 ns (at least 0), fab_rx_data[491] to u_ingress.lb_write_data[491]$_DFF_P_/D; 68 of 34305 endpoints miss, by 0.5446 ns in all
   FAIL  clocks       16 of 17 items passed, 1269 s
         fail pending/*: nothing fails under the pending row amo:clocks: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

The clock check passes, and fails only on the pending row that no longer applies. The record check
fails because the cell area and the wire length moved from run P10. They were then written to
``runs/signoff.csv`` by ``signoff run signoff/amo.toml --only placement,slack,routing,record --record``
on the database of this run. The figures against run P10 follow.

=========================  =====================================  =====================================
Item                       Run P10                                Run P14
=========================  =====================================  =====================================
setup/func/SS              -16.8 ps, 59 endpoints (0.27 ns TNS)   -28.9 ps, 68 endpoints (0.54 ns TNS)
hold/func/FF               -1.6 ps, 1 endpoint                    +4.7 ps
port skew, SS/TT/FF        42 ps                                  46.0, 46.2, 47.0 ps (limit 55.5)
clock-pin slew at TT       153 ps on 1 pin (limit 60)             51.4 ps, none over
slew over 320 ps, SS       870 pins                               41 pins
slew over 320 ps, FF       1,343 pins                             none
drop/VDD, drop/VSS         2.29%, 2.11%                           2.25%, 2.13% (limit 3%)
DRC markers judged         0                                      0
router markers             0                                      0
placed cells               91,053                                 87,230
cell area                  13,739 um2                             13,372 um2, 58.1% with the macros
signal wire                784 mm                                 806 mm
power (workload, TT)       163 mW                                 162.5 mW, 136.6 mW of it SRAMs
=========================  =====================================  =====================================

The power and IR figures rest on the typical-only SRAM views and are estimates.

The 68 setup misses are fabric-input paths, as in run P10. The worst runs ``fab_rx_data[491]``,
``hold26071`` (BUFx2), ``hold12505`` (HB4xp67), ``input1555``, ``hold12506`` (HB4xp67) to
``u_ingress.lb_write_data[491]``: the two delay cells from the tree's hold repair take about 240 ps of
the path at SS. The 41 slew misses are ordinary nets, not the scan-enable tree: 17 D pins of one
read-entry address bit behind one driver (``line_q[13]`` of the read queue), 4 clock-gate SE pins behind
buffers that placement had put on the scan-enable net before the tree was built, one SI pin, and
the inputs of a few gates.

3 Own checks
============

=========================  ==========================================================  ======
Check                      Result                                                      Pass
=========================  ==========================================================  ======
scan shift                 44 chains of the final netlist, longest 378, no miss        yes
four-state reset           no control output unknown after reset                       yes
SLVT share                 0.09% of 87,230 standard cells                              yes
RC correlation             500 paths, worst -2.55%, mean bias 0.21%                    yes
stage margins              tree loses 21.6 ps to global routing, margin 10 ps          no
floorplan and pin sides    all met on the placed database                              yes
=========================  ==========================================================  ======

The stage table follows.

.. code-block:: text

   stage      wns_ps  margin_ps    loss_ps  result margin_from                wns_from
   place       26.77      25.00      16.32  ok     PLACE_SETUP_SLACK_MARGIN   3_5_place_dp.log
   cts         10.45      10.00      21.56  MISS   CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   grt        -11.11      20.00      12.20  ok     GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   route      -23.31      10.00       0.00  ok     ROUTE_SETUP_SLACK_MARGIN   5_route_setup.json
   final      -23.31          -          -  -      -                          6_report.json

The RC correlation passes now that the tree has no non-default rule and the RC is fitted on the
extraction of run P10: the estimate's bias fell from 2.36% to 0.21%. The tree's margin was set from
the loss of 1.5 ps that run P10 showed after its edits; here the global-route repair could not reach
its own 20 ps margin on the fabric inputs, so the tree stage lost 21.6 ps.

4 Views
=======

``make views`` wrote every view, and the SDCs written from the timer read back without an unknown
object. With ``amo.v`` and one corner's SPEF they gave setup -27.7 ps at SS and hold +2.8 ps at FF in
``func``, against -28.9 and +4.7 ps from ``signoff run``. The views check found no sign-off table
then, because the views are built before ``signoff run`` in ``make signoff``.

The routed block holds 14,999 instances named ``hold*``, against 19,063 in run P10.

5 Open and unchecked
====================

The setup misses on the fabric inputs, the 41 slew misses at SS and the tree's stage margin stay
open. The shadow registers of the counters are still clocked late by the clock balance (hold -119 ps
after the tree, repaired at global route). The ``make eco`` run of the same checkout first restarted
synthesis, because the stage keys of a direct ``make eco`` differ from those that ``make signoff``
computed for its own sub-make, and it was stopped; the ECO was then run with the ORFS commands of the
``eco`` target (run P15).
