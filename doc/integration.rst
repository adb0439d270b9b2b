..
   ------------------------------------------------------------------------------
   integration.rst
   Notes for integrating amo into the controller
   ------------------------------------------------------------------------------

================================
Boehmite-AMO Integration Notes
================================

1 Block
=======

``amo`` is one flat hard block with 24 SRAM macros, placed four times in the
memory controller, once per pair of DDR5 channels. Its outline is a rectangle
of 229.4 x 144.7 um with the long side east-west, sized by the floorplan step
from the synthesis of commit 96028b9 at 50% utilization. The outline is
fixed at that size. The fabric port faces west, the
memory-controller port faces east, and APB, scan, clocks and resets are on the
north edge. Ports,
formats and protocol rules are given in the Boehmite-AMO Interface, and the
design in the Boehmite-AMO Specification.

The figures and views in these notes are those of release 1.3 (run P33),
unless a figure names another run. Release 1.3 carries the lock change of
the Boehmite-AMO Specification, section 5.5. It was built as an ECO on the
routed block of release 1.2 that kept its ports, pins, pin order, outline,
placement and clock tree (Boehmite-AMO Release Notes, section 2). It
changes no port or timing budget of the interface, only which requests on a
contended line receive RETRY (Boehmite-AMO Interface, section 11.3). Its views
replace those of release 1.2 (run P27).

2 Clocks
========

The block takes two clocks, listed below. They are asynchronous to each other,
and every crossing between them is inside the block.

========  ==========  ==========  ====================  ==================================
Clock     ``func``    ``shift``   Pin                   Note
========  ==========  ==========  ====================  ==================================
``clk``   1.111 ns    10 ns       north edge, centre    core, fabric and memory ports
``pclk``  10 ns       10 ns       north edge, west end  APB slave and bridge only
========  ==========  ==========  ====================  ==================================

The port budgets are counted from the mean arrival of ``clk`` at the block's
registers, and the port registers lie within 55.5 ps of it. The parent must deliver ``clk``
to the neighbouring transaction layer and memory controller with the skew
that those budgets assume. The table below gives the insertion delay of
``clk`` at the port registers of the routed block of run P44, the last
finished layout of the current design, from ``signoff run`` on the extracted
layout. Release 1.3 (run P33) read 395, 297
and 242 ps, with port registers up to 37.3 ps from the mean.

========  ================================  ================================
Corner    Mean arrival at the registers     Largest distance of a port register
========  ================================  ================================
SS        384 ps                            37.3 ps
TT        298 ps                            31.1 ps
FF        249 ps                            31.6 ps
========  ================================  ================================

3 Resets
========

Both resets are asynchronous, active-low inputs, synchronized inside the
block, and they may be asserted and released in any order. Both clocks must
run for the whole of either reset. The minimum lengths are listed below.

===========  =============  ==========================================================
Reset        Minimum low    Effect
===========  =============  ==========================================================
``rst_n``    64 ``clk``     core, contexts, lock, credits and counters, link down
``presetn``  8 ``pclk``     APB slave and bridge only, the core keeps running
===========  =============  ==========================================================

The APB bridge itself needs about 35 ``clk`` cycles of core reset and about
2 ``pclk`` cycles of APB reset, so the minimums above keep a wide margin.

A core reset alone restarts the credit exchange, and the transaction layer
does not need to be reset with the block. It must follow the link-up sequence
below. The memory controller does not need to be reset either, but it must
accept that a request valid falls without a transfer when the core reset
starts. ``mem_rd_ready`` is low only during a core reset, and the block takes
read data at every other edge.

4 Link-up sequence
==================

After each core reset the block and the transaction layer go through the steps
below.

1. While ``fab_link_up`` is low the transaction layer drops the request
   credits it holds and sends no request. The block counts no response
   credits.
2. The block clears its lock table (64 cycles) and keeps ``mem_rd_ready``
   high for DRAIN_CYCLES (512 cycles), so that read data for reads issued
   before the reset returns and is dropped.
3. The block raises ``fab_link_up`` and sends NUM_CONTEXTS (32) pulses on
   ``fab_rx_credit``, one per cycle.
4. The transaction layer returns all response credits it can grant on
   ``fab_tx_credit``, at most 255 outstanding, and may send requests.

The memory controller must return every read within DRAIN_CYCLES cycles of
its acceptance, not counting cycles with ``mem_rd_ready`` low. A controller
with a longer worst-case latency needs a larger DRAIN_CYCLES.

5 Port budgets
==============

The timing budgets at the ports are listed in the table below. They apply in
``func`` mode. In ``shift`` mode every port carries half of the 10 ns period.
The minimum input and output delay is 0 on every port, each input is driven by
``BUFx2_ASAP7_75t_R`` and each output loads 4 fF.

==============================  ===========================  ===============================
Ports                           Input and output delay       Side
==============================  ===========================  ===============================
``fab_*``                       722 ps of 1,111 ps (65%)     west
``mem_*``                       500 ps of 1,111 ps           east
``apb_*``                       4.5 ns of 10 ns              north
``scan_*``                      half of the period           north
==============================  ===========================  ===============================

``mem_rd_req_ready`` and ``mem_wr_ready`` are the only inputs that reach logic
before a flop. Each drives the load enable of its output register in the same
cycle, so the controller must not drive them later than the 500 ps budget.
All outputs come from flops.

6 Pins
======

The signal pins per side are given below. They are placed on M4 and M6 on the
west and east edges and on M5 and M7 on the north edge, in bit order matching
their registers, and ``clk`` is on M5 at the centre of the north edge.

============  ======  ======================================================================
Side          Pins    Ports
============  ======  ======================================================================
west          1,223   ``fab_rx_*``, ``fab_link_up``, ``fab_tx_*``
east          1,199   ``mem_rd_req_*``, ``mem_rd_*``, ``mem_wr_*``
north         174     ``apb_*``, ``scan_*``, ``rst_n``, ``presetn``, ``pclk`` (west end), ``clk`` (centre)
============  ======  ======================================================================

The parent should place the transaction layer's fabric registers against the
west edge and the memory controller's port registers against the east edge,
since most of each 1,111 ps cycle is spent on their side of the pins.

7 Power
=======

The block routes signals on M2 to M7 and uses M8 and M9 for its power
straps. Its supply pins are the M9 straps, 1.5 um wide with one ``VDD`` and
one ``VSS`` strap every 5.4 um, joined to M8 straps of the same pitch. The
parent routes no signals over the block. The
block's static IR drop is held within 3% of the rail inside the block, with
2 mW per line-buffer or old-data macro and 0.5 mW per lock macro (36 mW of
macros) and the logic power from the workload activity. The drop in the
parent's grid adds to it, so the parent must budget its own share of the rail
separately.

The block's drop is computed with the supply fed at bumps in a 25 um
checkerboard, each rail's bumps 50 um apart in rows 50 um apart. Each bump is
taken as a pad of about 16 um on one M9 strap of its rail, entered as three
feed points 6 um apart along the strap. A parent whose bump map is sparser,
or whose pads land elsewhere, must compute the drop again with its own map.
With this bump model the drop in run P33 was 2.26% on ``VDD`` and 2.11% on
``VSS``, as in run P27. The figure is an estimate, because the bumps are assumed and the
macro power rests on assumed figures and typical-only SRAM views.

8 Scan
======

The block is full scan with ``SCAN_CHAINS`` (44) chains of at most 400 flops,
each chain in one clock domain. Chain 0 holds the ``pclk`` flops and chains 1
to 43 the ``clk`` flops. In ``func`` mode ``scan_en`` is held at 0 and
``scan_in`` is ignored. In ``shift`` mode ``scan_en`` is held at 1 and both
clocks run at 10 ns. The path from the ``scan_en`` pin to every scan flop is
timed within 5 ns, half the shift period, so ``scan_en`` must change only while
the clocks run at the shift period. The chains invert, because the ASAP7 scan
flops have only an inverted output. The length of each chain is set at scan
insertion, and ``CONFIG[15:8]`` reports the chain count. In release 1.3 the
ECO's 42 new registers join seven ``clk`` chains, which then hold 379 to 397
flops; the other chains hold 377 or 378 (run P33).

9 Hand-off views
================

``make views`` writes the views listed below into ``build/views`` from the
flow's final database, each corner in an openroad session of its own with
only that corner's Liberty loaded, and reads each one back. ``make signoff``
runs it after the flow. The views of release 1.3 were written the same way
from its ECO block, by the ``make signoff`` of commit e3aa86a (run P33).

===================  ========================  =========================================================
View                 File                      How it is made
===================  ========================  =========================================================
GDS                  ``amo.gds``               the flow's final GDS
LEF                  ``amo.lef``               ``write_abstract_lef``, pins, obstructions, VDD and VSS on M9
netlist              ``amo.v``                 Verilog without supplies, fill and tap cells
SDC                  ``amo_func.sdc``,         ``write_sdc`` after the constraints of each mode are
                     ``amo_shift.sdc``         read on the final database with both corners' SPEF
insertion delays     ``insertion_delay.txt``   reference-pin and mean register arrivals by mode and
                                               corner
SPEF                 ``amo_slow.spef``,        ``extract_parasitics`` with the platform's rules
                     ``amo_fast.spef``
Liberty              ``amo_slow.lib``,         ``write_timing_model`` from the functional SDC without
                     ``amo_fast.lib``          its driving cells, with that corner's SPEF
===================  ========================  =========================================================

ASAP7 has one set of extraction rules, so both SPEF files carry the same RC.
The timing models keep the SDC's derates, so a parent that derates the block
again counts them twice, and they list VDD and VSS as plain inputs. The LEF
obstructs every metal layer over the block, M8 and M9 included. In run P10
``make signoff`` wrote the views and read them back: the netlist linked with
2,596 ports and 91,077 instances, and both SPEF files annotate every loaded
driver. In run P27 the netlist linked with 87,747 instances, and in run P33
(release 1.3) with 89,040.

The SDCs hold plain constraints only. The port delays of the block's own
constraints count from the mean clock arrival at the registers, which
``at_mean_arrival`` resolves to the clock pin of one register near that mean.
The written SDCs keep that pin as the ``-reference_pin`` of every port delay,
so a timer of the parent that reads them with the netlist and SPEF times the
ports against the same arrival. The table below gives the insertion delay that
the port delays of ``func`` assume, from ``insertion_delay.txt`` of the views
of run P44. Early and late are the derated arrivals at the reference pin. The
midpoints of the register means (385.2 ps at SS, 250.1 ps at FF) agree within
1 ps with the means that ``signoff run`` reads.

========  ======  ==================  ==================  ========================================
Corner    Clock   Reference, early    Reference, late     Register mean, early to late
========  ======  ==================  ==================  ========================================
SS        clk     352.2 ps            418.5 ps            352.9 to 417.4 ps (16,867 registers)
FF        clk     230.1 ps            270.6 ps            230.2 to 270.0 ps
SS        pclk    157.7 ps            189.4 ps            154.2 to 183.1 ps (77 registers)
FF        pclk    88.8 ps             104.6 ps            88.3 to 103.1 ps
========  ======  ==================  ==================  ========================================

``make views`` times each written SDC again with ``amo.v`` and one corner's
SPEF in a fresh session, and fails on an object that is not found. On run P33
that gave setup +16.0 ps at SS and hold +5.3 ps at FF in ``func``, against
+18.0 and +5.8 ps from ``signoff run`` (run P27: +25.4 and +8.6 ps against
+21.7 and +7.3 ps). In ``shift`` the kit's
Liberty gives the clock-gate arc of ``ICGx1`` the condition ``ENA + !ENA * SE``,
which OpenSTA reads as no clock edge through the gate once ``scan_en`` is held
at 1. A timer with the kit's Liberty therefore clocks only the 5,768 ungated
``clk`` registers (5,726 in release 1.2) and 30 ``pclk`` registers in ``shift``, and the ``shift``
SDC's reference pins are chosen among those. ``signoff run`` times the gated
registers in ``shift`` as well.

The SRAM macros have typical-only timing views, with a 10% derate. Timing of
the block that passes through a macro, the macro power (36 mW) and the IR
figure of section 7 are therefore estimates.

The block's hold slack at FF is +5.8 ps (run P33; +7.3 ps in run P27). Hold timed flat across a
parent and its blocks can read a few picoseconds worse than in the block
alone, because the parent's clock tree and parasitics replace the block's
boundary model. The parent should therefore keep hold margin of its own on
the paths into and out of the block, and check hold on the block's port
registers in flat timing with both netlists and SPEF files.
