.. ============================================================================
.. release_notes.rst : release 1.0 of the block
.. ============================================================================

=================================
Arbroath-SIC release notes, 1.0
=================================

1 Release
=========

Release 1.0 is the first hand-off of Arbroath-SIC, the uplink interference
cancellation receiver of one HSUPA carrier, hardened flat on sky130hd at
76.8 MHz with 12 lanes and six SRAMs. **The block is not signed off.** The
last sign-off run named below ended SIGNOFF FAIL, and the items of Section 4
remain open. The release is for the chip's floorplan and early timing, not
for tape-out.

The following table gives what the release contains.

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

2 Main figures
==============

The table gives the block's main figures and the run that made each. Run
SO1 is the first sign-off run, on the layout of run L18.

=============================== ================================ ====================
Figure                          Value                            Run
=============================== ================================ ====================
cells after synthesis           107,073 (105,704 logic)          SO1
registers                       16,421                           SO1
die                             2,941.24 x 2,108.00 um           SO1
cell area, without SRAMs        1.468 mm2 in a 6.094 mm2 core    SO1
window cycles, 8 users          14,719 (limit 20,480)            SO1 bench
worst setup slack               +0.508 ns                        SO1
worst hold slack                +0.084 ns                        SO1
power on the workload           167.7 mW at tt_025C_1v80         SO1
worst static IR drop            0.080% (VPWR), 0.072% (VGND)     SO1
signal wire                     9.06 m                           SO1
=============================== ================================ ====================

3 Sign-off result
=================

Run SO1 ran every check in modes func and shift at the three corners and
ended SIGNOFF FAIL with 23 checks passed. The table gives each check as the
run printed it.

============ ========== ==============================================================
Check        Result     Figure or failing item
============ ========== ==============================================================
lock         pass
design       pass
size         pass       under 1.5 times the locked cell count
structure    fail       unread inputs ``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable``
bench        pass       12 runs, window cycles 14,719
coverage     pass       lines 99.1%, branches 98.5%
antenna      fail       14 nets, worst ratio 8,669 against 4,199 at an SRAM address pin
equiv        pass       with ``scan_en`` and ``scan_mode`` at 0
placement    pass
grid         pass
crossings    pass       mode shift not searched
lvs          pass       SRAMs as the kit's black boxes
electrical   fail       123 pins over the 0.75 ns slew limit at ss_100C_1v60, worst
                        1.155 ns on the ``scan_en`` net
parasitics   pass
slack        pass       setup, hold, recovery and removal in every mode and corner
corners      pass
macros       pass
power        pass       167.7 mW on the workload
gatesim      pass       synthesized and final netlists
rtl          pass       3,595 of 49,641 compare points on random cycles only
ir           pass       0.080% and 0.072%
exceptions   pass
constrained  pass
clocks       fail       clock-pin slew at tt_025C_1v80, 210 of 16,421 pins over 150 ps,
                        worst 358.75 ps
sdc          pass
routing      pass       no opens or shorts
drc          fail       rule npc.2, 10 markers
mutants      open       25 of 30 caught (83.3%, bar 85%)
goals        pass       window cycles 14,719 against 20,480
record       error      no recorded row of figures
============ ========== ==============================================================

The own checks of ``make signoff`` passed on the same layout: layer RC
correlation (median error 6.10 to 7.49% per layer, +0.33% in total), stage
margins (+1.192, +0.941 and +0.243 ns against 1.00, 0.75 and 0 ns), scan
shift of all eight chains, the reset X check and the floorplan check.

4 Open items
============

Each item below stays open until a sign-off run passes it. The reasons and
figures are those of run SO1, and the open items of the sign-off
configuration in ``signoff/`` carry them too.

4.1 Structure
-------------

The three unread inputs are left unread by the interface specification.
They are now listed as allowed, with that reason, in the sign-off
configuration. No run has judged the change yet.

4.2 Antennas
------------

Sign-off's antenna check found 14 nets over the rule, mostly long met3 and
met4 wires to SRAM address pins, which the router's own check and OpenROAD's
check on the DEF passed. The drivers of those pins sat far from them. The
flow now holds each SRAM pin register at its pin through global placement,
and the technology set-up removes the diode's gate area from the cell LEF,
which had hidden such nets from the flow's own checks. No sign-off run has
judged either change.

4.3 Slew and clock slew
-----------------------

``scan_en`` reached the clock gates' SCE pins through too weak a tree, which
left 123 pins over the slew limit. Some leaves of the core_clk tree drove
too many decision-buffer pin registers, which left 210 clock pins over
150 ps at the typical corner. The flow now builds buffer trees by place for
``scan_en`` and ``scan_mode`` and builds the clock tree to a lower slew
target. No sign-off run has judged either change.

4.4 DRC rule npc.2
------------------

Ten npc.2 markers lay where a tie cell abutted another cell. The flow now
pads the tie cell, and ``and2_0`` on its left, before each legalization.
No sign-off run has judged the change.

4.5 Mutants
-----------

25 of 30 mutants were caught (83.3% against a bar of 85%). The five
survivors change no port in any cycle by the reasoning written in the open
items, but the tool's proof did not finish on a block of this size. The
item stays open on that reasoning.

4.6 Record
----------

The figures of a passing run are to be recorded by a sign-off run with
``--record``, which no run has done.

5 Limits of the release
=======================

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
