.. ============================================================================
.. signoff_2.rst : second whole sign-off run
.. ============================================================================

=================================
Run record: second sign-off run
=================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the block from a clean
checkout of commit 8e86d07 (RTL of the freeze at 0d8ce3f, 107,073 cells) to
the final layout ``14_eco_final`` and its views in 47 minutes, and then ran
``signoff run signoff/arbroath_sic.toml`` on four cores in modes func and
shift at the three corners. The flow's last report gave setup +0.538 ns at
ss_100C_1v60 and hold +0.141 ns at ff_n40C_1v95, with no routing or antenna
violation. The table gives each check as the run printed it.

============ ========== =========================================================
Check        Result     Figure or failing item
============ ========== =========================================================
design       pass       14 items
size         pass
bench        pass       16 items, window cycles 14,719
coverage     pass
placement    pass
antenna      pass       no net (14 in SO1)
grid         pass
slack        pass       45 items, every mode and corner
corners      pass
macros       pass
lvs          pass       SRAMs as the kit's black boxes
exceptions   pass
clocks       pass       16 items (210 clock pins over 150 ps in SO1)
constrained  pass
sdc          pass
routing      pass
electrical   fail       slew at ss_100C_1v60, 209 pins over 0.75 ns, worst
                        1.432 ns at u_broadcast.cluster_data0[3] SCE; 90 pins
                        at tt_025C_1v80, worst scan_en_buffer_2_12/A 0.903 ns
parasitics   fail       scan_en_port has no parasitics at each corner
rtl          error      the final netlist could not be read (see below)
structure    error      as rtl
crossings    error      as rtl
equiv        error      as rtl
gatesim      error      12 of 13 items; the final netlist as rtl
power        error      as rtl
ir           error      as rtl
mutants      open       25 of 30 caught, listed in signoff/pending
drc          see 3
rebuilt      n/a        no entry in that commit's configuration
============ ========== =========================================================

2 Causes
========

Seven checks stopped in sign-off's netlist reader on line 648,331 of the
final netlist: ``Failed to detect width for identifier
\u_antenna_buffer_g_antenna_0__g_bank_0__u_bank_u_sram_addr1_0__driver``.
The buffer that the flow places at each SRAM input drove a net of its own
name, and so did the buffer at the scan-enable port, which also left
``scan_en_port`` without parasitics. The nets are now named apart from their
buffers (``..._pin`` and ``scan_en_port_out``).

The slew misses are on the scan-enable leaves. The ECO stage released the
held scan-enable trees and repaired three nets; the flow's slew report after
it showed none of sign-off's 209 pins. Whether the missing parasitics of the
root net take part was not traced.

The hand-off views that this run built were committed and rebuilt from a
second clean checkout of the commit that holds them; all six came out equal
byte for byte, and sign-off's rebuilt check passed (6 of 6).

3 DRC and the own checks
========================

The drc check passed (3 of 3 items, 97 minutes): no npc.2 marker, against
ten in SO1, after the padding of and2_0 and conb_1. The goals check passed.
Sign-off's figures: setup slack +0.536 ns and hold slack +0.141 ns, so the
flow's last report (+0.538 and +0.141 ns) lay within 2 ps. The run wrote
``runs/signoff.csv`` with ``--record``. The own checks that ``make
signoff`` runs after it all passed on the same layout:

============================ ==================================================
Check                        Result
============================ ==================================================
layer RC correlation         met1 6.59%, met2 6.36%, met3 7.60%, met4 7.45%
                             median per-net error; +0.99% in total (10%, 5%)
stage margins                placed +1.059, after the tree +1.129, routed
                             +0.538 ns against 1.00, 0.75 and 0 ns
clock report                 core_clk 5.391 to 6.197 ns slow (skew 0.806 ns),
                             1.987 to 2.256 ns fast; pclk 1.03 / 0.39 ns
scan shift                   8 of 8 chains
reset X check                every control output known after each reset
floorplan check              pass, utilization 0.5023 placed
============================ ==================================================
