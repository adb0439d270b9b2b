..
   ------------------------------------------------------------------------------
   p3_clock_tree.rst
   Run P3: first clock tree on the full design
   ------------------------------------------------------------------------------

=====================================
Run P3: first clock tree
=====================================

Run P3 took commit 151ca4d (full RTL with the real lock unit and the first long-path fixes of run P2)
through placement and the clock tree. Placement missed 1.111 ns by 54.6 ps (TNS -3.77 ns, 205 failing
endpoints, 16,234 um2 of standard cells at 51%). The remaining paths ran through the lock unit's held
table and from ``mem_wr_ready`` into the write register, and commit 96028b9 (run P4) removed them.

The clock tree was the stock ORFS tree, followed by the project's post-tree hook (``flow/hooks/cts.tcl``:
the SDC read again with the tree built, setup and hold repair with ``scan_en`` free). After the hook:

.. code-block:: text

   [INFO RSZ-0046] Found 19126 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2020 hold buffers.
   worst slack max 0.17
   worst slack min -120.56

   cts final report_clock_skew
   Clock clk
    639.87 source latency u_reset_sync.q$_DFF_P_/CLK ^
   -236.93 target latency g_lane[1].u_lane.u_result_gate.u_icg/CLK ^
    435.93 setup skew

Setup holds after repair, but hold misses by 120 ps at the slow-corner session's fast view, mostly at
scan inputs (``SI``) whose previous flop in the chain is near, and the tree spreads its sinks over 400 ps:
the clock-gate pins sit about 240 ps from the root and the deepest flops about 640 ps. The macro
clock advance of the Boehmite-AMO Architecture Plan, section 10 (at least 60 ps at FF), and its 55 ps
limit on port registers are not built by the stock tree.

What follows from it: the tree needs the project's own structure (a buffered trunk from the north-centre
pin, the clock-gate outputs balanced with the ungated leaves, the macros' clock pins hung on the register
tree ahead of their drivers), and hold repair needs the delay cells that the platform bars. This is the
next work; routing of this database was started only to measure routing time and congestion and is not a
result.
