.. ============================================================================
.. interface.rst : Arbroath-SIC ports, registers and ordering rules
.. ============================================================================

======================================
Arbroath-SIC interface specification
======================================

1 Ports
=======

The block has one clock and reset per domain and four interfaces. Every port
name starts with the prefix of its interface. The following table lists them.

============== ====== ===== ========== ==================================================================
Port           Dir    Bits  Clock      Function
============== ====== ===== ========== ==================================================================
core_clk       in     1     (clock)    core clock, 76.8 MHz
core_rst_n     in     1     (async)    core reset, active low
pclk           in     1     (clock)    APB clock, 25 MHz
presetn        in     1     (async)    APB reset, active low
ant_valid      in     1     core_clk   a chip of both antennas is present
ant_sync       in     1     core_clk   with ant_valid: chip 0 of a window
ant_frame      in     1     core_clk   with ant_valid: chip 0 of a radio frame
ant_i0         in     8     core_clk   antenna 0 in-phase sample, two's complement
ant_q0         in     8     core_clk   antenna 0 quadrature sample
ant_i1         in     8     core_clk   antenna 1 in-phase sample
ant_q1         in     8     core_clk   antenna 1 quadrature sample
sym_valid      out    1     core_clk   a soft-symbol word is offered
sym_ready      in     1     core_clk   the decoder accepts the word
sym_data       out    32    core_clk   four 8-bit soft symbols, the first in bits [7:0]
sym_user       out    3     core_clk   user of the word
sym_first      out    1     core_clk   first word of a window
sym_last       out    1     core_clk   last word of a user, or the closing word
sym_abort      out    1     core_clk   closing word of an abandoned window
apb_paddr      in     12    pclk       byte address, bits [1:0] ignored
apb_psel       in     1     pclk       APB select
apb_penable    in     1     pclk       APB enable
apb_pwrite     in     1     pclk       APB write
apb_pwdata     in     32    pclk       write data
apb_prdata     out    32    pclk       read data
apb_pready     out    1     pclk       access complete
apb_pslverr    out    1     pclk       access rejected
apb_irq        out    1     pclk       interrupt, level, high while a masked-in flag is set
scan_en        in     1     (static)   scan shift enable
scan_mode      in     1     (static)   scan mode: clock gates open, reset synchronizers bypassed
scan_in        in     8     (shift)    scan chain inputs, chain 0 in the pclk domain
scan_out       out    8     (shift)    scan chain outputs
============== ====== ===== ========== ==================================================================

The antenna inputs are sampled at the rising edge of ``core_clk``. ``ant_valid``
is high for one cycle per chip. Chips come at most one every 20 cycles, and may
come further apart or pause (Section 3.1 of the specification). The input level
must leave headroom for a wrong tentative decision, which adds twice a user's
regenerated amplitude to a sample for one stage (Section 5.7 of the
specification). A chip component of at most 63 in magnitude, with no user above
16 input steps, keeps every intermediate residual within range.

The soft-symbol link is a valid/ready interface. A word transfers in a cycle
with ``sym_valid`` and ``sym_ready`` both high. While ``sym_valid`` is high the
word and its sideband signals do not change.

While the decoder holds ``sym_ready`` low, a window that cannot send its words
by its deadline is abandoned, and its closing word (Section 7.2 of the
specification) waits in the link. The link holds the closing words of 65,535
windows abandoned in a row, in addition to the word held on the port and one
word waiting behind it. This covers a stall of about 17.5 s (65,535 windows of
1,024 chips at the chip rate). The count of waiting closing words saturates at
65,535, so the closing words of further windows are lost, although
``WINDOW_COUNT`` still counts those windows as abandoned.

2 APB access
============

The port is an APB3 slave. Every register lives in the core domain. An access
crosses into the core through a four-phase request and acknowledge handshake,
with address, direction and write data held stable while the request is high.
``apb_pready`` stays low until the acknowledge returns, which takes about six
pclk cycles. The next access can complete only after the acknowledge has fallen
again.

A transfer starts with a setup cycle of exactly one pclk cycle with
``apb_psel`` high and ``apb_penable`` low, followed by access cycles with both
high until ``apb_pready`` is high. The block decodes the access from
``apb_psel`` alone and does not read ``apb_penable``. This holds as long as the
master keeps to the APB protocol, so a select held high with ``apb_penable``
low for a second cycle is outside this specification. The following table gives
the bus cycles and what the block does in each.

========== ========== ============= ================================================
Cycle      psel       penable       Block
========== ========== ============= ================================================
idle       low        low           nothing
setup      high       low           decodes the access and raises the request, or
                                    rejects it if the core is in reset
access     high       high          holds ``apb_pready`` low until the acknowledge
                                    returns. If the acknowledge of the transfer
                                    before was still high in the setup cycle, the
                                    request is raised here once it has fallen.
========== ========== ============= ================================================

Address, direction and write data must hold from the setup cycle until the
cycle in which ``apb_pready`` is high. After that cycle the master either drops
``apb_psel`` or starts the next transfer at once, keeping ``apb_psel`` high into
the next setup cycle (a back-to-back transfer). Any number of idle cycles may
separate two transfers.

An access is rejected with ``apb_pslverr`` high, and has no effect, when

* its address is not in the register map,
* it writes a read-only register,
* it writes a locked field (Section 4), or a frame offset above 149,
* the core is in reset, as the APB side sees it (Section 2.2 of the
  specification, which gives the cycle in which such an access completes).

A rejected read returns zero.

3 Register map
==============

The following table gives the registers. Reset values apply after a core reset.

========= ================= ====== =========== ============================================================
Offset    Name              Type   Reset       Fields
========= ================= ====== =========== ============================================================
0x000     CTRL              RW     0x00000800  [0] ENABLE, process completed windows; [12:8] SYM_SHIFT
0x004     STATUS            RO     0           [0] FRAME_VALID; [1] BUSY, a window is in processing or drain;
                                               [2] ALIGNED, the chip writer is aligned; [3] SMALL_DET, the
                                               determinant of the latest solve was below 256
0x008     IRQ_FLAGS         W1C    0           [0] SYNC_ERR; [1] OVERRUN; [2] FRAME_ERR
0x00C     IRQ_MASK          RW     0           [2:0] one enable per flag
0x010     LOADING           RW     0x10        [7:0] diagonal loading L; a write of 0 stores 1
0x014     FINGER_ENABLE     RW     0           [31:0] one enable per finger
0x018     FINGER_ACTIVE     RO     0           [31:0] fingers enabled in the snapshot of the window in
                                               processing or drain, and 0 while STATUS.BUSY is low
0x01C     WINDOW_COUNT      RO     0           [15:0] windows completed; [31:16] windows abandoned
0x100+4u  USER_CODE[u]      RW     0           [23:0] scrambling code number of user u (0 to 7)
0x120+4u  USER_TIMING[u]    RW     0           [7:0] frame offset in 256 chips (0 to 149); [9:8] slot format
0x200+4f  FINGER_DELAY[f]   RW     0           [5:0] delay in chips of finger f (0 to 63)
========= ================= ====== =========== ============================================================

Bits not named read as zero and ignore writes. ``apb_irq`` is high while
``IRQ_FLAGS & IRQ_MASK`` is not zero, a few pclk cycles after the core sets a
flag. ``STATUS.BUSY`` falls when a window is abandoned, whether or not its
closing word has been sent.

A window counts as completed in ``WINDOW_COUNT`` when its work ends, that is
when its last word is accepted or, if it sends nothing, when its drain would
start. It counts as abandoned when it is abandoned, before its closing word is
sent. A window that was not processed, because ``CTRL.ENABLE`` was 0 at its
start, counts in neither. Both fields count modulo 65,536.

4 Ordering rules
================

Requests can meet on one register or resource in the cases below. The table
gives the outcome of each.

=============================================== ===============================================================
Case                                            Outcome
=============================================== ===============================================================
FINGER_ENABLE written while a window is         Always accepted. It takes effect at the next processing start.
processed                                       A write applied by the core in the cycle of a processing start
                                                takes effect at the start after that.
FINGER_DELAY[f] written                         Rejected while finger f is enabled in FINGER_ENABLE or set in
                                                FINGER_ACTIVE, otherwise accepted.
USER_CODE[u] or USER_TIMING[u] written          Rejected while any finger of user u is enabled or active. An
                                                accepted write makes the user's code invalid until its next
                                                user chip 0.
CTRL, LOADING written while a window is         Accepted. SYM_SHIFT, ENABLE and LOADING are sampled at each
processed                                       processing start, so the window in processing is unchanged.
IRQ_FLAGS cleared while the core sets the flag  The flag stays set.
Chip writer and pass C on the filling bank      Both use port 0. Pass C's extension writes go first, and the
                                                chip writer's word waits in a register, at most 32 cycles.
Drain of window w and processing of w+1         Cannot meet: the drain ends by w's deadline, before w+1 starts.
Two users of one decision buffer complete a     One write is held pending for a cycle. The order is free,
symbol in one cycle                             since the addresses differ.
Sync error during the drain                     The window is abandoned and closed (specification 7.2).
Core reset during an APB access                 An access that the APB side has not yet seen acknowledged
                                                completes with PSLVERR and no effect, provided the reset lasts
                                                its minimum length. One whose acknowledge it had sampled
                                                completes normally, and the reset then clears what it wrote.
APB reset during an APB write                   The write takes effect completely or not at all.
=============================================== ===============================================================
