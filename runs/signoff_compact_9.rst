.. ============================================================================
.. signoff_compact_9.rst : whole sign-off run SC9 of the release 1.3.2 derivative
.. ============================================================================

==============================
Run record: sign-off run SC9
==============================

1 Run
=====

SC9 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
in a clean checkout beside the project's folder, on the build machine (15
cores, 47 GB) on 26 December 2026. The checkout was made at commit
c2d4426, where ``make compact-eco`` built layout GC22 from an empty build
folder (16:41 to 17:24; its final DEF equals GC21's but for the chain's two
net names), and brought to commit 1404d0c, which commits the derivative's
timing models built from GC22 by ``make compact-views-update``. No layout
stage's inputs changed, so the target rebuilt nothing and ran sign-off
from 18:33 to 19:26 (53 minutes, alone on the machine), then the
project's own checks.

SC9 ended **SIGNOFF OPEN**: 29 checks passed, size was open on the
pending list, and frozen, levels, faults and record had nothing to judge.
The derivative is therefore not signed off, for the size row alone. The
six committed views equalled those that the run built.

2 Sign-off report
=================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  crossings    6 of 6 items passed, 257 s
   PASS  placement    4 of 4 items passed, 260 s
   PASS  antenna      1 of 1 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  macros       11 of 11 items passed, 634 s
   PASS  electrical   19 of 19 items passed, 907 s
   PASS  parasitics   3 of 3 items passed, 909 s
   PASS  slack        45 of 45 items passed, 910 s
   PASS  corners      12 of 12 items passed, 911 s
   PASS  power        4 of 4 items passed, 938 s
   PASS  exceptions   3 of 3 items passed, 1351 s
   PASS  clocks       16 of 16 items passed, 1352 s
   PASS  constrained  19 of 19 items passed, 1352 s
   PASS  sdc          23 of 23 items passed, 1352 s
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  gatesim      24 of 24 items passed, 1652 s
   PASS  routing      6 of 6 items passed, 1716 s
   PASS  lvs          11 of 11 items passed, 1789 s
   PASS  mutants      2 of 2 items passed, 2011 s
   PASS  rtl          7 of 7 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 3141 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: size; not applicable: frozen, levels, faults, record

The figures that the run gave include: power 122.94 mW on the workload
(clock tree 22.96, sequential 12.78, combinational 21.16, macros 66.04;
goal 140 mW), setup +1.013 ns and hold +0.165 ns, IR drop 0.081% on VPWR
and 0.072% on VGND, port skew 0.113 ns at ss_100C_1v60, clock
pin slew 125.0 ps at the typical corner (limit 150 ps), cell area
1,424,770 um2 and wire length 8,063,758 um.
Against release 1.3.1's run SC8 the power rose by 0.35 mW (122.59 mW),
setup fell by 0.002 ns and hold rose by 0.022 ns, the clock pin slew fell
from 131.0 to 125.0 ps and the port skew rose from 0.076 to 0.113 ns
(sign-off's clocks check passed).

The mutant check passed with SC8's figures: 27 of 30 and 18 of 20
caught, and 2, 5, 21, 92 and 109 surviving.

3 Own checks of the same layout
===============================

``make signoff-compact`` at commit 1404d0c ran every own check after
sign-off, and each passed:

.. code-block:: text

   layer       nets    median      bias   limit  result
   met1       14727     7.20%    -2.39%     10%  pass
   met2       12140     6.56%    +3.02%     10%  pass
   met3       10591     9.08%    -0.45%     10%  pass
   met4        5373     7.55%    +2.58%     10%  pass
   
   total     142233    +0.12%                5%  pass
   estimate 1677.197 pF, extraction 1675.185 pF

   stage                     margin    worst  result
   placement                  1.000    1.295  pass
   after the clock tree       0.750    1.280  pass
   routed and extracted       0.000    1.012  pass

   clock-targets: core_clk slow skew 0.321 ns against 0.400 ns: met
   clock-targets: core_clk slow mean insertion delay 4.996 ns against 5.035 ns: met
   clock-targets: PASS, 2 of 2 met

* the layer RC correlation above (before, run SC8: met3 10.16%, failed);
* the clock report: core_clk 4.880 to 5.202 ns at the slow corner, mean
  4.996 ns, skew 0.321 ns, and 0.163 ns at the fast corner (before, GC18:
  mean 5.193 ns, missed);
* the floorplan and scan check of the final DEF: 1,775 of 1,775 clock gates with ``scan_en`` on the test
  enable, eight chains of 87 and 2,335 or 2,336 flip-flops;
* scan shift of the final netlist through those eight chains (8 of 8
  pass), the reset X check, the mutant proofs (3 of 3 entries as expected)
  and the corner order of the rebuilt timing models (164 arcs ordered).

4 Not checked
=============

The derivative's workload power was not broken down by unit.
