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
the ECO against +0.070). The whole run that judges the fixes is SO3
(``signoff_3.rst``).
