..
   ------------------------------------------------------------------------------
   p36_one_pass.rst
   Run P36: release 1.4 development run in one pass
   ------------------------------------------------------------------------------

===================================================
Run P36: release 1.4 development run in one pass
===================================================

Run P36 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` in a clean clone of commit
7d9790b with an empty ``build/``, the first build of the release 1.3 RTL with the macro clock gates
in one pass, from synthesis through GDS, views, sign-off and the own checks. It is a development
run, not a release: it stopped three times in the tree and route stages, and each time the clone
was moved on to the commit with the fix and ``make signoff`` started again, which redid only the
stages whose inputs had changed. The stages before the tree ran at 7d9790b, whose inputs for them
equal those of the last commit, c4909f7.

1 Stops and fixes
=================

The table gives each stop, with the tool's line and the fix that followed.

===========  ==============================================  ==============================================
Commit       Stop                                            Fix, and the stage the run restarted from
===========  ==============================================  ==============================================
7d9790b      tree stage: ``macro_clock: no tap for           two feeds a tap net, the nearest net where none
             g_lane[1].u_lane.u_od.u_macro``                 has room (15549d1), from the tree stage
15549d1      global route: ``[ERROR EST-0104] inconsistent   repair on a fresh estimate ahead of the
             parasitics state`` at ``repair_timing`` in      incremental route (895d1ed), with the trim
             ``post_grt.tcl``                                passes of the macro feeds (dd74ed7), from the
                                                             tree stage
dd74ed7      global route: the same line, with the           the scan hops' exception removed in the hook,
             parasitics estimated again just before          the timing edits buffer any hop that misses
                                                             hold (c4909f7), from the route stage
===========  ==============================================  ==============================================

At the last restart the tree stage's stamp, which a start at the intermediate commit d04c9fb had
deleted in its first seconds, was written back by hand with its own key, because the tree
database of dd74ed7 was intact and c4909f7 gives the tree stage the same inputs. The flow then
found the tree stage up to date and ran from the route stage.

The resizer refuses every edit in the global-route hook once the stage has annotated its
parasitics, whatever is estimated before it, as the timing edits' own notes had found for run
P14. The scan hops inside one leaf are therefore repaired to 8 ps at the tree stage only, and
after global routing they keep the functional floor of the timing edits, which buffer an endpoint
only below 0 ps.

Before the run, trial tree stages on the placements of this RTL (the last on P36's own placement)
found the faults below, each mended before P36's tree stage ran.

- The macro clock gates drove their 27 fF macro pins with 410 ps of slew and 176 ps of delay at SS,
  so the macros sat 150 to 210 ps behind their aim: a ``BUFx12f`` after each gate.
- ``port_leaves.tcl`` read its new buffers' arrivals up to 31.7 ps stale (37.7 ps in the second
  trial) until the timer was told of the reconnection, and measured each buffer's delay wrongly for
  the next group. The balance passes read the register arrivals fresh (0.000 ps every pass).
- The split of the upper nets stopped with EST-0104 after the root buffer's odb edits, and a dummy
  load of the tree builder kept the ten ``1_1_0`` egress nets from the split (143 ps at SS).
- Moving the macro feeds alone did not converge: the moves loaded other feeds' taps and left macros
  54 and 65.5 ps off their aim. Trim buffers at the macros, two feeds a net and moves in the first
  three passes only brought the last trial within -36 to +31 ps.

2 Tree stage
============

The tree stage split 30 upper nets among 77 buffers, fed 36 late fabric leaves from 9 buffers
(the farthest +33.8 ps from the mean), and reordered the 44 chains with 3,226 hops across leaves,
159 of them to a leaf clocked over 10 ps later. 13,097 scan inputs of hops inside one leaf left
the functional hold repair. The macros ended -12.2 to +32.4 ps from the aim of 135 ps ahead of
the mean arrival at SS.

With placement parasitics at SS, 8 tree pins read over 100 ps, up to 101.7 ps: the clock root
net, driven by the ``BUFx12f`` at the pin, which the macro feeds of the gated macros share with
the root buffers. The database held 6,677 hold buffers, against 14,044 in the tree stage of
release 1.3's base (run P35).

3 Route
=======

Global routing left no overflow (35.8% of the resources, 34.9% in release 1.3's base), with setup
+7.3 ps and hold +7.6 ps at the end of its hook. Detailed routing took 15 min on 12 threads and
laid 812 mm of wire. ``runs/amo_p36_placed.png`` shows the final block, coloured by unit
(``flow/report/dump_instances.tcl`` and ``flow/report/layout_picture.py``), with the lock channel
empty. The timing ECO gave 16 egress register clock pins a buffer of their own
(64.5 to 94.9 ps at TT before) and routed the block again from its guides.

4 Sign-off
==========

``signoff run signoff/amo.toml`` inside ``make signoff`` gave SIGNOFF FAIL, 27 checks passing,
``ir`` and ``record`` failing (``lock`` not applicable in the clone):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 667 s
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL amo (not signed off): 27 passed; failed: ir, record; not applicable: lock, frozen,
   antenna, rebuilt, levels

``slack`` (36 of 36), ``electrical``, ``clocks``, ``power``, ``goals`` (the 155.0 mW goal
included), ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``mutants``, ``coverage`` and ``faults``
passed. The IR check read VDD at 1.62% and VSS at 5.30% (37.1 mV at ``clkbuf_3_2_0_clk_regs``,
53.6 x 55.6 um, limit 3%). The point is a rail segment of the halo band below the lock array,
cut between the two columns' halos to 2.16 um, which no M5 strap crosses, so its rails reach the
grid along M1 only. A register-tree buffer stood there. Release 1.3 had the same segment with no
such cell in it. Commit a6772ad removes the rows of those bands with the channel's, and has not
been built. The record check failed on the figures that the change moved: power 106.65 against
162.91 mW, cell area 12,887 against 13,438 um2 and wire 808,775 against 788,290 um.
``signoff run signoff/amo.toml --record`` on this build, from the project checkout with the lock
compared, then wrote P36's 15 figures into ``runs/signoff.csv`` and gave SIGNOFF FAIL with 28
checks passing, ``lock`` among them, and ``ir`` failing as before.

The own checks passed but one: floorplan and pin sides, scan shift through all 44 chains (longest
379), four-state reset, SLVT share (0.23%), RC correlation on this block's own route (worst
-3.78%, mean bias -0.02%), and the clock-slew check, which read 21,245 tree pins within 100 ps at
SS, TT and FF in both modes (worst 94.6 ps at SS, ``clkbuf_macro_feed_9/A`` on the root net).
The stage-margin check failed:

.. code-block:: text

   MISS  no setup WNS for cts (cts__timing__setup__ws)
   MISS  2 stages fail: each margin must cover the next stage's setup loss

The tree stage's log and metrics were overwritten by the start that was stopped in its first
seconds (section 1), so the check had no tree-stage slack. The tree stage's log, read before,
ended at +10.01 ps, which puts the losses at 13.9 ps from placement (margin 25) and 2.7 ps to
global routing (margin 10). Global to detailed routing lost 29.4 ps (margin 40). The check stands
failed for this run, and a clean run must pass it.

5 Before and after
==================

The table sets P36 beside release 1.3 (run P33's final block), from sign-off, ``make
lock-paths`` and ``make macro-advance`` on both builds and the cell counts of the final
databases. Power figures are estimates (typical-only SRAM views).

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (P33)           P36
==========================================  ==========================  ==========================
power (sign-off, workload)                  163.1 mW                    106.7 mW
macro power (views plus the assumed 36 mW)  136.6 mW                    80.0 mW
clock, sequential, combinational power      10.0, 9.5, 7.0 mW           10.3, 9.5, 6.9 mW
standard cells, cell area                   89,016, 13,600 um2          81,733, 12,887 um2
hold buffers                                15,395                      8,083
clock gates                                 103                         135
setup at SS, hold at FF                     +18.0 ps, +5.8 ps           +21.3 ps, +2.7 ps (shift)
worst clock-tree pin at SS (own check)      200.7 ps, 107 over 100 ps   94.6 ps, none over
register clock-pin slew at TT               44.2 ps                     52.6 ps
mean clk arrival SS, TT, FF                 395, 297, 242 ps            389, 303, 256 ps
clock skew, port skew                       100.4 ps, 37.3 ps           99.2 ps, 35.1 ps
macro clock advance at FF                   46.0 to 114.6 ps            79.1 to 140.6 ps
check-and-set, setup and hold               +45.5 ps, +32.3 ps          +68.4 ps, +24.7 ps
read-cycle compare, setup and hold          +276.0 ps, +72.8 ps         +387.4 ps, +67.2 ps
cancel flags, setup and hold                +550.9 ps, +32.0 ps         +299.3 ps, +24.7 ps
lock macro enables, setup and hold          +27.8 ps, +77.9 ps          +48.7 ps, +82.5 ps
wire, IR drop VDD and VSS                   798.7 mm, 2.26%, 2.11%      808.8 mm, 1.62%, 5.30%
mutants caught                              29 of 30, 19 of 20          28 of 30, 19 of 20
==========================================  ==========================  ==========================

The macros' own power fell from 100.6 to 44.0 mW as predicted by run P35 (57.7 mW from the
register-file gates), and the rest of the block drew 26.7 mW against 26.5. The hold buffers fell
by 7,312, most of them on the scan hops inside one leaf, and 6,677 stood in the tree stage's
database against 14,044 in release 1.3's base. The bench on this RTL gave the rates of 2.000 and
5.000 cycles.

6 Not checked
=============

This build is not a release: it restarted three times, and its tree stage's log was lost. The
IR fix of a6772ad and the effect of the lower hold floor after global routing on shift-mode hold
(+2.7 ps here) are not built. Power was judged at TT on the workload only. Hold buffers were
counted but not classed on this block.
