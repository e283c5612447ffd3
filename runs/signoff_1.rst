.. ============================================================================
.. signoff_1.rst : first whole sign-off run
.. ============================================================================

================================
Run record: first sign-off run
================================

1 Run
=====

``make signoff`` rebuilt the block from an empty build folder (flow of commit
44c4f65, RTL of the freeze at 0d8ce3f, 107,073 cells) to GDS in 10.7 minutes
and then ran ``signoff run signoff/arbroath_sic.toml`` with the configuration
and open items of commit 14df1a4 on four cores, in modes func and shift at the three corners. The layout is run L18 of
``layout_closure.rst``, repeated with identical figures. The table gives each
check as the run printed it.

============ ========== =========================================================
Check        Result     Figure or failing item
============ ========== =========================================================
lock         pass
design       pass
size         pass       under 1.5 times the locked cell count
structure    fail       unread inputs apb_paddr[0], apb_paddr[1], apb_penable
bench        pass       12 runs, window_cycles 14,719
coverage     pass       lines and branches
antenna      fail       14 nets, mostly long met3 and met4 wires to SRAM address
                        pins (worst ratio 8,669 against 4,199 at addr1[2])
equiv        pass       compared with scan_en and scan_mode at 0
placement    pass
grid         pass
crossings    pass       shift mode not searched; core_rst_n shift entry on reason
lvs          pass       SRAMs as the kit's black boxes
electrical   fail       slew, 123 pins over 0.75 ns at ss_100C_1v60 in both modes;
                        worst 1.155 ns on the scan_en net at a lane clock gate's
                        SCE pin and an antenna diode on it
parasitics   pass
slack        pass       setup, hold, recovery, removal in every mode and corner
corners      pass
macros       pass
power        pass       workload activity
gatesim      pass       synthesized and final netlists, random and all-ones starts
rtl          pass
ir           pass       0.07% (VPWR) and 0.08% (VGND) worst static drop
exceptions   pass
constrained  pass
clocks       fail       clock-pin slew at tt_025C_1v80, 210 of 16,421 pins over
                        150 ps, worst 358.75 ps at a decision-buffer address
                        register
sdc          pass
routing      pass       no router marker, open or short
drc          fail       rule npc.2, 10 markers (tie cells beside other cells)
mutants      open       25 of 30 caught, listed in signoff/pending
goals        pass       window cycles 14,719 against 20,480
record       fail       no runs/signoff.csv yet
============ ========== =========================================================

The run ended SIGNOFF FAIL after 91 minutes, with 23 checks passed. Its main
figures: worst setup slack +0.508 ns and worst hold slack +0.084 ns over
every mode and corner, 167.7 mW on the workload, 9.06 m of signal wire,
1.468 mm2 of cells in a 6.094 mm2 core.

The static drop is fed over every met5 strap, the command's default, so it
says little about the chip's real bumps. The own checks of the ``signoff``
target ran beside it: the layer RC correlation against this run's slow-corner
extraction passes (median per-net error 6.22%, 6.10%, 7.49% and 7.35% on met1
to met4, total +0.33%), and the stage margins pass (1.192, 0.941 and 0.243 ns
against the derived 1.00, 0.75 and 0 ns). The scan shift simulation shifted a
pattern through all eight chains of the stitched netlist (87 flip-flops in
chain 0, 2,333 or 2,334 in each core chain) and every chain passed, the reset X
simulation found no unknown control output, and the floorplan check passed.

2 Causes and next fixes
=======================

* structure: the specification leaves the three inputs unread. They are now
  listed under ``[[allow]]`` with that reason, after this run.
* antenna: the router's own antenna check and OpenROAD's on the written DEF
  find nothing, while the command's check finds 14 nets. The address and mask
  pins' drivers sit far from the pins, against the plan's register and
  inverter at each pin. A trial of antenna repair with a 80% ratio margin on
  the routed database, in a scratch folder, left one violation (on the held
  reset tree) by the router's check; it has not been judged by the command.
  Next: place the pin registers at the SRAM pins and repair antennas with
  that margin in the ECO stage.
* drc: npc.2 markers where a tie cell abuts some other cells, which the
  closing notes of the command describe. Next: padding on the tie cell before
  each legalization.
* record: the figures are to be written to ``runs/signoff.csv`` by a run
  with ``--record``.
* electrical and clocks: ``scan_en`` reaches the clock gates' SCE pins
  through too weak a tree, and some leaves of the core_clk tree drive too
  many decision-buffer pin registers. Next: a buffer tree for ``scan_en``
  built like the reset tree, and a smaller cluster size for the clock tree.

The design is not signed off.
