.. ============================================================================
.. signoff_compact_1.rst : first whole sign-off run of the compact derivative
.. ============================================================================

=====================================================
Run record: sign-off run SC1, compact derivative
=====================================================

1 Run
=====

SC1 was ``make signoff-compact SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=8``
from a clean checkout of commit ea2d877, beside the locked limits, with an
empty home folder, on the build machine (15 cores, 47 GB) on 24 December
2026. It took 64 minutes. Its layout equalled run C5 of the derivative's
floorplan record byte for byte (final DEF), so the figures of that run's
layout stages are its own. The memory in use peaked at 35 GB.

It ended **SIGNOFF FAIL**: 27 checks passed, antenna and electrical failed,
mutants was open on the pending list, and frozen, levels, faults and record
had nothing to judge. The project's own checks all passed.

2 Sign-off report
=================

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 32 s
   FAIL  antenna      0 of 1 items passed, 349 s
           fail nets: 1 nets break an antenna rule: u_channel_est.g_estimate[11].stored[9] on met3
                at u_channel_est.g_estimate[7].stored[22]$_DFFE_PP0P_/SCD (ratio 400.00, at most 400.00)
   FAIL  electrical   17 of 19 items passed, 1063 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew102383/A 0.7669 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst load_slew102383/A 0.7669 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1252 s
   OPEN  mutants      1 of 2 items passed, 1413 s
   PASS  drc          3 of 3 items passed, 2888 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL arbroath_sic_compact (not signed off): 27 passed; failed: antenna, electrical;
   open: mutants; not applicable: frozen, levels, faults, record

The other passing checks were lock, design, size, structure, coverage,
equiv, grid, crossings, placement, macros, gatesim, power, parasitics,
corners, exceptions, clocks, constrained, sdc, routing, rtl and lvs. The
figures that passed are given in the table below.

================================= =============================================
Figure                            SC1
================================= =============================================
die area                          4,984,455 um2 (goal 5,000,000)
setup, hold                       +0.138 ns, +0.139 ns
clock-pin slew at tt_025C_1v80    116.4 ps
port skew, core_clk at ss         0.271 ns
IR drop                           0.081% VPWR, 0.072% VGND
power on the workload             171.4 mW
mutants                           25 of 30 caught, the block's five survivors
================================= =============================================

3 Failures and fixes
====================

The slew failure is on ``load_slew102383/A``, the third of three buffers that
the ECO stage's electrical repair added to the scan-enable tree, from under
the upper antenna row (1,163, 1,388 um) into the column gap (879, 1,598 um).
The router took the net round the macro, with 0.167 pF of wire, and the
flow's own final report showed the same 0.767 ns. The ECO aims 20% under the
limits on the global router's estimate, which this detour broke. The
derivative's ECO now aims 40% under them (``pnr(eco_electrical_margin)``,
which a block may now set), and sign-off's electrical check on the
rebuilt layout passed 19 of 19.

The antenna failure is a scan-chain net whose met3 side-area ratio is
exactly at the rule's 400. The router's check passes it and sign-off's,
run by OpenROAD on its own database of the DEF, fails it. The ECO of the
derivative now repairs every net within 10% of the rule once before its
own check (``pnr(eco_antenna_margin)``, 0 in the shared settings, so the
block's ECO is unchanged).

4 Own checks of the same run
============================

The following table gives the project's own checks on the layout of SC1.

================================= =============================================
Check                             Result
================================= =============================================
layer RC correlation              met1 7.09%, met2 6.80%, met3 9.02%, met4
                                  7.11% median per-net error, total +0.15%:
                                  pass with the block's table unchanged
stage margins                     placed 1.296, tree 0.885, routed 0.137 ns:
                                  pass
clock report                      core_clk slow 4.833 to 5.361 ns (skew
                                  0.528 ns), fast 1.789 to 2.021 ns
scan shift                        8 of 8 chains pass
reset X check                     every control output known
floorplan check                   pass, the derivative's outline and 57%
mutant proofs                     3 of 3 entries as expected
================================= =============================================

The block's layer RC table meets the correlation targets on the derivative.
Its met3 error, 9.02%, is the closest to the 10% limit, against 7.67% on
the block.
