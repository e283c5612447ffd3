.. ============================================================================
.. signoff_10.rst : whole sign-off run SO10 of the release 1.2 block
.. ============================================================================

===============================
Run record: sign-off run SO10
===============================

1 Run
=====

SO10 was ``make signoff SIGNOFF_FLAGS=--record`` (four sign-off jobs) from
a clean checkout of commit 436e97f, with an empty build folder, on the
build machine (15 cores, 47 GB), from 06:22 to 07:42 on 25 December 2026
(80 minutes; the layout stages to ``14_eco_final`` took 18 minutes). The
checkout lay outside the project's folder, so the lock check had nothing
to compare; ``signoff lock`` in the project's folder gave LOCK PASS on the
same configuration. Its final DEF equalled run G20's byte for byte.

It ended **SIGNOFF FAIL**: 27 checks passed, electrical failed, mutants was
open on the pending list, and lock, frozen, levels, faults and record had
nothing to judge. The block is not signed off. The power goal passed at
122.07 mW (goal 140 mW; release 1.0 175.46 mW), setup and hold passed in
every mode and corner (+0.345 ns at ss_100C_1v60, +0.148 ns at
ff_n40C_1v95), and the six committed views equalled those that the run
built. The electrical check found 13 pins over the 0.75 ns slew limit at
the slow corner in both modes, which the flow's own electrical report of
the final stage lists too; they are now a row of ``signoff/pending``.

2 Sign-off report
=================

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  crossings    6 of 6 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  placement    4 of 4 items passed, 465 s
   PASS  antenna      1 of 1 items passed, 486 s
   FAIL  electrical   17 of 19 items passed, 904 s
           fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew81647/A 1.267 ns (at most 0.75), load_slew81646/X 1.192 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 13 pins over; worst load_slew81647/A 1.267 ns (at most 0.75), load_slew81646/X 1.192 ns (at most 0.75)
   PASS  parasitics   3 of 3 items passed, 906 s
   PASS  corners      12 of 12 items passed, 908 s
   PASS  slack        45 of 45 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 1508 s
   PASS  constrained  19 of 19 items passed, 1508 s
   PASS  clocks       16 of 16 items passed, 1508 s
   PASS  sdc          23 of 23 items passed, 1508 s
   PASS  lvs          11 of 11 items passed, 1666 s
   PASS  power        4 of 4 items passed, 1720 s
   PASS  macros       11 of 11 items passed, 1913 s
   PASS  ir           2 of 2 items passed, 2049 s
   PASS  rtl          7 of 7 items passed, 2380 s
   PASS  drc          3 of 3 items passed, 2515 s
   PASS  routing      6 of 6 items passed, 2859 s
   PASS  gatesim      24 of 24 items passed, 3164 s
   OPEN  mutants      1 of 2 items passed, 3543 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arbroath_sic (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: lock, frozen, levels, faults, record

The figures that it wrote to ``runs/signoff.csv`` include: power 122.07 mW
(clock tree 21.92, sequential 12.85, combinational 21.26, macros 66.04),
IR drop 0.080% (1.44 mV), 0 DRC markers and 0 router violations, core_clk
mean arrival 4.99 ns at ss_100C_1v60 with 0.144 ns of port skew, clock pin
slew 131.5 ps at the typical corner, 90,944 cells as sign-off counts them,
and 49.6% of the core in cells and macros after layout.

3 Own checks of the same layout
===============================

The own checks of ``make signoff`` stopped at the first, the layer RC
correlation, whose DEF reader did not know the TAPER keyword that the
trunk nets' non-default rule writes beside their pins (``unknown via or
keyword``). The reader was mended, and the correlation and the checks after
it were run on the same checkout's layout and extraction straight after the
run.

All passed:

* layer RC correlation: median per-net error 7.11%, 6.99%, 7.86% and 9.59%
  on met1 to met4 (limit 10%), total -2.92% (limit 5%); met4 is the layer
  nearest its limit;
* stage margins: worst slack 1.356, 1.027 and 0.345 ns against 1.000, 0.750
  and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 4.827 to 5.439 ns at the slow corner, mean 4.991 ns,
  skew 0.612 ns, and 0.225 ns at the fast corner;
* scan shift through all eight chains, the reset X check, the floorplan
  check (the released core, 47.7% of it in cells and macros, and 1,140 of
  1,140 clock gates with ``scan_en`` on the test enable), the mutant proofs
  (5 and 27 equivalent, the kept change found different, 2, 21 and 22 still
  without an answer) and the corner order of the rebuilt timing models.
