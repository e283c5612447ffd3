.. ============================================================================
.. signoff_14.rst : whole sign-off run SO14 of the release 1.2.2 block
.. ============================================================================

===============================
Run record: sign-off run SO14
===============================

1 Run
=====

SO14 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in a
clean checkout of commit 5048d1d beside the project's folder, on the build
machine (15 cores, 47 GB) on 25 December 2026. The layout stages were first
built in that checkout, from an empty build folder, at commit 211aee3 by
``make eco views`` (15:55 to 16:43; run G24, whose final DEF equals run
G23's byte for byte); commit 5048d1d adds only the block's views that this
build made, and the target then found the layout up to date but rebuilt
the three timing models, to the same bytes. The sign-off run took from
17:03 to about 18:09 (66 minutes with eight jobs, beside the derivative's
DRC and a workload power report).

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list under its ``tool:`` reason, and frozen, levels, faults and
record had nothing to judge. The block is therefore not signed off, for the
mutant row alone. The six committed views equalled those that the run
built, and the lock check passed.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 311 s
   PASS  placement    4 of 4 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  antenna      1 of 1 items passed, 490 s
   PASS  crossings    6 of 6 items passed, 1148 s
   PASS  electrical   19 of 19 items passed, 1508 s
   PASS  parasitics   3 of 3 items passed, 1512 s
   PASS  slack        45 of 45 items passed, 1519 s
   PASS  corners      12 of 12 items passed, 1522 s
   PASS  macros       11 of 11 items passed, 1534 s
   PASS  power        4 of 4 items passed, 1541 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  ir           2 of 2 items passed, 2005 s
   PASS  exceptions   3 of 3 items passed, 2156 s
   PASS  clocks       16 of 16 items passed, 2157 s
   PASS  constrained  19 of 19 items passed, 2158 s
   PASS  sdc          23 of 23 items passed, 2158 s
   PASS  rtl          7 of 7 items passed, 2392 s
   PASS  routing      6 of 6 items passed, 2532 s
   OPEN  mutants      1 of 2 items passed, 2627 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 2760 s
   PASS  drc          3 of 3 items passed, 3980 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 122.51 mW on the workload
(clock tree 22.29, sequential 12.85, combinational 21.33, macros 66.04;
goal 140 mW), setup +0.504 ns and hold +0.140 ns, IR drop 0.080% on VPWR
(1.44 mV) and 0.072% on VGND, core_clk skew 0.365 ns and port skew
0.094 ns at ss_100C_1v60, clock pin slew 131.3 ps at the typical corner,
cell area 1,406,018 um2, wire length 8,940,843 um and 90,944 cells as
sign-off counts them. Against release 1.2.1's runs SO12 and SO13 the power
rose by 0.44 mW (122.07 mW), setup rose by 0.159 ns, hold fell by 0.008 ns,
the port skew fell from 0.144 to 0.094 ns and the cell area rose by
5,488 um2.

3 Own checks of the same layout
===============================

All passed, in the same ``make signoff``:

* layer RC correlation: median per-net error 7.12%, 7.08%, 7.89% and 9.59%
  on met1 to met4 (limit 10%), total -3.03% (limit 5%);
* stage margins: worst slack 1.356, 1.027 and 0.502 ns against 1.000, 0.750
  and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 4.907 to 5.271 ns at the slow corner, mean
  5.021 ns, skew 0.364 ns (target 0.40 ns, met), and 0.149 ns at the fast
  corner;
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
