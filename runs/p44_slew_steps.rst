..
   ------------------------------------------------------------------------------
   p44_slew_steps.rst
   Run P44: slew steps in the hold ECO, record renewed
   ------------------------------------------------------------------------------

===================================================
Run P44: slew steps in the hold ECO, record renewed
===================================================

Run P44 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` at commit 7c34a6a in a clean
clone with a copy of run P43's ``build/``. Commit 7c34a6a changes only ``flow/eco/hold_eco.tcl`` among
the stage inputs, so every stage up to ``vt_eco`` kept P43's key and result, and the ``hold_eco`` stage
and everything after it ran again. A clean checkout of 7c34a6a builds the same stages with the same keys.

1 Cause
=======

Run P43 failed ``slew/func/SS`` and ``slew/shift/SS`` of the electrical check on the scan enables of
the result clock gates of lanes 0 and 2 (324.2 and 321.6 ps against 320 ps). Their net is driven by
``wire21838`` (BUFx2, LVT), a buffer of the timing ECO's slew repair, and reaches 11 clock gates over
160 um of routed wire. A probe on P43's ``vt_eco`` database with its own extraction read at SS:

.. code-block:: text

   SLEW wire21838/A                                        90.9
   SLEW wire21838/Y                                        217.9
   SLEW g_lane[3].u_lane.u_result_gate.u_icg/SE            304.1
   SLEW g_lane[0].u_lane.u_result_gate.u_icg/SE            327.6
   WITH BUFx3_ASAP7_75t_L far 282.1 near 146.0
   WITH BUFx4_ASAP7_75t_L far 263.3 near 111.1

The far slew is set mostly by the wire's resistance, which the ECO does not see, because it loads the
nets of its new buffers with wire capacitance alone. A trial that loaded them with a rectilinear
spanning tree over their cells (156 um for this net, against 131 um of half-perimeter) still left the
gates under the ECO's step-up trigger, and its run was stopped in the ECO's route.

2 Fix
=====

The hold ECO, which times the extracted route and routes what it changes, now steps up first the
driver of each load over 90% of the slew limit at SS, through the stronger buffers or inverters of the
driver's threshold voltage, until the load is under 85% of the limit. The stepped cells are legalized
with the hold buffers, and their nets and those of every cell within 10 um are routed again. A first
start stepped each driver again for every later load of the same net (``_090678_`` up to INVx13) and
was stopped. The stage logged:

.. code-block:: text

   hold eco: wire21838 BUFx2_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, slew at g_lane[0].u_lane.u_result_gate.u_icg/SE 263.3 ps
   hold eco: _090678_ INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L, slew at u_context.g_entry[22].u_gate.u_icg/ENA 153.7 ps
   hold eco: 2 drivers stepped up for slew
   hold eco: 1 hold buffers on 1 endpoints under 3 ps
   hold eco: 3922 cells near the edits, 1782 pins on clock or wide nets left routed
   hold eco: 4868 nets to route again
   hold eco: route of the changed nets stopped at attempt 1: DRT-1231
   hold eco: changed nets routed at attempt 2

The stage took 27 minutes, and P43's took 13 with 984 nets.

3 Verdicts
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF OPEN, with the record the only
open check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 390 s
   PASS  slack        36 of 36 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 2302 s
   OPEN  record       13 of 17 items passed, 0 s
   SIGNOFF OPEN amo (not signed off): 28 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels

The worst data pin at SS is now ``_083300_/A`` at 310.9 ps, whose driver is a logic gate. Every own
check of ``make signoff`` passed, the clock slew at 92.4 ps at SS, 92.0 ps at TT and 95.9 ps at FF
(``clkbuf_port_8/A``), as in P43. The record's four misses come from the RTL of runs P40 to P44
(72,679 cells after synthesis against 71,101, 73,784 timed endpoints against 71,570, 129.8 mW against
106.7 mW and 13,255 um2 of cells against 12,887), so ``signoff run signoff/amo.toml --record`` on the
same build renewed ``runs/signoff.csv``, with the ``amo:record`` pending row removed.

A second ``make signoff`` in the same clone at commit d260e78, which holds the renewed record and
changes no stage input, found every stage up to date and gave:

.. code-block:: text

   SIGNOFF PASS amo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   own-checks: passed

The table below sets P44 beside P43.

=====================================  ====================  ====================
Figure                                 P43                   P44
=====================================  ====================  ====================
setup at SS, hold at FF                +22.0, +6.9 ps        +23.1, +7.2 ps
port registers against the mean (SS)   37.4 ps               37.3 ps
data pins over 320 ps at SS (worst)    2 (324.2 ps)          0 (310.9 ps)
clock-tree pins over 100 ps (worst)    0 (95.9 ps, FF)       0 (95.9 ps, FF)
power on the workload (estimate)       129.8 mW              129.8 mW
cell area, wire                        13,255 um2, 824.3 mm  13,255 um2, 824.3 mm
IR drop, worst rail                    1.98%                 1.98%
=====================================  ====================  ====================

4 Open points
=============

- The pins of ``clknet_4_4_0_clk_regs`` keep 4.1 ps to the clock-path limit at FF.
- The delivered block keeps the route stage's wires except on the 20,516 of 85,313 signal nets
  (24.0%) that the timing ECO routed again and the 4,868 that the hold ECO routed again, so the RC
  correlation and the stage losses, read on the route stage's wires, cover the rest.
- Both ECO routes stopped on ``DRT-1231`` before ending clean. Why a pin loses its access point was
  not established.
- Not checked on this block: ``signoff run --release``, the power classes, the lock paths and the
  macro advance.
