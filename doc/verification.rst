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
