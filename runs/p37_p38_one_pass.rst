..
   ------------------------------------------------------------------------------
   p37_p38_one_pass.rst
   Runs P37 and P38: clean one-pass builds of release 1.4
   ------------------------------------------------------------------------------

======================================================
Runs P37 and P38: clean one-pass builds of release 1.4
======================================================

Runs P37 and P38 were ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8``, each in a clean
clone with an empty ``build/``, started four minutes apart and run side by side. P37 built commit
cc2d1f5, which holds the lock-channel fix of a6772ad for run P36's VSS drop. P38 built commit
701c68d, which adds one change: the standard-cell rows end one row outside the macro grid's halo
(``MACRO_ROWS_HALO_Y`` 1.35 um against 1.08). Neither was restarted. Both ran to the end and gave
SIGNOFF FAIL, and neither is a release. Release 1.3 stays the signed-off block.

1 Verdicts
==========

The table gives the sign-off run inside each ``make signoff`` and the own checks that failed.

==========================  ===============================  ===============================
Item                        P37 (cc2d1f5)                    P38 (701c68d)
==========================  ===============================  ===============================
wall time                   2 h 22 min                       2 h 17 min
``signoff run``             SIGNOFF FAIL, 27 passing;        SIGNOFF FAIL, 26 passing;
                            ``ir``, ``slack`` fail           ``ir`` (pending row left over),
                                                             ``slack``, ``record`` fail
IR drop, VDD and VSS        3.59%, 4.08%                     1.62%, 1.95%
setup at SS                 +17.7 ps                         +20.7 ps
hold at FF                  -6.5 ps, 1 endpoint              -31.8 ps, 5 endpoints (2 at TT)
power (estimate)            106.72 mW                        106.55 mW
standard cells, area        81,821, 12,902 um2               80,451, 12,773 um2
hold buffers                8,294                            6,927
wire                        811.5 mm                         806.9 mm
failed own checks           stage margins, clock slew        RC correlation, stage margins,
                                                             clock slew
==========================  ===============================  ===============================

``drc``, ``lvs``, ``equiv``, ``gatesim``, ``mutants`` (the two survivors of runs P27 to P36 and
the old-data gate survivor of the full draw), ``coverage``, ``faults``, ``clocks``, ``power`` and
``goals`` passed in both. Global routing left no overflow in either (36.0% and 35.6% of the
resources used).

2 IR drop
=========

In P37 the lock channel's segments were gone, and the drop moved to the full-width row below
them:

.. code-block:: text

   fail drop/VDD: 3.5863 % (at most 3), 25.1 mV at clkbuf_macro_19 (57.834, 87.75)
   fail drop/VSS: 4.0843 % (at most 3), 28.6 mV at clkbuf_3_3_0_clk_regs (54.054, 55.08)

Run P36's voltages show the cause. The VSS rail at y = 55.08 um is the top rail of the last row
below the lock array, and lies exactly on the edge of the macro grid's 1.08 um halo, where pdngen
cuts the core grid. Its M2 to M5 via stacks stand at x = 24.06, 29.46, 78.06 and 83.46 um and, in
the channel, at 53.96 um on a macro-grid strap that does not reach the top straps. The rail's
drop rises from 0.7% at x = 28 um to 3.59% at x = 53 um and falls to 0.6% at x = 79 um, the
profile of 48.6 um of M1 fed at both ends. Of the 0.112 mW on that rail under the array in P36,
0.031 mW sat in the removed channel segment and 0.081 mW on the row itself, mostly in four
``BUFx24`` clock buffers, two of them macro feeds of the lock banks, which face the channel. The
rail above the array at y = 87.75 um lies on the halo's upper edge in the same way, and P37's
VDD drop stood there.

P38's rows stop one row outside the halo, so no row's rail lies on the grid's edge, and it read
1.62% on VDD and 1.95% on VSS, both at lock macros' own pins. Its ``ir`` check failed only on the
pending row, which no longer has anything under it. The row change costs one row above and below
each macro, 0.3% of the core's rows.

3 Hold after the timing ECO
===========================

The ECO gives register clock pins over 54 ps of slew at TT a buffer of their own, repairs slew
and timing, and routes the whole block again from its guides. That route moved the hold slack of
paths it never edited. A timing session on P38's stage databases with sign-off's FF libraries
gave the figures below for the worst fabric input.

.. code-block:: text

   route (5_3_fillcell.odb, 5_4_eco.spef)      fab_rx_data[314] -> lb_write_data[314]   +11.2 ps
   after the ECO's route (5_5_vt_eco.spef)                                               -30.2 ps
   sign-off                                                                              -31.8 ps

The cells and places are the same in both, but the first route took ``hold18497`` to
``input1359`` with 13.7 fF of wire, a detour, and the ECO's route with 3.2 fF. The path lost
41 ps of delay at FF. The ECO judges hold on the first route's extraction, so it saw +11.2 ps and
left the path alone. ``lb_write_data[511]`` went from +34.9 to -22.4 ps the same way. The other
misses, ``u_context.g_entry[4].line_q[14]`` in P37 (-6.5 ps) and ``g_entry[5].line_q[29]`` in
P38 (-4.1 ps), are scan inputs from the same leaf into registers that the ECO gave a clock buffer,
whose new nets it times at an estimated 0.178 fF/um.

The hold buffers of P38 by class, from ``flow/report/hold_buffers.tcl`` and ``.py`` on its
final block (FF), are given below. Release 1.3 had 15,395 (run P35).

=============================  ==========  ==========  ==========  ========
Class                          Tree        GRT         ECO         Total
=============================  ==========  ==========  ==========  ========
shift hop inside one leaf      0           0           0           0
shift hop across leaves        3,098       48          0           3,146
fabric port registers          947         841         10          1,798
memory port                    602         0           0           602
lock                           3           1           0           4
other                          1,207       170         0           1,377
all                            5,857       1,060       10          6,927
=============================  ==========  ==========  ==========  ========

4 Stage margins
===============

The own check read the slack that each stage's hook prints last:

.. code-block:: text

   stage      wns_ps  margin_ps    loss_ps  result
   place       25.99      25.00      15.99  ok
   cts         10.00      10.00      62.15  MISS
   grt        -52.15      40.00       0.00  ok
   route      -28.36      10.00       0.00  ok
   final       16.65          -          -  -

P37 read the same pattern (tree +9.87, global route -47.59 ps). In P38 each of the global-route
hook's three edit rounds swapped delay cells and took hold buffers off fabric inputs until its
own view read +28.3 ps of setup, with the swapped cells' nets timed without wires. Each next round
started from a fresh estimate, which read -92.1 and then -73.8 ps, and turned back 68 and then 6
edits whose endpoints had fallen under the hold floor. The fourth round, which only checks,
turned back 11 and left -52.15 ps. The worst endpoints at that point were not listed. Run P36 ended the same stage at
+7.3 ps. The ECO took P38 back to +16.7 ps. The turned-back edits were not followed one by one.

5 Clock slew
============

The own check (limit 100 ps) failed in both runs. P38 read 11 pins over the limit at every
corner, up to 116.3 ps at SS. Seven of them are inputs on the clock root net, driven by the
``BUFx12f`` at the ``clk`` pin (``clkbuf_macro_feed_*`` and ``clkbuf_0_clk``), which P36 kept at
94.6 ps, and four are fabric leaf feeds (``clkbuf_port_3`` to ``_6``), whose taps sit up to 60 um
away. P37 read three fabric leaf feeds over the limit, up to 106.7 ps. The commits of these runs
did not change how either net is built. Their placements and routes moved it by about 20 ps.

6 RC correlation
================

P38's own check read one of the 500 worst endpoints at -5.13% (limit 5%), with a mean bias of
-0.23%. P37 read -3.34% and -0.41%, and P36 -3.78% and -0.02%. The per-layer fit was not renewed.

7 Lock paths and macro advance
==============================

``make lock-paths`` and ``make macro-advance`` on P38's final block (the flow's own extraction,
setup at SS and hold at FF) gave the figures below beside P36's.

===================================  ==========================  ==========================
Figure                               P36                         P38
===================================  ==========================  ==========================
check-and-set, setup and hold        +68.4 ps, +24.7 ps          +102.1 ps, +19.5 ps
read-cycle compare, setup and hold   +387.4 ps, +67.2 ps         +330.7 ps, +75.8 ps
cancel flags, setup and hold         +299.3 ps, +24.7 ps         +198.9 ps, +33.8 ps
lock macro enables, setup and hold   +48.7 ps, +82.5 ps          +50.8 ps, +73.2 ps
macro clock advance at FF            79.1 to 140.6 ps            79.9 to 140.1 ps
===================================  ==========================  ==========================

8 Hold ECO trials on P38's block
================================

A stage after the threshold-voltage swaps, ``flow/eco/hold_eco.tcl``, was written for the hold
misses of section 3. It times the ECO's extracted block, buffers each endpoint under a floor next
to the endpoint, locks every other cell, and routes only the changed nets and those of the cells
within 3 um of a new buffer, so that no other wire moves. It was tried on copies of P38's build,
whose stamps showed every stage before it up to date.

=====  ==========================================  ==============================================
Trial  Settings                                    Outcome
=====  ==========================================  ==============================================
1      floor 10 ps, 45 ps of setup room, seats     146 buffers on 140 endpoints, 62 taken out
       within 5 um, changed nets only              (no seat within 5 um), router stopped on
                                                   ``DRT-1231`` at ``u_apb.paddr_q[11]/SI``
2      floor 5 ps, logic cells free to move        472 cells moved, global routing of their nets
                                                   had not ended after 18 min, stopped
3      floor 5 ps, 45 ps of room, seats within     routed clean, hold left -20.2 ps on
       10 um, nets within 3 um routed again        ``lb_write_data[511]`` (no seat), setup
                                                   -38.9 ps on 8 fabric inputs
4      floor 3 ps, 90 ps of room, seats within     8 buffers on 10 endpoints, none taken out,
       10 um, or 20 um with 40 ps left             1,369 nets routed again clean in 13 min;
                                                   ``signoff run --only slack``: setup +17.0 ps,
                                                   hold +0.09 ps, 36 of 36 items
=====  ==========================================  ==============================================

In trial 3 a buffer behind a delay cell's slow edge took 65.5 ps at SS on
``fab_rx_par[60]``, and the session timed its nets without wires, so the setup room that it read
before each buffer was too small. Trial 4 is the stage as committed at a8682a3. Two fabric inputs
with under 90 ps of setup room kept no buffer and read -0.7 ps in the stage's own view and
+0.09 ps at sign-off, which leaves no hold margin on them.

9 Not checked
=============

Power by class, gating and the clock trees were not measured on these blocks. Hold buffers were
classed on P38 only. The eleven edits that the global-route check round turned back were not
followed one by one. The hold ECO stage ran on copies of P38's build only, and only the slack
check of sign-off judged its result.
