..
   ------------------------------------------------------------------------------
   p32_lock_eco.rst
   Run P32: the third attempt of the lock ECO on the base block of run P29
   ------------------------------------------------------------------------------

=========================================================================
Run P32: the third attempt of the lock ECO on the base block of run P29
=========================================================================

Run P32 is the development series of the third attempt at the lock change of release 1.3
(specification section 5.5). Every step ran the ECO stages of ``eco/eco.mk`` in a clean checkout
whose ``build/`` held a copy of the build of run P31, whose base stages are those of run P29: the
base database ``6_0_base.odb`` had the same SHA-256 as P29's ``6_final.odb``
(``fbe10b6f...``). The stages ran with ``NUM_CORES=8 ROUTE_CORES=12``, and with
``ECO_DRC_STEP=1``, which writes the router's marker report after every pass. Steps 1 to 3 are
diagnosis, step 4 (commit 58233ec) is the attempt, step 5 repeats it, and step 6 (commit
2cd5b67) adds the slew repair that step 4's sign-off asked for. This is not the release run:
release 1.3 needs one ``make signoff`` from a clean checkout, which has not been run yet.

1 Diagnosis: what stopped the route of run P31
==============================================

Step 1 kept every wire of the base block except those of the 1,632 nets that the edits touched
and of the 6,512 signal nets on base cells within 2 um of a new cell (P31's second seating). The
router stopped in its first pass on ``DRT-1231`` at
``u_mem_port.g_read_entry[5].line_q[1]$_DFF_P_/SE``, the pin at which both attempts of P31 had
stopped. That register lies at (163.4, 101.5) um, about 90 um from the nearest new cell.

Step 2 also took out the base block's 102,070 filler and decap cells, since every route of the
flow runs before the fill step. The router stopped at the same pin. With the wires of the 237
nets around that pin destroyed it stopped again at 90% of its first pass, at the scan enable pin
of ``u_mem_port.g_write_entry[1].data_q[104]``, and after the next restart in its second pass at
that of ``u_egress.g_line[3].data_q[226]``; it was stopped there. Its one complete first pass
ended at 20,481 markers and 823.0 mm of wire, the size of a route of the whole die (step 3's
first pass from guides alone: 31,865 markers and 825.0 mm), not of some 8,000 nets. Keeping the
other wires therefore saved the router little, and it added the stops on ``DRT-1231``.

Step 3 destroyed every signal wire and routed P31's second seating from its guides, writing the
markers after each pass: 31,865, 6,422 and 5,178 after three passes. After the second pass,
2,923 of the 6,422 markers lay in the squares of x 20 to 60 um and y 40 to 70 um, where the new
cells stood, up to 651 in one square of 10 um; after the third, up to 772. They were end-of-line
keep-outs, shorts and spacing on M2 to M5. Elsewhere the markers went down as in the base
block's own routes. The change's wires, not only its cells, overfill the squares around the
lock's queue registers.

2 The attempt: seating by the global placer
===========================================

Step 4 seats the new cells with ``global_placement`` (``-skip_initial_place -routability_driven
-density 0.55``, the flow's placement density) with every base cell locked and the filler taken
out, then legalizes them and puts back every base filler that no new cell covers. A base net
that the change loads with more than eight inputs gets a buffer that takes those loads: thirteen
buffers, on the twelve stage-1 set bits (29 to 35 loads each) and the reset synchronizer (22).
The placer reported a weighted routing congestion of 1.26 that its routability mode could not
lower, and moved 572 of the 1,288 cells more than 10 um from the centre of their connections.
The route destroys every signal wire and routes from the guides.

=====  =====================  ==========================  ==========================
Pass   Step 3 (P31 seating)   Step 4 (global placer)      Base block's own ECO (P29)
=====  =====================  ==========================  ==========================
1      31,865                 28,969                      27,610
2      6,422                  3,980                       2,809
3      5,178                  2,711                       1,909
4      stopped                112                         60
5                             12                          25
6                             6
7                             6
8                             0
=====  =====================  ==========================  ==========================

The base block's own ECO went on to a clean route; its later passes are not listed. After the
second pass the new logic's squares held at most 108 markers, against 651. The route
ended clean after eight passes and 20 min 48 s (peak 17.1 GB), with 798.6 mm of wire against the
base block's 788.4 mm, no antenna violation, and 1,698 filler cells placed in the gaps around the
new ones. The stage's own timing (``eco/timing.tcl``) read setup +22.3 ps and hold +8.3 ps on
the extracted block and swapped no cell.

Step 4's ``make eco-route`` stopped after the database was written: its ``eco/route.tcl`` had been
replaced by a copy with one more comment line while it ran, and the interpreter read a broken
last line from the new file. The database and SDC had been written in full; the stamp of the
stage was written by hand with the key of the script that ran, and the later stages went on.

Sign-off of step 4 (``signoff run signoff/amo_eco.toml``) passed 27 checks, ``frozen`` (7 of 7),
``equiv`` (6 of 6), ``drc``, ``lvs``, ``slack``, ``gatesim`` and ``ir`` among them, with setup
+23.2 ps at SS and hold +7.0 ps at FF. It failed on three: ``record``, for want of an
``amo-eco`` row (see section 4), and these two:

- ``electrical``: 51 load pins over the 320 ps slew limit at SS, worst 400.4 ps at
  ``eco_lock_1221/C``. 48 of them are the loads of three new cells that drive 14, 15 and 19
  inputs. Step 6 adds a slew repair for the change's nets.
- ``rtl``: 3,801 registers' next states unproved and two (``abort_push_ctx``,
  ``u_lock.held_valid[25]``) different in random runs. The same check on the flow's own
  synthesis of the current RTL failed in the same way, so the ECO was not the cause: Yosys packs
  the cancel flags of the eight release queues into two words of sixteen under names that mean
  other bits in the RTL, as it packs the queue arrays that ``signoff/amo_common.toml`` already
  lists under ``[[retimed]]``. With ``u_lock.queue_cancelled*`` listed there too (commit
  c4d7f1c), ``rtl`` passed 7 of 7 on step 4's block: 16,470 of 16,477 registers proved, and no
  difference in 64 random runs of 20,000 cycles.

Step 4's own checks passed: ``make eco-own-checks`` (scan shift, four-state reset, SLVT share of
0.22%).

3 Repeatability
===============

Step 5 ran ``eco-edit`` and ``eco-route`` again from a fresh copy of the same build, at commit
ad9761f, whose scripts differ from step 4's in one comment line. (Later commits change comments of
``eco/route.tcl`` only.) Both databases are byte for byte
those of step 4:

========================  ====================================================================
File                      SHA-256 (steps 4 and 5)
========================  ====================================================================
``6_0_base.odb``          ``fbe10b6fab6ca3e1f486ed8d6ca72fcb1a33cd68de5521856769d642c6fae1c6``
``eco_1_edit.odb``        ``dbc6fc9c1b9bdc67ea242ebfae3b257f9a291876a0f655dc0ac3c979d08326c4``
``eco_2_route.odb``       ``fa4a899eb1560ce15d9d13b1b6e3c223316988e5bfe95baa3e2efd04ff1c7edc``
========================  ====================================================================

The edit lists of both steps were identical; the two syntheses of the current RTL, which serve
only as the equivalence reference, differ in 32 lines, the net names on alias buffers, as in run P29.

4 Slew repair
=============

Step 6 (commit 2cd5b67) runs ``repair_design -slew_margin 20 -cap_margin 20`` after the global
placer, on the placement's parasitics, with every base cell and every base net that the change
does not load marked do-not-touch. It found 6 slew violations, resized 4 new cells and inserted
6 buffers on 3 nets, which brings the change to 1,294 cells.

The route ended clean after nine passes (29,012, 3,917, 2,646, 118, 18, 6, 5, 5, 0) in
23 min 19 s (peak 17.1 GB). The stage's own timing read setup +16.0 ps and hold +5.3 ps and
swapped no cell; no path of the change was under 10 ps of setup. ``make eco-views`` built and read
back every view. ``signoff run signoff/amo_eco.toml`` passed 29 checks and failed one,
``record``: ``runs/signoff.csv`` had no row for ``amo-eco`` yet, which only ``--record`` writes.
``make eco-own-checks`` passed. ``signoff run signoff/amo_eco.toml --record`` on the same build
then gave SIGNOFF PASS with 29 checks passing (``lock``, ``antenna``, ``rebuilt``, ``levels`` not
applicable, ``record`` writing its 15 figures, equal to the first run's), and its ``amo-eco`` rows
are committed in ``runs/signoff.csv``. The figures, from that sign-off run, against the base of
run P29:

=============================  ==============  ==============
Figure                         P29 (base)      P32, step 6
=============================  ==============  ==============
Setup slack, SS                +23.8 ps        +18.0 ps
Hold slack, FF                 +7.8 ps         +5.8 ps
Port register skew             36.9 ps         37.3 ps
Placed cells                   87,722          89,016
Cell area                      13,438 um2      13,600 um2
Wire                           788.4 mm        798.7 mm
Router and deck markers        0               0
Power (sign-off workload)      162.9 mW        163.1 mW
IR drop                        2.26%           2.26%
cells_added                    \-              1,294
cells_removed                  \-              0
cells_resized                  \-              0
cells_moved                    \-              0
nets_rerouted                  \-              40,477
=============================  ==============  ==============

The ECO loses 5.8 ps of setup and 2.0 ps of hold on paths of the base block: the route from guides
lays the base nets again, and the worst paths of both corners are base paths
(``u_context.g_entry[6].line_q[38]`` scan input at 5.3 ps of hold in the stage's own timing).
The 1,294 cells are the 1,275 of the new logic, the 13 tap buffers and the 6 repair buffers;
filler is not counted. ``runs/amo_eco_placed.png`` shows the block, with the ECO's cells in
amber below the lock macros.

``make lock-paths`` read the lock's paths on the extracted blocks, each at its corner (setup at SS,
hold at FF):

======================  =================  =================  =================
Path group              P29 (base)         P32, step 4        P32, step 6
======================  =================  =================  =================
Check-and-set, setup    +56.1 ps           +38.7 ps           +45.5 ps
Check-and-set, hold     +32.7 ps           +32.6 ps           +32.3 ps
Read-cycle compare      not in the block   +295.0 / +75.4 ps  +276.0 / +72.8 ps
Cancel flags            not in the block   +498.1 / +31.6 ps  +550.9 / +32.0 ps
Lock macro enables      +49.9 / +68.2 ps   +22.3 / +76.9 ps   +27.8 / +77.9 ps
======================  =================  =================  =================

Where a cell holds two figures, they are setup and hold. The check-and-set path
(``u_lock.stage2_bank[1][0]`` to ``u_lock.held_valid[14][0]``) has 10.6 ps less setup slack than in
the base, which is within the 56.1 ps of slack that it had there. The same path ran
through a block routed again from its guides, so the figure mixes the change's gate with the new
route of the base nets; the two were not separated.

5 Not checked
=============

- Release 1.3 itself: one ``make signoff`` from a clean checkout with an empty ``build/``,
  then ``signoff run --record`` and ``--release``, was not run in this series.
- The ``lock`` check is N/A in these checkouts, which have no lock folder beside them;
  ``signoff lock`` passes in the project's own checkout.
- Steps 1 to 3 and the stopped steps were judged by the router's marker counts only.
