..
   ------------------------------------------------------------------------------
   p33_release.rst
   Run P33: make signoff from a clean checkout, release 1.3
   ------------------------------------------------------------------------------

=========================================================
Run P33: make signoff from a clean checkout, release 1.3
=========================================================

Run P33 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of
commit e3aa86a with an empty ``build/``. It built the base block (release 1.2, from the sources
that ``make release-sources`` writes) from synthesis to GDS, wrote the lock change of release 1.3
into the base block's final database as the ECO of ``eco/``, routed and finished the ECO block,
wrote and read back its hand-off views, ran ``signoff run signoff/amo_eco.toml`` and the own
checks of the base and the ECO block, and exited with status 0 after 3 h 7 min
(13:38:35 to 16:45:42 UTC). Release 1.3 is this build.

1 Verdicts
==========

Inside ``make signoff``, the sign-off command gave the verdict below on the ECO block, with the
``amo-eco`` rows of run P32 in ``runs/signoff.csv``. ``lock`` is not applicable in a checkout with
no copy of the locked limits beside it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  rtl          7 of 7 items passed, 984 s
   PASS  faults       3 of 3 items passed, 107 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_masked_interval_cycles=2 bench_cas2_interval_cycles=5 synth_cells=70870
            die_area_um2=33198 core_area_um2=31600 cell_area_um2=13600 wire_length_um=7.9873e+05
            power_mw=163.15 period_ns=1.111 setup_slack_ns=0.017999 hold_slack_ns=0.005782
   SIGNOFF PASS amo-eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

``signoff run signoff/amo_eco.toml --record`` and ``--release`` then ran from the project's own
checkout at the same commit, whose ``build/`` was linked to this run's build, so that the
``lock`` check compared the locked limits (section 5).

The base block was judged on the same build by ``signoff run signoff/amo.toml -j 3 --out
build/signoff/amo-base``, started once the base's GDS was written and run beside the ECO stages:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 616 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=13438 wire_length_um=7.8845e+05 power_mw=162.91 period_ns=1.111
            setup_slack_ns=0.023776 hold_slack_ns=0.007755
   SIGNOFF PASS amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

2 The base rebuilt
==================

The base stages of P33 give the block of run P29 again. Placement and the tree are byte for byte
P29's databases. Global routing ended at +21.01 ps of setup and +12.38 ps of hold, as in P29. The
final DEF and netlist have the same SHA-256 as P29's (``6_final.def`` ``3711f2ada5842c79...``,
``6_final.v`` ``55579fcdaf8e315f...``), and the final SPEF differs only in its ``*DATE`` line. The
``.odb`` files from global routing on differ in their bytes, as the global-route databases of
P29's repeat runs did (record ``p29_base_rebuild.rst``, section 3); the sign-off figures of the
base are those of P29 to the last digit.

3 The ECO block
===============

The ECO stages ran as in run P32, step 6 (record ``p32_lock_eco.rst``, section 4). The route
from the guides ended clean after nine passes (29,012, 3,917, 2,646, 118, 18, 6, 5, 5, 0) in
17 min 35 s on 12 threads (peak 16.9 GB) with no restart. The stage's own timing swapped no
cell. The ECO block's final DEF (``98006cb35b80549d...``), netlist (``a5067616b88afd03...``) and
SPEF (but for its ``*DATE`` line) are those of P32's step 6, which ran on a copy of P31's build
at commit 2cd5b67: the ECO repeats from a base rebuilt from committed files.
``runs/amo_eco_placed.png``, drawn from P32's step 6, therefore shows this block.

The table sets the ECO block beside its base. Every figure is from the sign-off runs of
section 1 (setup at SS, hold at FF, ``func`` mode).

=============================  ==============  ==============
Figure                         Base (P33)      ECO (P33)
=============================  ==============  ==============
Setup slack, SS                +23.8 ps        +18.0 ps
Setup slack, TT                +138.0 ps       +140.0 ps
Hold slack, FF                 +7.8 ps         +5.8 ps
Hold slack, SS                 +21.6 ps        +21.1 ps
Port register skew             36.9 ps         37.3 ps
Register clock-pin slew, TT    43.8 ps         44.2 ps
Signal slew, worst at SS       285.0 ps        300.5 ps (limit 320)
Cells after synthesis          69,872          70,870
Registers                      16,325          16,367
Placed cells                   87,722          89,016
Cell area                      13,438 um2      13,600 um2
Wire                           788.4 mm        798.7 mm
Router and deck markers        0               0
Power (estimate)               162.9 mW        163.1 mW
IR drop (estimate)             2.26%           2.26%
cells_added                    \-              1,294
cells_removed                  \-              0
cells_resized                  \-              0
cells_moved                    \-              0
nets_rerouted                  \-              40,477
=============================  ==============  ==============

``make lock-paths`` (commit e3aa86a) read the lock's paths on both final databases with the
flow's SPEF, each at its corner:

======================  =================  =================
Path group              Base (P33)         ECO (P33)
======================  =================  =================
Check-and-set, setup    +56.1 ps           +45.5 ps
Check-and-set, hold     +32.7 ps           +32.3 ps
Read-cycle compare      not in the block   +276.0 / +72.8 ps
Cancel flags            not in the block   +550.9 / +32.0 ps
Lock macro enables      +49.9 / +68.2 ps   +27.8 / +77.9 ps
======================  =================  =================

Where a cell holds two figures, they are setup at SS and hold at FF. The check-and-set path
(``u_lock.stage2_bank[1][0]`` to ``u_lock.held_valid[14][0]``) loses 10.6 ps, within the 56.1 ps
that it has in the base.

``make macro-advance`` (``flow/report/macro_advance.tcl``, added after this run at commit
08d7233 and run on this build) read the clock advance of each SRAM macro at FF, with the FF
libraries alone loaded and the flow's SPEF: the late mean arrival over the ``clk`` register clock
pins less the late arrival at each macro clock pin. The base reads 46.8 to 114.5 ps and the ECO
block 46.0 to 114.6 ps. In both, two of the 24 macros are under the 60 ps that the Boehmite-AMO
Architecture Plan (section 10) sets: the line buffer of lane 2 (48.7 and 46.0 ps) and the
old-data bank of lane 5 (46.8 and 49.2 ps). Hold at every macro input is met at sign-off.

4 Own checks
============

``make own-checks`` on the base block passed in full: first floorplan utilization 49.8%, 2,596
ports on their edges, 44 chains with the longest at 378 flops, scan shift and four-state reset
without a miss, SLVT 0.23%, RC correlation worst -3.47% with a mean bias of 0.26%, and every stage
margin covering the next stage's loss. ``make eco-own-checks`` on the ECO block passed: scan
shift through 44 chains whose longest holds 397 flops (limit 400), four-state reset without a
miss, SLVT 0.22%. The 42 new registers joined seven chains, which hold 379, 379, 379, 382, 383,
389 and 397 flops (378 each in the base); the other 36 ``clk`` chains hold 377 or 378, as in the base.

5 Record and release
====================

``signoff run signoff/amo_eco.toml --record -j 8`` ran on this build from the project's checkout
at commit e3aa86a (16:39 to 16:58 UTC), started after the sign-off run of ``make signoff`` and
while its own checks were still running (they write only ``build/checks`` and
``build/checks_eco``, which sign-off does not read). It wrote the 15 figures of ``amo-eco`` into
``runs/signoff.csv``, which came out unchanged: they equal those of run P32's step 6.
``signoff run signoff/amo_eco.toml --release -j 8`` ran on the same build at the same commit
(16:58:50 to 17:17:58 UTC). They printed:

.. code-block:: text

   --record:   PASS  lock         1 of 1 items passed, 0 s
               N/A   record       15 figures were written to runs/signoff.csv, not compared
               SIGNOFF PASS amo-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   --release:  PASS  lock         1 of 1 items passed, 0 s
               PASS  record       17 of 17 items passed, 0 s
               SIGNOFF PASS amo-eco: 31 passed; not applicable: antenna, rebuilt, levels

``.ci/run`` passed on a clean clone of commit 39dc0e1 (this record before this sentence) with an
empty home folder in 1,201 s.

6 The ECO run twice on one database
===================================

After the release, ``make eco-route NUM_CORES=8 ROUTE_CORES=12`` ran again at commit e3aa86a in a
second clean checkout whose ``build/`` held a copy of this run's ``flow``, ``eco``, ``platform``
and ``release_1_2`` folders, with the stamps and databases of ``eco-edit`` and later removed
(17:24 to 17:44 UTC). Every stage up to ``eco-synth`` was up to date; ``eco-edit`` and
``eco-route`` ran again from the same ``6_0_base.odb``. The edit list (``build/eco/edits.tcl``)
was equal, the router's marker counts after each pass were those of section 3, and both databases
are byte for byte those of the release build:

========================  ====================================================================
File                      SHA-256 (release build and second run)
========================  ====================================================================
``6_0_base.odb``          ``afd7366be6f6464cea657e8dbdf1968c80f6a31bbfc315dc01c0d58308ae869e``
``eco_1_edit.odb``        ``038f6473b9df4aeccd1325d23f163e506d78ea46c8dd6de8cd01027c709ef8f3``
``eco_2_route.odb``       ``100f4ddc42b717e0e3e2b85368679ee8f09668fa2b3588f4e689217f3651e310``
========================  ====================================================================

``eco-timing`` and ``eco-finish`` were not run again; the first swapped no cell in the release
build.

7 The bench case on the release 1.2 RTL
=======================================

After the release, ``signoff run signoff/amo_eco.toml --only design,bench -j 8`` ran in a clean
checkout of commit 9685eba whose ``rtl/`` was replaced by the release 1.2 RTL that ``make
release-sources`` wrote in this run (only ``rtl/amo_lock.sv`` differs, and its SHA-256 matches
``eco/release_1_2.sha256``), with the release 1.3 bench. The bench failed on 2 of its 12 cases:

.. code-block:: text

   BENCH FAIL handoff: follower tid 0166 (line 0200000000e6 in bank 0 set 24) answered RETRY, but
     its header was captured at edge 8672, 0 edge(s) after the response of holder tid 0160
     entered the egress register at edge 8672, and no other request uses its slots
     (cycle 8677, 9639792)
   BENCH FAIL contention: RETRY for tid 0516 (line 02000000017e) without another request holding
     its lock slot: last earlier granted request on its slots tid 04e9 (DONE), response in the
     egress register at edge 3937, 0 edge(s) before the refused header at edge 3937
     (cycle 3942, 4379207)

On the release 1.3 RTL, the sign-off runs of section 1 passed every case, ``handoff`` and
``contention`` included, in RTL and in gate simulation of the synthesized and the final netlist.

``make model`` at the same commit passed both Murphi models: the lock pipeline model with the
release rule of specification section 5.5 in 315,208 states and 50 s, and the message model in
829,582 states and 31 s (the state counts of specification section 12.1).

8 Time and memory
=================

==========================  ========  ==============================================
Stage                       Time      Note
==========================  ========  ==============================================
synthesis                   3 min     69,872 cells, with ``make release-sources``
floorplan                   2.3 min   49.8% utilization
placement                   17 min
clock tree                  12.8 min
global route                25.4 min  overflow 0, four checked edit rounds
detailed route              21.3 min  12 threads, peak 23.1 GB, no violation
ECO stage of the base       26.5 min  extraction, edits and a whole-block route
vt_eco                      2.8 min
finish and GDS of the base  6 min
ECO synthesis               2.1 min   70,870 cells, the reference of equivalence
eco-edit                    2 min     1,294 cells added, global route
eco-route                   21.8 min  12 threads, peak 16.9 GB, no violation
eco-timing                  2.4 min   extraction, no swap
eco-finish                  5.5 min   fill and GDS
eco-views                   9.2 min
signoff run (ECO)           19.2 min  8 jobs; the base's run (3 jobs) beside it
own checks                  7.6 min   base and ECO
==========================  ========  ==============================================

9 Not checked
=============

- ``make views`` was not run on the base block in this build (``make base-signoff`` does it);
  the base's views of release 1.2 are those of run P27.
- Of the base stages, none was run twice on one database in this run (run P29 did that for
  global routing, the base's ECO and ``vt_eco``). The ECO's ``eco-timing`` and ``eco-finish``
  were run once.
- The inputs of the leaf buffers of the egress line trees are not held to a limit by sign-off and
  were not read on this build (see run P28).
- The ``lock`` check inside ``make signoff`` was not applicable (no locked limits beside the clean
  checkout); it passed in the ``--record`` and ``--release`` runs of section 5.
