.. ============================================================================
.. signoff_compact_8.rst : whole sign-off run SC8 of the release 1.3.1 derivative
.. ============================================================================

==============================
Run record: sign-off run SC8
==============================

1 Run
=====

SC8 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
in a clean checkout beside the project's folder, on the build machine (15
cores, 47 GB) on 26 December 2026. The layout was first built in that
checkout at commit c329c9d (the derivative at a density of 0.60) by ``make
compact-eco compact-views``, from an empty build folder (run GC18, 10:52 to
11:15; its final DEF equals trial run GC17's byte for byte). The checkout
was then brought to commit dc28534, which commits the derivative's views
from that build and changes its pending rows; the target found the layout
up to date and ran sign-off from 11:47 to 12:31 (44 minutes with eight
jobs), after the block's SO17 had ended.

It ended **SIGNOFF OPEN**: 29 checks passed, size was open on the pending
list, and frozen, levels, faults and record had nothing to judge. The
derivative is therefore not signed off, for the size row alone, as in
release 1.3. The six committed views equalled those that the run built.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 20 s
           fail cells: 90322 cells (at most 55500), buffers and ties aside; 37000 planned
   PASS  bench        16 of 16 items passed, 60 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  placement    4 of 4 items passed, 224 s
   PASS  crossings    6 of 6 items passed, 232 s
   PASS  antenna      1 of 1 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 664 s
   PASS  electrical   19 of 19 items passed, 664 s
   PASS  slack        45 of 45 items passed, 672 s
   PASS  corners      12 of 12 items passed, 675 s
   PASS  macros       11 of 11 items passed, 794 s
   PASS  exceptions   3 of 3 items passed, 1059 s
   PASS  constrained  19 of 19 items passed, 1060 s
   PASS  clocks       16 of 16 items passed, 1060 s
   PASS  sdc          23 of 23 items passed, 1060 s
   PASS  power        4 of 4 items passed, 1327 s
   PASS  gatesim      24 of 24 items passed, 1365 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  lvs          11 of 11 items passed, 1505 s
   PASS  routing      6 of 6 items passed, 1531 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  rtl          7 of 7 items passed, 1905 s
   PASS  drc          3 of 3 items passed, 2547 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: size; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 122.59 mW on the workload
(clock tree 22.81, sequential 12.91, combinational 20.83, macros 66.05;
goal 140 mW), setup +1.015 ns and hold +0.143 ns, IR drop 0.081% on VPWR
(1.45 mV) and 0.072% on VGND, port skew 0.076 ns at ss_100C_1v60, clock
pin slew 131.0 ps at the typical corner (limit 150 ps), cell area
1,412,280 um2, wire length 7,955,520 um and 91,036 cells as sign-off
counts them. Against release 1.3's run SC7 the power rose by 0.64 mW
(121.95 mW), 0.86 mW of it in the clock tree; setup rose by 0.473 ns and
hold by 0.022 ns, the port skew fell from 0.139 to 0.076 ns and the clock
pin slew from 148.6 to 131.0 ps.

The mutant check passed with SC7's figures: 27 of 30 and 18 of 20 caught,
the check's own proof replacing 22 and 27 and the control draw's 93 and
96, and 2, 5, 21, 92 and 109 surviving.

3 Own checks of the same layout
===============================

As in SO17, ``make signoff-compact`` at commit dc28534 stopped at the
first own check, which failed:

* layer RC correlation with the block's table: **failed** on met3, with a
  median per-net error of 10.16% against the 10% limit (10,562 nets, bias
  -4.54%); met1, met2 and met4 8.11%, 6.87% and 7.44%, total -3.44%
  (limit 5%).

The others were then run by hand on the same layout and build folder, as
the target gives them:

* stage margins: worst slack 1.503, 1.351 and 1.013 ns against 1.000,
  0.750 and 0.000 ns placed, after the tree and routed (pass);
* clock report and its targets: core_clk 5.072 to 5.415 ns at the slow
  corner, mean 5.193 ns, skew 0.344 ns, and 0.166 ns at the fast corner;
  ``clock-targets: FAIL, 1 of 2 missed``: the skew meets 0.40 ns, the
  mean misses 5.035 ns (a ``target:`` row of the pending list);
* the floorplan and scan check of the final DEF: 1,770 of 1,770 clock
  gates with ``scan_en`` on the test enable, eight chains of 87 and 2,335
  or 2,336 flip-flops (pass);
* scan shift of the final netlist through those eight chains (8 of 8
  pass), the reset X check, the mutant proofs (3 of 3 entries as expected)
  and the corner order of the rebuilt timing models (164 arcs ordered):
  all pass.

4 Not checked
=============

The derivative's workload power was not broken down by unit. The layer RC
table was not refitted, so the correlation check stays failed on met3.
