..
   ------------------------------------------------------------------------------
   p41_clock_hold_fixes.rst
   Run P41: clock root hub, hold ECO rule and ECO route restart
   ------------------------------------------------------------------------------

============================================================
Run P41: clock root hub, hold ECO rule and ECO route restart
============================================================

Run P41 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` in a clean clone of commit
a58db0a with an empty ``build/``, started at 00:17 UTC. The RTL is that of run P40 (commit 21956b0).
The flow changes against P40 answer its four misses:

- A ``BUFx24`` at the centre of the clock root's loads (``clkroot_hub_clk``), so that the wire from
  the ``clk`` pin carries one input and the macro feeds hang next to their driver.
- A repeater halfway on each clock net whose farthest load is over 75 um from its driver, before the
  balance step (``flow/clock/long_wires.tcl``).
- The hold ECO times each new buffer in place and keeps it while its endpoint keeps 30 ps of setup,
  in place of a fixed setup room of 90 ps.
- Both ECO routes read the cells that ``DRT-1231`` names from the router's messages, destroy the
  wires of the nets on those cells and on the cells within 3 um, and route again, up to four times,
  before the whole-block fallback (``flow/eco/route_changed.tcl``).

The clone was moved to commit 0be75c0 during the route stage. That commit changes only
``flow/eco/route_changed.tcl`` (the 3 um neighbours), an input of the ECO and hold ECO stages, which
had not begun, so each stage's key equals that of a clean checkout of 0be75c0. Later commits change
documents, ``runs/``, ``signoff/pending`` and the comments of ``flow/clock/long_wires.tcl`` only.

1 Trial of the hold ECO on run P40's block
==========================================

Before P41 reached its ECO stages, the new ``flow/eco/hold_eco.tcl`` ran on a copy of P40's build
(its ``5_5_vt_eco.odb``), on 4 threads. It buffered all three endpoints under 3 ps, where P40's rule
had left ``u_ingress.lb_write_data[492]`` unbuffered at 89.0 ps of setup:

.. code-block:: text

   hold eco: 3 hold buffers on 3 endpoints under 3 ps
   hold eco: buffered setup WNS     13.2 ps TNS       0.0 ps, hold WNS      3.5 ps

Its route of the changed nets stopped once on the same pin as in P40:

.. code-block:: text

   [ERROR DRT-1231] Pin u_mem_port.g_write_entry\[0\].data_q\[479\]$_DFF_P_/SE does not have access point
   hold eco: route of the changed nets stopped at attempt 1: DRT-1231
   hold eco: 1 cells named by DRT-1231 so far, wires of 313 nets destroyed
   hold eco: changed nets routed at attempt 2
   [INFO DRT-0199]   Number of violations = 0.

A first version that destroyed only the named register's five nets stopped again at
``data_q[490]`` of the same write entry, so the restart takes the cells within 3 um as well. The trial
block was not taken to sign-off. Whether a pin far from every edit loses its access point because its
neighbours keep their wires was not established.

2 Flow
======

The tree stage placed the hub and two repeaters:

.. code-block:: text

   root_buffer: 2 pins moved behind clkroot_hub_clk
   long_wires: clknet_1_0_0_clk                             farthest load  92.6 um, 4 loads behind clkbuf_repeat_0
   long_wires: clknet_5_13__leaf_clk_regs                   farthest load 100.4 um, 7 loads behind clkbuf_repeat_1

The mean register arrival rose from 357.1 to 381.7 ps in the tree step's estimate, by about the hub's
delay. Global routing's timing edits ended at +2.4 ps (P40: -145.1 ps), and the timing ECO read
-27.9 ps on the extracted route (P40: -161.3 ps). The ECO edited 488 cells and routed 20,858 of
85,226 signal nets again (24.5%) at its first attempt, with no marker left. The hold ECO found no
endpoint under 3 ps (hold +3.8 ps at FF in its view), so this run did not exercise its new rule or the
route restart. The route stage took 25 minutes and global routing 24.

3 Verdicts
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 335 s
           fail pending/*: nothing fails under the pending row amo:slack: remove the row
   FAIL  clocks       15 of 16 items passed, 1466 s
           fail port_skew/func/SS/clk: 0.059837 ns (at most 0.05555), u_egress.g_line[3].data_q[321]$_DFF_P_/CLK at 0.4542, mean 0.3943; 1 of 2506 port registers over
   OPEN  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 26 passed; failed: slack, clocks; open: record; not applicable: lock, frozen, antenna, rebuilt, levels

Every timing item passed: setup +19.2 ps at SS and hold +5.7 ps at FF, in both modes. The slack
check's one failing item is the pending row of P40's hold miss, which no longer fails and is now
removed. ``signoff run signoff/amo.toml --only slack`` on the same build with the row removed then
gave ``PASS  slack        36 of 36 items passed``. The port skew miss is new. The egress line 3 registers sit behind ``clkbuf_repeat_0``, the
repeater that ``long_wires.tcl`` put ahead of the egress line gates, and the balance step did not take
that delay back out:

.. code-block:: text

     8   18.7   22.2   35.0 1176.0 ^ clkroot_hub_clk/Y (BUFx24_ASAP7_75t_L)
    10   33.5   33.4   35.4 1211.4 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
     6   16.8   22.0   47.6 1259.0 ^ clkbuf_1_0_0_clk/Y (BUFx24_ASAP7_75t_L)
     5   38.0   36.1   33.3 1292.4 ^ clkbuf_repeat_0/Y (BUFx24_ASAP7_75t_L)
     3    4.2   14.4   47.5 1339.8 ^ clkbuf_leaf_24_clk/Y (BUFx24_ASAP7_75t_L)
     1    2.4   39.7   31.4 1371.2 ^ u_egress.g_line[3].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The own checks passed on the floorplan (first utilization 51.3%), scan shift (44 chains, longest
392), four-state reset, SLVT share (0.30%), RC correlation and stage margins, and failed on the clock
slew:

.. code-block:: text

   worst arrival error              -2.21%
   mean bias                         0.28%
   cts         10.07      10.00       7.64  ok     CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   grt          2.43      40.00      30.39  ok     GRT_SETUP_SLACK_MARGIN     5_1_grt.log
   MISS  2 clock pins over the 100 ps limit in func at SS

The two pins are the clock inputs of ``u_context.g_entry[16]`` and ``g_entry[30]``'s gates, at
115.4 ps at SS (113.7 at TT, 114.8 at FF). Both stand on ``clknet_leaf_11_clk`` about 75 um from its
driver. The balance step moved them there after the long-wire step had run, because it measures a
move's distance to the pins of the target net rather than to its driver. The same leaf carried two
context gates 85 um from its driver in P40. The RC correlation and the stage losses are read on the
route stage's wires (``5_3_fillcell.odb``). The delivered block keeps them except on the 24.5% of
signal nets that the timing ECO routed again.

The table below sets P41 beside P40.

=====================================  ====================  ====================
Figure                                 P40                   P41
=====================================  ====================  ====================
setup at SS, hold at FF                +6.4, -0.25 ps        +19.2, +5.7 ps
port registers against the mean        within 55.55 ps       59.8 ps on one
clock-tree pins over 100 ps (worst)    21 (159.5 ps)         2 (115.4 ps)
loss after the tree stage              155.2 ps              7.6 ps
RC correlation, worst and bias         -8.77%, 0.03%         -2.21%, 0.28%
power on the workload (estimate)       129.8 mW              129.7 mW
cells placed, cell area                83,313, 13,228 um2    83,335, 13,231 um2
wire                                   833.1 mm              826.7 mm
IR drop, worst rail                    1.98%                 1.98%
=====================================  ====================  ====================

4 Open points
=============

- Port skew: the long-wire repeater adds one buffer ahead of the egress line gates of its net, and
  the balance step does not bring their registers back to the mean. The repeater rule fired on a net
  whose pins had read under 100 ps in P40.
- Clock slew: the balance step can still move a unit onto a net far from that net's driver. Its
  distance should be read from the driver, and the long-wire step should follow it.
- The record is not renewed, since the block is not signed off.
- Not checked on this block: ``signoff run --release``, the power classes, the lock paths and the
  macro advance.
