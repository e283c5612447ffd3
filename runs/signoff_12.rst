.. ============================================================================
.. signoff_12.rst : whole sign-off run SO12 of the release 1.2.1 block
.. ============================================================================

===============================
Run record: sign-off run SO12
===============================

1 Run
=====

SO12 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in a
clean checkout of commit 2f516f7 beside the project's folder, on the build
machine (15 cores, 47 GB) on 25 December 2026. Commit 2f516f7 is SO11's
commit 63dea21 with the pending row of release 1.2's 13 slew pins removed
and records added. The layout stages were first built in that checkout,
from an empty build folder, by ``make eco views`` (10:52 to 11:21); the
target then found them up to date but for the ECO stage, which it ran
again, with the final stage after it, to the same bytes (the ECO stage's
input sum is first taken before the final stage's extraction exists). Its
final DEF equalled run G21's byte for byte. The sign-off run took from
11:38 to 12:36 (58 minutes with eight jobs); the whole target, 11:21 to
12:37.

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list under its ``tool:`` reason, and frozen, levels, faults and
record had nothing to judge. The block is therefore not signed off, for
the mutant row alone. The electrical check found no pin over a limit in
any mode or corner. The power goal passed at 122.07 mW (goal 140 mW;
release 1.0 175.46 mW), setup and hold passed in every mode and corner
(+0.345 ns at ss_100C_1v60, +0.148 ns at ff_n40C_1v95), DRC found no marker
and LVS passed, the six committed views equalled those that the run built,
and the lock check passed against the specification's limits.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  antenna      1 of 1 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  crossings    6 of 6 items passed, 388 s
   PASS  grid         7 of 7 items passed, 863 s
   PASS  placement    4 of 4 items passed, 1060 s
   PASS  electrical   19 of 19 items passed, 1308 s
   PASS  parasitics   3 of 3 items passed, 1310 s
   PASS  slack        45 of 45 items passed, 1314 s
   PASS  corners      12 of 12 items passed, 1314 s
   PASS  power        4 of 4 items passed, 1425 s
   PASS  gatesim      24 of 24 items passed, 1484 s
   PASS  macros       11 of 11 items passed, 1525 s
   PASS  ir           2 of 2 items passed, 1649 s
   PASS  exceptions   3 of 3 items passed, 1713 s
   PASS  clocks       16 of 16 items passed, 1714 s
   PASS  constrained  19 of 19 items passed, 1714 s
   PASS  sdc          23 of 23 items passed, 1714 s
   PASS  lvs          11 of 11 items passed, 2009 s
   PASS  routing      6 of 6 items passed, 2074 s
   OPEN  mutants      1 of 2 items passed, 2144 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 2250 s
   PASS  drc          3 of 3 items passed, 3448 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` include: power 122.07 mW
(clock tree 21.92, sequential 12.84, combinational 21.26, macros 66.04),
IR drop 0.080% (1.44 mV), 0 DRC markers and 0 router violations, 0.144 ns
of port skew on core_clk at ss_100C_1v60, clock pin slew 131.5 ps at the
typical corner and 90,944 cells as sign-off counts them. Against SO10, the
cell area rose by 110 um2 (1,400,530 against 1,400,420 um2), the six
resized drivers, and every other recorded figure is the same to its last
digit but setup slack (+0.34491 against +0.3448 ns) and wire length
(8,924,630 against 8,924,640 um).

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
  check (1,140 of 1,140 clock gates with ``scan_en`` on the test enable),
  the mutant proofs (5 and 27 equivalent, the kept change found different,
  2, 21 and 22 still without an answer) and the corner order of the rebuilt
  timing models.
