.. ============================================================================
.. signoff_8.rst : whole sign-off run SO8, release 1.0
.. ============================================================================

==============================
Run record: sign-off run SO8
==============================

1 Run
=====

SO8 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` from a
clean checkout of commit 53d6dcb, release 1.0, in a folder beside the
project's own so that the lock check had the locked limits to compare, on
the build machine (15 cores, 47 GB) with an empty home folder, on 24
December 2026. Since run SO7 only the README, the release notes and the
record of the mutant check changed; the design, the flow and the
configuration are those of SO7.

``make signoff`` took 68 minutes, from 10:16 to 11:24. The layout stages to
``14_eco_final`` took 13 minutes in all, and the sign-off run took most of
the rest (its drc check ended 3,202 s after the start, against 2,627 s in SO7).

It ended **SIGNOFF OPEN**: 29 checks passed, mutants is open on the pending
list, and frozen, levels, faults and record had nothing to judge. The block
is therefore not signed off, and release 1.0 is a release of a block that
is not signed off. The ``runs/signoff.csv`` that it wrote with ``--record``
is equal to the committed one of SO6 and SO7, and every figure below is
SO7's again.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  crossings    6 of 6 items passed, 396 s
   PASS  antenna      1 of 1 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  macros       11 of 11 items passed, 1094 s
   OPEN  mutants      1 of 2 items passed, 1128 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: 25 of 30 caught (83.3%, bar 85%). The check replaces a mutant only when ...]
   PASS  power        4 of 4 items passed, 1229 s
   PASS  electrical   19 of 19 items passed, 1288 s
   PASS  parasitics   3 of 3 items passed, 1290 s
   PASS  slack        45 of 45 items passed, 1294 s
   PASS  corners      12 of 12 items passed, 1297 s
   PASS  placement    4 of 4 items passed, 1305 s
   PASS  exceptions   3 of 3 items passed, 1612 s
   PASS  constrained  19 of 19 items passed, 1613 s
   PASS  clocks       16 of 16 items passed, 1613 s
   PASS  sdc          23 of 23 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1718 s
   PASS  routing      6 of 6 items passed, 1766 s
   PASS  rtl          7 of 7 items passed, 1803 s
   PASS  lvs          11 of 11 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 3202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

Figures of the report: setup slack +0.918 ns (func, ss_100C_1v60), hold
slack +0.160 ns (ff_n40C_1v95), clock-pin slew 120.9 ps at tt_025C_1v80,
port skew 0.466 ns, IR drop 0.080%, power 175.5 mW, 107,067 cells in
synthesis, 25 of 30 mutants and 18 of 20 in control logic caught.

3 Own checks of the same run
============================

All passed: layer RC correlation (median per-net error 6.65%, 6.46%,
7.67% and 7.62% on met1 to met4, total +1.25%), stage margins (worst slack
1.463, 1.170 and 0.917 ns against 1.000, 0.750 and 0 ns), the clock report
(core_clk slow 4.915 to 5.723 ns, skew 0.807 ns), the scan shift of all
eight chains, the reset X check, the floorplan check (utilization 0.5045),
and the mutant proofs (27 and 5 equivalent, the changed output different,
21, 22 and 2 open and not run).
