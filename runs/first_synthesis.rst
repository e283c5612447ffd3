.. ============================================================================
.. first_synthesis.rst : first full synthesis and the lane count
.. ============================================================================

==========================================
Run record: first synthesis and lane count
==========================================

1 Result
========

The first synthesis of the complete RTL (commit 6370e9e, slow corner
ss_100C_1v60, registers kept by name) was made at both lane counts that the
plan allows. The table gives the counts that the synthesis report printed.

======= ========= =========== ================ ==============================
LANES   Cells     Registers   Area (um2)       Timing estimate at 13.02 ns
======= ========= =========== ================ ==============================
16      142,064   20,518      2,909,787        met, 0.01 ns to spare
12      114,319   17,027      2,661,141        met, 0.03 ns to spare
======= ========= =========== ================ ==============================

The areas include the six SRAM macros (1.545 mm2). LANES is set to 12, the
value whose count lies nearer the planned 37,000 cells. At 12 lanes a window's
work takes 14,719 cycles in the workload run, 77% of the 19,200 available.

2 Cause of the excess
=====================

Both counts lie far above the plan's 37,000 cells. Synthesis of each unit
alone (16 lanes, no register policy) located it:

==================== ======== ===========
Unit                 Cells    Registers
==================== ======== ===========
sic_lane_array       62,822   8,269
sic_combiner         18,595   3,980
sic_covariance       13,108   2,773
sic_channel_est      7,819    2,024
sic_canceller        3,165    798
sic_code_tracker     2,953    898
sic_finger_table     2,214    682
others               3,555    1,282
==================== ======== ===========

A lane synthesizes to about 3,900 cells against the plan's 1,400. Its two
15 x 14 multipliers, four running sums and about 500 registers (code state,
estimates, weights, gains, sums and pipeline) already exceed the planned
figure. The combiner's partial sums (21 per user at first, 17 once the lane
latency bound was tightened to its fixed four cycles) and the 32 fingers'
estimates and weights held in the estimator and covariance unit add about
3,600 registers with their load and read multiplexers.

3 What followed
===============

The lane count was set to 12, the combiner's partial sums were cut to 17, and
a reduction of the lanes, canceller and estimator that keeps every output bit
was started. The locked ceiling of 111,000 logic cells (1.5 times the locked
``cells = 74000``, which is itself twice the planned size) is listed in
``signoff/pending`` as a misstatement of the plan's size.
