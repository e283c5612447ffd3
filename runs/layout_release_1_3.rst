.. ============================================================================
.. layout_release_1_3.rst : layout runs on the 16-bit closing-word count
.. ============================================================================

=================================================
Run record: layouts of release 1.3 (G25 to GC12)
=================================================

1 Starting point
================

Release 1.3 widens the output link's count of owed closing words from 4 to
16 bits (12 registers, about 60 cells more) and narrows an assertion that
synthesis does not read. The netlist has 91,036 cells as sign-off counts
them, against 90,944 in release 1.2.2. The layout had to be redone for both
configurations on the flow of release 1.2.2. Every run below is ``make eco``
(and ``make views`` for the kept ones) at four threads on the build machine,
from an empty build folder or from the stage that changed. Slack is at
ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in the flow's reports, and
clock figures come from the project's clock report on the final stage.

2 Runs
======

The table gives each run's worst setup slack by stage, the final hold slack,
and the number of nets that detailed routing led more than four times their
pin spread and 200 um beyond it.

===== =============================== ======== ======== ======== ======== ======== ====== =======
Run   Change                          Placed   Tree     Global   Final    ECO      Hold   Detours
                                                        route
===== =============================== ======== ======== ======== ======== ======== ====== =======
G25   release 1.2.2 flow, new netlist +0.990   +1.157   -4.122   -1.383   -1.193   +0.146 46
G26   G25, reset inverter on the root +1.003   +1.067   -2.896   stopped  .        .      .
G27   G26, density 0.38               +1.458   +1.254   -1.636   stopped  .        .      .
G28   G26, density 0.44               +1.026   +0.698   +0.053   +0.473   +0.371   +0.131 0
G29   G26, density 0.46               +1.381   +1.133   -2.636   stopped  .        .      .
G30   G26, density 0.42; kept         +1.312   +1.093   +0.397   +1.003   +0.867   +0.145 0
GC11  derivative, release 1.2.2 flow  -0.113   -0.687   -2.712   -0.798   -0.925   +0.077 .
GC12  GC11, reset inverter on the     +1.521   +1.198   +0.026   +0.684   +0.540   +0.121 0
      root; kept
===== =============================== ======== ======== ======== ======== ======== ====== =======

3 Causes and fixes
==================

G25 missed setup by 1.193 ns after the ECO on a path from a lane's hold
register to the canceller. Its wire ran 3,264 um for three pins within
150 um: the detailed router had led it down the die and back. Global
routing had reported up to 139% of what detailed routing can fill at
(1476.6, 897.0) um, east of the antenna SRAMs, where the placer had packed
the lanes, the canceller and 73 repair buffers into 80 x 80 um; 46 nets
came out 3 to 3.9 mm long. The derivative's GC11 missed already at the
tree stage, by 0.687 ns, from the core reset to the enable of
``u_covariance.u_datapath_gate``. The path ran down three levels of the
reset tree to the inverter that feeds the inverted tree, because the
inverter had been connected to the root before the root's tree was built
and so became one of its leaves. The same path was the worst after G25's
global-route repair.

The inverter is now joined to the root after the root's tree is built
(G26, GC12). That closed the derivative: +0.540 ns after the ECO, and no
detour. The block still reached global route at -2.896 ns with the same
crowded spot, so its placement density became a block setting. Each
density was judged at global route on the same netlist: 0.38, 0.46 and
0.50 all ended far short, while 0.44 and 0.42 closed there and routed with
no detour. 0.44 (G28) left the tree stage at +0.698 ns, under the 0.75 ns
tree margin, and ended at +0.371 ns. 0.42 (G30) kept every stage margin and
ended at +0.867 ns, so the block places at 0.42.

4 Clock trees
=============

The table gives the clock report's core_clk figures of the kept runs and of
G28, with release 1.2.2's (G24 and GC10) in parentheses, and what the ECO
stage's balance took out and delayed.

====== =============================== ================ ============ ==============
Run    Slow corner, min to max (mean)  Skew slow, fast  Buffers out  Leaves delayed
====== =============================== ================ ============ ==============
G30    5.561 to 6.020 ns (5.702)       0.458, 0.196 ns  1            692
       (4.907 to 5.271, 5.021)         (0.364, 0.149)   (3)          (626)
G28    5.367 to 5.917 ns (5.500)       0.550, 0.281 ns  5            1,010
GC12   4.923 to 5.468 ns (5.078)       0.545, 0.216 ns  5            776
       (5.643 to 6.099, 5.805)         (0.456, 0.181)   (5)          (656)
====== =============================== ================ ============ ==============

At 0.42 the registers spread further, and the block's tree is 0.68 ns
longer on average than in release 1.2.2. Its routed skew misses the target
of 0.40 ns again, and its mean insertion delay exceeds release 1.0's
5.381 ns. The derivative's mean fell by 0.73 ns, to 0.04 ns over release
1.1's 5.035 ns, and its skew rose. Both misses of each configuration stand
as ``target:`` rows in the pending list.

5 Not done
==========

Densities between the five tried were not run, nor a density set for a
region alone. The ECO stage's balance was not tuned for the new trees. The
derivative was not tried at a lower density, which its outline leaves no
room for. The crowded spot's cause, the traffic between the lanes, the
canceller and the antenna SRAMs' read ports, is unchanged.
