.. ============================================================================
.. signoff_19.rst : whole sign-off run SO19 of the release 1.3.2 block
.. ============================================================================

==============================
Run record: sign-off run SO19
==============================

1 Run
=====

SO19 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in a
clean checkout beside the project's folder, on the build machine (15
cores, 47 GB) on 26 December 2026. The checkout was made at commit c2d4426
(the chain's nets named apart from its cells), where ``make eco`` built
layout G40 from an empty build folder (16:41 to 17:14; its final DEF
equals G39's but for the two nets' names), and brought to commit 8f0f5fe,
which changes only the pending list; the block's views of commit 2f075b4
equalled those built from G40 by ``make views-update``. No layout
stage's inputs changed, so ``make signoff`` rebuilt nothing and ran
sign-off from 17:18 to 18:29 (71 minutes, the first 25 beside a CI run
and the derivative's layout), then the project's own checks.

SO19 ended **SIGNOFF OPEN**: 29 checks passed, size was open on the
pending list, and frozen, levels, faults and record had nothing to judge.
The block is therefore not signed off, for the size row alone, as in
releases 1.3 and 1.3.1. The six committed views equalled those that the
run built.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   OPEN  size         1 of 2 items passed, 34 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  structure    7 of 7 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  grid         7 of 7 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 506 s
   PASS  antenna      1 of 1 items passed, 650 s
   PASS  crossings    6 of 6 items passed, 768 s
   PASS  placement    4 of 4 items passed, 1068 s
   PASS  macros       11 of 11 items passed, 1109 s
   PASS  electrical   19 of 19 items passed, 1598 s
   PASS  parasitics   3 of 3 items passed, 1604 s
   PASS  slack        45 of 45 items passed, 1616 s
   PASS  corners      12 of 12 items passed, 1632 s
   PASS  power        4 of 4 items passed, 1717 s
   PASS  gatesim      24 of 24 items passed, 1820 s
   PASS  ir           2 of 2 items passed, 1961 s
   PASS  exceptions   3 of 3 items passed, 2060 s
   PASS  clocks       16 of 16 items passed, 2060 s
   PASS  constrained  19 of 19 items passed, 2061 s
   PASS  sdc          23 of 23 items passed, 2061 s
   PASS  rtl          7 of 7 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 2564 s
   PASS  routing      6 of 6 items passed, 2738 s
   PASS  lvs          11 of 11 items passed, 2974 s
   PASS  drc          3 of 3 items passed, 4256 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: size; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 125.21 mW on the workload
(clock tree 24.91, sequential 12.83, combinational 21.43, macros 66.04;
goal 140 mW), setup +1.232 ns and hold +0.160 ns, IR drop 0.080% on VPWR (1.44 mV)
and 0.072% on VGND, port skew 0.090 ns at ss_100C_1v60, clock
pin slew 121.0 ps at the typical corner (limit 150 ps), cell area
1,441,027 um2 and wire length 8,722,663 um.
Against release 1.3.1's run SO17 the power fell by 0.47 mW (125.68 mW),
setup rose by 0.201 ns and hold fell by 0.006 ns, the clock pin slew fell
from 132.0 to 121.0 ps and the port skew rose from 0.077 to 0.090 ns
(sign-off's limit holds it; the check passed).

The mutant check passed with SO17's figures: 27 of 30 and 18 of 20
caught, and 2, 5, 21, 92 and 109 surviving.

3 Own checks of the same layout
===============================

``make signoff`` at commit 8f0f5fe ran every own check after sign-off, and
each passed:

.. code-block:: text

   layer       nets    median      bias   limit  result
   met1       15928     7.27%    +2.89%     10%  pass
   met2       13652     7.71%    +5.71%     10%  pass
   met3       11659     8.97%    +6.78%     10%  pass
   met4        4270     9.71%    +3.81%     10%  pass
   total     138764    +4.43%                5%  pass
   estimate 1819.700 pF, extraction 1742.455 pF

   stage                     margin    worst  result
   placement                  1.000    1.556  pass
   after the clock tree       0.750    1.327  pass
   routed and extracted       0.000    1.232  pass

   clock-targets: core_clk slow skew 0.396 ns against 0.400 ns: met
   clock-targets: core_clk slow mean insertion delay 4.680 ns against 5.381 ns: met
   clock-targets: PASS, 2 of 2 met

* the layer RC correlation above (before, run SO17: met4 10.28%, failed);
* the clock report: core_clk 4.524 to 4.920 ns at the slow corner, mean
  4.680 ns, skew 0.396 ns, and 0.131 ns at the fast corner;
* the floorplan and scan check of the final DEF: 1,773 of 1,773 clock
  gates with ``scan_en`` on the test enable, eight chains of 87 and 2,335
  or 2,336 flip-flops;
* scan shift of the final netlist through those eight chains (8 of 8
  pass), the reset X check, the mutant proofs (3 of 3 entries as expected)
  and the corner order of the rebuilt timing models (164 arcs ordered).

4 Not checked
=============

The block's workload power was not broken down by unit for this layout.
The skew is 4 ps under its target; no margin against a later change of
the tree is left.
