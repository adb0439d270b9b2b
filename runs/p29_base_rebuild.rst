..
   ------------------------------------------------------------------------------
   p29_base_rebuild.rst
   Run P29: release 1.2 rebuilt with an edit order that repeats
   ------------------------------------------------------------------------------

============================================================
Run P29: release 1.2 rebuilt with an edit order that repeats
============================================================

Run P29 was ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of
commit c8cb40c with an empty ``build/``. That commit is the RTL, bench and flow of release 1.2
(commit d355a9a) with one change: the timing edits at global routing and in the ECO stage
(``flow/eco/timing_edits.tcl``) and the ``vt_eco`` stage keep the cells of each path in path
order instead of sorting the timer's object handles, and the ECO numbers its clock-sink buffers
in pin-name order. The handles are memory addresses, so the sort gave another edit order in every
run: run P26 swapped 177 cells and run P27 179 on the same routed block. P29 is the base block
of the lock ECO of release 1.3. It took 2 h 40 min, with the determinism runs of section 3
and the ECO development of run P30 on the same machine.

1 Verdict
=========

.. code-block:: text

   PASS  slack        36 of 36 items passed, 288 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_masked_interval_cycles=2 bench_cas2_interval_cycles=5 synth_cells=69872
            die_area_um2=33198 core_area_um2=31600 cell_area_um2=13438 wire_length_um=7.8845e+05
            power_mw=162.91 period_ns=1.111 setup_slack_ns=0.023776 hold_slack_ns=0.007755
   SIGNOFF PASS amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make own-checks`` passed in full (first floorplan utilization 49.8%, 2,596 ports on their edges,
44 chains with the longest at 378 flops, scan shift and four-state reset without a miss, SLVT
0.23%, RC correlation worst -3.47% with a mean bias of 0.26%, every stage margin covering the
next stage's loss).

The table below sets the main figures beside those of release 1.2.

=====================================  ==============  ==============
Figure                                 P27 (1.2)       P29
=====================================  ==============  ==============
setup slack at SS                      +21.7 ps        +23.8 ps
setup slack at TT                      +140.0 ps       +138.0 ps
hold slack at FF                       +7.3 ps         +7.8 ps
port registers from the mean arrival   35.3 ps         36.9 ps
clock-pin slew at TT                   43.8 ps         43.8 ps
placed cells                           87,723          87,722
wire length                            788.3 mm        788.4 mm
static IR drop, VDD (estimate)         2.26%           2.26%
global route, setup (flow's view)      +20.25 ps       +21.01 ps
route before the ECO (own check)       -6.39 ps        -4.86 ps
=====================================  ==============  ==============

Placement and the tree equal those of P27 to the picosecond (stage margin table: placement
+23.39 ps, tree +10.53 ps). The stages from global routing on differ, because their edit order
is now fixed by the paths and no longer by memory addresses.

2 Check-and-set paths before the change
=======================================

``flow/report/lock_paths.tcl`` read the lock's paths on the final database of P29 with its SPEF,
before the change was written. The check-and-set, from the registered bank data and the in-flight
records to the decision, grant and set-write registers, has +56.1 ps at SS (from
``u_lock.stage2_bank[1][0]`` to ``u_lock.held_valid[14][0]``) and +32.7 ps of hold at FF. The
lock macros' enables have +49.9 ps at SS, on the lookup decode from the ingress registers, and
+68.2 ps of hold at FF. The change may lengthen the check-and-set by no more than the first
figure. On the block of P27 the same paths read +57.6 and +47.1 ps at SS.

3 Runs that repeat
==================

Global routing, the ECO stage and the ``vt_eco`` stage were each run twice on one saved database
at the thread counts of ``make signoff`` (global routing and the ECO's router on 12 threads, the
other steps on 8), and their results compared as DEF (placement and routed wires), netlist,
SPEF and the stage's own log lines. The table below gives the first 16 hex digits of each
file's SHA-256.

================================================  ================  ================  ==============================
Stage and runs                                    DEF               netlist           also equal
================================================  ================  ================  ==============================
global route: two runs from P27's tree            ba4403597f585c51  9b3214c5cbc5fa47  guides (9f9b799666c4d800),
database, and P29 from its own clean build                                            slack +21.01 / +12.38 ps
ECO: P29 and a second run from P29's              49fc7bf5c34a6bef  4e2c98b1605ba0cf  SPEF, edit log (setup +15.5,
``5_3_fillcell.odb``                                                                  hold +8.0 ps in its view)
``vt_eco``: P29 and a second run from P29's       0b079d67cfa4dd3d  b172354800945eb5  SPEF, swap log (setup +24.0,
``5_4_eco.odb``                                                                       hold +7.9 ps in its view)
================================================  ================  ================  ==============================

The SPEF files differ only in their ``*DATE`` line. The ``.odb`` files of the two global-route
runs from P27's tree differ by 48 bytes in size although their DEF, netlist, guides, marker
lists and the name, master, place and ID of every instance and net are equal. What those bytes
hold was not found. The routed DEF of the ECO, which the router computed from those databases,
is equal in both runs.

Synthesis itself does not repeat to the byte: a second synthesis of the same RTL in the same
folder gave the same 69,872 cells but named a few of the buffers that Yosys puts between alias
wires after other aliases. The floorplan stage takes those buffers out, and the global-route
DEF of P29, built from its own synthesis, equals that of the runs from P27's tree.

4 What was not checked
======================

The detailed route of the route stage was not run twice on one database. Its output feeds the
ECO stage, whose two runs agree, and the route stage's figures of P29 are those of one run.
