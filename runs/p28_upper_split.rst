..
   ------------------------------------------------------------------------------
   p28_upper_split.rst
   Run P28: upper clock nets split, stopped after global route
   ------------------------------------------------------------------------------

====================================================
Run P28: upper clock nets split, stopped after route
====================================================

Run P28 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of
commit d45eb46, which added ``flow/clock/upper_split.tcl`` to the tree stage. It was stopped in
detailed routing, after the global-route results below had been read. Commit 568bf28 takes the
script out again, so the flow is that of run P27.

1 Cause
=======

The upper nets of the egress line trees drive 14 leaf buffers each, from a ``BUFx24`` at one end
of a spread of about 55 x 40 um. On the final block of P26, read with OpenSTA on sign-off's TT
parasitics, the driver's output read 12 ps of slew and its far leaves up to 197 ps:

.. code-block:: text

   196.9 ps  buf  14 reg   0  53x36  clkbuf_1_0_0_u_egress.g_line\[2\].entry_clk BUFx24_ASAP7_75t_L
   184.4 ps  buf  14 reg   0  53x36  clkbuf_1_0_0_u_egress.g_line\[4\].entry_clk BUFx24_ASAP7_75t_L
   174.3 ps  buf  14 reg   0  53x39  clkbuf_1_0_0_u_egress.g_line\[0\].entry_clk BUFx24_ASAP7_75t_L

The net carries 152 um of wire on M4 and M5, and 57 fF sits behind the wire's resistance.

2 Change
========

``upper_split.tcl`` runs after the leaf placement. Each clock net that drives eight or more leaf
buffers over more than 40 um (half perimeter) keeps its driver, and its leaves are grouped by
location, at most five to a group, each group behind a new ``BUFx24`` at its centre. Trials on the
tree database of P26 showed that the timer kept the old slews of the moved leaves (and read the new
buffers' inputs at 0 ps) until ``sta::network_changed_non_sdc`` was called, so the script ends
with it. The same holds for any reconnection by odb calls in a session, so the later passes of
``balance.tcl`` and ``macro_clock.tcl`` most likely read partly stale figures for the units that
they have just moved. That was not measured on those scripts.

3 Results
=========

The split met its aim on the tree. The figures below were measured with placement parasitics at
SS on the tree database of P26 and on that of a trial tree stage run on P26's placement with the
script of d45eb46, whose log lines equal those of P28's tree stage:

=========================================  ==================  ==================
Figure                                     P26 tree            P28 tree
=========================================  ==================  ==================
upper nets split, buffers added            \-                  21, 55
clock pins over 100 ps                     76                  16
worst clock pin                            170.2 ps (leaf)     146.1 ps (macro feed)
egress line 2 register arrivals            368.9 to 441.6 ps   387.6 to 407.8 ps
=========================================  ==================  ==================

The later tree steps then came out differently. The fabric-leaf step fed 34 late leaves from 9
buffers with the farthest +39.6 ps from the mean, against 31 leaves, 8 buffers and +27.0 ps in
P27, and the write registers of the ingress line buffers (``u_ingress.lb_write_data``), which
capture from the fabric input registers, missed hold after global routing:

.. code-block:: text

   [INFO RSZ-0046] Found 1183 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -46.743 | -4155.622 | u_ingress.lb_write_data[381]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1615 hold buffers.
   worst slack max -10.32
   worst slack min 13.19

==================================  ===============  ===============
Stage figure                        P27              P28
==================================  ===============  ===============
hold buffers at the tree stage      11,361           12,506
setup WNS after the tree            +10.53 ps        +10.12 ps
setup endpoints repaired at GRT     1,422            1,939
hold buffers at GRT                 12               1,615
setup WNS after global route        +20.25 ps        -10.32 ps
hold WNS after global route         +12.38 ps        +13.19 ps
==================================  ===============  ===============

4 Decision
==========

A block that leaves global routing 30 ps worse, with 1,615 more hold buffers on the ingress
operand path, was not routed further. The slow leaf-buffer inputs of the egress line trees stay
listed as a weakness.

5 Trial with the split after the other tree steps
=================================================

A trial on the placement of P26 then ran the split after ``macro_clock.tcl``, so that balancing and
the fabric leaves came out as in P27 (31 late leaves fed by 8 buffers, the farthest +27.0 ps), and
the split took 21 nets to 52 buffers. The tree stage then inserted 7,899 hold buffers, against
11,361 in P27, but the repair after global routing still found the ingress line-buffer write
registers up to 39.2 ps short of hold and inserted 1,834 buffers, and the block left global
routing at -12.6 ps of setup. The trial was stopped there, and its database is not kept.

=========================================  ===============  ===============  ===============
Stage figure                               P27              P28              trial
=========================================  ===============  ===============  ===============
hold buffers at the tree stage             11,361           12,506           7,899
hold buffers at GRT                        12               1,615            1,834
setup WNS after global route               +20.25 ps        -10.32 ps        -12.63 ps
hold WNS after global route                +12.38 ps        +13.19 ps        +16.58 ps
=========================================  ===============  ===============  ===============

So the loss does not come from the fabric leaves alone. Why the ingress write registers lose hold
between the tree and global routing once the egress line trees are split has not been found. The
paths run from the fabric input registers to ``u_ingress.lb_write_data``, whose clocks are not on
the split nets, so the cause is most likely in how the tree stage's hold repair spends its buffers
once the egress registers' arrivals change, and the next step is to compare the two repairs
endpoint by endpoint.

6 Not run
=========

Detailed routing, the ECO, sign-off and the own checks were not run on P28 or on the trial.
