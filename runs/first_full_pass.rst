.. ============================================================================
.. first_full_pass.rst : first pass to GDS and the layer RC fit
.. ============================================================================

=================================================
Run record: first pass to GDS and layer RC fit
=================================================

1 Run
=====

The first pass took the 16-lane netlist of the first synthesis (142,064
cells) from floorplan to GDS in 17 minutes on four threads, with the placer's
built-in layer RC. It had no setup repair at placement and no global-route
overflow check yet. The table gives its figures at ss_100C_1v60.

==================== ========= ==========
Stage                WNS (ns)  TNS (ns)
==================== ========= ==========
placed               -2.09     .
clock tree           -0.59     .
routed, extracted    -1.83     -1,276
==================== ========= ==========

Detailed routing left 0 violations and 0 antenna violations. The worst routed
paths were the canceller's cluster sums (about -1.57 ns), and reset recovery
into the channel estimator failed at every stage. The core_clk tree had
2.25 ns of skew at the slow corner, because one lane's gated branch arrived at
7.52 ns against a 5.6 ns mean.

2 Layer RC table
================

The layer RC table was fitted to sign-off's own slow-corner extraction of this
routed block, 77,753 nets (``scripts/fit_layer_rc.py``, written to
``flow/layer_rc.tcl``). A fit to the router's own extraction missed met1 by
13.0% against sign-off's, so the fit uses sign-off's. The table gives the
fitted values.

======== ====================== ======================
Layer    Resistance (ohm/um)    Capacitance (aF/um)
======== ====================== ======================
met1     1.683                  192.2
met2     1.673                  189.7
met3     0.231                  248.3
met4     0.231                  224.0
======== ====================== ======================

Fitted via resistances are 9.48 (mcon), 4.75 (via), 3.51 (via2) and 3.57 ohm
(via3). The resistances lie above the sheet values and via3 is poorly
determined, so the resistance part of the fit is an estimate.

3 Correlation record
====================

The correlation script compares, on the same routed block, each net's
estimated wire capacitance with the extracted one. The table gives the result
against the specification's limits.

======== ======= ==================== =======
Layer    Nets    Median error         Limit
======== ======= ==================== =======
met1     21,885  5.87%                10%
met2     17,470  5.60%                10%
met3     16,717  7.17%                10%
met4     4,969   7.18%                10%
total    .       -2.26%               5%
======== ======= ==================== =======

Both results hold on this block. The record was made on the 16-lane netlist;
it has not yet been repeated on the 12-lane netlist of the final layout.

4 What followed
===============

With the fitted table the placed and tree estimates moved by about 1.2 ns to
what extraction later found (-1.37 ns placed, -1.55 ns after the tree), and
the global route overflowed on 19,854 gcell edges once the overflow check
stopped on any. The lane count, RTL size, setup repair at placement, the reset
tree and the channel widths that followed are in ``first_synthesis.rst`` and
``layout_closure.rst``.
