.. ============================================================================
.. closure_2.rst : closure of the first sign-off run's misses
.. ============================================================================

============================================
Run record: closure of the first sign-off run
============================================

1 Start
=======

The first whole sign-off run (SO1, ``signoff_1.rst``) failed antenna, drc,
electrical and clocks. The flow of commit f15af28 was rebuilt with eight
placement threads as run B0 (routed setup +0.635 ns, hold +0.075 ns), and
each class was traced on B0 with ``signoff run --only`` and the flow's own
tools. Runs T2 to T10 then changed the flow. Every run below starts from the
same netlist (107,073 cells) and RTL freeze.

2 Causes and fixes
==================

2.1 Antenna
-----------

Sign-off's antenna check on B0 found 6 nets, the flow's checks none. Both
use the same partial-ratio rules and the same SRAM LEF views, but the kit's
cell LEF, which the technology set-up copied unchanged, gives
``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` equal to its diffusion
area (0.4347 um2). The flow's checks added it to the gate area of every net
that had a diode, and sign-off's cell view has none. On an SRAM pin with its
0.06 um2 that divided the ratio by 8.2, so one diode hid every miss. Checked
net by net on B0:

============================ ========= ======== ================ ===========
Net (pin)                    Layer     Limit    Sign-off ratio   Flow ratio
============================ ========= ======== ================ ===========
``_011192_`` (SRAM addr1[4]) met4      4,199    8,491            1,030
``net48315`` (SRAM addr1[3]) met4      3,610    7,556            916
``net36920`` (SRAM addr1[3]) met4      3,610    3,676            446
``net31982`` (cell A2)       met4      3,843    3,961            1,437
============================ ========= ======== ================ ===========

With the line removed from the copy, the flow's check printed sign-off's six
nets with the same figures. The set-up now removes it, and global routing
stops if the diode carries a gate area. Diodes alone could not mend an SRAM
pin (each adds about 6.5 um of allowed wire), so every switching SRAM input
now gets a buffer of its own at the pin before global placement, and the
long wire ends on that buffer's input. Placing the pin registers themselves
at the pins (T2, T3) took global routing from 2,449 to 6,598 tracks over
115% and overflowed; the buffers (T7) routed with none.

The 0.06 um2 on each SRAM input moved from the technology set-up to the
block's macro views. In the kit's netlist every address, data and mask input
reaches the D input of one openram_dff, 0.60 um2 of gate, so the figure is a
tenth of it and keeps the flow strict.

2.2 DRC npc.2
-------------

The ten markers of SO1 were not at tie cells. Each lay on the left edge of
an ``and2_0`` abutting an ``o21ai_0``, ``o21ai_1`` or ``buf_1``, read off
sign-off's checked GDS at the marker positions. ``and2_0`` now gets one site
of room on its left, and ``conb_1`` one on each side, before every
legalization (detailed placement, tree, global route, antenna repair, ECO).

2.3 Slew on scan_en
-------------------

The flow's tree for scan_en was never built: timing-driven global placement
had already buffered the net, so the tree step found one load at the port.
The repair buffers were never sized, because the net is under case
analysis. The repeaters are now stripped and the tree built by place, held
from repair like the reset trees. With buf_4 throughout (T7) the upper levels
reached 1.75 ns at ss_100C_1v60. With buf_16 trunks of fanout 8 (T8) the
worst was 1.08 ns, at leaves whose 17 loads spanned up to 1.4 mm where the
lane registers are sparse. Leaves are now also split until they span 250 um
or less (T10).

2.4 Clock slew at the typical corner
------------------------------------

The 210 pins of SO1 were on the leaves that the SRAM clock pins had been
moved onto (leaf nets up to 1.5 mm long with two SRAM pins, 345 ps at
tt_025C_1v80). Each SRAM clock pin now gets a copy of the leaf buffer of its
registers, fed from the same net, so it keeps their latency. Placed at the
pin (T7) it loaded the net above the leaves; placed beside the leaf buffer
(T8) a decision buffer's pin 700 um away still saw 435 ps. A pin further than
200 um from its leaf now gets a clkbuf_8 repeater at the pin (T10). The tree
is built to 0.20 ns at the slow corner and without the size 1 and 2 clock
buffers. Smaller sink clusters (20 sinks and 60 um in T2, 30 and 100 um in
T4) tripled the leaves and the clock wire on met3 and met4, and global
routing then missed setup by 4 to 6 ns.

2.5 Flow timing against sign-off
--------------------------------

On B0 the flow's final report read setup +0.635 ns against sign-off's
+0.873 ns. The layout tool's built-in extraction gave 5.3% more wire
capacitance in all (1,998 pF against 1,897 pF) and 20% more on the median
net than sign-off's OpenROAD extraction with the same rules, and the port
budgets' reference pins were chosen before any parasitics were read. The
final stage now extracts with OpenROAD and reads the constraints after the
parasitics. Timed alone on B0:

====== ======== ====== ============ ============ ==========
Mode   Corner   Check  Flow before  Flow after   Sign-off
====== ======== ====== ============ ============ ==========
func   slow     setup  0.635        0.872        0.873
func   fast     setup  4.590        4.640        4.642
func   fast     hold   0.075        0.085        0.085
shift  slow     setup  5.547        5.565        5.564
shift  fast     hold   0.075        0.085        0.085
====== ======== ====== ============ ============ ==========

The ECO stage reads the final stage's extraction and is now the final
layout (14_eco_final), with up to three rounds of antenna repair.

3 Runs
======

Figures at the last stage reached, in ns (setup at ss_100C_1v60 with max RC,
hold at ff_n40C_1v95 with min RC).

===== ======================================== ============== ======== ======== =========================
Run   Change                                   Stage          Setup    Hold     Result
===== ======================================== ============== ======== ======== =========================
B0    flow of f15af28, eight threads            final          +0.635   +0.075   sign-off antenna 6 nets
T2    pin registers at pins, clusters 20/60 um  final          -1.341   +0.038   4 gcell edges over
T3    as T2, default clusters                   global route   .        .        overflow, stopped
T4    as T2, clusters 30/100 um                 global route   -4.138   -0.137   stopped by hand
T5    T3 without pin registers                  global route   +0.583   +0.123   no overflow
T6    T3 without the scan-enable rebuild        global route   .        .        overflow, stopped
T7    buffers at the SRAM pins                  final          +0.361   +0.107   0 overflow, 0 DRC
T8    T7, ECO final, buf_16 trunks              ECO final      +1.218   +0.136   sign-off antenna passes
T10   T8, leaf span, SRAM clock repeaters       ECO final      +0.538   +0.141   rebuilt as SO2
===== ======================================== ============== ======== ======== =========================

T8's sign-off run of antenna, clocks and electrical passed antenna with no
net, and stopped on the other two: the SRAM buffers' names kept the escape
characters of their instances, which the SPEF reader refused. T10 names them
plainly.

4 Result
========

Run SO2 (``signoff_2.rst``) rebuilt T10's flow from a clean checkout. Antenna,
drc and clocks passed, as did timing in every mode and corner with the flow's
report within 2 ps of sign-off's. Electrical still failed on scan-enable
leaves (209 pins, worst 1.432 ns), and the names of the added buffers' nets
stopped seven checks; both are listed in the record of that run.
