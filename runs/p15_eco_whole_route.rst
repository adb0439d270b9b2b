..
   ------------------------------------------------------------------------------
   p15_eco_whole_route.rst
   Runs P15 to P18: timing ECO on the routed block of run P14
   ------------------------------------------------------------------------------

==========================================================
Runs P15 to P18: timing ECO on the routed block of run P14
==========================================================

Runs P11 and P12 routed only the nets that the ECO changed, after clearing the guides of every other
net, and both stopped on DRT-1231 at a pin of a net that the ECO had not touched. The ECO of these runs
keeps every net's guides, destroys every signal wire and routes the whole block again with the route
stage's own settings. Each run started from ``5_3_fillcell.odb`` of run P14 (commit 041cec0), with the
ECO scripts of the commit named below, through the ORFS commands of the ``eco`` target at 12 threads.
For sign-off, the ECO's ``5_4_eco.odb`` was taken as ``5_route.odb`` in a copy of the work area, the
finish stage was run on it, and ``signoff run`` was run in full.

1 Run P15: whole-block route
============================

Run P15 used the ECO of commit 041cec0. It reported:

.. code-block:: text

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 11 nets.
   timing edits: before  setup WNS    -23.3 ps TNS     -96.4 ps, hold WNS    -15.4 ps
   timing edits: 0 delay cells replaced on fabric inputs
   timing edits: 234 hold buffers on 184 endpoints
   timing edits: hold buffers taken out again on 39 endpoints, seated over 5 um away
   eco: wires of 87494 nets destroyed, guides kept on every net

The router went from 29,010 violations after its first pass to 3,905, 2,682, 85, 31, 23, 23 and 0,
and the ECO took 23 minutes with its extraction. No DRT-1231 occurred. ``signoff run`` on the result
passed routing, DRC, LVS, IR drop and clocks, but timing was worse than in run P14: setup -76.0 ps at
SS on 200 endpoints and hold -6.2 ps at FF on 5, with 23 slew misses at SS.

The ECO's own view disagreed with sign-off. On ``u_ingress.lb_write_data[491]`` it saw setup -6.0 ps
and hold +15.7 ps, where sign-off saw -28.9 and +35.9 ps. The ECO read the SDC before the SPEF, so
``at_mean_arrival`` chose the port budgets' reference pin from unannotated arrivals, a register about
12 ps early at FF. The ECO therefore found no room for delay-cell swaps and put hold buffers on
fabric inputs that sign-off saw with 20 ps to spare, which cost setup.

2 Run P16: smaller delay cells as swaps
=======================================

Run P16 let the swaps take ``HB3xp67`` and ``HB2xp67`` as well as ``HB1xp67`` and ``BUFx2``. With the
same reading order it replaced one delay cell, and it was stopped in routing once the cause above was
found. The same session with the SPEF read first gave, at ``lb_write_data[491]``:

.. code-block:: text

   BEFORE setup -27.737478 hold 33.997471
   SWAP12505 HB3xp67_ASAP7_75t_R setup 3.464562 hold 24.644842
   SWAP12505 HB2xp67_ASAP7_75t_R setup 32.558956 hold 15.325408
   SWAP12505 HB1xp67_ASAP7_75t_R setup 58.515415 hold 5.437900

3 Run P17: SPEF before the SDC
==============================

Run P17 used the ECO of commit 683464d, which reads the SPEF of both corners before the SDC and keeps
the smaller swap cells. It reused the extraction of run P16. It reported:

.. code-block:: text

   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 11 nets.
   timing edits: before  setup WNS    -27.7 ps TNS    -503.6 ps, hold WNS      2.8 ps
   timing edits: 54 delay cells replaced on fabric inputs
   timing edits: swapped setup WNS    -23.3 ps TNS     -90.4 ps, hold WNS      0.2 ps
   timing edits: 0 hold buffers on 0 endpoints
   timing edits: after   setup WNS    -23.3 ps TNS     -90.4 ps, hold WNS      0.2 ps

The ECO's view before its edits now matched sign-off on the routed block of P14 (setup -27.7 ps
against -28.9). The router went from 29,174 violations to 3,812, 2,762, 122, 9, 1, 1 and 0 in 26
minutes.

``signoff run`` on the result of run P17 ended with SIGNOFF OPEN, 26 checks passing and every miss
on a pending row:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 166 s
         fail slew/func/SS: 1 pins over; worst u_context.g_entry[18].u_gate.u_icg/ENA 0.3235 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 170 s
         fail setup/func/SS: -0.045563 ns (at least 0), u_reset_sync.q$_DFF_P_/QN to u_context.g_entry[28].u_gate.u_icg/ENA; 28 of 34305 endpoints miss, by 0.1483 ns in all
         fail hold/func/FF: -7.6e-05 ns (at least 0), fab_rx_data[349] to u_ingress.lb_write_data[349]$_DFF_P_/D; 1 of 34301 endpoints miss, by 7.6e-05 ns in all
   SIGNOFF OPEN amo (not signed off): 26 passed; open: slack, electrical

The table compares the three results on the routed block of run P14.

=========================  ======================  ======================  ======================
Item                       P14 (no ECO)            P15                     P17
=========================  ======================  ======================  ======================
setup/func/SS              -28.9 ps, 68, 0.54 ns   -76.0 ps, 200, 3.80 ns  -45.6 ps, 28, 0.15 ns
worst fabric input         -28.9 ps                -76.0 ps                -4.9 ps
hold/func/FF               +4.7 ps                 -6.2 ps, 5              -0.08 ps, 1
slew over 320 ps at SS     41 pins                 23 pins                 1 pin
port skew at SS            46.0 ps                 51.5 ps                 44.7 ps (limit 55.5)
clock-pin slew at TT       51.4 ps                 51.5 ps                 50.2 ps
routing, DRC, LVS, IR      pass                    pass                    pass
=========================  ======================  ======================  ======================

The swaps took the fabric inputs from -28.9 ps to -4.9 ps at worst. The new worst path runs from the
core reset synchronizer to the enable of a clock gate, through two ``HB1xp67`` cells that the slew
repair had inserted as buffers (``load_slew27105``, ``wire27104``, 258 ps between them). The ECO session
had no dont-use list, because ``load_design`` leaves it to each stage, so the repair took barred delay
cells. Five egress paths from ``u_egress.abort_read_ptr_q[1]`` to ``abort_txid_q`` miss by 7.6 to
15.6 ps after the whole-block route, and the rest are fabric and memory inputs within 8.2 ps.

4 Run P18: production cells in the ECO
======================================

Run P18 used the ECO of commit a1dcb1f, which sets the production dont-use list, and reused the same
extraction. The slew repair then inserted 13 buffers in 11 nets and resized one cell, the swaps were
those of run P17, and the router went from 29,418 violations to 0 in eight passes, in 20 minutes.
``signoff run`` on the result ended with SIGNOFF OPEN, 26 checks passing:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 190 s
         fail slew/func/SS: 20 pins over; worst u_mem_port.g_read_entry[16].line_q[4]$_DFF_P_/D 0.325 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 192 s
         fail setup/func/SS: -0.010397 ns (at least 0), mem_wr_ready to u_mem_port.mem_wr_data[23]$_DFFE_PP_/D; 48 of 34305 endpoints miss, by 0.1262 ns in all
   SIGNOFF OPEN amo (not signed off): 26 passed; open: slack, electrical

=========================  ======================  ======================
Item                       P17                     P18
=========================  ======================  ======================
setup/func/SS              -45.6 ps, 28, 0.15 ns   -10.4 ps, 48, 0.13 ns
hold/func/FF               -0.08 ps, 1             +0.85 ps
slew over 320 ps at SS     1 pin                   20 pins, worst 325 ps
port skew at SS            44.7 ps                 46.0 ps
clock-pin slew at TT       50.2 ps                 50.4 ps
drop/VDD, drop/VSS         2.25%, 2.13%            2.25%, 2.13%
routing, DRC, LVS          pass                    pass
=========================  ======================  ======================

The 48 setup misses are 21 fabric data inputs and 4 parity inputs within 5.7 ps, 18 memory write-data
registers behind ``mem_wr_ready`` within 10.4 ps, three egress abort registers within 6.1 ps and two
internal paths. The 20 slew misses lie between 320 and 325 ps, most on the read queue's address bit 4
behind one driver, which the ECO's own view, with the flow's Liberty and SDC, put under the limit. The
result of run P18 is the best routed database so far. It is not from a full ``make signoff``, so the
README keeps the figures of run P14 in its table and gives these beside them.

5 Not run or unchecked
======================

No full ``make signoff`` has run with the ECO stage. The own checks were run on the result of run P17
only for scan shift, four-state reset, SLVT share and floorplan, which passed, and not on run P18. The
RC correlation and stage margins belong to the flow before the ECO and were not measured again.
