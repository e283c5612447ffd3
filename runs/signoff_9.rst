.. ============================================================================
.. signoff_9.rst : whole sign-off run SO9 of the block on the release 1.1 flow
.. ============================================================================

==============================
Run record: sign-off run SO9
==============================

1 Run
=====

SO9 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` from a
clean checkout of commit 976da0a, in a folder beside the locked limits,
with an empty home folder, on the build machine (15 cores, 47 GB), from
23:01 on 24 December to 00:09 on 25 December 2026 (68 minutes; the layout
stages to ``14_eco_final`` took 12 minutes and the sign-off run's drc check
ended 3,221 s after its start). It is the block's whole run on the flow of
release 1.1, after the shared changes that the compact derivative needed
(the make includes that take the block's part as variables, and the ECO
margins that a block may set; Flow, Section 8), and with the new own check
of the timing models' corner order in ``make signoff``.

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list, and frozen, levels, faults and record had nothing to judge.
The block is therefore not signed off. The ``runs/signoff.csv`` that it
wrote with ``--record`` equalled the committed one (``git status`` showed
no change), so every figure of SO8, release 1.0, came out again: setup
slack +0.918 ns (func, ss_100C_1v60), hold slack +0.160 ns (ff_n40C_1v95),
die area 6,200,134 um2, power 175.5 mW, IR drop 0.080%, 0 DRC markers and
0 router violations. The rebuilt check found the six committed views of
``views/`` equal to those that the run built.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  antenna      1 of 1 items passed, 313 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  grid         7 of 7 items passed, 839 s
   PASS  crossings    6 of 6 items passed, 843 s
   PASS  placement    4 of 4 items passed, 854 s
   OPEN  mutants      1 of 2 items passed, 993 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  macros       11 of 11 items passed, 1116 s
   PASS  power        4 of 4 items passed, 1124 s
   PASS  electrical   19 of 19 items passed, 1298 s
   PASS  parasitics   3 of 3 items passed, 1303 s
   PASS  slack        45 of 45 items passed, 1305 s
   PASS  corners      12 of 12 items passed, 1307 s
   PASS  exceptions   3 of 3 items passed, 1631 s
   PASS  constrained  19 of 19 items passed, 1632 s
   PASS  clocks       16 of 16 items passed, 1632 s
   PASS  sdc          23 of 23 items passed, 1632 s
   PASS  rtl          7 of 7 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 1688 s
   PASS  lvs          11 of 11 items passed, 1878 s
   PASS  routing      6 of 6 items passed, 1932 s
   PASS  drc          3 of 3 items passed, 3221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

3 Own checks of the same run
============================

All passed, with the figures of SO8: layer RC correlation (median per-net
error 6.65%, 6.46%, 7.67% and 7.62% on met1 to met4, total +1.25%), stage
margins (worst slack 1.463, 1.170 and 0.917 ns against 1.000, 0.750 and
0 ns), the clock report (core_clk slow 4.915 to 5.723 ns, skew 0.807 ns),
the scan shift of all eight chains, the reset X check, the floorplan check
(utilization 0.5045) and the mutant proofs (3 of 3 entries as expected).
The corner-order check of the timing models, new in this run, printed:

.. code-block:: text

   view-corners: PASS 164 clock-to-output arcs ordered ff < tt < ss; smallest slow/fast ratio 2.77 at scan_out[1] (early) cell_fall, 2.4028 ns against 6.6628 ns
