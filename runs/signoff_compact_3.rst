.. ============================================================================
.. signoff_compact_3.rst : sign-off run SC3 of the compact derivative, release 1.1
.. ============================================================================

=====================================================
Run record: sign-off run SC3, compact derivative
=====================================================

1 Run
=====

SC3 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
from a clean checkout of commit a4f0de2, the release commit of release 1.1,
in a folder beside the locked limits, with an empty home folder, on the
build machine (15 cores, 47 GB), from 21:53 to 23:00 on 24 December 2026
(66 minutes; the layout stages to ``14_eco_final`` took 13 minutes and the
sign-off run's drc check ended 3,104 s after its start). Since run SC2 only
documents and records changed; the design, the flow and the configuration
are those of SC2 (commit 9efad1b).

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list, and frozen, levels, faults and record had nothing to judge.
The derivative is therefore not signed off. The ``runs/signoff.csv`` that it
wrote with ``--record`` equalled the committed one (``git status`` showed no
change), so every figure of SC2 came out again, among them: die area
4,984,455 um2, setup and hold +0.139 and +0.139 ns, IR drop 0.081%, power
171.4 mW, 0 DRC markers, 0 router violations and core_clk's mean arrival
5.035 ns at the slow corner with a skew of 0.533 ns. The rebuilt check
found the six committed views of ``views/compact`` equal to those that the
run built.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  placement    4 of 4 items passed, 310 s
   PASS  crossings    6 of 6 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  grid         7 of 7 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 718 s
   PASS  electrical   19 of 19 items passed, 719 s
   PASS  slack        45 of 45 items passed, 725 s
   PASS  macros       11 of 11 items passed, 834 s
   PASS  corners      12 of 12 items passed, 835 s
   PASS  antenna      1 of 1 items passed, 908 s
   PASS  power        4 of 4 items passed, 1031 s
   PASS  exceptions   3 of 3 items passed, 1150 s
   PASS  constrained  19 of 19 items passed, 1151 s
   PASS  clocks       16 of 16 items passed, 1151 s
   PASS  sdc          23 of 23 items passed, 1151 s
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  routing      6 of 6 items passed, 1615 s
   OPEN  mutants      1 of 2 items passed, 1667 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 1890 s
   PASS  rtl          7 of 7 items passed, 1975 s
   PASS  drc          3 of 3 items passed, 3104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

3 Own checks of the same run
============================

.. code-block:: text

   layer       nets    median      bias   limit  result
   met1       18755     7.12%    +0.39%     10%  pass
   met2       15782     6.79%    +2.45%     10%  pass
   met3       12132     8.99%    +1.20%     10%  pass
   met4        4662     7.10%    +3.62%     10%  pass
   total     157713    +0.13%                5%  pass

   stage                     margin    worst  result
   placement                  1.000    1.296  pass
   after the clock tree       0.750    0.885  pass
   routed and extracted       0.000    0.138  pass

   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16334     4.834     5.035     5.366     0.532
   core_clk   fast     16334     1.789     1.872     2.020     0.230
   pclk       slow        87     1.292     1.299     1.306     0.015
   pclk       fast        87     0.497     0.500     0.504     0.007

   scan_shift: 8 of 8 chains pass
   xprop: every control output known from 2 edges after each reset (1558 core and 509 APB samples to 20797 ns)
   check_floorplan: core 2616.48 x 1868.64 um, utilization 0.6190
   check_floorplan: PASS build/compact/pnr/8_detail_place.def
   mutant-proofs: 3 of 3 entries as expected

The release commit's ``make signoff`` did not yet run the corner-order
check of the timing models, which came later; that check passed on the
committed models of ``views/compact``, which the rebuilt check found equal
to those of this run.
