.. ============================================================================
.. signoff_compact_2.rst : sign-off run SC2 of the compact derivative, release 1.1
.. ============================================================================

=====================================================
Run record: sign-off run SC2, compact derivative
=====================================================

1 Run
=====

SC2 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
from a clean checkout of commit 9efad1b, beside the locked limits, with an
empty home folder, on the build machine (15 cores, 47 GB) on 24 December
2026. Since run SC1 the derivative's ECO margins changed (the run record of
SC1 gives why). Its layout equalled run C9 byte for byte (final DEF). The
release commit of release 1.1 changes documents and records only, so its
``make signoff-compact`` rebuilds this layout.

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list, and frozen, levels, faults and record had nothing to judge.
The derivative is therefore not signed off. The rows of
``arbroath_sic_compact`` in ``runs/signoff.csv`` are this run's, and the
block's rows are unchanged.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  placement    4 of 4 items passed, 488 s
   PASS  grid         7 of 7 items passed, 745 s
   PASS  parasitics   3 of 3 items passed, 776 s
   PASS  electrical   19 of 19 items passed, 778 s
   PASS  slack        45 of 45 items passed, 786 s
   PASS  corners      12 of 12 items passed, 792 s
   PASS  crossings    6 of 6 items passed, 800 s
   PASS  antenna      1 of 1 items passed, 811 s
   PASS  gatesim      24 of 24 items passed, 832 s
   PASS  macros       11 of 11 items passed, 880 s
   PASS  power        4 of 4 items passed, 923 s
   PASS  exceptions   3 of 3 items passed, 1059 s
   PASS  constrained  19 of 19 items passed, 1059 s
   PASS  clocks       16 of 16 items passed, 1060 s
   PASS  sdc          23 of 23 items passed, 1060 s
   PASS  ir           2 of 2 items passed, 1077 s
   OPEN  mutants      1 of 2 items passed, 1316 s
   PASS  routing      6 of 6 items passed, 1481 s
   PASS  lvs          11 of 11 items passed, 1710 s
   PASS  rtl          7 of 7 items passed, 1752 s
   PASS  drc          3 of 3 items passed, 2775 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, 

3 Figures
=========

The following table gives the figures of the run beside those of the
block's run SO8.

================================= ======================= =======================
Figure                            SC2                     SO8 (block)
================================= ======================= =======================
die area                          4,984,455 um2           6,200,134 um2
setup, hold                       +0.139, +0.139 ns       +0.918, +0.160 ns
power on the workload             171.4 mW                175.5 mW
IR drop, VPWR and VGND            0.081%, 0.072%          0.080%, 0.072%
core_clk mean arrival at ss       5.035 ns                5.381 ns
port skew, core_clk at ss         0.278 ns                0.466 ns
clock-pin slew at tt_025C_1v80    117.1 ps                120.9 ps
================================= ======================= =======================

4 Own checks of the same run
============================

The following table gives the project's own checks on the layout of SC2.

================================= =============================================
Check                             Result
================================= =============================================
layer RC correlation              met1 7.12%, met2 6.79%, met3 8.99%, met4
                                  7.10% median per-net error, total +0.13%:
                                  pass with the block's table unchanged
stage margins                     placed 1.296, tree 0.885, routed 0.138 ns:
                                  pass
clock report                      core_clk slow 4.834 to 5.366 ns (skew
                                  0.532 ns)
scan shift                        8 of 8 chains pass
reset X check                     every control output known
floorplan check                   pass, the derivative's outline and 57%
mutant proofs                     3 of 3 entries as expected
================================= =============================================

``make signoff-compact`` took 60 minutes and exited 0. The mutant check gave
the block's figures again, 25 of 30 with the same five survivors.
