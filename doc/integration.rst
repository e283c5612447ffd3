.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

===================================
Arbroath-SIC chip integration notes
===================================

1 Block
=======

Arbroath-SIC is a hard block that receives one HSUPA carrier. The chip places
two instances, one for each carrier, from the hand-off views. ``make views``
writes them to ``build/views`` from the final routed stage, and
``make views-update`` copies the small ones into ``views/``: the LEF
abstract, a Liberty timing model at each of ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, and an SDC for each of the modes func and shift. The GDS,
netlists and extraction stay in ``build/views``. The views are described in
Arbroath-SIC hand-off views, which also names the layout they were built
from.

Figures below name the run that made them. Run SO6, ``make signoff`` from
a clean checkout of commit a10936c (107,073 cells, RTL frozen at commit
0d8ce3f), is the run they cite; the whole runs since, SO7 of commit
fd42158 and SO8 of release 1.0 (commit 53d6dcb), have the same design, flow
and configuration and gave every figure again (Arbroath-SIC run record of
sign-off run SO8). SO6's layout and views are
those of run T16 (Arbroath-SIC hand-off views). Run SO1 is the first
sign-off run, on the layout of run L18, and is named only where SO6 did not
give the figure again.

2 Outline and placement
=======================

2.1 Outline
-----------

The outline is frozen with the RTL. The following table gives it, in the
block's own coordinates with the origin at the die's lower left corner.

=================== ======================= ===========================
Item                Size (um)               Position (um)
=================== ======================= ===========================
die                 2,941.24 x 2,108.00     (0, 0) to (2,941.24, 2,108.00)
core                2,921.00 x 2,086.24     from (10.12, 10.88)
keep-out            210.12 x 210.88         from (2,731.12, 1,897.12) to the die corner
=================== ======================= ===========================

The die margin of 10 um is rounded up to whole sites (10.12 um) and whole
rows (10.88 um). The keep-out is 200 x 200 um of the core and runs on to the
die corner. Each instance takes 6.200 mm2 of die.

2.2 Orientation
---------------

The block was laid out and signed off in R0 only. Mirrored placements (MX,
MY, R180) keep every layer's routing direction and are allowed in
principle, but they move the pin edges and the keep-out, and none was
checked. Rotation by 90 degrees is not possible, since the supply pins on
met5 and the signal pins on met3 would leave their preferred directions.
Both instances should therefore be placed R0, side by side or one above the
other.

2.3 Keep-out
------------

The block puts no cell, row, tap or metal into the keep-out on any layer.
The Arbroath-SIC block specification, Section 9.1 (Outline), keeps the
block's placement and metal out of it and does not fix its use, so the chip
may route through it or place its own cells there. The LEF has no
obstruction and no pin in the corner. Note that a LEF outline is a
rectangle, so the chip's placer still sees the corner as part of the block,
and rows or placement blockages there must be set in the chip's own
floorplan. The met5 straps that pass the keep-out's band stop at
x = 2,729.52 um.

2.4 Pins
--------

Signal pins lie on three edges and none on the north. The pin placer puts
each pin inside the region of the table below, so pin positions can move
when the layout is rebuilt. The chip must take them from the LEF of the
release.

========= ======= ====== ============================== ================================
Edge      Layer   Pins   Region (um, along the edge)    Ports
========= ======= ====== ============================== ================================
west      met3    35     y from 632.40 to 1,475.60      antenna input
east      met3    40     y from 527.00 to 1,868.00      soft-symbol link
south     met2    104    x from 1,029.43 to 1,911.81    APB, scan, clocks and resets
north     .       0      .                              none
========= ======= ====== ============================== ================================

``core_clk`` is fixed at the middle of the south edge (about x = 1,470.62 um),
where its tree starts equally far from both SRAM groups. The east region
ends 240 um below the die's top, clear of the keep-out. The following table
gives the ports by edge. Port functions are in the Arbroath-SIC interface
specification, Section 1 (Ports).

========= ============== ====== ===== ==========
Edge      Port           Dir    Bits  Clock
========= ============== ====== ===== ==========
west      ant_valid      in     1     core_clk
west      ant_sync       in     1     core_clk
west      ant_frame      in     1     core_clk
west      ant_i0         in     8     core_clk
west      ant_q0         in     8     core_clk
west      ant_i1         in     8     core_clk
west      ant_q1         in     8     core_clk
east      sym_valid      out    1     core_clk
east      sym_ready      in     1     core_clk
east      sym_data       out    32    core_clk
east      sym_user       out    3     core_clk
east      sym_first      out    1     core_clk
east      sym_last       out    1     core_clk
east      sym_abort      out    1     core_clk
south     core_clk       in     1     (clock)
south     core_rst_n     in     1     (async)
south     pclk           in     1     (clock)
south     presetn        in     1     (async)
south     apb_paddr      in     12    pclk
south     apb_psel       in     1     pclk
south     apb_penable    in     1     pclk
south     apb_pwrite     in     1     pclk
south     apb_pwdata     in     32    pclk
south     apb_prdata     out    32    pclk
south     apb_pready     out    1     pclk
south     apb_pslverr    out    1     pclk
south     apb_irq        out    1     pclk
south     scan_en        in     1     (static)
south     scan_mode      in     1     (static)
south     scan_in        in     8     (shift)
south     scan_out       out    8     (shift)
========= ============== ====== ===== ==========

The clock-tree stage puts a buffer at every switching port other than the
clocks. ``apb_paddr[1:0]`` and ``apb_penable`` are not read.

3 Supplies
==========

3.1 Pins and grid
-----------------

The supply pins are the met5 straps, VPWR and VGND, 38 of each, 3.20 um
wide. The straps of each net repeat every 55.2 um. The first VPWR strap is
centred 13.8 um above the core's lower edge (y = 24.68 um) and each VGND
strap 27.6 um above its VPWR strap. The straps run east-west across the
whole core, from x = 10.12 um to 2,931.12 um, and end 10.12 um inside the
die edge. met5 is the top layer of the kit, so nothing can drop onto the
straps from above. The chip must bring its own met5 straps to the same
heights and join them at the strap ends.

The table gives the block's own grid below the pins.

========= =================== ============= ==================================================
Layer     Width (um)          Pitch (um)    Extent
========= =================== ============= ==================================================
met1      0.48                row           rails along every row
met4      1.60                55.2          north-south over the standard cells, stopping at
                                            the SRAMs
met5      3.20                55.2          east-west over the whole core, joined to the SRAMs'
                                            met4 rings (vccd1, vssd1)
========= =================== ============= ==================================================

3.2 IR drop
-----------

The chip's static IR-drop budget is 2% on each rail, and the block was
signed off against the same 2% with every met5 strap held at its ideal
voltage. The table gives the drop of run SO6 from its sign-off report, at
the workload power of Section 4 with 4 mA counted for each of the six SRAMs.

====== =============== ========= ==================== =========================================
Rail   Worst drop      Of 1.8 V  Of the chip's 2%     Where
====== =============== ========= ==================== =========================================
VPWR   1.44 mV         0.080%    4.0%                 antenna buffer SRAM, (1,230.27, 710.23) um
VGND   1.30 mV         0.072%    3.6%                 antenna buffer SRAM, (427.11, 1,393.33) um
====== =============== ========= ==================== =========================================

The block therefore uses at most 4% of the budget, and 1.92% (34.6 mV) is
left for the chip's grid from its bumps to the strap ends. That holds only
when the chip feeds all 38 straps of each net. A chip that feeds fewer raises
the block's own share, which has not been analysed. The drop is static, and
the SRAM currents rest on the stated 4 mA, so both figures are estimates.

4 Power
=======

Each instance draws 175.5 mW on the workload bench run (mode func,
tt_025C_1v80, core clock 13.02 ns) in run SO6, or 97.5 mA from 1.8 V. The
following table gives the groups of the sign-off report.

====================== ==========
Group                  Power (mW)
====================== ==========
clock tree             36.8
sequential             48.6
combinational          24.0
SRAMs                  66.0
total                  175.5
====================== ==========

Leakage is 0.09 mW of the total. Two instances take 350.9 mW. The activity
comes from a simulation without cell delays, so glitch power is left out,
and the SRAM power is only what their Liberty and the 7.2 mW per macro of
the limits state.

5 Clocks
========

5.1 Periods
-----------

The two clocks are asynchronous to each other. Every crossing between them
is inside the block, and the chip must not relate them. The table gives
their periods in each mode.

========== ========== ========== ==========================================
Port       func       shift      Notes
========== ========== ========== ==========================================
core_clk   13.02 ns   40 ns      76.8 MHz in func, from the tester in shift
pclk       40 ns      40 ns      25 MHz
========== ========== ========== ==========================================

Uncertainty is 0.39 ns for setup and 0.05 ns for hold on both clocks.

5.2 Insertion delay
-------------------

The port budgets of the block count from the mean clock arrival at its
registers. The table gives that mean at each corner, from sign-off's own
extraction in run SO6, and the largest offset from it of a register at a
port (131 registers on core_clk, 79 on pclk).

========== ============== ============== ==========================
Clock      Corner         Mean (ns)      Largest port offset
========== ============== ============== ==========================
core_clk   ss_100C_1v60   5.381          0.466 ns
core_clk   tt_025C_1v80   2.991          0.255 ns
core_clk   ff_n40C_1v95   1.970          0.166 ns
pclk       ss_100C_1v60   0.988          0.003 ns
pclk       tt_025C_1v80   0.563          0.002 ns
pclk       ff_n40C_1v95   0.375          0.001 ns
========== ============== ============== ==========================

``scripts/clock_report.tcl`` gives the spread over every register on the
flow's own extraction of the same layout. The table gives its report of run
SO6 at the two corners it reads.

========== ======== ======= ========= ========= ========= =========
Clock      Corner   Sinks   Min (ns)  Mean (ns) Max (ns)  Skew (ns)
========== ======== ======= ========= ========= ========= =========
core_clk   slow     16,334  4.915     5.381     5.723     0.807
core_clk   fast     16,334  1.804     1.970     2.087     0.283
pclk       slow     87      0.985     0.988     0.991     0.006
pclk       fast     87      0.374     0.375     0.377     0.003
========== ======== ======= ========= ========= ========= =========

The timing models of the views carry the insertion delay of the layout they
were built from, and the hand-off SDC counts the port budgets from the clock
edge alone. The chip's timer must therefore read the models with propagated
clocks and take the delay from them, not from the tables above.

6 Resets
========

``core_rst_n`` and ``presetn`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer inside the
block, so the chip may drive them from any source without a timing relation
to either clock. No order between the two resets is required. The minimum
low time of each at the pin, and what the APB port and the soft-symbol link
do while either domain is in reset, are given in the Arbroath-SIC block
specification, Section 2.2 (Resets), and apply at the chip. In mode shift
both synchronizers are bypassed, and the tester must hold both resets high
while it shifts.

7 Port budgets
==============

The budgets of the block's constraints are given as delays outside the
block, counted from the mean clock arrival at the block's registers. Every
input is driven by ``sky130_fd_sc_hd__buf_4``, every output has 10 fF of
load and the soft-symbol outputs 20 fF. The table gives them for both modes.

============================== ========== ================ ========== ============================
Ports                          Clock      Max (ns)         Min (ns)   Inside the block at ss (ns)
============================== ========== ================ ========== ============================
ant_* inputs                   core_clk   4.6              0.0        13.02 - 4.6 - 0.39
sym_* outputs                  core_clk   6.5              0.0        13.02 - 6.5 - 0.39
sym_ready input                core_clk   6.5              0.0        13.02 - 6.5 - 0.39
apb_* inputs and outputs       pclk       20.0             0.0        40 - 20 - 0.39
scan_in[0], scan_out[0]        pclk       10.0             0.0        three quarters of the period
scan_in[7:1], scan_out[7:1]    core_clk   3.255 (func),    0.0        three quarters of the period
                                          10.0 (shift)
============================== ========== ================ ========== ============================

The resets have no port budget. Each is bounded to 13.0 ns from its pin to
its loads, and hold is not checked on them.

Every net of the block is held to 0.75 ns of slew. The hand-off SDC gives
the same numbers against the clock edge (``-clock core_clk -max 4.6``, for
example), as Section 5.2 states.

The Liberty models are written at three corners, each from its own cell
library and extraction. The table gives them.

============== ======================= ============ ========================
Corner         Cell library            Extraction   SRAM view
============== ======================= ============ ========================
ss_100C_1v60   ss_100C_1v60            max RC       tt_025C_1v80
tt_025C_1v80   tt_025C_1v80            nom RC       tt_025C_1v80
ff_n40C_1v95   ff_n40C_1v95            min RC       tt_025C_1v80
============== ======================= ============ ========================

Setup is signed off at ss_100C_1v60 with 5% on-chip variation, and hold at
every corner. In run SO6 the worst setup slack was +0.918 ns and the worst
hold slack +0.160 ns over both modes and all three corners.

8 SRAMs
=======

The kit gives the six SRAMs a typical Liberty view only
(``sky130_sram_2kbyte_1rw1r_32x512_8`` four times,
``sky130_sram_1kbyte_1rw1r_8x1024_8`` twice). The block times them with that
view at every corner, with 10% derate each way. Every slow and fast figure
that rests on a path through an SRAM is therefore an estimate, in the
block's sign-off and in the timing models alike, and so are the SRAMs'
power and IR-drop figures. The SRAM insides are black boxes in the block's
DRC and LVS.

9 Test
======

9.1 Modes and controls
----------------------

Scan is full, with eight chains, and the SRAMs are outside them. The table
gives the modes and their control pins.

=========== =========== ========== ==================================================
Mode        scan_mode   scan_en    Effect
=========== =========== ========== ==================================================
func        0           0          normal operation
shift       1           1          clock gates open, reset synchronizers bypassed,
                                   every scan flip-flop takes its scan input, both
                                   clocks at 25 MHz from the tester
=========== =========== ========== ==================================================

Both control pins are static. The chip must tie ``scan_en`` and
``scan_mode`` low outside test.

9.2 Chains
----------

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. No chain crosses
between the clock domains, so no lockup latch is needed, and no chain ends
on the first stage of a synchronizer. The table gives the chains of run SO6.

========= ========== =================== ==========================
Chain     Clock      Flip-flops          Budget at the pins
========= ========== =================== ==========================
0         pclk       87                  10.0 ns
1 to 7    core_clk   2,333 or 2,334      quarter of the period
========= ========== =================== ==========================

In run SO6 a pattern was shifted through all eight chains of the stitched
netlist in simulation, and every chain passed.

10 Not checked at block level
=============================

The following were not checked by the block's own runs, and fall to the
chip.

* Timing of the ports against the chip's logic. The block assumes the
  budgets of Section 7 and that ``ant_*`` and ``sym_*`` are synchronous to
  ``core_clk`` and ``apb_*`` to ``pclk``. A crossing at the chip boundary
  into either domain is the chip's to synchronize.
* The capture of a scan test (``scan_mode`` high, ``scan_en`` low), which is
  not a constrained mode. Mode shift was timed but not searched for
  crossings, and the shift entry of ``core_rst_n`` rests on a written
  reason only.
* Equivalence with ``scan_en`` or ``scan_mode`` high. The scan outputs were
  not compared, and 3,595 of 49,641 compare points of the RTL check rest on
  20,000 random cycles rather than a proof.
* The join of the chip's met5 straps to the block's, dynamic IR drop, and a
  supply fed over fewer than all straps.
* Any orientation other than R0, and the keep-out as the chip uses it.
* The antenna rule on chip wires into the block's pins, and metal density.
* Slow and fast timing through the SRAMs (Section 8).

11 Compact derivative
=====================

11.1 Outline and pins
---------------------

The compact derivative is the same netlist in a smaller outline (Arbroath-SIC
block specification, Section 9.5). A chip places either the block or the
derivative for each carrier; both views name the macro ``arbroath_sic``.
The derivative's views stand in ``views/compact`` and ``build/compact/views``
(``make VARIANT=compact views``). Its figures come from run SC2,
``make signoff-compact`` from a clean checkout of commit 9efad1b. The table
gives the outline in the derivative's own coordinates.

=================== ======================= ===========================
Item                Size (um)               Position (um)
=================== ======================= ===========================
die                 2,636.72 x 1,890.40     (0, 0) to (2,636.72, 1,890.40)
core                2,616.48 x 1,868.64     from (10.12, 10.88)
keep-out            210.12 x 210.88         from (2,426.60, 1,679.52) to the die corner
=================== ======================= ===========================

Each instance takes 4.984 mm2 of die, 1.216 mm2 less than the block. The
pins keep the block's edges, layers, ports and rules, in regions scaled to
the smaller edges. The following table gives them.

========= ======= ====== ============================== ================================
Edge      Layer   Pins   Region (um, along the edge)    Ports
========= ======= ====== ============================== ================================
west      met3    35     y from 567.12 to 1,323.28      antenna input
east      met3    40     y from 472.60 to 1,650.40      soft-symbol link
south     met2    104    x from 922.85 to 1,713.85      APB, scan, clocks and resets
north     .       0      .                              none
========= ======= ====== ============================== ================================

``core_clk`` is at the middle of the south edge (about x = 1,318.59 um).
The met5 supply straps keep the block's heights from y = 24.68 um, 34 of each
net, and those beside the keep-out end at x = 2,425.00 um.

11.2 Power, clocks and timing
-----------------------------

The following table gives the derivative's figures beside the block's (run
SO8, which repeats SO6's).

=========================================== ==================== ====================
Figure                                      Block                Derivative
=========================================== ==================== ====================
power on the workload, tt_025C_1v80         175.5 mW             171.4 mW
static IR drop, VPWR and VGND               0.080%, 0.072%       0.081%, 0.072%
core_clk mean arrival, ss_100C_1v60         5.381 ns             5.035 ns
core_clk mean arrival, tt_025C_1v80         2.991 ns             2.827 ns
core_clk mean arrival, ff_n40C_1v95         1.970 ns             1.872 ns
largest port offset, core_clk at ss         0.466 ns             0.278 ns
pclk mean arrival, ss_100C_1v60             0.988 ns             1.299 ns
core_clk skew over all registers, slow      0.807 ns             0.532 ns
worst setup, worst hold                     +0.918, +0.160 ns    +0.139, +0.139 ns
=========================================== ==================== ====================

The skew and spread come from the project's clock report on the flow's own
extraction, and the rest from sign-off's report. The clock tree of the
derivative is 0.35 ns earlier at the slow corner than the block's, so a
chip that balances its tree to the block must take the derivative's timing
models in its place.

11.3 Differences from the block
-------------------------------

The following table lists every difference that the chip sees. Everything
else in these notes holds for the derivative.

=============================== ========================================================
Item                            Derivative
=============================== ========================================================
outline and keep-out            Section 11.1
pin positions                   the same edges and order, in the regions of Section 11.1
supply straps                   34 of each net in place of 38, the same heights
met4 straps                     offset 6.9 um in place of 13.8 um (inside the block)
SRAM placement                  antenna buffers along the south and north core edges
timing models and power         Section 11.2
hand-off SDCs                   equal to the block's
=============================== ========================================================

12 Release 1.2
==============

Release 1.2 keeps the RTL, ports, pins, outlines, macro placements and mode
constraints of releases 1.0 and 1.1, so the chip takes only the new timing
models, abstracts and power figures. The block and the derivative now carry
1,124 clock gates inferred by synthesis beside the RTL's 16, and every gate's
test enable is on ``scan_en``, which so drives 1,124 more pins than before
through the block's own scan-enable tree.

The following table gives the figures that the chip sees, beside those of
releases 1.0 and 1.1. The clock figures come from the project's clock report
on the flow's own extraction of the final layouts (runs G20 and GC8), and
the rest from sign-off (runs SO10 and SC4).

=========================================== ========================= =========================
Figure                                      Block                     Derivative
=========================================== ========================= =========================
power on the workload, tt_025C_1v80         122.07 mW (175.5)         122.72 mW (171.4)
static IR drop, VPWR and VGND               0.080%, 0.072%            0.081%, 0.072%
core_clk mean arrival, slow corner          4.991 ns (5.381)          5.780 ns (5.035)
core_clk mean arrival, fast corner          1.816 ns (1.970)          2.082 ns (1.872)
core_clk skew over all registers, slow      0.612 ns (0.807)          0.673 ns (0.532)
core_clk skew over all registers, fast      0.225 ns (0.283)          0.207 ns
largest port offset, core_clk at ss         0.144 ns (0.466)          0.177 ns (0.278)
worst setup, worst hold                     +0.345, +0.148 ns         +0.255, +0.147 ns
=========================================== ========================= =========================

The figures in parentheses are those of releases 1.0 and 1.1.

The block's tree now arrives 0.39 ns earlier at the slow corner, and the
derivative's 0.75 ns later, than in the releases that the chip may have
balanced to. A chip tree balanced to release 1.0 or 1.1 must take the new
timing models in their place.

13 Release 1.2.1
================

Release 1.2.1 changes six drivers of the block's routed layout, which the
ECO stage's slew check resized (``doc/flow.rst`` Section 9.3), and nothing
in the derivative. The chip takes the block's three timing models again:
their core_clk minimum period falls from 12.6755 to 12.6754 ns at
ss_100C_1v60, from 6.4556 to 6.3378 ns at tt_025C_1v80 and from
4.1322 to 4.1201 ns at ff_n40C_1v95, and the latest clock tree path moves by
under 1 ps; no other arc changes. The abstract, both hand-off SDCs, the
pins, the power figures and the clock figures of Section 12 stand, and the
derivative's views are release 1.2's, byte for byte. The block's figures of
Section 12 were measured again on the release's layout (runs G21 and SO12)
and are the same.

14 Release 1.2.2
================

Release 1.2.2 changes the routed clock trees of both configurations: the
ECO stage takes out repeating clock buffers on late paths and delays the
early leaves to within 0.05 ns of the median (``doc/flow.rst`` Section
9.2). Ports, pins, outlines, macro placements, the hand-off SDCs and the
power grid are those of release 1.2.1. The chip takes the new abstracts,
which differ only in the antenna areas of scan output pins, and the new
timing models of both configurations, in which every arc changed.

The clock figures come from the project's clock report on the flow's own
extraction of the final layouts (runs G24 and GC10), and the rest from
sign-off (runs SO14 and SC6).

=========================================== ========================= =========================
Figure                                      Block                     Derivative
=========================================== ========================= =========================
power on the workload, tt_025C_1v80         122.51 mW (122.07)        123.13 mW (122.72)
static IR drop, VPWR and VGND               0.080%, 0.072%            0.081%, 0.072%
core_clk mean arrival, slow corner          5.021 ns (4.991)          5.805 ns (5.780)
core_clk mean arrival, fast corner          1.826 ns (1.816)          2.090 ns (2.082)
core_clk skew over all registers, slow      0.364 ns (0.612)          0.456 ns (0.673)
core_clk skew over all registers, fast      0.149 ns (0.225)          0.181 ns (0.207)
largest port offset, core_clk at ss         0.094 ns (0.144)          0.131 ns (0.177)
worst setup, worst hold                     +0.504, +0.140 ns         +0.241, +0.137 ns
=========================================== ========================= =========================

The figures in parentheses are those of release 1.2.1 (Sections 12 and 13).
The mean arrivals moved by 0.03 ns at most, so a chip tree balanced to
release 1.2 or 1.2.1 needs no change beyond the new models.

15 Release 1.3
==============

Release 1.3 changes the RTL of the output link, which now holds the closing
words of up to 65,535 windows abandoned while the decoder holds
``sym_ready`` low (interface specification, Section 1), and lays both
configurations out again. A decoder that counts windows by their first and
closing words stays in step through such a stall. Ports, pins, outlines,
macro placements, the hand-off SDCs and the power grid are those of
release 1.2.2. The block now places at a lower density, so its clock tree
arrives later. The chip takes the new abstracts and the new timing models
of both configurations.

The clock figures come from the project's clock report on the flow's own
extraction of the final layouts (runs G30 and GC12), and the rest from
sign-off (runs SO16 and SC7).

=========================================== ========================= =========================
Figure                                      Block                     Derivative
=========================================== ========================= =========================
power on the workload, tt_025C_1v80         128.50 mW (122.51)        121.95 mW (123.13)
static IR drop, VPWR and VGND               0.080%, 0.072%            0.081%, 0.072%
core_clk mean arrival, slow corner          5.702 ns (5.021)          5.078 ns (5.805)
core_clk mean arrival, fast corner          2.075 ns (1.826)          1.851 ns (2.090)
core_clk skew over all registers, slow      0.458 ns (0.364)          0.545 ns (0.456)
core_clk skew over all registers, fast      0.196 ns (0.149)          0.216 ns (0.181)
largest port offset, core_clk at ss         0.115 ns (0.094)          0.139 ns (0.131)
worst setup, worst hold                     +0.869, +0.145 ns         +0.542, +0.121 ns
=========================================== ========================= =========================

The figures in parentheses are those of release 1.2.2 (Section 14). The
block's mean arrival rose by 0.68 ns and the derivative's fell by 0.73 ns,
so a chip tree balanced to release 1.2.2 must be balanced again to the new
models.

16 Release 1.3.1
================

Release 1.3.1 lays both configurations out again on release 1.3's netlist
(``runs/layout_clock_targets.rst``). Ports, pins, outlines, macro
placements, the hand-off SDCs and the power grid are those of release 1.3.
The block places at a density of 0.50 with one area held at 40%, the
derivative at 0.60, and both split the inferred clock gates whose
registers lie far apart, so both carry more clock gates: 1,759 in the
block and 1,770 in the derivative, against 1,141, every one with its test
enable on ``scan_en``. The chip takes the new abstracts and the new timing
models of both configurations.

The clock figures come from the project's clock report on the flow's own
extraction of the final layouts (runs G37 and GC18), and the rest from
sign-off (runs SO17 and SC8).

=========================================== ========================= =========================
Figure                                      Block                     Derivative
=========================================== ========================= =========================
power on the workload, tt_025C_1v80         125.68 mW (128.50)        122.59 mW (121.95)
static IR drop, VPWR and VGND               0.080%, 0.072%            0.081%, 0.072%
core_clk mean arrival, slow corner          4.882 ns (5.702)          5.193 ns (5.078)
core_clk mean arrival, fast corner          1.788 ns (2.075)          1.877 ns (1.851)
core_clk skew over all registers, slow      0.295 ns (0.458)          0.344 ns (0.545)
core_clk skew over all registers, fast      0.176 ns (0.196)          0.166 ns (0.216)
largest port offset, core_clk at ss         0.077 ns (0.115)          0.076 ns (0.139)
worst setup, worst hold                     +1.030, +0.166 ns         +1.015, +0.143 ns
=========================================== ========================= =========================

The figures in parentheses are those of release 1.3 (Section 15). The
block's mean arrival fell by 0.82 ns and the derivative's rose by
0.12 ns, so a chip tree balanced to release 1.3 must be balanced again to
the new models.

17 Release 1.3.2
================

Release 1.3.2 lays both configurations out again on release 1.3's netlist,
with the layer RC table refitted and the clock tree's root chain rebuilt
(``runs/layout_rc_clock.rst``). Ports, pins, outlines, macro placements,
the hand-off SDCs and the power grid are those of release 1.3. The
block's lanes' clock gates are split in two, one copy for each side of the
core, so the block carries 1,773 clock gates and the derivative
1,775, every one with its test enable on ``scan_en``. The core clock
reaches the tree through three clkbuf_16 from the pin in place of the
builder's four cells. The chip takes the new abstracts and timing models
of both configurations.

The clock figures come from the project's clock report on the flow's own
extraction of the final layouts (runs G40 and GC22), and the rest from
sign-off (runs SO19 and SC9).

=========================================== ========================= =========================
Figure                                      Block                     Derivative
=========================================== ========================= =========================
power on the workload, tt_025C_1v80         125.21 mW (125.68)        122.94 mW (122.59)
static IR drop, VPWR and VGND               0.080%, 0.072%            0.081%, 0.072%
core_clk mean arrival, slow corner          4.680 ns (4.882)          4.996 ns (5.193)
core_clk mean arrival, fast corner          1.720 ns (1.788)          1.808 ns (1.877)
core_clk skew over all registers, slow      0.396 ns (0.295)          0.321 ns (0.344)
core_clk skew over all registers, fast      0.131 ns (0.176)          0.163 ns (0.166)
largest port offset, core_clk at ss         0.090 ns (0.077)          0.113 ns (0.076)
worst setup, worst hold                     +1.232, +0.160 ns         +1.013, +0.165 ns
=========================================== ========================= =========================

The figures in parentheses are those of release 1.3.1 (Section 16). The
block's mean arrival fell by 0.202 ns and the derivative's by 0.197 ns,
so a chip tree balanced to release 1.3.1 must be balanced again to the
new models.
