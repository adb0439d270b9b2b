..
   ------------------------------------------------------------------------------
   flow.rst
   Implementation flow of the amo block
   ------------------------------------------------------------------------------

==================
Boehmite-AMO Flow
==================

1 Flow
======

``amo`` is implemented with OpenROAD-flow-scripts (ORFS, ``$FLOW_HOME``) on
ASAP7 at a 1.111 ns clock (900 MHz) at SS. The block's own settings are in
``flow/config.mk``, and ``flow/flow.mk`` runs the ORFS steps as stages of the
top Makefile, each redone only when the content of its inputs changes (section
7.1). The technology set-up is generated from the installed kit by the first
stage (section 3). ``make finish`` runs every stage to GDS, the timing ECO on
the routed block included, and ``make views`` writes the hand-off views.
``make signoff`` builds the RTL of ``design.json`` through both in one pass,
then runs ``signoff run signoff/amo.toml`` and the own checks.

The stages, the ORFS steps they call and the project scripts (under ``flow/``)
that run within them are listed below in order.

==============  ==========================  ==================================================================
Target          ORFS step                   Project scripts, in order
==============  ==========================  ==================================================================
``platform``    none                        ``platform/generate.tcl`` (with ``platform/layer_rc.tcl``)
``synth``       yosys, ``1_synth``          ``hooks/synth_report.tcl``
``floorplan``   ``2_0_die_size``            ``floorplan/die_size.tcl``
                floorplan                   ``floorplan/pins.tcl``, ``scan/swap.tcl``, ``floorplan/macros.tcl``,
                                            the kit's ``tapcell.tcl``, ``floorplan/lock_channel.tcl``,
                                            ``floorplan/pdn.tcl``
``place``       place                       ``scan/stitch.tcl`` (with ``scan/enable_tree.tcl``) after global
                                            placement, ``hooks/port_buffers.tcl`` before sizing,
                                            ``hooks/post_place.tcl`` (``hooks/supply.tcl``) after detailed
                                            placement
``cts``         cts                         ``clock/pre_cts.tcl``, tree builder with ``CTS_ARGS``,
                                            ``hooks/cts.tcl`` (``clock/root_buffer.tcl``,
                                            ``clock/leaf_places.tcl``, ``clock/upper_split.tcl``,
                                            ``clock/long_wires.tcl``, ``clock/balance.tcl``,
                                            ``clock/port_leaves.tcl``,
                                            ``clock/macro_clock.tcl``, ``scan/reorder.tcl``,
                                            ``hooks/scan_hold.tcl``)
``route``       global and detailed route   ``hooks/pre_grt.tcl``, ORFS repair, ``hooks/post_grt.tcl``
                                            (``eco/timing_edits.tcl``, ``hooks/grt_record.tcl``), router
``eco``         ``run`` sessions            ``eco/extract.tcl``, then ``eco/eco.tcl`` (``eco/timing_edits.tcl``),
                                            whose result becomes ``5_route.odb``
``vt_eco``      ``run`` sessions            ``eco/vt_extract.tcl``, then ``eco/vt_eco.tcl``, whose result
                                            becomes ``5_route.odb``
``hold_eco``    ``run`` session             ``eco/hold_eco.tcl``, whose result becomes ``5_route.odb``
``finish``      finish, GDS                 none
``views``       ``run`` sessions            ``views/abstract.tcl``, ``views/corner.tcl`` per corner,
                                            ``views/sdc.tcl`` per mode, ``views/timing.tcl`` per mode and
                                            corner, ``views/check.tcl`` (sessions in ``flow/views.mk``)
==============  ==========================  ==================================================================

The floorplan, power grid and clock tree are described in the specification,
sections 10.1 to 10.6. Every stage reads ``flow/flow.sdc``, which releases
``scan_en`` so that repair also sees the scan and clock-gate test paths.
``make flow-ci`` runs the flow through placement, then
``flow/hooks/check_placed.tcl`` in each mode and the floorplan check.

2 Project scripts
=================

Each project script of the flow is listed below with its function. The own
checks in ``scripts/`` are listed in section 9.

====================================  ========================================================================
Script                                Function
====================================  ========================================================================
``flow/platform/generate.tcl``        production copy of the kit in ``build/platform/asap7`` (section 3)
``flow/platform/layer_rc.tcl``        per-layer wire RC fitted to the block's extraction (section 5)
``flow/flow.sdc``                     functional constraints with ``scan_en`` left free
``flow/hooks/synth_report.tcl``       cell, flop, area and Vt summary, and a stop on any barred cell
``flow/floorplan/die_size.tcl``       frozen die and core outline, checked against the synthesized area, into ``build/flow/die.mk``
``flow/floorplan/pins.tcl``           ports by edge, in register bit order
``flow/floorplan/macros.tcl``         zones from register counts, lane and lock macros, halos
``flow/floorplan/lock_channel.tcl``   row segments and taps removed between the lock macro columns
``flow/floorplan/pdn.tcl``            power grid from the M1 and M2 rails to the M9 straps
``flow/scan/swap.tcl``                every plain flop rebuilt as its scan twin
``flow/scan/stitch.tcl``              chains stitched by placement, one clock per chain, scan-output buffers
``flow/hooks/port_buffers.tcl``       port buffers set back at their pins before sizing
``flow/scan/enable_tree.tcl``         scan-enable buffer tree built by sink location
``flow/scan/reorder.tcl``             scan chains reordered by clock leaf, distance and leaf latency once the tree is built
``flow/hooks/post_place.tcl``         setup repair to the placement margin
``flow/hooks/supply.tcl``             supply connections of the cells that a stage adds
``flow/clock/pre_cts.tcl``            clock wires estimated on M5, SRAM clock sinks (or their gates) taken off the clock net
``flow/clock/timer_check.tcl``        the timer told of odb reconnections, with the largest arrival change printed
``flow/clock/root_buffer.tcl``        buffer at the clk pin, and one at the centre of the root's loads
``flow/clock/leaf_places.tcl``        leaf buffers set among their registers
``flow/clock/upper_split.tcl``        wide upper clock nets split among buffers at the centres of their leaf groups
``flow/clock/long_wires.tcl``         far loads of clock nets over 70 um long moved to buffers fed by copies of the upper driver
``flow/clock/balance.tcl``            leaf buffers, clock gates and outlying registers moved to matching taps within reach
``flow/clock/port_leaves.tcl``        late leaves of the fabric input registers fed from earlier taps
``flow/clock/macro_clock.tcl``        SRAM clock pins and their gates driven from taps ahead of the registers
``flow/hooks/scan_hold.tcl``          scan hops inside one leaf repaired to their own hold margin
``flow/hooks/cts.tcl``                tree scripts, then setup and hold repair with the tree in place
``flow/hooks/pre_grt.tcl``            layer adjustments, M2 and M3 kept out of the die margin, the global-route margin
``flow/hooks/post_grt.tcl``           timing edits, supplies and the arrival record after global routing
``flow/eco/timing_edits.tcl``         delay-cell swaps and surplus hold buffers on inputs, Vt swaps, hold buffers
``flow/hooks/grt_record.tcl``         slow-corner arrivals at the 500 worst setup endpoints
``flow/hooks/check_placed.tcl``       CI checks of the placed block in one mode
``flow/eco/extract.tcl``              extraction of the routed block in a session of its own
``flow/eco/eco.tcl``                  timing ECO on the routed block (section 8)
``flow/eco/vt_extract.tcl``           extraction of the ECO's routed block in a session of its own
``flow/eco/vt_eco.tcl``               threshold-voltage swaps for slew and setup on the extracted ECO block (section 8)
``flow/eco/hold_eco.tcl``             slew steps and hold buffers on the extracted ECO block, changed nets routed again (section 8)
``flow/views/abstract.tcl``           abstract LEF and netlist
``flow/views/corner.tcl``             SPEF and Liberty timing model of one corner (``views.sdc``)
``flow/views/sdc.tcl``                plain SDC and insertion delays of one mode
``flow/views/timing.tcl``             written SDC of one mode timed on the netlist view
``flow/views/check.tcl``              read-back checks of the hand-off views
``flow/report/*``                     layout pictures of the placed and the routed block, reports for the run records (section 8.1)
====================================  ========================================================================

3 Technology set-up
===================

3.1 Generated platform
----------------------

The ``platform`` stage runs ``flow/platform/generate.tcl`` on the installed
kit (``$FLOW_HOME/platforms/asap7``) and writes ``build/platform/asap7``, the
``PLATFORM_DIR`` of the flow. Every view of the kit is linked unchanged: LEF,
GDS, Liberty, the KLayout technology and DRC deck and the extraction rules.
The kit's decks therefore apply to the block as they stand. Only
``config.mk``, ``setRC.tcl`` and ``openRoad/make_tracks.tcl`` are rewritten,
and ``cells.mk``, ``production_cells.txt`` and ``derate.tcl`` are added. Each
edit must match exactly one line of the kit's file, so a changed kit stops the
generator instead of passing unedited.

The changes to the kit's settings are listed below.

======================  ============================================  ==========================================
Setting                 Generated value                               Reason
======================  ============================================  ==========================================
``DONT_USE_CELLS``      306 barred cells from ``cells.mk``            production cell list (section 3.2)
``HOLD_BUFFER_CELLS``   ``HB1xp67`` to ``HB4xp67``, LVT and RVT       delay cells for hold repair only
routing layers          ``=`` in place of ``?=``                      fixed against design settings
``LIB_FILES``           SLVT libraries left out                       synthesis maps into LVT and RVT only
``make_tracks.tcl``     Pad tracks removed                            no pad layer in the block
``setRC.tcl``           M8 and M9 resistance added                    drop analysis of the straps there
``setRC.tcl``           ``layer_rc.tcl`` appended when present        block's own fit of M2 to M7 (section 5)
``derate.tcl``          5% on cells and nets, 10% on the SRAMs        sign-off derates at every stage
======================  ============================================  ==========================================

The kit gives M8 and M9 no resistance, which stops the drop analysis, so the
values of the extraction rules (8.4 and 8.9 ohm/um) are added. The derates are
applied again in ``derate.tcl`` because the stages read the SDC that
``write_sdc`` left, which has lost ``set_timing_derate``. The SRAMs carry 10%
because they have a typical view only.

3.2 Barred cells
----------------

The generator reads every cell of the LVT, RVT and SLVT libraries at SS and
bars the classes listed below, 306 cells in all. The other 300 cells form the
production list (section 4).

============================================  =====  ==================================================
Class                                         Cells  Reason
============================================  =====  ==================================================
weak drive (``*xp*``, ``*x1p*``)              189    poor pin access, HB delay cells included
SLVT flops, buffers, inverters, ties          40     SLVT only in logic gates
clock gates other than ``ICGx1_ASAP7_75t_R``  29     the RTL instantiates that one alone
falling-edge flops (``DFFL*``, ``SDFL*``)     21     falling edge
latches (``DHL*``, ``DLL*``)                  18     latch
``DFFHQx4``, ``DFFLQx4``                      6      no scan twin
``DFFASRHQNx1``                               3      asynchronous set and reset
============================================  =====  ==================================================

The kit's own list bars the weak-drive cells, every scan flop (``SDF*``) and
every clock gate (``ICG*``). The generated list replaces it, so it releases the
eight rising-edge scan flops (``SDFHx1`` to ``SDFHx4`` in LVT and RVT) and
``ICGx1_ASAP7_75t_R``, which full scan and the RTL's clock gates need. Every
other scan flop and clock gate stays barred, and the weak-drive bar stands.

The HB delay cells fall under the weak-drive bar. ``flow/hooks/cts.tcl``
releases ``HB1xp67`` to ``HB4xp67`` in LVT and RVT (``HOLD_BUFFER_CELLS``) for
the hold repair after the tree and bars them again after that repair.

3.3 Routing layers and tracks
-----------------------------

Signals route on M2 to M7 and clocks on M4 to M7, and M8 and M9 carry only the
power straps. The tracks of the kit's ``make_tracks.tcl`` are kept, without
the pad layer. The global router's capacity is reduced by layer in
``flow/hooks/pre_grt.tcl``, because M2 holds the pin access and the rails and
took two thirds of the router's first-pass violations while M5 to M7 stayed
nearly empty. The seven M2 tracks of a 270 nm row are 36 nm apart, with 45 nm
steps on either side of the track at the row edge. The layers are listed
below.

The 2.16 um margin between the core and the die edge holds no cells, rails or
macro keep-outs, and the global router used it as a channel for long wires on
the lowest layers. In run P24, 281 nets had over 10 um there, with 2.9 mm of
M2 along the south edge and 2.6 mm along the north edge, and 123 um memory
read-data wires on M2 reached 329 ps of slew at SS. No pin lies on M2 or M3,
so ``flow/hooks/pre_grt.tcl`` puts routing obstructions on both layers over
the four strips of the margin. In a trial on the placement of P24 with the
new tree scripts, the global route then grew by 1.2% and its setup slack
rose from +20.1 to +27.2 ps.

=====  ==========  =============  ==============  ====================================
Layer  Direction   Pitch (nm)     GRT adjustment  Use
=====  ==========  =============  ==============  ====================================
M1     vertical    36             none            cell pins and rails, no routing
M2     horizontal  36, 7 a row    0.50            signals, rails
M3     vertical    36             0.35            signals
M4     horizontal  48             0.25            signals, clocks, pins
M5     vertical    48             0.25            signals, clocks, power stripes
M6     horizontal  64             0.25            signals, clocks, pins, power stripes
M7     vertical    64             0.25            signals, clocks
M8     horizontal  80             none            power straps
M9     vertical    80             none            power straps, supply pins
=====  ==========  =============  ==============  ====================================

3.4 Taps, ties and fill
-----------------------

LVT is the primary Vt (``ASAP7_USE_VT = LVT RVT SLVT``), so the kit's settings
give ``TAPCELL_ASAP7_75t_L`` as tap and end cap, ``TIEHIx1_ASAP7_75t_L`` and
``TIELOx1_ASAP7_75t_L`` as ties, and ``BUFx2_ASAP7_75t_L`` as the synthesis
buffer. The kit's ``tapcell.tcl`` places taps 25 um apart and keeps the rows
2.16 um (x) and 1.08 um (y) from the macros (``MACRO_ROWS_HALO_X`` and
``_Y``). Fill and decap cells are taken in all three Vts.

4 Vt mix
========

SLVT is held to at most 25% of the standard-cell instances and is allowed only
in logic gates. The production list
(``build/platform/asap7/production_cells.txt``, one cell and its Vt a line)
holds the cells given below.

=====  =====  ===============================================================
Vt     Cells  Contents
=====  =====  ===============================================================
LVT    113    logic gates, flops, buffers, inverters, ties
RVT    114    the same classes as LVT, and ``ICGx1_ASAP7_75t_R``
SLVT   73     logic gates only (AND, AO, AOI, FA, MAJ, NAND, NOR, OA, OAI, OR,
              XNOR, XOR)
=====  =====  ===============================================================

The generator bars SLVT flops, buffers, inverters, delay cells and ties.
Synthesis reads no SLVT library (``SYNTH_EXCLUDED_VT = SLVT``), while timing
repair sees every Vt through the corner lists, so only repair can place an
SLVT gate. ``synth_report.tcl`` stops the flow when synthesis has used a
barred cell. The share is checked on the placed block by ``make flow-ci`` and
on the final block by ``scripts/check_slvt.tcl`` (``make check-slvt``), which
counts every core instance except fillers, decaps, taps and antenna cells and
fails above ``SLVT_LIMIT_PCT`` (25). In run P27 the share was 0.21% of the
87,723 standard cells.

5 Wire RC
=========

5.1 Per-layer table
-------------------

The signal layers are timed with RC fitted to the block's own extraction
(``flow/platform/layer_rc.tcl``), which the generator appends to the kit's
``setRC.tcl`` (section 3.1). Layers and cuts that the fit does not list keep
the kit's values. The fitted values are listed below beside the kit's, in ohm
and fF.

==============  ============  ============  ============  ============
Layer or cut    R fit         R kit         C fit         C kit
                (ohm/um)      (ohm/um)      (fF/um)       (fF/um)
==============  ============  ============  ============  ============
M2              29.71         46.23         0.1500        0.1845
M3              31.28         36.33         0.1687        0.1540
M4              18.02         20.31         0.1955        0.1894
M5              18.98         19.30         0.1598        0.1716
M6              11.87         11.86         0.1867        0.1761
M7              12.50         12.53         0.1876        0.1470
V1 (ohm/cut)    17.98         17.2
V2 (ohm/cut)    18.31         17.2
V3 (ohm/cut)    18.19         17.2
V4 (ohm/cut)    12.70         11.8
V5 (ohm/cut)    12.69         11.8
V6 (ohm/cut)    9.05          8.2
signal wires    21.54         32.32         0.1778        0.1733
clock wires     25.01         51.40         0.1684        0.1445
==============  ============  ============  ============  ============

The fit was made by ``scripts/layer_rc_fit.py`` (``make layer-rc
LAYER_RC_RUN=NAME``, which names the run in the file's header) on the
final database of run P10 and the SPEF that the RC correlation check extracted
from it. Each routed signal net of at least 5 um on M1 to M7 gives one
equation, in which its total resistance is fitted against its length per layer
and its cuts per via layer, and its total capacitance, coupling included,
against its length per layer. The fit records an r2 of 1.0000 and an rms error
of 0.2% a net for resistance, and an r2 of 0.9777 and an rms error of 15.7% a
net for capacitance. The signal and clock rows, used where no layer is known,
weight the fitted layers by each class's length on them.

5.2 Correlation
---------------

``flow/hooks/grt_record.tcl`` runs at the end of global routing, after the
timing edits, and writes the slow-corner arrival at the 500 worst setup
endpoints with each path's start point and end edge. ``make grt-record`` takes
the same record from a saved ``5_1_grt.odb`` (``scripts/grt_replay.tcl``).
``scripts/check_rc_correlation.tcl`` (``make check-rc-correlation``) times
each recorded path from the same start point to the same end edge on the
extracted routed layout before the ECO (``5_3_fillcell.odb``), since the ECO's
cell edits move arrivals for reasons other than the wires. Every path must be found, every arrival must lie
within 5% of the extracted one (``RC_ARRIVAL_PCT``), and the mean error must
be under 2% (``RC_BIAS_PCT``). The records are given below.

=====================================================  ======  =========  ===========
Case                                                   Worst   Mean bias  Result
=====================================================  ======  =========  ===========
run P10, fit of run P9                                 3.97%   2.36%      bias misses
run P10 global-route database, timed with present fit  3.60%   2.08%      bias misses
run P14, present fit, tree without non-default rule    -2.55%  0.21%      pass
run P22, routed block before the ECO                   -2.42%  0.25%      pass
run P24, routed block before the ECO                   6.99%   0.93%      1 path misses
run P25, routed block before the ECO                   -3.57%  0.26%      pass
=====================================================  ======  =========  ===========

The global-route estimate was pessimistic on average in run P10, mostly on
the upper tree nets, which carried the tree builder's double spacing. With
the fit of run P10 and no non-default rule on the tree, the bias of run P14 is
0.21% and every path lies within 2.6%. In run P22 the check still took the
final block and failed on 31 fabric inputs (up to 8.11%), whose delay cells
the ECO had swapped. On the routed block before the ECO the same record lies
within 2.42%. The miss of run P24 was ``fab_tx_data[23]``, whose register's
inverted output also drove an 80 um scan hop (17.5 fF estimated against
13.1 fF extracted). Run P25, with the chains ordered by distance and the die
margin kept free of M2 and M3, met the limit.

5.3 Clock wires
---------------

The tree builder estimates clock wires on M5 (``flow/clock/pre_cts.tcl``),
because the kit's averaged clock resistance is 2.7 times higher and made the
builder insert extra levels. The tree is built without a non-default rule
(``-apply_ndr none`` in ``CTS_ARGS``), because the estimate after global
routing cannot see the rule's double spacing. In run P10 that estimate gave
the tree's upper nets 15 to 25% more capacitance than the extraction, which
put most of the 2.4% correlation bias into every clock arrival.

6 Stage margins
===============

Each stage repairs setup to a margin of its own, sized to cover the setup
slack that the next stage loses. The settings of ``flow/config.mk`` are listed
below with the losses that they cover.

==============================  ======  ===============================================================
Setting                         Value   Covers
==============================  ======  ===============================================================
``PLACE_SETUP_SLACK_MARGIN``    25 ps   placement to clock tree, 16.1 ps (P10)
``CTS_SETUP_SLACK_MARGIN``      10 ps   clock tree to global route, 1.5 ps (P10)
``GRT_SETUP_SLACK_MARGIN``      40 ps   global route to detailed route, 26.6 ps of WNS (P25); on single
                                        paths to sign-off 38.6 ps at the 99th percentile of the 500
                                        worst endpoints, and 40.9 ps at most, which it does not cover
                                        (P14)
``ROUTE_SETUP_SLACK_MARGIN``    10 ps   detailed route to final, 0 ps (P10)
``SETUP_SLACK_MARGIN``          0 ps    every other repair
``HOLD_SLACK_MARGIN``           20 ps   hold loss from global route to extraction at FF, 13.3 ps at
                                        the 99th percentile and 21.8 ps at most (P10)
``SHIFT_HOLD_SLACK_MARGIN``     8 ps    scan hops inside one leaf, which read at least 8.3 ps at FF
                                        without their buffers on release 1.3 (P35)
==============================  ======  ===============================================================

``flow/hooks/post_place.tcl`` repairs setup to the placement margin with ideal
clocks and placement parasitics. ORFS's repair after the tree is skipped
(``SKIP_CTS_REPAIR_TIMING = 1``), and ``flow/hooks/cts.tcl`` reads the SDC
again with the tree in place, because the port budgets count from the mean
clock arrival, then repairs setup to the tree margin and hold with the delay
cells released. ``flow/hooks/pre_grt.tcl`` sets the margin of the repair that
ORFS runs after global routing. ``flow/hooks/post_grt.tcl`` then runs
``flow/eco/timing_edits.tcl`` in up to three rounds, each from a fresh
global-route estimate, and a fourth round that only checks. The edits replace each HB delay cell on a fabric-input path below
the global-route margin by a faster cell of no greater width, its LVT twin
included, while the endpoint keeps ``HOLD_SLACK_MARGIN`` of hold slack. They
then take single-load ``BUFx*`` hold buffers off input paths still below the
margin, one at a time, and put a buffer back when an endpoint behind it would
fall under the hold floor. The repair after global routing resizes HB cells
on these paths into ``BUFx4`` for setup and then adds ``BUFx2`` buffers for
hold, and in run P22 it left seven on fabric input 52 with 66 ps of hold to
spare at FF. Last, the edits give each hold miss up to four ``BUFx2`` buffers
while the endpoint keeps 60 ps of setup slack. Up to run P22 the edits read
``get_property`` slacks, which are in ps, as seconds, so every floor acted as
zero, and the fabric inputs of that run ended global routing at -5.3 ps with
27 to 49 ps of hold slack left.

A swapped cell's nets are timed without wires until the next full estimate,
which takes about 16 s on this block, too long for each candidate. On the
trial database of run P24, ``HB4xp67`` to its LVT twin read +41.2 ps of setup
and 18.3 ps of hold that way, against +28.7 ps and 24.5 ps on a fresh
estimate. After global routing the edits therefore run in up to three rounds
and may pick a cell whose hold reads up to 5 ps under the floor. Each round
starts from a fresh estimate and first turns back every edit of the round
before whose endpoint is under the floor, and a fourth round only checks. The legalizer may shift neighbours to seat a new buffer, and an
endpoint whose buffer still sits more than 5 um away gets its buffers taken
out again, because in run P13 buffers seated 20 to 40 um away cost up to
110 ps of setup. No stage repairs to ``ROUTE_SETUP_SLACK_MARGIN``, which the check
reads as the margin of the routed block against the final stage.
``HOLD_SLACK_MARGIN`` and ``TNS_END_PERCENT`` (100) reach every repair that
ORFS runs through ``repair_timing_helper``.

``scripts/check_stage_margins.tcl`` (``make check-stage-margins``) reads the
setup WNS at the end of each stage from the flow's metrics. Detailed routing
records no timing metric, so ``scripts/route_slack.tcl`` extracts the routed
database and writes its WNS under the flow's key first. ORFS records the
metrics of placement, the tree and global routing before their closing hook,
so for these stages the check takes the last slack that the hook prints in its
log. A stage's loss is its WNS less the next stage's WNS, and never less than
zero. A stage passes when its own margin, or ``SETUP_SLACK_MARGIN`` when it
has none, is at least its loss. A missing figure fails the check.

The stage table of run P10 is given below. All margins were 0 in that run. The
global-route figure was taken before the hook's edits (-51.25 ps), so the
check charged the tree with a loss of 52.50 ps. After the edits the slack was
-0.20 ps, and the losses from that figure are given in parentheses.

==============  ===============  ===================  ===============  ===============
Stage           Setup WNS (ps)   Loss to next (ps)    P10 margin (ps)  Margin now (ps)
==============  ===============  ===================  ===============  ===============
placement       17.39            16.14                0                25
clock tree      1.25             52.50 (1.45)         0                10
global route    -51.25 (-0.20)   0 (14.59)            0                40
detailed route  -14.79           0                    0                10
final           -14.79
==============  ===============  ===================  ===============  ===============

Runs P22 to P25 gave the table below, with the slack at the end of each
stage as the check reads it.

==============  ===========  =========  =========  =========  =========  ============================
Stage           Margin (ps)  P22 (ps)   P23 (ps)   P24 (ps)   P25 (ps)   Loss P22 / P23 / P24 / P25
==============  ===========  =========  =========  =========  =========  ============================
placement       25           26.77      25.47      23.39      23.39      15.91 / 13.99 / 13.21 / 12.86
clock tree      10           10.86      11.48      10.18      10.53      16.12 / 0 / 0 / 0
global route    40           -5.26      27.28      20.12      20.25      13.64 / 42.91 / 16.66 / 26.64
detailed route  10           -18.90     -15.63     3.46       -6.39      0 / 0 / 0 / 0
final                        -11.16     -5.75      12.08      24.40
==============  ===========  =========  =========  =========  =========  ============================

In run P22 the fabric inputs ended global routing at -5.3 ps, because the
edits read every floor as zero (section 6). In run P23 they ended at
+27.3 ps, and the loss moved to detailed routing, where lane 7's old-data read
address fell from +41.3 ps to -15.6 ps behind two nets of 41 and 43 loads. In
run P24 the checked edit rounds ended global routing at +20.1 ps, the routed
block before the ECO read +3.5 ps, and every margin covers its loss. Run P25
lost 26.6 ps from global to detailed routing, within the 40 ps margin, and
its ECO took the block from -6.4 ps to +24.4 ps. Run P27, the clean run of release 1.2, read
the same figures as P25 at every stage up to detailed routing, and 25.42 ps
at the final stage, so each margin covers the loss that it measured.

7 Running the flow
==================

7.1 Content stamps
------------------

A stage runs again when its result is missing or when the content of its
inputs, or the stamp of the stage before it, has changed. File dates are not
used, because every checkout is laid down afresh. The key of a stage is a hash
of the previous stage's stamp, its input files and their names, and, after the
platform, every setting given on the command line except ``NUM_CORES`` and
``SIGNOFF_JOBS``, sorted, because a sub-make lists them in another order than
the make that called it. It is written to ``build/flow/stamps`` when the stage ends without error. The inputs
of each stage (under ``flow/``, the RTL and ``constraints/`` aside) are listed
below.

=============  ======================================================================================================
Stage          Inputs besides the previous stamp
=============  ======================================================================================================
platform       ``platform/generate.tcl``, the kit's ``config.mk``, ``platform/layer_rc.tcl``
synth          RTL, ``design.json``, ``config.mk``, ``flow.sdc``, ``constraints/amo_func.sdc``, ``hooks/synth_report.tcl``
floorplan      ``floorplan/*.tcl``, ``scan/*.tcl``
place          ``scan/*.tcl``, ``hooks/port_buffers.tcl``, ``hooks/post_place.tcl``, ``hooks/supply.tcl``
cts            ``hooks/cts.tcl``, ``clock/*.tcl``
route          ``hooks/pre_grt.tcl``, ``post_grt.tcl``, ``supply.tcl``, ``grt_record.tcl``, ``eco/timing_edits.tcl``
eco            ``eco/extract.tcl``, ``eco/eco.tcl``, ``eco/timing_edits.tcl``, ``eco/route_changed.tcl``
vt_eco         ``eco/vt_extract.tcl``, ``eco/vt_eco.tcl``
hold_eco       ``eco/hold_eco.tcl``, ``eco/route_changed.tcl``
finish         none
=============  ======================================================================================================

``flow/config.mk`` is an input of synthesis, so a change of any setting,
margins included, runs every stage from synthesis again. A new
``layer_rc.tcl`` does the same from the platform.

7.2 Thread counts and seed
--------------------------

Runs are repeated with the thread counts of run P10, which are ``NUM_CORES=8``
for every stage and ``ROUTE_CORES=12`` for global and detailed routing, and
with ``OR_SEED = 1``, which ``flow/config.mk`` fixes. The defaults in
``flow/flow.mk`` are 4 and 10, so the counts are given on the command line
(``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8``). Because the
stamps include ``ROUTE_CORES``, a later target must be called with the same
value, or every stage from synthesis runs again. Before the settings were
sorted, a direct ``make eco`` after ``make signoff`` in run P14 started
synthesis again.

Up to commit d355a9a, the timing edits (``flow/eco/timing_edits.tcl``) and
``flow/eco/vt_eco.tcl`` sorted the cells of each path with ``lsort -unique``
on the timer's object handles, whose order follows memory addresses, so the
ECO of run P27 swapped 179 cells to a faster threshold voltage where that of
run P26, on the same routed block, swapped 177. Since commit c8cb40c they keep
each path's cells in path order, and the ECO numbers its clock-sink buffers in
pin-name order. Global routing, the ECO and ``vt_eco`` were then each run twice
on one saved database, and gave the same DEF, netlist and SPEF (record of run
P29). A script that collects objects keeps them in the order of a path, a name
or the database, never in that of their handles.

7.3 Time and memory
-------------------

``make signoff`` from a clean checkout took 2 h 14 min of wall time with a
peak of 24.6 GB in detailed routing in run P27 (release 1.2), 2 h 16 min in
run P25, and 2 h 09 min with a peak of
19.3 GB in run P22 (release 1.0). In P27 the flow to GDS, with the ECO and
``vt_eco`` stages, took 1 h 39 min, the views 9.5 min, ``signoff run``
21 min and the own checks 5.5 min (record ``runs/p27_make_signoff.rst``).
Run P33 (release 1.3) took 3 h 7 min at commit e3aa86a, whose ``make
signoff`` built the release 1.2 base and then wrote the lock change in as an
ECO (Boehmite-AMO Release Notes, section 2.3). Its base flow to GDS took
1 h 57 min, the ECO stages 34 min (22 min of them in ``eco-route``, peak
16.9 GB), the ECO block's views 9 min, ``signoff run`` 19 min and the own
checks of both blocks 7.6 min (record of run P33). The one-pass flow builds
one block, as run P27 did. Run P10, whose tree still had the tree builder's
non-default rule, took 3 h 00 min and 37.8 GB. The flow stages took the times
below.

==============  ========  ========  ========  ===================================================
Stage           P10       P22       P25       Note on run P25
==============  ========  ========  ========  ===================================================
synthesis       2 min     1.5 min   1.6 min   69,872 cells
floorplan       2 min     1 min     1 min     49.8% utilization
placement       13 min    11 min    11 min    with the setup repair to the placement margin
clock tree      10 min    9 min     9.5 min   leaf places, fabric leaves and the chain reorder
global route    30 min    21 min    19.6 min  overflow 0, four checked edit rounds
detailed route  83 min    21 min    22.1 min  12 threads, peak 23.5 GB, no violation
ECO             \-        22 min    23 min    extraction, edits and a whole-block route, 12 threads
vt_eco          \-        \-        5 min     extraction and threshold-voltage swaps, no routing
finish and GDS  6 min     6 min     5.5 min
==============  ========  ========  ========  ===================================================

8 Timing ECO
============

The ``eco`` stage (``flow/eco/``) starts from the route stage's
``5_3_fillcell.odb`` and extracts it in a session of its own
(``flow/eco/extract.tcl``), because extraction in the routing session left
wires that the router read as tens of thousands of markers (run P9).
``flow/eco/eco.tcl`` then reads that SPEF for both corners before it sources
the SDC, so that the port budgets' reference pin is chosen from extracted
arrivals, sets the production dont-use list, which ``load_design`` leaves to
each stage, repairs slew, and applies the timing edits of section 6 until
15 ps of setup while 10 ps of hold remain. The floors cover rerouting, which
moved the slack of untouched paths by up to 12 ps in run P18, and the 4 ps by
which sign-off read hold under the ECO's view in that run. In the ECO the
edits also swap the
cells of each path still under 30 ps to the next faster threshold voltage,
SLVT only in logic gates, where no endpoint behind the cell falls under the
hold floor. These swaps keep every footprint, so they reach further than the
other edits. In run P23 the read address of lane 7's old-data bank read at
least +6.6 ps in the ECO's view and -1.1 ps at sign-off, behind a buffer of
the slew repair whose new nets the view times without wires.

The slew repair works 10% under the Liberty limit, because
sign-off read 20 pins at up to 325 ps after run P18 that the ECO's view had
put under 320 ps. The nets of the repair's new buffers have no parasitics in
the ECO's view, so each is then given the wire capacitance of its
half-perimeter at the estimate's signal wire capacitance (0.178 fF/um). In
run P24 the repair put ``BUFx2`` cells 10 um behind the memory read-data port
buffers, the view read 14 ps of slew at their 123 um wires' far ends, and
sign-off read 329 ps. The resizer also passes far loads whose driver pin is
well under the limit (``place11547``, a ``BUFx3``, drove a 105 um net with
204 ps at its output and 339 ps at the load in run P22), so the driver of
each load over 90% of the limit steps up through the stronger buffers or
inverters of its threshold voltage until the load is 20% under it, which
leaves room for the route that follows. A capacitance at the driver still
ignores the wire's resistance, so this view reads the far end of a long wire
low (135 ps on those wires of P24), and the step-up catches only part of
them. The M2 and M3 keep-out in the die margin (section 3.3) keeps such wires
off the most resistive layers.

Sign-off also holds every register clock pin to 60 ps of slew at TT, and on a
long branch that slew is nearly the one at SS. A register across a macro from
its leaf can get a branch that the router takes round the macro. In run P25,
``u_lock.written_valid[1]``, in the 2.2 um channel between the lock macro
columns, read 68.3 ps at SS before the ECO and 67.2 ps at TT at sign-off, while
every other register clock pin stayed under 55 ps at SS. The ECO therefore
gives a register whose clock pin reads over 54 ps here a ``BUFx4`` of its own
beside it, ahead of the slew repair.

After its edits the ECO keeps every net's guides and destroys the wires of
the nets that it changed and of every cell within 3 um of an edited cell,
and the router lays those again with the route stage's own settings. Every
other net keeps the route stage's wires, so the RC correlation and the route
stage's slack, which are read on that stage's result, hold for the delivered
block. Should the router stop on ``DRT-1231`` (a pin without an access point),
the wires of every net on the cells that it names and on the cells within
3 um of them are destroyed and the route starts again, up to four times (``flow/eco/route_changed.tcl``). Only then, or
on any other error, is every signal wire destroyed and the whole block routed
again, and the log says so. In run P40 the ECO
edited 533 cells and routed 22,592 of 85,202 signal nets again (26.5%),
with no marker left, and in run P41 it edited 488 cells and routed 20,858 of
85,226 again (24.5%) at its first attempt. Its result ``5_4_eco.odb`` is copied to ``5_route.odb``
for the finish stage.

The ``vt_eco`` stage follows. ``flow/eco/vt_extract.tcl`` extracts the ECO's
routed block in a session of its own, and ``flow/eco/vt_eco.tcl`` times it
on that SPEF. The driver of each load over 90% of the slew limit at SS is
swapped to the next faster threshold voltage, SLVT only in logic gates, where
the load's slew falls and no endpoint behind the driver falls under the hold
floor below. On the ECO block of run P24 this swapped seven drivers and took
their loads from up to 308 ps to 288 ps or less. The two read-data loads over
the limit there were driven by ``BUFx2`` cells already in LVT, whose SLVT twin
is barred. The stage then swaps the cells of every path under 10 ps of setup to the
next faster threshold voltage, while no endpoint behind a cell falls under
10 ps of hold, or under the hold that it already had. A swap keeps the
footprint and the pins, so no wire changes and nothing is routed again, and
the stage's result ``5_5_vt_eco.odb`` is copied to ``5_route.odb`` for the
finish stage. The ECO times the nets of its own slew repair without wires, and
in run P23 the read address of lane 7's old-data bank read at least +6.6 ps
there and -5.7 ps on the extracted result. On the routed database of P23 this
stage swapped one ``BUFx5`` to LVT, which took that path to +24.3 ps and the
block's setup WNS to +13.0 ps in the flow's view, checked again on a fresh
load of the written database.

The ``hold_eco`` stage follows (``flow/eco/hold_eco.tcl``). The ECO judges
hold on the first route's extraction and then routes part of the block
again, and that route moves the hold of paths that it never edited. In run
P38, when the ECO still routed the whole block, a fabric input's first route
carried 13.7 fF of detour that the ECO's route did not, and its hold at FF
fell from +11.2 to -31.8 ps. The stage reads the
``vt_eco`` stage's database with the ECO's extraction, which the swaps leave
valid. It first steps up the driver of each load over 90% of the slew limit at
SS through the stronger buffers or inverters of its threshold voltage, until
the load is under 85% of the limit, because the ECO loads the nets of its own
slew repair with wire capacitance alone and the far end of a long one on the
lower layers is first read here. In run P43 a ``BUFx2`` of that repair drove
the scan enables of 11 clock gates over 160 um of wire and read 218 ps at its
output and 328 ps at the farthest gate in this view, and 324.2 ps at sign-off.
In run P44 the stage stepped it to a ``BUFx4`` (263 ps in this view), and the
worst data pin at sign-off read 310.9 ps. The stepped cells are legalized with
the hold buffers and routed again with them. The stage then gives each endpoint under 3 ps of hold up to four ``BUFx2``
buffers beside it, one at a time. Each buffer is timed in place and taken out
again where it leaves the endpoint under 30 ps of setup. The session times the
new nets without wires, and a seat within 10 um adds only a few ps. A fixed
setup room of 90 ps, set for the 65.5 ps that one buffer behind a delay cell
took at SS, left ``fab_rx_data[492]`` at -0.25 ps of hold in run P40 with
89.0 ps of setup. Every other cell is locked for the legalizer. A
chain seated more than 10 um from its endpoint, or more than 20 um, or 10 um
with under 40 ps of setup left, is taken out again. Only the changed nets and
those of the cells within 10 um of a new buffer lose their wires and are
routed again, as are those of the stepped drivers and the cells within 10 um
of them, with the guides of every net kept. Without the second group the
router stopped on ``DRT-1231`` at a neighbouring register's scan input.
Clock nets and nets of more than 32 pins keep their wires unless the stage
changed them. The route restarts after ``DRT-1231`` as in the ECO above. In
run P40, before the restart, the router stopped on ``DRT-1231`` at the
scan-enable pin of a memory-port register about 90 um from any new buffer,
with every reach tried, and the stage routed the whole block again. On a copy
of P40's block the present stage buffered all three endpoints under 3 ps,
restarted its route once after ``DRT-1231`` at that pin, and ended without a
marker at the second attempt (record of run P41). A restart that destroyed
only the named register's nets stopped next at another register of the same
write entry. On a
copy of run P38's build the stage added 8 buffers on 10 endpoints, routed
1,369 nets again in 13 minutes without a marker, and sign-off's slack check
then read setup +17.0 ps and hold +0.09 ps (record of runs P37 and P38).
Clean run P39 gave the same figures at sign-off (record of run P39).

Runs P11 and P12 routed only the nets that the edits touched, after clearing
the guides of every other net, and their router stopped on ``DRT-1231`` at a
pin of a net that the ECO had not touched, most likely after ripping that net
up with no guide to route it by. The whole-block route converged on the routed
block of run P14 in runs P15, P17 and P18, with no router marker and clean DRC
and LVS, in 20 to 26 minutes at 12 threads. The results of the ECO are given in
its run record. Runs P20 and P22 ran it inside ``make signoff``.

8.1 Lock change and block reports
---------------------------------

The lock change of release 1.3 was written into the routed block of release
1.2 by ECO stages of its own, which the ``make signoff`` of commit e3aa86a
still runs (Boehmite-AMO Release Notes, section 2.3). Those stages, the
release 1.2 patch and the ECO's sign-off configuration are no longer part of
the flow. They stay in ``eco/``, outside the build and CI, and run only in a
checkout of commit e3aa86a. The flow builds the current RTL in one pass, the lock change
included, and the ``eco``, ``vt_eco`` and ``hold_eco`` stages above are the
only edits of the routed block.

``make lock-paths`` and ``make macro-advance`` in ``flow/flow.mk`` read one
block each time. The first prints the worst setup slack at SS and hold slack
at FF of each group of lock paths (``flow/report/lock_paths.tcl``), and the
second each SRAM macro's clock advance at FF against the mean register
arrival (``flow/report/macro_advance.tcl``). Both read the final database and
SPEF of the flow's own results, or of the results folder that
``REPORT_RESULTS=PATH`` names. In a build of commit e3aa86a the block of
release 1.3 is in ``build/flow/results/asap7/amo/eco``.

9 Own checks
============

The targets that ``signoff run`` does not measure are checked by the
project's own scripts in ``scripts/``. ``make own-checks`` runs every one of
them, the floorplan check on the placed block, the RC correlation on the
routed block before the ECO and the others on the final block, and ``make
signoff`` runs it after ``signoff run``.
Each check prints ``MISS`` for a failed item and exits with an error, and a
missing input, an unparsed line or a crash fails it too. The checks and the
failing cases that ``make test-checks`` runs them on in CI are listed below.

=========================  ==================================  ===================================  ==================================================
Target                     Script                              Checks                               Failing case (``tests/cases/``)
=========================  ==================================  ===================================  ==================================================
``check-floorplan``        ``check_floorplan.tcl``             routing layers, first utilization,   ``floorplan_pin_side.def`` (a fabric pin on the
                                                               pin sides and layers, port buffers   east edge), ``floorplan_port_buffer.def`` (a port
                                                               within 25 um of their pins, macro    buffer 61 um from its pin)
                                                               edges and orientations, halos, zone
                                                               density, chain lengths
``check-scan-shift``       ``scan_shift/scan_shift.py``        chains traced in the final netlist,  ``scan_shift_broken.v`` (a flop with its scan
                                                               then shifted through in Verilator    enable tied low in chain 1)
                                                               with the kit's cell models
``check-reset-x``          ``reset_x/reset_x.py``              four-state Icarus simulation of the  ``reset_x_unknown.v`` (``fab_tx_valid`` unknown
                                                               final netlist, every control output  after reset)
                                                               known after resets of the minimum
                                                               lengths of the specification
``check-slvt``             ``check_slvt.tcl``                  SLVT share of the core instances     ``slvt_share.def`` (two of four logic cells SLVT)
``check-rc-correlation``   ``check_rc_correlation.tcl``        500 worst setup endpoints of the     ``rc_correlation.v`` with its SPEF and record (a
                                                               global-route record against the      long wire that the record does not know of)
                                                               extracted block (section 5.2)
``check-stage-margins``    ``check_stage_margins.tcl``,        each stage's margin against the      ``stage_margins/`` (margins of 10 ps against
                           ``route_slack.tcl``                 next stage's loss (section 6)        losses of 15 ps)
``views`` (read-back)      ``flow/views/check.tcl``,           every view present, the written      ``views_missing_port.sdc`` (an SDC that names a
                           ``flow/views/timing.tcl``           SDCs read with the netlist and SPEF  port the netlist lacks)
=========================  ==================================  ===================================  ==================================================

``scripts/sta_extracted.tcl`` reads the routed block, its SPEF and SDC for the
timing checks, and ``scripts/sim_checks.mk``, ``sta_checks.mk`` and
``check_floorplan.mk`` hold their make targets. The timing checks run inside
the flow's own make, so they read the libraries, corners and extraction rules
that the flow used.
