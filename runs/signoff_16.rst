.. ============================================================================
.. signoff_16.rst : whole sign-off runs SO15 and SO16 of the release 1.3 block
.. ============================================================================

=====================================
Run record: sign-off runs SO15, SO16
=====================================

1 Runs
======

SO15 and SO16 were ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_RUN_JOBS=8`` in one clean checkout of commit 2b322d6 beside the
project's folder, on the build machine (15 cores, 47 GB) on 26 December
2026. SO15 first built the layout from an empty build folder (04:12 to
04:27; its final DEF equals run G30's byte for byte) and the views, and
ran sign-off from about 04:27. At about 05:29, during drc, the kernel's
out-of-memory killer ended the sign-off process (15 GB), while the
derivative's run SC7 ran beside it. Every other check had passed, with
the figures of SO16 below, and the own checks that the target runs after
it passed too. SO16 repeated the target alone, from 05:52 to 06:48 (56
minutes), and found the layout and views up to date.

SO16 ended **SIGNOFF OPEN**: 29 checks passed, size was open on the pending
list, and frozen, levels, faults and record had nothing to judge. The block
is therefore not signed off, for the size row alone. The six committed
views equalled those that the run built, and the lock check passed with
the limits file that plans 37,000 cells. The checkout's pending list still
held the ``tool:`` row under mutants, under which nothing failed; the check
noted it, and commit 1788617 removed it.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   OPEN  size         1 of 2 items passed, 18 s
           fail cells: 90322 cells (at most 55500), buffers and ties aside; 37000 planned
   PASS  structure    7 of 7 items passed, 73 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  placement    4 of 4 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  antenna      1 of 1 items passed, 310 s
   PASS  crossings    6 of 6 items passed, 335 s
   PASS  electrical   19 of 19 items passed, 985 s
   PASS  parasitics   3 of 3 items passed, 992 s
   PASS  slack        45 of 45 items passed, 995 s
   PASS  corners      12 of 12 items passed, 995 s
   PASS  macros       11 of 11 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 1102 s
   PASS  power        4 of 4 items passed, 1168 s
   PASS  exceptions   3 of 3 items passed, 1280 s
   PASS  clocks       16 of 16 items passed, 1281 s
   PASS  constrained  19 of 19 items passed, 1281 s
   PASS  sdc          23 of 23 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1305 s
   PASS  rtl          7 of 7 items passed, 1650 s
   PASS  lvs          11 of 11 items passed, 1701 s
   PASS  mutants      2 of 2 items passed, 1738 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: nothing fails under the pending row arbroath_sic:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  routing      6 of 6 items passed, 1775 s
   PASS  drc          3 of 3 items passed, 3213 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: size; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 128.50 mW on the workload
(clock tree 24.70, sequential 12.89, combinational 24.87, macros 66.04;
goal 140 mW), setup +0.869 ns and hold +0.145 ns, IR drop 0.080% on VPWR
(1.44 mV) and 0.072% on VGND, port skew 0.115 ns at ss_100C_1v60, clock
pin slew 119.1 ps at the typical corner, cell area 1,468,090 um2, wire
length 10,302,400 um and 91,036 cells as sign-off counts them. Against
release 1.2.2's run SO14 the power rose by 5.99 mW (122.51 mW), 2.41 mW of
it in the clock tree and 3.54 mW in combinational logic, as the wires grew
by 15% at the lower placement density; setup rose by 0.365 ns and hold by
0.005 ns, and the cell area rose by 62,070 um2.

The mutant check passed for the first time. Its own proof replaced
mutants 22 and 27 of the first draw and 93 and 96 of the control draw as
equivalent, and the bench caught 27 of 30 and 18 of 20, all by the twelve
runs of ``design.json``. Mutants 2, 5 and 21 and the control draw's 92 and
109 survive. SO15 gave the same verdicts.

3 Own checks of the same layout
===============================

All passed, in both SO15's and SO16's ``make signoff``:

* layer RC correlation: median per-net error 7.10%, 6.99%, 8.81% and 9.42%
  on met1 to met4 (limit 10%), total +1.36% (limit 5%);
* stage margins: worst slack 1.312, 1.093 and 0.867 ns against 1.000,
  0.750 and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 5.561 to 6.020 ns at the slow corner, mean
  5.702 ns, skew 0.458 ns (target 0.40 ns, missed; mean target 5.381 ns,
  missed), and 0.196 ns at the fast corner;
* the floorplan and scan check of the final DEF: 1,141 of 1,141 clock
  gates with ``scan_en`` on the test enable, eight chains of 87 and 2,335
  or 2,336 flip-flops, which it wrote to
  ``reports/14_eco_final_scan_chains.rpt``;
* scan shift of the final netlist (``14_eco_final.v``) through those eight
  chains, the reset X check, the mutant proofs (3 of 3 entries as
  expected) and the corner order of the rebuilt timing models.

4 Not checked
=============

The block's workload power was not broken down by unit for this layout.
Two whole sign-off runs side by side exhausted the machine's memory once
(SO15); no memory limit was set for them.
