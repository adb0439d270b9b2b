..
   ------------------------------------------------------------------------------
   p39_hold_eco.rst
   Run P39: clean one-pass build with the hold ECO stage
   ------------------------------------------------------------------------------

=====================================================
Run P39: clean one-pass build with the hold ECO stage
=====================================================

Run P39 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` in a clean clone of commit
a749d25 with an empty ``build/``, started at 02:32 UTC. Before its ``hold_eco`` stage began, the
clone was moved on to commit e043f31, which changes ``flow/eco/hold_eco.tcl``, ``signoff/pending``
and documents only. No earlier stage reads those files, so each stage's key equals that of a clean
checkout of e043f31, and the stamps of every stage up to ``vt_eco`` equal run P38's. The stages up
to ``vt_eco`` gave P38's results again, and the ``hold_eco`` stage gave those of trial 4 on P38's
copy (record of runs P37 and P38): 8 buffers on 10 endpoints, 1,369 nets routed again, hold at FF
from -31.8 ps to -0.7 ps in the stage's own view.

1 Verdicts
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 195 s
   PASS  ir           2 of 2 items passed, 659 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS amo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The own checks passed on the floorplan and pin sides, the scan shift through all 44 chains (longest
379), the four-state reset and the SLVT share (0.44%), and failed on the three items of run P38, so
``make signoff`` exited with status 2 (``signoff: failed in: own-checks``):

.. code-block:: text

   MISS  1 arrivals differ by more than 5% (worst -5.13%)
   MISS  1 stages fail: each margin must cover the next stage's setup loss
   MISS  11 clock pins over the 100 ps limit in func at SS
   MISS  12 clock pins over the 100 ps limit in func at FF

The stage table is P38's up to detailed routing (tree +10.00 ps, global route -52.15 ps, route
-28.36 ps), and the final stage reads +17.59 ps. The worst clock-tree pin is
``clkbuf_macro_feed_11/A`` at 116.1 ps at SS.

``signoff run signoff/amo.toml --release`` then ran on P39's build from the project checkout at
commit e1f4a07, whose flow and RTL equal e043f31's, with the lock compared, and gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS amo: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off command's release bars therefore hold on this block. It is not a release, because
three own checks fail and the hold ECO stage ran with its clone moved on mid-run.

2 Figures
=========

The table gives the main figures of P39 beside release 1.3 (run P33) and run P38. Power figures
are estimates (typical-only SRAM views).

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (P33)           P39
==========================================  ==========================  ==========================
power (sign-off, workload)                  163.1 mW                    106.55 mW
macro power, clock power                    136.6 mW, 10.0 mW           80.0 mW, 10.2 mW
standard cells, cell area                   89,016, 13,600 um2          80,459, 12,773 um2
hold buffers                                15,395                      6,935 (6,927 of P38 and 8)
setup at SS, hold at FF                     +18.0 ps, +5.8 ps           +17.0 ps, +0.09 ps
register clock-pin slew at TT               44.2 ps                     59.5 ps (limit 60)
port registers against the mean arrival     37.3 ps                     41.7 ps at SS (limit 55.5)
IR drop, VDD and VSS                        2.26%, 2.11%                1.62%, 1.95%
wire                                        798.7 mm                    807.0 mm
==========================================  ==========================  ==========================

The worst setup endpoint is the fabric input ``lb_write_data[455]``, and the worst hold at FF,
+0.09 ps, is on a fabric input that the hold ECO left unbuffered for want of setup room. The worst
register clock pin, ``u_context.g_entry[5].line_q[4]``, reads 59.5 ps at TT against sign-off's
60 ps.

3 Power by class
================

Power by class was measured on P39's final block with the commands of the record of run P35,
section 1 (``flow/report/power_classes.py activity``, ``power_classes.tcl`` with the TT Liberty,
P39's final database and sign-off's TT SPEF, then ``power_classes.py tables``). The table sets it
beside release 1.3's (run P35). Figures at TT use the typical-only SRAM views and are estimates.

============================================  ===================  ===================  ==========
Class                                         Release 1.3 (mW)     P39 (mW)             Change
============================================  ===================  ===================  ==========
macro clock pins                              96.850               40.145               -56.705
clock tree buffers and inverters              5.959                6.253                +0.294
clock gates (ICG)                             0.042                0.066                +0.024
clock nets, switching                         3.993                3.885                -0.108
register clock pins                           6.937                6.934                -0.003
register data                                 2.529                2.535                +0.006
combinational logic                           4.975                4.971                -0.004
hold buffers                                  0.722                0.549                -0.173
port buffers                                  0.687                0.674                -0.013
macros, other internal and leakage            3.259                3.259                0.000
total (``report_power``)                      125.952              69.270               -56.682
with the assumed 36 mW of macro power         161.952              105.270              -56.682
sign-off's ``power_mw``                       163.148              106.550              -56.598
============================================  ===================  ===================  ==========

The same commands on run P36's final block read 40.145 mW on the macro clock pins and 69.371 mW
in all. The saving is the clock gates of the 16 register-file macros: their clock pins draw 40.1 mW, the
lock banks' eight ungated pins included, against 96.9 mW, which run P35 predicted as 57.7 mW of
saving. The 32 new clock gates and the buffers after them add 0.3 mW to the tree, and the hold
buffers' share falls by 0.17 mW with their count. As in run P35, ``read_saif`` left the macros'
output switching without activity, and this run reads 1.28 mW under sign-off.

The hold buffers were classed with ``flow/report/hold_buffers.tcl`` and ``.py`` at FF. The 6,927
``hold<N>`` buffers fall into the classes of P38 (record of runs P37 and P38, section 3). Of the 8
buffers of the hold ECO, six serve the fabric inputs 314 (three), 511 (two) and 301 (one), and two
serve the scan inputs of ``u_context.g_entry[5].line_q[14]`` and ``line_q[29]``, which the ECO had
given a clock buffer of their own.

4 Not checked
=============

Gating, clock-tree insertion and skew, the lock paths and the macro advance were not measured on
this block; the stages before ``hold_eco`` equal P38's, whose figures are in its record. Power was
judged at TT on the workload only. ``hold_eco`` ran once in a clean build, on this one block.
