.. ============================================================================
.. release_notes.rst : releases of the block and its derivative
.. ============================================================================

=================================
Arbroath-SIC release notes
=================================

1 Release 1.3.2
===============

Release 1.3.2 lays both configurations out again, on release 1.3's RTL,
netlist, constraints, outlines, pins and macro placements, so that both
meet the layer RC correlation and every clock target, the derivative's
insertion delay included. The causes and every run are in
``runs/layout_rc_clock.rst``.

========================== ==================================================================
Item                       Content
========================== ==================================================================
layer RC table             refitted on the routed layouts of both configurations of release
                           1.3.1 (G37, GC18) with sign-off's extraction, each layer's
                           capacitance fitted to the correlation's own measure (the largest
                           per-layer median error of either layout plus their mean), each
                           layout's total within 4%; ``make fit-layer-rc`` fits on both
                           configurations
clock tree                 gates that clock other gates are split at their own reach,
                           ``pnr(clock_gate_of_gates_reach)``: the block at 1,200 um, the
                           derivative not; the chain from each clock pin to its tree's first
                           branch is rebuilt with a clkbuf_16 every 600 um along the tree
                           builder's own way
ECO stage                  a net over the slew limit on the routed extraction whose driver
                           has no larger size is buffered by the electrical repair on that
                           extraction, with no margin
views                      the abstract and three timing models of each configuration rebuilt
pending list               the derivative's insertion-delay row removed
========================== ==================================================================

The sign-off runs are ``make signoff`` (SO19) and ``make signoff-compact``
(SC9), each in a clean checkout beside the project: each built its layout
at commit c2d4426 and signed off at a later commit that adds only views
and the pending list (8f0f5fe for the block, whose views of 2f075b4 equal
its layout's, and 1404d0c for the derivative). Run SO18, on the block's layout before the chain's nets
were named apart from its cells (commit 7d77d90, layout G39), failed: the
netlist reader of sign-off's logic checks and its SPEF reader refused a
net named as a cell (``runs/signoff_18.rst``).

============================================ ====================== ======================
Result                                       Block (SO19, G40)      Derivative (SC9, GC22)
============================================ ====================== ======================
layer RC correlation, worst layer            met4 9.71%, pass       met3 9.08%, pass
layer RC correlation, total                  +4.43%, pass           +0.12%, pass
core_clk skew, routed, slow (target 0.40 ns) 0.396 ns, met          0.321 ns, met
core_clk mean insertion delay, slow          4.680 ns, met (5.381)  4.996 ns, met (5.035)
worst setup, worst hold                      +1.232, +0.160 ns      +1.013, +0.165 ns
stage margins, placed, after the tree        +1.556, +1.327 ns      +1.295, +1.280 ns
cells, buffers and ties aside (at most       90,322, missed         90,322, missed
55,500 for the planned 37,000)
mutants caught, all and control              27 of 30, 18 of 20     27 of 30, 18 of 20
power on the workload (goal 140 mW)          125.21 mW              122.94 mW
static IR drop, VPWR                         0.080%                 0.081%
rebuilt views                                6 of 6 equal           6 of 6 equal
other own checks                             all pass               all pass
verdict                                      SIGNOFF OPEN           SIGNOFF OPEN
============================================ ====================== ======================

Against release 1.3.1 (SO17 and SC8) both configurations now meet the
layer RC correlation (1.3.1: block met4 10.28%, derivative met3 10.16%)
and every clock target; the derivative's mean insertion delay is
4.996 ns against 5.193 ns (release 1.3: 5.078 ns). The block's power fell
by 0.47 mW and the derivative's rose by 0.35 mW; the block's setup slack
rose by 0.201 ns and the derivative's fell by 0.002 ns.

Open in release 1.3.2:

* the size of both configurations, as in release 1.3 (``size:cells``
  rows); no area work was done;
* the block's skew (0.396 ns) is 4 ps under its 0.40 ns target and its
  correlation total (+4.43%) 0.57 points under 5%; the tree builder's
  latency moved by up to 1.2 ns with small changes of placement, so a
  later layout change may move either;
* the derivative's placement margin fell from +1.503 to +1.295 ns (over
  the flow's 1.00 ns), and the block's port skew rose from 0.077 to
  0.090 ns and the derivative's from 0.076 to 0.113 ns (both within sign-off's check);
* the lanes' instantiated gates still head branches across the core in
  the derivative; the RTL measure of the specification's Section 11.5 was
  not tried;
* mutants 2, 5 and 21, and 92 and 109 of the control draw, survive, as in
  release 1.3;
* scan_en is held by case analysis in both modes (design review P-04);
* two whole sign-off runs side by side can exhaust the build machine's
  47 GB.


2 Release 1.3.1
===============

Release 1.3.1 lays both configurations out again, on release 1.3's RTL,
netlist, constraints, outlines, pins and macro placements, to win back the
clock targets that release 1.3 lost. The causes and every run are in
``runs/layout_clock_targets.rst``.

========================== ==================================================================
Item                       Content
========================== ==================================================================
placement                  the block places at 0.50 again, with the area round the east
                           mouth of the central channel (x 1,250 to 1,950 um, y 750 to
                           1,350 um) held at 40%; the derivative places at 0.60
clock tree                 each clock gate whose registers span more than 300 um is split
                           before the tree, one copy of the gate amid each group of its
                           registers within that span; the lanes' gates are not split
ECO stage                  the leaves are balanced once more on the routed and extracted
                           wires; the block's settings, which the derivative shares, aim
                           the repair at 1.50 ns of setup and 0.20 ns of hold slack
own checks                 the clock report ends with the specification's targets, and
                           ``scripts/check_clock_targets.py`` fails a final layout that
                           misses either (``make signoff``; its kept case, the report of
                           release 1.3's block, in CI); ``make signoff`` runs every own
                           check whatever the ones before gave and fails at the end (commit
                           ddb100d, after SO17 and SC8, in which the failing layer RC
                           correlation stopped the target)
views                      the abstract and three timing models of each configuration rebuilt
pending list               the block's two ``target:`` rows and the derivative's skew row
                           removed; the derivative's insertion delay row with its new figure
========================== ==================================================================

The sign-off runs are ``make signoff`` (SO17) and ``make signoff-compact``
(SC8), each in a clean checkout beside the project: SO17's built its layout
at commit b0d35ad and signed off at 12e1c88, which adds only the block's
views and pending rows; SC8's built its layout at c329c9d and signed off at
dc28534, which adds only the derivative's views and pending rows.

============================================ ====================== ======================
Result                                       Block (SO17, G37)      Derivative (SC8, GC18)
============================================ ====================== ======================
core_clk skew, routed, slow (target 0.40 ns) 0.295 ns, met          0.344 ns, met
core_clk mean insertion delay, slow          4.882 ns, met (5.381)  5.193 ns, missed
                                                                    (5.035)
worst setup, worst hold                      +1.030, +0.166 ns      +1.015, +0.143 ns
stage margins, placed, after the tree        +1.148, +1.212 ns      +1.503, +1.351 ns
cells, buffers and ties aside (at most       90,322, missed         90,322, missed
55,500 for the planned 37,000)
mutants caught, all and control              27 of 30, 18 of 20     27 of 30, 18 of 20
power on the workload (goal 140 mW)          125.68 mW              122.59 mW
static IR drop, VPWR                         0.080%                 0.081%
layer RC correlation, worst layer            met4 10.28%, failed    met3 10.16%, failed
rebuilt views                                6 of 6 equal           6 of 6 equal
other own checks                             all pass               clock targets fail
verdict                                      SIGNOFF OPEN           SIGNOFF OPEN
============================================ ====================== ======================

Against release 1.3 (SO16 and SC7) the block meets both clock targets
again, with more setup and hold slack and 2.82 mW less power; its
placement margin fell from +1.312 to +1.148 ns, over the flow's 1.00 ns.
The derivative meets the skew target and keeps more setup and hold slack;
its mean insertion delay is 0.115 ns longer than release 1.3's, its power
0.64 mW higher, and its placement margin 0.018 ns lower. Its clock pin
slew at the typical corner fell from 148.6 to 131.0 ps (limit 150 ps).

Open in release 1.3.1:

* the size of both configurations, as in release 1.3 (``size:cells``
  rows); no area work was done;
* the derivative's mean insertion delay, 5.193 ns against release 1.1's
  5.035 ns and release 1.3's 5.078 ns (a ``target:`` row, which the clock
  targets check fails); every split of its gates tried lengthened its
  tree, and a density of 0.60 shortened it only this far;
* the layer RC correlation fails on one layer of each new layout (the
  block's met4 at 10.28%, the derivative's met3 at 10.16%, against 10%);
  the table was not refitted, since a refit changes every layout;
* the placement margin is lower than release 1.3's in both (block +1.148
  against +1.312 ns, derivative +1.503 against +1.521 ns), and the
  derivative's workload power 0.64 mW higher;
* mutants 2, 5 and 21, and 92 and 109 of the control draw, survive, as in
  release 1.3;
* scan_en is held by case analysis in both modes (design review P-04);
* two whole sign-off runs side by side can exhaust the build machine's
  47 GB.


3 Release 1.3
=============

Release 1.3 mends two faults of the RTL, found by bench runs, and one of the
flow's own sign-off checks, and lays both configurations out again. The
output link counted owed closing words in 4 bits and lost the 17th closing
word when the decoder stalled the link across 17 deadlines; the count is now
16 bits, as wide as the abandoned field of ``WINDOW_COUNT``. The lane
array's k0 assertion fired for users that were not running, after a core
reset whose first window completed before an ``ant_frame`` and after a
rejected ``ant_frame`` off the 256-chip grid; it now checks only clusters
whose user has a running finger. The scan shift and the floorplan and scan
check of ``make signoff`` read the detailed-placement netlist and DEF; they
now read the final ones. The planned size is the requirements' 37,000
cells again.

========================== ==================================================================
Item                       Content
========================== ==================================================================
RTL                        ``close_count`` of ``sic_output_link`` 16 bits (12 registers, about
                           60 cells); the k0 assertion of ``sic_lane_array`` for running users
testbench                  runs ``stall``, ``frame_late`` and ``frame_reject``, the extra bench
                           of both sign-off configurations, run by ``make bench-extra`` and
                           in CI; each fails on the RTL of release 1.2.2
own checks                 the floorplan and scan check reads the final DEF, follows every
                           buffer and delay cell and inverter pairs, and writes the chains
                           that it traces; the scan shift runs the final netlist with them
layout                     the inverted reset tree hangs on an inverter at the first tree's
                           root; placement density is a block setting, 0.42 in the block
views                      the abstract and three timing models of each configuration rebuilt
limits and pending list    ``cells = 37000`` in both limits files; ``size:cells`` rows; the
                           mutant rows removed; the clock targets of both configurations as
                           ``target:`` rows with runs G30 and GC12
documents                  twelve rules of the specification and interface settled or
                           corrected, the closing words that a stalled link holds, Section 6.6
                           (Size), the verification plan's runs and mutants
records                    layout runs G25 to G30, GC11 and GC12, sign-off runs SO15, SO16 and
                           SC7, the bench runs of the two faults
========================== ==================================================================

The sign-off runs are ``make signoff`` (SO16) in a clean checkout of commit
2b322d6 and ``make signoff-compact`` (SC7) in a clean checkout of commit
1788617, which changes only the pending list and the tools' README after
2b322d6. Run SO15, the first ``make signoff`` of that checkout, was ended by
the kernel's out-of-memory handler during drc, beside SC7, after every
other check had passed.

============================================ ====================== ======================
Result                                       Block (SO16, G30)      Derivative (SC7, GC12)
============================================ ====================== ======================
cells, buffers and ties aside (at most       90,322, missed         90,322, missed
55,500 for the planned 37,000)
mutants caught, all and control              27 of 30, 18 of 20     27 of 30, 18 of 20
power on the workload (goal 140 mW)          128.50 mW              121.95 mW
worst setup, worst hold                      +0.869, +0.145 ns      +0.542, +0.121 ns
core_clk skew, routed, slow (target 0.40 ns) 0.458 ns, missed       0.545 ns, missed
core_clk mean insertion delay, slow          5.702 ns, missed       5.078 ns, missed
static IR drop, VPWR                         0.080%                 0.081%
rebuilt views                                6 of 6 equal           6 of 6 equal
own checks                                   all pass               all pass
verdict                                      SIGNOFF OPEN           SIGNOFF OPEN
============================================ ====================== ======================

Open in release 1.3:

* the size of both configurations, 90,322 logic cells against the 55,500
  that sign-off allows for the planned 37,000 (specification, Section 6.6),
  a ``size:cells`` row of ``signoff/pending`` each; no area work was done;
* the routed skew and insertion delay of both configurations, ``target:``
  rows: the block's lower placement density lengthened its tree, and the
  late side of both has no repeating buffer for the ECO stage to take out;
* mutants 2, 5 and 21, and 92 and 109 of the control draw, survive; the
  check passes at 90%, and the project's proofs leave 2, 21 and 22 open;
* scan_en is held by case analysis in both modes, so its own transition
  is not timed against the gates' clock (design review P-04);
* the crowded spot east of the antenna SRAMs remains at a density of 0.50;
  the block avoids it by placing at 0.42, and no regional density was tried;
* the derivative's clock pin slew at the typical corner, 148.6 ps against
  the limit of 150 ps (SC7), passes with no margin that the flow sets;
* two whole sign-off runs side by side can exhaust the build machine's
  47 GB, as SO15 showed.

4 Release 1.2.2
===============

Release 1.2.2 meets release 1.2's routed skew target in the block and
brings the derivative's skew from 0.673 to 0.456 ns, with the ECO stage
alone changed (``doc/flow.rst`` Section 9.2). The stage now mends the late
side of the routed tree first: while a leaf lies more than 0.26 ns after
the median register latency, it takes out a clock buffer on that leaf's
path that only repeats the clock to one clock cell within 40 um, with no
larger input and no SRAM clock pin below (in the block, the buffers ahead
of the gates of lanes 7, 5 and 4; in the derivative, five buffers). It then
delays every leaf more than 0.05 ns ahead of the median (0.15 ns before),
keeping a delay cell only where it brings the leaf nearer the median or no
more than 0.21 ns after it. The RTL, constraints, outlines, pins, macro
placements and every stage up to the final one are those of release 1.2.1.

========================== ==================================================================
Item                       Content
========================== ==================================================================
ECO                        late pass over repeating clock buffers; balance window 0.10 ns
                           (was 0.30 ns); ``pnr(clock_late_limit)`` and
                           ``pnr(clock_bypass_reach)``
make include               the ECO stage's input sum waits for the final stage's extraction,
                           so a fresh build runs the stage once
views                      the abstract and three timing models of each configuration rebuilt;
                           the abstracts differ only in antenna areas of scan output pins
pending list               the block's skew row removed; the derivative's skew and insertion
                           delay rows give run GC10; the mutant rows record the retries
records                    runs G22 to G24, GC9 and GC10 in the layout record of release
                           1.2, sign-off runs SO13, SO14 and SC6
========================== ==================================================================

The sign-off runs are ``make signoff`` (SO14) from a clean checkout of
commit 5048d1d and ``make signoff-compact`` (SC6) from a clean checkout of
commit c12eaf7; the release commit keeps their design, flow, views and
configuration, and changes documents, the pending list's texts and the
records. Run
SO13 rebuilt release 1.2.1 on a replaced build machine, with every figure
of SO12 again.

============================================ ====================== ======================
Result                                       Block (SO14, G24)      Derivative (SC6, GC10)
============================================ ====================== ======================
power on the workload (goal 140 mW)          122.51 mW              123.13 mW
worst setup, worst hold                      +0.504, +0.140 ns      +0.241, +0.137 ns
core_clk skew, routed, slow (target 0.40 ns) 0.364 ns               0.456 ns
core_clk mean insertion delay, slow          5.021 ns               5.805 ns
static IR drop, VPWR                         0.080%                 0.081%
electrical                                   pass                   pass
rebuilt views                                6 of 6 equal           6 of 6 equal
own checks                                   all pass               all pass
verdict                                      SIGNOFF OPEN           SIGNOFF OPEN
                                             (mutants only)         (mutants only)
============================================ ====================== ======================

Open in release 1.2.2:

* the derivative's routed skew (0.456 ns against 0.40 ns) and insertion
  delay (5.805 ns against release 1.1's 5.035 ns), each a ``target:`` row
  of ``signoff/pending``; the block meets both of its clock targets;
* mutants, as in releases 1.0 to 1.2.1, with the same RTL and draw;
* scan_en is held by case analysis in both modes, so its own transition
  is not timed against the gates' clock (design review P-04);
* the block keeps the six detoured nets of release 1.2.1, with drivers
  sized for them, and the crowded spot that caused them; a placement that
  spreads it was not tried;
* the ECO stage's delay cells add to the clock power: the derivative's
  power rose by 0.41 mW against release 1.2.1 (SC6 against SC5), and the
  block's by 0.44 mW (SO14 against SO12); the share of the delay cells was not separated.

5 Release 1.2.1
===============

Release 1.2.1 is release 1.2 with the block's sign-off failure cured. In
release 1.2 (commit 94e066e) the block's run SO10 failed the electrical
check on 13 pins over the 0.75 ns slew limit at the slow corner: six nets
that the detailed router had led far round a crowded spot, up to 1.27 mm of
wire for pins 140 um apart, whose global routes, and so both of the ECO
stage's repairs, had seen them short. The ECO stage now ends with a slew
check on the routed wires (``doc/flow.rst`` Section 9.3): it extracts the
block at the slow corner, gives the driver of each net with a cell pin over
its limit the largest size of its kind, legalizes it with the rest locked
and lets the router join the kept wires again. In the block it resized six
drivers (run G21) and found no pin over the limit in its second round; in
the derivative it found none, and the derivative's layout and views equal
release 1.2's byte for byte.

========================== ==================================================================
Item                       Content
========================== ==================================================================
ECO                        slew check on the routed wires, up to ``pnr(eco_slew_rounds)``
                           rounds (3 unless a block sets it)
views                      the block's three timing models rebuilt (the LEF and SDCs, and all
                           of the derivative's views, unchanged)
pending list               the block's slew row removed, since sign-off refuses a row under
                           which nothing fails (run SO11)
records                    run G21 in the layout record of release 1.2, sign-off runs SO11,
                           SO12 and SC5
========================== ==================================================================

The sign-off runs are ``make signoff`` (SO12) and ``make signoff-compact``
(SC5) from a clean checkout of commit 2f516f7, whose design, flow, views and
configuration the release commit keeps.

============================================ ====================== ======================
Result                                       Block (SO12, G21)      Derivative (SC5, GC8)
============================================ ====================== ======================
power on the workload (goal 140 mW)          122.07 mW              122.72 mW
worst setup, worst hold                      +0.345, +0.148 ns      +0.255, +0.147 ns
core_clk skew, routed, slow (target 0.40 ns) 0.612 ns               0.673 ns
core_clk mean insertion delay, slow          4.991 ns               5.780 ns
static IR drop, VPWR                         0.080%                 0.081%
electrical                                   pass                   pass
rebuilt views                                6 of 6 equal           6 of 6 equal
own checks                                   all pass               all pass
verdict                                      SIGNOFF OPEN           SIGNOFF OPEN
                                             (mutants only)         (mutants only)
============================================ ====================== ======================

Open in release 1.2.1:

* the routed skew target of 0.40 ns, missed in the block (0.612 ns) and the
  derivative (0.673 ns), and the derivative's insertion delay (5.780 ns
  against release 1.1's 5.035 ns), each a ``target:`` row of
  ``signoff/pending``;
* mutants, as in releases 1.0 to 1.2, with the same RTL and draw;
* scan_en is held by case analysis in both modes, so its own transition
  is not timed against the gates' clock (design review P-04);
* the block keeps the six detoured nets, now with drivers sized for them,
  and the crowded spot that caused them (182 nets over 25 x 30 um); a
  placement that spreads it was not tried;
* in a fresh build, the ECO stage runs again at the second ``make`` call,
  because its input sum is first taken before the final stage's extraction
  exists; it rebuilds the same bytes and costs about ten minutes (fixed in
  release 1.2.2).

6 Release 1.2
=============

Release 1.2 recovers power in the block and the compact derivative with the
RTL of commit 0d8ce3f unchanged. Synthesis turns the register enables into
1,124 clock gates of the kit's latch-based gate with test enable, beside the
RTL's 16, and the netlist falls from 107,073 to 90,950 cells. The layouts
keep their released outlines, macro placements and pins, and the clock tree
is built and balanced for the gated netlist. Neither configuration is
signed off. Run SO10, ``make signoff`` from a clean checkout of
commit 436e97f (whose design, flow, views and configuration the release
commit keeps), ended SIGNOFF FAIL on 13 slew pins of the electrical check,
with mutants open; run SC4, ``make signoff-compact`` in the same checkout,
ended SIGNOFF OPEN (mutants only).

The following table gives what the release changes.

========================== ==================================================================
Item                       Content
========================== ==================================================================
synthesis                  clock gating of the register enables, equivalence with the hints,
                           ``constraints/synthesis.sdc`` read by synthesis alone
scan                       every inferred gate's test enable on ``scan_en``; the floorplan
                           check refuses a gate without it
floorplan                  the released core sizes kept whatever the netlist's area
clock tree                 the tree builder's skew bound at 0.45 ns, SRAM clock pins behind
                           gated registers beside the gate's buffer, no repeaters at gates,
                           trunk nets at twice the spacing in the block
ECO                        routed clock leaves balanced against the median latency, a second
                           electrical and hold repair on the new routes, 40% electrical
                           margin in the block
power report               ``make power-report``: the layout tool's workload power by group
                           and unit, with gate and load-enable activity
sign-off configuration     a power goal of 140 mW in both configurations
views                      LEF and Liberty of both layouts rebuilt; SDCs unchanged
documents                  the specification's power chapter (Section 11) with the clock plan,
                           its review in the design review (Section 1.4), the flow's clock
                           gating and tree stage (Section 9), the integration notes' release
                           1.2 section, and the run record of the layouts
========================== ==================================================================

The following table gives the results of the two sign-off runs and of the
final layouts (runs G20 and GC8, which the sign-off runs rebuilt byte for
byte).

============================================ ====================== ======================
Result                                       Block (SO10, G20)      Derivative (SC4, GC8)
============================================ ====================== ======================
power on the workload (goal 140 mW)          122.07 mW              122.72 mW
worst setup, worst hold                      +0.345, +0.148 ns      +0.255, +0.147 ns
core_clk skew, routed, slow (target 0.40 ns) 0.612 ns               0.673 ns
core_clk mean insertion delay, slow          4.991 ns               5.780 ns
static IR drop, VPWR                         0.080%                 0.081%
electrical                                   13 pins over, failed   pass
rebuilt views                                6 of 6 equal           6 of 6 equal
own checks                                   all pass               all pass
verdict                                      SIGNOFF FAIL           SIGNOFF OPEN (mutants only)
============================================ ====================== ======================

Open in release 1.2:

* the block's 13 slew pins at the slow corner after the ECO stage, a row
  of ``signoff/pending``;
* the routed skew target of 0.40 ns, missed in the block (0.612 ns) and the
  derivative (0.673 ns), and the derivative's insertion delay (5.780 ns
  against release 1.1's 5.035 ns), each a ``target:`` row of
  ``signoff/pending``;
* mutants, as in releases 1.0 and 1.1, with the same RTL and draw;
* scan_en is held by case analysis in both modes, so its own transition
  is not timed against the gates' clock (design review P-04).

7 Release 1.1
=============

Release 1.1 adds the compact derivative ``arbroath_sic_compact`` to release
1.0. It is the frozen RTL of commit 0d8ce3f, its netlist (synthesized again
to the same bytes) and its constraints, laid out by the same flow in a die of
2,636.72 x 1,890.40 um (4,984,455 um2), 19.6% under the block's, against a
goal of 5,000,000 um2. **The derivative is not signed off**, for the block's
reason: its release run SC2 (``make signoff-compact`` from a clean checkout
of commit 9efad1b, whose design, flow and configuration the release commit
keeps) ended SIGNOFF OPEN with mutants the only open check, the block's
``tool:`` row under the derivative's name. Run SC3, the same target from a
clean checkout of the release commit a4f0de2, gave the same verdict and
every figure of SC2 again (``runs/signoff_compact_3.rst``). Release 1.0 is
unchanged, and the block rebuilt on the release's flow equals it byte for
byte; run SO9, the block's whole ``make signoff`` from a clean checkout of
commit 976da0a, gave every figure of release 1.0's run SO8 again
(``runs/signoff_9.rst``).

The following table gives what the release adds.

========================== ==================================================================
Item                       Content
========================== ==================================================================
derivative settings        ``block/compact/settings.tcl``: 57% utilization, antenna rows at
                           the core edges with an 894 um central channel, met4 strap offset
                           6.9 um, ECO margins of 40% (slew) and 10% (antenna)
make targets               ``make VARIANT=compact ...``, ``make compact-TARGET`` and
                           ``make signoff-compact``; CI runs the derivative through detailed
                           placement with its early sign-off and floorplan check
shared flow changes        make includes that take the block's part as variables, and ECO
                           margins that a block may set (the block's values unchanged)
sign-off configuration     ``signoff/arbroath_sic_compact.toml`` with the derivative's locked
                           limits, and its rows in ``runs/signoff.csv``
hand-off views             ``views/compact``: LEF, Liberty at three corners, SDC of both modes
documents                  the floorplan derivation (block specification, Section 9.5), its
                           review (design review, Section 1.3), the integration notes,
                           Section 11, and the run records of runs C1 to C9, SC1 and SC2
========================== ==================================================================

The following table gives the result of run SC2.

================================= =============================================
Item                              SC2
================================= =============================================
verdict                           SIGNOFF OPEN (29 checks passed; mutants open)
die area                          4,984,455 um2 (goal 5,000,000)
setup, hold                       +0.139, +0.139 ns
power on the workload             171.4 mW
IR drop                           0.081% VPWR, 0.072% VGND
layer RC correlation              met1 7.12%, met2 6.79%, met3 8.99%, met4
                                  7.10%, total +0.13%
core_clk at the slow corner       4.834 to 5.366 ns, skew 0.532 ns
own checks                        all pass
================================= =============================================

The limits of Section 11 hold for the derivative too. Its worst path, a
covariance product at +0.139 ns, has less margin than the block's +0.918 ns,
and the block's layer RC table reaches 8.99% of its 10% limit on met3.

8 Release 1.0
=============

Release 1.0 is the first hand-off of Arbroath-SIC, the uplink interference
cancellation receiver of one HSUPA carrier, hardened flat on sky130hd at
76.8 MHz with 12 lanes and six SRAMs. **The block is not signed off.** The
release run (SO8, ``make signoff`` from a clean checkout of the release
commit, 53d6dcb) ended SIGNOFF OPEN: every check passed but mutants, which is open
on the pending list as a fault of the sign-off command (Section 10). Where
the command cannot decide a check, the specification lets the hand-off and
the release go on from the best routed database, and this release is made
so. ``signoff run --release``, which allows nothing open, would refuse it.
The release serves the chip's floorplan, timing and integration work; it
is not cleared for tape-out.

The following table gives what the repository contains.

========================== ==================================================================
Item                       Content
========================== ==================================================================
RTL                        ``rtl/`` and ``design.json``, frozen at commit 0d8ce3f, LANES = 12
reference model and bench  ``model/``, ``tb/`` and the directed cases in ``tests/cases``
constraints                ``constraints/``, modes func and shift
layout flow                the shared part in ``flow/``, ``tools/`` and ``scripts/``, and the
                           block's own part in ``block/``
hand-off views             ``views/``: LEF abstract, Liberty at ss_100C_1v60, tt_025C_1v80 and
                           ff_n40C_1v95, SDC of func and shift; ``make views`` rebuilds them
                           and the GDS, netlists and extraction beside them
sign-off configuration     ``signoff/``: configuration, limits and open items
documents                  Arbroath-SIC block specification, Arbroath-SIC interface
                           specification, Arbroath-SIC verification plan, Arbroath-SIC design
                           review, Arbroath-SIC layout flow, Arbroath-SIC chip integration
                           notes, Arbroath-SIC hand-off views, and the run records
========================== ==================================================================

9 Sign-off result
=================

Run SO8 was ``make signoff`` from a clean checkout of the release commit
(final layout ``14_eco_final``, setup +0.917 ns and hold +0.160 ns in the
flow's last report). Its checks are recorded in the run record of sign-off
run SO8. In short:

* passed (29): lock, rebuilt (6 of 6 views equal), design, size, bench (12
  runs, window cycles 14,719), coverage (99.1% of lines, 98.5% of
  branches), structure, placement, antenna, equiv, gatesim, crossings,
  grid, power (175.5 mW), macros, electrical (no pin over a limit), parasitics,
  slack (45 of 45 items, setup +0.918 ns, hold +0.160 ns), corners, IR drop
  (0.080%), exceptions, SDC, constrained, clocks (clock-pin slew 120.9 ps),
  rtl, routing, LVS, DRC and goals;
* open: mutants, 25 of 30 caught (bar 26), and 18 of 20 in control logic;
* not applicable: frozen, levels, faults, record (the run wrote
  ``runs/signoff.csv``).

The project's own checks passed on the same layout: layer RC correlation
(6.5 to 7.7% per layer, +1.25% in total), stage margins, the clock report,
the scan shift of all eight chains, the reset X check, the floorplan
check and the mutant proofs. Runs SO5, SO6 and SO7 (commits 0824bbf,
a10936c and fd42158) gave the same results.

10 Changes since the last run record
====================================

The design, the flow and the sign-off configuration are those of run SO7.
Since then only the documents changed: the README and these notes name
the release, and the run record of the mutant check gives its second try
on the released RTL.

11 Open items
=============

* Mutants: 25 of 30 caught (83.3% against 85%), a ``tool:`` row of
  ``signoff/pending``. The five survivors change no port in any cycle of the
  twelve bench runs, and the bench may not reach inside the design, where
  three of them break a rule of the specification. The check's own proof
  decided none of them; the project's equivalence proofs (``make
  mutant-proofs``) show mutants 5 and 27 to change no output from a reset
  under any inputs, and have no answer yet for 2, 21 and 22 (22 changes only
  bits that the estimate drops). Replaced, 5 and 27 would leave the score to
  two redrawn mutants, so the bar is not shown met. The check was run again
  on the released RTL with the same result: each of its proofs of the five
  survivors reached its limit of 20 s of processor time without an answer.

12 Limits of the release
========================

The following hold for every figure of this release, whatever the final
run gives.

* The SRAMs have a typical Liberty view only. Every slow and fast figure
  through an SRAM, and the SRAMs' power and IR drop, are estimates.
* The static IR drop assumes every met5 strap fed by the chip. Dynamic drop
  was not analysed.
* Power leaves out glitches, since the activity comes from a simulation
  without cell delays.
* Equivalence and the RTL check hold with ``scan_en`` and ``scan_mode`` at
  0 only. Capture with ``scan_mode`` high and ``scan_en`` low is not a
  constrained mode.
* The block was laid out and checked in orientation R0 only.
* The stage margins and the layer RC table rest on this block's record of
  one run each.

The checks that fall to the chip are listed in the Arbroath-SIC chip
integration notes, Section 10 (Not checked at block level).
