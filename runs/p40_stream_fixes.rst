..
   ------------------------------------------------------------------------------
   p40_stream_fixes.rst
   Run P40: clean build of the CAS-rate, stale-data and lock fixes
   ------------------------------------------------------------------------------

===============================================================
Run P40: clean build of the CAS-rate, stale-data and lock fixes
===============================================================

Run P40 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` in a clean clone of commit
21956b0 with an empty ``build/``, started at 17:31 UTC. It builds the RTL of cases R6-1 to R6-3 of
the Boehmite-AMO Design Review (rotating pass pick, six old-data lines, stale data kept from the
context table, no lock-bank read for a header that is its request's last beat) with the timing ECO
that routes only the nets it changes and those of the cells within 3 um of its edits. A first start
with seven old-data lines stopped at the die step (52.3% first utilization, 52.05% in the first
floorplan, outside the floorplan check's 50 +/- 2) and was restarted with six.

The clone was moved on before the stages whose scripts changed, and no earlier stage reads the
changed files, so each stage's key equals that of a clean checkout of the final commit:

==========  =========  =====================================================================
Commit      Stage      Change
==========  =========  =====================================================================
c5cc7ac     hold_eco   reach of 10 um and the whole-block route after a router error
473caae     hold_eco   clock nets and nets of more than 32 pins keep their wires
c93b624     none       comments of ``flow/eco/hold_eco.tcl`` and documents only
==========  =========  =====================================================================

1 Route and ECOs
================

Global routing ended its timing edits at -145.1 ps in their own check round (P39: -52.2 ps), on
fabric inputs again. The timing ECO then read -161.3 ps on the extracted route and ended at -4.6 ps
in its own view, with 204 delay cells replaced on fabric inputs, 91 hold buffers taken off input
paths and 272 cells swapped to a faster threshold voltage:

.. code-block:: text

   eco: 533 cells edited, 1152 nets changed
   eco: 18479 cells near the edits, 22592 of 85202 signal nets to route again (26.5%)
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage took 21 minutes on 12 threads, and its route left no marker. The ``vt_eco`` stage
swapped 5 cells and ended at setup +13.2 ps and hold -5.6 ps at FF in its view.

The hold ECO found 3 endpoints under 3 ps and buffered two of them, ``u_ingress.lb_write_data[352]``
(-5.6 ps) and a scan input of the context table (+1.7 ps). ``u_ingress.lb_write_data[492]`` (-2.2 ps)
kept 89.0 ps of setup, under the stage's 90 ps, and got none. Its route of the changed nets
stopped three times on the same pin, far from every edit:

.. code-block:: text

   [ERROR DRT-1231] Pin u_mem_port.g_write_entry\[0\].data_q\[479\]$_DFF_P_/SE does not have access point

with a reach of 3 um (commit 21956b0), 10 um (c5cc7ac) and with clock and wide nets kept (473caae),
and in a trial on a copy of the build that also kept every net spanning over 30 um. The register
stands at (211.2, 121.5) um and the new buffers at 3.2, 9.0 and 124.6 um east. The cause was not
found. The stage then destroyed every signal wire and routed the whole block again, which took
about 20 minutes and left no marker. So the delivered block does not keep the route stage's wires,
and the RC correlation and the route stage's loss below are read on a route that is not the
delivered one.

2 Verdicts
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 258 s
   PASS  ir           2 of 2 items passed, 743 s
   FAIL  record       12 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels

The slack check's two misses are one endpoint in both modes:

.. code-block:: text

   slack hold/func/FF | -0.00025 ns (at least 0), fab_rx_data[492] to u_ingress.lb_write_data[492]$_DFF_P_/D; 1 of 35524 endpoints miss

It is the fabric input that the hold ECO did not buffer for want of setup room. The record check
compares with the figures recorded for release 1.4, which the sixth old-data line and the longer
workload streams moved (power 129.77 against 106.66 mW, cell area 13,228 against 12,887 um2). Every
other check passed, among them the bench, gate simulations, mutants (28 of 30 and 19 of 20),
coverage, equivalence, DRC, LVS and IR drop.

The table below sets P40 beside P39, the last build of the release 1.3 function.

=====================================  ====================  ====================
Figure                                 P39                   P40
=====================================  ====================  ====================
setup at SS, hold at FF                +17.0, +0.09 ps       +6.4, -0.25 ps
power on the workload (estimate)       106.5 mW              129.8 mW
cells placed, cell area                80,459, 12,773 um2    83,313, 13,228 um2
cells after synthesis                  71,101                72,679
wire                                   807.0 mm              833.1 mm
IR drop, VDD and VSS                   1.62%, 1.95%          1.70%, 1.98%
two-line CAS over 700 requests         5.13 cycles           5.000 cycles
=====================================  ====================  ====================

The workload run now sends 700-request streams at several round trips, so its activity and power
differ from P39's workload as well as the design.

The own checks passed on the floorplan (first utilization 51.3%), the scan shift through all 44
chains (longest 392), the four-state reset and the SLVT share (0.27%), and failed on three, so
``make signoff`` exited with status 2 (``signoff: failed in: signoff own-checks``):

.. code-block:: text

   MISS  2 arrivals differ by more than 5% (worst -8.77%)
   cts         10.07      10.00     155.15  MISS   CTS_SETUP_SLACK_MARGIN     4_1_cts.log
   MISS  21 clock pins over the 100 ps limit in func at SS

The stage table reads placement +26.1 ps (margin 25, loss 16.0), tree +10.1 ps (margin 10, loss
155.2), global route -145.1 ps (margin 40, loss 17.3) and route -162.4 ps. The worst clock-tree pin
is ``clkbuf_macro_feed_2/A`` at 159.5 ps at SS and 167.4 ps at FF, on the clock root net, with
``clkbuf_0_clk/A`` at 157.5 ps. P39 read 116.1 ps there. The RC correlation's mean bias is 0.03%.

3 Open points
=============

- The hold ECO's route of the changed nets stops on ``DRT-1231`` at a pin far from its edits, and
  its fallback routes the whole block, so this run does not read the RC correlation and the stage
  margins on the delivered route.
- Global routing's timing edits end at -145.1 ps on the fabric inputs, and the timing ECO closes
  the block from there.
- Not checked: ``signoff run --release`` and ``--record``, the power classes, the lock paths and
  the macro advance on this block.
