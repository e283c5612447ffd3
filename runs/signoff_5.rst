.. ============================================================================
.. signoff_5.rst : whole sign-off runs SO5 and SO6
.. ============================================================================

==========================================
Run record: sign-off runs SO5 and SO6
==========================================

1 Runs
======

Both runs were ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
from a clean checkout in a folder beside the project's own, so that the lock
check had the locked limits to compare, on a build machine with 15 cores and
47 GB, with an empty home folder. SO5 had the machine to itself; a CI run
shared it with SO6 for the first 15 minutes.

* **SO5**, commit 0824bbf (the flow of commit e5c0a67 and the views of run
  T16; the commits between change only records). Synthesis gave 107,073
  cells in under a minute, and the layout reached ``14_eco_final`` in 8
  minutes and its views in 4 more. The flow's last report gave setup
  +0.917 ns at ss_100C_1v60 and hold +0.160 ns at ff_n40C_1v95, as in run
  T16. The sign-off run took 51 minutes (the drc deck ran for 37 of them),
  and the own checks followed: 66 minutes from the checkout to the end of
  ``make signoff``.
* **SO6**, commit a10936c, the same design and flow; its two commits change
  only the sums by which make decides which layout stage to redo (Section
  5). Its layout reached ``14_eco_final`` in 10 minutes and its DEF is
  equal byte for byte to SO5's; the GDS differs only in the dates of 579
  library and structure records out of 28,257,484. The sign-off run took 57
  minutes, and ``make signoff`` ended 74 minutes after the checkout, with no
  layout stage run twice.

Both ended **SIGNOFF OPEN**: 29 checks passed, mutants is open and on the
pending list, and frozen, levels, faults and record had nothing to judge.
The block is therefore not signed off. Every own check of ``make signoff``
passed on the same layout. The 86 figures of the two reports are equal but
for the RTL simulation time, and the ``runs/signoff.csv`` that each wrote
with ``--record`` is the same; the one committed is SO6's.

2 Checks
========

The table gives each check of SO6 as the run printed it (items passed, and
the figure of the report where it matters); SO5 printed the same items.

============ ========== =============================================================
Check        Result     Items and figure
============ ========== =============================================================
lock         pass       2 of 2, the locked limits equal the project's copy
rebuilt      pass       6 of 6, the committed views equal those rebuilt (T16's)
design       pass       14 of 14
size         pass       107,067 cells, 105,704 logic cells of 214,000 planned
bench        pass       16 of 16, window cycles 14,719 (at most 20,480)
coverage     pass       lines 99.1%, branches 98.5%
structure    pass       7 of 7, three unread inputs listed
placement    pass       4 of 4, taps at most 13.8 um from a cell (15)
antenna      pass       no net breaks a rule
equiv        pass       6 of 6, with scan_en and scan_mode at 0
gatesim      pass       24 of 24, synthesis and final netlists
crossings    pass       6 of 6, 84 crossings
grid         pass       7 of 7
mutants      open       25 of 30 caught (83.3%, bar 85%); control 18 of 20 (90%, bar
                        70%); the survivors are those of the pending row
power        pass       175.5 mW on the workload at tt_025C_1v80, 100% annotated
macros       pass       11 of 11
electrical   pass       19 of 19, no pin over a slew, capacitance or fanout limit in
                        either mode at any corner (40 pins in SO3, 209 in SO2)
parasitics   pass       0 of 164,895 loaded nets without parasitics at each corner
slack        pass       45 of 45, setup +0.918 ns, hold +0.160 ns
corners      pass       12 of 12
ir           pass       VPWR 0.080% (1.44 mV), VGND 0.072% (1.30 mV), at most 2%
exceptions   pass       3 of 3, 10 exceptions over 20,482 endpoints
sdc          pass       23 of 23
constrained  pass       19 of 19, 86,536 timed endpoints
clocks       pass       16 of 16, clock-pin slew 120.9 ps at tt_025C_1v80 (150 ps),
                        port skew 0.466 ns at ss_100C_1v60 (0.5 ns)
rtl          pass       7 of 7, with scan_en and scan_mode at 0
routing      pass       6 of 6, 0 violations, 0 opens, 0 shorts
lvs          pass       11 of 11, SRAMs as the kit's black boxes
drc          pass       3 of 3, 236 KLayout rules, no marker
goals        pass       window cycles 14,719 (20,480); die 6,200,134 um2 (6,200,200)
frozen       n/a        the configuration freezes nothing
levels       n/a        no macro is a hardened block
faults       n/a        no fault is listed
record       n/a        14 figures written to ``runs/signoff.csv``
============ ========== =============================================================

Excerpt of the sign-off log of SO6 (``build/pnr/logs/signoff.log``), the
check lines and the verdict::

    signoff 1.6d: arbroath_sic (block, sky130hd); logs in build/signoff/arbroath_sic
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 41 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  grid         7 of 7 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  placement    4 of 4 items passed, 391 s
    PASS  antenna      1 of 1 items passed, 504 s
    PASS  gatesim      24 of 24 items passed, 903 s
    PASS  crossings    6 of 6 items passed, 939 s
    PASS  macros       11 of 11 items passed, 1082 s
    OPEN  mutants      1 of 2 items passed, 1199 s
    PASS  power        4 of 4 items passed, 1216 s
    PASS  electrical   19 of 19 items passed, 1461 s
    PASS  parasitics   3 of 3 items passed, 1464 s
    PASS  slack        45 of 45 items passed, 1467 s
    PASS  corners      12 of 12 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  exceptions   3 of 3 items passed, 1820 s
    PASS  constrained  19 of 19 items passed, 1820 s
    PASS  clocks       16 of 16 items passed, 1820 s
    PASS  sdc          23 of 23 items passed, 1820 s
    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  routing      6 of 6 items passed, 1946 s
    PASS  lvs          11 of 11 items passed, 2093 s
    PASS  drc          3 of 3 items passed, 3427 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN arbroath_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

3 Figures
=========

Slack of SO6 in each mode and corner (ns), from sign-off's timing reports:

============ ============= ============= ============= ============= ============= =============
Mode         setup ss      hold ss       setup tt      hold tt       setup ff      hold ff
============ ============= ============= ============= ============= ============= =============
func         +0.918        +0.639        +3.376        +0.298        +4.373        +0.160
shift        +4.491        +0.639        +8.310        +0.298        +9.919        +0.160
============ ============= ============= ============= ============= ============= =============

The flow's last report (``14_eco_final``) gave setup +0.917 ns at
ss_100C_1v60 and hold +0.160 ns at ff_n40C_1v95: within 1 ps of sign-off's
in both, against the 25 ps that the flow is held to.

The worst slew in the electrical check is 0.2465 ns at the SRAM address pin
``u_antenna_buffer.g_antenna[0].g_bank[1].u_bank.u_sram/addr1[7]`` at
ss_100C_1v60, held to the constraints' 0.75 ns as a listed macro pin. Every
other figure: die 2,941.24 x 2,108.00 um, 161,111 placed instances, cell
area 1.529 mm2 and SRAM area 1.545 mm2, 51.7% utilization, 9.96 m of
wire over 1,407,786 vias, power 175.5 mW at tt_025C_1v80 of which 66.0 mW in
the SRAMs and 36.8 mW in the clock, clock latency 5.381 ns and skew
0.808 ns at ss_100C_1v60.

4 Own checks
============

``make signoff`` ran the project's own checks after sign-off, on the same
layout. All passed, in both runs with the figures below.

============================ ==================================================
Check                        Result
============================ ==================================================
layer RC correlation         met1 6.65%, met2 6.46%, met3 7.67%, met4 7.62%
                             median per-net error (10%); +1.25% in total (5%),
                             estimate 2,018.1 pF against 1,993.2 pF extracted
stage margins                placed +1.463, after the tree +1.170, routed
                             +0.917 ns, against 1.00, 0.75 and 0 ns
clock report                 core_clk 4.915 to 5.723 ns slow (skew 0.807 ns),
                             1.804 to 2.087 ns fast (0.283 ns); pclk 0.985
                             to 0.991 ns slow, 0.374 to 0.377 ns fast
scan shift                   8 of 8 chains, 87 and 7 x 2,333 or 2,334 flops
reset X check                every control output known from two edges after
                             each reset (1,558 core and 509 APB samples)
floorplan check              pass, utilization 0.5045 placed, channels as
                             planned, eight chains
============================ ==================================================

The final layout picture, ``runs/layout.png``, is drawn from this DEF.
The clock report also gives each SRAM clock pin against its own registers:
the largest offset is 0.773 ns at the slow corner, at ``clk0`` of the
second decision buffer, later than its registers.

5 Notes and what was not checked
================================

The sign-off run printed these notes; each is a limit of the result, not a
failure.

* equiv and rtl compare with ``scan_en`` and ``scan_mode`` at 0 only, and
  not the eight ``scan_out`` ports; the own scan-shift check covers shift.
* rtl: 3,575 of 49,641 compare points (the canceller's cluster sums among
  them) rest on 20,000 random cycles, not on a proof.
* crossings: the shift mode only shifts the scan chains and was not
  searched; ``core_rst_n``'s other crossings are listed with a reason and
  not verified.
* slack: paths through the SRAMs are estimates, since their timing views
  are typical only. Power leaves out glitches, and the SRAMs' power and
  IR drop rest on their Liberty.
* lvs treats the SRAMs as the kit's black boxes; the router's checker skips
  some LEF58_ENCLOSURE rules (the drc check ran the full deck).

Within ``make signoff`` of SO5, the floorplan check's own make found every
sum of stages 1 to 8 changed and ran them again, with the same results
(its ``8_detail_place.def`` was equal to the first). The list of the kit's
run-time views in each stage's sum was a wildcard read when make started,
before a clean build had made the views. Commits 5a46e2c and a10936c make
the technology set-up and the macro view step write the sums of their
outputs, and the stage sums read those lists. In SO6 the floorplan check
found the stages current and ran none of them, and CI on commit a10936c
(14 steps passed) ran each stage once.

``signoff run --release`` was not run: the mutant check is open, and a
release run allows nothing open.
