..
   ------------------------------------------------------------------------------
   p20_make_signoff.rst
   Runs P19 to P21: the ECO in make signoff, then the fabric-input leaves
   ------------------------------------------------------------------------------

===================================================================
Runs P19 to P21: the ECO in make signoff, then the fabric-input leaves
===================================================================

Each run was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout. Run P19
(commit 37ea68f, the flow of run P14 with the ECO stage) was stopped during the tree stage to give its
cores to run P20, and decided nothing.

1 Run P20
=========

Run P20 (commit 23ebce7) changed the route and ECO stages only, each change from a read of runs P14
and P18:

- the global-route edits run in two rounds, each from a fresh estimate, because on the global-route
  database of P14 a fresh estimate read -11.1 ps where the single round had seen +0.4 ps;
- the global-route margin went from 20 to 40 ps, because single paths of P14 lost up to 40.9 ps from
  the global-route estimate to sign-off (38.6 ps at the 99th percentile of the 500 worst endpoints,
  mostly a chain of high-fanout select nets in the egress and the ready paths of the memory port);
- the ECO swaps delay cells until 15 ps of setup while 10 ps of hold remain, and its slew repair
  works 10% under the limit.

It ran to GDS, the views, ``signoff run`` and the own checks in 2 h 10 min, with the ECO stage in the
chain for the first time. The repair after global routing took 642 s against 301 s in P14 and
ended as below.

.. code-block:: text

   [INFO RSZ-0032] Inserted 1593 hold buffers.
   timing edits: before  setup WNS    -26.0 ps TNS    -109.2 ps, hold WNS     -7.6 ps
   timing edits: edited 2 setup WNS    -26.0 ps TNS     -55.5 ps, hold WNS     -4.9 ps
   worst slack max -25.95

The hold repair that ORFS runs after the setup repair put ``BUFx2`` hold buffers on the fabric inputs,
which the edits do not swap, and those paths stayed at -26 ps. The ECO found 29 slew misses at 10%
under the limit and mended them, and sign-off found none. Its swaps moved the fabric inputs by a few
ps only, for the same reason.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row amo:electrical: remove the row
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.038631 ns (at least 0), fab_rx_data[117] to u_ingress.lb_write_data[117]$_DFF_P_/D;
                30 of 34305 endpoints miss, by 0.2552 ns in all
           fail hold/func/FF: -0.001001 ns (at least 0), fab_rx_data[393] to u_ingress.lb_write_data[393]$_DFF_P_/D
   SIGNOFF FAIL amo (not signed off): 26 passed; failed: electrical; open: slack

Of the 30 setup misses, 29 are fabric inputs and one leaves the core reset synchronizer (-1.4 ps).
The paths that the 40 ps margin was meant for passed: the egress select chain to
``u_egress.abort_txid_q`` at +22.7 ps (-19.6 ps in P14) and the ready paths of the memory write port at
+22.7 ps (+1.6 ps in P14, -10.4 ps after the ECO of P18). The own
checks passed scan shift, four-state reset, floorplan and SLVT share (0.20%), and missed the RC
correlation (7 of the 500 arrivals over 5%, worst 7.73%, mean bias -0.06%) and the tree's stage margin
(loss 36.4 ps against 10).

2 Reading the fabric inputs
===========================

Sign-off times each corner with the register nearest that corner's mean arrival as the reference of
the port budgets. In run P18, ``fab_rx_data[364]`` at FF was launched from a lane register at 221 ps
and captured at 301 ps, 80 ps later, so its hold needed that much data delay, which costs about twice
as much at SS. A per-group read of the tree of P14 with placement parasitics gave the offsets below
from the mean arrival of 16,248 registers (385.1 ps at SS, 235.8 ps at FF).

===========================================  ========  ===========  ===========
Group                                        Sinks     SS (ps)      FF (ps)
===========================================  ========  ===========  ===========
gated registers                              10,546    -7.8         -7.9
free register tree, others                   4,557     +13.1        +13.3
free register tree, fabric input registers   578       +40.1        +39.8
free register tree, memory write registers   567       -1.4         -0.8
===========================================  ========  ===========  ===========

The fabric input registers sit on the far west leaves of the free tree, 25 to 65 ps after the mean,
and the balance could not move them: its taps within 40 um are taken, one move a net. The same read
found the counters' shadow tree chained nine leaf buffers deep, up to 226 ps late, because the
balance had hung leaf buffers on nets that clock registers. Two changes followed (commit 4fa77a9): a
leaf buffer is moved only onto nets that drive tree cells, and ``flow/clock/port_leaves.tcl`` feeds
groups of the late fabric leaves from an earlier tap through a ``BUFx24`` of their own.

On the placed block of P14, with the flow of P20, the tree stage then gave the figures below.

=====================================  ===========  ===========================
Figure                                 P14 flow     with both changes
=====================================  ===========  ===========================
hold WNS after the tree                -118.9 ps    -18.4 ps
fabric leaves, latest after the mean   +64 ps       +30 ps (31 leaves, 8 buffers)
setup WNS at the end of global route   -25.95 ps    -5.3 ps on one endpoint
hold WNS at the end of global route    -3.8 ps      +5.1 ps
=====================================  ===========  ===========================

The first column's global-route figures are those of P20. The second column comes from the tree and
global-route stages alone at 4 threads, and is an estimate for the full run.

3 Run P21
=========

Run P21 (commit f2e24b4) aimed the fabric leaves 25 ps ahead of the mean, because global routing had
put them about 20 ps later than the placement estimate. It was stopped after global routing at
-101.5 ps: the feed buffer of one group hung on a 31 ps wire, the reference pin of the port budgets
moved, and the hold repair of the tree and of global routing put up to eight hold buffers on a fabric
input, whose register then sat 49 ps ahead of the reference at SS. The aim went back to -5 ps (commit
f1dd25f).

4 Unchecked
===========

Run P19 stopped before it produced a figure. The gated and free trees still scale differently between corners once routed (the port
registers of P18 sat +30 ps at SS and +48 ps at FF), which the balance, working at SS only, does not
see.
