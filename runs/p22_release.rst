..
   ------------------------------------------------------------------------------
   p22_release.rst
   Run P22: make signoff of release 1.0
   ------------------------------------------------------------------------------

=====================================
Run P22: make signoff of release 1.0
=====================================

Run P22 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of commit
f1dd25f, followed by ``signoff run signoff/amo.toml --release`` on the same build. It carried the
flow of run P20 and the two clock changes of commit 4fa77a9: no leaf buffer is moved below another
leaf, and the late leaves of the fabric input registers are fed from earlier taps. The flow took
1 h 35 min to GDS, with a peak of 19.3 GB in detailed routing, and the whole target 2 h 09 min, while the release verdict run shared the machine for its last 30 min.

1 Flow
======

The stages took the times below.

==================  ========  =========================================================================
Stage               Time      Result
==================  ========  =========================================================================
synthesis           1.5 min   69,872 cells
floorplan           1 min     die 229.4 x 144.7 um, 49.8% utilization
placement           11 min    setup +26.8 ps after the repair to the 25 ps margin
clock tree          9 min     31 fabric leaves fed by 8 buffers; setup +10.9 ps, hold -18.4 ps
global route        21 min    overflow 0; hold repair 1,641 buffers; setup -5.3 ps, hold +6.7 ps
detailed route      21 min    0 violations, 12 threads, peak 19.3 GB
ECO                 22 min    87 slew repairs, 30 delay-cell swaps, 57 hold buffers; whole-block route
finish and GDS      6 min
==================  ========  =========================================================================

The tree and global-route scripts printed:

.. code-block:: text

   balance: pass 1, mean 390.0 ps, worst leaf offset 54.5 ps, 41 units moved, 0 buffers removed
   port_leaves: 579 fabric input registers on 35 leaves, 31 of them more than 10 ps after the mean of 394.0 ps
   port_leaves: 31 leaves fed by 8 buffers, mean 393.5 ps, leaf farthest from it +30.1 ps
   timing edits: before  setup WNS    -20.6 ps TNS    -102.7 ps, hold WNS     10.0 ps
   timing edits: swapped setup WNS     -5.3 ps TNS      -5.3 ps, hold WNS      4.8 ps
   worst slack max -5.26
   worst slack min 6.71

and the ECO:

.. code-block:: text

   [INFO RSZ-0034] Found 87 slew violations.
   timing edits: before  setup WNS    -18.9 ps TNS    -199.8 ps, hold WNS    -20.0 ps
   timing edits: swapped setup WNS    -11.9 ps TNS     -28.9 ps, hold WNS    -20.0 ps
   timing edits: 57 hold buffers on 37 endpoints
   timing edits: after   setup WNS    -11.9 ps TNS     -28.9 ps, hold WNS      0.1 ps

2 Sign-off
==========

``signoff run --release`` gave the lines below for the checks that failed. Hold now passes at every
corner, and setup misses on three endpoints by 11.5 ps in all.

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 5 pins over; worst input2184/A 0.3388 ns (at most 0.32), hold16863/Y 0.3379 ns
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[22]
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.006913 ns (at least 0), fab_rx_data[52] to u_ingress.lb_write_data[52]$_DFF_P_/D;
                3 of 34305 endpoints miss, by 0.01153 ns in all

The table sets the figures beside those of runs P14 and P20.

=============================  ===============  ===============  ===============
Figure                         P14              P20              P22
=============================  ===============  ===============  ===============
setup WNS at SS                -28.9 ps         -38.6 ps         -6.9 ps
setup misses at SS             68               30               3
setup at TT                    +116 ps          +100 ps          +112 ps
hold WNS at FF                 +4.7 ps          -1.0 ps          +0.3 ps
slew misses at SS              41               0                5
ports without a buffer         0                0                1
standard cells                 87,230           87,625           87,585
=============================  ===============  ===============  ===============

The two fabric-input misses (``fab_rx_data[52]`` -6.9 ps, ``fab_rx_data[302]`` -3.6 ps) run through
seven ``BUFx2`` and ``BUFx4`` hold buffers, about 250 ps at SS, which the hold repair after global
routing put there. The ECO swaps only HB delay cells, so it could not reach them. The third miss is an
old-data macro's read address from the context unit (-1.0 ps). The five slew pins sit on the west
port nets and on one hold buffer's output, between 322 and 339 ps.

``scan_in[22]`` meets the first SI pin of its chain with no buffer between. The RTL leaves the scan
inputs unread, so the flow's port buffering skips them, and the stitch hooked each chain to the port
net itself. Every other chain's first hop had received a hold buffer, which hid this in the earlier
runs. The stitch now buffers such a port (commit ca010dd), after this run. On the placed database of
the CI run of commit 88efbaa, ``scan_in[22]`` drives ``scan_in_22_buffer`` (``BUFx2``) and nothing else.

3 Own checks
============

``make signoff`` ran the own checks after ``signoff run``, which with the pending rows of that checkout
ended SIGNOFF OPEN.

=========================  ==========================================================  ======
Check                      Result                                                      Pass
=========================  ==========================================================  ======
scan shift                 44 chains of the final netlist, longest 378, no miss        yes
four-state reset           no control output unknown after reset                       yes
SLVT share                 0.23% of the standard cells                                 yes
floorplan and pin sides    all met on the placed database                              yes
RC correlation             31 of 500 arrivals over 5% (worst 8.11%), mean bias 0.44%   no
stage margins              tree loses 16.1 ps to global routing, margin 10 ps          no
=========================  ==========================================================  ======

The stage table follows.

.. code-block:: text

   stage      wns_ps  margin_ps    loss_ps  result margin_from                wns_from
   place       26.77      25.00      15.91  ok     PLACE_SETUP_SLACK_MARGIN   3_5_place_dp.log
   cts         10.86      10.00      16.12  MISS   CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   grt         -5.26      40.00      13.64  ok     GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   route      -18.90      10.00       0.00  ok     ROUTE_SETUP_SLACK_MARGIN   5_route_setup.json
   final      -11.16          -          -  -      -                          6_report.json

The 31 arrivals of the RC correlation that differ by more than 5% are fabric inputs (and one egress
parity register) whose arrival fell by about 100 ps from the record to the final block. That is the
ECO's delay-cell swaps, not the wire RC: the check compared the final block with a record taken
before the ECO. It now compares the routed block before the ECO (``5_3_fillcell.odb`` with the
global-route SDC), and section 4 gives that figure for this run. The tree stage still loses 16.1 ps to
global routing, where the fabric inputs end at -5.3 ps after the edits; the tree margin of 10 ps was
set from run P10.

4 Unchecked and open
====================

After the run, the RC correlation was taken again on this build with the routed block before the
ECO (``make -f scripts/sta_checks.mk check-rc-correlation`` with ``RC_DESIGN`` set to
``5_3_fillcell.odb``, ``RC_SDC`` to ``5_1_grt.sdc`` and the route-slack extraction as ``SPEF``):

.. code-block:: text

   worst arrival error              -2.42%
   mean bias                         0.25%
   paths over 5%                         0
   ok    every arrival within 5%, mean bias 0.25%

These are now the check's defaults, which no ``make signoff`` has run yet.

``runs/signoff.csv`` was recorded from this run by ``signoff run signoff/amo.toml --only
placement,slack,routing,record --record``, which wrote its seven figures (areas, wire length, period,
setup and hold slack). The other rows, power and the bench figures among them, stay from run P14.

The lock check was not applicable in the release run's checkout, which lies outside the working copy;
``signoff lock`` in the working copy agreed with the lock. The next step for the fabric inputs is to
let the ECO take out ``BUF`` hold buffers as it swaps HB cells, under the same hold floor. The read-back
of the views gave setup -10.1 ps at SS and hold -0.006 ps at FF in ``func``, against -6.9 and +0.3 ps
from ``signoff run``. The written SDC keeps one reference pin for both corners, while sign-off
picks one for each corner, and the difference was not analysed further.
