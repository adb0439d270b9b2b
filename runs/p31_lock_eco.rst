..
   ------------------------------------------------------------------------------
   p31_lock_eco.rst
   Run P31: the lock ECO on the base block of run P29
   ------------------------------------------------------------------------------

==================================================
Run P31: the lock ECO on the base block of run P29
==================================================

Run P31 wrote the lock change of release 1.3 (specification section 5.5) into the final database
of run P29 with the ECO stages of ``eco/eco.mk``, in a clean checkout whose ``build/`` held a copy
of P29's build. It ran ``make -o finish eco-finish NUM_CORES=8 ROUTE_CORES=12``, so that the base
stages were taken as P29 built them, at commit 744ae6e for its first attempt and 712dd22 for its
second. It did not route, and neither attempt reached sign-off.

1 Netlist edit
==============

``eco/synth.tcl`` mapped ``eco/lock_release.v`` into 1,275 cells, 42 of them registers, and
``eco/edit.tcl`` wrote them into the base block with 16 macro enable pins repointed and 4 loads of
the two entry valid bits moved. The new registers joined chains that then held 379 to 400
registers. The edit touched 1,632 nets.

The lock module synthesized alone with the same libraries grows from 8,515 to 9,320 cells
(+805, of which 42 registers) and from 1,850 to 1,977 um2, macros included. The written-in logic
is larger (1,275 cells), because it is mapped on its own, from the registers' inverted outputs,
and shares no gate with the lock's existing decodes.

2 First attempt
===============

The legalizer seated the new cells next to the lock's registers, which took squares of 10 um to
84% of cell area (run P30, section 5). The route of the touched nets alone stopped in its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_mem_port.g_read_entry\[5\].line_q\[1\]$_DFF_P_/SE does not have access point

``eco/edit.tcl`` then destroyed every signal wire and routed the block again from its guides, as
the flow's own ECO does. That route did not converge:

=========  ===================  ===================
Iteration  P29's own ECO        P31, first attempt
=========  ===================  ===================
0          27,610               27,528
1          2,809                11,926
2          1,909                11,122
3          60                   8,277
4          25                   7,618
=========  ===================  ===================

It was stopped after the fifth iteration, with 814.1 mm of wire against the base's 788.4 mm. The
markers were shorts and end-of-line keep-outs on M2 to M4 for the most part.

3 Second attempt
================

``eco/edit.tcl`` now moves each new cell to the nearest square of 5 um whose cell area stays under
65% (906 of 1,275 cells moved), which brought the fullest square of 10 um down to 72%. The route
of the touched nets stopped again on DRT-1231 at the same scan enable pin, which the change does
not touch. The route from guides then went down more slowly than in the first attempt, but levelled
off, and it was stopped after twelve iterations, with 822.9 mm of wire. The router's marker count
after each iteration is listed below.

.. code-block:: text

   34399 8971 7572 4108 3385 3097 3002 2918 2882 2798 2681 2666

4 Cause, and what follows
=========================

The change adds about 3,600 connections in the lock's corner of the control zone, 1,833 of them
taps on existing registers, and the route gains 26 to 34 mm of wire there. Spreading the cells
lowered their density but lengthened the taps. The next attempt should keep the taps short rather
than the squares empty: a compare per bank next to that bank's queue registers, followed by a
select, in place of a compare per lookup line over all 32 entries, and the touched-net route
kept, with the wires of the nets around a pin that DRT-1231 names destroyed as well, instead of
every wire.

5 State at landing
==================

Both attempts were stopped in detailed routing, the second at 2,666 markers. No extraction, timing
edit, views or sign-off of the ECO block was reached, so the lock paths' slack after the change,
the block's figures and the ECO sign-off verdict are not known yet. These are the first two of
the three attempts that the ECO gets before it is listed as a miss with its best figure.
