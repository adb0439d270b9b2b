..
   ------------------------------------------------------------------------------
   release_notes.rst
   Releases of the amo block
   ------------------------------------------------------------------------------

==========================
Boehmite-AMO Release Notes
==========================

1 Release 1.4
=============

Release 1.4 is in progress. It implements the RTL of release 1.3 in one pass, with a clock gate on
every port of the 16 register-file macros, whose clock pins drew 96.9 mW of release 1.3's 163.1 mW
on the workload (run P35). The tree is built to a clock-path transition limit of 100 ps in both
modes, scan hops inside one clock leaf are repaired to their own hold margin, and the lock ECO
stages and the release 1.2 patch have left the flow. The design changes are rows R5-1 to R5-5 of
the Boehmite-AMO Design Review, and the power budget is the Boehmite-AMO Specification, section 13.

The release 1.4 RTL also mends three faults of release 1.3 that tests at the ports found (cases R6-1 to
R6-3 of the Boehmite-AMO Design Review). The pass scheduler picks ready contexts in turn and the egress
holds six old-data lines instead of five, so two-line CAS streams run at one request per 5 cycles at
every round trip that 32 contexts cover (up to 138 cycles), where release 1.3 ran 700-request streams at
5.11 to 5.46 cycles and let some requests wait thousands of cycles with their locks held. Read data
tagged with a context that the unit does not have reaches only the stale-data counter. A header that is
its request's last beat no longer reads a lock bank, so a stream of header-only requests cannot hold
back a grant's set-write until its holder has answered. The bench tests each case, at 32 and at 24
contexts (``make bench-contexts``).

Development run P36 (record of run P36) and the clean runs P37 and P38 (record of runs P37 and P38)
gave SIGNOFF FAIL. P36 failed on VSS drop in a row segment below the lock array, and P37, with that
segment removed, on the rails just below and above the array (4.08% and 3.59%). Those rails lie on
the edge of the macro grid's halo, where the core grid has no vias, and P38's rows end one row
further out, which took the drop to 1.95%. P37 and P38 failed hold at FF after the timing ECO's
whole-block route. Clean run P39 (record of run P39) added the hold ECO stage and gave SIGNOFF PASS
from ``signoff run`` with 29 checks, and with 30 under ``--release`` with the lock compared, but its
``make signoff`` failed on three own checks: clock slew
on the root net and four fabric leaf feeds (116.1 ps against 100), the stage margins (the
global-route edits ended at -52.2 ps) and the RC correlation (one endpoint at -5.13%). Release 1.4
is therefore not signed off.

Clean run P40 (record of run P40) built the RTL of cases R6-1 to R6-3 and gave SIGNOFF FAIL on hold at
FF (-0.25 ps on one fabric input). Clean run P41 (record of run P41) added a buffer at the centre of
the clock root's loads, repeaters on long clock wires, a hold ECO that times each buffer in place and
an ECO route that restarts after ``DRT-1231``. Every timing item of P41 passes (setup +19.2 ps, hold
+5.7 ps at FF), and its RC correlation and stage margins pass, but it gave SIGNOFF FAIL on the port
skew of one egress register (59.8 ps against 55.55 ps), which one of the new clock repeaters made late,
and its clock slew check fails on two context gate clock pins at 115.4 ps. Clean run P42 (record of
run P42) feeds the long-wire clock buffers from their driver's input and lets the balance step take a
tap only within 60 um of the tap net's driver. Its port registers lie within 41.5 ps of the mean
arrival, every timing item passes (setup +31.9 ps, hold +5.8 ps at FF), and ``signoff run`` failed only
on the pending row of P41's port skew, now removed, with the record open. Its clock slew check fails on
the 11 loads of the register tree's first net, up to 185.6 ps at SS, so P42 is not signed off either.
Clean run P43 (record of run P43) feeds each long-wire clock buffer through a copy of the upper driver
and shares the late fabric-input leaves evenly among their feeds. Its own clock slew check passes
(95.9 ps at worst, at FF), but sign-off failed on the slew of two scan enables behind a buffer of the
timing ECO (324.2 ps against 320 ps). Run P44 (record of run P44) steps up such drivers in the hold ECO
and rebuilt the hold ECO and the later stages on P43's build. ``signoff run`` gave SIGNOFF OPEN on the
stale record alone, every own check passed, and ``signoff run --record`` on the same build gave SIGNOFF
PASS. A second ``make signoff`` at commit d260e78, with the renewed record, found every stage up to
date, gave SIGNOFF PASS with 29 checks and passed every own check. ``signoff run --release`` was not run, so release 1.4 is not yet released.
The table below sets the main figures beside release 1.3.

=============================================  ====================  ====================  ====================  ====================  ====================  ====================
Figure                                         Release 1.3 (P33)     P36                   P39                   P41                   P42                   P44
=============================================  ====================  ====================  ====================  ====================  ====================  ====================
power on the workload (estimate)               163.1 mW              106.7 mW              106.5 mW              129.7 mW              129.8 mW              129.8 mW
macro clock pins (``report_power``, TT)        96.9 mW               40.1 mW               40.1 mW               not read              not read              not read
standard cells, cell area                      89,016, 13,600 um2    81,733, 12,887 um2    80,459, 12,773 um2    83,335, 13,231 um2    83,939, 13,302 um2    83,423, 13,255 um2
hold buffers                                   15,395                8,083                 6,935                 not counted           not counted           not counted
worst clock-tree pin at SS                     200.7 ps              94.6 ps               116.1 ps              115.4 ps              185.6 ps              92.4 ps
macro clock advance at FF                      46.0 to 114.6 ps      79.1 to 140.6 ps      79.9 to 140.1 ps      not read              not read              not read
setup at SS, hold at FF                        +18.0, +5.8 ps        +21.3, +2.7 ps        +17.0, +0.09 ps       +19.2, +5.7 ps        +31.9, +5.8 ps        +23.1, +7.2 ps
IR drop, VDD and VSS                           2.26%, 2.11%          1.62%, 5.30%          1.62%, 1.95%          1.70%, 1.98%          1.98% (worst rail)    1.70%, 1.98%
lock ECO written into the routed block         1,294 cells           none                  none                  none                  none                  none
=============================================  ====================  ====================  ====================  ====================  ====================  ====================

The macro clock-pin power comes from ``flow/report/power_classes.tcl`` on each final block (record
of run P35 for release 1.3, record of run P39 for P36 and P39). The macro advance of P39 was read
on P38's block, whose tree P39 shares. The release needs ``signoff run --release`` on the build
of a ``make signoff`` that passes every check.

2 Release 1.3
=============

Release 1.3 is the ECO block of run P33 (record of run P33), built by one
``make signoff`` from a clean checkout. That build made the base block of
release 1.2 from its own sources, then wrote the lock change of the
Boehmite-AMO Specification, section 5.5, into the base's routed database as an
ECO. The change lets a lookup take
a slot whose release the lock has already accepted (Boehmite-AMO Design
Review, row R4-1). Release 1.3 is the signed-off block until release 1.4 is
signed off. ``signoff/pending`` was empty at the release, so nothing of the
released block was unmet.

RTL freeze was declared at commit 96028b9. The one RTL change of release 1.3
after it is the lock change, whose commit gives its reason (Boehmite-AMO
Specification, section 5.5, and Boehmite-AMO Design Review, row R3-2).

2.1 Build and verdict
---------------------

The release is described by the items below.

===========  ==================================================================================
Item         Value
===========  ==================================================================================
Version      1.3
Commit       e3aa86a (flow, RTL, constraints, sign-off configuration and ``runs/signoff.csv``),
             to which later commits add the macro-advance report and documentation only
Run          P33: ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean
             checkout of e3aa86a, 3 h 7 min, exit 0, then
             ``signoff run signoff/amo_eco.toml --record`` and
             ``signoff run signoff/amo_eco.toml --release`` on its build
Verdict      SIGNOFF PASS, 31 checks passing with ``--release``, ``lock``, ``frozen`` (7 of 7),
             ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``faults`` (3 of 3) and ``record`` included,
             and 30 inside ``make signoff``, where ``lock`` is not applicable
Base         SIGNOFF PASS with ``signoff/amo.toml`` on the same build, 28 checks, with the final
             DEF, netlist and SPEF of run P29
Own checks   every one passes, the base's (floorplan, pin sides, scan shift, four-state reset,
             SLVT share, RC correlation, stage margins) and the ECO block's (scan shift,
             four-state reset, SLVT share)
Views        GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC per mode, insertion delays,
             from the ECO block, all read back by ``make eco-views``, each Liberty view written
             with one corner loaded
===========  ==================================================================================

2.2 Changes by the ECO
----------------------

The table below gives what the ECO changed, from the sign-off run inside
``make signoff`` and from ``make lock-paths`` on the same build (setup at SS,
hold at FF). The base figures are those of the base block in the same build,
which equals the block of run P29.

==========================================================  ======================  ==========================================
Figure                                                      Base (release 1.2       Release 1.3
                                                            rebuilt in P33)
==========================================================  ======================  ==========================================
cells_added, cells_removed, cells_resized, cells_moved                              1,294, 0, 0, 0 (1,275 of new logic, 13 tap
                                                                                    buffers, 6 slew-repair buffers)
nets_rerouted                                                                       40,477, the block routed again from its
                                                                                    guides
ports, pins, pin order, outline, placement, clock tree                              unchanged (``[frozen]``, 7 of 7, with the
                                                                                    42 new registers, which join the tree as
                                                                                    sinks, listed under ``except``)
setup, hold (whole block)                                   +23.8 ps, +7.8 ps       +18.0 ps, +5.8 ps
check-and-set, setup and hold                               +56.1 ps, +32.7 ps      +45.5 ps, +32.3 ps
read-cycle compare (new), setup and hold                                            +276.0 ps, +72.8 ps
cancel flags (new), setup and hold                                                  +550.9 ps, +32.0 ps
lock macro enables, setup and hold                          +49.9 ps, +68.2 ps      +27.8 ps, +77.9 ps
cell area, wire, power (estimate)                           13,438 um2, 788.4 mm,   13,600 um2, 798.7 mm, 163.1 mW
                                                            162.9 mW
==========================================================  ======================  ==========================================

The check-and-set loses 10.6 ps, within the 56.1 ps that it has in the base.
The worst paths of the block are base paths in both corners. The route from
the guides lays the base nets again, which costs them 5.8 ps of setup and
2.0 ps of hold. The bench, the gate simulations and the mutants are those of
the release 1.3 RTL. A second run of ``eco-edit`` and ``eco-route`` on P33's
base database gave byte-identical databases (record of run P33, section 6),
and the ECO block's DEF, netlist and SPEF equal those of development run P32's
last step, which ran on a copy of an earlier build.

2.3 Build of the lock change
----------------------------

The ECO stages were removed from the tree after the release, and the flow now
builds the current RTL in one pass (Boehmite-AMO Flow, section 8.1). At commit
e3aa86a they ran as described below, and that commit's ``make signoff``
rebuilds the release.

The checkout held the RTL and bench of release 1.3. ``make release-sources``
wrote the release 1.2 sources into ``build/release_1_2`` by applying
``eco/release_1_2.patch``, which ``eco/release_patch.sh`` generated from the
history, and checked every file against ``eco/release_1_2.sha256``. The base
flow built release 1.2 from those copies. The current RTL was synthesized in
the flow's variant ``eco`` only as the reference of the equivalence check,
because a synthesis of the new RTL matched only 30,204 of the base's 53,442
logic cells by structure (record of run P30).

The new logic was written as a module of its own, ``eco/lock_release.v``, and
mapped by ``eco/synth.tcl``. ``eco/lock_release.py`` turned its cells into an
edit list against the base netlist's names, and ``eco/edit.tcl`` wrote them
into the base block's final database, the new registers as scan flops on the
chain and clock leaf of a nearby register. The new cells were seated by the
global placer with every base cell locked, repaired for slew and capacitance
20% under the limits with the base marked do-not-touch, legalized and routed
globally (``eco-edit``). Without that repair, sign-off found 51 of the
change's load pins over the slew limit (run P32). Two earlier ways to seat the
cells left the router at 2,666 markers after twelve passes (run P31), and at
up to 772 markers in a 10 um square over the new logic after three (run P32). ``eco-route`` then routed the whole block in detail from its
guides, because a route that kept every other wire stopped on ``DRT-1231`` at
scan enable pins 60 to 130 um from the change (run P32). ``eco-timing``
swapped threshold voltages on the paths of the change under 10 ps of setup,
and ``eco-finish`` wrote fill and GDS.

``make eco-views`` wrote the ECO block's views into ``build/views``, and
``make eco-own-checks`` ran the scan shift, four-state reset and SLVT checks
on its netlist. ``signoff/amo_eco.toml`` signed the ECO block off with the
locked limits, a ``[frozen]`` table that kept ports, pins, pin order, outline,
placement and clock tree against the base's final database, and the
equivalence check against the new RTL's synthesis.

3 Release 1.2
=============

Release 1.2 is the routed block of run P27 (record of run P27), built by one
``make signoff`` from a clean checkout. It is superseded by release 1.3, whose
ECO it was the base of. The release is described by the items below.

===========  ==================================================================================
Item         Value
===========  ==================================================================================
Version      1.2
Commit       d355a9a (the flow, RTL and constraints of 8cea345, with ``runs/signoff.csv``
             recorded from P27)
Run          P27: ``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean
             checkout of 8cea345, then ``signoff run signoff/amo.toml --record`` and
             ``signoff run signoff/amo.toml --release`` on its build
Verdict      SIGNOFF PASS, 28 checks passing (``--release`` at d355a9a), the record check
             included
Own checks   every one passes on the same build (scan shift, four-state reset, floorplan and pin
             sides, SLVT share, RC correlation, stage margins)
Views        GDS, LEF, netlist, SPEF and Liberty at SS and FF, SDC per mode, insertion delays,
             all read back by ``make views``
===========  ==================================================================================

The release carries no listed miss. At commit e3aa86a, ``make base-signoff``
builds release 1.2 alone from the patched sources, as run P29 did, and signs it
off with ``signoff/amo.toml`` of that commit, with its views in
``build/views_base``.

4 Releases 1.1 and 1.0
======================

Release 1.1 (commit 5a98b2e, run P26, record of release 1.1) was built from a
copy of run P25's build rather than from a clean checkout. Release 1.0 (commit
f1dd25f, run P22) was SIGNOFF FAIL. Both are superseded.

5 Zones after placement
=======================

The zone widths and densities after placement in run P4 (commit 96028b9),
from the floorplan check, are given below from west to east.

=================  ========  ==================
Zone               Width     Density
=================  ========  ==================
west ports         29.3 um   49.2%
control            44.5 um   49.8%
word lanes         120.0 um  49.2%
east ports         31.2 um   37.7% (limit 60%)
=================  ========  ==================
