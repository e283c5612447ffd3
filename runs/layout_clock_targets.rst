.. ============================================================================
.. layout_clock_targets.rst : layout runs on the clock targets (G31 to GC18)
.. ============================================================================

==============================================================
Run record: clock targets of release 1.3's layouts (G31 to GC18)
==============================================================

1 Starting point
================

Release 1.3's layouts (runs G30 and GC12) missed clock figures that the
block had met in release 1.2.2, or that the pending list gave at a better
value. The specification's targets (Section 11.3) are, for core_clk at the
slow corner on the routed layout, a skew over all core registers of at
most 0.40 ns and a mean insertion delay of at most release 1.0's 5.381 ns
(release 1.1's 5.035 ns in the derivative). The netlist, constraints and
limits are those of release 1.3 throughout: no RTL or synthesis change.

The clock report now ends with these targets, and
``scripts/check_clock_targets.py`` judges them (``make signoff`` runs it on
the final stage). Both release 1.3 layouts fail it. The lines below are
the report of each layout's final stage, written by the new report on the
release 1.3 databases (clean checkouts of 2b322d6 and 1788617):

.. code-block:: text

   Block, run G30 (release 1.3)
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     5.561     5.702     6.020     0.458
   core_clk   fast     16346     1.987     2.075     2.184     0.196
   Targets of core_clk at slow
   skew                     0.458 ns against   0.400 ns  MISSED
   mean insertion delay     5.702 ns against   5.381 ns  MISSED
   clock targets: 2 of 2 missed

   Derivative, run GC12 (release 1.3)
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     4.923     5.078     5.468     0.545
   core_clk   fast     16346     1.767     1.851     1.983     0.216
   Targets of core_clk at slow
   skew                     0.545 ns against   0.400 ns  MISSED
   mean insertion delay     5.078 ns against   5.035 ns  MISSED
   clock targets: 2 of 2 missed

The block's report is kept as the check's failing case
(``tests/cases/clock_targets``, ``make clock-targets-case`` in CI).

All runs below are on the build machine (15 cores, 47 GB) at four threads,
on 26 December 2026. Clock figures of a finished layout are the clock
report's on its final stage (routed and extracted; the mean is taken
midway between early and late arrival). Figures of trials judged at the
tree stage are the timer's late arrival at each register's clock pin on
placement estimates, with the 5% late derate: they are compared with each
other only. On release 1.3's block this estimate read 6.037 ns of mean
against 5.702 ns routed, and on its derivative 5.200 against 5.078 ns.

2 Causes
========

**Block, mean insertion delay.** The placement density is the main cause.
On release 1.3's placement flow, the tree stage estimated a mean of
6.037 ns at 0.42 and 5.328 ns at 0.50 (trial D3, the placement of run
G26): at 0.42 the registers spread over more of the core, and the tree
builder, which balances every branch to the slowest, needs more levels to
reach them. The tree of release 1.3 runs up to 18 levels deep and its
paths wander: the clock of one register 0.9 mm from the port travelled
about 4.5 mm through 13 cells of the tree. The block had gone to 0.42 because at
0.50 the detailed router led 46 nets round a crowded spot at the east mouth
of the central channel (run G25).

**Block and derivative, late side.** The latest registers of both
release 1.3 layouts sit behind clock gates whose registers lie far apart.
Synthesis gives one gate to each enable, and placement puts the registers
where their data go: 436 of the block's 1,141 gates clocked registers (or,
for the lanes' gates, other gates) spread over more than 300 um (width plus
height), 260 of them over more than 800 um. The tree builder grows a tree of its own under each such gate:
G30's latest register, ``u_channel_est.g_estimate[15].stored[42]`` at
6.020 ns, sat three levels under ``clockgate$_385``, whose 14 registers
spread 966 um from south to north; the gate stood 660 um from the
register. In GC12 the
latest, ``g_estimate[18].stored[31]`` at 5.468 ns, was 400 um from its gate
behind a second buffer and a long wire with 0.52 ns of slew at the leaf
buffer's input. Ten gates held every register more than 0.456 ns after
GC12's earliest.

**ECO balance.** The ECO stage chose each early leaf's delay cell on the
wires of the stage before. In the first layout below (G31) one register,
``u_chip_writer.input_chip0[10]``, came out 0.19 ns before the median and
0.13 ns before any other: its leaf had taken a clkbuf_2, and after routing
the leaf was still early. That register alone set the skew (0.445 ns; the
rest spread over 0.31 ns).

**Setup and hold.** The ECO stage's repair aims at 0.15 ns of setup and
0.10 ns of hold slack. Release 1.3's +0.867 and +0.145 ns were what its
placement left above those aims. On the new placements the worst setup
paths run between lane registers whose clock paths part early in the tree,
so that the 5% derates cost them up to 0.5 ns, and hold repair had put up
to 1.2 ns of delay cells on some of them.

3 Trials at the tree stage and at global route
==============================================

Placement trials D1 to D8 start from release 1.3's floorplan (stage 5 of
G30) and run to global route. Tree trials CT1 to CT5 start from G30's
detailed placement. Figures: the tree stage's estimated late mean and skew,
and the worst setup slack after global route and its repair.

===== ============================================= ========== ========== ==========
Trial Change against G30                            Mean (est) Skew (est) Global rt.
===== ============================================= ========== ========== ==========
G30   release 1.3: density 0.42                     6.037      0.451      +0.397
D2    0.42, placer's register spreading off         6.037      0.451      +0.397
D3    0.50                                          5.328      0.457      -2.896
D1    0.50, 42% in x 1,350-1,800, y 900-1,200 um    6.014      0.481      -1.409
D4    0.50, 40% in x 1,250-1,950, y 750-1,350 um    5.441      0.390      -0.388
D7    as D4 at 44%                                  5.818      0.395      -1.018
D8    as D4 with the core at 0.48                   5.635      0.429      -1.359
D5    0.50, gates split                             5.137      0.481      -1.930
D6    D4, gates split                               4.783      0.507      +0.035
CT1   tree builder's own gate copies asked for      6.037      0.451      .
CT2   every gate split, the lanes' gates too        (5.68-6.07 by the builder's count)
CT3   gates of registers split                      6.023      0.399      .
CT4   leaf clusters of 30 sinks                     (5.21-5.86 by the builder's count)
CT5   the builder's skew bound 0.70 ns              6.037      0.451      .
===== ============================================= ========== ========== ==========

"Gates split" copies each clock gate whose registers span more than 300 um
into one copy for each group of its registers within 300 um, placed amid
the group, before the tree is built; "gates of registers" leaves the lanes'
gates, which clock other gates, in place. The tree builder's own option to
copy gates (CT1) made no copy and built G30's tree again, and its skew
bound (CT5) changed nothing: it reported that no tree with skew on purpose
kept to the bound and built the balanced tree. Splitting the lanes' gates
too (CT2) moved them to the foot of the tree; the builder's own latency
range rose from 5.43-5.90 to 5.68-6.07 ns, where splitting the other gates
alone (CT3) gave 5.40-5.85 ns. D2, with the placer's spreading of
registers along late paths turned off, came out with G30's figures to the
last digit.

The builder's latency moves by several tenths of a nanosecond with small
changes of its sinks. In D4 the lower-density area alone shortened the
tree by 0.6 ns of estimated mean against G30, and split gates took off
another 0.66 ns in D6, where at 0.42 (CT3) they took off 0.01 ns. D6 is the
one placement that kept both the estimated mean far under the target and
the global route's slack above zero; its worst path at global route was
the enable of ``u_covariance.u_datapath_gate`` (+0.035 ns), where D4's had
been lane 5's gate enable (-0.388 ns).

Derivative trials start from GC12's detailed placement (K) or floorplan (Q):

===== ============================================= ========== ========== ==========
Trial Change against GC12                           Mean (est) Skew (est) Global rt.
===== ============================================= ========== ========== ==========
GC12  release 1.3: density 0.50                     5.200      0.467      +0.026
K1    gates split (300 um)                          5.900      0.422      +0.567
K2    gates split at 600 um                         5.619      0.370      .
K3    gates split at 1,000 um (35 copies)           6.149      0.426      .
K4    gates split at 1,500 um (12 copies)           5.602      0.372      .
K5    as K1, gates behind a lane gate kept          5.616      0.427      .
K6    tree balanced at the gates, not the registers 5.193      4.677      .
Q1    density 0.55                                  5.344      0.365      overflow
Q2    density 0.55, gates split                     5.503      0.374      +0.149
Q3    density 0.60, gates split                     5.325      0.476      +0.001
===== ============================================= ========== ========== ==========

In the derivative every split lengthened the tree, by 0.40 to 0.95 ns of
estimated mean at 0.50 (0.16 ns at 0.55, Q2 against Q1), while it cut the
estimated skew. K6 (the builder's option
to ignore the time behind gates) left the lanes' gated trees 4.7 ns apart.

4 Layouts
=========

Every run is ``make eco`` from release 1.3's netlist; G31 and GC13 ran from
an empty build folder, the others from the stage that their change touched.
Setup at ss_100C_1v60 and hold at ff_n40C_1v95 are the final stage's
reports; clock figures are the clock report's at the slow corner.

===== ================================================ ================= ======= ======= ======== ========
Run   Change                                           Min-max (mean)    Skew    Setup   Hold     Targets
===== ================================================ ================= ======= ======= ======== ========
G30   release 1.3                                      5.561-6.020 5.702 0.458   +0.867  +0.145   missed
G31   D6's placement and split gates, release 1.3 ECO  4.616-5.061 4.861 0.445   +0.533  +0.139   skew
G32   G31, leaves balanced again on the routed wires   4.765-5.062 4.878 0.297   +0.531  +0.103   met
G33   G32, setup repair aiming at 1.05 ns              4.766-5.061 4.880 0.295   +0.822  +0.103   met
G34   G32, that balance before the repair on new routes 4.766-5.062 4.877 0.296  +0.528  +0.103   met
G35   G34, repair aiming at 1.20 and 0.17 ns           4.758-5.051 4.869 0.294   +0.747  +0.140   met
G36   G34, repair aiming at 1.50 and 0.20 ns           4.768-5.063 4.882 0.295   +1.028  +0.166   met
GC12  release 1.3                                      4.923-5.468 5.078 0.545   +0.540  +0.121   missed
GC13  gates split (K1), release 1.3 ECO                5.652-5.992 5.769 0.340   +0.732  +0.131   mean
GC14  GC12, leaves balanced again at the stage's end   4.954-5.468 5.099 0.514   +0.526  +0.095   missed
GC15  GC14, late leaves given a copy of their gate     4.643-5.521 5.113 0.877   +0.259  +0.136   missed
G37   commit b0d35ad, clean checkout (= G36)           4.768-5.063 4.882 0.295   +1.028  +0.166   met
GC16  commit b0d35ad, clean checkout: gates split,     5.694-6.003 5.801 0.310   +0.911  +0.159   mean
      second balance, aims 1.50 and 0.20, at 0.50
GC17  GC16 at a density of 0.60                        5.072-5.415 5.193 0.344   +1.013  +0.142   mean
GC18  commit c329c9d, clean checkout (= GC17)          5.072-5.415 5.193 0.344   +1.013  +0.142   mean
===== ================================================ ================= ======= ======= ======== ========

G31 met the mean by 0.52 ns and missed the skew through the one early
register named in Section 2. The second balance (G32) timed 218 leaves off
the median by more than 0.05 ns and changed them, and the skew fell to
0.297 ns. Moving that balance ahead of the repair on the new routes (G34)
changed hold by nothing: hold ends where its repair aims, 0.10 ns, plus
what routing adds. With the repair aiming higher (G33, G35, G36), routing
again took 0.23 to 0.47 ns off the setup aim and 0.03 ns off the hold aim;
G36 (1.50 and 0.20 ns) is the first to end at least at release 1.3's
slack. Each of G32 to G36 meets both clock targets.

GC14 kept GC12's tree and balanced its leaves again: the early side came up
to 4.954 ns and the mean rose to 5.099 ns, while the ten late gates kept
the latest register at 5.468 ns. GC15 tried, in the ECO stage, a copy of
the gate amid each late leaf behind a far gate, clocked from a nearby net
that clocks other gates at the same latency: 28 leaves got a copy and 128
found no such net within 250 um, and the copies came out up to 0.47 ns
early, which the second balance did not bring back. The approach was
dropped and is not in the flow.

GC16 is the derivative on the block's new flow: its skew met the target,
at 0.310 ns, and its tree came out 0.72 ns longer than GC12's, as the
split had in GC13. Placed denser, the tree came out shorter: at 0.60
(GC17) the mean fell to 5.193 ns with 0.344 ns of skew, and the layout
routed with no violation and kept +1.013 ns of setup and +0.142 ns of hold
slack. A run at 0.65 was stopped after routing: the tree builder's own
latency range came out at 5.40 to 5.76 ns, against 4.73 to 5.21 ns at
0.60, and at 0.55 the tree stage estimated 5.503 ns of mean (Q2).

5 Final layouts
===============

G37 is ``make eco`` in a clean checkout of commit b0d35ad, and GC18
``make compact-eco`` in a clean checkout of commit c329c9d, each from an
empty build folder; their final DEFs equal G36's and GC17's byte for byte.
They are the layouts of release 1.3.1, which ``make signoff`` and
``make signoff-compact`` rebuild. Both route with no violation, no antenna
violation and no slew, capacitance or fanout violation in the final stage's
reports. The clock report of each final stage (before: Section 1):

.. code-block:: text

   Block, run G37
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     4.768     4.882     5.063     0.295
   core_clk   fast     16346     1.698     1.788     1.875     0.176
   pclk       slow        87     1.501     1.540     1.576     0.075
   pclk       fast        87     0.556     0.566     0.573     0.017
   Targets of core_clk at slow
   skew                     0.295 ns against   0.400 ns  met
   mean insertion delay     4.882 ns against   5.381 ns  met
   clock targets: 0 of 2 missed

   Derivative, run GC18
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     5.072     5.193     5.415     0.344
   core_clk   fast     16346     1.799     1.877     1.965     0.166
   pclk       slow        87     0.957     0.964     0.976     0.019
   pclk       fast        87     0.341     0.354     0.363     0.023
   Targets of core_clk at slow
   skew                     0.344 ns against   0.400 ns  met
   mean insertion delay     5.193 ns against   5.035 ns  MISSED
   clock targets: 1 of 2 missed

=============================== ================= ================= ================= =================
Figure                          Block, 1.3 (G30)  Block (G37)       Deriv., 1.3       Derivative (GC18)
                                                                    (GC12)
=============================== ================= ================= ================= =================
core_clk skew, slow             0.458             0.295             0.545             0.344
core_clk mean insertion, slow   5.702             4.882             5.078             5.193
core_clk skew, fast             0.196             0.176             0.216             0.166
setup, hold (final stage)       +0.867, +0.145    +1.028, +0.166    +0.540, +0.121    +1.013, +0.142
stage margins: placed, after    +1.312, +1.093    +1.148, +1.212    +1.521, +1.198    +1.503, +1.351
the tree
clock gates (copies)            1,141             1,759 (618)       1,141             1,770 (629)
=============================== ================= ================= ================= =================

The block meets both targets, and its final setup and hold slack are above
release 1.3's. Its placement margin (+1.148 ns) is lower than release
1.3's (+1.312 ns), and above the 1.00 ns that the flow asks; the placement
at 0.50 with the lower-density area gives it, and no change of the
placement stage's repair was tried for it. The derivative
meets the skew target and keeps more setup and hold slack than release
1.3, but its mean insertion delay is 0.115 ns longer than release 1.3's and
0.158 ns over the target: the pending list keeps that row.

6 Not done
==========

No ECO patch or metal change was needed: every change is in the flow, and
``make eco`` and ``make compact-eco`` rebuild both layouts. The
derivative's tree was not made shorter than GC17's: its placement density
was tried at 0.50, 0.55, 0.60 and 0.65 with split gates, and without split
gates at 0.50 and 0.55; the split's reach was tried at 300, 600, 1,000 and
1,500 um at the tree stage only. An own clock trunk, in place of the tree
builder's top levels, was not tried. Workload power by unit was not redone
for these layouts.
