.. ============================================================================
.. signoff_17.rst : whole sign-off run SO17 of the release 1.3.1 block
.. ============================================================================

==============================
Run record: sign-off run SO17
==============================

1 Run
=====

SO17 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in a
clean checkout beside the project's folder, on the build machine (15
cores, 47 GB) on 26 December 2026. The checkout was made at commit b0d35ad
(the flow of release 1.3.1), where ``make eco views`` built the layout from
an empty build folder (run G37: 10:24 to 10:53; its final DEF equals trial
run G36's byte for byte). It was then brought to commit 12e1c88, which
commits the block's views from that build and takes the block's two
``target:`` rows off the pending list; no layout stage's inputs changed, so
``make signoff`` rebuilt nothing and ran sign-off from 10:54 to 11:46
(52 minutes), alone on the machine but for the derivative's layout runs.

SO17 ended **SIGNOFF OPEN**: 29 checks passed, size was open on the pending
list, and frozen, levels, faults and record had nothing to judge. The
block is therefore not signed off, for the size row alone, as in release
1.3. The six committed views equalled those that the run built.

2 Sign-off report
=================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 19 s
           fail cells: 90322 cells (at most 55500), buffers and ties aside; 37000 planned
   PASS  bench        16 of 16 items passed, 64 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  placement    4 of 4 items passed, 254 s
   PASS  antenna      1 of 1 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  crossings    6 of 6 items passed, 452 s
   PASS  electrical   19 of 19 items passed, 964 s
   PASS  parasitics   3 of 3 items passed, 966 s
   PASS  slack        45 of 45 items passed, 969 s
   PASS  corners      12 of 12 items passed, 969 s
   PASS  grid         7 of 7 items passed, 1027 s
   PASS  power        4 of 4 items passed, 1193 s
   PASS  exceptions   3 of 3 items passed, 1261 s
   PASS  clocks       16 of 16 items passed, 1261 s
   PASS  constrained  19 of 19 items passed, 1261 s
   PASS  sdc          23 of 23 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1393 s
   PASS  gatesim      24 of 24 items passed, 1410 s
   PASS  macros       11 of 11 items passed, 1445 s
   PASS  lvs          11 of 11 items passed, 1713 s
   PASS  routing      6 of 6 items passed, 1734 s
   PASS  rtl          7 of 7 items passed, 1738 s
   PASS  mutants      2 of 2 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2864 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: size; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 125.68 mW on the workload
(clock tree 24.97, sequential 12.77, combinational 21.90, macros 66.04;
goal 140 mW), setup +1.030 ns and hold +0.166 ns, IR drop 0.080% on VPWR
(1.44 mV) and 0.072% on VGND, port skew 0.077 ns at ss_100C_1v60, clock
pin slew 132.0 ps at the typical corner, cell area 1,453,710 um2, wire
length 8,825,820 um and 91,036 cells as sign-off counts them. Against
release 1.3's run SO16 the power fell by 2.82 mW (128.50 mW): 2.97 mW less
in combinational logic, as the wires are 14% shorter at the density of
0.50, and 0.27 mW more in the clock tree; setup rose by 0.161 ns and hold
by 0.021 ns, and the cell area fell by 14,380 um2.

The mutant check passed with the figures of SO16: 27 of 30 and 18 of 20
caught, the check's own proof replacing 22 and 27 and the control draw's
93 and 96, and 2, 5, 21, 92 and 109 surviving.

3 Own checks of the same layout
===============================

``make signoff`` at commit 12e1c88 runs the project's own checks after
sign-off in a row, and the first of them stopped it:

* layer RC correlation: **failed** on met4, with a median per-net error of
  10.28% against the 10% limit (4,463 nets, bias -0.29%); met1 to met3
  7.51%, 7.90% and 9.03%, total -0.89% (limit 5%). The layer RC table was
  fitted on run P1 and was not refitted (``doc/flow.rst``, Section 4.2).

The others were then run by hand on the same layout and build folder, as
the target gives them, and all passed:

* stage margins: worst slack 1.148, 1.212 and 1.028 ns against 1.000,
  0.750 and 0.000 ns placed, after the tree and routed;
* clock report and its targets: core_clk 4.768 to 5.063 ns at the slow
  corner, mean 4.882 ns, skew 0.295 ns, and 0.176 ns at the fast corner;
  ``clock-targets: PASS, 2 of 2 met`` (0.40 and 5.381 ns);
* the floorplan and scan check of the final DEF: 1,759 of 1,759 clock
  gates with ``scan_en`` on the test enable, eight chains of 87 and 2,335
  or 2,336 flip-flops;
* scan shift of the final netlist through those eight chains (8 of 8
  pass), the reset X check, the mutant proofs (3 of 3 entries as expected)
  and the corner order of the rebuilt timing models (164 arcs ordered).

Commit ddb100d makes the target run every own check whatever the ones
before it gave, and fail at the end.

4 Not checked
=============

The block's workload power was not broken down by unit for this layout.
The layer RC table was not refitted, so the correlation check stays
failed on met4.
