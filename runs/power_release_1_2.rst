.. ============================================================================
.. power_release_1_2.rst : clock gating and the gated clock tree
.. ============================================================================

===============================================
Run record: clock gating and the gated tree
===============================================

1 Runs
======

These runs took the frozen RTL through synthesis with clock gating and laid
out the gated netlist in the released outlines of the block and the compact
derivative, on the build machine (15 cores, 47 GB) on 25 December 2026,
from the working tree that became release 1.2. Runs P0 and G2 to G11 placed
on six or eight threads, and G17 on from four, the thread count that
``make signoff`` uses, so runs G20 and GC8 equal what it builds. Each was
judged at the tree stage and at global route with the tree builder's
figures and the worst paths, and routed ones with the clock report on the
flow's own extraction. Figures are at ss_100C_1v60 unless a column says
otherwise.

P0 is the sign-off power check (``signoff run ... --only power``) of
release 1.0's layout as the release flow rebuilds it: 175.46 mW, the figure
of run SO8. The layout tool's report on it (``make power-report``) gave
175.42 mW, with the unit table and load shares of the specification's
Section 11.1.

1.1 Synthesis
-------------

With the functional constraints alone synthesis gated 242 of the 14,909
enabled register bits (18 gates). Dropping the kept-register options, the
register policy, the clock-crossing bounds or the derates changed nothing. A
ten-line module with a synchronized reset behind a bypass multiplexer
reproduced it: an enable that comes from a register behind such a clear is
never gated, while the same module with the multiplexer taken out, or with
the reset pin and ``scan_mode`` timed as inputs, is gated in full. With the
synthesis additions the block gives 1,124 gates over 14,676 bits and
90,950 cells. The netlist was proved equal to the RTL with the hints (exit
0), and so was the placed netlist of run G3 after scan insertion.

1.2 Layout
----------

The table gives the clock tree and timing of each run that decided
something. Latency and skew are over all core registers, from the clock
report, routed and extracted after the ECO stage unless the stage column
says 12 (routed, before the ECO).

===== ================================================ ======= ========= ======================== ============== ===============
Run   Change                                           Stage   Levels    Latency min to max       Skew slow,     Setup, hold
                                                                         (mean), ns               fast (ns)      (ns)
===== ================================================ ======= ========= ======================== ============== ===============
P0    release 1.0 layout, release flow                 14      18        4.915 to 5.723 (5.381)   0.807, 0.283   +0.918, +0.160
G1    gated netlist; the layout read the synthesis     tree    21        6.10 to 6.53 at the tree .              stopped
      additions
G2    stock tree, outline from the netlist's area      12      .         .                        .              power 127.71 mW
G3    stock tree, released outline                     12      20        5.016 to 6.441 (5.557)   1.424, 0.452   +0.632, +0.055
G4    repeaters at gates only over 0.20 ns of slew     12      20        4.999 to 6.589 (5.584)   1.591, 0.462   +0.495, +0.059
G5    G4, tree cells of sizes 8 and 16 only            12      22        5.548 to 6.990 (6.343)   1.442, 0.470   +0.364, +0.078
G6    G5, trunk nets at twice the spacing              12      22        5.332 to 6.645 (6.065)   1.313, 0.422   +0.301, +0.063
G7    G4, trunk spacing, repeaters over 0.25 ns        12      20        4.693 to 5.911 (5.366)   1.217, 0.386   +0.241, +0.006
G8    G7 without repeaters                             12      20        4.718 to 5.947 (5.341)   1.229, 0.387   +0.380, +0.060
G9    G8, ECO leaf balance, lone gate buffers removed  14      20        5.191 to 6.435 (5.386)   1.244, 0.493   +0.132, +0.148
G10   G7, ECO leaf balance                             14      20        5.236 to 5.929 (5.407)   0.694, 0.277   +0.263, +0.151
G11   G8, ECO leaf balance                             14      20        5.196 to 5.976 (5.384)   0.780, 0.279   +0.404, +0.149
G12   G11, weak cells upsized on late leaves           14      20        5.184 to 6.488 (5.384)   1.305, 0.490   +0.374, +0.149
G14   G11, clock gates held at size 4                  14      .         5.838 to 6.347 (6.017)   0.509, 0.158   +0.596, +0.132
G15   G11, size 1 gates barred                         groute  .         5.86 to 6.21 at the tree .              -0.752, stopped
G18   G11, tree builder's skew bound 0.30 ns           14      17        4.827 to 5.438 (4.990)   0.611, 0.224   +0.350, +0.149
G20   G18 with bound 0.45 ns, ECO margin 40% and       14      17        4.827 to 5.439 (4.991)   0.612, 0.225   +0.345, +0.148
      second ECO repair; sign-off run SO10
G21   G20 with the ECO's routed slew check; the        14      17        4.827 to 5.439 (4.991)   0.612, 0.225   +0.345, +0.148
      release layout
GC1   derivative, G14's gates, trunk spacing           groute  .         .                        .              -1.473, 82,422
                                                                                                                 DRC, stopped
GC4   derivative, G11 configuration                    groute  22        6.33 to 6.66 at the tree .              -1.356, stopped
GC7   derivative, bound 0.45 ns, trunk spacing         groute  20        5.45 to 5.75 at the tree .              -0.664, 85,376
                                                                                                                 DRC, stopped
GC8   derivative, bound 0.45 ns, default trunk         14      20        5.576 to 6.249 (5.780)   0.673, 0.207   +0.254, +0.147
      spacing, second ECO repair; the release layout
      (the routed slew check changes nothing)
===== ================================================ ======= ========= ======================== ============== ===============

G21 is G20's layout with the ECO stage's slew check on the routed wires
(``doc/flow.rst`` Section 9.3): the 13 pins on 6 nets over the 0.75 ns
slew limit that SO10 failed fell to none once the six drivers took the
largest size of their kind, with their wires kept. Its clock report
differs from G20's by at most 1 ps on any gate and not in the figures
above, and its workload power report equals G20's to the digit in every
group and unit (122.02 mW). Its critical paths in Section 3 are G20's to
the picosecond but one: the enable of the RTL's covariance gate, which
runs from the core reset synchronizer through ``load_slew37376``, one of
the six resized drivers, has 1.965 ns against G20's 1.871 ns. The tables
below give G20 for the block, and they stand for G21 but for that row,
which Section 3 gives for both. The same flow rebuilt the derivative to GC8's bytes.

Levels are the tree builder's at the tree stage. G3 to G8 carried 100 to 270
repeaters at clock gates where those remained, and G3 about 9,000 hold
buffers over its stages, most on scan data pins. G8's layout went to a
sign-off subset (``--only power,slack,clocks,electrical``): 125.77 mW,
every slack item passed, and it failed the port skew (0.518 ns against
0.5 ns at the slow corner, on early chip writer registers that the ECO's
leaf balance later moved) and 160 ps of clock pin slew at the typical
corner on two pins. G11's subset failed 239 ps of clock pin slew on 11
registers behind the one gate buffer it removed, and 9 slew pins at the
slow corner, which led to the later ECO changes.

2 Before and after
==================

The tables set release 1.0's layout (run P0) beside release 1.2's block
(G20) and derivative (GC8). The power figures are the layout tool's report
on the workload at the typical corner (``make power-report``), which gave
175.42 mW where sign-off gave 175.46 mW on P0. Sign-off's own figures of the
release runs are in the records of runs SO10 and SC4.

============================ ============ ============ ============
Power by group (mW)          P0           G20          GC8
============================ ============ ============ ============
clock tree                   36.68        19.54        20.64
clock gates                  0.10         2.38         2.38
sequential                   48.60        12.84        12.84
combinational                24.00        21.21        20.78
macros                       66.04        66.04        66.04
total                        175.42       122.02       122.68
============================ ============ ============ ============

============================ ============ ============
Power by unit (mW)           P0           G20
============================ ============ ============
antenna buffer               47.85        46.76
combiner                     31.03        22.72
lane array                   22.70        15.26
covariance                   7.85         0.86
channel estimator            7.80         0.44
code tracker                 3.32         0.19
other units                  6.21         4.13
clock tree (no unit)         36.68        21.83
repair and hold buffers      11.98        10.04
============================ ============ ============

The unit rows count the flattened logic with the unit of its nets, so the
clock tree row of this table also takes the gate-free tree cells that the
group table counts as clock tree, and the two tables' clock rows differ. On
the workload the 1,140 gates open in 9.0% of the cycles on average: the
lane array's 416 gates in 19.1%, the antenna buffer's 28 in 17.7%, the
combiner's 191 in 7.5%, and those of the covariance, channel estimator and
finger table units in under 1%.

============================ ============ ============ ============
Clock tree, slow corner      P0           G20          GC8
============================ ============ ============ ============
clock buffers (tree stage)   1,607        3,389        4,381
levels (tree stage)          18           17           20
clock wire (tree stage, mm)  364          597          744
latency, min to max (ns)     4.915-5.723  4.827-5.439  5.576-6.249
mean latency (ns)            5.381        4.991        5.780
skew, slow corner (ns)       0.807        0.612        0.673
skew, fast corner (ns)       0.283        0.225        0.207
ECO delay cells              none         220          572
hold buffers                 6,619        7,537        10,439
============================ ============ ============ ============

Release 1.1's derivative had 4.834 to 5.366 ns (mean 5.035 ns) and
0.532 ns of skew (run SC2); its layout was not rebuilt here. The hold
buffers are those of the final netlist, from all stages.

============================ ============ ============
Netlist                      Release 1.1  Release 1.2
============================ ============ ============
cells after synthesis        107,073      90,950
cell area after synthesis    2,605,948    2,507,236
registers                    16,421       16,421
registers with an enable     14,909       14,909
clock gates                  16           1,140
registers behind a gate      6,866        15,227
utilization at the floorplan 46.0%        44.3% (block), 54.9% (derivative)
============================ ============ ============

3 Critical paths
================

``scripts/critical_paths.tcl`` on the final layouts, at ss_100C_1v60 with
the flow's maximum extraction, gave the worst slack of each class in ns.

==================================== ======= ======= =======
Class                                G20     G21     GC8
==================================== ======= ======= =======
SRAM read to the lanes               1.013   1.013   0.824
canceller read-subtract-write        4.148   4.148   3.689
covariance 8x8 products              0.568   0.568   0.919
decision-buffer read to the lanes    4.321   4.321   5.081
ant_ and sym_ ports                  1.453   1.453   1.155
clock-gate enables, inferred gates   1.473   1.473   1.120
clock-gate enables, RTL's gates      1.871   1.965   0.856
==================================== ======= ======= =======

The worst enable of an inferred gate comes from ``sym_ready``, whose budget
counts from the mean clock arrival, to a gate of the output link; the worst
of the RTL's gates is the covariance datapath gate's, from the core reset
synchronizer, whose clock arrives 2.9 ns ahead of the launch register's.
