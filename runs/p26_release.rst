..
   ------------------------------------------------------------------------------
   p26_release.rst
   Release 1.1: sign-off of the routed block of run P26
   ------------------------------------------------------------------------------

=====================================================
Release 1.1: sign-off of the routed block of run P26
=====================================================

Release 1.1 is the routed block of run P26 (record ``p25_make_signoff.rst``). Its build began as
``make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_JOBS=8`` from a clean checkout of commit 48cc146
(run P25). Run P26 ran ``make signoff`` with the same settings at commit 35a667d in a copy of that
build, where synthesis, floorplan, placement, tree and routing stood as up to date by their content
stamps, and the ECO, the ``vt_eco`` stage, finish, the views, ``signoff run`` and the own checks ran
again. ``signoff run signoff/amo.toml --record`` then renewed ``runs/signoff.csv`` (commit 5a98b2e),
and ``signoff run signoff/amo.toml --release`` ran on the same build at that commit.

1 Verdicts
==========

The runs on the build of P26 gave the verdicts below.

=========================================  =========  ==============================================
Run                                        Commit     Verdict
=========================================  =========  ==============================================
``signoff run`` inside ``make signoff``    35a667d    SIGNOFF FAIL, 27 passed; record failed on the
                                                      figures of run P24 (wire 788 mm against 811)
``signoff run --record``                   35a667d    SIGNOFF PASS, 27 passed
``signoff run --release``                  5a98b2e    SIGNOFF PASS, 28 passed, record included
=========================================  =========  ==============================================

The release run printed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1400 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=13438 wire_length_um=7.8833e+05 power_mw=162.91 period_ns=1.111
            setup_slack_ns=0.023225 hold_slack_ns=0.008647 timed_endpoints=71338 ...
   SIGNOFF PASS amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

2 Own checks
============

Every own check of ``make own-checks`` passed on the build of P26 except the RC correlation as run,
which stopped because the global-route record (``build/checks/grt_arrivals.tsv``) is written by the
route stage and had not been copied from P25's build:

.. code-block:: text

   MISS  global-route record P26/build/checks/grt_arrivals.tsv not found

(The work-area folder that the tool printed ahead of ``build/`` is shortened to the run's name.)

With P25's record copied in (P26's ``5_3_fillcell.odb`` is byte for byte that of P25), ``make
check-rc-correlation`` printed:

.. code-block:: text

   worst arrival error              -3.57%
   mean bias                         0.26%
   ok    every arrival within 5%, mean bias 0.26%

The other checks printed:

.. code-block:: text

   ok    44 chains on 44 ports, 16325 flops, longest 378, one clock each
   ok    every flop is on a chain
   SCAN SHIFT PASS (0 misses)
   RESET X PASS (0 misses)
   ok    SLVT share 0.20% within the limit of 25%
   ok    every stage margin covers the next stage's setup loss

3 Not run
=========

A ``make signoff`` from a clean checkout of the release commit has not been run. The stages that P26
took from P25 have the same inputs at that commit, and the flow repeats exactly at a fixed thread
count, but that was not shown by a run.
