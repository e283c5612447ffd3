.. ============================================================================
.. signoff_compact_5.rst : whole sign-off run SC5 of the release 1.2.1 derivative
.. ============================================================================

=======================================
Run record: sign-off run SC5
=======================================

1 Run
=====

SC5 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
in the same clean checkout of commit 2f516f7 as run SO12, on the build
machine (15 cores, 47 GB) on 25 December 2026. Its layout stages had been
built in that checkout, from an empty build folder, by ``make compact-eco
compact-views`` (11:11 to 11:37), which ran the ECO stage twice to the same
bytes (the ECO stage's input sum is first taken before the final stage's
extraction exists); the target found them up to date. The routed slew
check of the ECO stage found no pin over the limit and changed nothing, and
the final DEF equalled run GC8's, the release 1.2 layout, byte for byte.
The sign-off run took from 12:34 to 13:19 (45 minutes with eight jobs),
from 12:34 to 12:37 beside the end of SO12's DRC check.

It ended **SIGNOFF OPEN**: 29 checks passed, mutants was open on the
pending list under the block's ``tool:`` reason, and frozen, levels, faults
and record had nothing to judge. The derivative is therefore not signed
off, for the block's reason alone. The recorded figures equal run SC4's:
power 122.72 mW (goal 140 mW; release 1.1 171.4 mW), setup and hold passed
in every mode and corner (+0.255 ns at ss_100C_1v60, +0.147 ns at
ff_n40C_1v95), the electrical check found no pin over a limit, IR drop was
0.081% (1.45 mV), DRC found no marker and LVS passed, the six committed
views of ``views/compact`` equalled those that the run built, and the lock
check passed against the specification's limits. Sign-off's clock figures
were 0.177 ns of port skew at the slow corner and 135.1 ps of clock pin
slew at the typical corner.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  placement    4 of 4 items passed, 284 s
   PASS  crossings    6 of 6 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  electrical   19 of 19 items passed, 633 s
   PASS  slack        45 of 45 items passed, 638 s
   PASS  corners      12 of 12 items passed, 641 s
   PASS  macros       11 of 11 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 855 s
   PASS  constrained  19 of 19 items passed, 865 s
   PASS  clocks       16 of 16 items passed, 865 s
   PASS  sdc          23 of 23 items passed, 866 s
   PASS  power        4 of 4 items passed, 1178 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  routing      6 of 6 items passed, 1608 s
   PASS  lvs          11 of 11 items passed, 1641 s
   PASS  gatesim      24 of 24 items passed, 1649 s
   PASS  rtl          7 of 7 items passed, 1832 s
   OPEN  mutants      1 of 2 items passed, 1845 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arbroath_sic_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

3 Own checks of the same layout
===============================

All passed, in the same ``make signoff-compact``:

* layer RC correlation with the block's table: median per-net error 8.24%,
  7.43%, 9.95% and 8.14% on met1 to met4 (limit 10%), total -0.92% (limit
  5%); met3 is the layer nearest its limit;
* stage margins: worst slack 1.290, 0.948 and 0.254 ns against 1.000, 0.750
  and 0.000 ns placed, after the tree and routed;
* clock report: core_clk 5.576 to 6.249 ns at the slow corner, mean 5.780 ns,
  skew 0.673 ns, and 0.207 ns at the fast corner;
* scan shift through all eight chains, the reset X check, the floorplan
  check (1,140 of 1,140 clock gates with ``scan_en`` on the test enable),
  the mutant proofs and the corner order of the rebuilt timing models.
