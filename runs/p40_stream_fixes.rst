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

SIGNOFF_RESULTS

3 Open points
=============

- The hold ECO's route of the changed nets stops on ``DRT-1231`` at a pin far from its edits, and
  its fallback routes the whole block, so this run does not read the RC correlation and the stage
  margins on the delivered route.
- Global routing's timing edits end at -145.1 ps on the fabric inputs, and the timing ECO closes
  the block from there.
- Not checked: ``signoff run --release`` and ``--record``, the power classes, the lock paths and
  the macro advance on this block.
