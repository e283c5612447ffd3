.. ============================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ============================================================================

==========================
Arbroath-SIC design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before any design work, in
readings that each worked concrete cases through one kind of failure:
ordinary operation, limits and mode changes, and budgets. A second reading of
the plan added cases R2-1 to R2-5, and verification found V-01 and V-02. The table gives each finding, its fix and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Pass B weighted symbols before the weights of its stage existed (weights at cycle 566, first symbol at 556)
     - Solve gap of 64 cycles after every covariance close; pass B waits for its group's solve
     - sequencer assertion; workload (cycle count)
   * - DR-02
     - serious
     - Estimates refreshed every stage left 48 units of a user in every residual
     - Estimates updated once per window in pass A and held for every stage
     - channels
   * - DR-03
     - serious
     - Spilled chips were added back although never cancelled, counting a user twice
     - Pass C also cancels the extension words (R2-3), so every despread chip was cancelled before
     - channels (delays 0, 63)
   * - DR-04
     - serious
     - The finger-table lock either locked a finger for good or let its delay change mid-window
     - Enables always writable, effective at the next processing start; other fields locked while enabled or active; FINGER_ACTIVE status
     - regs
   * - DR-05
     - minor
     - Two users of one decision buffer close a symbol in the same cycle
     - One pending write per buffer in the combiner
     - channels
   * - DR-06
     - serious
     - An overrun or core reset in the drain left the link without an end of window
     - Drain is part of the window's work; abandoned windows end with a closing word; sym_first marks a window's first word
     - overrun, reset_core
   * - DR-07
     - serious
     - An early or late ant_sync abandoned a good window or corrupted the one in processing
     - Sync error flag and interrupt; partial window dropped; window in processing abandoned and closed; missing sync ignored
     - sync
   * - DR-08
     - serious
     - Covariance inversion divided by zero with a dead, repeated or silent antenna
     - Diagonal loading with a floor of 1 after scaling; determinant clamped; weights by adjugate and a power-of-two scale; SMALL_DET status
     - antennas
   * - DR-09
     - serious
     - One window in five held no pilot, so estimates could flip sign
     - Pilots taken from the slot format and frame position; estimates filtered across windows; a finger contributes after its first pilot
     - pilots
   * - DR-10
     - serious
     - The 60 um east arm of the central channel could not carry the lane traffic
     - All read ports face one central channel of at least 150 um that opens east
     - first global route congestion map
   * - DR-11
     - serious
     - The freeze gate (-0.65 ns) was looser than the 0.5 ns placement margin
     - RTL is frozen only when every endpoint meets the placement margin
     - placed timing at freeze
   * - DR-12
     - minor
     - Unit table and area did not add up
     - Cell count and utilization taken from the first synthesis
     - first synthesis and floorplan
   * - DR-13
     - minor
     - Cycle table left out the drain
     - Drain counted; deadline 19,200 cycles; bench limit 20,480
     - workload (window_cycles)
   * - DR-14
     - minor
     - SRAM address and mask pins carry a 0.04 ns slew limit
     - Register and inverter at each such pin; pins still missing it are listed with their slew
     - first routed sign-off electrical check
   * - R2-1
     - serious
     - No radio-frame reference, so the scrambling phase and pilot positions were undefined
     - ant_frame input; frame chip counter; users inactive until the reference and their code are valid
     - frame
   * - R2-2
     - serious
     - Cancellation ignored the E-DPDCH to DPCCH amplitude ratio (ratio 4 left 30 of 40 units)
     - Ratio g8 measured per user in stage 1 pass B and applied to regeneration and add-back
     - ratio
   * - R2-3
     - serious
     - Symbols spilling into the next window were never cancelled from it
     - Pass C writes the 32 extension words back; the chip writer's word waits in a register
     - channels, workload
   * - R2-4
     - serious
     - Saturating subtraction left a residual that later stages could not restore
     - Modulo-256 subtraction; input headroom stated in the interface
     - ratio
   * - R2-5
     - serious
     - A sync error in the first 64 chips let a complete window run with foreign extension words
     - A sync error also abandons a complete window that still waits for its extension words
     - sync
   * - V-01
     - minor
     - The reset section asked an APB access in the first pclk cycle after core_rst_n rises both to be rejected at once, as in reset, and to wait and succeed; the APB side sees the release only through a synchronizer, so no design meets both (found by the reset_core run)
     - Such an access is defined as rejected; accesses wait only after presetn rises
     - reset_core, reset_both
   * - V-02
     - serious
     - The combiner's 1/1024 scale left user outputs of a few units, so decisions and the amplitude ratio were noise (found by the reference model: 11.8% symbol errors falling only to 9.2% over the stages)
     - Finger output and ratio denominator scale by 1/64 (10.1% falling to 6.3%)
     - workload, ratio

1.2 Closure review
------------------

The first whole sign-off run, the routed layout and its reports were read
again after the run, and the findings below followed. Runs are named as in
the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16

   * - Item
     - Severity
     - Finding
     - Fix or result
     - Covered by
   * - C-01
     - serious
     - The kit's cell LEF gives diode_2 a gate area, so the flow's antenna checks passed nets that sign-off failed (ratios up to 8,491 against 4,199 at SRAM address pins)
     - The technology set-up removes that line; each SRAM input gets a buffer at its pin
     - sign-off antenna, runs T8 and SO2
   * - C-02
     - minor
     - The npc.2 markers lay at the left edge of and2_0 cells, not at tie cells
     - and2_0 and conb_1 padded before every legalization
     - sign-off drc, run SO2
   * - C-03
     - serious
     - The scan_en tree was never built, since placement had buffered the net first, and repair never sized it (1.155 ns slew)
     - Tree rebuilt by place with strong trunks and a span limit, held from repair
     - sign-off electrical failed again in run SO2 (see C-11), passed in runs SO5 and SO6
   * - C-04
     - serious
     - SRAM clock pins hung on leaf nets took those leaves to 359 ps at the typical corner
     - A copy of the leaf buffer for each SRAM clock pin, with a repeater at a far pin
     - sign-off clocks, run SO2
   * - C-05
     - minor
     - The flow's final setup slack lay 0.24 to 0.27 ns under sign-off's, from the layout tool's extraction and constraints read before the parasitics
     - OpenROAD extraction in the final stage, constraints after the parasitics (within 2 ps on run B0)
     - closure record, run B0
   * - C-06
     - note
     - The placement by unit does not string the three lane clusters along the spine: cluster 2 wraps round the antenna buffers west of the channel's mouth, and decision buffer 1's capture registers sit 0.7 mm from its read port
     - None needed for timing (worst class slack +0.70 ns); recorded for the next floorplan
     - placement picture and critical path record, run B0
   * - C-07
     - note
     - The worst routed path of each critical class was not recorded
     - Recorded leg by leg at the slow corner
     - critical path record, run B0
   * - C-08
     - note
     - The crossing entries' register names were to be confirmed, and shift mode was not searched
     - The first run's 84 crossings confirm the names; shift mode has no path between the clocks, as the configuration now states
     - run SO1 crossings
   * - C-09
     - minor
     - apb_penable is allowed unread on the ground that the setup phase lasts one cycle, which neither the interface document nor the bench showed
     - The interface document states it, and the regs run makes 277 back-to-back transfers, idle gaps of 0 to 12 cycles and wait states, under a protocol check in every run
     - regs
   * - C-10
     - note
     - Mutants 2, 5, 21 and 27 break rules of the specification that no port shows, and the bench may not reach inside the design
     - Left as survivors with the argument; checkers bound to copies of the RTL told each apart. The check's own proof replaced 27 as equivalent in run SO16, and the check passes at 27 of 30
     - mutants (passed, runs SO16 and SC7)
   * - C-11
     - serious
     - The functional constraints hold scan_en and scan_mode constant, so the flow's timer gave the enable trees no slew and repair never sized them, while sign-off judges them switching (T13: 216 pins over 0.75 ns, worst 1.484 ns); the flow's view with the enables free showed 200 pins, worst 1.483 ns
     - Electrical repair at placement and in the ECO stage, and a new electrical report of the final stages, run with the enables free
     - closure record 3; sign-off electrical, runs SO5 and SO6
   * - C-12
     - minor
     - The clock tree stage moves clock gates by up to 1.5 mm after the scan-enable tree is built, leaving their test enables on far leaves
     - Loads further than the leaf span from their leaf buffer are moved to the nearest leaf buffer after the tree
     - closure record 3; sign-off electrical, runs SO5 and SO6
   * - C-13
     - minor
     - Timing repair after the tree removed the buffer at presetn, which sign-off's electrical check fails (port_buffers)
     - Input port buffers and their nets are held from the tree stage on
     - sign-off electrical, runs SO3, SO5 and SO6
   * - C-14
     - serious
     - After the scan stitch 1,458 buffers and inverters drove nothing but one another, 614 of them below the scan-data tie cell that placement had buffered; their constant nets are not timed by the flow, and sign-off's electrical check judged 28 of their pins over the slew limit (run SO3)
     - The stitch removes every buffer and inverter that drives nothing, with the tree above it
     - closure record 3; sign-off electrical, runs SO5 and SO6
   * - C-15
     - minor
     - The clkbuf_4 copies beside the register leaves drove the long wires to far SRAM clock pins at up to 1.03 ns of slew at the slow corner (run SO3)
     - A far pin's buffer beside the leaf is a clkbuf_16
     - closure record 3; sign-off electrical and clocks, runs SO5 and SO6
   * - C-16
     - minor
     - Each layout stage's sum listed the kit's run-time views by a wildcard that make read at its start, before a clean build had made them, so the next make found every sum changed and reran stages 1 to 8 (seen in run SO5, with the same results)
     - The technology set-up and the macro view step write the sums of their outputs, which the stage sums read
     - run record of SO5 and SO6; run SO6
   * - C-17
     - note
     - The mutant check's own proof decided none of the five survivors, so a mutant that changes no output still counts against the bar, and the pending row gave an argument where a proof can be had
     - Equivalence proofs of each survivor at the smallest scope whose outputs are all that the rest of the block reads, with a changed output that must be found different; mutants 5 and 27 are proved equivalent, 2, 21 and 22 stay open entries. In run SO16 the check's own proof decided 22 and 27, and the tool: row was removed
     - make mutant-proofs and mutant-proofs-case (make ci); mutants (passed, runs SO16 and SC7)

1.3 Compact derivative review
-----------------------------

The floorplan derivation of the compact derivative (Arbroath-SIC block
specification, Section 9.5) was reviewed against the requirements and the
derivative's targets by a reading that recomputed its outline, pins,
channels, tracks, keep-out, grid and clock tree. The first version of the
derivation was written from runs C1 and C2. The table gives the findings,
what followed and the run that covers each. Runs C1 to C7 are the
derivative's layout runs, and SC1 and SC2 are its whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16

   * - Item
     - Severity
     - Failing case
     - Fix or result
     - Covered by
   * - D-01
     - serious
     - The derivation counted the tracks across the 894 um boundary between the central channel and the lane column (3,945 on met1 and met3) but not the nets. With the estimator in the channel, the covariance unit beside the lane column and the lanes split between them, about 3,600 nets cross it (91%), against the 103% at which run C1 overflowed
     - The crossing is counted in the derivation. A region that held the covariance unit's registers in the northeast, beside the lane column (run C7), overflowed on 16,764 gcell edges, with the unit packed against the upper decision buffer, so every unit floats. With the lanes on both sides of the boundary, run C5 routed globally with no overflow, its tightest gcell (129%) at the column gap's south mouth
     - runs C5 and C7; sign-off routing, run SC2
   * - D-02
     - moderate
     - The south pins (x 923 to 1,714 um) and ``core_clk`` (x 1,318 um) lie under the lower antenna row, whose 70 um outer channel they must cross, and the sequencer, tables and APB interface can no longer sit at the south middle
     - The pins and the clock root were moved east over the lane column (runs C4a and C4b): placement then missed its margin (-0.020 ns and 1.010 ns) or global routing overflowed, and the clock root alone (run C6) left placement 0.04 ns short of it, so the block's pin spans stay and the derivation lists them as an exception. The control units sit west in the channel, and the tree of run C5 has 4.82 to 4.99 ns of latency at the tree stage
     - runs C4a, C4b, C5 and C6; clock report, run SC2
   * - D-03
     - moderate
     - The skew argument placed the antenna clock pins at the die edges in both layouts, while the block's read clocks stand 260 um apart and the derivative's 894 um apart; the distances to the farthest sinks were 3,188 and 3,558 um, not 3,100 and 3,500
     - The clock section gives the measured trees of runs C2, C3 and C5 and the distances corrected
     - clock report, run SC2
   * - D-04
     - moderate
     - Lanes, covariance and estimator hold 0.99 mm2, which the placer's density spreads over 1.98 mm2, more than the 1.81 mm2 of the channel and the lane column, so at least 0.17 mm2 spills north and south
     - The derivation gives the spill, and the covariance unit's worst paths stand in the closure record of the derivative with their distances
     - critical paths, run SC2
   * - D-05
     - minor
     - The IR drop was scaled by the die area (1.24), but the straps serve the standard-cell area, which shrinks by 1.365, so the estimate is 0.11%, not 0.10%
     - Corrected, with the measured drop of the sign-off run
     - sign-off ir, run SC2
   * - D-06
     - minor
     - The east pin region ends 29.12 um below the keep-out's south edge, under the 30 um corner margin, because the pin script counts the die margin as 10 um, not 10.88 um; the block has the same end
     - No change: the soft-symbol pins are placed 640 um below that end, and the floorplan check refuses any pin beside the keep-out
     - floorplan check, run SC2
   * - D-07
     - minor
     - "No VGND strap ends within 2.4 um of the keep-out" was false as written: seven met4 straps run under the keep-out's x range and end at its south edge
     - The grid section states the clearance of the strap beside the keep-out's west edge and the ends of the straps below it
     - floorplan check, run SC2
   * - D-08
     - note
     - The read address pins (addr1) of the antenna and decision buffers lie on their east edges, 320 to 350 um from the channels that their read ports face, and addr0 faces the west channel or the column gap
     - The derivation says that the shared flow buffers every macro input at its pin, so the long wire runs between the register and that buffer
     - sign-off antenna and slack, run SC2
   * - D-09
     - note
     - The 6.9 um top-edge rule was cited to a section that does not state it, the block's central channel is 266.56 um (least 260) in its layout, and the derivation named two exceptions where it makes five
     - The rule is stated once in the derivation, and every exception is listed
     - this document

1.4 Power and clock plan review
-------------------------------

The power chapter of the specification (Section 11), with its clock plan,
was reviewed once before the gated layouts were signed off, by a reading
that had only the requirements and the chapter and worked five cases
through it: an enable path at the slow corner, scan shift through a gated
register, the hold of a gated register at the fast corner, the power
arithmetic, and the SRAM clocks. The table gives each finding, its fix and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 16

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P-01
     - serious
     - The enable budget table left out the gate's setup on GATE (0.29 ns rising, 0.44 ns falling at the slow corner) in three of four rows and the derate on the clock paths that the launch register and the gate do not share, so it was 0.3 to 0.8 ns optimistic
     - Each row is derived as the period less uncertainty, the gate's lead on its registers, the GATE setup and the derate on the unshared clock path, with leads measured on the final layout
     - Section 11.3; sign-off slack and the clock-gate enable class of the critical paths, runs SO10 and SC4
   * - P-02
     - serious
     - 517 inferred gates stand behind the RTL's lane and table gates, whose enables then have the least budget, and no row covered them
     - A row for gates behind gates
     - Section 11.3; sign-off slack, runs SO10 and SC4
   * - P-03
     - serious
     - Synthesis ties the inferred gates' test enables low and layout reconnects them, while equivalence runs with scan_en low, so a pin left tied would go unseen
     - The floorplan check refuses a layout in which any clock gate's test enable does not come from scan_en (seen to fail on a layout with one gate moved to a tie cell), and the scan shift simulation runs every chain
     - floorplan check and scan shift, runs SO10 and SC4
   * - P-04
     - note
     - scan_en is held by case analysis in both modes, so its own transition is never timed against the gates' clock, whose SCE setup is 0.31 to 0.46 ns at the slow corner
     - Not changed: the tester sets scan_en cycles before the shift clock runs at 25 MHz, as in releases 1.0 and 1.1. Open as a note for chip integration
     - open
   * - P-05
     - serious
     - The skew target was set at the slow corner only, the hold pad was not defined, and the hold buffer count after gating was not derived
     - The fast-corner skew and the hold buffer counts of each run are recorded; the pad is 0.10 ns of hold slack beyond the 0.05 ns uncertainty
     - clock report and run record, runs SO10 and SC4
   * - P-06
     - minor
     - The power table's rounded groups summed to 175.4 mW against a total of 175.5 mW
     - Groups given to two decimals
     - Section 11.1
   * - P-07
     - minor
     - The 7.2 mW added for each SRAM was not marked as an estimate
     - Marked as the sign-off limits' estimate, since the SRAMs have no power model
     - Section 11.1
   * - P-08
     - serious
     - The break-even took a multiplexer as 3.8 um2 (a nand2_1); mux2_1 is 11.26 um2, so a gate pays for itself in area from two bits. The statement that only registers outside the RTL's gates had multiplexers was wrong: most registers behind those gates had enables too
     - Break-even and the statement corrected
     - Section 11.2
   * - P-09
     - serious
     - No saving was estimated for the gated netlist
     - An estimate from the newly gated registers, the mean load share and the gates' own clock pins, set beside the measured result
     - Section 11.2; sign-off power, runs SO10 and SC4
   * - P-10
     - serious
     - The SRAM clock pin copies the buffer that clocks the gate in front of its registers, so it leads them; the ECO's leaf balance could pad an early SRAM pin back
     - The plan states the lead and its effect on both SRAM ports, the ECO leaves the SRAM pins' nets alone (they drive no register), and the clock report lists each SRAM pin against its registers
     - clock report and sign-off slack, runs SO10 and SC4
   * - P-11
     - minor
     - Several figures were unsupported: the slow-to-typical slew ratio behind the 0.25 ns gate slew, the target insertion delay, the trunk capacitance ratios against the correlation targets, and the static drop credited to a section that does not give it
     - Each is derived or sourced in the chapter, or taken out
     - Section 11
   * - P-12
     - minor
     - Style: facts strung with semicolons and colons, stacked parentheses, one figure given four times
     - Rewritten
     - Section 11

2 Status
========

The covering runs are listed in the verification plan with their results. A
finding whose covering run has not passed is not closed, and the README lists
it as open.
