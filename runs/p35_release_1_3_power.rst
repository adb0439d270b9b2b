..
   ------------------------------------------------------------------------------
   p35_release_1_3_power.rst
   Run P35: power, gating, hold buffers and clock trees of release 1.3
   ------------------------------------------------------------------------------

=====================================================================
Run P35: power, gating, hold buffers and clock trees of release 1.3
=====================================================================

Run P35 measured the final block of release 1.3 before any change for release 1.4: the ECO block
of run P33 (``build/flow/results/asap7/amo/eco/6_final.odb`` of P33's build, byte-identical to
sign-off's ``layout/final.odb``), read with the parasitics that sign-off extracted for it. It
built nothing. Sign-off's SS, TT and FF SPEF files of this block are the same file (one
extraction), so the corners below differ in their Liberty only. Figures at TT use the typical-only
SRAM views and are estimates.

1 Commands
==========

Power and gating come from ``flow/report/power_classes.py`` and ``flow/report/power_classes.tcl``.
The first simulates the bench's workload (``+test=workload``) on the final netlist with Verilator
and writes a SAIF, and the second reads it into OpenSTA with the final database and the TT SPEF:

.. code-block:: text

   export POWER_CHECKOUT=P33/main POWER_NETLIST=P33/build/flow/results/asap7/amo/eco/6_final.v
   export POWER_PLATFORM_ROOT=P33 POWER_WORK=$WORK POWER_SAIF=$WORK/workload.saif
   python3 flow/report/power_classes.py activity
   export POWER_LIBERTY="<TT Liberty of RVT, LVT, SLVT and the three macro views>"
   export POWER_ODB=P33/build/flow/results/asap7/amo/eco/6_final.odb
   export POWER_SPEF=P33/build/signoff/amo-eco/parasitics/TT.spef
   export POWER_SDC=P33/main/constraints/amo_func.sdc POWER_SAIF_SCOPE=amo_tb/dut POWER_OUT=$WORK/run
   openroad -exit -no_init -threads 4 flow/report/power_classes.tcl
   POWER_TABLES=$WORK/tables.md python3 flow/report/power_classes.py tables

The clock trees and hold buffers come from ``flow/report/clock_tree_report.tcl``,
``flow/report/hold_buffers.tcl`` and ``flow/report/hold_buffers.py``, one openroad session for each
corner and mode, with ``AMO_LIBS`` (sign-off's library list of that corner), ``AMO_ODB``,
``AMO_SPEF``, ``AMO_SDC`` (``constraints/amo_MODE.sdc``), ``AMO_CORNER``, ``AMO_ROLE`` and
``AMO_MODE`` set as in sign-off's ``timing/MODE/CORNER/sta.tcl``, and ``AMO_STAGES`` naming the
base block's stage databases for the hold buffers' first stage. The clock-tree slew against a
100 ps limit comes from the own check (``make check-clock-slew`` with ``CLOCK_SLEW_DESIGN`` and
``CLOCK_SLEW_SPEF_DIR`` pointing at P33's block, and the SDCs with the limit added).

2 Power by class
================

The workload SAIF annotated 310,006 pins and left none out, and the bench passed in it with the
figures of sign-off (1,120 reads, 1,092 writes, no retry). ``report_power`` at TT gave
125.95 mW (internal 113.61, switching 9.17, leakage 3.17), 161.95 mW with the 36 mW that the
specification assumes for the macros, against sign-off's 163.15 mW. The table gives every class,
so that the rows add up to the total. Switching power is carried by the driver of each net.

============================================  ==========  ========  =========  =======  ========
Class                                         Instances   Internal  Switching  Leakage  Total mW
============================================  ==========  ========  =========  =======  ========
clock tree buffers and inverters              2,126       5.940     \-         0.019    5.959
clock gates (ICG)                             103         0.042     \-         0.000    0.042
clock nets, switching                         \-          \-        3.993      \-       3.993
register clock pins                           16,367      6.937     \-         \-       6.937
macro clock pins                              24          96.850    \-         \-       96.850
register data                                 16,367      1.850     0.634      0.046    2.529
combinational logic                           52,584      1.266     3.697      0.013    4.975
hold buffers                                  15,395      0.364     0.357      0.001    0.722
port buffers                                  2,441       0.201     0.485      0.000    0.687
macros, other internal and leakage            24          0.165     0.000      3.094    3.259
total (``report_power``)                                  113.614   9.166      3.172    125.952
assumed macro power (specification)                                                     36.000
============================================  ==========  ========  =========  =======  ========

The clock-pin rows are measured by a second power calculation in the same session with every
other pin of the flops and macros held at zero toggles. The macro figure is exactly 40 clock pins
x 1.345 pJ x 1.8e9 edges a second: the register-file and lock views charge their clock energy on
every edge, whatever the enables. Sign-off's ``macro_power_mw`` of 136.64 is the macro views'
100.64 mW plus the assumed 36.00 mW. The 1.20 mW by which this run reads under sign-off is the
macros' output switching (0.53 mW) and the 7,142 cells on those nets (0.61 mW), which OpenSTA
left without activity after ``read_saif`` although the SAIF holds their toggles, and 0.06 mW
elsewhere.

By unit, the eight lanes draw 80.36 mW (10.04 mW each, nearly all their two macros' clock pins),
the lock 22.23 mW, cells without a unit in their name (glue logic, the whole clock tree, most hold
buffers) 16.18 mW, the memory port 2.57, the egress 1.73, the context table 1.32, the ingress
1.14, and every other unit under 0.3 mW.

3 Gating
========

The block has 103 clock gates, all ``ICGx1_ASAP7_75t_R``. 10,593 of the 16,367 registers are
behind one and 5,774 are not (lock 1,550, memory port 1,360, egress 1,123, context 797,
ingress 713, commit 175, others 56). The three structures named for gating are already gated, and
their gates save the clock-pin power below on the workload.

==============================================  ==========  ======  ==============  ==============
Structure                                       Registers   Gates   Enabled edges   Saving (mW)
==============================================  ==========  ======  ==============  ==============
egress old-data lines (``u_egress.g_line``)     2,600       5       0.056           2.54
read-request queue (``g_read_entry``)           1,664       32      0.018           1.73
write staging (``g_write_entry``)               1,701       3       0.083           1.62
==============================================  ==========  ======  ==============  ==============

Only entry 0 of the read queue and of the write staging opens outside reset on this workload.
The largest ungated groups are the four 512-bit data registers at the ports and the macro
interfaces (``u_ingress.lb_write_data``, ``u_mem_port.od_write_data``, ``u_egress.fab_tx_data``,
``u_mem_port.mem_wr_data``), 0.53 to 0.56 mW of clock-pin power each, whose bits change on 11 to
25% of cycles, so a gate could save at most 0.42 to 0.47 mW each. The lock's queue and set-write
entries, ``u_context.waiting_q`` and ``u_mem_port.outstanding_q`` change on under 2% of cycles,
0.07 to 0.11 mW each.

No macro clock pin is gated. Each draws 2.421 mW. Gating each pin by its own enable is predicted
to save 74.98 mW of the 96.85 mW: 57.7 mW on the 16 register-file macros, whose read and write
enables are high 29.4% (line buffers) and 21.7% (old-data banks) of the workload, and 17.3 mW on
the lock macros, whose ``ce_in`` is high 8.0 to 13.2%.

4 Hold buffers
==============

The final block holds 15,395 hold buffers, all named ``hold<N>`` by ``repair_timing -hold``:
13,985 first present in the tree stage's database and 1,410 first present after global
routing. The stage logs do not give these totals. The repair's counter restarts several times in
a stage and ``RSZ-0032`` reports its last run only: the tree stage logged 11,361 buffers and its
database holds 14,044, and global routing logged 12 and added 1,410. The figures that run P28
compared (11,361, 12,506, 7,899 at the tree stage, 12 against 1,615 at global routing) were such
log lines, so they are not totals and do not show what the split of the egress trees moved.

Each buffer was followed to the endpoint that it serves, and classed by that endpoint's worst
hold path at FF. The slack without the chain is the slack now less the hold cells' delays on that
path, an estimate.

=============================  =======  ======  ========  ==================  =====================
Class                          Tree     GRT     Total     Slack now, min/med  Without chain, min/med
=============================  =======  ======  ========  ==================  =====================
shift hop inside one leaf      8,286    230     8,516     26.1 / 60.8         +8.3 / +15.7
shift hop across leaves        3,072    329     3,401     10.9 / 43.6         -108.5 / -2.2
fabric port registers          1,094    664     1,758     8.0 / 30.1          -65.9 / -47.5
memory port                    673      34      707       18.9 / 43.6         -31.1 / -16.0
lock                           7        0       7         16.2 / 43.6         -25.0 / -16.1
macro inputs                   0        0       0         \-                  \-
other                          853      153     1,006     22.4 / 43.0         -36.9 / -22.0
=============================  =======  ======  ========  ==================  =====================

The hops inside one leaf are the largest class, and every one of them keeps at least 8.3 ps of
hold at FF without its buffers. They exist because the flow repaired every path to its 20 ps hold
margin, which covers clock arrivals that move between the placement estimate and extraction, and
a hop inside one leaf sees no such move. The hops across leaves depend on the leaves' arrivals.
Only about 950 of their buffers launch from or capture on an egress line tree, so splitting those
trees can save hundreds of buffers, not thousands. The 942 "other" buffers that drive logic
inputs were not followed past the logic.

5 Clock trees
=============

Both modes give the same clock figures at every corner, because the case value of ``scan_en``
does not reach the clock network. The own clock-slew check with a 100 ps limit read 20,867 tree
pins at each corner and failed in both modes: 107 pins over the limit at SS (worst 200.7 ps),
101 at TT (204.8 ps) and 104 at FF (216.1 ps). 96 of them are the leaf-buffer inputs on the ten
upper nets of the egress line trees. Each of those nets runs from a ``BUFx24`` at one end to 14
leaf buffers over 131 to 190 um of M4 and M5 (23 to 34 fF of wire and 34.2 fF of pins at TT). The
driver's own output reads 12 to 28 ps, so the slew is the wire's RC, which a stronger driver does
not shorten, and it even grows at FF with the pins' larger capacitance. The rest over the limit
are the ``clk`` port (123.5 ps at SS, from the SDC's ``BUFx2`` on the wire to the root buffers),
``clkbuf_0_clk/A`` (126.5 ps), the macro feeds ``clkbuf_macro_11`` and ``clkbuf_macro_feed_12``
to ``_15`` (100.7 to 122.5 ps) and three leaf inputs of the register tree. Every register and
macro clock pin is within the limit: 49.7 ps at worst at SS and 44.2 ps at TT on the register
pins.

The table gives the late arrivals at the clock pins of each group and the spread between the
latest and the earliest (ps).

================  =======  ==============================  ==============================
Group             Sinks    SS min / mean / max, spread      FF min / mean / max, spread
================  =======  ==============================  ==============================
register tree     13,090   390.9 / 426.2 / 466.3, 75.4     231.4 / 259.1 / 288.0, 56.7
egress lines      2,600    359.7 / 422.3 / 469.3, 109.6    211.0 / 266.1 / 309.2, 98.2
port leaves       600      426.6 / 442.6 / 455.3, 28.6     267.8 / 281.2 / 292.7, 24.9
macro clock pins  40       248.0 / 287.1 / 338.2, 90.3     145.9 / 174.5 / 214.8, 68.9
pclk              77       173.6 / 187.0 / 196.6, 23.0     99.7 / 105.0 / 109.5, 9.8
================  =======  ==============================  ==============================

The tree's cells draw 9.86 mW at TT, against sign-off's clock power of 10.00 mW. Half of it, 5.10
mW, is the last level of the free register tree (316 ``clkbuf_leaf_*_clk_regs`` buffers at the
full clock rate). The levels inside the gated trees toggle at their enables' rates and draw 0.4
to 1.3 mW each.

6 What the record sets
======================

The measures of release 1.4 follow from the figures above, each with the saving predicted here.
The Boehmite-AMO Specification, section 13, gives the budget and the measures left out.

========================================================  ============================================
Measure                                                   Predicted by this record
========================================================  ============================================
clock gates on the 16 register-file macros' ports         57.7 mW of clock-pin power
scan hops inside one leaf repaired to their own margin    up to 8,516 hold buffers, 0.4 mW
chains ordered toward earlier-clocked leaves              part of the 3,401 across-leaf buffers
egress upper nets split, root buffer, feed repeaters      the 107 tree pins over 100 ps at SS
========================================================  ============================================

7 Not checked
=============

Power was measured at TT on the workload only, and the macros' output switching is missing from
this run's classes (section 2). The clock-pin power of the registers is an estimate. The saving
bounds of ungated groups use the busiest bit's toggle rate as the enable's duty. Hold buffers
inside logic cones (942) were not timed. P28's and P27's databases are not kept, so their hold
buffers could not be counted from their databases, and the setup loss of 30 ps at global routing
in P28 stays unexplained.
