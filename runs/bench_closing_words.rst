.. ============================================================================
.. bench_closing_words.rst : record of the bench runs for closing words and frame marks
.. ============================================================================

==========================================================
Bench runs for the closing-word count and the k0 assertion
==========================================================

Runs of 26 December 2026 on the developers' machine, Verilator 5.046, from
the working tree on commit 75256a5. The mended RTL is that of commit 1dbec36
(``close_count`` of 16 bits in ``sic_output_link``, the k0 assertion of
``sic_lane_array`` only for clusters whose user has a running finger). The
old RTL is that of commit 80d4801, the commit before it, copied to a scratch
folder with the bench unchanged.

1 The runs
==========

Three runs were added to ``tb/tb_arbroath_sic.sv``, written from
specification Sections 2.2, 3.2 to 3.4, 4.1, 4.3 and 7 and the interface
specification. They are the runs of the ``[[extra_bench]]`` entry of both
sign-off configurations, because ``design.json`` already has the twelve runs
that sign-off allows. Each presents a stream of the regs case's samples
(users 0 and 1, four fingers each), with ``ant_sync`` on chip 0 of every window
and ``ant_frame`` where the run says, after the regs case's chip-0
configuration (``CTRL.ENABLE`` 1). Verification plan Section 3.3 describes
them in full.

* ``stall``: windows 0 and 1 drain with ``sym_ready`` high and are compared
  word by word with the case. ``sym_ready`` then stays low across the
  deadlines of windows 2 to 18. The run checks that ``IRQ_FLAGS`` is zero
  before each deadline, and that ``OVERRUN`` is set and ``apb_irq`` high after
  it, then clears the flag. After ``sym_ready`` goes high it counts the words:
  the held first word of window 2, 17 closing words in window order
  (``sym_first`` low on the first, high on the others), then the 128 words of
  window 19 by the link's rules, and nothing more. ``WINDOW_COUNT`` must read
  17 abandoned windows.
* ``frame_late``: the first ``ant_frame`` comes on chip 0 of window 2 after the
  core reset. Windows 0 and 1 send nothing and raise no flag, and windows 2
  and 3 send the case's first two windows word by word.
* ``frame_reject``: a valid reference from chip 0, then an ``ant_frame`` at
  chip 512 of window 1 (``FRAME_ERR``, reference invalid) and one at chip 612
  of window 2 (``FRAME_ERR`` again, reference still invalid). Only window 0
  sends words, windows 1 to 3 are processed without a valid code, and no
  other flag is set.

The reference model (``model/sic_model.py``), run from a scratch script on
the same chip streams and chip-0 accesses, gave the same words, flags and
window counts for both frame runs and for windows 0 and 1 of ``stall``.

2 Results
=========

The old RTL was built as sign-off's bench check builds it (``--binary
--timing``, in which Verilator 5.046 keeps the design's immediate
assertions), and once more with ``--no-assert``.

============== ======================================= ========================================== ============ =========
Run            Old RTL (80d4801)                       Mended RTL                                 Core cycles  Wall time
============== ======================================= ========================================== ============ =========
stall          assertions on: "closing word queue      BENCH PASS, 17 closing words after the     441,176      3.5 s
               overflow" at 5,434.5 us (core cycle     held word, 402 words accepted
               about 417,000, the 17th deadline), then
               $stop. Assertions off: BENCH FAIL "16
               closing words for 17 overruns"
frame_late     assertions on: "cluster 0 k0 not on a   BENCH PASS, 256 words accepted             112,257      1.0 s
               256-chip boundary" at 384.7 us (the
               processing start of window 0), $stop.
               Assertions off: BENCH PASS
frame_reject   assertions on: "cluster 0 k0 not on a   BENCH PASS, 128 words accepted             112,257      0.9 s
               256-chip boundary" at 918.0 us (the
               processing start of window 2), $stop.
               Assertions off: BENCH PASS
============== ======================================= ========================================== ============ =========

The wall times are those of ``make bench-extra``, one run at a time. The
three runs together take 5.4 s, and with the twelve runs of ``design.json``
(20.1 s in the verification plan) 25.5 s, under the 40 s budget.

``signoff run signoff/arbroath_sic.toml --only bench`` with the extra bench
entry passed 16 of 16 items in 25 s: the twelve runs of ``design.json`` (all
BENCH PASS with the changed bench, each with the same words accepted, core
cycles and ``window_cycles`` of 14,719 as with the bench before the change)
and the checks of the top, the clocks and the reset. It neither built nor ran the extra bench's runs and did not name
them, so ``make bench-extra`` runs them. It builds the bench in Verilator
with the kit's cell models, runs each of the three, and fails unless each
run's last line is BENCH PASS, with no BENCH FAIL and no ``%Error`` in its
log and a zero exit. With a fourth, unknown run name added it failed, as it
must.

``signoff run signoff/arbroath_sic.toml --only coverage`` on the final bench
passed in 32 s and does take in the extra bench: 99.12% of lines (1,802 of
1,818) and 98.64% of branches (724 of 734) over all fifteen runs, against
99.1% and 98.5% by the twelve runs of ``design.json`` alone, which is what
binds at a release.

3 Commands
==========

.. code-block:: text

   git -C /work/main show 80d4801:rtl/sic_output_link.sv > old_rtl/sic_output_link.sv
   git -C /work/main show 80d4801:rtl/sic_lane_array.sv  > old_rtl/sic_lane_array.sv
   (the other RTL files copied unchanged; all equal at both commits)
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY [--no-assert] \
       --top-module tb_arbroath_sic -o bench  CELL_AND_SRAM_MODELS  RTL  \
       tb/tb_apb_master.sv tb/tb_arbroath_sic.sv
   bench +verilator+seed+1 +test=stall +period_ns=13.02          (and frame_late, frame_reject)
   make bench-extra
   signoff run signoff/arbroath_sic.toml --only bench --out SCRATCH/so_bench
   signoff run signoff/arbroath_sic.toml --only coverage --out SCRATCH/so_cov

4 Not checked
=============

* The data of the words after the stall (window 2's held word and window
  19's words): the case has no expected words for them, so only the link's
  rules are checked. Windows 0 and 1 of ``stall`` and every word of the frame
  runs are compared with the case.
* A stall longer than 17 windows, up to the 65,535 closing words that the
  interface specification gives, and a stall during a window's passes.
* The runs were not simulated in the four-state simulator, and the old RTL
  only in Verilator.
* The compact derivative's configuration got the same extra bench entry; its
  bench check was not run separately, since its RTL and bench are the
  block's.
* ``make bench-extra`` is not a CI step, and sign-off's mutant check was not
  run with the extra bench.
