.. ============================================================================
.. signoff_compact_4.rst : whole sign-off run SC4 of the release 1.2 derivative
.. ============================================================================

=======================================
Run record: sign-off run SC4
=======================================

1 Run
=====

SC4 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
in the same clean checkout of commit 436e97f as run SO10, on the build
machine (15 cores, 47 GB) on 25 December 2026. Its layout stages had been
built in that checkout by ``make compact-eco`` while SO10 ran; the target
found them up to date but for the ECO stage, which it ran again to the same
bytes, and its final DEF equalled run GC8's. Its sign-off run started at
07:35, while SO10's last checks were still running, and ended at 08:18 (43 minutes with eight jobs).
The checkout lay outside the project's folder, so the lock check had
nothing to compare.

It ended **SIGNOFF OPEN**: 28 checks passed, mutants was open on the
pending list under the block's ``tool:`` reason, and lock, frozen, levels,
faults and record had nothing to judge. The derivative is therefore not
signed off, for the block's reason alone. The power goal passed at
122.72 mW (goal 140 mW; release 1.1 171.4 mW), setup and hold passed in
every mode and corner (+0.255 ns at ss_100C_1v60, +0.147 ns at
ff_n40C_1v95), the electrical check found no pin over a limit, IR drop was
0.081% on VPWR and 0.072% on VGND, DRC found no marker and LVS passed, and
the six committed views of ``views/compact`` equalled those that the run
built. Sign-off counted 61.3% of the core in cells and macros after layout,
and its own clock figures were 5.78 ns of mean arrival and 0.674 ns of skew
at the slow corner, with 0.177 ns of port skew and 135 ps of clock pin slew
at the typical corner.

2 Sign-off report
=================

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  placement    4 of 4 items passed, 431 s
   PASS  crossings    6 of 6 items passed, 468 s
   PASS  macros       11 of 11 items passed, 598 s
   PASS  electrical   19 of 19 items passed, 745 s
   PASS  parasitics   3 of 3 items passed, 746 s
   PASS  slack        45 of 45 items passed, 748 s
   PASS  corners      12 of 12 items passed, 749 s
   PASS  power        4 of 4 items passed, 803 s
   PASS  exceptions   3 of 3 items passed, 1064 s
   PASS  clocks       16 of 16 items passed, 1064 s
   PASS  constrained  19 of 19 items passed, 1064 s
   PASS  sdc          23 of 23 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1216 s
   PASS  gatesim      24 of 24 items passed, 1265 s
   PASS  routing      6 of 6 items passed, 1290 s
   PASS  lvs          11 of 11 items passed, 1307 s
   OPEN  mutants      1 of 2 items passed, 1535 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  rtl          7 of 7 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 2280 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

3 Own checks of the same run
============================

All passed, in the same ``make`` run:

* layer RC correlation with the block's table: median per-net error 8.24%,
  7.43%, 9.95% and 8.14% on met1 to met4 (limit 10%), total -0.92% (limit
  5%); met3 lies 0.05 points under its limit;
* stage margins: worst slack 1.290, 0.948 and 0.254 ns against 1.000, 0.750
  and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 5.576 to 6.249 ns at the slow corner, mean
  5.780 ns, skew 0.673 ns, and 0.207 ns at the fast corner;
* scan shift through all eight chains, the reset X check, the floorplan
  check (the released core, 59.1% of it in cells and macros, and 1,140 of
  1,140 clock gates with ``scan_en`` on the test enable), the mutant proofs
  (5 and 27 equivalent, the kept change found different) and the corner
  order of the rebuilt timing models.
