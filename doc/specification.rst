.. ============================================================================
.. specification.rst : Arbroath-SIC block specification
.. ============================================================================

================================
Arbroath-SIC block specification
================================

1 Design
========

Arbroath-SIC is the uplink successive interference cancellation receiver of one
HSUPA carrier. It takes two antenna chip streams at 3.84 Mcps, despreads up to
eight users with up to four fingers each, cancels the users' E-DPDCH from the
received signal in three stages, and delivers 8-bit soft symbols of the last
combining pass to the decoder. The block is hardened flat on sky130hd as the
level ``arbroath_sic``, which is also the top module, with 12 lanes (the
``LANES`` parameter of the top level). The core clock runs at
76.8 MHz, 20 times the chip rate, so a window of 1,024 chips lasts 20,480 core
cycles.

Ports, registers and the ordering rules that a user of the block can observe
are given in the interface specification (``doc/interface.rst``). This document
gives the function, the arithmetic that the reference model fixes bit for bit,
the schedule, the clocking and resets, and the floorplan.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks that are asynchronous to each other. The table gives
their periods in each mode.

========== ======== ========== ========== ==========================================
Port       Domain   ``func``   ``shift``  Notes
========== ======== ========== ========== ==========================================
core_clk   core     13.02 ns   40 ns      76.8 MHz, rounded to a shorter period
pclk       APB      40 ns      40 ns      25 MHz
========== ======== ========== ========== ==========================================

Uncertainty is 0.39 ns for setup and 0.05 ns for hold on both clocks. Setup is
signed off at ss_100C_1v60 with 5% on-chip variation, and hold at every corner
including ff_n40C_1v95. Every crossing between the domains is a two-flop
synchronizer (``sic_sync``) or data held stable under the APB request and
acknowledge handshake. Each crossing path is bounded to one core period
(13.0 ns) by a maximum delay.

2.2 Resets
----------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through a two-flop synchronizer (``sic_reset_sync``) in their own
domain. Each domain's logic stays in reset for two cycles of its clock after
its reset pin rises.

The following table gives each reset's minimum length at the pin. A shorter
pulse is outside this specification.

=========== ================================ =========================================================
Reset       Minimum low time                 What it must clear
=========== ================================ =========================================================
core_rst_n  8 pclk periods (320 ns)          core logic, and the APB side's view of a pending access:
                                             the core's reset state reaches the APB side through a
                                             two-flop synchronizer (up to 3 pclk periods), the APB
                                             side then drops its request (1 pclk period), and the
                                             request's fall reaches the core (3 core cycles) before the
                                             core leaves reset
presetn     4 pclk periods (160 ns)          APB logic, and the core's acknowledge: the request falls
                                             at once, reaches the core in 3 core cycles (39 ns), and the
                                             acknowledge has fallen before the APB side leaves reset
=========== ================================ =========================================================

A reset of one domain alone leaves the other running.

* While the core is in reset, the soft-symbol link holds ``sym_valid`` low, and
  chips on the antenna port are ignored. A word that was offered on the link is
  withdrawn by the core reset.
* After a core reset the chip writer is not aligned and the frame reference is
  not valid. The first ``ant_sync`` starts a window, and users can contribute
  only after an ``ant_frame`` (Section 3.3).
* While the APB side is in reset, the core keeps its tables and goes on
  processing. ``apb_pready`` is low. A write whose request had reached the core
  when ``presetn`` fell either takes effect completely or not at all, and a
  later read shows which.
* The APB side sees the core's reset through its own two-flop synchronizer,
  so it takes the core to be in reset from up to three pclk periods after the
  fall of ``core_rst_n`` until two core cycles plus up to three pclk periods
  after its rise. An access that starts in that time, including one in the
  first pclk cycle after ``core_rst_n`` rises, completes at once
  (``apb_pready`` high in the first access cycle) with ``apb_pslverr`` high,
  read data zero and no effect, since every register lives in the core
  domain. It must be repeated.
* An access that is under way when ``core_rst_n`` falls, or that starts before
  the APB side has seen the fall, has raised its request. It completes as the
  interface specification gives for a core reset during an APB access
  (Section 4), and not in its first access cycle.
* An access that starts in the first pclk cycle after ``presetn`` rises waits
  with ``apb_pready`` low until the APB side's reset synchronizer has released
  it, and then completes normally. It is never lost.

2.3 Modes
---------

In mode ``func`` the pins ``scan_mode`` and ``scan_en`` are low. In mode
``shift`` both are high, both clocks run at 25 MHz from the tester, every clock
gate is open and both reset synchronizers are bypassed, so that the reset pins
act directly. There are eight scan chains (Section 8). No chain crosses between
the domains, so shift needs no lockup latch. The SRAMs are outside the chains.

3 Antenna input and windows
===========================

3.1 Chips and words
-------------------

Each core cycle with ``ant_valid`` high carries one chip of both antennas,
8-bit two's complement I and Q (``ant_i0``, ``ant_q0`` for antenna 0,
``ant_i1``, ``ant_q1`` for antenna 1). Chips arrive at the chip rate, one every
20 core cycles, and never closer than 20 cycles apart. Chips may also come
further apart, and may pause. The processing start and the deadline
(Section 3.4) count chips, not cycles.

The chip writer counts chips in a window from 0 to 1023 and pairs them into
32-bit words, one per antenna. Word ``n`` of a window holds chips ``2n`` and
``2n+1``.

============ ====================
Word bits    Content
============ ====================
[7:0]        I of chip 2n
[15:8]       Q of chip 2n
[23:16]      I of chip 2n+1
[31:24]      Q of chip 2n+1
============ ====================

Each antenna has two banks of 512 words (one ``sky130_sram_2kbyte_1rw1r_32x512_8``
each). A window is written into one bank of each antenna, the filling bank,
while the other bank's window is processed. Word ``n`` of the filling bank is
written when its second chip arrives.

3.2 Alignment and sync errors
-----------------------------

``ant_sync`` is sampled with ``ant_valid`` and marks chip 0 of a window. After a
core reset the chip writer is not aligned and ignores chips until the first
``ant_sync``, except that an ``ant_frame`` sets ``IRQ_FLAGS.FRAME_ERR``
(Section 3.3). The chip of that first ``ant_sync``, the aligning chip, starts a
window at chip 0 of bank 0. From then on the chip count runs on by itself, so a
missing ``ant_sync`` is ignored.

An ``ant_sync`` on a chip whose count is not 0 is a sync error. It has these
effects, in this order:

1. ``IRQ_FLAGS.SYNC_ERR`` is set.
2. A window whose 1,024 chips were complete but whose processing had not
   started (it waits for the 64 chips of the next window) is abandoned. So is
   the window in processing, since its extension words are lost.
3. The partial window is dropped, and the chip with the ``ant_sync`` becomes
   chip 0 of a new window in the same filling bank, at word 0.
4. The frame reference becomes invalid (Section 3.3).

Every abandoned window is closed on the soft-symbol link (Section 7.2). A
window shorter than 1,024 chips is never processed.

3.3 Frame reference
-------------------

The long scrambling code restarts every radio frame of 38,400 chips, which is
37.5 windows. ``ant_frame``, sampled with ``ant_valid``, marks chip 0 of a radio
frame. The chip writer keeps a frame chip counter ``p`` (0 to 38,399) that
counts every chip after alignment.

* An ``ant_frame`` while the frame reference is not valid sets ``p`` to 0 on
  that chip and makes the reference valid, provided the chip writer is aligned
  and the chip's count within its window is a multiple of 256. Otherwise it sets
  ``IRQ_FLAGS.FRAME_ERR`` and the reference stays invalid.
* An ``ant_frame`` while the reference is valid must fall where ``p`` wraps to 0.
  Otherwise ``IRQ_FLAGS.FRAME_ERR`` is set and the reference becomes invalid.
* A sync error and a core reset make the reference invalid.

An ``ant_frame`` on the chip of an ``ant_sync`` is judged after the
``ant_sync``, so on the aligning chip or on a sync-error chip it makes the
reference valid.

A window's frame position ``F`` is the value of ``p`` at its chip 0. While the
reference is valid, every window starts at a multiple of 256 chips of the frame.

3.4 Processing start and deadline
---------------------------------

Processing of a window starts when chip 63 of the next window has been written
(word 31 of the next filling bank), that is 64 chips (1,280 cycles at the chip
rate) after its last chip, and only when ``CTRL.ENABLE`` is 1 at that moment. Every despreading
pass then also reads the first 64 chips (32 extension words) of the next
window from the filling bank's idle read port.

The work of a window, drain included, must end before the chip writer writes
the first word of the window after next into its bank. The deadline is the
arrival of chip 0 of that window, 19,200 cycles after the start at the chip
rate. A window whose work has not ended by then is abandoned:
``IRQ_FLAGS.OVERRUN`` is set, the passes stop and the link closes the window
(Section 7.2).

4 Users, fingers and codes
==========================

4.1 Tables
----------

The block serves users 0 to 7, each with fingers 0 to 3. Finger ``f`` of the
block is finger ``f mod 4`` of user ``f / 4``. A user has a scrambling code
number ``n`` (24 bits), a frame offset ``o`` in units of 256 chips (0 to 149),
and a DPCCH slot format (0 to 3). A finger has an enable and a delay ``d`` of 0
to 63 chips. The register interface and its write rules are in the interface
specification.

At the start of processing a window, the sequencer takes a snapshot of the
finger enables and of every other table field. The window uses the snapshot
alone. A finger is *running* in the window if it is enabled in the snapshot and
its user's code is valid for the window (Section 4.3). The channel estimate of
every finger that is not enabled in the snapshot is cleared and marked invalid,
so a finger that is enabled again starts afresh.

4.2 Spreading model
-------------------

The block assumes one DPCCH and one E-DPDCH per user, with the uplink
spreading and scrambling of 3GPP TS 25.213.

* The DPCCH is on the Q branch with code C(256,0), all ones. Its pilot bits
  are taken as +1. The first ``Npilot`` symbols of each 10-symbol slot are
  pilots, with ``Npilot`` of 6, 8, 5 and 7 for slot formats 0 to 3.
* The E-DPDCH is on the I branch with code C(4,1), which is +1, +1, -1, -1 over
  chips 0 to 3 of each symbol. Its BPSK symbols are what the block detects.

User chip ``k`` (0 to 38,399) of a user with frame offset ``o`` is transmitted
so that, on a path of delay ``d``, it arrives at frame chip
``p = (k + 256 o + d) mod 38400``. A window with frame position ``F`` therefore
starts at user chip ``k0 = (F - 256 o) mod 38400``, which is a multiple of 256,
so DPCCH and E-DPDCH symbol boundaries fall on the window's chip grid.

4.3 Long scrambling code
------------------------

The code of user ``u`` is generated by two 25-bit shift registers ``x`` and
``y``. At user chip 0 of every frame they are loaded with ``x(0..23)`` = the
bits of ``n`` (bit 0 of ``n`` in ``x(0)``), ``x(24) = 1`` and ``y(0..24)`` all
ones. For each chip

* ``x(i+25) = x(i+3) xor x(i)``
* ``y(i+25) = y(i+3) xor y(i+2) xor y(i+1) xor y(i)``
* ``b1(i) = x(i) xor y(i)``
* ``b2(i) = x(i+4) xor x(i+7) xor x(i+18) xor y(i+4) xor y(i+6) xor y(i+17)``

with ``c1 = 1 - 2 b1`` and ``c2 = 1 - 2 b2``. The complex scrambling chip is

``S(k) = c1(k) (1 + j s2(k))`` with ``s2(k) = (-1)^k c2(2 floor(k/2))``.

The shift registers run through 38,400 chips and are loaded again at user chip
0 of the next frame.

The code tracker follows every user in real time, one step per received chip,
with a lag of 1,024 chips: at the arrival of frame chip ``p`` it holds the state
of user chip ``(p - 1024 - 256 o) mod 38400``. When that user chip is 0 and the
frame reference is valid, the state is loaded from the code number and the
user's code becomes valid. A user chip 0 on the chip of a sync error, or on
the aligning chip, does not make the code valid, even where an ``ant_frame``
on that chip makes the reference valid. At chip 0 of every window the tracker
copies the state, the user chip and the valid bit of every user into a
snapshot, which then describes the window that has just been completed. The lanes start each
pass of that window from the snapshot. A user's code becomes invalid when the
frame reference becomes invalid and when its code number or frame offset is
written. It is valid again from its next user chip 0, so a user contributes
at most one frame after it is configured. An accepted write of
``USER_CODE[u]`` or ``USER_TIMING[u]`` after the snapshot also clears the
valid bit of user ``u`` in the snapshot. A loss of the frame reference after
the snapshot leaves the snapshot as it is.

5 Processing of a window
========================

5.1 Groups and passes
---------------------

Lanes work in groups. A group holds ``LANES/4`` users with all four fingers
each, and lane ``l`` of group ``g`` serves finger ``g LANES + l``. At 16 lanes
there are two groups (users 0 to 3 and 4 to 7). At 12 lanes there are three
(users 0 to 2, 3 to 5, and 6 to 7 with four idle lanes).

A pass streams one word per cycle from both antennas at once: words 0 to 511
of the window's bank, then the 32 extension words from the filling bank. Every
pass covers all 544 words. There are three kinds of pass.

* Pass A despreads the DPCCH of the group's running fingers and updates their
  channel estimates.
* Pass B despreads the E-DPDCH, weights and combines it per user, and writes
  tentative decisions (stages 1 to 3) or final soft symbols (final pass) to the
  decision buffers.
* Pass C regenerates the change of each user's decisions through the channel
  estimates and the user's amplitude ratio, and subtracts it from both
  antennas' words in place, extension words included.

The schedule is fixed and runs every pass for every group, whether or not the
group has a running finger.

====== ===========================================================================
Stage  Passes, in order
====== ===========================================================================
1      A(0) ... A(G-1), then for each group g in turn: B(g), ratio gap, C(g)
2      for each group g in turn: B(g), C(g)
3      for each group g in turn: B(g), C(g)
final  for each group g in turn: B(g), then the drain of the link
====== ===========================================================================

Group ``g`` is cancelled before group ``g+1`` is despread, so the cancellation
is successive between groups and parallel within one.

The channel estimates are updated once per window, in pass A, and held for
every stage. The covariance and the weights are redone for every stage and for
the final pass. The stage 1 covariance is taken from the words read by pass
A(0). The covariance of stages 2, 3 and final is taken from the words written
by the last pass C of the stage before. Each covariance covers words 0 to 511.
A pass B of group ``g`` in a stage starts only when the weights of group ``g``
for that stage are loaded. After the covariance close that pass B(0) waits for,
a solve gap of 64 cycles is counted, and later groups' weights are solved while
earlier groups' passes run.

5.2 Despreading
---------------

All arithmetic is two's complement integer. ``floor`` is rounding toward minus
infinity, which is an arithmetic shift for powers of two.

For a running finger with delay ``d`` of user ``u``, local chip ``c`` (0 to
1023) reads window chip ``c + d`` (0 to 1086) and uses the code at user chip
``k = (k0 + c) mod 38400``. With ``r = rI + j rQ`` the 8-bit chip of antenna ``a``,

* ``zI = c1 (rI + s2 rQ)``
* ``zQ = c1 (rQ - s2 rI)``

which is ``r conj(S(k))``. DPCCH symbol ``m`` (0 to 3) of antenna ``a`` is
``D(m) = sum of z`` over local chips ``256 m`` to ``256 m + 255``. E-DPDCH
symbol ``q`` (0 to 255) of antenna ``a`` is ``E(q) = z(4q) + z(4q+1) - z(4q+2) -
z(4q+3)``. Both are complex, componentwise.

5.3 Channel estimate
--------------------

Each finger keeps a channel estimate ``h`` per antenna, complex with 14-bit
components, and a valid bit. In pass A, for each DPCCH symbol ``m`` of a running
finger in order, the symbol is a pilot if ``(k0/256 + m) mod 10 < Npilot``. For
each pilot symbol the sample is ``sI = floor(DQ(m) / 16)``, ``sQ = floor(-DI(m)
/ 16)``, which removes the DPCCH's ``j``. Then

* if the estimate is not valid: ``h = s`` and it becomes valid;
* otherwise: ``h = h + floor((s - h) / 4)``, componentwise.

A window without pilot symbols keeps the last estimate. A window abandoned
during its passes A leaves each running finger's estimate as if its pass A had
used only the first ``n`` of that window's pilot symbols, ``n`` from none to
all. The estimate is in units of 1/32 of an input step times the DPCCH gain. A
running finger whose estimate is valid after pass A *contributes* to the
window's passes B and C. A user contributes if it has a contributing finger.

5.4 Covariance and weights
--------------------------

For the words of a covariance (Section 5.1), with ``r0`` and ``r1`` the 8-bit
samples of both chips of every word,

* ``A00 = sum (I0^2 + Q0^2)``, ``A11 = sum (I1^2 + Q1^2)``
* ``A01r = sum (I0 I1 + Q0 Q1)``, ``A01i = sum (Q0 I1 - I0 Q1)``

over 1,024 chips, and ``R = floor(A / 1024)`` for each. The matrix is scaled and
loaded with ``T = max(0, bitlen(max(R00, R11)) - 10)``:

* ``N00 = floor(R00 / 2^T) + L``, ``N11 = floor(R11 / 2^T) + L``
* ``N01r = floor(R01r / 2^T)``, ``N01i = floor(R01i / 2^T)``

where ``L`` is ``LOADING`` (1 to 255) and ``bitlen(x)`` is the number of bits of
the unsigned ``x`` (``bitlen(0) = 0``). Then ``det = N00 N11 - N01r^2 - N01i^2``,
replaced by 1 if it is below 1, and ``e = bitlen(det)``. ``STATUS.SMALL_DET``
follows the latest solve. It is set if that solve's ``det`` before the
replacement was below 256, and cleared otherwise.

For each finger, with its estimates ``h0`` and ``h1``, the weights are the
adjugate of ``N`` applied to ``h``,

* ``u0 = N11 h0 - N01 h1``
* ``u1 = N00 h1 - conj(N01) h0``

scaled to ``w = sat14(floor(u / 2^(e-9)))`` if ``e >= 9``, else ``w =
sat14(u 2^(9-e))``, componentwise, where ``sat14`` saturates to
-8,192 to 8,191. This is the inverse of ``N`` applied to ``h``, up to a factor
of ``2^e / det`` between 1 and 2 that is common to every finger of a stage. The
loading keeps ``det`` near ``L^2`` or above for any input (flooring a negative
``R01`` can take it just below), and the clamp keeps it at least 1, so a dead
or repeated antenna gives finite weights and a live antenna keeps its weight.

5.5 Combining and decisions
---------------------------

In pass B of stage ``s`` a contributing finger forms, for each E-DPDCH symbol
``q``,

``E'(q) = E(q) + 2 t(s-1, q) G`` for each antenna, where ``t(0, q) = 0``

which adds back the finger's own contribution that pass C of the stage before
removed (``G`` is defined in Section 5.6). Its combined output is

``Y(q) = floor((w0r E'0r + w0i E'0i + w1r E'1r + w1i E'1i) / 64)``

and the user's output ``Yu(q)`` is the sum over its contributing fingers. In
stages 1 to 3 the tentative decision is ``t(s, q) = +1`` if ``Yu(q) >= 0`` and
``-1`` otherwise, for a contributing user, and 0 for any other user. In the
final pass the soft symbol is ``sat8(floor(Yu(q) / 2^SYM_SHIFT))`` with
``sat8`` saturating to -128 to 127.

5.6 Amplitude ratio
-------------------

The channel estimates come from the DPCCH, but the E-DPDCH is sent at its own
gain. After pass B(g) of stage 1, the block measures each contributing user's
ratio of E-DPDCH to DPCCH amplitude in steps of 1/8:

* ``Su = sum over q of |Yu(q)|`` in that pass
* ``Qu = sum over the user's contributing fingers of floor((w0r h0r + w0i h0i +
  w1r h1r + w1i h1i) / 64)``, with the stage 1 weights
* ``g8 = 0`` if ``Qu <= 0``, else ``min(127, floor(Su / (8 Qu)))``

``g8`` is held for the rest of the window. A finger's regeneration gain per
antenna is ``G = floor(h g8 / 64)``, componentwise, in units of 1/4 of an input
step. Ratios of 1/8 to 15.9 are covered.

5.7 Cancellation
----------------

In pass C of stage ``s`` each contributing finger regenerates its local chips
``c`` (0 to 1023) with ``dt = t(s, q) - t(s-1, q)`` for ``q = floor(c / 4)``:

``v(c) = dt C4(c mod 4) c1 ((Gr - s2 Gi) + j (Gi + s2 Gr))``

which is ``dt C4 G S(k)`` per antenna. The canceller sums every finger's ``v``
per antenna at the window chip ``n = c + d`` it lands on, in full precision, as
``V(n)``. Pass C then writes every chip ``n`` from 0 to 1087 of both antennas as

``r(n) = wrap8(r(n) - floor(V(n) / 4))``

componentwise, where ``wrap8`` keeps the low eight bits (modulo 256, no
saturation). Because the stages subtract only the change of the decisions,
modulo arithmetic restores the exact residual whenever a later stage corrects
an earlier one. The input level must leave headroom for a wrong decision, as
the interface specification states.

The extension words 0 to 31 of the filling bank are written back in the same
pass, so the next window starts with this window's symbols that spill into it
already removed. The chip writer holds its own next word meanwhile
(Section 6.2).

6 Microarchitecture
===================

6.1 Units
---------

Each unit is one module in its own file. The table lists them in data-flow
order.

====================== ==========================================================================
Unit                   Function
====================== ==========================================================================
sic_chip_writer        pairs chips into words, counts windows and frame chips, writes the filling bank
sic_code_tracker       real-time long-code state of every user, snapshot at each window start
sic_antenna_buffer     four banks, read capture, bank select, 4-cycle read-subtract-write
sic_broadcast          registered spine and one register per lane cluster
sic_lane_array         the lanes in clusters of four, per-lane parameter loading
sic_lane               code generator, despreading, weighting, add-back, regeneration
sic_channel_est        pilot channel estimates per finger and antenna, filtered across windows
sic_covariance         residual covariance from 8x8 products, loading, adjugate, weights
sic_combiner           per-user alignment in 17 partial sums, decisions, ratio, decision buffers
sic_canceller          registered sum of the lanes' regenerated chips per antenna
sic_output_link        drains the soft symbols over the valid/ready link
sic_sequencer          window, stage, group and pass schedule, overrun and abandon
sic_finger_table       registers and tables in the core domain, snapshot at processing start
sic_apb_if             APB3 slave in the pclk domain, request and acknowledge handshake
====================== ==========================================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``sic_sram_512x32``, ``sic_sram_1024x8``, ``sic_clock_gate``, ``sic_sync`` and
``sic_reset_sync``.

6.2 Antenna buffer and read-subtract-write
------------------------------------------

Port 1 of every macro is its read port and port 0 its read-write port. Read
data appears after the falling edge, so every read is captured in a register at
the macro's pins at the next rising edge. The read-subtract-write of pass C
takes exactly 4 cycles. The read address is sampled at edge 0, the read data
captured at edge 1, the difference registered at edge 2 and moved to the write
port at edge 3, and the write is sampled at edge 4. Passes read addresses in
ascending order, so a following pass never reads a word before its write lands.

The chip writer writes the filling bank through port 0. While pass C writes
extension words to the same port, the chip writer holds its next word in a
register, which is enough because a word arrives at most once every 40 cycles
at the chip rate and the extension writes last 32 cycles.

6.3 Decision buffers
--------------------

Two ``sky130_sram_1kbyte_1rw1r_8x1024_8`` hold one 8-bit entry per user symbol,
users of even index in buffer 0 and odd in buffer 1, at address
``256 floor(u/2) + q``. In stages 1 to 3 an entry holds ``t(s)`` in bits [7:4]
and ``t(s-1)`` in bits [3:0]. After the final pass it holds the soft symbol.
Pass B reads each entry through port 1 before the user's first finger reaches
the symbol and rewrites it through port 0 when the symbol is complete. Two users
of one buffer can complete a symbol in the same cycle, so the combiner keeps one
pending write per buffer.

6.4 Alignment of fingers
------------------------

A user's fingers are at most 63 chips apart, so a symbol is complete at most 16
symbols after the user's earliest finger reaches it. The combiner keeps 17
partial sums per user, and the lanes of one user take the decisions of pass B's
add-back and of pass C from a shared window of 17 symbols.

6.5 Cycle budget
----------------

A pass takes 544 cycles of streaming and about 12 cycles of pipeline fill. The
ratio gap after each stage 1 pass B is 48 cycles. The drain sends one word every
two cycles, since both ports of one decision buffer give two entries a cycle.
The table gives the planned cycles from processing start to the last word
accepted with ``sym_ready`` held high, with all eight users contributing.

====== ======= ======== ============ ============ ======= ============ ==========
Lanes  Groups  Passes   Solve gaps   Ratio gaps   Drain   Cycles       Of 19,200
====== ======= ======== ============ ============ ======= ============ ==========
16     2       16       3 x 64       2 x 48       1,024   about 10,300 54%
12     3       24       3 x 64       3 x 48       1,024   about 14,700 77%
====== ======= ======== ============ ============ ======= ============ ==========

The testbench reports ``FIGURE window_cycles N`` for this measure, and the
specification's limit is 20,480.

6.6 Size
--------

The planned size of the block is about 37,000 cells and six SRAMs, as the
requirements give it. Sign-off's size check allows 1.5 times the plan, 55,500
cells, with buffers and ties left out. The block misses this limit. Its
synthesized netlist has 90,322 such cells (91,036 in all, 16,433 of them
registers, run SO16), 2.4 times the plan, and the compact derivative has the
same netlist. The plan counted a lane of about 1,400 cells. The lane's two
multipliers, four running sums and about 460 registers, the combiner's 17
partial sums for each user and the estimates and weights of 32 fingers held in
the estimator and covariance unit make the block larger. No area work has been
done against the plan. The table gives each unit synthesized alone at 12
lanes with the block's register policy (cells without the SRAMs) and its
registers in the block's netlist.

==================== ========= ===========
Unit                 Cells     Registers
==================== ========= ===========
sic_lane_array       45,241    5,575
sic_combiner         14,284    2,720
sic_covariance       13,236    2,779
sic_channel_est      6,921     2,012
sic_code_tracker     3,474     890
sic_finger_table     2,253     682
sic_antenna_buffer   1,555     492
sic_canceller        1,352     304
sic_output_link      1,036     352
sic_chip_writer      416       178
sic_sequencer        375       90
sic_broadcast        300       270
sic_apb_if           174       85
Sum of the units     90,617    16,429
==================== ========= ===========

7 Soft-symbol link
==================

7.1 Normal windows
------------------

After the final pass the link sends each contributing user in ascending order,
64 words per user. Word ``j`` of user ``u`` holds soft symbols ``4j`` to
``4j+3``, symbol ``4j`` in bits [7:0]. ``sym_first`` marks the first word of a
window, and ``sym_last`` the last word of each user. A window without a
contributing user sends nothing. A word is held until it is accepted with
``sym_ready``, and it is never withdrawn except by a core reset.

7.2 Abandoned windows
---------------------

An abandoned window (overrun or sync error) ends with one closing word that has
``sym_last`` and ``sym_abort`` high, ``sym_data`` and ``sym_user`` zero, and
``sym_first`` high if no word of that window was sent before. A word of an
abandoned window can still be offered at the second core edge after the edge
that samples the abandoning chip (the ``ant_sync`` of a sync error, or chip 0
at the deadline), and is then completed first. From the third edge on no word
of that window is offered, and its closing word follows. When a sync error
abandons both a waiting window and the window in processing, the older window is
closed first. Closing words wait in the order of their windows while the
decoder holds ``sym_ready`` low, up to the number that the interface
specification gives (Section 1).

8 Test
======

Scan is full, with eight chains. Chain 0 holds the APB domain and chains 1 to 7
the core domain, balanced to within 10% and ordered by placement. No chain ends
on a synchronizer's first stage. Clock gates are the kit's sdlclkp cells, with
the test enable on ``scan_en``. The scan ports stand in the RTL with
``scan_out`` tied low until the chains are stitched after placement.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 1.4:1 rectangle, wide east-west, with a 200 x 200 um keep-out
at the northeast corner that blocks placement and every metal layer.
Utilization is the area of standard cells, taps included, and macros over the
core area less the keep-out. It starts at 46%.

The floorplan script derives the outline from the netlist. It counts every
flip-flop at the area of its scan equivalent, adds the taps as one tap site in
every 28 um of row (twice the kit's tap distance) over the area that the
macros and the keep-out leave free, and solves for the core area at which
cells, taps and macros fill 46% of the core less the keep-out. The core height
is then rounded up to whole rows at an aspect of 1.4:1. The table gives the
result for the netlist of the final layout run (107,073 cells, 16,421
registers, 1.061 mm2 of cells before the scan swap, 1.545 mm2 of macros).

=================== ======================= ===================
Item                Core                    Die
=================== ======================= ===================
Size (um)           2,921.00 x 2,086.24     2,941.24 x 2,108.00
Area (mm2)          6.094                   6.200
Keep-out (mm2)      0.040                   .
=================== ======================= ===================

Utilization in that run is 46% at the floorplan, 49.7% after placement and
its repair, and 51.0% in the final layout.

The RTL is frozen at commit 0d8ce3f, whose placed design meets the 0.5 ns
placement margin at every endpoint at ss_100C_1v60 with scan flip-flops, clock
gates, 5% OCV, the 10% SRAM derate and 0.39 ns uncertainty (worst slack
+1.192 ns), and this outline is frozen with it. A later RTL change needs a
reason from a report, a review or a failing test. The one change since,
commit 1dbec36, widens the output link's count of owed closing words to 16
bits after a bench run lost the 17th closing word of a stall, and narrows
the lane array's k0 assertion to running users; the outline stays.

9.2 Macros and channels
-----------------------

The data flows from west to east. The four antenna buffers stand in a 2 x 2
block at the west, one row per antenna and one column per bank. The lower row
is placed as drawn and the upper row mirrored about the x axis, so that all
four read ports face a central channel between the rows. That channel is at
least 150 um tall (260 um in the layout, to clear global-route overflow),
opens east into the lane array, and holds the read capture
registers, the bank select, the subtractor, the covariance inputs and the head
of the broadcast spine. The read-write ports face channels of at least 60 um
along the south and north of the block, and a gap of at least 60 um (120 um in
the layout) separates the columns. Each macro is at least 15 um from the core edge. The two decision
buffers form a column near the east edge, mirrored so that their read ports face
a channel at mid-height that opens west. Sequencer, tables and the APB interface
sit at the south middle, near their pins.

The placement of run B0, coloured by unit (``runs/placement_units.png``),
follows this data flow only in part. The capture registers of all four
antenna buffers, the spine registers and the covariance input registers sit
in the central channel, and the chip writer and write-port registers in the
outer channels beside the ports they drive. The three lane clusters are not
strung along the spine east of the channel's mouth: cluster 0 lies along the
west side of the decision buffers, cluster 1 in the north of the lane array,
and cluster 2 wraps round the antenna buffers west of the mouth. The channel
estimator fills the middle of the lane array at the mouth, the covariance
products and accumulators form a block at the south middle, and the
canceller lies about 1.5 mm from the subtractor that it feeds. Decision
buffer 1's capture registers lie 0.7 mm from its read port. The worst
routed path of each critical class still meets timing by 0.70 ns or more,
so the floorplan is kept. The closure record lists the figures.

9.3 Pins, routing and grid
--------------------------

The antenna pins are on the west edge, the soft-symbol pins on the east, and the
APB, scan, clock and reset pins on the south, with ``core_clk`` near the middle.
Signals route on met1 to met4. The grid has met4 straps running north-south
over the standard-cell area and met5 straps running east-west over the whole
core, where they join the macros' met4 rings. The met5 straps are the block's
supply pins. The static drop limit is 2% on each rail, with 4 mA for each of the
six SRAMs counted as active.

9.4 Clock trees
---------------

The core clock enters at the south middle and drives one tree, with clock gates
at the lanes, the covariance unit, the channel estimator and the table banks.
The SRAM clock pins are balanced against the capture registers, because the
half-cycle read depends on their skew. The APB clock has its own small tree.

9.5 Compact derivative
----------------------

The compact derivative ``arbroath_sic_compact`` is the block's netlist and
constraints in a smaller outline, built by the same flow with the settings of
``block/compact``. Its die area must not exceed 5,000,000 um2. Everything else
in this chapter holds for it, with five exceptions: the starting
utilization, the antenna rows at the core edges, no blockage at the channel
mouth, the met4 strap offset, and the control units, which no longer sit at
the south middle. Each is given below. The figures name the runs of the
derivative's closure record.

9.5.1 Outline
~~~~~~~~~~~~~

The floorplan script solves for the core as in Section 9.1, at a higher
utilization. With margins of 10.12 um and 10.88 um round the core, a die of
5,000,000 um2 at 1.4:1 leaves at most 688 rows. At 56% the script needs 694
rows, and at 57% it needs 687, so 57% is the lowest whole percentage that
meets the goal. The table gives the result for the block's netlist.

=================== ======================= ===================
Item                Core                    Die
=================== ======================= ===================
Size (um)           2,616.48 x 1,868.64     2,636.72 x 1,890.40
Area (mm2)          4.889                   4.984
Keep-out (mm2)      0.040                   .
=================== ======================= ===================

The die is 0.3% under the goal and 19.6% under the block's. The area left
for standard cells, outside the macros and the keep-out, falls from 4.51 mm2
to 3.30 mm2, so the cells fill 46% of it after the clock tree (1.51 mm2 of
logic and taps), against 34% in the block.

9.5.2 Macros and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's arrangement in this outline (run C1) overflowed global routing on
2,309 gcell edges. Its central channel, 267 um tall, is a dead end to the west
of the lane array, and in the smaller die the placer filled it with a lane
cluster and the canceller, so 1,570 nets had to leave it across an edge with
1,521 tracks. The bands north and south of the antenna rows, 385 um each,
took the covariance unit and the code tracker, far from the lanes.

The derivative therefore keeps the columns and turns the antenna block inside
out. Both antenna rows move to the core edges, the lower row as drawn at the
south and the upper row mirrored at the north, so that their read ports still
face each other across a central channel, now 894 um tall. Their read-write
ports face 70 um outer channels along the die edge, which hold the chip writer
and write-port registers, as the outer channels of the block do. The two
bands become one channel beside every read port, open along its whole east
side to the lane column. The decision buffers keep their column and
orientations. The table lists the macros (die coordinates of the lower left
corner) and the channels.

================================= =========== ========================================= ==========
Macro or channel                  Orientation Position or width (um)                    Least (um)
================================= =========== ========================================= ==========
antenna 0, banks 0 and 1          R0          (85.56, 81.06), (888.72, 81.06)           .
antenna 1, banks 0 and 1          MX          (85.56, 1392.06), (888.72, 1392.06)       .
decision buffers 0 and 1          R0, MX      (2110.94, 423.74), (2110.94, 1024.04)     .
south and north outer channels    .           70.18, 70.92                              60
central channel                   .           894.46                                    890
column gap                        .           120.06                                    120
west channel                      .           75.44                                     15
lane column                       .           539.12                                    500
decision channel                  .           153.84                                    150
east channel                      .           60.36                                     15
================================= =========== ========================================= ==========

The macro script moves every macro away from the channel that it faces
until its top edge stands 0.8 um above a multiple of 6.9 um, the met5 strap
pitch that the block found to route. The column gap beside each row keeps
the soft blockage of the block. The blockage at the mouth of the block's
central channel is dropped, because the mouth is now the whole channel.

Every macro input is buffered at its pin by the flow, so the read address
pins on the east edges of the macros (320 to 350 um from the channel that
their read ports face) and the write ports' addresses on their west edges are
reached by a long wire from the register to that buffer and a short one into
the pin.

9.5.3 Lane column and channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane column is what the outline leaves between the antenna block (75 um,
two macros of 683.1 um and a 120 um gap) and the decision column (455.3 um and
60 um), 539 um. The lanes, the channel estimator and the covariance unit
exchange the widest buses of the block, so their cell area and their buses
decide how the column and the channel are used. The table gives the buses.

===================================== ============== =======================
Bus                                   Bits           Between
===================================== ============== =======================
estimates (32 fingers x 4 x 14)       1,792          estimator, lanes and covariance
weights (32 fingers x 4 x 14)         1,792          covariance, lanes
DPCCH sums (12 lanes x 4 x 18)        864            lanes, estimator
regenerated chips (12 x 8 x 10)       960            lanes, canceller
symbol values (12 x 26)               312            lanes, combiner
decision windows (3 x 17 x 4)         204            combiner, lanes
broadcast (3 clusters x 75)           225            spine, lanes
===================================== ============== =======================

After the clock tree the three units hold 0.99 mm2 of cells (lanes 0.54,
covariance 0.25, estimator 0.20), which the placer's density of 0.5 spreads
over 1.98 mm2. The channel gives 1.33 mm2 and the lane column between the
antenna rows 0.48 mm2, and the canceller, the spine and the antenna buffer's
capture logic also stand in the channel, so about 0.2 mm2 of the three units
spills into the north and south ends of the lane column and beside the
decision buffers.

The boundary between the channel and the lane column is 894 um long and
carries 2,630 met1 and 1,315 met3 tracks east to west, against 782 and 391
across the block's mouth. With the estimator in the channel, the covariance
unit beside the lane column and the lanes split evenly between the two,
about 3,600 nets cross it (91% of those tracks, before the rails and cell
pins on met1 are taken off). The lanes therefore stand on both sides of the
boundary, so that most of their nets stay on one side, and the crossing is
judged at global route. The lane column carries 1,172 met2 and 586 met4
tracks north to south.

9.5.4 Units
~~~~~~~~~~~

Every unit floats: no region or fence is set. A region holding the
covariance unit's registers in the northeast, beside the lane column (run
C7), packed the unit against the upper decision buffer and overflowed global
routing on 16,764 gcell edges. The table gives where each unit landed in run
C5 and the reason to let it float.

======================== ======================================= =============================================
Unit                     Place in run C5                         Reason
======================== ======================================= =============================================
antenna buffer capture   along the read ports in the channel     held by the read data nets and pin buffers
chip writer              west channel and outer channels         between the antenna pins and the write ports
broadcast spine          channel, between ports and clusters     its registers follow the read data
lanes                    channel and lane column, by cluster     each lane stays whole without a region
channel estimator        middle of the channel                   between the lanes that read its estimates
covariance unit          round the lane column                   see above
combiner                 round the decision buffers              its buffers' ports face the decision channel
canceller                west part of the channel                between the lanes and the subtractor
sequencer, tables, APB   west end of the channel                 few and slow paths
output link              east edge beside the ``sym_`` pins      port registers
======================== ======================================= =============================================

The covariance unit lies in three parts, north and south of the lane column
and along its east side, because its products read the estimates in the
channel and its weights go to the lanes. Its worst routed paths are given in
the derivative's closure record with their distances.

9.5.5 Pins, grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin rules of Section 9.3 hold with the block's pin spans. The 35 antenna
pins take 755 um of the west edge (30 to 70% of its height), where met3 offers
1,110 slots, and the 40 ``sym_`` pins lie on the east edge between a quarter
of its height and 240 um below the die's top. The 103 south pins take 791 um
(35 to 65% of the width), where met2 offers 1,720 slots, and ``core_clk`` is
at the middle of that edge. In this outline the middle of the south edge lies
under the lower antenna row, so these pins open into its 70 um outer channel
and reach the logic through the column gap and the lane column. Moving them
and the clock root over the lane column (runs C4a, C4b and C6) cost
placement more slack than it gave the tree, so they stay.

The grid keeps the block's straps, widths and pitches, with the met4 straps
at an offset of 6.9 um in place of 13.8 um. At the block's offset a VGND
strap ran 0.68 um west of the keep-out, and the met5 straps reached 0.92 um
into it to cover their vias there. At 6.9 um the nearest strap runs 7.58 um
west of the keep-out, the met5 straps end 5.98 um short of it, and the straps
under its x range end at its south edge. The block's static drop is 0.08%
with the same straps. The straps serve the standard-cell area, which is 1.37
times smaller, so the drop was expected near 0.11%, far under 2%. Sign-off
measured 0.081% VPWR, 0.072% VGND in run SC2, the same as the block's, since the worst drop
lies at an antenna buffer's own pins in both.

9.5.6 Clock tree
~~~~~~~~~~~~~~~~

The core clock root stays at the middle of the south edge. The farthest
sinks, at the northwest corner, lie 3,188 um from it by Manhattan distance,
against 3,558 um in the block, and the tree has the same sinks and clock
gates. The wire share of the trunk was therefore expected to shorten the
insertion delay a little. The antenna buffers' read clocks stand 894 um
apart, against 260 um in the block, and the tree must balance them against
their capture registers. The table gives the trees of the routed runs at the
slow corner, from the clock report on the flow's own extraction.

========== ================ ============ ==========
Run        Latency (ns)     Skew (ns)    Levels
========== ================ ============ ==========
block SO8  4.915 to 5.723   0.807        18
C2         6.543 to 7.110   0.566        26
C3         4.607 to 5.274   0.666        16
C5         4.833 to 5.361   0.528        19
========== ================ ============ ==========

The levels are those of the tree builder at the tree stage. C2's tree held
delay buffers in series that balanced its branches at 6.5 ns. In C5, the
derivative's layout, the latency is 0.08 to 0.36 ns shorter than the block's
and the skew 0.28 ns smaller. The clock report of the derivative's sign-off
run gives the figures of record.

10 Timing budget
================

The paths below are the expected critical ones, each with a register at both
ends.

================================== ============================================= ===========================================
Path                               Budget at ss_100C_1v60                        Plan
================================== ============================================= ===========================================
SRAM read to capture register      half a period less the SRAM clock to data     capture register at the pins
broadcast to the lanes             one cycle per hop                             spine register and one per cluster
covariance 8x8 products            one cycle multiply, one cycle accumulate      16 products per cycle
lane weighting                     one cycle multiply, one cycle add             two cycles per SF4 symbol
canceller sum of the lanes         two registered levels                         clusters of four
decision read to lanes             one cycle capture, one cycle broadcast        per-user decision window
antenna inputs                     13.02 - 4.6 - 0.39 ns                         register at the west pins
soft-symbol outputs, sym_ready     13.02 - 6.5 - 0.39 ns                         registers at the east pins
================================== ============================================= ===========================================

Scan flops add about 0.18 ns to each path. No multicycle path is used.

10.1 Stage margins
------------------

Stage setup margins started at 0.5 ns at placement and 0.25 ns after the
clock tree. They are derived from the block's own record. The layer RC table
that placement and the tree use is fitted to this block's extraction, within
the correlation limits of 10% of median per-net capacitance error on each
layer and 5% in total (Arbroath-SIC layout flow, Section 4), so what
remains between a stage and the routed, extracted result is mostly
the clock tree (skew grew from 0.33 ns after tree building to 0.79 ns routed),
detours around the macros and hold buffers. In the final layout run the worst
setup slack fell by 0.95 ns from placement to the routed result and by 0.70 ns
from the tree to it. The table gives the margins that follow, rounded up to
0.05 ns.

================ ================= ==========================================
Stage            Margin (ns)       Derivation
================ ================= ==========================================
placement        1.00              loss of 0.95 ns to the routed result
clock tree       0.75              loss of 0.70 ns to the routed result
routed           0.00              no setup failure after extraction
================ ================= ==========================================

The derivation rests on the worst slack of one run, not yet on the spread of
every endpoint between the stages.

11 Power
========

11.1 Workload power
-------------------

Power is judged on the testbench's ``workload`` run, 105,553 core cycles
that carry four windows of eight users with 32 fingers, at the typical
corner on the final netlist with its extracted parasitics. The sign-off
limits add 7.2 mW for each active SRAM to its Liberty power, the 4 mA at
1.8 V of Section 9.3, which is an estimate, since the SRAMs have no power
model of their own. Release 1.0 drew 175.46 mW on this run, so the chip's
two instances draw 351 mW. The table gives sign-off's groups for release
1.0's routed layout (run P0).

==================== ============ ==========================================
Group                Power (mW)   Content
==================== ============ ==========================================
clock tree           36.78        clock buffers and inverters, 16 clock gates
sequential           48.60        16,421 scan flip-flops
combinational        24.03        logic, repair and hold buffers
macros               66.04        six SRAMs, 43.20 of it the fixed 7.2 mW each
total                175.46
==================== ============ ==========================================

The clock tree and the registers make up 85.4 mW, 49% of the total. The
layout tool's power report on the same layout and activity (``make
power-report``) gives 175.42 mW and splits it by unit, as the next table
shows. Logic that synthesis flattened is counted with the unit of its nets,
and the cells that layout added without a unit are given apart.

======================== ============ =============================================
Unit                     Power (mW)   Notes
======================== ============ =============================================
antenna buffer           47.85        28.80 of it the four SRAMs' fixed share
combiner                 31.03        14.40 of it the two SRAMs' fixed share
lane array               22.70        lanes 0 to 7 1.89 to 2.30 each, 8 to 11 1.07 to 1.35
covariance               7.85
channel estimator        7.80
code tracker             3.32
other units              6.21         broadcast, canceller, output link, table, chip writer, sequencer, APB, SRAM pin drivers
clock tree               36.68        1,635 cells
repair and hold buffers  11.98
======================== ============ =============================================

Every register with a load enable held its value through a feedback
multiplexer, and the 9,555 registers outside the RTL's 16 clock gates were
clocked in every cycle. The following table gives, for each unit, the share
of cycles in which its enabled registers load, measured on the select of the
feedback multiplexer where one net carries it (8,073 of the 14,909 enabled
registers). The RTL's lane gates open in 78% of the cycles in lanes 0 to 7
and in 34% in lanes 8 to 11, the covariance gate in 9.3% and the others in
under 1%.

=================== ============ ============== ==============
Unit                Registers    With a select  Mean load
=================== ============ ============== ==============
antenna buffer      492          256            0.197
lane array          5,575        3,218          0.180
combiner            2,720        663            0.115
code tracker        890          616            0.032
chip writer         178          110            0.026
covariance          2,779        2,239          0.010
output link         340          226            0.008
channel estimator   2,012        114            0.002
finger table        682          581            0.000
all                 16,421       8,073          0.093
=================== ============ ============== ==============

11.2 Clock gating in synthesis
------------------------------

From release 1.2 synthesis turns register enables into clock gates of the
kit's latch-based gate with test enable, ``sky130_fd_sc_hd__sdlclkp_4``, the
cell that the RTL's own gates use. The RTL is unchanged. Synthesis groups
the register bits that share an enable and puts one gate in front of a group
where the gate costs less than what it removes. A gate takes 22.5 um2 and
replaces the hold multiplexer in front of each bit, about 11 um2 (mux2_1,
which synthesis mostly builds from and-or cells), so it pays for itself in
area from two bits. Across the netlist the area fell by 6.7 um2 for each
gated bit, the gates included. In power a gate trades its own clock pin, which
switches in every cycle, against the clock pins of its bits in the cycles in
which they do not load, so with the workload's mean load share of 0.093 it
pays from two bits as well. Synthesis left 232 bits in smaller sets ungated.

The table gives the netlist before and after (``make synth``).

======================= ============== ===================
Figure                  Release 1.1    Release 1.2
======================= ============== ===================
cells                   107,073        90,950
cell area (um2)         2,605,948      2,507,236
registers               16,421         16,421
registers with enable   14,909         14,909
clock gates             16             1,140
registers behind a gate 6,866          15,227
======================= ============== ===================

The cell count and area fall by more than the multiplexers alone, because
the load conditions that were spread through the logic in front of each D
input become one gate enable. 517 of the new gates stand behind the RTL's
lane and table gates.

On the workload the 8,361 registers that gain a gate stop their clock pins
in 91% of the cycles. In release 1.0 the 16,421 registers drew 48.6 mW,
most of it in their clock pins, and 9,555 of them were clocked in every
cycle, so about half of the sequential power and the leaves of the tree
that clocked them were expected to go. The first gated layout (run G2)
measured 127.71 mW against 175.46 mW, with the sequential group at
12.76 mW and the clock tree at 27.63 mW.

Every clear of the core passes the reset bypass multiplexer of Section 2.2,
which synthesis takes as neither timed nor a reset while ``scan_mode`` is
held by case analysis and the reset pins are bounded by a path exception.
With the functional constraints alone it gated 242 bits. Synthesis therefore
reads additions after the functional constraints that time the reset pins
and ``scan_mode`` from their own clock edges. Layout and sign-off keep the
mode constraints of Section 2.3.

Synthesis ties the test enable of each gate that it infers low. The layout's
scan stage, which swaps in the scan flip-flops, connects every such pin to
``scan_en``, as Section 8 requires, and the floorplan check refuses a layout
in which any clock gate's test enable does not come from ``scan_en``. The
gate's latch is open while its clock is low and passes GATE or SCE, so with
``scan_en`` high every gated register is clocked in every shift cycle, and a
change of ``scan_en`` cannot cut a clock pulse short. The scan shift
simulation through every chain shows it. The gated netlist is proved equal
to the RTL with ``scan_en`` and ``scan_mode`` low, by the equivalence checker
with synthesis's hints, and again after scan insertion and placement.

11.3 Clock tree
---------------

The core clock's root stays at the south pin. The tree builder builds one
tree from it over every register, SRAM clock pin and clock gate, and
balances the branches behind the gates against the ungated registers. A
gate inferred by synthesis is placed among its registers, whose clock its
output is, and the tree treats it as one sink with the delay behind it.
Where a gate's registers lie more than 300 um apart (width plus height),
the layout splits the gate before the tree is built: each group of its
registers within that span gets a copy of the gate, with the gate's inputs,
placed amid it. The
RTL's own gates head branches of 32 to 934 registers, and 517 inferred gates
stand inside those branches. A lane's registers lie on both sides of the
core, its code generator's by the code tracker in the west and its
datapath's by the estimator in the east, so its gate heads a branch across
the core. In the block, the gates that clock other gates are split in the
same way at 1,200 um, which gives each lane's gate a copy for each side;
the derivative leaves them whole, since there the split made its tree
longer (``runs/layout_rc_clock.rst``).

From the south pin the tree builder leads the clock to the first branch of
its tree, near the middle of the core, round the SRAM in front of the pin,
through a chain of cells that each drive the next alone. The layout
rebuilds that chain along the same way with a clkbuf_16 every 600 um (the
last a clkinv_16 where the chain inverts): three cells in place of the
builder's four, 0.15 to 0.37 ns less of the delay that every register
shares, at the same skew.

A gate's clock arrives ahead of its registers by the gate's own delay and by
the branch behind it (its lead), so its enable must settle that much earlier
than a register input, with the gate's setup on GATE in place of a
register's (0.29 ns for a rising and 0.44 ns for a falling enable at the
slow corner). The derates of Section 2.1 add 5% of the clock paths that the
launching register and the gate do not share. The budget of an enable from a
register is therefore the period less the 0.39 ns uncertainty, the lead,
the GATE setup and that derate. The table gives it for each kind of gate
from the leads of release 1.2's block layout (run G20, clock report on the
flow's extraction, slow corner).

=================================== ======= ===================== =====================
Gate                                Gates   Lead (ns), mean and   Budget before the
                                            range                 derate (ns)
=================================== ======= ===================== =====================
inferred, driving its registers     66      0.41 (0.36 to 0.51)   11.78
inferred, with buffers behind it    1,055   0.80 (0.59 to 1.73)   11.39 (10.46)
RTL channel estimator bank gate     1       1.09                  11.10
RTL lane gates                      12      2.49 (2.04 to 2.82)   9.70 (9.37)
RTL covariance datapath gate        1       2.53                  9.66
=================================== ======= ===================== =====================

The budgets take the falling enable's 0.44 ns setup, and the figure in
parentheses the longest lead. The derate then takes at most 5% of the two
clock paths' unshared part, about 0.5 ns where they part at the root. The
517 inferred gates behind the RTL's gates are counted with the inferred
gates, by their own lead. In the final block layout (run G20) the worst
enable of an inferred gate met with 1.47 ns to spare and the worst of the
RTL's gates with 1.87 ns. The worst enable paths of the final layouts are recorded with the other
critical paths.

The tree is built from clkbuf and clkinv cells of sizes 4, 8 and 16 at a
slew aim of 0.20 ns. The slow corner's slews are about 1.7 times the typical
corner's in this kit, so 0.20 ns keeps the register clock pins under the
150 ps limit at the typical corner. The tree builder's own skew bound is
0.45 ns. At release 1.0's 0.15 ns it padded the gated tree to 20 levels and
5.1 to 5.5 ns (6.3 to 6.7 ns in the compact derivative), and routing spread
the registers by 1.2 ns regardless, while the ECO stage balances the routed
leaves (below). Eased, the same tree came out at 17 levels and 4.8 to
5.1 ns (run G18). The tree
builder sizes the gates by their load. Holding them at size 4 balanced the
routed tree better (run G14, 0.51 ns of skew) but put 0.6 ns more into the
insertion delay, which costs more than it gains under the derates, so the
gates are left to the builder. Each SRAM clock pin gets a copy of the buffer
that clocks most of its registers or, where those stand behind a gate, of
the buffer that clocks the gate, placed beside the pin. The SRAM clock then
leads its registers by about the gate's delay, which gives the half-cycle
read capture that much more time and takes it from the address and data
paths into port 0, both of which sign-off times.

Routing slows the tree unevenly. Trunk nets carried 0.8 to 3 times their
estimated wire capacitance once routed, most where the signal wiring is
dense, and whole branches moved 0.2 to 0.6 ns off the median while nine in
ten registers stayed within 0.36 ns of each other. Two measures answer this.
Trunk nets, which drive clock buffers and inverters alone, are routed at
twice the default spacing. The ECO stage then times every leaf net, one that
drives register clock pins, on the routed extraction. While a leaf lies
more than 0.26 ns after the median register latency, a clock buffer on its
path that only repeats the clock to one clock cell nearby, with no larger
input and no SRAM clock pin below, is taken out (release 1.2.2; in the
block, the buffers ahead of the gates of lanes 7, 5 and 4). A buffer behind
a gate that drives registers is never taken out, since that left its
registers' clock pins over the 150 ps slew limit at the typical corner.
Then a leaf more than 0.05 ns ahead of the median (0.15 ns up to release
1.2.1) gets a delay cell ahead of its driver, the one of clkbuf_2 and
clkdlybuf4s15, s18, s25 and s50 that brings it nearest the median, kept
only where it does so or leaves the leaf no more than 0.21 ns after the
median. The SRAM clock pins' nets drive no register and are left alone.
Repair then follows on the routed block. Once the changed nets are routed,
every leaf is timed again on a new extraction, and a leaf still more than
0.05 ns off the median takes the delay cell, or none, that brings it
nearest. A second electrical and hold repair on the new global routes then
catches the nets that routing made longer than the first repair saw.

Each nanosecond of clock path that two registers do not share costs them
0.1 ns of setup and hold margin under the 5% derates. The insertion delay is
therefore held to release 1.0's mean of 5.381 ns at the slow corner (5.035 ns
in the compact derivative), and the routed skew over all core registers at
the slow corner to 0.40 ns, half of release 1.0's 0.81 ns.

11.4 Hold buffers and supply
----------------------------

Hold is padded to 0.10 ns of slack beyond the 0.05 ns uncertainty at the
fast corner after the tree and after global routing, and in the ECO stage
to 0.20 ns, with setup repaired there towards 1.50 ns, since routing the
changed nets again takes up to 0.5 ns of setup and 0.03 ns of hold off
what the repair leaves. At
the fast corner the gates and clock buffers are about 0.3 to 0.4 times as
slow as at the slow corner, so branches that are balanced at the slow corner
stay within a few tens of picoseconds of each other there, but the routed
wire mismatch does not shrink. The scan chains, which are stitched by place
across branches, feel it first. With the stock tree and 1.4 ns of routed
skew at the slow corner, about 9,000 hold buffers were added, most on scan
data pins. The counts of the final runs are recorded with them.

The static drop is judged at the workload's power, with the 7.2 mW of each
SRAM. Release 1.0 dropped 0.080% on VPWR and 0.072% on VGND, against 2%.
The SRAMs' fixed current makes most of that drop, and the gated layouts
dropped the same, 0.080% (block, run SO10) and 0.081% (derivative, run SC4)
on VPWR.

11.5 Measures that need an RTL change
-------------------------------------

The RTL is unchanged in release 1.2. The power analysis found the following
measures, which are proposed for a later RTL release. The savings are
estimates from the workload figures of Section 11.1.

============================================ ============================================================
Measure                                      Expected saving on the workload
============================================ ============================================================
SRAM chip selects asserted only for an       most of the 22.8 mW that the SRAMs' Liberty gives, in the
access                                       cycles without an access. The 43.2 mW that the limits add
                                             for the SRAMs stays
operand isolation of the lane multipliers    part of the lanes' 6.6 mW of switching power, in the cycles
                                             whose products are not used
lane gate closed between symbols             lanes 0 to 7 open their gate in 78% of the cycles and lanes
                                             8 to 11 in 34%. Closing it in the idle chips of each symbol
                                             would stop their registers' clock pins there
============================================ ============================================================

In release 1.3.2 the block meets both clock targets, with 0.396 ns of
routed skew at the slow corner and a mean insertion delay of 4.680 ns (run
G40), and the derivative meets both, with 0.321 ns and 4.996 ns (run
GC22). Both split the inferred gates whose registers lie far apart, the
block splits the lanes' gates too, and both rebuild the chain from the
clock pin to the tree's first branch (Section 11.3;
``runs/layout_rc_clock.rst``). The tree builder's latency moved by up to
1.2 ns with small changes of its placement, so these figures rest on the
placements of the layer RC table of release 1.3.2. In the derivative the
lanes' instantiated gates still head branches across the core, with
inferred gates under them. The RTL measure that would remove that level is to replace the
lanes' instantiated gates by register enables, so that synthesis infers a
single level of gates in the lanes. Its effect on the insertion delay was
not estimated, and it was not tried.
