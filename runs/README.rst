.. ============================================================================
.. README.rst : table of runs
.. ============================================================================

=================
Arbroath-SIC runs
=================

Each run that decided something has a record in this folder. The table gives
the figures of each at its last stage: setup WNS and TNS at ss_100C_1v60 (ns),
the worst hold after repair at the fast corner (ns), global-route overflow
(gcell edges), detailed-route violations and the cell area without macros.
A dot is a figure the run did not reach.

===== ============================== ======= ============= ======== ======== ======= ========= ===== ============ ======================
Run   Netlist                        Lanes   Stage         WNS      TNS      Hold    Overflow  DRC   Area (mm2)   Record
===== ============================== ======= ============= ======== ======== ======= ========= ===== ============ ======================
S1    first synthesis, 142,064 cells 16      synthesis     .        .        .       .         .     1.365        first_synthesis.rst
S2    first synthesis, 114,319 cells 12      synthesis     .        .        .       .         .     1.116        first_synthesis.rst
P1    S1, built-in layer RC          16      routed        -1.83    -1,276   .       .         0     .            first_full_pass.rst
P2    S1, fitted layer RC            16      global route  -1.55    .        .       19,854    .     .            first_full_pass.rst
L1    S2, electrical repair only     12      placed        -2.579   -376     .       .         .     1.513        layout_closure.rst
L2    S2, setup repair at placement  12      global route  -2.683   -650     -0.486  14,530    .     1.544        layout_closure.rst
L14   107,073 cells, soft blockages  12      global route  +0.171   0        +0.122  7         .     1.465        layout_closure.rst
L18   107,073 cells, no adjustments  12      routed        +0.243   0        +0.078  0         0     1.468        layout_closure.rst
SO1   L18 rebuilt by make signoff    12      sign-off      +0.508   0        +0.084  0         10    1.468        signoff_1.rst
B0    f15af28 flow, 8 threads        12      routed        +0.635   0        +0.075  0         0     .            closure_2.rst
T2    SRAM pin registers at pins     12      routed        -1.341   -83.8    +0.038  4         0     .            closure_2.rst
T3    T2, default tree clusters      12      global route  .        .        .       stopped   .     .            closure_2.rst
T5    T3 without pin registers       12      global route  +0.583   0        +0.123  0         .     .            closure_2.rst
T7    buffers at the SRAM pins       12      routed        +0.361   0        +0.107  0         0     .            closure_2.rst
T8    T7, ECO final, strong trunks   12      ECO final     +1.218   0        +0.136  0         0     .            closure_2.rst
SO2   make signoff of 8e86d07        12      sign-off      +0.536   0        +0.141  0         0     1.544        signoff_2.rst
T13   aec4a80 flow, views            12      ECO final     +0.425   0        +0.133  0         0     .            closure_3.rst
SO3   make signoff of 7230b6e        12      ECO final     +0.575   0        +0.157  0         0     .            closure_3.rst
T15   make views of 62c6938          12      ECO final     +0.658   0        +0.157  0         0     .            closure_3.rst
SO4   make signoff of c1467fb        12      ECO final     +0.658   0        +0.157  0         0     .            closure_3.rst
T16   make views of e5c0a67          12      ECO final     +0.917   0        +0.160  0         0     .            closure_3.rst
SO5   make signoff of 0824bbf        12      sign-off      +0.918   0        +0.160  0         0     1.529        signoff_5.rst
SO6   make signoff of a10936c        12      sign-off      +0.918   0        +0.160  0         0     1.529        signoff_5.rst
SO7   make signoff of fd42158        12      sign-off      +0.918   0        +0.160  0         0     1.529        signoff_7.rst
SO8   make signoff of 53d6dcb        12      sign-off      +0.918   0        +0.160  0         0     1.529        signoff_8.rst
C1    compact, block arrangement     12      global route  +0.837   0        .       2,309     .     1.482        compact_floorplan.rst
C2    compact, antenna rows at edges 12      ECO final     +0.799   0        +0.117  0         0     1.460        compact_floorplan.rst
C3    C2, narrower gap and west      12      ECO final     +0.795   0        +0.126  0         0     1.462        compact_floorplan.rst
C4a   C2, south pins moved east      12      global route  -0.020   -0.020   .       21        .     1.426        compact_floorplan.rst
C4b   C3, south pins moved east      12      global route  -1.590   -7.957   .       0         .     .            compact_floorplan.rst
C5    C2, met4 offset 6.9 um         12      ECO final     +0.137   0        +0.139  0         0     1.457        compact_floorplan.rst
C6    C5, clock pin moved east       12      ECO final     +0.375   0        +0.126  0         0     .            compact_floorplan.rst
C7    C5, covariance region          12      global route  -0.632   .        .       16,764    .     .            compact_floorplan.rst
C8    C5, ECO slew margin 40%        12      ECO final     +0.138   0        +0.139  0         0     1.457        compact_floorplan.rst
SC1   make signoff-compact, ea2d877  12      sign-off      +0.138   0        +0.139  0         0     1.470        signoff_compact_1.rst
C9    C8, ECO antenna margin 10%     12      ECO final     +0.138   0        +0.139  0         0     1.457        compact_floorplan.rst
SC2   make signoff-compact, 9efad1b  12      sign-off      +0.139   0        +0.139  0         0     1.471        signoff_compact_2.rst
SC3   make signoff-compact, a4f0de2  12      sign-off      +0.139   0        +0.139  0         0     1.471        signoff_compact_3.rst
SO9   make signoff of 976da0a        12      sign-off      +0.918   0        +0.160  0         0     1.529        signoff_9.rst
G3    gated, stock tree              12      routed        +0.632   0        +0.055  0         0     .            power_release_1_2.rst
G11   gated, ECO leaf balance        12      ECO final     +0.404   0        +0.149  0         0     .            power_release_1_2.rst
G14   G11, gates held at size 4      12      ECO final     +0.596   0        +0.132  .         0     .            power_release_1_2.rst
G18   G11, tree skew bound 0.30 ns   12      ECO final     +0.350   0        +0.149  0         0     .            power_release_1_2.rst
G20   release 1.2 block layout       12      ECO final     +0.345   0        +0.148  0         0     .            power_release_1_2.rst
GC7   compact, trunk spacing         12      global route  -0.664   .        .       0         85376 .            power_release_1_2.rst
GC8   release 1.2 derivative layout  12      ECO final     +0.254   0        +0.147  0         0     .            power_release_1_2.rst
SO10  make signoff of 436e97f        12      sign-off      +0.345   0        +0.148  0         0     1.400        signoff_10.rst
SC4   make signoff-compact, 436e97f  12      sign-off      +0.255   0        +0.147  0         0     .            signoff_compact_4.rst
G21   release 1.2.1 block layout     12      ECO final     +0.345   0        +0.148  0         0     .            power_release_1_2.rst
SO11  make signoff of 63dea21        12      sign-off      +0.345   0        +0.148  0         0     1.401        signoff_11.rst
SO12  make signoff of 2f516f7        12      sign-off      +0.345   0        +0.148  0         0     1.401        signoff_12.rst
SC5   make signoff-compact, 2f516f7  12      sign-off      +0.255   0        +0.147  0         0     .            signoff_compact_5.rst
SO13  make signoff of 55f3d12        12      sign-off      +0.345   0        +0.148  0         0     1.401        signoff_13.rst
G22   G21 + late pass, window 0.16   12      ECO final     +0.489   0        +0.142  0         0     .            power_release_1_2.rst
G23   G22, window 0.10 ns            12      ECO final     +0.502   0        +0.140  0         0     .            power_release_1_2.rst
G24   release 1.2.2 block layout     12      ECO final     +0.502   0        +0.140  0         0     .            power_release_1_2.rst
GC9   GC8, G22's ECO, no pin rule    12      ECO final     +0.230   0        +0.123  0         0     .            power_release_1_2.rst
GC10  release 1.2.2 derivative       12      ECO final     +0.239   0        +0.137  0         0     .            power_release_1_2.rst
SC6   make signoff-compact, c12eaf7  12      sign-off      +0.241   0        +0.137  0         0     1.402        signoff_compact_6.rst
SO14  make signoff of 5048d1d        12      sign-off      +0.504   0        +0.140  0         0     1.406        signoff_14.rst
G25   91,036 cells, density 0.50     12      ECO final     -1.193   -75.1    +0.146  0         0     .            layout_release_1_3.rst
G26   G25, reset inverter on root    12      global route  -2.896   -359     .       0         .     .            layout_release_1_3.rst
G27   G26, density 0.38              12      global route  -1.636   -66.1    .       0         .     .            layout_release_1_3.rst
G28   G26, density 0.44              12      ECO final     +0.371   0        +0.131  0         0     .            layout_release_1_3.rst
G29   G26, density 0.46              12      global route  -2.636   -299.4   .       1         .     .            layout_release_1_3.rst
G30   release 1.3 block, 0.42        12      ECO final     +0.867   0        +0.145  0         0     .            layout_release_1_3.rst
GC11  compact, 91,036 cells          12      ECO final     -0.925   -6.4     +0.077  0         0     .            layout_release_1_3.rst
GC12  release 1.3 derivative         12      ECO final     +0.540   0        +0.121  0         0     .            layout_release_1_3.rst
SO15  make signoff of 2b322d6        12      sign-off      +0.867   0        +0.145  0         .     .            signoff_16.rst
SC7   make signoff-compact, 1788617  12      sign-off      +0.542   0        +0.121  0         0     1.421        signoff_compact_7.rst
SO16  make signoff of 2b322d6        12      sign-off      +0.869   0        +0.145  0         0     1.468        signoff_16.rst
D3    G30 at density 0.50 (G26)      12      global route  -2.896   .        .       3         .     .            layout_clock_targets.rst
D4    0.50, 40% at the channel mouth 12      global route  -0.388   .        .       0         .     .            layout_clock_targets.rst
D6    D4, gates split by place       12      global route  +0.035   .        .       0         .     .            layout_clock_targets.rst
G31   D6 to the end, 1.3's ECO       12      ECO final     +0.533   0        +0.139  0         0     .            layout_clock_targets.rst
G32   G31, second clock balance      12      ECO final     +0.531   0        +0.103  0         0     .            layout_clock_targets.rst
G33   G32, setup aim 1.05            12      ECO final     +0.822   0        +0.103  0         0     .            layout_clock_targets.rst
G34   G32, balance before repair     12      ECO final     +0.528   0        +0.103  0         0     .            layout_clock_targets.rst
G35   G34, aims 1.20 and 0.17        12      ECO final     +0.747   0        +0.140  0         0     .            layout_clock_targets.rst
G36   G34, aims 1.50 and 0.20        12      ECO final     +1.028   0        +0.166  0         0     .            layout_clock_targets.rst
G37   make eco of b0d35ad (= G36)    12      ECO final     +1.028   0        +0.166  0         0     .            layout_clock_targets.rst
GC13  GC12 flow, gates split         12      ECO final     +0.732   0        +0.131  0         0     .            layout_clock_targets.rst
GC14  GC12, second clock balance     12      ECO final     +0.526   0        +0.095  0         0     .            layout_clock_targets.rst
GC15  GC14, late leaves' gate copies 12      ECO final     +0.259   0        +0.136  0         0     .            layout_clock_targets.rst
GC16  make eco of b0d35ad, 0.50      12      ECO final     +0.911   0        +0.159  0         0     .            layout_clock_targets.rst
GC17  GC16 at density 0.60           12      ECO final     +1.013   0        +0.142  0         0     .            layout_clock_targets.rst
GC18  make eco of c329c9d (= GC17)   12      ECO final     +1.013   0        +0.142  0         0     .            layout_clock_targets.rst
SO17  make signoff of 12e1c88        12      sign-off      +1.030   0        +0.166  0         0     1.454        signoff_17.rst
SC8   make signoff-compact, dc28534  12      sign-off      +1.015   0        +0.143  0         0     1.412        signoff_compact_8.rst
G38   29b4041, refitted layer RC     12      ECO final     +1.004   0        +0.068  0         0     .            layout_rc_clock.rst
GC19  29b4041, gates of gates 1,200  12      ECO final     +0.780   0        +0.150  0         0     .            layout_rc_clock.rst
G39   make eco of 7d77d90            12      ECO final     +1.232   0        +0.160  0         0     .            layout_rc_clock.rst
GC20  make compact-eco of 7d77d90    12      ECO final     +0.402   0        +0.166  0         0     .            layout_rc_clock.rst
SO18  make signoff of d6ee435 (G39)  12      sign-off      +1.285   0        +0.160  0         0     .            signoff_18.rst
GC21  GC20, 9f0cd36's ECO stage      12      ECO final     +1.012   0        +0.166  0         0     .            layout_rc_clock.rst
G40   make eco of c2d4426 (= G39)    12      ECO final     +1.232   0        +0.160  0         0     .            layout_rc_clock.rst
GC22  compact-eco, c2d4426 (= GC21)  12      ECO final     +1.012   0        +0.166  0         0     .            layout_rc_clock.rst
SO19  make signoff of 8f0f5fe        12      sign-off      +1.232   0        +0.160  0         0     1.441        signoff_19.rst
SC9   make signoff-compact, 1404d0c  12      sign-off      +1.013   0        +0.165  0         0     1.425        signoff_compact_9.rst
===== ============================== ======= ============= ======== ======== ======= ========= ===== ============ ======================

The areas of S1 and S2 are synthesis's cell areas without the SRAMs. The
areas of L1 to L18 include repair buffers; L18's routed area is given without
its 0.075 mm2 of taps. The first sign-off run (SO1) passed slack in every mode and corner; its
failing checks are in ``signoff_1.rst``.

Runs SO5 to SO8 ended SIGNOFF OPEN, with only the mutant check open;
their area is sign-off's cell area without the SRAMs. SO8 is the run of
release 1.0 (commit 53d6dcb). ``mutant_proofs.rst``
records the mutant check run again on 24 and 25 December and the equivalence
proofs of its survivors.

Runs C1 to C9 lay out the compact derivative, the block's netlist in a die
of 4,984,456 um2, and SC1 and SC2 are its whole sign-off runs (SC2 is
release 1.1's). Their area is the placed cell area, taps included, and the
WNS of C1, C4a and C7 is placement's, since their global routing overflowed.

Runs SO3 and SO4 did not finish: the kernel's out-of-memory killer ended
SO3's sign-off after lvs, and SO4 was stopped by hand after placement to
leave the memory to the next run. Their rows give the flow's last report;
the checks that they reached are in ``closure_3.rst``.

Runs G1 to G20 lay out the netlist that synthesis gates (90,950 cells), in
the block's released outline, and GC1 to GC8 in the derivative's; each
decided a step of the gated clock tree. GC7's DRC count is that of detailed
routing's fourth pass, where it was stopped.
SO10 and SC4 are release 1.2's whole sign-off runs. The records of all of
them are in ``power_release_1_2.rst``, ``signoff_10.rst`` and
``signoff_compact_4.rst``. G21 is G20 with the ECO stage's slew check on
the routed wires, the layout of release 1.2.1; SO11 signed it off with the
stale pending row of SO10's slew pins still listed, and SO12 and SC5 are
release 1.2.1's whole sign-off runs (``signoff_11.rst``,
``signoff_12.rst``, ``signoff_compact_5.rst``). SO13 rebuilt release 1.2.1
on a replaced build machine (``signoff_13.rst``). G22 to G24, GC9 and GC10
change the ECO stage alone, from the final stages of G21 and GC8; G24 and
GC10 are release 1.2.2's layouts and SO14 and SC6 its whole sign-off runs
(``signoff_14.rst``, ``signoff_compact_6.rst``). The DRC column of the
ECO runs is the router's count at the end of the stage.

Runs G25 to G30, GC11 and GC12 lay out release 1.3's netlist (91,036
cells, the 16-bit closing-word count); G30 and GC12 are its layouts
(``layout_release_1_3.rst``). SO16 and SC7 are its whole sign-off runs
(``signoff_16.rst``, ``signoff_compact_7.rst``). SO15, the first
``make signoff`` of the same checkout, was ended by the kernel's
out-of-memory killer during drc, while SC7 ran beside it; every other check
had passed, and its row gives the flow's last report. The bench runs that
show the two RTL faults of release 1.2.2, and their mend, are in
``bench_closing_words.rst``.

Runs G31 to G37 and GC13 to GC18 lay release 1.3's netlist out again to
win back the clock targets; D3, D4 and D6 are three of the placement
trials that ran to global route, and the record gives the others and the
trials judged at the tree stage (``layout_clock_targets.rst``). G37 and
GC18 are release 1.3.1's layouts, each equal to the trial before it byte
for byte, and SO17 and SC8 its whole sign-off runs (``signoff_17.rst``,
``signoff_compact_8.rst``); in both, the layer RC correlation failed and
stopped the target, and the own checks after it were run by hand.

Runs G38 to G40 and GC19 to GC22 lay release 1.3's netlist out again on
the refitted layer RC table, with the block's gates of gates split and
the clock root chain rebuilt (``layout_rc_clock.rst``, which also gives the
fits and the trials judged at the tree stage). G40 and GC22 are release
1.3.2's layouts, each equal to the run before it but for two net names,
and SO19 and SC9 its whole sign-off runs (``signoff_19.rst``,
``signoff_compact_9.rst``). SO18, on G39, failed: the chain's nets shared
their names with its cells (``signoff_18.rst``). SO18's slack figures are
sign-off's own record of that run, which was not committed.
