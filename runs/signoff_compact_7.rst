.. ============================================================================
.. signoff_compact_7.rst : whole sign-off run SC7 of the release 1.3 derivative
.. ============================================================================

===============================
Run record: sign-off run SC7
===============================

1 Run
=====

SC7 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
in a clean checkout beside the project's folder, on the build machine (15
cores, 47 GB) on 26 December 2026. The layout was first built in that
checkout at commit 2b322d6 by ``make VARIANT=compact eco views``, from an
empty build folder (04:12 to 04:31). Its final DEF equals run GC12's byte
for byte. The checkout was then brought to commit 1788617, which changes
only the pending list and the tools' README, and the target found the
layout up to date, rebuilt the timing models to the same content, and ran
sign-off from 05:06 to 05:48 (42 minutes with eight jobs). The block's run
SO15 ran beside it until the kernel's out-of-memory killer ended SO15 at
about 05:29.

It ended **SIGNOFF OPEN**: 29 checks passed, size was open on the pending
list, and frozen, levels, faults and record had nothing to judge. The
derivative is therefore not signed off, for the size row alone. The six
committed views equalled those that the run built, and the lock check
passed with the limits file that plans 37,000 cells.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 25 s
           fail cells: 90322 cells (at most 55500), buffers and ties aside; 37000 planned
   PASS  bench        16 of 16 items passed, 80 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  crossings    6 of 6 items passed, 271 s
   PASS  placement    4 of 4 items passed, 301 s
   PASS  antenna      1 of 1 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  electrical   19 of 19 items passed, 801 s
   PASS  parasitics   3 of 3 items passed, 804 s
   PASS  slack        45 of 45 items passed, 811 s
   PASS  corners      12 of 12 items passed, 816 s
   PASS  macros       11 of 11 items passed, 886 s
   PASS  power        4 of 4 items passed, 998 s
   PASS  exceptions   3 of 3 items passed, 1089 s
   PASS  clocks       16 of 16 items passed, 1090 s
   PASS  constrained  19 of 19 items passed, 1090 s
   PASS  sdc          23 of 23 items passed, 1090 s
   PASS  gatesim      24 of 24 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1291 s
   PASS  routing      6 of 6 items passed, 1405 s
   PASS  lvs          11 of 11 items passed, 1661 s
   PASS  mutants      2 of 2 items passed, 1703 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1848 s
   PASS  drc          3 of 3 items passed, 2475 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: size; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 121.95 mW on the workload
(clock tree 21.95, sequential 12.89, combinational 21.07, macros 66.05;
goal 140 mW), setup +0.542 ns and hold +0.121 ns, IR drop 0.081% on VPWR
(1.45 mV) and 0.072% on VGND, port skew 0.139 ns at ss_100C_1v60, clock
pin slew 148.6 ps at the typical corner (limit 150 ps), cell area
1,420,500 um2, wire length 8,568,050 um and 91,036 cells as sign-off counts
them. Against release 1.2.2's run SC6 the power fell by 1.18 mW (123.13 mW),
setup rose by 0.301 ns, hold fell by 0.016 ns, the port skew rose from
0.131 to 0.139 ns and the clock pin slew rose from 137.1 to 148.6 ps,
within 1.5 ps of its limit.

The mutant check passed for the first time in either configuration. Its
draw of 30 mutants and of 20 in control logic is the block's, since the
RTL is. Its own proof replaced mutants 22 and 27 of the first draw and 93
and 96 of the second as equivalent, and the bench caught 27 of 30 and 18
of 20. Mutants 2, 5 and 21 and the control draw's 92 and 109 survive. The
pending list's ``tool:`` row under mutants, still present at commit
1788617's parent, had been removed in 1788617, so the check ran with no row.

3 Own checks of the same layout
===============================

All passed, in the same ``make signoff-compact``:

* layer RC correlation with the block's table: median per-net error 8.30%,
  7.64%, 9.94% and 8.18% on met1 to met4 (limit 10%), total -0.83%
  (limit 5%);
* stage margins: worst slack 1.521, 1.198 and 0.540 ns against 1.000,
  0.750 and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 4.923 to 5.468 ns at the slow corner, mean
  5.078 ns, skew 0.545 ns (target 0.40 ns, missed; mean target 5.035 ns,
  missed), and 0.216 ns at the fast corner;
* the floorplan and scan check of the final DEF: 1,141 of 1,141 clock
  gates with ``scan_en`` on the test enable, eight chains of 87 and 2,335
  or 2,336 flip-flops, which it wrote to
  ``reports/14_eco_final_scan_chains.rpt``;
* scan shift of the final netlist (``14_eco_final.v``) through those eight
  chains, the reset X check, the mutant proofs (3 of 3 entries as
  expected) and the corner order of the rebuilt timing models.

4 Not checked
=============

The derivative's workload power was not broken down by unit. The clock pin
slew at the typical corner passed within 1.5 ps of its limit, and no margin
for it was set in the flow.
