..
   ------------------------------------------------------------------------------
   index.rst
   Table of implementation runs of the amo block
   ------------------------------------------------------------------------------

===================
Implementation runs
===================

Every run below used the flow of this repository (``flow/config.mk`` and its hooks) at the SS corner
with 4 threads, unless its record says otherwise. Slacks are in ps, TNS in ns. At placement the clocks
are ideal and the parasitics are estimated from placement, so those slacks are estimates. Figures that
rest on the typical-only SRAM views are estimates too. A dash means that the stage did not produce the
figure.

The table lists each run, the RTL it used and the figures of the last stage it reached.

===  =============================  ============  ======  ======  ======  ========  ====  ========================
Run  RTL                            Stage         WNS     TNS     Hold    Overflow  DRC   Area (standard cells)
===  =============================  ============  ======  ======  ======  ========  ====  ========================
P1   first full RTL, lock stand-in  placement     -1837   -10909  \-      \-        \-    \-
P2   first full RTL, lock stand-in  placement     -102.5  -21.6   \-      \-        \-    15,268 um2, 52%
P3   commit 151ca4d                 clock tree    +0.2    0.0     -120.6  \-        \-    16,234 um2 (placed), 51%
P4   commit 96028b9                 clock tree    +1.1    0.0     -113.2  \-        \-    16,119 um2 (placed), 51%
P5   full RTL, lock stand-in        global route  -57.8   -2.19   +2.4    0         \-    \-
P7   commit 96028b9 (P4 database)   route, stop   \-      \-      \-      0         6     \-
P8   96028b9, tree of 1052cf3       route, stop   -122.4  -2.57   -45.7   0         \-    19,111 um2 (GRT), 60%
P9   96028b9, tree of 1052cf3       sign-off      -153.0  -14.38  -66.6   0         6     14,133 um2 (cells), 60%
P10  flow 25919c8, RTL 96028b9      sign-off      -16.8   -0.27   -1.6    0         0     13,739 um2 (cells), 59%
P11  flow d0ba99c, P10 database     ECO, stop     -14.8   -0.21   +0.1    \-        738   \-
P12  flow d1d8317, P10 database     ECO, stop     -13.5   -0.17   +0.2    \-        1473  \-
P13  flow ee456cf, RTL 96028b9      route, stop   -116.4  \-      +0.2    0         \-    13,866 um2 (GRT), 59%
P14  flow 041cec0, RTL 96028b9      sign-off      -28.9   -0.54   +4.7    0         0     13,372 um2 (cells), 58%
P15  ECO 041cec0, P14 database      ECO sign-off  -76.0   -3.80   -6.2    \-        0     13,386 um2 (cells), 58%
P16  ECO with HB2, HB3 swaps        ECO, stop     -23.3   -0.09   +0.1    \-        \-    \-
P17  ECO 683464d, P14 database      ECO sign-off  -45.6   -0.15   -0.1    \-        0     13,371 um2 (cells), 58%
P18  ECO a1dcb1f, P14 database      ECO sign-off  -10.4   -0.13   +0.9    \-        0     13,371 um2 (cells), 58%
P19  flow 37ea68f, RTL 96028b9      tree, stop    \-      \-      \-      \-        \-    \-
P20  flow 23ebce7, RTL 96028b9      sign-off      -38.6   -0.26   -1.0    0         0     13,402 um2 (cells), 58%
P21  flow f2e24b4, RTL 96028b9      route, stop   -101.5  \-      +5.9    0         \-    \-
P22  flow f1dd25f, RTL 96028b9      sign-off      -6.9    -0.01   +0.3    0         0     13,405 um2 (cells), 58%
P23  flow 030c086, RTL 96028b9      sign-off      -1.1    -0.001  +7.9    0         0     13,392 um2 (cells), 58%
P24  flow c591051, RTL 96028b9      sign-off      +17.3   0.0     +2.1    0         0     13,431 um2 (cells), 58%
P25  flow 48cc146, RTL 96028b9      sign-off      +24.6   0.0     +6.2    0         0     13,438 um2 (cells), 58%
P26  ECO 35a667d, P25 build         sign-off      +23.2   0.0     +8.6    0         0     13,438 um2 (cells), 58%
P27  flow 8cea345, RTL 96028b9      sign-off      +21.7   0.0     +7.3    0         0     13,438 um2 (cells), 58%
P28  flow d45eb46, RTL 96028b9      global route  -10.3   \-      +13.2   0         \-    \-
P29  flow c8cb40c, RTL 96028b9      sign-off      +23.8   0.0     +7.8    0         0     13,438 um2 (cells), 58%
P30  ECO 0f522a2, P27 database      ECO placed    \-      \-      \-      \-        \-    \-
P31  ECO 712dd22, P29 database      ECO route     \-      \-      \-      \-        2666  \-
P32  ECO 2cd5b67, P29 database      ECO sign-off  +18.0   0.0     +5.8    \-        0     13,600 um2 (cells), 59%
P33  flow e3aa86a, release 1.3      sign-off      +18.0   0.0     +5.8    0         0     13,600 um2 (cells), 59%
P35  release 1.3 (P33 build)        measurement   \-      \-      \-      \-        \-    13,600 um2 (cells), 59%
P36  flow c4909f7, release 1.4 RTL  sign-off      +21.3   0.0     +2.7    0         0     12,887 um2 (cells), 57%
P37  flow cc2d1f5, release 1.4 RTL  sign-off      +17.7   0.0     -6.5    0         0     12,902 um2 (cells), 57%
P38  flow 701c68d, release 1.4 RTL  sign-off      +20.7   0.0     -31.8   0         0     12,773 um2 (cells), 56%
P39  flow e043f31, release 1.4 RTL  sign-off      +17.0   0.0     +0.09   0         0     12,773 um2 (cells), 56%
P40  commit 473caae, RTL 21956b0    sign-off      +6.4    0.0     -0.25   0         0     13,228 um2 (cells), 57%
P41  commit 0be75c0, RTL 21956b0    sign-off      +19.2   0.0     +5.7    0         0     13,231 um2 (cells), 58%
P42  commit 702b2ff, RTL 21956b0    sign-off      +31.9   0.0     +5.8    0         0     13,302 um2 (cells), 58%
P43  commit 41c4bae, RTL 21956b0    sign-off      +22.0   0.0     +6.9    0         0     13,255 um2 (cells), 58%
P44  commit 7c34a6a, RTL 21956b0    sign-off      +23.1   0.0     +7.2    0         0     13,255 um2 (cells), 58%
===  =============================  ============  ======  ======  ======  ========  ====  ========================

Records: ``p1_scan_enable.rst``, ``p2_first_placement.rst``, ``p3_clock_tree.rst``, ``p4_placement.rst``, ``p5_global_route.rst``, ``p6_scan_input_bound.rst`` (a clock-tree experiment on the database of P4, not in the table), ``p7_trial_route.rst``, ``p8_own_clock_tree.rst``, ``p9_route_signoff.rst``, ``p10_make_signoff.rst``, ``p11_eco.rst``, ``p12_eco_neighbours.rst``, ``p13_make_signoff_stop.rst``, ``p14_make_signoff.rst``, ``p15_eco_whole_route.rst`` (runs P15 to P18), ``p20_make_signoff.rst`` (runs P19 to P21), ``p22_release.rst`` (release 1.0), ``p23_make_signoff.rst`` (runs P23 and P24), ``p25_make_signoff.rst`` (runs P25 and P26), ``p26_release.rst`` (release 1.1), ``p27_make_signoff.rst`` (release 1.2), ``p28_upper_split.rst``, ``p29_base_rebuild.rst``,
``p30_eco_development.rst``, ``p31_lock_eco.rst``, ``p32_lock_eco.rst``, ``p33_release.rst`` (release 1.3),
``p35_release_1_3_power.rst``, ``p36_one_pass.rst``, ``p37_p38_one_pass.rst`` (runs P37 and P38, and the hold ECO trials on P38's block), ``p39_hold_eco.rst``. Runs P8 and P9 used 10 and 12 threads for detailed routing, and runs P10 to P14 and P19 to P28 used 8 threads for every stage and 12 for routing. Their slacks at global route are from global-route parasitics, and those of P9, P10 and P14 from ``signoff run`` on the extracted layout (setup at SS, hold at FF). The DRC column of P10 and P14 counts the markers that the sign-off deck judges. The figures of P11 and P12 are the ECO's own, on the SPEF of P10, and their DRC column is the router's count when it stopped. The figures of P13 are the global-route estimate at the end of its global-route hook, and those of P16 the ECO's own before it was stopped in routing. P15, P17 and P18 are from ``signoff run`` on the ECO's result, and those of P20, P22, P23, P24, P25 and P26 from ``signoff run`` after the ECO stage of their own ``make signoff``. Run P26 ran the ECO and every later stage again in a copy of P25's build. The figures of P27 are from ``signoff run`` inside its own ``make signoff`` from a clean checkout, and those of P28 the global-route estimate at the end of its global-route hook, where it was stopped. The figures of P21 are the global-route estimate at the end of its global-route hook. The figures
of P29 are from ``signoff run`` inside its own ``make signoff`` from a clean checkout. P30 placed the
lock ECO on a copy of P27's final database and was judged by the equivalence and frozen checks
only. The row of P31 is its second attempt, whose router was stopped after twelve iterations with
2,666 markers; its first attempt (744ae6e) stopped at 7,618 and is in its record. The row of P32
is its sixth step, the lock ECO at commit 2cd5b67 on a copy of P29's build, with the figures of
``signoff run signoff/amo_eco.toml --record`` on its result (SIGNOFF PASS, 29 checks); its
diagnosis steps and the attempt before the slew repair are in its record. The figures of P33 are from
``signoff run signoff/amo_eco.toml`` inside its own ``make signoff`` from a clean checkout, on the
ECO block of release 1.3; its base block gave the figures of P29 again (+23.8, +7.8 ps).
P35 built nothing: it measured release 1.3's final block (power, gating, hold buffers and clock
trees), and its row gives that block's cell area. The figures of P36 are from ``signoff run
signoff/amo.toml`` inside its own ``make signoff`` (SIGNOFF FAIL on ``ir`` and ``record``), a
development run of the one-pass flow on 8 threads and 12 for routing, restarted three times as its
record gives. The figures of P37 and P38 are from ``signoff run signoff/amo.toml`` inside their own
``make signoff`` from clean checkouts, run side by side on 8 threads and 12 for routing (SIGNOFF
FAIL on hold at FF in both, and on IR drop in P37). The figures of P39 are from ``signoff run
signoff/amo.toml`` inside its own ``make signoff`` from a clean checkout (SIGNOFF PASS), whose clone
was moved to the commit of its hold ECO stage before that stage began, as its record gives. The figures of P40 are from
``signoff run signoff/amo.toml`` inside its own ``make signoff`` from a clean checkout (SIGNOFF FAIL
on hold at FF and on the record), whose clone was moved on before its hold ECO stage, as its record
gives. The figures of P41 are from ``signoff run signoff/amo.toml`` inside its own ``make signoff``
from a clean checkout (SIGNOFF FAIL on port skew, a stale pending row and the record), whose clone was
moved to commit 0be75c0 during its route stage, as its record gives. The figures of P42 are from
``signoff run signoff/amo.toml`` inside its own ``make signoff`` from a clean checkout (SIGNOFF FAIL
on a stale pending row and the record, with the own clock-slew check failing), whose clone was moved
to commit 702b2ff before its tree stage, as its record (``p42_clock_tree_reach.rst``) gives. The figures of P43 are from
``signoff run signoff/amo.toml`` inside its own ``make signoff`` from a clean checkout (SIGNOFF FAIL
on the slew of two data pins and the record), whose clock scripts were replaced by those of commit
41c4bae before its tree stage, as its record (``p43_clock_slew.rst``) gives. The figures of P44 are
from ``signoff run signoff/amo.toml`` inside its own ``make signoff`` (SIGNOFF OPEN on the record
alone), which ran the hold ECO and every later stage again in a copy of P43's build, and its record
(``p44_slew_steps.rst``) gives the run with ``--record`` that followed and a second ``make signoff``
at commit d260e78 (SIGNOFF PASS).
