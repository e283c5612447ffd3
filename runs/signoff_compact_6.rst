.. ============================================================================
.. signoff_compact_6.rst : whole sign-off run SC6 of the release 1.2.2 derivative
.. ============================================================================

=======================================
Run record: compact sign-off run SC6
=======================================

1 Run
=====

SC6 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
in a clean checkout of commit c12eaf7 beside the project's folder, on the
build machine (15 cores, 47 GB) on 25 December 2026. The layout stages were
first built in that checkout, from an empty build folder, at commit 211aee3
by ``make compact-eco compact-views`` (15:55 to 16:15; run GC10); commit
c12eaf7 adds only the derivative's views that this build made, and the
target then found the layout up to date. The sign-off run took from 16:21
to 17:20 (58 minutes with eight jobs).

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list under its ``tool:`` reason, and frozen, levels, faults and
record had nothing to judge. The derivative is therefore not signed off,
for the mutant row alone. The six committed views equalled those that the
run built, and the lock check passed.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 318 s
   PASS  antenna      1 of 1 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  grid         7 of 7 items passed, 576 s
   PASS  placement    4 of 4 items passed, 650 s
   PASS  parasitics   3 of 3 items passed, 908 s
   PASS  electrical   19 of 19 items passed, 909 s
   PASS  slack        45 of 45 items passed, 927 s
   PASS  corners      12 of 12 items passed, 968 s
   PASS  exceptions   3 of 3 items passed, 1347 s
   PASS  constrained  19 of 19 items passed, 1348 s
   PASS  clocks       16 of 16 items passed, 1348 s
   PASS  sdc          23 of 23 items passed, 1348 s
   PASS  macros       11 of 11 items passed, 1362 s
   PASS  power        4 of 4 items passed, 1470 s
   PASS  gatesim      24 of 24 items passed, 1937 s
   PASS  ir           2 of 2 items passed, 1951 s
   PASS  routing      6 of 6 items passed, 2086 s
   OPEN  mutants      1 of 2 items passed, 2296 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 2327 s
   PASS  rtl          7 of 7 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 3468 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 123.13 mW on the workload
(clock tree 23.41, sequential 12.84, combinational 20.84, macros 66.04;
goal 140 mW), setup +0.241 ns and hold +0.137 ns, IR drop 0.081% on VPWR
(1.45 mV) and 0.072% on VGND, core_clk skew 0.455 ns and port skew
0.131 ns at ss_100C_1v60, clock pin slew 137.1 ps at the typical corner,
cell area 1,401,860 um2 and wire length 8,783,600 um. Against release
1.2.1's run SC5 the power rose by 0.41 mW (122.72 mW), setup fell by
0.014 ns and hold by 0.010 ns. SC5's record gives no power groups, so the
share of the 656 new delay cells in that rise was not separated.

3 Own checks of the same layout
===============================

All passed, in the same ``make signoff-compact``:

* layer RC correlation with the block's table: median per-net error 8.19%,
  7.40%, 9.96% and 8.18% on met1 to met4 (limit 10%), total -0.93%
  (limit 5%);
* stage margins: worst slack 1.290, 0.948 and 0.239 ns against 1.000,
  0.750 and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 5.643 to 6.099 ns at the slow corner, mean
  5.805 ns, skew 0.456 ns (target 0.40 ns, missed), and 0.181 ns at the
  fast corner;
* scan shift through all eight chains, the reset X check, the floorplan
  check (1,140 of 1,140 clock gates with ``scan_en`` on the test enable),
  the mutant proofs (3 of 3 entries as expected) and the corner order of
  the rebuilt timing models.

The scan shift and the floorplan check read the detailed-placement layout
(``8_detail_place.v`` with its stitch report, and ``8_detail_place.def``),
not the final one. The clock tree and ECO stages change the scan-enable
trees and the scan data pins after that stage, so no check of this run
shifted a chain of the delivered netlist or traced a clock gate's test
enable in the delivered DEF. Equivalence holds ``scan_en`` and
``scan_mode`` at 0 and sees none of these connections.
