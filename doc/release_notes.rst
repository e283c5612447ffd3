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
release run (SO8, ``make signoff`` from a clean checkout of the release
commit, 53d6dcb) ended SIGNOFF OPEN: every check passed but mutants, which is open
on the pending list as a fault of the sign-off command (Section 4). Where
the command cannot decide a check, the specification lets the hand-off and
the release go on from the best routed database, and this release is made
so. ``signoff run --release``, which allows nothing open, would refuse it.
The release serves the chip's floorplan, timing and integration work; it
is not cleared for tape-out.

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

Run SO8 was ``make signoff`` from a clean checkout of the release commit
(final layout ``14_eco_final``, setup +0.917 ns and hold +0.160 ns in the
flow's last report). Its checks are recorded in the run record of sign-off
run SO8. In short:

* passed (29): lock, rebuilt (6 of 6 views equal), design, size, bench (12
  runs, window cycles 14,719), coverage (99.1% of lines, 98.5% of
  branches), structure, placement, antenna, equiv, gatesim, crossings,
  grid, power (175.5 mW), macros, electrical (no pin over a limit), parasitics,
  slack (45 of 45 items, setup +0.918 ns, hold +0.160 ns), corners, IR drop
  (0.080%), exceptions, SDC, constrained, clocks (clock-pin slew 120.9 ps),
  rtl, routing, LVS, DRC and goals;
* open: mutants, 25 of 30 caught (bar 26), and 18 of 20 in control logic;
* not applicable: frozen, levels, faults, record (the run wrote
  ``runs/signoff.csv``).

The project's own checks passed on the same layout: layer RC correlation
(6.5 to 7.7% per layer, +1.25% in total), stage margins, the clock report,
the scan shift of all eight chains, the reset X check, the floorplan
check and the mutant proofs. Runs SO5, SO6 and SO7 (commits 0824bbf,
a10936c and fd42158) gave the same results.

3 Changes since the last run record
===================================

The design, the flow and the sign-off configuration are those of run SO7.
Since then only the documents changed: the README and these notes name
the release, and the run record of the mutant check gives its second try
on the released RTL.

4 Open items
============

* Mutants: 25 of 30 caught (83.3% against 85%), a ``tool:`` row of
  ``signoff/pending``. The five survivors change no port in any cycle of the
  twelve bench runs, and the bench may not reach inside the design, where
  three of them break a rule of the specification. The check's own proof
  decided none of them; the project's equivalence proofs (``make
  mutant-proofs``) show mutants 5 and 27 to change no output from a reset
  under any inputs, and have no answer yet for 2, 21 and 22 (22 changes only
  bits that the estimate drops). Replaced, 5 and 27 would leave the score to
  two redrawn mutants, so the bar is not shown met. The check was run again
  on the released RTL with the same result: each of its proofs of the five
  survivors reached its limit of 20 s of processor time without an answer.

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
