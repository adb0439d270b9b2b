..
   ------------------------------------------------------------------------------
   p30_eco_development.rst
   Run P30: the lock change written into the block of run P27
   ------------------------------------------------------------------------------

==========================================================
Run P30: the lock change written into the block of run P27
==========================================================

Run P30 developed the netlist edit of the lock change (specification section 5.5) on a copy of
the final database of run P27, the release 1.2 block, before the base of run P29 was routed. It
ran the edit up to placement (``ECO_STOP=place``) and judged it with ``signoff run
signoff/amo_eco.toml --only equiv`` and ``--only frozen`` against the synthesis of the new RTL.
No routing was run on this copy.

1 A difference of two whole syntheses
=====================================

The first attempt compared the base block's synthesized netlist with a synthesis of the new RTL
and matched cells by structure, forward from the registers and backward from their inputs. Only
30,204 of 53,442 logic cells matched, and 24,573 would have been added, most of them in the word
lanes and the commit unit, which the change does not touch. ABC maps the flat design in one
network, so a change in the lock moves its choices everywhere. That method was dropped.

2 The new logic as a module of its own
======================================

The change's new logic is written as ``eco/lock_release.v``: the compare of a lookup with the
live queued releases, the cancel flags, the record of each set-write register and the bank
access of a cancelled release. Its inputs are registers of the base block (taken at their QN
pins, or at the D pin of ``written_set``, which holds the set-write register's set) and the
lock macros' enable pins, and its outputs take over those enable pins and the loads of the two
entry valid bits that are not in the parity tree. ``eco/synth.tcl`` maps it with the flow's
libraries and barred cells into 1,275 cells (42 registers), ``eco/lock_release.py`` lists them
as edits, and ``eco/edit.tcl`` writes them into the database.

The base block keeps its packed register arrays under the names that synthesis gave them: four
banks a word, and in ``queue_entry`` the entries of a bank in falling order. The equivalence check
found the order, as below.

3 Equivalence
=============

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 72 s
           fail registers: 34 of 16367 registers' next states differ from the synthesised netlist:
                u_lock.queue_cancelled[0][0], ...

With the entries taken in falling order, 26 registers still differed, every cancel flag but that
of the last entry of each bank. A cone evaluation of the new RTL's synthesis showed that its
held-entry test was wrong: ``(POINTER_W + 1)'(POINTER_W'(index) - queue_read)`` takes the
difference at three bits, because a size cast sets the width of the expression inside it, so an
entry past the end of the queue read as not held. The module had the intended two-bit offset.
The RTL was corrected (review row R4-6), and the bench's ``handoff`` case found the same fault
independently. With the corrected RTL:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 92 s
           note: compared only with scan_en = 0

4 Frozen base
=============

With ``[frozen]`` keeping ports, pins, pin order, outline, placement and clock tree against the
base's ``6_final.odb``, the placed edit failed only in the clock tree:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 153 s
           fail clock_tree: 42 changes: u_lock.queue_cancelled[0][0]$_SDFF_PN0_ (added), ...

The 42 new registers join leaves of the tree as sinks. They are named under ``except`` with that
reason, and the check then passed 7 of 7. Taking filler out around the new cells (3,869 cells
here) does not count as moving a start cell.

5 Timing at placement
=====================

With placement parasitics on every net, the worst path through a new cell ended at a lock macro's
enable at +20.0 ps at SS (from the lookup decode through the new enable gate), and the worst hold
into a new register was +15.7 ps at FF. The extracted figures of the routed ECO are in the record
of run P31.
