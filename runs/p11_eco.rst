..
   ------------------------------------------------------------------------------
   p11_eco.rst
   Run P11: timing ECO on the routed block of run P10
   ------------------------------------------------------------------------------

===================================================
Run P11: timing ECO on the routed block of run P10
===================================================

Run P11 was ``make signoff`` in a copy of the checkout of run P10, moved to commit d0ba99c, in which the
finish stage followed a new ECO stage. Every stage up to routing was up to date, so the run started
at the ECO on the routed database of run P10. The ECO stopped in its router, and the run ended there
without a GDS. Commit c872bcf therefore puts the finish stage back behind the route stage and leaves
``make eco`` outside the flow.

1 Cause of the markers in run P9
================================

The ECO of run P9 ran the extractor in the session that then routed, and its router reported over 1.5
million markers at 30% of its first pass. The router's own check on one 20 um square of the routed
block of run P9 found 21 markers as read from disk and 40,888 after ``extract_parasitics`` in the same
session. The extraction now runs in a session of its own (``flow/eco/extract.tcl``) and the ECO reads
its SPEF. The router also routed every net that had guides over the wires that it already had, so the
ECO now keeps guides only on the nets that its edits touch. On the routed block of run P9 the first pass
then reported 551 to 1,199 markers, until the test was killed when the machine ran out of memory.

2 Run
=====

A first start of run P11 (commit 5bef3bd) routed every net of the block again: the record of unedited
instances in ``eco.tcl`` shared its name with a variable of the timing edits, so every instance looked
changed. It was stopped, the record was renamed, and the ECO now stops when more than 5% of the nets
would be routed again (commit d0ba99c). The second start reported:

.. code-block:: text

   [INFO RSZ-0034] Found 57 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 57 nets.
   timing edits: before  setup WNS    -32.0 ps TNS   -1797.5 ps, hold WNS      2.8 ps
   timing edits: 179 delay cells replaced on fabric inputs
   timing edits: swapped setup WNS    -14.8 ps TNS    -208.6 ps, hold WNS      0.1 ps
   timing edits: 0 hold buffers on 0 endpoints
   eco: 417 nets to route again
   [INFO DRT-0199]   Number of violations = 2286.
   [INFO DRT-0199]   Number of violations = 738.
   [ERROR DRT-1231] Pin u_egress.g_line\[3\].data_q\[361\]$_DFF_P_/D does not have access point

The slacks above are the ECO's own, with the SPEF of run P10 on unchanged nets. The 57 nets of the slew
repair carry the scan-enable pins that ``signoff run`` found over the limit in run P10. The router
stopped in its third pass, 43 minutes into the run, with a peak of 41.6 GB. The pin belongs to a net
that the ECO did not touch, and that net had no guides, so the router could not route it again.

3 Next step
===========

Each net whose pin loses its access point must be routed again with guides. Two ways are open: catch
DRT-1231, give the named net new guides from incremental global routing and its wires up, and run the
router again; or keep every net's guides and destroy every signal wire, which routes the whole block
again (83 minutes at 12 threads in run P10). Neither was run.
