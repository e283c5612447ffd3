.. ============================================================================
.. closure_3.rst : scan-enable slew and the port buffer at presetn
.. ============================================================================

==================================================
Run record: scan-enable slew traced and closed
==================================================

1 The miss
==========

Run SO2 failed sign-off's electrical check on slew at the scan-enable
leaves (209 pins over 0.75 ns at ss_100C_1v60). The flow's own slew
reports showed none of them, and the cause was not traced in that run.

Sign-off's electrical check alone (``signoff run --only electrical``) was
run on the final layout of run T13, which is the layout that commit aec4a80
builds (its DEF is equal byte for byte to the one rebuilt from a clean
checkout of commit 0cce7db). It failed 5 of 19 items:

=================================== ===================================================================
Item                                Figure
=================================== ===================================================================
slew, func and shift, ss_100C_1v60  216 pins over 0.75 ns; worst ``u_lane_array.g_lane[0].u_clock_gate.u_cell/SCE``
                                    1.484 ns, ``u_covariance.solve_done$_DFF_PP0_/SCE`` 1.466 ns
slew, func and shift, tt_025C_1v80  73 pins over 0.75 ns; worst ``scan_en_buffer_2_12/A`` 0.91 ns
port_buffers                        ``presetn`` meets logic with no buffer between
=================================== ===================================================================

2 Causes
========

The following were read on T13's final database, with sign-off's
extraction and with the flow's, in OpenROAD.

* **Scan enables held constant.** The functional constraints hold
  ``scan_en`` and ``scan_mode`` at 0 by case analysis, and the flow times
  and repairs in the functional mode. The timer then gives the enable trees
  no slew (0.020 ns at ``u_covariance.solve_done$_DFF_PP0_/SCE`` in the
  flow's view, against 1.466 ns in sign-off's), so no repair ever sized
  them, and no report showed them. Sign-off's electrical check judges those
  nets as switching, in both modes. With the case analysis taken off in the
  flow's own view of the same layout and extraction, the flow counted 200
  slew violations with the worst 1.483 ns at the same clock gate pin, and
  setup and hold slack did not move (+0.42 and +0.13 ns).
* **Clock gates moved after the enable tree was built.** The tree is built
  by place at detailed placement. The clock tree stage then moves clock
  gates towards their registers: ten moved by 92 to 1,485 um in T13, six of
  the lane gates by more than 580 um. The leaf net ``scan_en_branch_0_568``,
  a buf_4 at (1955, 181) um, still fed ``u_lane_array.g_lane[0]``'s gate at
  (2397, 839) um, 0.28 pF of wire in all.
* **Long trunks.** The trunk net ``scan_en_branch_3_1`` (buf_16 at
  (1151, 1606) um, eight buf_16 loads up to 1 mm away, 0.74 pF of wire) gave
  1.40 ns at its far loads, since repair never saw it.
* **Port buffer removed.** At stage 8 ``presetn`` drove one repair buffer.
  Timing repair after the clock tree removed it (7,573 buffers removed in
  that stage), and electrical repair then left the synchronizer's register
  on the port net.

3 Fixes
=======

* Electrical repair at detailed placement and in the ECO stage runs with
  the scan enables free, and their constant values are put back for timing
  repair (``free_scan_enables`` and ``hold_scan_enables`` in the shared
  settings). The ECO stage already released the held trees for its
  electrical repair.
* After the clock tree, each scan-enable load further than the leaf span
  (250 um) from its leaf buffer is moved to the nearest leaf buffer of the
  same tree.
* Input port buffers and the nets to them are held from the clock tree
  stage on, so that timing repair cannot remove them.
* The final stages write ``_electrical.rpt`` (slew, capacitance and fanout
  violators with the scan enables free) and print the counts, so that the
  flow's last report shows what sign-off's electrical check judges.

A first layout with the fixes (commit a937e38, stopped at stage 12 for a
comment that the shared-flow check refused) moved 15 scan-enable loads
after the tree, 6 to 178 um from their new leaf buffers, and held 92 input
port buffers. Its slack by stage was at least that of T13 (setup +1.293 ns
after the tree against +1.146, -0.082 ns at global route against -0.135,
+0.579 ns at the first final stage against +0.425; hold +0.049 ns before
the ECO against +0.070).

4 Run SO3 and the second round
==============================

Run SO3 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 7230b6e, the fixes above. The flow's last report gave setup
+0.575 ns and hold +0.157 ns, and its new electrical report 12 slew
violations. Sign-off passed design, size, structure, bench, coverage,
placement, equiv, antenna, grid, parasitics, slack (45 of 45), corners,
crossings, macros, power, rtl and lvs; port_buffers and the typical-corner
slew now passed inside electrical. The rebuilt check failed (2 of 6), since
the committed views were T13's. The kernel's out-of-memory killer ended
the run after lvs, while other runs shared the machine, so mutants,
gatesim, routing, ir, drc, clocks, sdc, constrained, exceptions and goals
were not reached. The checkout lay outside the project's folder, so the
lock check had nothing to compare.

Electrical counted 40 pins over 0.75 ns at ss_100C_1v60 in both modes:

============================================== ====== ===========================================
Group                                          Pins   Worst (ns)
============================================== ====== ===========================================
wires from the clkbuf_4 copies beside the      10     1.028 at the repeater of the antenna buffer
leaves to the repeaters at far SRAM clock             g_antenna[1].g_bank[1] clk1
pins, and two antenna loads on them
buffers and inverters below the scan-data tie  28     0.863
cell that drove nothing
elsewhere (a repair buffer, a scan-enable      2      0.783
trunk buffer)
============================================== ====== ===========================================

The flow's electrical report of the same layout listed the first and last
groups (12 pins) with sign-off's figures within 0.1%. Over 1,183 pins above
0.5 ns that both views list, the ratio of sign-off's slew to the flow's had
a median of 1.000 and a maximum of 1.003. The second group was missing from
the flow's view because its nets are constant: after the stitch, 1,458
cells (614 of them below the tie cell, and the scan-out ports' old
drivers) drove nothing but one another.

Fixes, in commit 62c6938 and e3716b3:

* a far SRAM clock pin's buffer beside the leaf is a clkbuf_16;
* the ECO's electrical repair aims 20% under the slew and capacitance
  limits, since the nets that it changes are routed again afterwards (it
  had found 11 slew violations where the final report before it counted
  53);
* the scan stitch removes every buffer and inverter that drives nothing,
  with the tree above it.

5 Runs T15, SO4 and T16
=======================

Run T15 (``make views`` of commit 62c6938) ended with setup +0.658 ns and
hold +0.157 ns and no violation in the flow's electrical report, but with
the tie cell's tree of 614 cells still in place. Run SO4 (``make signoff``
of commit c1467fb, T15's views committed) ran from a checkout beside the
project's folder and passed lock (2 of 2), rebuilt (6 of 6), design, size,
structure, bench, coverage, equiv, antenna, crossings, grid and placement;
it was stopped by hand after placement, to leave the machine's memory to
the run of the next commit.

Run T16 (``make views`` of commit e5c0a67, every stage rerun) removed
1,458 cells at the stitch. Setup at global route rose to +0.220 ns (from
-0.088 ns in T15), and the first final stage gave +0.918 ns and hold
+0.110 ns with 43 slew violations, all on the scan-enable trees. The ECO
stage repaired them, and the final stage gave setup +0.917 ns, hold
+0.160 ns and no slew, capacitance or fanout violation. Its worst slew,
0.748 ns at ``load_slew121285/A``, is a buffer that the ECO added on a
scan-enable trunk, 2 ps under the limit. The whole run that judges these
fixes is SO5 (the third run record of a whole sign-off).
