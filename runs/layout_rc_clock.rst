.. ============================================================================
.. layout_rc_clock.rst : layer RC refit and the derivative's tree (G38 to GC21)
.. ============================================================================

==================================================================
Run record: layer RC refit and the derivative's tree (G38 to GC21)
==================================================================

1 Starting point
================

Release 1.3.1's layouts (runs G37 and GC18) each failed the layer RC
correlation on one layer, and the derivative's mean insertion delay was
longer than release 1.3's. The requirements hold the median per-net
wire-capacitance error of the estimate against extraction within 10% on
each signal layer and the total within 5%, on the routed block, in the same
run as the rest of sign-off; Section 11.3 of the specification holds the
derivative's mean core_clk insertion delay at the slow corner to release
1.1's 5.035 ns, and release 1.3 had listed 5.078 ns. The lines below are
the project's checks on the release 1.3.1 layouts, as ``make signoff`` and
``make signoff-compact`` ran them (runs SO17 and SC8):

.. code-block:: text

   Block, run G37, table of run P1
   layer       nets    median      bias   limit  result
   met1       15865     7.51%    -0.74%     10%  pass
   met2       13559     7.90%    -0.84%     10%  pass
   met3       11613     9.03%    +1.16%     10%  pass
   met4        4463    10.28%    -0.29%     10%  FAIL
   total     144459    -0.89%                5%  pass

   Derivative, run GC18, table of run P1
   layer       nets    median      bias   limit  result
   met1       14886     8.11%    -4.50%     10%  pass
   met2       12699     6.87%    -1.97%     10%  pass
   met3       10562    10.16%    -4.54%     10%  FAIL
   met4        4774     7.44%    -0.70%     10%  pass
   total     138455    -3.44%                5%  pass

   Derivative, run GC18, clock report
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     5.072     5.193     5.415     0.344
   core_clk   fast     16346     1.799     1.877     1.965     0.166
   Targets of core_clk at slow
   skew                     0.344 ns against   0.400 ns  met
   mean insertion delay     5.193 ns against   5.035 ns  MISSED

All runs below are on the build machine (15 cores, 47 GB), at four
threads, on 26 December 2026, from release 1.3.1's netlist. Figures of the
tree stage are the timer's late arrival at each register's clock pin on
placement estimates (5% late derate), averaged over the 16,346 core
registers; they compare with each other only (GC18's estimate was 5.322 ns
against its routed 5.193 ns, GC19's 5.897 against 5.680). Correlation
figures of layouts other than G37 and GC18 use the final stage's own
extraction, with sign-off's rules file and corner.

2 Causes
========

**Correlation.** A net's capacitance per um follows its neighbours. On
G37, with each met4 net placed by the length-weighted middle of its met4
wires in tiles of 300 um, the median error per tile ran from -13% in the
crowded channel between the antenna SRAMs and the combiner SRAMs (x 1,500
to 2,400 um, y 300 to 1,200 um) to +8 to +17% in the sparse rows round the
core; by the share of coupling in each net's extracted capacitance, nets
with 20 to 30% coupling read +12.6% and those with 60 to 70% read -12.7%.
The errors of a layer are therefore wide and skewed, and least squares on
relative error, which centres them, cannot narrow them: refitted that way
on G37 alone, met4 read 10.45%, and no single scale of the table brought
G37's met4 under 9.70%. The derivative, placed at 0.60, is crowded
throughout: its met3 errors ran from -14% in the middle to +17 to +30% at
the north edge, and sat 4.5% low as a whole.

**Derivative's tree.** In GC18 the latest registers are the lanes'
(lane 4 at a mean of 5.589 ns late, lane 7 at 5.535, every other group of
registers padded to within 0.15 ns of them). A lane's 453 registers lie
from x 60 to 2,000 um: its code generator's by the code tracker in the
west, its datapath's by the estimator in the east, so each lane's gate
heads a branch across the core with inferred gates under it. Before that,
every register shares the way from the south pin to the tree's first
branch near the middle of the core: a clkbuf_16 and three clkinv_4 or
clkinv_8, each driving the next alone, round the SRAM in front of the pin
(1.5 to 1.8 mm of wire, about 1.3 ns).

3 Trials
========

3.1 Layer RC
------------

Fits and the correlation, offline, on G37's and GC18's routed DEFs and
sign-off extractions (largest median of each layout, its layer, total):

===== ================================================ ================ ================
Trial Table                                            G37              GC18
===== ================================================ ================ ================
R0    run P1's, in use                                 10.28 met4 -0.89 10.16 met3 -3.44
R1    least squares on G37                             10.45 met4 -3.58 11.85 met3 -6.09
R2    G37 alone, fitted to the correlation's measure   9.49 met4 +2.72  9.93 met3 -0.15
R3    G37 and GC18, fitted to the measure, total 4%    9.68 met4 +3.85  8.51 met3 +1.12
R4    R3 with G38 and GC19 added, total 3%             9.85 met4 +2.90  9.42 met3 +0.25
===== ================================================ ================ ================

"Fitted to the measure" moves each layer's capacitance by shrinking steps
while the largest per-layer median error of any layout, plus the mean of
those medians, falls (Arbroath-SIC layout flow, Section 4.1). R3 is the
table committed in fd27db1; on the trial layouts G38 and GC19, built with
it, it read 9.81% (met4, total +3.94%) and 8.58% (met3, +0.81%); R4 read
9.95% on G38 and was not taken.

Layouts trials of routing, from G37's and GC18's tree stage, with the
table of run P1:

===== ================================================ ================================================
Trial Change                                           Result
===== ================================================ ================================================
A1    met4 global-route adjustment 0.25 (block)        20 gcell edges one track over (the flow stops at
                                                       10); allowed, it routed: met4 10.31 to 9.97% at
                                                       the final stage, met3 9.13 to 9.33%; the ECO
                                                       stage ended with 4 antenna violations
A2    met4 0.40 (block)                                1,272 gcell edges over, up to 5 tracks
A3    met4 0.15 (block)                                4 gcell edges over, one by 2 tracks (stops)
A4    met3 0.25 (derivative)                           8,697 gcell edges over
===== ================================================ ================================================

The tool's crowding factors for a layer (a lone and a crowded value) were
read on G37's placement: the placement estimate of each of 12 nets sampled was
unchanged, so they do not act where the table is used, and were not
pursued.

3.2 Tree stage
--------------

On GC18's placement (table of run P1):

===== ================================================ ==========
Trial Change against GC18's flow                       Mean (est)
===== ================================================ ==========
K0    none (GC18)                                      5.322
K7    RTL gates held at sdlclkp_4 (the builder sizes   builder's
      them by load: 7 of 12 lanes' came out at size 1) range 5.252
                                                       to 5.557
                                                       (4.735 to
                                                       5.211)
K8    lanes' gates split at 800 um                     5.251
K9    lanes' gates split at 1,200 um                   5.198
K10   gates of gates split at 1,200 um                 5.035
K11   gates of gates split at 900 um                   5.577
===== ================================================ ==========

On the placements of the refitted table (R3), block of G38 and derivative
of GC19 (from their detailed placement):

===== ================================================ ==========
Trial Change                                           Mean (est)
===== ================================================ ==========
B0    block, no gates of gates split (G38)             6.381
B1    block, gates of gates split at 1,000 um          6.724
B2    block, at 1,200 um                               5.458
B3    block, at 1,500 um                               6.052
B4    B2, root chain rebuilt at 600 um (G39)           5.084
C0    derivative, gates of gates split at 1,200 (GC19) 5.897
C1    derivative, no split                             5.252
C2    C1, the builder's skew bound 0.70 ns             5.252
C3    C1, root chain on a straight line, 500 um        5.129
C4    C1, root chain on a straight line, 700 um        4.886
C5    C1, root chain along its way, 600 um (GC20)      5.106
===== ================================================ ==========

With the refitted table both placements moved a little, and the tree
builder's latency moved by 0.4 to 1.2 ns: G38's tree ran 16 to 20 levels
deep against G37's 11 to 16. The builder's response to the split of the
gates of gates is not steady: it shortened the tree on GC18's placement
and on G38's, and lengthened it on GC19's. Each configuration takes the
setting with the shorter tree on its own placement (block: split at
1,200 um; derivative: none). The rebuilt root chain (C3 to C5, B4) takes
the same time off every register. C4 brought the slew on its first net to
0.55 ns at the slow corner and was not taken; along its way at 600 um
(C5, B4) three clkbuf_16 replace the builder's four cells, at slews of
0.16 to 0.40 ns, as the builder's own trunk.

4 Layouts
=========

Every layout is ``make eco`` or ``make compact-eco`` from an empty build
folder in a clean checkout. Setup at ss_100C_1v60 and hold at ff_n40C_1v95
are the final stage's reports; clock figures are the clock report's at the
slow corner; correlation figures the flow's extraction of the final stage.

===== ================================== ===================== ======= ======= ======= ================= =====
Run   Commit and change                  Min-max (mean)        Skew    Setup   Hold    Worst layer,      Slew
                                                                                       total
===== ================================== ===================== ======= ======= ======= ================= =====
G38   29b4041: table R3                  5.851-6.174 5.969     0.322   +1.004  +0.068  met4 9.81, +3.94  0
GC19  29b4041: R3, gates of gates 1,200  5.567-5.891 5.680     0.324   +0.780  +0.150  met3 8.58, +0.81  0
G39   7d77d90: B4                        4.524-4.920 4.680     0.396   +1.232  +0.160  met4 9.71, +4.43  0
GC20  7d77d90: C5                        4.881-5.202 4.997     0.322   +0.402  +0.166  met3 9.08, +0.12  1
GC21  GC20's ECO, 9f0cd36's eco.tcl      4.880-5.202 4.996     0.321   +1.012  +0.166  met3 9.08, +0.12  0
G40   c2d4426: chain nets renamed        4.524-4.920 4.680     0.396   +1.232  +0.160  met4 9.71, +4.43  0
GC22  c2d4426: chain nets renamed        4.880-5.202 4.996     0.321   +1.012  +0.166  met3 9.08, +0.12  0
===== ================================== ===================== ======= ======= ======= ================= =====

The last column counts slew violations in the final stage's report. GC20
has one: ``load_slew100282/A`` at 0.901 ns against 0.75 ns. Its driver,
``load_slew92148``, is a bufbuf_16, the largest of its kind, so the ECO
stage's routed slew check could not upsize it; the net ran 1.9 mm of met3
and met4 round the crowded rows above the antenna SRAM at x 888 to 1,571 um
for pins 300 um apart. The same net carries GC20's worst setup path, lane
9's ``addback_sign2_q[1]`` to ``y_value[24]`` (+0.402 ns).

GC21 ran the ECO and final stages again on GC20's final stage before the
ECO (``12_final``) with commit 9f0cd36's ECO script: where a driver has no
larger size, the electrical repair now runs on the routed extraction with
no margin. It added one buffer on that net, the second check found no pin
over the limit, and the worst setup slack rose to +1.012 ns; the tree,
hold and correlation stayed as they were.

Sign-off run SO18 of G39 failed (``runs/signoff_18.rst``): the rebuilt
root chain had named its two inner nets as its cells, and sign-off's
netlist reader and SPEF refused them. Commit c2d4426 names them apart.
G40 and GC22 are ``make eco`` and ``make compact-eco`` in clean checkouts
of c2d4426 from empty build folders: their placement, routing and
extraction equal G39's and GC21's but for the two nets' names (the final
DEFs differ in those two lines alone), so the figures are the same. Both
route with no violation, no antenna violation and no slew, capacitance
or fanout violation in the final stage's reports; their stage margins
are +1.556, +1.327 and +1.232 ns (block) and +1.295, +1.280 and +1.012 ns
(derivative), against 1.00, 0.75 and 0 ns.

5 Final layouts
===============

G40 and GC22 are the layouts of release 1.3.2, which ``make signoff`` and
``make signoff-compact`` rebuild. The clock report of each final stage
(before: Section 1 and ``runs/layout_clock_targets.rst``, Section 5):

.. code-block:: text

   Block, run G40
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     4.524     4.680     4.920     0.396
   core_clk   fast     16346     1.657     1.720     1.788     0.131
   pclk       slow        87     1.287     1.301     1.314     0.027
   pclk       fast        87     0.465     0.480     0.491     0.026
   Targets of core_clk at slow
   skew                     0.396 ns against   0.400 ns  met
   mean insertion delay     4.680 ns against   5.381 ns  met
   clock targets: 0 of 2 missed

   Derivative, run GC22
   clock      corner   sinks    min ns   mean ns    max ns   skew ns
   core_clk   slow     16346     4.880     4.996     5.202     0.321
   core_clk   fast     16346     1.727     1.808     1.890     0.163
   pclk       slow        87     0.957     0.964     0.974     0.017
   pclk       fast        87     0.342     0.352     0.361     0.019
   Targets of core_clk at slow
   skew                     0.321 ns against   0.400 ns  met
   mean insertion delay     4.996 ns against   5.035 ns  met
   clock targets: 0 of 2 missed

The layer RC correlation of the two layouts on sign-off's extraction, as
``make signoff`` and ``make signoff-compact`` run it, is in
``runs/signoff_19.rst`` and ``runs/signoff_compact_9.rst`` (before:
Section 1).

=============================== ================= ================= ================= =================
Figure                          Block, 1.3.1      Block (G40)       Deriv., 1.3.1     Derivative (GC22)
                                (G37)                               (GC18)
=============================== ================= ================= ================= =================
core_clk skew, slow             0.295             0.396             0.344             0.321
core_clk mean insertion, slow   4.882             4.680             5.193             4.996
core_clk skew, fast             0.176             0.131             0.166             0.163
setup, hold (final stage)       +1.028, +0.166    +1.232, +0.160    +1.013, +0.142    +1.012, +0.166
stage margins: placed, after    +1.148, +1.212    +1.556, +1.327    +1.503, +1.351    +1.295, +1.280
the tree
worst correlation layer, total  met4 10.28, -0.89 met4 9.71, +4.43  met3 10.16, -3.44 met3 9.08, +0.12
=============================== ================= ================= ================= =================

The block meets both clock targets; its skew, 0.396 ns, is 4 ps under
the target, where release 1.3.1's was 0.295 ns, and its mean is 0.20 ns
shorter. The derivative meets both, 0.039 ns under its mean target and
0.082 ns under release 1.3's 5.078 ns. Both meet the correlation; the
block's met4 (9.71%) and total (+4.43%) are the figures nearest their
limits. The derivative's placement margin fell from +1.503 to +1.295 ns,
over the flow's 1.00 ns.

6 Not done
==========

No ECO patch or metal change was needed: every change is in the flow, and
``make eco`` and ``make compact-eco`` rebuild both layouts. The tree
builder's latency moved by 0.4 to 1.2 ns with the small change of
placement that the refitted table brought, and the settings of Section
3.2 were chosen on each configuration's own placement; a next change of
placement may move it again. An own clock trunk in place of the builder's
top levels and the RTL measure of the specification's Section 11.5 (the
lanes' gates as register enables) were not tried. The met4
global-route adjustment of trial A1 was not taken: it overflowed 20 gcell
edges and its final stage had antenna violations. Workload power by unit
was not redone for these layouts.
