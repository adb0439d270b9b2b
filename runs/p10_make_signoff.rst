..
   ------------------------------------------------------------------------------
   p10_make_signoff.rst
   Run P10: make signoff from a clean checkout
   ------------------------------------------------------------------------------

===========================================
Run P10: make signoff from a clean checkout
===========================================

Run P10 is the first ``make signoff`` from a clean checkout (commit 25919c8), with 8 threads for every
stage but routing and 12 for global and detailed routing (``make signoff NUM_CORES=8 ROUTE_CORES=12
SIGNOFF_JOBS=8``). It ran from synthesis to GDS, wrote the hand-off views, ran ``signoff run`` in both
modes at SS, TT and FF, and ran the own checks, in 3 hours and 0 minutes of wall time with a peak of 37.8
GB. The timing ECO on the routed block was not yet part of the flow (see run P11).

1 Changes since run P9
======================

Four changes entered the flow after run P9, each tried on the databases of run P9 first.

=====================  ==========================================================  ===========================
Change                 Cause in run P9                                             Tried on P9
=====================  ==========================================================  ===========================
M5-to-M8 stacks keep   M6 landing pads 1.46 um tall under the 1.5 um M8 straps,    pads of 500 and 522 nm in
seven rows of cuts     414 M6.W.2 markers                                          the floorplan database
M9 straps every 5.4    3.07% drop at the lock banks with the bump feed below       not tried
um in place of 10.8
Bumps feed three       one feed point a bump adds the strap's spreading            3.85% to 3.07% (VDD),
points along a strap   resistance, which no 16 um pad has                          3.36% to 2.50% (VSS)
Delay-cell swaps and   setup -153 ps at SS from HB cells on fabric inputs          -116 to -52 ps setup, -68
hold buffers after     after the tree's hold repair, hold -67 ps at FF             to -38 ps hold at global
global routing                                                                     route
Port buffers on the    14 scan outputs driven straight by their last flop          44 buffered in a placement
scan outputs                                                                       database
=====================  ==========================================================  ===========================

2 Flow
======

Synthesis gave the same 69,872 cells as run P4. The stages took the times below.

==================  ========  ==================================================================
Stage               Time      Result
==================  ========  ==================================================================
synthesis           2 min     69,872 cells
floorplan           2 min     49.8% utilization, pins and macros as in run P4
placement           13 min    setup WNS +17.4 ps (placement parasitics, ideal clocks)
clock tree          10 min    4,555 hold buffers; setup +1.25 ps, hold -33.6 ps after the hook
global route        30 min    overflow 0; after repair -51.2 ps, after the edits -0.2 ps
detailed route      83 min    0 violations after the fifth pass, peak 36.9 GB at 12 threads
finish and GDS      6 min
==================  ========  ==================================================================

Global routing repaired setup from -41.8 ps to +0.2 ps and then hold, after which the report gave -51.2
ps. The timing edits of the global-route hook then reported:

.. code-block:: text

   timing edits: before  setup WNS    -51.2 ps TNS   -2295.1 ps, hold WNS     12.1 ps
   timing edits: 146 delay cells replaced on fabric inputs
   timing edits: swapped setup WNS     -0.2 ps TNS      -0.2 ps, hold WNS      0.1 ps
   timing edits: 0 hold buffers on 0 endpoints

The detailed router went from 31,572 violations after its first pass to 4,053, 2,599, 108, 4 and 0. The
six M4 spacing markers of run P9 at the lock array did not return, since the lock-bank rows now stand
2.16 um apart.

3 Sign-off
==========

``signoff run`` ended with SIGNOFF FAIL, 21 checks passing:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 206 s
   OPEN  slack        33 of 36 items passed, 211 s
   FAIL  routing      6 of 7 items passed, 800 s
         fail pending/*: nothing fails under the pending row amo:routing: remove the row
   FAIL  ir           2 of 3 items passed, 964 s
   FAIL  drc          3 of 4 items passed, 1017 s
   OPEN  clocks       14 of 16 items passed, 1277 s
   FAIL  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 21 passed; failed: routing, ir, drc, record; open: slack, clocks, electrical

Routing, IR drop and DRC now pass: they fail only on their pending rows from run P9, which have since
been removed. The figures against run P9 follow.

=========================  =====================================  =====================================
Item                       Run P9                                 Run P10
=========================  =====================================  =====================================
setup/func/SS              -153 ps, 622 endpoints                 -16.8 ps, 59 endpoints (0.27 ns TNS)
hold/func/FF               -67 ps, 647 endpoints                  -1.6 ps, 1 endpoint
port_skew/func/SS/clk      96 ps, 6 of 2,507 over                 42 ps, none over (limit 55.5)
clock-pin slew at TT       67 ps, 10 pins over                    153 ps, 1 pin over (limit 60)
slew over 320 ps at SS     92 pins                                870 pins
scan outputs unbuffered    14                                     0
drop/VDD, drop/VSS         3.85%, 3.36%                           2.29%, 2.11% (limit 3%)
DRC markers judged         414 (M6.W.2)                           0
router markers             6                                      0
cell area                  14,133 um2                             13,739 um2, 59.2% of the core
signal wire                873 mm                                 784 mm
power (workload, TT)       164 mW                                 163 mW, 137 mW of it SRAMs
=========================  =====================================  =====================================

The worst setup path runs from ``fab_rx_par[63]`` to ``u_ingress.rx_par_q[63]``. The one hold miss is
``fab_rx_data[429]`` to ``u_ingress.lb_write_data[429]``. The one clock pin over the slew limit is
``u_egress.g_line[3].data_q[21]``. Most of the 870 slew misses are scan-enable pins on nets of about 100
loads behind one ``BUFx24``, which global-route parasitics put under the limit and extraction at 412 ps.
The record check fails because every main figure moved from run P9. They were then written to
``runs/signoff.csv`` by ``signoff run signoff/amo.toml --only placement,slack,routing,record --record``
on the database of this run, which gave the same slacks, areas and wire length. The power and IR figures rest on the
typical-only SRAM views and are estimates.

4 Own checks
============

=========================  ==========================================================  ======
Check                      Result                                                      Pass
=========================  ==========================================================  ======
scan shift                 44 chains of the final netlist, longest 378, no miss        yes
four-state reset           no control output unknown after reset                       yes
SLVT share                 0.17% of 91,053 standard cells                              yes
RC correlation             500 paths, worst 3.97%, mean bias 2.36% (limit 2%)          no
stage margins              place loses 16.1 ps, clock tree 52.5 ps, margins are 0      no
floorplan and pin sides    all met on the placed database                              yes
=========================  ==========================================================  ======

The global-route estimate is pessimistic on every one of the 500 paths, by 2.36% on average. The
per-layer RC of the technology set-up was fitted to the extraction of run P9 and has not been fitted
again. The stage margins stay at zero until they are set from these losses.
