.. ============================================================================
.. release_notes.rst : release 1.0 of the block
.. ============================================================================

=================================
Arbroath-SIC release notes, 1.0
=================================

1 Release
=========

Release 1.0 is meant as the first hand-off of Arbroath-SIC, the uplink
interference cancellation receiver of one HSUPA carrier, hardened flat on
sky130hd at 76.8 MHz with 12 lanes and six SRAMs. **The block is not signed
off, and release 1.0 is not made.** The last whole sign-off run (SO2) ended
SIGNOFF FAIL, and the items of Section 4 remain open. These notes hold the
state of the repository for the chip's floorplan and early timing, not for
tape-out.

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

2 Sign-off result
=================

Run SO2 was ``make signoff`` from a clean checkout of commit 8e86d07 (final
layout ``14_eco_final``, setup +0.538 ns and hold +0.141 ns in the flow's
last report). Its checks and the open items are recorded in the run record
of the second sign-off run. In short:

* passed: design, size, bench (12 runs, window cycles 14,719), coverage,
  placement, antenna (no net, against 14 in SO1), grid, slack (45 of 45
  items), corners, macros, LVS, exceptions, clocks (16 of 16, against 210
  clock pins over 150 ps in SO1), constrained, SDC, routing;
* failed: electrical (209 pins over the slew limit at scan-enable leaves,
  worst 1.432 ns) and parasitics (one net, ``scan_en_port``, not extracted);
* could not run: rtl, structure, crossings, equiv, the final netlist's
  gate-level simulation, power and IR drop, because the final netlist held
  nets that share their buffer's name, which sign-off's netlist reader
  refuses;
* open: mutants, 25 of 30 caught.

The hand-off views of SO2 were rebuilt from a second clean checkout and came
out equal byte for byte (sign-off's rebuilt check, 6 of 6).

3 Changes after the run
=======================

The buffers that the flow adds at the SRAM pins and at the scan-enable port
now drive nets of their own names, and a clock gate far from its leaf gets
a repeater at its clock pin. The views were built again from the layout of
that flow. No whole sign-off run has judged these changes.

4 Open items
============

* Electrical: the slew on the scan-enable leaves of SO2 (cause not traced;
  the flow's own slew report did not show it).
* The seven checks that could not read SO2's netlist, until a whole run.
* Mutants: 25 of 30 caught (83.3% against 85%). The five survivors change
  no port in any cycle of the twelve bench runs, and the bench may not reach
  inside the design, where each breaks a rule of the specification. The
  argument stands in ``signoff/pending``.
* Release 1.0 itself: its commit needs the figures of one ``make signoff``
  from a clean checkout of it.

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
