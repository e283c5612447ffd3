.. ============================================================================
.. critical_paths.rst : worst routed path of each critical class
.. ============================================================================

==============================================
Run record: critical path classes, slow corner
==============================================

1 Run
=====

The figures come from run B0, the layout of commit f15af28 rebuilt with
eight placement threads (12_final, 107,073 cells before repair). The
layout tool ran ``scripts/critical_paths.tcl`` on four threads with the
ss_100C_1v60 Liberty, the SRAMs' typical views, the max-RC extraction
``12_final.max.spef`` and the func constraints ``constraints/func.sdc``, with
the tree marked as built and every clock propagated. The constraints carry the
5% OCV, the 10% SRAM derate and the 0.39 ns setup uncertainty, so the slacks
are setup slacks under the sign-off constraints at one corner.

Each class follows its data from register to register, and the script reports
the worst path of every leg. A leg whose pattern finds no path stops the
script with an error, so a class is never reported empty. The script was seen
to fail in this way on a copy of the layout with the antenna SRAMs' ``dout1``
pins disconnected, and on a folder without a database.

2 Results
=========

The table gives the worst path of each leg. Register names drop the cell-type
suffix of the netlist (``$_DFFE_PP_``), and names inside the banks and lanes
drop their parents (``u_antenna_buffer``, ``u_bank``, ``u_combiner``,
``u_buffer``, ``u_lane_array``). Distance is the Manhattan distance from the
launching instance, or the macro pin, to the capturing one.

================================= ========== ======================================= ====================================== ===== =============
Class and leg                     Slack (ns) Start                                   End                                    Cells Distance (um)
================================= ========== ======================================= ====================================== ===== =============
SRAM read, macro to capture       3.784      g_antenna[1].g_bank[1] u_sram/dout1[10] g_antenna[1].g_bank[1] dout1[10]       3     332
SRAM read, capture to spine       9.254      g_antenna[1].g_bank[0] dout1[24]        u_broadcast.spine_data1[24]            3     318
SRAM read, spine to cluster       7.731      u_broadcast.spine_data0[8]              u_broadcast.cluster_data0[8]           7     1,392
SRAM read, cluster into lanes     0.988      u_broadcast.cluster_data0[25]           g_lane[3].u_lane.hold_q[33]            27    1,258
Residual, capture to difference   2.499      g_antenna[1].g_bank[0] dout1[24]        u_antenna_buffer.update_data[63]       13    340
Residual, canceller to difference 2.716      u_canceller.out_value[63]               u_antenna_buffer.update_data[55]       12    1,460
Residual, difference to pin regs  5.587      u_antenna_buffer.update_valid           g_antenna[1].g_bank[0] din0_pin[23]    13    1,302
Residual, pin regs to write port  9.965      g_antenna[0].g_bank[0] din0_pin[30]     g_antenna[0].g_bank[0] u_sram/din0[30] 3     715
Covariance, products to terms     0.700      u_covariance.capture_data1[0]           u_covariance.term11[15]                22    845
Covariance, terms to accumulators 1.031      u_covariance.term_first                 u_covariance.acc11[24]                 35    2,107
Decision read, macro to capture   3.809      g_buffer[1] u_sram/dout1[2]             g_buffer[1] dout1[2]                   6     716
Decision read, capture to window  6.738      g_buffer[1] dout1[4]                    u_combiner.dec_window[139]             8     114
Decision read, window into lanes  7.443      u_combiner.dec_window[137]              g_lane[10].u_lane.tap0_q[1]            10    1,233
Ports, ant_* to registers         5.183      ant_frame                               u_chip_writer.input_frame              5     1,368
Ports, registers to sym_*         3.464      u_output_link.port_word[25]             sym_data[18]                           1     100
Ports, sym_ready to registers     1.734      sym_ready                               u_output_link.port_word[20]            12    210
================================= ========== ======================================= ====================================== ===== =============

The worst of all classes is the covariance product at +0.700 ns, ahead of the
lane input at +0.988 ns. That product slack (``term11[15]``) agrees with the
flow's own routed setup report. The block's worst path is the lane weighting
(+0.635 ns at a lane's ``product_q``), which is not one of these classes.

3 Path structure
================

3.1 SRAM read to the lanes
--------------------------

The read reaches the lanes through four registers (capture, spine, cluster,
lane), so no single path runs from ``dout1`` into a lane. The macro read is a
half-cycle path launched at the falling edge. It takes 0.50 ns in the macro,
two buffers and the capture register's enable mux, and its capture registers
sit in the central channel about 0.3 mm from the read pins. The spine to
cluster hop carries the data 1.4 mm east through seven buffers with 7.7 ns to
spare. The limiting leg is the cluster register into the lane. Three buffers
carry the word 1.3 mm to lane 3, and the lane's despreading arithmetic follows
in the same cycle (27 cells in all, with a majority gate and two full-adder
carries of 0.8 to 1.0 ns each).

3.2 Residual read-subtract-write
--------------------------------

The subtraction is in the antenna buffer, with the canceller's registered sum
as its second operand. Both legs into ``update_data`` end in an 8-bit ripple
subtractor, six full adders of about 0.9 ns each (5.6 to 5.7 ns). The capture
leg also carries a 1.2 ns hold delay cell on the capture register's output.
The canceller leg starts at the south middle and crosses 1.5 mm to the central
channel. The write-back legs are wide. ``update_valid`` steers the data and
address of all four write ports (128 data bits) and fans out through ten
buffers over 1.3 mm. ``wmask0`` is tied high, so the write port is timed at
``din0``, ``addr0``, ``csb0`` and ``web0`` only. One data pin register of bank
0 of antenna 0 sits in the central channel, 0.7 mm from its write port, but
still has 10 ns of slack.

3.3 Covariance 8x8 products
---------------------------

The product leg starts at the capture registers in the central channel and
forms the 8x8 products of a term and their sum in one cycle (22 cells, six
full adders, 10.4 ns of logic), and it ends in two buffer stages (0.8 ns). The
accumulate leg starts at the ``term_first`` select, which clears 108
accumulator bits. It is limited by a four-inverter fan-out tree and the
accumulator's carry chain (35 cells), and it runs 2.1 mm from the channel to
an accumulator at the south middle.

3.4 Decision-buffer read to the lanes
-------------------------------------

The macro read of decision buffer 1 is the worst leg. Its capture registers
were placed south of buffer 0, 0.7 mm from the read port that faces the
mid-height channel, so five buffers carry the data (1.7 ns with the enable
mux). The capture to window leg is the 4-bit difference of the two decisions
(8 cells), and the window to lane leg crosses 1.2 mm to lane 10 in the west
cluster through six buffers.

3.5 Antenna and soft-symbol ports
---------------------------------

The antenna inputs take 1.4 ns through the input buffer and four repair
buffers, because the chip writer's input registers were placed under the lower
antenna row, 1.4 mm from the west pins. The symbol outputs leave through one
delay cell used as the output buffer (1.4 ns). ``sym_ready`` is the tightest
port. After its 6.5 ns input budget, two hold buffers and the input buffer, it
enables the output word register through four fan-out buffers and the load mux
(12 cells, 3.4 ns).

4 Compact derivative
====================

The same script ran on the final layout of the compact derivative (run C9,
the layout of its sign-off run, ``build/compact/pnr/14_eco_final``, with its
own max-RC extraction and the same constraints). The table gives its worst path of each leg beside the
block's of Section 2. Distance is measured as there.

================================= ============ ============== ===== =============
Class and leg                     Block (ns)   Derivative     Cells Distance (um)
                                               (ns)
================================= ============ ============== ===== =============
SRAM read, macro to capture       3.784        2.852          5     1,122
SRAM read, capture to spine       9.254        9.159          6     758
SRAM read, spine to cluster       7.731        8.596          7     1,342
SRAM read, cluster into lanes     0.988        0.788          26    879
Residual, capture to difference   2.499        2.876          14    609
Residual, canceller to difference 2.716        4.146          9     347
Residual, difference to pin regs  5.587        4.210          20    687
Residual, pin regs to write port  9.965        9.537          5     1,920
Covariance, products to terms     0.700        0.138          19    261
Covariance, terms to accumulators 1.031        1.119          44    1,636
Decision read, macro to capture   3.809        4.151          2     227
Decision read, capture to window  6.738        7.297          8     131
Decision read, window into lanes  7.443        6.203          12    2,477
Ports, ant_* to registers         5.183        4.884          3     151
Ports, registers to sym_*         3.464        3.018          3     57
Ports, sym_ready to registers     1.734        1.584          11    271
================================= ============ ============== ===== =============

The derivative's worst leg, and its worst path of all, is the covariance
product into ``term11[13]`` at +0.138 ns. It is not a long path: 19 cells
over 261 um, against the block's 22 cells over 845 um. Its slack was set by
the placement repair, which stopped once further sizing cost more area than
the tool's price of time allowed in the fuller die (run C1 showed the same
stop). The accumulate leg, the block's 2,107 um path, runs 1,636 um in the
derivative. The canceller now stands 347 um from the subtractor, against
1,460 um in the block, and the antenna input registers 151 um from their
pins, against 1,368 um, because the central channel lies beside the west
pins. The decision window reaches the far lane over 2,477 um, since the
west lane cluster lies at the far end of the channel, and keeps 6.2 ns.

5 Unchecked
===========

Hold, the fast corner and the shift mode were not part of this run. The
``Cells`` and ``Distance`` columns count the data path only. The wire delay
that the report gives per leg is the interconnect RC delay alone (0.01 to 0.13
ns), since the wire capacitance appears in the cell delays. The SRAM paths
rest on the macros' typical views with the 10% derate.
