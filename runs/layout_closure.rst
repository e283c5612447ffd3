.. ============================================================================
.. layout_closure.rst : placement to GDS on the 12-lane netlist
.. ============================================================================

=========================================
Run record: layout closure at 12 lanes
=========================================

1 Starting point
================

The flow as first written placed the 12-lane netlist (114,319 cells) with
electrical repair only. Placed setup slack at ss_100C_1v60, with 5% OCV, the
10% SRAM derate and 0.39 ns uncertainty, was -2.579 ns (TNS -376 ns). All five
worst paths started at one lane's delay register (45 levels, 19 of them
buffers). The core reset had been buffered into a 40-stage chain that arrived
at 11.4 ns and also fed the clock-gate enables, and the first global route
overflowed on 14,530 gcell edges, most of them in the column gap and along
the central channel.

2 Causes and fixes
==================

Setup repair to the placement margin was added to detailed placement, which
took the same netlist to +1.002 ns for 2% more cell area. The reset tree is
now rebuilt by position after placement: the buffers under the reset driver
are removed, loads are split in halves with at most 24 a buffer, loads near a
clock-gate enable stay near the root, and the sized tree is held. Recovery
slack went from +1.49 to +4.31 ns placed and became +3.84 ns routed, and the
reset-to-gate-enable misses at global route (-0.47 to -2.68 ns) went away.
The held tree cannot take hold buffers; one abandoned run missed removal by
0.70 ns for that reason.

Overflow was judged at global route, one change at a time. The table gives
the steps that were kept.

=============================================================== ==========
Change                                                          Overflow
=============================================================== ==========
start: adjustments 0.45/0.35/0.1/0.1, channel 150 um, gap 60 um 14,530
adjustments 0.2/0.1/0/0                                         1,150
central channel 200 um, column gap 120 um                       457
central channel 260 um                                          67
met1 and met2 adjustments 0.15 and 0.05, then 0.10              14, 3
newer netlist, same settings                                    63
met1 0.05                                                       13
soft blockages of 60 um on both sides of the channel's mouth    7
met1 0, then every adjustment 0                                 2, 0
=============================================================== ==========

Lane-cluster regions (-4.9 ns, logic left outside the regions), a density cap
in the channel (legalization stopped with taps under a hard blockage), a
300 um channel, corner blockages and a full reroute after repair were tried
and dropped.

3 Result
========

The final run (flow of commit 44c4f65, netlist of 107,073 cells) was repeated
from an empty folder with identical results. The table gives its figures.

================== ========= ====== =========== ========== =====
Stage              WNS (ns)  TNS    Hold (ns)   Overflow   DRC
================== ========= ====== =========== ========== =====
placed             +1.192    0      .           .          .
clock tree         +0.941    0      +0.100      .          .
global route       +0.210    0      +0.137      0          .
routed, extracted  +0.243    0      +0.078      0          0
================== ========= ====== =========== ========== =====

Routed cell area is 1,467,665 um2 without taps, and utilization is 49.7%
placed and 51.0% final. Antenna violations are 0. The floorplan check passes
with eight chains (87 pclk flip-flops, and 2,333 or 2,334 in each core chain),
the stage margin check passes, and the equivalence checker proved both the
clock-tree netlist and the final netlist equal to the RTL. core_clk insertion
is 5.06 ns with 0.79 ns of skew at the slow corner (0.28 ns fast), against
0.33 ns estimated straight after tree building; the cause of that growth was
not traced. The worst routed paths end at the lane weighting registers
(+0.24 ns). Sign-off, static IR drop, the kit's DRC and LVS and the scan shift
simulation were not part of these runs.

4 Paths for the RTL
===================

Placed before repair, the longest paths were the lane's multiply and add into
``y_value`` (-4.70 ns, 45 levels), the regeneration decode with the
canceller's first add (-1.46 ns), the covariance's 8x8 products (-0.78 ns),
the lane stream position into its accumulators (-0.66 ns), the weight select
into the lane multipliers (-0.51 ns) and the reset term in the clock-gate
enables. Repair closes all of them now, so none was changed in the RTL.

5 Pictures
==========

``layout.png`` is the placed layout of the final run and ``congestion.png``
its estimated routing congestion (RUDY), both drawn by ``make pictures`` from
the detailed placement and reduced in size. The central channel between the
antenna buffer rows carries the read data east at a moderate load. The
densest band is the lane array just east of the buffers, where the broadcast
spine, the lanes' weight selects and the canceller's sums cross. Global
routing of the same placement ended with no overflow (DR-10).
