.. ============================================================================
.. mutant_proofs.rst : record of the mutant check and the survivors' proofs
.. ============================================================================

=====================================
Mutant check and survivors' proofs
=====================================

Runs of 24 December 2026 on the build machine (15 cores, 47 GB), from the
working tree of commit 99ea9db (the mutant check) and of commit 5018499
(the proofs); the RTL is the frozen RTL of commit 0d8ce3f in both.

1 The mutant check
==================

``signoff run signoff/arbroath_sic.toml --only mutants`` gave the figures
of runs SO5 and SO6 again: 25 of 30 caught, 18 of 20 in control logic, and
the same five survivors of the whole draw. An excerpt of its report:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 299 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 2 (all): rtl/sic_covariance.sv:294: u_sequencer.solve_stage[1] stuck at 0 in
                 'solve_request ? solve_stage : pending_stage', in the logic of u_covariance.start_stage
           note: survivor 5 (all): rtl/sic_chip_writer.sv:121: u_chip_writer.ext_ready is never reset
           note: survivor 21 (all): rtl/sic_covariance.sv:305: u_covariance.solving stuck at 1 as the
                 condition of 'if (phase == 2'd0 && int'(finger_step) < LANES) begin', in the logic of
                 u_covariance.issue_op
           note: survivor 22 (all): rtl/sic_lane.sv:419: u_lane_array.g_lane[5].u_lane.accumulator_next[55]
                 inverted in 'hold_q <= accumulator_next;', in the logic of u_lane_array.g_lane[5].u_lane.hold_q
           note: survivor 27 (all): rtl/sic_sequencer.sv:339: u_sequencer.start_window stuck at 1 in
                 'if (start_window) begin', in the logic of u_sequencer.first_pass

The check's mutant list names the five as survived, and two mutants of the
control draw (93 and 96) as equivalent. A try with ``patience = 6`` in the
configuration was stopped once the check's proofs had started: their
command lines kept the same 20-second limit, so the setting was dropped.

2 The survivors' proofs
=======================

``make mutant-proofs`` (four threads) at commit 5018499 printed:

.. code-block:: text

   mutant-proofs: PASS 27 (scope_writer_sequencer): exit 0 in 0 s, expected equivalent: EQUIVALENT (exit 0):
                  the Lean checker accepted the certificate of mode reset, with registers free ...
   mutant-proofs: PASS 5 (scope_writer_sequencer): exit 0 in 0 s, expected equivalent: EQUIVALENT (exit 0): ...
   mutant-proofs: OPEN 21 (scope_sequencer_covariance): no answer yet, not run here (make mutant-proofs-open runs it)
   mutant-proofs: OPEN 22 (arbroath_sic): no answer yet, not run here (make mutant-proofs-open runs it)
   mutant-proofs: OPEN 2 (arbroath_sic): no answer yet, not run here (make mutant-proofs-open runs it)
   mutant-proofs: PASS case (scope_writer_sequencer): exit 1 in 0 s, expected different: NOT-EQUIVALENT (exit 1)
   mutant-proofs: 3 of 3 entries as expected

and ``make mutant-proofs-case`` ended with "the changed output was refused,
as it must be". The open entries were run before they were marked open,
each against the unchanged RTL of its scope, with these results:

========= ===================== ========== =============== ============================================
Entry     Scope                 Start      Time            Answer
========= ===================== ========== =============== ============================================
21        sequencer and solver  default    678 s of 900    no answer (no relation between the registers
                                                           found)
21        sequencer and solver  default    1,358 s of 1500 no answer
21        sequencer and solver  alike      1,399 s of 1500 no answer
22        the block             default    147 s           different: registers of lane 5 that no reset
                                                           sets started apart; SRAM chip select four
                                                           ticks later
22        the block             alike      2,500 s of 3000 different: two frames, no clock edge, SRAM
                                                           pins apart through 412 unpaired registers
2         the block             default    111 s           different (not traced)
21        solver alone          default    39 s            different (not traced), with the weights
                                                           shown from its first solve_done: with its
                                                           requests free, a first solve of group 1 or 2
                                                           leaves finger 0's weight as the stray products
                                                           wrote it, so the sequencer belongs in the scope
(none)    the block             default    3,000 s         no answer for the unchanged RTL against its
                                                           own netlist
========= ===================== ========== =============== ============================================

The runs of 21 and of the block shared the machine with one another. Those
of the default start read an x of the reference as any value that serves
where the reference's findings showed one (the block, and 21 in its run of
900 s); the proofs of the list now read it strictly in every entry. Neither
difference of entry 22 can come from its mutant, whose changed bit acts
only after a pass A symbol, which needs far more ticks than the traces
hold; that of entry 2 was not traced.

3 The check tried again
=======================

``signoff run signoff/arbroath_sic.toml --only mutants`` was run again on
the working tree of commit 05cee25 (the RTL of commit 0d8ce3f, as released
in 1.0), with ``signoff`` 1.6d. It took 300 s and gave the same draw and
verdicts: 25 of 30 caught, 18 of 20 in control logic, and survivors 2, 5,
21, 22 and 27. The check's proof of each survivor is a run of the open
synthesis tool's ABC under a limit of 20 s of processor time, and each of
the five logs is empty: every proof was ended by that limit without an
answer, so none was replaced.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 300 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

4 The check tried again with patience
=====================================

On 24 December 2026 ``signoff run signoff/arbroath_sic.toml --only
mutants -j 8`` (``signoff`` 1.6d) was run twice more on the working tree of
commit a4f0de2 (the RTL of commit 0d8ce3f, as released in 1.0): once as
configured (424 s) and once from a scratch copy whose configuration added
only ``patience = 6`` (about 420 s). Both gave the draw and verdicts of
section 3: 25 of 30 caught, 18 of 20 in control logic, and survivors 2, 5,
21, 22 and 27. In both, every command line of the check's proofs named the
same limits of processor time: 20 s for each of the 52 equivalence proofs
(ABC's ``dprove``) and 34 s for each of the 11 reachability proofs (ABC's
``pdr``). The equivalence proofs of the five survivors left empty logs, and
their reachability proofs ended without a verdict (the last lines read
2.6 s to 25.4 s of the solver's own time), so none was replaced. The
setting does not reach these limits; the pending rows of the block and of
the derivative say so.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 424 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

5 The check tried again with the reissued closing notes
=======================================================

On 25 December 2026, after the sign-off command's closing notes were
reissued with the advice to try every ``tool:`` row again,
``signoff run signoff/arbroath_sic.toml --only mutants -j 7`` and the same
for ``signoff/arbroath_sic_compact.toml`` (``signoff`` 1.6d, installed
files of 24 December 2026 21:30) were run side by side on the working tree
of commit 26183b8 (the RTL of commit 0d8ce3f). Both took about 480 s and
gave the draw and verdicts of sections 3 and 4: 25 of 30 caught, 18 of 20
in control logic, survivors 2, 5, 21, 22 and 27 in the whole-block draw,
and only the name of the test that caught each mutant differs between the
two runs. The command lines again named 20 s of processor time for each of
the 52 equivalence proofs and 34 s for each of the 11 reachability proofs;
the equivalence proofs of the five survivors left empty logs and their
reachability proofs ended without a verdict (the last lines read 3 s to
23 s of the solver's own time; survivor 2's log holds no such line), so
none was replaced. The rows of the block and the derivative in
``signoff/pending`` stay open as ``tool:`` rows.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 478 s     (block)
   OPEN  mutants      1 of 2 items passed, 484 s     (derivative)
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

6 The check in the whole runs of 25 December 2026
==================================================

The mutant check ran again as part of the whole sign-off runs SO13 (release
1.2.1 rebuilt on a build machine that had replaced the earlier one), SC6
and SO14 (release 1.2.2), with the same ``signoff`` 1.6d. Each gave 25 of
30 caught and 18 of 20 in control logic, with survivors 2, 5, 21, 22 and 27
in the whole-block draw and 92, 93, 96 and 109 in the control draw (read
from each run's ``mutants/mutants.csv``). The command lines again named
20 s of processor time for each of the 52 equivalence proofs and 34 s for
each of the 11 reachability proofs, and no survivor was replaced. The rows
of ``signoff/pending`` stay open as ``tool:`` rows.
