.. ============================================================================
.. signoff_13.rst : whole sign-off run SO13, release 1.2.1 on a new machine
.. ============================================================================

===============================
Run record: sign-off run SO13
===============================

1 Run
=====

SO13 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in a
clean checkout of commit 55f3d12 beside the project's folder, on 25
December 2026, on a build machine of the same kind (15 cores, 47 GB) that
had replaced the one of runs SO12 and SC5 and held none of their build
folders. Commit 55f3d12 is release 1.2.1 with the layout make include's
fix for the ECO stage's input sum (the stage now waits for the final
stage's extraction); no design, flow script, setting or view differs. The
whole target, from an empty build folder, took from 13:56 to 15:25 (89
minutes): the layout and views 31 minutes, with the ECO stage run once,
and the sign-off run 55 minutes with eight jobs.

It is the check that ``make`` rebuilds release 1.2.1 from committed files
alone on a new machine: the six hand-off views that it built equalled the
committed ones (sign-off's rebuilt check, 6 of 6), and every figure below
equals run SO12's. It is also the mutant check's ``tool:`` row tried again
with the same signoff 1.6d: the same 25 of 30 caught and the same five
survivors.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  crossings    6 of 6 items passed, 327 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  antenna      1 of 1 items passed, 656 s
   PASS  macros       11 of 11 items passed, 1106 s
   PASS  electrical   19 of 19 items passed, 1377 s
   PASS  parasitics   3 of 3 items passed, 1377 s
   PASS  slack        45 of 45 items passed, 1381 s
   PASS  corners      12 of 12 items passed, 1382 s
   PASS  gatesim      24 of 24 items passed, 1685 s
   PASS  power        4 of 4 items passed, 1742 s
   PASS  exceptions   3 of 3 items passed, 1808 s
   PASS  clocks       16 of 16 items passed, 1808 s
   PASS  constrained  19 of 19 items passed, 1808 s
   PASS  sdc          23 of 23 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 1889 s
   PASS  lvs          11 of 11 items passed, 2105 s
   PASS  routing      6 of 6 items passed, 2152 s
   OPEN  mutants      1 of 2 items passed, 2167 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2266 s
   PASS  drc          3 of 3 items passed, 3502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The recorded figures equal SO12's to the last digit: power 122.07 mW,
setup +0.34491 ns, hold +0.14834 ns, 90,944 cells, cell area 1.4005e+06 um2
as written, 88,759 timed endpoints.

3 Own checks of the same layout
===============================

All passed, in the same ``make signoff``, with SO12's figures: layer RC
correlation 7.11%, 6.99%, 7.86% and 9.59% on met1 to met4, total -2.92%;
stage margins 1.356, 1.027 and 0.345 ns; clock report 4.827 to 5.439 ns,
skew 0.612 ns at the slow corner; scan shift through all eight chains,
the reset X check, the floorplan check, the mutant proofs (5 and 27
equivalent, the kept change found different, 2, 21 and 22 without an
answer) and the models' corner order.

The compact derivative was rebuilt on the same machine from a clean
checkout of the same commit (``make compact-eco compact-views``, 20
minutes); its six views equalled the committed ones byte for byte. Its
sign-off run was not repeated, since the next layout change followed.
