.. ============================================================================
.. verification.rst : Arbroath-SIC verification plan
.. ============================================================================

=================================
Arbroath-SIC verification plan
=================================

1 Approach
==========

The reference model (``model/sic_model.py``) implements the specification at
transaction level, bit for bit in the arithmetic of Section 5 of the
specification, and knows nothing of cycles. Its generator
(``model/gen_cases.py``) builds each directed case, with synthetic users,
channels and noise, and writes the stimulus and the expected soft-symbol words
as vector files in ``tests/cases/``. The files are generated and committed with
their generator. The self-checking testbench (``tb/tb_arbroath_sic.sv``) drives
the vectors into the block and compares every accepted word with the model's.

2 Vector files
==============

Each case is a folder ``tests/cases/NAME/`` with three files in ``$readmemh``
format. The first line of each is a comment naming the generator. Every file
ends with a marker line.

2.1 chips.memh
--------------

One line per chip, nine hex digits, in the order of arrival. The bench presents
one chip every 20 core cycles with ``ant_valid`` high for one cycle.

========== ==============================
Bits       Content
========== ==============================
[35]       end marker (no chip)
[34]       reserved, 0
[33]       ant_frame
[32]       ant_sync
[31:24]    ant_i0
[23:16]    ant_q0
[15:8]     ant_i1
[7:0]      ant_q1
========== ==============================

2.2 apb.memh
------------

One line per APB access, 24 hex digits. Accesses with chip index 0 are made
before the first chip is presented. Any other access starts when the chip of
its index is presented, without holding the chip stream, and accesses of one
index follow each other. The generator places no access within 100 chips of a
processing start (chip 64 of a window), so the window that a write takes
effect in is defined.

========== =================================================================
Bits       Content
========== =================================================================
[95:64]    chip index
[63:60]    operation: 1 write, expect OKAY; 2 write, expect PSLVERR;
           3 read, expect the data; 4 read, expect PSLVERR; 5 read, no check;
           15 end marker
[59:48]    byte address
[47:32]    reserved, 0
[31:0]     write data, or expected read data
========== =================================================================

2.3 expect.memh
---------------

One line per soft-symbol word, ten hex digits, in the order of transfer, for a
decoder that holds ``sym_ready`` high.

========== ==============================
Bits       Content
========== ==============================
[39]       end marker (no word)
[38]       sym_abort
[37]       sym_last
[36]       sym_first
[35]       reserved, 0
[34:32]    sym_user
[31:0]     sym_data
========== ==============================

3 Testbench
===========

3.1 Structure
-------------

The testbench ``tb_arbroath_sic`` instantiates the block once, as ``dut``,
together with an APB3 master (``tb_apb_master``) and behavioural models of the
two SRAM macros (``tb/models/``). It is written from the specification and the
interface specification, and reads no signal inside the block. ``scan_en``,
``scan_mode`` and ``scan_in`` are held low.

The master runs a list of transfers. Each transfer names the number of idle
cycles with ``apb_psel`` low before its setup cycle, where 0 keeps
``apb_psel`` high from the last access cycle of the transfer before
(back-to-back). A single register access is a list of one transfer with one
idle cycle.

The following table gives the stimulus timing.

=================== ==========================================================
Item                Value
=================== ==========================================================
``core_clk``        the period of ``+period_ns`` (13.02 ns when absent)
``pclk``            40 ns, first rising edge at 7.3 ns
Chips               one every 20 core cycles, ``ant_valid`` high for one cycle
Between chips       random ``ant_sync``, ``ant_frame`` and samples (zero in the
                    workload run)
Input changes       1 ns after the rising edge of the input's clock
APB idle cycles     1 before every access, 0 to 7 in the regs run (Section 3.5)
APB outputs         sampled at the falling edge of ``pclk``
Link outputs        sampled at the rising edge of ``core_clk``
Resets at start     both pins fall at time 0, ``presetn`` rises after 160 ns
                    and ``core_rst_n`` after 320 ns
=================== ==========================================================

Inputs are not driven at the sampling edge because Verilator resumes a process
that waits on a clock edge ahead of the design's flip-flops. The 7.3 ns phase of
``pclk`` is not a multiple of the core period, so the edges of the two clocks
slide against each other through every run.

The SRAM models register their inputs at the rising edge, write at the falling
edge under the byte mask, and give read data after the falling edge of the
same cycle. A read of port 1 and a write of port 0 to one address in the same
cycle return the old word. The read data holds between reads.

3.2 Checks in every run
-----------------------

The checks below run all through every run. The first one that fails prints
``BENCH FAIL`` with the core cycle and ends the run. A run that passes ends
with ``BENCH PASS``.

======================= ======================================================
Check                   Rule
======================= ======================================================
Soft-symbol words       every accepted word equals the next line of
                        ``expect.memh``, and no word follows the last one
Link stability          a word offered and not accepted is offered again,
                        unchanged, at the next edge, unless ``core_rst_n`` is low
Link in core reset      ``sym_valid`` is low at every edge with ``core_rst_n``
                        low and at the two edges after it rises
APB in APB reset        ``apb_pready`` is low at every edge with ``presetn`` low
Unknown values          after the first reset, ``sym_valid``, ``apb_pready``,
                        ``apb_pslverr`` and ``apb_irq`` are never unknown, and
                        neither is the word while ``sym_valid`` is high
APB accesses            each line of ``apb.memh`` as its operation says, and no
                        access waits more than 1,000 ``pclk`` cycles
APB protocol            every setup cycle is followed by an access cycle, and
                        every access cycle with ``apb_pready`` low by another,
                        with the same address, direction and write data.
                        ``apb_penable`` is low after a completed transfer.
                        ``apb_pready`` is high only in access cycles, and
                        ``apb_pslverr`` only with ``apb_pready``
Watchdog                three times the chips of the case at 20 cycles each,
                        plus 200,000 core cycles
======================= ======================================================

An access listed at chip index ``n`` starts once chip ``n`` has been
presented. The cases except the workload, and the reset runs after their
traffic, keep the noise between chips, so a design that samples ``ant_sync``
without ``ant_valid`` fails.

The APB protocol check samples the bus at the falling edge of ``pclk``. It
leaves out every cycle next to one with ``presetn`` low, because the master
drops ``apb_psel`` as ``presetn`` falls.

3.3 Runs
--------

The bench has fifteen runs, selected by ``+test=NAME``. Twelve are the runs
of ``design.json``, which sign-off's bench check runs. The other three
(``stall``, ``frame_late`` and ``frame_reject``) are the runs of the
``[[extra_bench]]`` entry of both sign-off configurations, with the same top
and files. Sign-off's bench check does not run them, so ``make bench-extra``
builds the bench in Verilator and runs them, and fails unless each ends with
``BENCH PASS``. The table gives each run, its stimulus and what it covers.
Review findings are those of the architecture review (DR), and the cases of
the second review are named in words.

============ ============================ ============== ==========================================
Run          Stimulus                     ``sym_ready``  Covers
============ ============================ ============== ==========================================
workload     workload case, 32 fingers    high           DR-01, DR-05, DR-13, spill into the next
                                                         window, ``FIGURE window_cycles``
channels     channels case                random         DR-02, DR-03, DR-05, spill into the next
                                                         window
antennas     antennas case                random         DR-08
pilots       pilots case                  random         DR-09
ratio        ratio case                   random         amplitude ratio, residual wrap
frame        frame case                   random         frame reference
sync         sync case                    high           DR-07, sync error in the first 64 chips
regs         regs case, chained APB       random         DR-04, register map and write rules,
             transfers                                   back-to-back transfers, idle gaps
                                                         (Section 3.5)
overrun      workload case                low across     DR-06
                                          two deadlines
reset_core   workload, core reset         high           DR-06, core reset rules of Section 3.4
reset_apb    workload, APB resets         high           APB reset rules of Section 3.4
reset_both   workload, both resets,       high           random start, both resets together
             random start
stall        regs stream, 21,567 chips    high, low      17 windows abandoned in a row, each
                                          across 17      closed by one closing word in window
                                          deadlines      order (specification 3.2, 7.2)
frame_late   regs stream, first           random         users without a valid code before the
             ``ant_frame`` at chip 0 of                  first ``ant_frame``, which comes two
             window 2                                    windows after the core reset
frame_reject regs stream, ``ant_frame``   random         ``FRAME_ERR`` with the reference valid,
             at chips 512 of window 1                    and again off the 256-chip grid with
             and 612 of window 2                         the reference invalid
============ ============================ ============== ==========================================

``random`` holds ``sym_ready`` low in one cycle of four on average. A case
whose expected words contain a closing word keeps ``sym_ready`` high, since the
number of words sent before an abandon depends on the link's progress.

The workload run prints ``FIGURE window_cycles N``, the largest number of core
cycles from a window's processing start to the acceptance of its last word.
The processing start is taken as the cycle in which chip 63 of the next window
is sampled. The run keeps ``sym_ready`` high, because its activity is the one
used for power.

The three extra runs present a stream of chips longer than a case. Its
samples are those of the regs case (users 0 and 1, four fingers each), from
the case's chip 0 at a given stream chip and repeated after the case's last
chip. The bench sets ``ant_sync`` on chip 0 of every window and ``ant_frame``
on the chips that the run names, and the configuration is the regs case's
accesses of chip index 0 (ending with ``CTRL.ENABLE`` 1) without its later
accesses. Where a window of the stream has the case's chips, its words are
compared with the case's. The words that follow a stall, for which the case
has no expected words, are checked by the link's rules alone: users in
ascending order, 64 words each, ``sym_first`` on the window's first word and
``sym_last`` on each user's last.

* ``stall`` drains windows 0 and 1 with ``sym_ready`` high, compared word by
  word. ``sym_ready`` then goes low before the processing start of window 2,
  so the first word of window 2 is held. For each of windows 2 to 18 the run
  reads ``IRQ_FLAGS`` 400 cycles before the deadline (zero) and 100 cycles
  after it (``OVERRUN`` alone, with ``apb_irq`` high and the word still
  held), and clears the flag. ``WINDOW_COUNT`` then reads 17 abandoned and 2
  completed. After ``sym_ready`` goes high for good, the accepted words must
  be the held word (user 0, ``sym_first``), 17 closing words (``sym_last``
  and ``sym_abort`` high, data and user zero, ``sym_first`` low on the first,
  which closes window 2, and high on the 16 others), then the 128 words of
  window 19 and nothing more. The run counts the closing words and ends with
  ``WINDOW_COUNT`` at 17 abandoned and 3 completed and no flag set.
* ``frame_late`` presents two windows without ``ant_frame`` after the core
  reset, then the regs case's chips from chip 0 of window 2, with the first
  ``ant_frame`` there. Before it, ``STATUS`` shows the chip writer aligned
  without a reference, no flag is set and no word has been sent. After it,
  ``STATUS`` shows the reference valid and no flag is set. Windows 2 and 3
  must send the case's first two windows word by word, and ``WINDOW_COUNT``
  then reads 4 completed windows.
* ``frame_reject`` presents the regs case's chips with ``ant_frame`` at chip
  0, at chip 512 of window 1 and at chip 612 of window 2. After each of the
  last two, ``STATUS`` shows no reference and ``IRQ_FLAGS`` holds
  ``FRAME_ERR`` alone, with ``apb_irq`` high, and the flag is cleared. Only
  window 0 sends words, which are the case's; windows 1 to 3 are processed
  with no valid code and send nothing, and ``WINDOW_COUNT`` then reads 4
  completed windows.

The reference model gives the same words for the streams of ``frame_late``
and ``frame_reject`` and for windows 0 and 1 of ``stall``.

The findings DR-10, DR-11, DR-12 and DR-14 concern the floorplan, timing and
area, and no bench run applies to them. The assertion that DR-01 asks for
(no pass B symbol weighted before the weights of its stage are loaded) needs
signals inside the block. The bench covers DR-01 only through the words and
the cycle figure of the workload run.

3.4 Overrun and reset runs
--------------------------

The overrun run masks in ``OVERRUN`` alone and holds ``sym_ready`` low from
the start. It starves the first window with output from its first word, and
the second window after a quarter of its words. For each of them it holds
``sym_ready`` low until 100 cycles after the deadline (961 chips after the
processing start), and then checks the following:

* the word offered before the deadline is still offered, and is completed,
* ``apb_irq`` is high and ``IRQ_FLAGS.OVERRUN`` is set, and ``apb_irq`` falls
  once the flag is cleared,
* exactly one closing word follows, with ``sym_last`` and ``sym_abort`` high,
  ``sym_first`` low, and ``sym_user`` and ``sym_data`` zero.

The later windows are compared word by word, and ``WINDOW_COUNT`` shows two
abandoned windows at the end.

Every reset pulse of these runs lasts exactly the minimum of the
specification (320 ns for ``core_rst_n``, 160 ns for ``presetn``), except the
core reset in mid-drain, which lasts 640 ns so that two accesses fit inside it.
Each reset edge is placed away from the clock edges. The table gives the steps
of each reset run.

============ ================================================================
Run          Steps
============ ================================================================
reset_core   1. A core reset in mid-drain of the first window, with a word
                offered and not accepted, while chips go on arriving.
             2. A write and a read 4 ``pclk`` cycles into the reset, each
                rejected in its first access cycle, the read returning zero.
             3. A write in the first cycle after the reset, which the APB side
                still sees in reset and must reject at once. Four ``pclk``
                cycles later LOADING holds its reset value, a write and read
                back work, and CTRL, FINGER_ENABLE, IRQ_FLAGS and WINDOW_COUNT
                hold their reset values, with STATUS not aligned and not busy.
             4. The case replayed from its first chip, with the first two
                windows compared and no SYNC_ERR.
             5. A core reset started in each of 16 ``pclk`` cycles of a LOADING
                write, and of a LOADING read, from the setup phase on. The
                access must complete. A completed read returns the old value
                and a rejected one zero. Four ``pclk`` cycles after the
                reset, LOADING must read its reset value, and a write and read
                back must then work.
reset_apb    1. Three APB resets in traffic, one of them cutting a read, each
                followed in its first cycle by a write and read back of
                IRQ_MASK.
             2. Every word of the case compared, so the core went on
                processing through the resets.
             3. An APB reset started in each of 16 ``pclk`` cycles of a
                LOADING write, and of a LOADING read. The master drops
                ``apb_psel`` as the reset falls. In the first cycle after the
                reset, LOADING must read the old or the new value whole (the
                new one if the write had completed), and the read must leave
                it unchanged. A write and read back must then work.
reset_both   1. Both resets from time 0 at their minimum lengths. The run is
                meant for a random start state (``+verilator+rand+reset+2``).
             2. Both resets together in mid-drain of the first window, then a
                write in the first cycle after the core reset, rejected at
                once, and a write and read back four ``pclk`` cycles later.
             3. The case replayed, with the first two windows compared.
============ ================================================================

The first-access steps of reset_core and reset_both first expected the access
to wait and succeed, as the specification then said. No design can do that
and also reject every access at once while the core is in reset, because the
APB side learns of the release only through a synchronizer. The
specification now defines the access as rejected, and the steps check that.

The sweeps print how many accesses were rejected or cut, and how many cut
writes landed, so that a later change of the handshake shows in the logs.

3.5 APB transfers
-----------------

The interface specification lets the block decode an access from
``apb_psel`` alone, because the setup cycle of a transfer lasts exactly one
cycle. The regs run exercises that rule with back-to-back transfers, short
idle gaps and wait states, and the protocol check of Section 3.2 watches
every cycle of it.

The regs run sends the lines of ``apb.memh`` that share a chip index as one
list of transfers. Every third line is given an idle gap of 0 to 7 cycles in
turn, and the other lines follow back-to-back, so the 364 lines of chip index
0 run as one long list. Each line is checked as its operation says. After the
case the run holds ``core_rst_n`` low for 800 ns. Four ``pclk`` cycles into
that reset it sends four back-to-back transfers, two writes and two reads,
and each must be rejected in its first access cycle, the reads returning
zero. Four ``pclk`` cycles after the reset a back-to-back list reads CTRL,
LOADING and IRQ_MASK at their reset values, and writes and reads back LOADING
and IRQ_MASK.

The run fails unless the protocol check counted at least 100 back-to-back
transfers, every idle gap from 0 to 7 cycles and an access with at least 4
wait cycles. The following table gives the counts that the run printed.

======================== ======================
Item                     Count
======================== ======================
Transfers                396
Back-to-back transfers   277
Idle gaps                0 to 7 and 12 cycles
Longest wait             5 cycles
======================== ======================

A copy of the APB slave in which a completed transfer no longer blocks a new
request (``apb_pready`` left out of the condition) passes the workload run and
fails the regs run in the chain during the core reset. A copy of the master
that holds the setup cycle for two cycles fails the protocol check.

3.6 Run time
------------

Each run of ``design.json`` presents at most 5,980 chips, plus the replay of
two windows in ``reset_core`` and ``reset_both``. Of the extra runs, ``stall``
presents 21,567 chips and the two frame runs 5,120 each. The following table
gives the simulated length and the wall time of each run. The first twelve
are timed in the sign-off bench check, in Verilator, four runs at a time on
one core each, and the extra runs in ``make bench-extra``, in Verilator, one
run at a time.

============ ============== ===========
Run          Core cycles    Wall time
============ ============== ===========
workload     105,553        1.9 s
channels     104,887        1.3 s
antennas     104,758        1.3 s
pilots       105,016        1.4 s
ratio        104,844        1.3 s
frame        105,016        1.4 s
sync         121,958        1.5 s
regs         113,354        1.5 s
overrun      105,624        2.7 s
reset_core   99,526         1.6 s
reset_apb    108,955        2.2 s
reset_both   95,287         1.9 s
Total                       20.1 s
stall        441,176        3.5 s
frame_late   112,257        1.0 s
frame_reject 112,257        0.9 s
Extra total                 5.4 s
All runs                    25.5 s
============ ============== ===========

The build is not included. Repeated measurements differ by about 10%. The
budget for all runs together is 40 s.

3.7 Limitations
---------------

The bench sees the block at its ports only, so the following are not checked
by it:

* the order of passes and the solve and ratio gaps (DR-01), except through the
  words and ``window_cycles``,
* the internal rules that the surviving mutants break (Section 3.8),
* an overrun while the passes still run, which no port can force at 16 lanes,
  and so a closing word with ``sym_first`` high after an overrun (the sync
  case covers that closing word after a sync error),
* unknown values, which only a four-state simulator shows. Verilator runs in
  two states, so the four-state check of the control outputs needs the
  simulator's four-state mode.

The following are weaker than they could be:

* The expected words are those of the model at the lane count that the cases
  were generated for, and the bench does not know the lane count of the RTL.
* With random ``sym_ready`` the drain of a window ends up to about 350 cycles
  later than with ``sym_ready`` high. An access of ``apb.memh`` that reads
  ``STATUS.BUSY`` or ``WINDOW_COUNT`` within that time of the end of a drain
  would then see another value.
* A core reset that cuts an access may complete it with either response. The
  bench only checks that it completes, that a completed read returns the old
  value, and that the register holds its reset value afterwards.
* The sweeps use one register (LOADING) and one point in each ``pclk`` cycle,
  18 ns after its rising edge, and the core clock phase at the reset edge
  varies only through the slide of the two clocks.
* The SRAM models hold their read data between reads, where the kit's model
  gives unknown data, so a design that uses read data without a read is not
  caught in these runs.
* ``apb_irq`` is checked only in the overrun run. The other cases check the
  flags through their reads of ``IRQ_FLAGS``.
* A random start needs ``+verilator+rand+reset+2`` in the run's plusargs in
  Verilator, or the random two-state start of the four-state simulator.
  Without it the run starts from zeros.
* Back-to-back transfers and idle gaps other than one cycle run in the regs
  run only. The other runs keep one idle cycle before every access.

3.8 Mutants
-----------

The sign-off mutant check draws 30 mutants over the RTL and 20 more in control
logic, and runs the bench on each. A mutant that its own proof shows to change
no output is replaced by another. In runs SO15, SO16 and SC7 the proof decided
four of them (22 and 27 of the first draw, 93 and 96 of the second), and the
bench caught 27 of 30 (90%, the bar is 85%) and 18 of 20 in control logic
(90%, the bar is 70%), by the twelve runs of ``design.json`` alone. The
following table gives the survivors of the first draw and why no port shows
them, with the two that the proof replaced. The control draw's survivors, 92
(``word_valid`` stuck at 1 where the combiner requests a read) and 109
(``multiply_first`` of lane 8 without reset), were not analysed.

====== ============================================ ==============================================
Number Change                                       Why no port shows it
====== ============================================ ==============================================
2      bit 1 of ``solve_stage`` stuck at 0 where    A solve request of stage 3 or final waits one
       the covariance unit takes a request          cycle in the pending path. The solve still
                                                    ends well inside the 64-cycle solve gap,
                                                    which the sequencer counts by itself, so
                                                    pass B(0) starts on the same cycle.
5      ``ext_ready`` of the chip writer without     Its input is 0 throughout a core reset,
       reset                                        because the input registers are reset. A
                                                    stale value lasts until the first clock edge
                                                    in reset, while the sequencer is in reset too.
21     u0 products issued outside a solve           From a reset to the first solve, the weight of
                                                    finger 0, antenna 0, is rewritten from stale
                                                    operands. The first solve of group 0 writes it
                                                    again before pass B(0) reads it.
22     bit 1 of antenna 1 DQ inverted where lane 5  The estimate takes floor(DQ/16), and the
       holds its DPCCH sums                         inverted bit changes no bit above bit 3. The
                                                    held bits are next read by regeneration, after
                                                    the pass C set-up has rewritten them.
27     the sequencer's first-pass flag set while    The flag is read only in the gap before a
       idle                                         pass, and every processing start sets it.
====== ============================================ ==============================================

Each of the five was also applied to a copy of the RTL, and the twelve runs
were repeated from zeros and from all ones with a trace of every output port
(before the extra bench's runs existed).
Every port matched the unchanged RTL in every cycle of every run. For mutant
22 no stimulus can help, since floor(DQ/16) is the same for DQ and for DQ
with bit 1 inverted, for every DQ.

Mutants 2, 5, 21 and 27 each break a rule inside the block: a solve request
is served in the cycle it arrives, the solver issues no product outside a
solve and the determinant step, the chip writer raises no window event in
core reset, and no first pass is pending while the sequencer is idle. None
of these rules can be seen at a port, so a check of them needs signals
inside the block. The sign-off design check fails a bench that reaches
inside the design, and the mutant check runs the bench on a flattened
netlist of the changed RTL, where those signals no longer exist. Such checks
therefore cannot count in the mutant score, and the bench keeps to the ports.

The check's proof runs on the whole block. Until run SO15 it decided none
of the five, and it has not decided 2, 5 and 21. The project proves what it
can of them itself: ``make mutant-proofs``, which ``make ci``
and ``make signoff`` run, takes each entry of ``tests/mutants/mutants.json``
(the mutant's edits to a copy of the RTL and a scope), synthesizes the
changed scope and has the equivalence checker compare it with the unchanged
RTL from a reset, with registers free, so that a mutant which leaves a
register's state apart but changes no output in any cycle passes. Inputs of
the scope are free in every cycle, the resets among them. The rest of the
block reads only the outputs of the scope, so a mutant that changes none of
them changes no port of the block. An entry of a changed output must be
found different in the same run, and ``make mutant-proofs-case`` runs it as
if it were equivalent, which must fail. The following table gives the
entries and their results of 24 December.

======= ============================== ==================================== =========================================
Entry   Scope                          Outputs compared                     Result
======= ============================== ==================================== =========================================
27      chip writer and sequencer,     every output of both but             equivalent, in under a second
        wired as in the top            ``ext_ready``, which only the
                                       sequencer reads
5       the same                       the same                             equivalent, in under a second
21      sequencer and solver, wired    every output; the weights from the   no answer in 900 s, nor in 1,500 s with
        as in the top                  first pass B start after a reset     the registers that no reset sets started
                                       on, since the lanes multiply them    alike in both designs (entry open)
                                       only in passes B and C, and a
                                       window's pass B comes first
22      the block                      every port and SRAM pin              different within 150 s with those
                                                                            registers started apart: they differed
                                                                            in lane 5 from the first tick, and an
                                                                            SRAM chip select four ticks later.
                                                                            With them alike, different after
                                                                            2,500 s in a trace of two frames in
                                                                            which no clock rises and SRAM pins
                                                                            differ at once, through 412 registers that
                                                                            the checker could not pair. Neither
                                                                            trace has more than four rising clock
                                                                            edges, too few for a pass A symbol, so
                                                                            neither difference comes from the
                                                                            mutant (entry open)
2       the block                      every port and SRAM pin              different within 120 s with the start
                                                                            of entry 22's first run (not traced);
                                                                            not run with the start alike (entry
                                                                            open)
case    chip writer and sequencer      ``frame_error`` raised on every      different, as it must be
                                       frame mark
======= ============================== ==================================== =========================================

Mutants 5 and 27 therefore change no port of the block from a reset, under
any inputs. The check's own proof agrees for 27 and has decided 22 as well,
for which the project's entry stays open. At the scope of the whole block the equivalence checker
gave no answer in 3,000 s even for the unchanged RTL against its own
netlist, so entries 22 and 2 wait for a smaller scope whose outputs are all
that the rest of the block reads. The weights of entry 21 are shown from the
first pass B on, which rests on the reading of the lanes and the sequencer
given in its row, not on a proof. A model-checking set-up of entry 21's
scope with the open tools (clock gates as latches, every register from zero)
reported a difference after four steps that was not traced; it is taken as
no result either way. ``make mutant-proofs-open`` runs the open entries and
fails until each is proved.

4 Regenerating the cases
========================

``python3 model/gen_cases.py --out tests/cases`` rebuilds every case with fixed
seeds, in integer arithmetic, in a few seconds. ``--check tests/cases``
regenerates them into a temporary folder and exits 1, naming the first
differing line, if a committed file differs. The expectations are those of a
12-lane block (``--lanes 16`` writes those of a 16-lane one, from the same
stimulus). ``python3 model/sic_model.py tests/cases/NAME --debug FILE`` checks a
case folder against the model and writes the intermediate values of every
window (k0, estimates, covariance, weights, ratios, user outputs, decisions and
the energy left after each stage). The generator refuses to write a case whose
outcome depends on cycles that the model does not describe.
