..
   ------------------------------------------------------------------------------
   p4_placement.rst
   Run P4: placement closed at 1.111 ns, clock tree still stock
   ------------------------------------------------------------------------------

=====================================
Run P4: placement of commit 96028b9
=====================================

Run P4 took commit 96028b9 through synthesis, floorplan, placement and the clock tree. It was run with
the flow's stages in a work area of its own (``build/run3``), with the same settings as ``make place``.

Synthesis gave 69,872 cells (9,795 um2) and 16,325 flops, none of them SLVT. The outline came out at
229.4 x 144.7 um and the floorplan check read:

.. code-block:: text

   ok    first floorplan utilization 49.8%
         zone west       29.3 um wide  density  49.2%
         zone control    44.5 um wide  density  49.8%
         zone lanes     120.0 um wide  density  49.2%
         zone east       31.2 um wide  density  37.7%
   ok    east zone density 37.7%
   ok    44 chains on 44 ports, 16325 flops, longest 378, one clock each

After placement and the flow's repair, with ideal clocks and placement parasitics at SS:

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_wns
   wns max 0.00
   Design area 16119 um^2 51% utilization.

The table compares the placed figures before and after the RTL changes of runs P2 and P3.

=====  ===============  ========  ==========  ==================
Run    RTL              WNS (ps)  TNS (ns)    failing endpoints
=====  ===============  ========  ==========  ==================
P2     first full RTL   -102.5    -21.6       674
P3     151ca4d          -54.6     -3.77       205
P4     96028b9          0.0       0.0         0
=====  ===============  ========  ==========  ==================

The clock tree was still the stock one, and it repeats the problem of run P3:

.. code-block:: text

   [INFO RSZ-0046] Found 19998 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7666 hold buffers.
   worst slack max 1.14
   worst slack min -113.23
   421.81 setup skew

The 660 endpoints that still miss hold after the hook were grouped by register (both corners loaded, the
flow's constraints, propagated clocks, placement parasitics):

.. code-block:: text

   slack  count  endpoint
  -112.7      1  u_regs.bridge_acknowledge
  -112.7      3  u_context.contexts_in_use[*]
   -99.3      7  u_regs.event_q[*]
   -93.5      1  u_reset_sync.stage1_q
   -89.4    344  u_ingress.lb_write_data[*]   (from fab_rx_data)
   -89.3     45  u_ingress.rx_par_q[*]        (from fab_rx_par)
   -71.3      8  u_egress.abort_txid_q[*]

Most misses are the fabric input registers. Their inputs carry a minimum delay of 0 from the mean clock
arrival, and the stock tree clocks them about 90 ps after that mean, so each needs about 90 ps of delay
that the 722 ps input budget leaves little room for. The fix is in the tree, not in hold buffers: the
port registers must be clocked within 55 ps of the mean arrival, as the Boehmite-AMO Architecture Plan,
section 10, sets.

Placement is closed; the clock tree and hold repair are the open work (see run P3). Not run: routing,
extraction and any sign-off timing.
