..
   ------------------------------------------------------------------------------
   p42_clock_tree_reach.rst
   Run P42: long-wire buffers fed from the driver's input, tap reach
   ------------------------------------------------------------------------------

==================================================================
Run P42: long-wire buffers fed from the driver's input, tap reach
==================================================================

Run P42 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` in a clean clone with an
empty ``build/``. It started as ``make place`` at commit 13e4515 at 14:42 UTC, and the clone was
moved to commit 702b2ff before its tree stage began. Both commits change only the clock scripts
(``flow/clock/``), documents and ``runs/``, inputs of the tree stage and later, so every stage key
equals that of a clean checkout of 702b2ff. The RTL is that of runs P40 and P41 (commit 21956b0).
A first start of the tree stage at commit 4e62910 was stopped when the trial below showed its
fabric-input leaves late. Later commits change documents, ``runs/`` and ``signoff/pending`` only.

The changes answer the two misses of run P41:

- The long-wire step (``flow/clock/long_wires.tcl``) feeds each new buffer from the input of the
  long net's driver, not from the net itself, so the far loads keep their number of tree stages.
  P41's buffer stood in series ahead of the egress line gates and added 33.3 ps to their path.
- Far loads are grouped by place, at most 40 um apart, one buffer per group, placed halfway between
  the driver of its feed net and the group. P41's single buffer stood between loads on opposite
  sides of the driver, and its own net was again 92 um long. The rule starts at 70 um instead of
  75 um.
- The balance step takes a tap only on a net whose driver lies within 60 um of the moved unit. It
  had read the distance to the tap pin, and in P41 hung two context gates 75 um from their leaf's
  driver.

1 Tree trials on P42's placement
================================

Each trial ran the tree stage alone on 4 threads on a copy of P42's placed build, and a probe
script outside the repository read the tree stage's database with the placement estimate at SS
(M5 wire resistance for the clock nets): the arrival of each port register and egress line register
against the mean register arrival, and every clock net whose farthest load lies over 55 um from its
driver. The estimate reads lower than the routed clock (P41's egress line registers read +47.3 ps in
it and +59.8 ps at sign-off), so the trials compare the steps and do not predict the sign-off
figure.

The table below gives each trial. T0 is the flow of P41 and T4 that of P42.

=====  ==============================================  ===============  ================  ======================================
Trial  Change against the flow of P41                  Egress lines     Port registers    Clock nets over 70 um (port feeds aside)
=====  ==============================================  ===============  ================  ======================================
T0     none                                            +47.3 ps         +42.2 ps          leaf of two context gates 77.5 um,
                                                                                          ``clknet_repeat_0`` 92.1 um
T1     buffer fed from the driver's input, reach of    +11.5 ps         +59.2 ps          leaf of one context gate 73.8 um,
       60 um in the balance step and port-leaf taps                                       ``clknet_repeat_0`` 92.1 um
T2     T1 with grouped far loads, no port-leaf reach   +9.8 ps          +47.8 ps          leaf of one context gate 73.8 um,
                                                                                          ``clknet_0_clk`` 75.4 um
T3     T2 without the reach of the balance step        +9.6 ps          +46.4 ps          the same, and a counter gate 73.0 um
T4     T2 with the 70 um rule and the buffer placed    +3.6 ps          +28.5 ps          none
       between its feed's driver and its group
=====  ==============================================  ===============  ================  ======================================

The reach on the port-leaf taps (T1) left the 16 west fabric-input leaves 53 to 59 ps after the mean,
so that step keeps its taps as in P41. Which taps the reach took away was not read. The balance step's reach made little difference at this
placement (T2 against T3), but it kept the counter 9 gate off a 73 um wire. In T2 the leaf of the
context entry 30 gate still reached 73.8 um, under the 75 um rule. Which step put the gate on that
leaf was not traced. The nets of the west port-leaf feeds (up to 81.4 um in T4, 82.9 um in T0) are as long as in
P41, where their pins passed the clock slew check. The macro feeds ended within 44.5 ps of their aim
in T4 (26.2 ps in T0).

2 Flow
======

The tree stage gave the same figures as trial T4:

.. code-block:: text

   long_wires: clknet_leaf_11_clk                           farthest load  73.8 um, 1 loads on clkbuf_repeat_0, fed from delaynet_7_clk
   long_wires: clknet_1_0_0_clk                             farthest load  92.6 um, 1 loads on clkbuf_repeat_1, fed from clknet_0_clk
   long_wires: clknet_1_0_0_clk                             farthest load  92.6 um, 2 loads on clkbuf_repeat_2, fed from clknet_0_clk
   long_wires: clknet_1_0_0_clk                             farthest load  92.6 um, 1 loads on clkbuf_repeat_3, fed from clknet_0_clk
   long_wires: clknet_1_1_0_clk                             farthest load  72.6 um, 2 loads on clkbuf_repeat_4, fed from clknet_0_clk
   long_wires: clknet_1_1_0_clk                             farthest load  72.6 um, 1 loads on clkbuf_repeat_5, fed from clknet_0_clk
   long_wires: clknet_5_13__leaf_clk_regs                   farthest load 100.4 um, 2 loads on clkbuf_repeat_6, fed from clknet_4_6_0_clk_regs
   long_wires: clknet_5_13__leaf_clk_regs                   farthest load 100.4 um, 5 loads on clkbuf_repeat_7, fed from clknet_4_6_0_clk_regs
   balance: pass 3, mean 377.6 ps, worst leaf offset 47.5 ps, 0 units moved, 0 buffers removed
   port_leaves: 24 leaves fed by 6 buffers, mean 377.4 ps, leaf farthest from it +22.4 ps

Global routing's timing edits ended at +26.9 ps (P41: +2.4 ps), and the timing ECO read -20.4 ps on
the extracted route (P41: -27.9 ps). The ECO edited 86 cells and routed 13,512 of 85,829 signal nets
again (15.7%). Its route stopped twice on ``DRT-1231`` and ended clean at the third attempt, after
the wires of 681 nets on and around four named cells had been destroyed. The hold ECO buffered the one
endpoint under 3 ps (hold +1.4 to +5.0 ps in its view) and routed 924 nets again at its first attempt.

3 Verdicts
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1350 s
           fail pending/*: nothing fails under the pending row amo:clocks: remove the row
   OPEN  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 27 passed; failed: clocks; open: record; not applicable: lock, frozen, antenna, rebuilt, levels

Every item of the clocks check passed, and the one failure is the pending row of P41's port skew
miss, which is now removed. The port registers lie within 41.5 ps of the mean arrival at SS, 36.2 ps
at TT and 33.5 ps at FF (P41: 59.8 ps at SS), the farthest being
``u_context.g_entry[17].line_q[34]``. Setup is +31.9 ps at SS and hold +5.8 ps at FF, in both modes.
``signoff run signoff/amo.toml --only clocks`` on the same build with the row removed then gave
``PASS  clocks       16 of 16 items passed``.

The own checks passed on the floorplan (first utilization 51.3%), scan shift (44 chains, longest
392), four-state reset, SLVT share (0.48%), RC correlation and stage margins, and failed on the clock
slew, worse than in P41:

.. code-block:: text

   worst arrival error               1.89%
   mean bias                         0.06%
   grt         26.93      40.00      11.70  ok     GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   worst slew (ps)                   185.6  clkbuf_repeat_1/A
         185.6 ps  (limit 100)  clkbuf_repeat_1/A
         177.8 ps  (limit 100)  clkbuf_repeat_3/A
         177.7 ps  (limit 100)  clkbuf_macro_feed_17/A
         177.3 ps  (limit 100)  clkbuf_1_0_0_clk/A
         176.8 ps  (limit 100)  clkbuf_macro_feed_16/A
         132.2 ps  (limit 100)  clkbuf_repeat_4/A
         129.5 ps  (limit 100)  clkbuf_1_1_0_clk/A
   MISS  11 clock pins over the 100 ps limit in func at SS

The 11 pins are loads of ``clknet_0_clk``, the first net of the register tree. Feeding the
long-wire buffers from their driver's input hung five of them on that net, whose 11 loads then lie up
to 63 um from ``clkbuf_0_clk`` in several directions. The slews differ little between SS (185.6 ps)
and FF (189.9 ps), so the wire's resistance sets them. The placement estimate of the trials read under
50 ps on every tree pin, and the context gate pins of P41 are no longer among the misses. The block is
therefore not signed off, and the record is not renewed.

The table below sets P42 beside P41.

=====================================  ====================  ====================
Figure                                 P41                   P42
=====================================  ====================  ====================
setup at SS, hold at FF                +19.2, +5.7 ps        +31.9, +5.8 ps
port registers against the mean (SS)   59.8 ps               41.5 ps
clock-tree pins over 100 ps (worst)    2 (115.4 ps)          11 (185.6 ps)
loss after the global-route stage      30.4 ps               11.7 ps
RC correlation, worst and bias         -2.21%, 0.28%         1.89%, 0.06%
power on the workload (estimate)       129.7 mW              129.8 mW
cells placed, cell area                83,335, 13,231 um2    83,939, 13,302 um2
wire                                   826.7 mm              825.8 mm
IR drop, worst rail                    1.98%                 1.98%
=====================================  ====================  ====================

4 Open points
=============

- Clock slew: a buffer fed from the driver's input moves the long wire up one level, onto a net that
  drives every branch below it. The next mend should keep the feed net short, for example with a small
  feed buffer beside the feed's driver that drives the long wire alone, as the macro feeds do, and the
  long-wire rule should also read the nets that the step itself lengthens.
- The record is not renewed, since the block is not signed off.
- Not checked on this block: ``signoff run --release``, the power classes, the lock paths and the
  macro advance.
