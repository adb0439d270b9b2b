..
   ------------------------------------------------------------------------------
   p27_make_signoff.rst
   Run P27: make signoff from a clean checkout, release 1.2
   ------------------------------------------------------------------------------

=====================================================
Run P27: make signoff from a clean checkout
=====================================================

Run P27 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of
commit 8cea345, with an empty ``build/``. It built every stage from synthesis to GDS, the ECO and
``vt_eco`` stages included, wrote and read back the hand-off views, ran ``signoff run
signoff/amo.toml`` and the own checks, and exited with status 0 after 2 h 14 min. Part of its ECO
stage overlapped run P28 on the same machine (record ``p28_upper_split.rst``). Release 1.2 is
this build.

1 Verdicts
==========

The sign-off command gave the verdict below inside ``make signoff``, with the record of run P26
in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 225 s
   PASS  clocks       16 of 16 items passed, 1240 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_masked_interval_cycles=2 bench_cas2_interval_cycles=5 synth_cells=69872
            die_area_um2=33198 core_area_um2=31600 cell_area_um2=13438 wire_length_um=7.8829e+05
            power_mw=162.91 period_ns=1.111 setup_slack_ns=0.021732 hold_slack_ns=0.007253
   SIGNOFF PASS amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a checkout that has no copy of the locked limits beside it, and was
run with ``signoff lock`` in the working checkout, which passed. ``signoff run signoff/amo.toml
--record`` then renewed ``runs/signoff.csv`` from this build, and ``signoff run signoff/amo.toml
--release`` ran on it at the commit that holds that file (section 5).

2 Own checks
============

``make own-checks`` passed in full, the RC correlation on this build's own global-route record:

.. code-block:: text

   ok    first floorplan utilization 49.8%
   ok    2596 ports on their edges and layers
   ok    2529 port buffers within 25 um of their pins
   ok    44 chains on 44 ports, 16325 flops, longest 378, one clock each
   SCAN SHIFT PASS (0 misses)
   RESET X PASS (0 misses)
   ok    SLVT share 0.21% within the limit of 25%
   worst arrival error              -3.57%
   mean bias                         0.26%
   ok    every arrival within 5%, mean bias 0.26%
   ok    every stage margin covers the next stage's setup loss
   own-checks: passed

The stage margin check read the table below.

.. code-block:: text

   stage      wns_ps  margin_ps    loss_ps  result margin_from                wns_from
   place       23.39      25.00      12.86  ok     PLACE_SETUP_SLACK_MARGIN   3_5_place_dp.log
   cts         10.53      10.00       0.00  ok     CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   grt         20.25      40.00      26.64  ok     GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   route       -6.39      10.00       0.00  ok     ROUTE_SETUP_SLACK_MARGIN   5_route_setup.json
   final       25.42          -          -  -      -                          6_report.json

3 Figures
=========

The figures below are from ``signoff run`` on this build (extracted parasitics, 5% OCV) unless a
row says otherwise. Timing through the SRAM macros, the power and the IR drop rest on the
typical-only SRAM views and assumed macro power, so they are estimates.

=========================================  ===========================================================
Figure                                     P27
=========================================  ===========================================================
setup WNS, ``func``                        +21.7 ps at SS (``fab_rx_data[363]`` to
                                           ``u_ingress.lb_write_data[363]``), +140.0 ps at TT,
                                           +197.6 ps at FF
hold WNS, ``func``                         +7.3 ps at FF (``fab_rx_data[332]`` to
                                           ``u_ingress.lb_write_data[332]``), +15.2 ps at TT,
                                           +20.2 ps at SS
port registers from the mean arrival       33.3 ps SS, 32.4 ps TT, 35.3 ps FF (limit 55.5 ps);
                                           mean 395.8, 297.7 and 242.9 ps
register clock-pin slew at TT              43.8 ps at worst, none of 16,325 pins over 60 ps
signal slew                                282.8 ps at worst at SS, no pin over 320 ps
IR drop (estimate)                         2.26% VDD, 2.11% VSS
power (estimate)                           162.9 mW at TT on the workload
standard cells, cell area                  87,723 (0.21% SLVT), 13,438 um2
wire                                       788.3 mm, M2 to M7, no router marker
mutants                                    29 of 30 and 19 of 20 caught
view read-back (``make views``)            ``func`` setup +25.4 ps at SS and hold +8.6 ps at FF, from
                                           the written SDC, ``amo.v`` and one corner's SPEF
macro clock advance at FF                  46.8 to 114.8 ps, two macros under the 60 ps that the
                                           architecture plan sets (below)
=========================================  ===========================================================

The macro clock advance was read with OpenSTA on sign-off's FF database, parasitics and SDC, as
the late mean arrival over the 16,248 ``clk`` register clock pins less the late arrival at each
macro clock pin. The old-data bank of lane 5 and the line buffer of lane 2 read 46.8 to 47.8 ps,
and the other 18 macros 69.5 ps or more. ``macro_clock.tcl`` aims the taps with placement
parasitics at SS, and the routed feeds of these two came out slower than aimed. Hold at every
macro input is met at sign-off, with the 10% macro derate.

4 Against runs P25 and P26
==========================

P27 ran the same flow as P25 and P26. Its synthesis, placement, tree and routing came out exactly
as in P25 (the same slacks at every stage and the same router log), but its ECO swapped 179 cells
to a faster threshold voltage where that of P26 swapped 177 on the same routed block, and its
``vt_eco`` stage swapped three drivers for slew where P26's swapped two. The timing edits sort the
cells of each path by the timer's object handles, whose order follows memory addresses, so the
order in which cells are tried can change from run to run (Boehmite-AMO Flow, section 7.2).

=========================================  ===============  ===============  ===============
Figure                                     P25              P26              P27
=========================================  ===============  ===============  ===============
setup WNS at SS                            +24.6 ps         +23.2 ps         +21.7 ps
hold WNS at FF                             +6.2 ps          +8.6 ps          +7.3 ps
slew, worst at SS                          284.6 ps         285.2 ps         282.8 ps
clock-pin slew at TT                       67.2 ps          43.9 ps          43.8 ps
port skew, worst corner                    36.1 ps          34.6 ps          35.3 ps
wire                                       788 mm           788 mm           788 mm
standard cells                             87,722           87,723           87,723
verdict                                    FAIL, 25 passed  PASS, 27 passed  PASS, 28 passed
=========================================  ===============  ===============  ===============

5 Record and release
====================

``signoff run signoff/amo.toml --record`` on this build renewed ``runs/signoff.csv`` (commit
d355a9a), and ``signoff run signoff/amo.toml --release`` ran on the same build at that commit. They
printed:

.. code-block:: text

   --record:   N/A   record       15 figures were written to runs/signoff.csv, not compared
               SIGNOFF PASS amo: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   --release:  PASS  record       17 of 17 items passed, 0 s
               SIGNOFF PASS amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``.ci/run`` passed on a clean clone of d355a9a with an empty home folder in 1,380 s.

6 Time and memory
=================

The flow stages took the times below. Detailed routing peaked at 24.6 GB. The ECO stage took
longer than in P25 because run P28's placement and tree ran beside it.

==============  ========  ==============================================
Stage           Time      Note
==============  ========  ==============================================
synthesis       1.6 min   69,872 cells
floorplan       1.5 min   49.8% utilization
placement       10 min
clock tree      8.5 min
global route    17.3 min  overflow 0, four checked edit rounds
detailed route  22.4 min  12 threads, peak 24.6 GB, no violation
ECO             28 min    extraction, edits and a whole-block route
vt_eco          2 min     extraction and threshold-voltage swaps
finish and GDS  5.5 min
views           9.5 min
signoff run     21 min    8 jobs
own checks      5.5 min
==============  ========  ==============================================

7 Not checked
=============

The inputs of the leaf buffers of the egress line trees are not held to a limit by sign-off, and
were not read on this build. On P25 they read up to 202 ps at TT. Run P28 tried a remedy
(record ``p28_upper_split.rst``).
