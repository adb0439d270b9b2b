..
   ------------------------------------------------------------------------------
   p43_clock_slew.rst
   Run P43: long-wire buffers fed by copies, port leaves shared out
   ------------------------------------------------------------------------------

================================================================
Run P43: long-wire buffers fed by copies, port leaves shared out
================================================================

Run P43 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` in a clean clone with an
empty ``build/``. It started as ``make place`` at commit dc47d80, and ``flow/clock/long_wires.tcl``
and ``flow/clock/port_leaves.tcl`` were replaced by their content at commits 4c6020f and 41c4bae
before the tree stage began. Those two files are the only inputs that differ, so every stage key
equals that of a clean checkout of 41c4bae. The RTL is that of runs P40 to P42 (commit 21956b0).

The changes answer the clock-slew miss of run P42, where 11 loads of ``clknet_0_clk`` read up to
185.6 ps at SS against the 100 ps clock-path limit:

- Each long-wire buffer is fed by a copy of the driver of the long net's input
  (``clkbuf_repeat_feed_N``, the same master), placed beside the buffer and fed from the same net.
  In P42 the five buffers hung on ``clknet_0_clk`` itself and spread its loads up to 63 um from
  ``clkbuf_0_clk``.
- The late fabric-input leaves are shared evenly among their feed buffers (37 leaves as seven groups
  of four and three of three), and a tap is taken only where it brings the group nearer its aim than
  its lateness.

1 Tree trials on P43's placement
================================

Each trial ran the tree stage alone on 4 threads on a copy of P43's placed build. A probe script
outside the repository then routed the tree database globally and read, at SS, the slew at every
clock-tree pin and the arrival of each port register against the mean register arrival. In P42 this
estimate read 118.5 ps on ``clkbuf_repeat_1/A``, where sign-off read 185.6 ps, so it ranks the trials
and does not predict the sign-off figure.

The table below gives each trial. T0 is the flow of P42.

=====  ===========================================  ====================================  ==================  ==============
Trial  Change against the flow of P42               Worst clock-tree pin (estimate)       Fabric inputs       Line registers
=====  ===========================================  ====================================  ==================  ==============
T0     none                                         118.5 ps ``clkbuf_repeat_1/A``        not listed          -20.5..+43.4
T1     long-wire buffers fed by copies              81.6 ps ``clkbuf_port_7/A``           +15.4..+66.8 ps     -1.7..+35.3
T3     T1, and each port feed fed by a copy of      135.4 ps ``clkbuf_port_feed_1/A``     +43.3..+65.7 ps     not listed
       its tap net's driver
T4     T1, at most three port feeds on a tap net    not read (stopped)                    leaf +61.3 ps       not read
P43    T1, port leaves shared out evenly            97.8 ps ``clkbuf_port_8/A``           +7.9..+32.2 ps      -0.5..+44.7
=====  ===========================================  ====================================  ==================  ==============

Where the probe's output gave no line for a group of registers, the table says so. In T3 the copies all stood on ``clknet_3_2_0_clk_regs``, which then drove them over the west zone,
and in T4 the tree stage logged a leaf 61.3 ps after the mean in its placement estimate before it was
stopped. Both were discarded. The flow of P43 left ``clknet_4_4_0_clk_regs`` with 9 loads, seven of
them port-leaf feed buffers, the farthest 80.9 um from its driver. Its far pins were the worst of the
estimate.

2 Flow
======

The tree stage logged:

.. code-block:: text

   long_wires: clknet_1_0_0_clk  farthest load  92.6 um, 1 loads on clkbuf_repeat_1, fed from clknet_0_clk through a copy of clkbuf_0_clk
   balance: pass 3, mean 375.0 ps, worst leaf offset 53.4 ps, 4 units moved, 2 buffers removed
   port_leaves: 37 leaves fed by 10 buffers, mean 374.5 ps, leaf farthest from it +34.4 ps

Global routing's timing edits ended at +2.96 ps of setup (P42: +26.9 ps). The timing ECO read
-1.0 ps on the extracted route (P42: -20.4 ps) and +26.0 ps after its threshold-voltage swaps. It
routed 20,516 of 85,313 signal nets again (24.0%), stopped twice on ``DRT-1231`` and ended clean at
the third attempt. The hold ECO buffered one endpoint and routed 984 nets again.

3 Verdicts
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 449 s
           fail slew/func/SS: 2 pins over; worst g_lane[0].u_lane.u_result_gate.u_icg/SE 0.3242 ns (at most 0.32), g_lane[2].u_lane.u_result_gate.u_icg/SE 0.3216 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst g_lane[0].u_lane.u_result_gate.u_icg/SE 0.3242 ns (at most 0.32), g_lane[2].u_lane.u_result_gate.u_icg/SE 0.3216 ns (at most 0.32)
   OPEN  record       13 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 27 passed; failed: electrical; open: record; not applicable: lock, frozen, antenna, rebuilt, levels

The two pins are the scan enables of the result clock gates of lanes 0 and 2. Their net is driven by
``wire21838`` (BUFx2, LVT), a buffer that the timing ECO's slew repair added, and reaches 11 clock
gates over 160 um of routed wire (131 um of half-perimeter). The ECO loads the nets of its new
buffers with wire capacitance only, so the wire's resistance was first seen on the extracted route.
There the buffer's output read 218 ps and the farthest gate 328 ps at SS. No other pin was over the
limit, and the clock-path pins were within it.

The own checks passed: the floorplan (first utilization 51.3%), scan shift (44 chains, longest 392),
four-state reset, SLVT share (0.19%), RC correlation (worst 2.29%, bias 0.21%), stage margins and the
clock slew:

.. code-block:: text

   worst slew (ps)                    92.4  clkbuf_port_8/A
   ok    21856 clock pins within the 100 ps limit in func at SS
   worst slew (ps)                    92.0  clkbuf_port_8/A
   ok    21856 clock pins within the 100 ps limit in func at TT
   worst slew (ps)                    95.9  clkbuf_port_8/A
   ok    21856 clock pins within the 100 ps limit in func at FF

Shift mode read the same figures. The worst pins are those of ``clknet_4_4_0_clk_regs``, as the
estimate had it.

The table below sets P43 beside P42.

=====================================  ====================  ====================
Figure                                 P42                   P43
=====================================  ====================  ====================
setup at SS, hold at FF                +31.9, +5.8 ps        +22.0, +6.9 ps
port registers against the mean (SS)   41.5 ps               37.4 ps
clock-tree pins over 100 ps (worst)    11 (189.9 ps, FF)     0 (95.9 ps, FF)
data pins over 320 ps at SS (worst)    0                     2 (324.2 ps)
loss after the global-route stage      11.7 ps               4.8 ps
RC correlation, worst and bias         1.89%, 0.06%          2.29%, 0.21%
power on the workload (estimate)       129.8 mW              129.8 mW
cell area                              13,302 um2            13,255 um2
wire                                   825.8 mm              824.3 mm
IR drop, worst rail                    1.98%                 1.98%
=====================================  ====================  ====================

4 Open points
=============

- Data slew: the hold ECO, which times the extracted route and routes what it changes, now steps up
  the driver of each load over 90% of the limit (run P44).
- The pins of ``clknet_4_4_0_clk_regs`` keep 4.1 ps to the clock-path limit at FF.
- The record is not renewed, since the block is not signed off.
