.. ============================================================================
.. compact_floorplan.rst : outlines of the compact derivative
.. ============================================================================

=========================================
Run record: compact derivative floorplans
=========================================

1 Runs
======

Runs C1 to C7 laid out the block's netlist (107,073 cells, RTL frozen at
commit 0d8ce3f, synthesized again in ``build/compact`` to the same bytes) in
the derivative's outline of 2,636.72 x 1,890.40 um (4,984,456 um2 of die,
57% utilization at the floorplan) with ``make VARIANT=compact``, from the
working tree of commit db9aa3c and its successors, on the build machine
(15 cores, 47 GB) on 24 December 2026. Placement ran on four threads and the
router on four, as in the block's runs, and two runs went side by side. Each
outline was judged at global placement and global route with the congestion
map, the placement picture coloured by unit and the worst paths, and taken
to the routed ECO stage only when it routed globally with no overflow.

The table gives the worst setup slack (ns) of each stage at ss_100C_1v60
against the stage margins (1.00 ns placed, 0.75 ns after the tree), the
global-route overflow in gcell edges and the routed figures after the ECO
stage.

===== ============================================ ======= ======= ========= ========== ================ =========
Run   Change                                       Placed  Tree    Global    Overflow   Routed setup,    Wire (m)
                                                                   route                hold
===== ============================================ ======= ======= ========= ========== ================ =========
C1    block arrangement at 57%                     0.837   1.351   .         2,309      .                15.65
C2    antenna rows at the edges, channel 894 um    1.082   1.142   0.271     0          0.799, 0.117     12.45
C3    C2, column gap 60 um, west channel 45 um     1.590   1.359   0.046     0          0.795, 0.126     11.82
C4a   C2, met4 offset, south pins and clock east   -0.020  0.016   .         21         .                12.89
C4b   C3, met4 offset, south pins and clock east   1.010   0.950   -1.590    0          .                .
C5    C2, met4 offset 6.9 um                       1.296   0.885   -0.415    0          0.137, 0.139     12.25
C6    C5, clock pin alone east                     0.961   0.991   -0.266    0          0.375, 0.126     .
C7    C5, region for the covariance registers      -0.632  1.285   .         16,764     .                15.49
C8    C5, ECO electrical margin 40%                1.296   0.885   -0.415    0          0.138, 0.139     12.25
C9    C8, ECO antenna margin 10%                   1.296   0.885   -0.415    0          0.138, 0.139     12.25
===== ============================================ ======= ======= ========= ========== ================ =========

The block's own layout at global route (release 1.0, the same flow) has
12.96 m of wire and no overflow, with 8% of the die above what detailed
routing can fill. C1 had 41% of the die there and C5 12.6%.

2 The block's arrangement (C1)
==============================

With the block's channels in the smaller die the placer had 10% of room over
the cells at its density of 0.5, so every channel filled, the dead end of the
central channel west of the lane array among them. Global routing ended with
2,688 tracks over on 2,309 gcell edges, the tightest gcell at (82.8, 1,338.6)
um in the west channel at 303%, and the router's own finding:

.. code-block:: text

   [WARNING GRT-1285] 1570 nets must cross the edge of the area from (0.0, 807.3) to
   (600.3, 1393.8) um, but at these settings the router counts 1521 tracks across it

Placement also missed its margin (+0.837 ns), and the setup repair stopped
with the tool's note that further steps gained less than they cost.

3 Antenna rows at the core edges (C2, C3)
=========================================

Moving the antenna rows to the south and north edges opened the channel
between their read ports to 894 um, and the lanes, estimator and canceller
moved into it beside the read ports. Wire fell to 12.45 m, below the block's,
and global routing had no overflow. C3 narrowed the column gap to its least
60 um and the west channel to 45 um, with the same result and 0.5 ns more
slack at placement. Both routed with no violation.

The floorplan check of C2 found the met5 straps 0.92 um inside the keep-out,
at the end of a VGND met4 strap 0.68 um west of it. The met4 offset of the
derivative became 6.9 um, which every later run has. C2's tree had 26 levels
and 6.54 to 7.11 ns of latency at the slow corner, against C3's 16 levels
and 4.61 to 5.27 ns. The difference lay in delay buffers in series that the
tree builder placed to balance branches.

4 Pins and clock root (C4a, C4b, C6)
====================================

The review of the derivation found the south pins and ``core_clk`` under the
lower antenna row. Moving them over the lane column pulled the APB interface
and tables into the lane column: placement of C4a missed its margin by
0.02 ns on a covariance term and overflowed globally on 21 edges at the
west channel's north end, and C4b reached global route with -1.590 ns on
covariance terms after hold repair. Moving the clock root alone (C6) left
placement at +0.961 ns, under the 1.00 ns margin. The pins therefore keep
the block's spans.

5 A region for the covariance unit (C7)
=======================================

A region holding the 2,780 covariance registers in the northeast, from
(1,450, 1,100) to (2,426, 1,879.52) um, packed the unit against the corner of
the upper decision buffer. Global routing overflowed on 16,764 edges, up to
2,014% of capacity at (2,111.4, 1,021.2) um, and placement missed by
0.632 ns on a covariance register. The region was removed, and every unit
floats.

6 Result
========

C5 is the derivative's floorplan: the antenna rows at the core edges with the
block's column gap and west channel, and the met4 offset of 6.9 um. It meets
the placement and tree margins (+1.296 and +0.885 ns), routes globally with
no overflow (tightest gcell 129% at the column gap's south mouth) and routes
with no violation, at +0.137 ns of setup and +0.139 ns of hold after the ECO
stage. Its worst path is a covariance product into ``term11[13]``. C3 had
more slack after placement but its column gap is at the least width that
overflowed in the block's closure, and C2 and C3 were laid out before the
met4 offset, so neither was taken further. Nothing was left unchecked in
these runs beyond what the table marks with a dot.

7 ECO margins (C8, C9)
======================

The whole sign-off run of C5's layout (SC1, commit ea2d877) failed two items
that the flow's checks had passed or not stopped on: one pin of the
scan-enable tree at 0.767 ns of slew, on a buffer chain that the ECO added
and the router took round the upper antenna row, and one scan-chain net at
exactly the antenna rule's side-area ratio of 400 on met3. The run record
of SC1 gives both. The ECO's margins became settings that a block may set,
with the block's values unchanged: C8 aims the ECO's electrical repair 40%
under the limits (181 buffers on 107 nets, against 57 on 20), and C9 also
repairs every net within 10% of the antenna rules once (22 diodes and one
repeater). Both end at +0.138 ns of setup and +0.139 ns of hold. Sign-off's
antenna and electrical checks, run alone on C9's layout
(``signoff run --only antenna,electrical``), passed. C9 is the derivative's
final layout, which run SC2 rebuilds from a clean checkout.

