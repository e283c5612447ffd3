.. ============================================================================
.. signoff_18.rst : whole sign-off run SO18 of the block, layout G39
.. ============================================================================

==============================
Run record: sign-off run SO18
==============================

1 Run
=====

SO18 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8`` in a
clean checkout beside the project's folder, on the build machine (15
cores, 47 GB) on 26 December 2026. The checkout was made at commit 7d77d90,
where ``make eco`` built layout G39 from an empty build folder
(``runs/layout_rc_clock.rst``), and brought to commit d6ee435, which
commits the views of G39 and the derivative's GC20 and the pending list;
no layout stage's inputs changed, so ``make signoff`` rebuilt nothing and
ran sign-off from 15:47 to 17:05 (78 minutes, beside layout runs).

SO18 ended **SIGNOFF FAIL**. The rebuilt root chain of the clock tree
(cts.tcl) had named its two inner nets as its cells, ``core_clk_chain_1``
and ``core_clk_chain_2``. Verilog keeps nets and cells apart, but the
synthesis tool that sign-off runs on the final netlist refused the
netlist ("Cannot add cell ``\core_clk_chain_1`` because a signal with the
same name was already created"), so rtl, structure, crossings, equiv,
gatesim, power and ir could not run, and goals had no power figure; and
SPEF, which maps the names of nets and cells alike, left both nets' nodes
open, so parasitics failed at all three corners. Commit c2d4426 names the
nets ``core_clk_chain_N_net``; the layout with it, G40, is run SO19's
(``runs/signoff_19.rst``). The record that SO18 wrote was not committed.

2 Sign-off report
=================

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   OPEN  size         1 of 2 items passed, 22 s
   ERROR rtl          0 of 1 items passed, 44 s
   ERROR structure    0 of 1 items passed, 44 s
   ERROR crossings    0 of 1 items passed, 44 s
   ERROR equiv        0 of 1 items passed, 44 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  antenna      1 of 1 items passed, 273 s
   PASS  macros       11 of 11 items passed, 548 s
   ERROR gatesim      12 of 13 items passed, 556 s
   ERROR power        0 of 1 items passed, 655 s
   ERROR ir           0 of 1 items passed, 655 s
   PASS  electrical   19 of 19 items passed, 730 s
   FAIL  parasitics   0 of 3 items passed, 736 s
   PASS  slack        45 of 45 items passed, 738 s
   PASS  corners      12 of 12 items passed, 738 s
   PASS  exceptions   3 of 3 items passed, 1243 s
   PASS  clocks       16 of 16 items passed, 1245 s
   PASS  constrained  19 of 19 items passed, 1245 s
   PASS  sdc          23 of 23 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  routing      6 of 6 items passed, 2278 s
   PASS  lvs          11 of 11 items passed, 2319 s
   PASS  drc          3 of 3 items passed, 4438 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arbroath_sic (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, goals; open: size; not applicable: frozen, levels, faults, record

The checks that ran passed, the size check stayed open on its pending row,
and slack passed in 45 of 45 items, with the two chain nets' parasitics
missing or partial.
