.. ============================================================================
.. signoff_11.rst : whole sign-off run SO11 of the block with the routed slew check
.. ============================================================================

===============================
Run record: sign-off run SO11
===============================

1 Run
=====

SO11 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` from a
clean checkout of commit 63dea21 beside the project's folder, with an empty
build folder, on the build machine (15 cores, 47 GB), from 10:00 to 11:21
on 25 December 2026 (81 minutes; the layout stages to ``14_eco_final``
took 25 minutes and the sign-off run 55). Commit 63dea21 adds the ECO
stage's slew check on the routed wires (``doc/flow.rst`` Section 9.3) and
the block's views rebuilt on it. Its final DEF equalled run G21's byte for
byte; the routed slew check resized the same six drivers and found no pin
over the limit in its second round.

It ended **SIGNOFF FAIL**: 28 checks passed, electrical failed, mutants was
open on the pending list, and frozen, levels, faults and record had
nothing to judge. The electrical check found no pin over a limit; its one
failed item is the pending list's own row for the 13 slew pins of run SO10,
which sign-off refuses once nothing fails under it ("remove the row"). The
row was removed in the next commit, and run SO12 is the block's run
without it. Every other figure is that of a passing block: the power goal
at 122.07 mW, setup and hold in every mode and corner (+0.345 ns at
ss_100C_1v60, +0.148 ns at ff_n40C_1v95), DRC, LVS, antennas and routing,
the six committed views equal to those built, and the lock check against
the specification's limits (LOCK PASS, as the checkout lay beside the
project's folder).

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  placement    4 of 4 items passed, 279 s
   PASS  crossings    6 of 6 items passed, 560 s
   PASS  antenna      1 of 1 items passed, 712 s
   FAIL  electrical   19 of 20 items passed, 980 s
           fail pending/slew/*: nothing fails under the pending row arbroath_sic:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 982 s
   PASS  slack        45 of 45 items passed, 987 s
   PASS  corners      12 of 12 items passed, 987 s
   PASS  power        4 of 4 items passed, 1045 s
   PASS  grid         7 of 7 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  macros       11 of 11 items passed, 1401 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  exceptions   3 of 3 items passed, 1516 s
   PASS  constrained  19 of 19 items passed, 1516 s
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  sdc          23 of 23 items passed, 1516 s
   PASS  routing      6 of 6 items passed, 1808 s
   PASS  lvs          11 of 11 items passed, 1870 s
   OPEN  mutants      1 of 2 items passed, 2016 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2238 s
   PASS  drc          3 of 3 items passed, 3249 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arbroath_sic (not signed off): 28 passed; failed: electrical; open: mutants; not applicable: frozen, levels, faults, record

3 Own checks of the same layout
===============================

All passed, in the same ``make signoff``:

* layer RC correlation: median per-net error 7.11%, 6.99%, 7.86% and 9.59%
  on met1 to met4 (limit 10%), total -2.92% (limit 5%);
* stage margins: worst slack 1.356, 1.027 and 0.345 ns against 1.000, 0.750
  and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 4.827 to 5.439 ns at the slow corner, mean 4.991 ns,
  skew 0.612 ns, and 0.225 ns at the fast corner;
* scan shift through all eight chains, the reset X check, the floorplan
  check, the mutant proofs (5 and 27 equivalent, the kept change found
  different, 2, 21 and 22 still without an answer) and the corner order of
  the rebuilt timing models.
