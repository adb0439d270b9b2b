..
   ------------------------------------------------------------------------------
   p13_make_signoff_stop.rst
   Run P13: make signoff with the closure changes, stopped in routing
   ------------------------------------------------------------------------------

===================================================================
Run P13: make signoff with the closure changes, stopped in routing
===================================================================

Run P13 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of commit
ee456cf. It carried the changes below, each judged first on the databases of run P10. It was stopped
during detailed routing, because the global-route hook's closing estimate showed a setup loss of about
110 ps that the hook's own edits had made (section 4). Run P14 carries the fix.

1 Read of run P10
=================

**Fabric inputs.** The 20 worst fabric-input endpoints of run P10 were timed again from the sign-off's
own SS and FF set-up, and each path was split into its parts. The table gives the range over the 20
paths, in ps.

===============================================  ===============  ===============
Part                                             SS, setup        FF, hold
===============================================  ===============  ===============
launch reference (mean arrival, derated)         408.5            216.0
port register clock against the reference        -36 to -23       +66 to +83
HB delay cells                                   130 to 245       52 to 86
hold buffers (BUFx2)                             0 to 150         0 to 60
port buffer                                      33 to 55         13 to 21
wire and the port's own delay                    4 to 13          2 to 6
library setup or hold time                       18 to 21         -5 to +6
uncertainty                                      33               8
slack                                            -16.8 to -2.2    +27 to +41
===============================================  ===============  ===============

The delay cells are the largest part at SS, about 228 ps of a 320 ps path. The clock part is mostly
the 5% derate on some 390 ps of insertion on each side. Hold at FF was left 27 to 41 ps over its
limit, so the repair overshot its 20 ps target by up to 21 ps. Every delay cell that the repair used
was ``HB4xp67_ASAP7_75t_R`` (49 ps at FF and 100 ps at SS for a 20 ps slew and a 1.5 fF load, read
from the Liberty), the cell with the most delay per area. ``HB1xp67`` gives 21 ps at FF and 40 ps at
SS.

**Hold buffers by class.** The tree database of run P10 holds 16,260 instances named ``hold*``. The
repair's own message, 4,555, counts its last pass only. Each buffer was traced through buffers to its
start and end.

=================================  =======  =========  ====================================
Class                              Buffers  Area um2   Endpoints
=================================  =======  =========  ====================================
scan shift (ends at an SI pin)     14,025   1,431      13,887 SI pins
fabric inputs                      1,156    118        579 D pins
memory-controller inputs           708      70         518 D pins
SRAM inputs                        0        0          none, the macro clock advance serves
other internal                     371      38         354 pins, and the scan-enable root
=================================  =======  =========  ====================================

Of the scan-shift hops, 12,010 of the buffered flop pairs sit on different clock leaves, against 1,854
on the same leaf. Their neighbours are 1.8 um apart (median), so the cause is the derated clock path
below the split and the flat hold margin, not wire.

**RC correlation.** The 2.36% bias of run P10 comes mostly from the clock tree. On the worst paths the
global-route estimate gave the ``clk`` port net 14.6 fF against 12.2 fF extracted, and the upper tree
nets 15 to 25% more capacitance than extracted, for 8 to 16 ps on each of the first stages. Those nets
carried the tree builder's non-default rule of double spacing, which the estimate cannot see. The
global route's wire (967.7 mm) also ran 24% over the detailed route's (783.5 mm). The per-layer RC fitted
again on the extraction of P10 and timed on the global-route database of P10 moved the bias from 2.36%
to 2.08% (worst path 3.60%).

**Hold loss.** Over the 3,095 endpoints that ended within 25 ps of a hold miss at FF, the loss from
the global-route estimate to the extracted block was 0.8 ps at the median, 13.3 ps at the 99th
percentile and 21.8 ps at most. The 20 ps hold margin stays.

2 Trials on the databases of run P10
====================================

The tree stage was run from the placed database of P10 with the changed scripts (4 threads).

===========================================  ==========================================================
Trial                                        Result
===========================================  ==========================================================
hold repair with ``HB1xp67`` only            stopped on RSZ-0060 after 15,483 buffers, hold still -162 ps
                                             at a shadow register's SI; the delay cells stay as they were
registers lifted off nets of two or more     230 registers moved between gated trees; taken back
tree loads
registers lifted off nets of four or more    2 registers moved, ``u_egress.g_line[3].data_q[21]`` now on a
tree loads                                   leaf; setup +10.1 ps, hold -33.2 ps, 16,309 hold buffers
scan chains reordered by clock leaf          hops across leaves 12,897 to 3,189; hold buffers 16,309 to
                                             13,805, area growth of the stage 9.9% to 8.3%, hold -33.5 ps
===========================================  ==========================================================

3 Changes
=========

=======================================  ===============================================================
Change                                   Cause
=======================================  ===============================================================
scan-enable tree by location             870 SE pins over the slew limit at SS behind BUFx24 nets of
(``flow/scan/enable_tree.tcl``)          about 100 loads; the tree has 522 ``BUFx8`` leaves of at most
                                         32 loads within 35 um, then 44, 4 and 1 ``BUFx16f``
registers off upper tree nets            153 ps clock-pin slew at TT on a register of an upper net
tree without non-default rule            estimate 15 to 25% over extraction on the upper tree nets
per-layer RC fitted on P10               bias 2.36%
stage setup margins 25, 10, 20, 10 ps    margins 0 against losses of 16.1 and 52.5 ps
=======================================  ===============================================================

The stage-margin check now reads each stage's slack where its closing hook ends, because ORFS
records the metrics of placement, the tree and global routing before the hook. The global-route hook
ends with a fresh estimate and prints the slack.

4 Run
=====

Synthesis and the floorplan gave the results of P10. The scan-enable tree was built as planned:

.. code-block:: text

   Scan enable net net2223: 16341 sinks, 16340 SE pins
   Scan enable level 1:   522 BUFx8_ASAP7_75t_R, fan-out at most 32, half-perimeter at most   34.5 um
   Scan enable level 2:    44 BUFx16f_ASAP7_75t_R, fan-out at most 12, half-perimeter at most   72.0 um
   Scan enable level 3:     4 BUFx16f_ASAP7_75t_R, fan-out at most 11, half-perimeter at most  138.2 um
   Scan enable level 4:     1 BUFx16f_ASAP7_75t_R, fan-out at most  4, half-perimeter at most  196.7 um

=================  ==========  ==========================================================
Stage              Time        Result
=================  ==========  ==========================================================
placement          10 min      setup +7.3 ps, +26.8 ps after the repair to the margin
clock tree         7 min       setup +10.5 ps, hold -132.2 ps (shadow registers' SI pins)
global route       19 min      overflow 0, setup -31.6 ps after ORFS's repair
=================  ==========  ==========================================================

The global-route hook then reported:

.. code-block:: text

   timing edits: before  setup WNS    -31.6 ps TNS    -462.0 ps, hold WNS     -6.6 ps
   timing edits: 10 delay cells replaced on fabric inputs
   timing edits: swapped setup WNS     -8.8 ps TNS     -29.1 ps, hold WNS     -6.6 ps
   timing edits: 51 hold buffers on 50 endpoints
   timing edits: edited  setup WNS     -8.8 ps TNS     -29.1 ps, hold WNS      0.0 ps
   worst slack max -116.43
   worst slack min 0.20

The last two lines come from the fresh estimate at the end of the hook. The edits' own report had
timed the new nets without parasitics. The worst path, ``fab_rx_data[398]`` to
``u_ingress.lb_write_data[398]``, runs through ``hold_edit_48``, which the legalizer had seated far from
its endpoint while every other cell was locked: the HB cell ahead of it drove 9.1 fF with a 167 ps
slew. Twenty-five fabric-input endpoints were below -20 ps. The run was stopped in detailed routing.

5 Fix
=====

The legalizer may now shift neighbours to seat a new hold buffer, and an endpoint whose buffer still
sits more than 5 um away gets its buffers taken out again. A trial on the global-route database of
P13, with the hold uncertainty raised by 10 ps to make misses, inserted 148 buffers on 132 endpoints
and took them out again on 46. The shadow registers' hold miss of -132 ps after the tree comes from the
clock balance, which chained eight leaf buffers of the shadow tree one behind the other and left those
registers 144 ps late at SS. It was repaired at global route (hold +0.2 ps), and the balance is not
yet changed for it.

6 Not run or unchecked
======================

The detailed route, extraction, sign-off and own checks of this run were not reached, so its
scan-enable slews, clock-pin slew and RC correlation are not known. The trials of section 2 were judged
at the tree stage with placement parasitics only.
