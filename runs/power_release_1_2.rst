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
      release 1.2.1 layout
G22   G21's final stage, then the ECO with the late    14      17        4.876 to 5.270 (5.004)   0.395, 0.164   +0.489, +0.142
      pass (limit 0.26 ns) and window 0.16 ns
G23   G22 with window 0.10 ns, delay cells kept up to  14      17        4.907 to 5.271 (5.021)   0.364, 0.149   +0.502, +0.140
      0.21 ns after the median
G24   G23's flow with the pin rule, from a clean       14      17        4.907 to 5.271 (5.021)   0.364, 0.149   +0.502, +0.140
      checkout; the release 1.2.2 layout
GC1   derivative, G14's gates, trunk spacing           groute  .         .                        .              -1.473, 82,422
                                                                                                                 DRC, stopped
GC4   derivative, G11 configuration                    groute  22        6.33 to 6.66 at the tree .              -1.356, stopped
GC7   derivative, bound 0.45 ns, trunk spacing         groute  20        5.45 to 5.75 at the tree .              -0.664, 85,376
                                                                                                                 DRC, stopped
GC8   derivative, bound 0.45 ns, default trunk         14      20        5.576 to 6.249 (5.780)   0.673, 0.207   +0.254, +0.147
      spacing, second ECO repair; the release 1.2.1
      layout (the routed slew check changes nothing)
GC9   GC8's final stage, then G22's ECO (36 buffers    14      20        5.633 to 6.635 (5.792)   1.002, 0.366   +0.230, +0.123
      taken out, no pin rule)
GC10  G24's flow in the derivative; the release        14      20        5.643 to 6.099 (5.805)   0.456, 0.181   +0.239, +0.137
      1.2.2 layout
===== ================================================ ======= ========= ======================== ============== ===============

G22 to G24, GC9 and GC10 change only the ECO stage (``doc/flow.rst``
Section 9.2), each run from the final stage of G21 or GC8, whose stages up
to the final one the later flow rebuilds byte for byte. G21's clock report
showed why its spread was 0.612 ns: the early side ended at -0.16 ns,
the edge of the ECO's balance window of 0.30 ns, and the late side, up to
+0.46 ns, held 85 registers more than 0.25 ns after the median on 15
leaves, most of them behind the gates of lanes 7 and 5. Lane 7's branch lay
0.15 ns after the median on average, and its latest leaf, one register
fed by a clock inverter 950 um from its gate, at +0.45 ns. Two clock
buffers that only repeated the clock stood between the trunk and lane 7's
gate, three clkbuf_4 within 10 um of each other ahead of its
second-latest leaves, and one each ahead of the gates of lanes 5 and 4.

G22 added the late pass, which took out the buffers ahead of the gates of
lanes 7, 5 and 4 (0.196, 0.262 and 0.191 ns earlier), and narrowed the
window to 0.16 ns; 436 leaves were delayed and 28 kept their path because
no delay cell brought them nearer the median. Its early side then ended
at -0.13 ns against the mean. G23 narrowed the window to 0.10 ns and kept
a delay cell also where it left the leaf no more than 0.21 ns after the
median: 626 leaves delayed, 2 kept their path, skew 0.364 ns. A first
trial of G22 with a limit of 0.22 ns and no floor took lane 7's branch out
twice (0.53 ns in all, its earliest leaf at -0.64 ns) and delayed 869
leaves; it was stopped, and the pass now takes no branch more than 1.5
times the limit ahead of the median.

GC9 ran G22's stage on the derivative: it took out 36 buffers, most of
them the one buffer behind a gate ahead of a single leaf, and its skew
rose to 1.002 ns. The latest registers, those of the channel estimator,
lay behind a size-1 gate whose other buffer had been taken out: the gate
then drove a leaf buffer's input, about twice a clkbuf_4's, and its output
took 0.765 ns and the remaining clkbuf_4 behind it 0.605 ns. The pass now
takes out a buffer only where the cell that it drives has no more than a
tenth more input capacitance (the trial of that rule first stopped on a
timer query, fixed in commit 211aee3). GC10, with that rule, took out 5
buffers and delayed 656 leaves: skew 0.456 ns, down from GC8's 0.673 ns
but over the target; its late side, up to +0.29 ns after the mean, is
leaves behind gates with no repeating buffer on their path, and its early
side lies 0.16 ns under the final mean of 5.805 ns, which came out 0.06 ns
above the median that the ECO balanced to (5.746 ns). G24 rebuilt G23
from a clean checkout under the final rule, which changes none of the
block's three choices, and its final DEF equals G23's byte for byte.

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

============================ ============ ============ ============ ============
Power by group (mW)          P0           G20          GC8          G24
============================ ============ ============ ============ ============
clock tree                   36.68        19.54        20.64        19.95
clock gates                  0.10         2.38         2.38         2.35
sequential                   48.60        12.84        12.84        12.84
combinational                24.00        21.21        20.78        21.28
macros                       66.04        66.04        66.04        66.04
total                        175.42       122.02       122.68       122.46
============================ ============ ============ ============ ============

============================ ============ ============ ============
Power by unit (mW)           P0           G20          G24
============================ ============ ============ ============
antenna buffer               47.85        46.76        46.76
combiner                     31.03        22.72        22.72
lane array                   22.70        15.26        15.33
covariance                   7.85         0.86         0.85
channel estimator            7.80         0.44         0.44
code tracker                 3.32         0.19         0.18
other units                  6.21         4.13         3.87
clock tree (no unit)         36.68        21.83        22.21
repair and hold buffers      11.98        10.04        10.10
============================ ============ ============ ============

G24's columns are ``make power-report`` on release 1.2.2's block (run in
the checkout of SO14); the derivative's GC10 was not put through it, and
sign-off's figure for it is 123.13 mW (run SC6). The 624 delay cells and
the three buffers taken out raised the block's workload power by 0.44 mW,
0.41 mW of it in the clock tree group. G24's unit column sums to its
total; G20's, as recorded, sums to 0.21 mW more than its total.

The unit rows count the flattened logic with the unit of its nets, so the
clock tree row of this table also takes the gate-free tree cells that the
group table counts as clock tree, and the two tables' clock rows differ. On
the workload the 1,140 gates open in 9.0% of the cycles on average: the
lane array's 416 gates in 19.1%, the antenna buffer's 28 in 17.7%, the
combiner's 191 in 7.5%, and those of the covariance, channel estimator and
finger table units in under 1%.

============================ ============ ============ ============ ============ ============
Clock tree, slow corner      P0           G20          GC8          G24          GC10
============================ ============ ============ ============ ============ ============
clock buffers (tree stage)   1,607        3,389        4,381        3,389        4,381
levels (tree stage)          18           17           20           17           20
clock wire (tree stage, mm)  364          597          744          597          744
latency, min to max (ns)     4.915-5.723  4.827-5.439  5.576-6.249  4.907-5.271  5.643-6.099
mean latency (ns)            5.381        4.991        5.780        5.021        5.805
skew, slow corner (ns)       0.807        0.612        0.673        0.364        0.456
skew, fast corner (ns)       0.283        0.225        0.207        0.149        0.181
ECO delay cells              none         220          572          624          643
repeating buffers taken out  none         none         none         3            5
hold buffers                 6,619        7,537        10,439       8,006        10,691
============================ ============ ============ ============ ============ ============

G24 and GC10 are release 1.2.2's layouts; their tree stage is G20's and
GC8's, which the ECO stage alone changes. Their ECO delay cells are those of
the final netlist (instances named ``clock_balance``). G21's final
netlist, G20's but for the six resized drivers, holds 55 such cells against
the 220 of G20's row, so the rows of G20 and GC8 count something else,
probably the leaves that the stage delayed before its repairs; this was not
traced. The power of G24 and GC10 is sign-off's (runs SO14 and SC6).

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
ant and sym ports                    1.453   1.453   1.155
clock-gate enables, inferred gates   1.473   1.473   1.120
clock-gate enables, RTL's gates      1.871   1.965   0.856
==================================== ======= ======= =======

The worst enable of an inferred gate comes from ``sym_ready``, whose budget
counts from the mean clock arrival, to a gate of the output link; the worst
of the RTL's gates is the covariance datapath gate's, from the core reset
synchronizer, whose clock arrives 2.9 ns ahead of the launch register's.
