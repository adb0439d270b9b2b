..
   ------------------------------------------------------------------------------
   p23_make_signoff.rst
   Runs P23 and P24: make signoff with corrected timing edits
   ------------------------------------------------------------------------------

=========================================================
Runs P23 and P24: make signoff with corrected timing edits
=========================================================

Both runs were ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout. Run
P23 used commit 030c086, run P24 commit f58138d. The trials that led to them ran on the saved
databases of run P22 at 4 threads.

1 Causes found on run P22
=========================

``flow/eco/timing_edits.tcl`` read the slack that ``get_property`` returns, which is in ps, through
``sta::time_sta_ui``, which converts seconds. Every floor of the edits therefore acted as zero from
run P15 on. On the global-route database of P22 the fabric inputs ended the edits at +0.04 ps with
27 to 49 ps of hold slack left, for example:

.. code-block:: text

   try: u_ingress.rx_par_q[41]$_DFF_P_/D    from fab_rx_par[41]     setup     0.0 hold    31.5
   try: u_ingress.lb_write_data[260]$_DFF_P_/D  from fab_rx_data[260]  setup     1.8 hold    33.8

The two fabric misses of P22 ran through seven ``BUFx2`` and ``BUFx4`` buffers that the repair after
global routing had added, once its setup pass had resized HB delay cells into ``BUFx4``. The routed
block still had 66.1 ps of hold slack at FF on ``fab_rx_data[52]``. The edits now take such buffers
off input paths one at a time while the endpoints behind them keep the hold floor.

Global placement had pulled port buffers towards their registers. The memory read-data buffers sat
up to 141 um from their east pins, so the block's driver model drove wires that no repair could
reach, and sign-off read 323 to 339 ps of slew on them. ``flow/hooks/port_buffers.tcl`` now sets 464
port buffers back at their pins before sizing (the farthest had been 140.4 um away), and the
floorplan check holds every port buffer within 25 um of its pin.

The slew repair of the ECO left a far load of ``place11547`` (``BUFx3``) at 338.7 ps while the driver
pin read 204.5 ps. The ECO now steps such a driver up through stronger buffers, which took that load
to 282.5 ps in the trial.

2 Run P23
=========

The flow took 1 h 33 min to GDS and the whole target 2 h 06 min.

==================  ========  ===========================================================================
Stage               Time      Result
==================  ========  ===========================================================================
synthesis           1.7 min   69,872 cells
placement           11 min    464 port buffers set at their pins; setup +25.5 ps
clock tree          8.7 min   33 fabric leaves fed by 9 buffers; setup +11.5 ps, hold -20.0 ps
global route        19.3 min  overflow 0; hold repair 556 buffers (1,641 in P22); setup +27.3 ps
detailed route      21.3 min  0 violations
ECO                 22.7 min  66 slew repairs, 4 threshold-voltage swaps; whole-block route
finish and GDS      5.1 min
==================  ========  ===========================================================================

The edits after global routing printed:

.. code-block:: text

   timing edits: before  setup WNS     -6.6 ps TNS     -21.3 ps, hold WNS     19.2 ps
   timing edits: 311 delay cells replaced on fabric inputs
   timing edits: 15 hold buffers taken off input paths
   timing edits: unbuffered setup WNS     27.3 ps TNS       0.0 ps, hold WNS     19.2 ps
   worst slack max 27.28

``make signoff`` ended with ``SIGNOFF OPEN amo (not signed off): 26 passed; open: slack,
electrical``. The two open checks read:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_mem_port.od_write_data[35]$_DFF_P_/D 0.3658 ns (at most 0.32),
        u_mem_port.od_write_data[48]$_DFF_P_/D 0.3366 ns (at most 0.32)
   fail setup/func/SS: -0.001072 ns (at least 0), u_context.pass_ctx[3]$_DFFE_PP_/QN to
        g_lane[7].u_lane.u_od.u_macro/raddr_in[4]; 1 of 34305 endpoints miss, by 0.001072 ns in all

Every fabric input now meets setup and hold. The slew pins are two memory read-data wires of 136 um
behind ``BUFx2`` port buffers, which now sit at the pins. The ECO's view had them under the limit,
because its whole-block route took ``net1987`` from 19.6 fF to 32.7 fF. The setup miss is the context
index that addresses the old-data bank of lane 7. It read +41.3 ps on the global-route estimate and
-15.6 ps on the routed block before the ECO, where two nets of 41 and 43 loads (``_062402_``,
``place10980``) slowed by 45 ps. The ECO's slew repair added ``load_slew27189`` on that path, whose
nets the ECO times without wires, so its view put the path over its 15 ps floor.

=============================  ===============  ===============
Figure                         P22              P23
=============================  ===============  ===============
setup WNS at SS                -6.9 ps          -1.1 ps
setup misses at SS             3                1
setup at TT                    +112 ps          +145 ps
hold WNS at FF                 +0.3 ps          +7.9 ps
slew misses at SS              5                2
ports without a buffer         1                0
standard cells                 87,585           87,420
wire                           813 mm           805 mm
=============================  ===============  ===============

The own checks gave:

=========================  ==========================================================  ======
Check                      Result                                                      Pass
=========================  ==========================================================  ======
scan shift                 44 chains of the final netlist, longest 378, no miss        yes
four-state reset           no control output unknown after reset                       yes
SLVT share                 0.26% of the standard cells                                 yes
floorplan and pin sides    all met on the placed database                              yes
RC correlation             500 arrivals within 5% (worst -3.67%), mean bias 0.71%      yes
stage margins              global route loses 42.9 ps to routing, margin 40 ps         no
=========================  ==========================================================  ======

.. code-block:: text

   stage      wns_ps  margin_ps    loss_ps  result margin_from                wns_from
   place       25.47      25.00      13.99  ok     PLACE_SETUP_SLACK_MARGIN   3_5_place_dp.log
   cts         11.48      10.00       0.00  ok     CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   grt         27.28      40.00      42.91  MISS   GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   route      -15.63      10.00       0.00  ok     ROUTE_SETUP_SLACK_MARGIN   5_route_setup.json

The floorplan check of this run is the one of commit 030c086, without the port-buffer rule. The
rule of commit c83727a, run on P23's placed database, reported 2529 port buffers within 25 um of
their pins.

3 Changes for run P24
=====================

A trial on P22's global-route database showed that a swapped cell's nets are timed without wires
until the next full estimate. ``HB4xp67`` to its LVT twin on ``fab_rx_data[472]`` read +41.2 ps setup
and 18.3 ps hold that way, against +28.7 ps and 24.5 ps on a fresh estimate (16 s for the whole
block, too slow for each candidate). The edits after global routing now run up to three rounds, may
pick a cell whose hold reads up to 5 ps under the floor, and turn back on the next fresh estimate
every edit whose endpoint is under it. On the trial database the edits ended at +10.0 ps with the
check and at +0.3 ps without.

Input port buffers with a load more than 60 um from the pin are set to ``BUFx4`` (197 of 464 on the
trial). The ECO swaps the threshold voltage of cells on paths under 30 ps, up from 15 ps, because the
swaps keep every footprint.

A further stage, ``vt_eco``, was written while run P24 ran (commit c591051). It extracts the ECO's
routed block in a session of its own and swaps the threshold voltage of cells on paths under 10 ps,
with no routing. On the routed database of P23 it swapped ``place10977`` (``BUFx5``) to LVT, which
took the old-data read address from -5.7 ps to +24.3 ps in the flow's view, confirmed on a fresh load
of the written database.

4 Run P24
=========

Run P24 started on commit f58138d. When its ECO stage had ended, the run was stopped, the checkout
moved to commit c591051, and ``make signoff`` ran again in the same build. The content stamps kept
every stage through the ECO, whose inputs are the same in both commits, so the ``vt_eco`` stage, the
finish stage, the views, ``signoff run`` and the own checks ran on top of it. The flow took 1 h 36 min
to GDS, the stop included.

==================  ========  ===========================================================================
Stage               Time      Result
==================  ========  ===========================================================================
placement           11 min    464 port buffers set at their pins, 197 of them ``BUFx4``; setup +23.4 ps
clock tree          8.7 min   31 fabric leaves fed by 8 buffers; setup +10.2 ps, hold -48.6 ps
global route        18.7 min  overflow 0; hold repair 1,395 buffers; four edit rounds; setup +20.1 ps
detailed route      21.4 min  0 violations
ECO                 23 min    58 slew repairs, 188 threshold-voltage swaps; whole-block route
vt_eco              2.5 min   no path under 10 ps, no swap (setup +12.1 ps in the flow's view)
finish and GDS      5.3 min
==================  ========  ===========================================================================

The rounds after global routing turned back 106, 16 and 8 edits, and the stage ended at +20.12 ps
of setup and +10.53 ps of hold. ``make signoff`` ended with ``SIGNOFF FAIL amo (not signed off): 24
passed; failed: slack, clocks, record; open: electrical``:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_mem_port.od_write_data[30]$_DFF_P_/D 0.329 ns (at most 0.32),
        u_mem_port.od_write_data[48]$_DFF_P_/D 0.3259 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row amo:slack: remove the row
   fail slew/func/TT: 61.425 ps (at most 60), g_lane[1].u_lane.result_old_data[48]$_SDFF_PN0_/CLK;
        5 of 16325 pins over
   fail setup_slack_ns: 0.017288, recorded as -0.006913 (within 0.0222)

Setup and hold pass at every corner and in both modes. The slack group failed only on its pending
row, which no longer had a miss under it, and the record check on the figures of run P22.
``signoff run signoff/amo.toml --record`` on the same build, with that row removed, renewed
``runs/signoff.csv`` and ended ``SIGNOFF OPEN amo (not signed off): 25 passed; open: clocks,
electrical``. The two slew pins are memory read-data wires again, now behind
``wire27484`` and ``wire27485``, ``BUFx2`` cells that the repair put behind the ``BUFx4`` port
buffers, 28 fF each. Five register clock pins of lane 1 read 61.4 ps of slew at TT against 60 ps,
where run P23 read 57.0 ps with the same tree scripts. The tree's hold repair added 11,672 buffers
(9,401 in P23), since the ``BUFx4`` port buffers shortened the memory inputs.

=============================  ===============  ===============  ===============
Figure                         P22              P23              P24
=============================  ===============  ===============  ===============
setup WNS at SS                -6.9 ps          -1.1 ps          +17.3 ps
setup at TT                    +112 ps          +145 ps          +136 ps
hold WNS (FF)                  +0.3 ps          +7.9 ps          +2.1 ps
slew misses at SS              5                2                2
clock-pin slew at TT           53.2 ps          57.0 ps          61.4 ps
port skew                      32.1 ps          36.7 ps          34.7 ps
IR drop VDD / VSS              2.25 / 2.13%     2.25 / 2.12%     2.25 / 2.11%
standard cells                 87,585           87,420           87,647
cell area                      13,405 um2       13,392 um2       13,431 um2
wire                           813 mm           805 mm           811 mm
=============================  ===============  ===============  ===============

The own checks gave:

=========================  ==========================================================  ======
Check                      Result                                                      Pass
=========================  ==========================================================  ======
scan shift                 44 chains of the final netlist, longest 378, no miss        yes
four-state reset           no control output unknown after reset                       yes
SLVT share                 0.17% of the standard cells                                 yes
floorplan and pin sides    all met, 2529 port buffers within 25 um of their pins       yes
RC correlation             1 of 500 arrivals over 5% (worst 6.99%), mean bias 0.93%    no
stage margins              every margin covers the next stage's loss                   yes
=========================  ==========================================================  ======

.. code-block:: text

   stage      wns_ps  margin_ps    loss_ps  result margin_from                wns_from
   place       23.39      25.00      13.21  ok     PLACE_SETUP_SLACK_MARGIN   3_5_place_dp.log
   cts         10.18      10.00       0.00  ok     CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   grt         20.12      40.00      16.66  ok     GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   route        3.46      10.00       0.00  ok     ROUTE_SETUP_SLACK_MARGIN   5_route_setup.json
   final       12.08          -          -  -      -                          6_report.json

   grt_ps    rcx_ps    error  endpoint                                 startpoint
   727.20    679.68    6.99%  fab_tx_data[23]                          u_egress.fab_tx_data[23]$_DFFE_PP_/QN

The one RC miss is a fabric output whose global-route estimate is 47.5 ps slower than its extraction.
There the register's output net (fanout 3) reads 17.5 fF against 13.1 fF extracted, which costs 25 ps
at the register, and its clock arrives 14.7 ps later on the estimate. The next arrivals differ by
4.13% and less.

5 Not done
==========

The slew of the two read-data wires needs a driver at the start of the long wire that holds the limit
with the capacitance that the ECO's route may add, and the clock-pin slew of lane 1 needs a read of its
leaf. Neither was tried in a run. No ``signoff run --release`` was made from P23 or P24, since neither
passes, and release 1.0 stays the one of run P22.
