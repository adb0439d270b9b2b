..
   ------------------------------------------------------------------------------
   p12_eco_neighbours.rst
   Run P12: timing ECO with the neighbours' nets routed again
   ------------------------------------------------------------------------------

==========================================================
Run P12: timing ECO with the neighbours' nets routed again
==========================================================

Run P12 ran ``flow/eco/extract.tcl`` and ``flow/eco/eco.tcl`` of commit d1d8317 on the routed database
of run P10, in a work area of its own, to test one cause of the DRT-1231 stop of run P11. That commit
also routed again every net of the cells beside a changed cell, within 0.5 um in its row and 0.3 um
above and below, so that a neighbour whose pin access changed would keep its guides.

The ECO reported:

.. code-block:: text

   [INFO RSZ-0034] Found 54 slew violations.
   [INFO RSZ-0038] Inserted 52 buffers in 54 nets.
   timing edits: before  setup WNS    -31.8 ps TNS   -1733.5 ps, hold WNS      3.0 ps
   timing edits: 175 delay cells replaced on fabric inputs
   timing edits: swapped setup WNS    -13.5 ps TNS    -166.8 ps, hold WNS      0.2 ps
   eco: 230 cells changed, 2345 cells near them, 4161 nets to route again
   [INFO DRT-0199]   Number of violations = 14519.
   [INFO DRT-0199]   Number of violations = 1473.
   [ERROR DRT-1231] Pin u_egress.g_line\[3\].data_q\[361\]$_DFF_P_/D does not have access point

The router stopped in its third pass, 46 minutes in, at the same pin as in run P11, with a peak of
40.2 GB. Routing ten times as many nets again did not change the stop, so the guides of the neighbours
were not the cause. The more likely cause is that the pin's access points are blocked by wires that
stay in place, which the router meets only when it rips up that net in a later pass. The repeat of the
slew repair found 54 nets where run P11 found 57, with the same SPEF and thread count, so the repair is
not exactly repeatable.

Commit 339ee4b takes the neighbour rule out again. The next attempt must compute pin access in the ECO
session before routing and free the wires around every pin left without an access point, or route the
whole block again from its guides.
