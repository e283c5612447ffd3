# Arbroath-SIC

Arbroath-SIC is the uplink successive interference cancellation receiver of one
HSUPA carrier, hardened flat on sky130hd (level and top module `arbroath_sic`)
at a 76.8 MHz core clock. It takes two antenna chip streams at 3.84 Mcps,
despreads up to eight users on up to four fingers each in 12 lanes, cancels the
users' E-DPDCH in three stages with interference-rejection weights redone every
stage, and drains 8-bit soft symbols on a valid/ready link. Four
`sky130_sram_2kbyte_1rw1r_32x512_8` macros hold the ping-pong antenna banks and
two `sky130_sram_1kbyte_1rw1r_8x1024_8` macros the decisions. Registers sit
behind an APB3 port on its own 25 MHz clock.

![final layout of release 1.3.2, run G40](runs/layout.png)

![final layout of the compact derivative in release 1.3.2, run GC22](runs/compact_layout.png)

**Release 1.3.2** is the commit whose message begins "Release 1.3.2". It
lays both configurations out again on release 1.3's netlist, so that both
meet the layer RC correlation and every clock target
(`runs/layout_rc_clock.rst`):

- the layer RC table is refitted on the block's routed layouts in both its
  outlines (release 1.3.1's G37 and GC18, sign-off's extraction), to the
  correlation's own measure: each layer's capacitance moves while the
  largest per-layer median error of either layout, plus their mean, falls.
  Least squares, as before, centred the errors, which a net's neighbours
  spread from about -13% in the crowded channel to +17% in the sparse rows,
  and left the block's met4 over 10% for any single value;
- the block splits its gates that clock other gates (the lanes') at
  1,200 um, one copy for each side of the core; the derivative does not,
  since there the split made its tree longer;
- the chain from the clock pin to the tree's first branch is rebuilt with
  three clkbuf_16 along the tree builder's own way, in place of its four
  cells, at the same skew;
- the ECO stage buffers, on the routed extraction, a net over the slew
  limit whose driver has no larger size (the derivative's GC20 had one at
  0.901 ns, on its worst setup path);
- `make fit-layer-rc` fits on both configurations' layouts.

No ECO patch or metal change was needed: `make signoff` and `make
signoff-compact` rebuild both layouts from the flow. The table gives the
targets against the final layouts (runs G40 and GC22) and their sign-off
runs: SO19, `make signoff` in a clean checkout of commit c2d4426 (the
flow) brought to commit 8f0f5fe (the pending list; the block's views of
2f075b4 equal its layout's), and SC9, `make signoff-compact` in another
clean checkout of c2d4426 brought to commit 1404d0c (the derivative's
views); the layout stages, which the later commits do not touch, were
not rebuilt. Run SO18,
on the layout before the chain's nets were renamed (G39), failed: the
chain's nets shared their names with its cells, which sign-off's netlist
reader and SPEF refused (`runs/signoff_18.rst`). The release keeps the
design, flow, views and configuration of SO19 and SC9 and adds documents
and records (`runs/signoff_19.rst`, `runs/signoff_compact_9.rst`).

| Target | Limit | Block | Derivative | Run |
|---|---|---|---|---|
| Layer RC correlation, block's table | 10% per layer, 5% total | **pass**: met1 to met4 7.27%, 7.71%, 8.97%, **9.71%**; total +4.43% (1.3.1: met4 10.28%, failed) | **pass**: met1 to met4 7.20%, 6.56%, **9.08%**, 7.55%; total +0.12% (1.3.1: met3 10.16%, failed) | SO19, SC9 own check |
| core_clk skew, routed, slow corner | at most 0.40 ns | **0.396 ns, met** (0.295) | **0.321 ns, met** (0.344) | G40, GC22 clock report |
| core_clk mean insertion delay, slow corner | no more than release 1.0's and 1.1's | **4.680 ns, met** (5.381; 1.3.1: 4.882) | **4.996 ns, met** (5.035; 1.3.1: 5.193, 1.3: 5.078) | G40, GC22 clock report |
| Setup and hold, every mode and corner | no failure | pass, 45 of 45 items; **+1.232 / +0.160 ns** (+1.030 / +0.166) | pass, 45 of 45 items; **+1.013 / +0.165 ns** (+1.015 / +0.143) | SO19, SC9 slack |
| Stage margins, placed, after the tree, routed | 1.00, 0.75 and 0 ns | +1.556, +1.327, +1.232 ns (+1.148, +1.212, +1.028) | +1.295, +1.280, +1.012 ns (+1.503, +1.351, +1.013) | SO19, SC9 own checks |
| Cells after synthesis | plan 37,000 (requirements); at most 55,500 logic cells | **90,322 logic cells (91,036 in all), missed** | the same netlist, **missed** | SO19, SC9 size |
| Function, bench runs | 12 runs of `design.json`, 3 extra | 12 of 12 pass; 3 of 3 extra pass | the same | SO19, SC9 bench; `make bench-extra` |
| Mutants caught, all / control | 85% / 70% | **90% / 90%** (27 of 30, 18 of 20) | **90% / 90%** (27 of 30, 18 of 20) | SO19, SC9 mutants |
| Power on the workload | at most 140 mW (goal) | **125.21 mW** (125.68) | **122.94 mW** (122.59) | SO19, SC9 power |
| IR drop | 2% per rail | 0.080% VPWR, 0.072% VGND | 0.081% VPWR, 0.072% VGND | SO19, SC9 ir |
| DRC, LVS, antennas, electrical | pass | pass | pass | SO19, SC9 |
| Own checks | clock targets, floorplan and scan of the final DEF, scan shift of the final netlist, reset X, mutant proofs, corner order | all pass; 1,773 of 1,773 gates on `scan_en`, 8 of 8 chains | all pass; 1,775 of 1,775 gates on `scan_en`, 8 of 8 chains | SO19, SC9 |
| Hand-off views rebuilt equal | equal | 6 of 6 equal | 6 of 6 equal | SO19, SC9 rebuilt |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN (size only)** | **SIGNOFF OPEN (size only)** | SO19, SC9 |

Figures in parentheses are release 1.3.1's (layouts G37 and GC18, sign-off
runs SO17 and SC8) unless they say otherwise.

Neither configuration is signed off: the size check fails in both, as in
releases 1.3 and 1.3.1, against the requirements' 37,000 cells (a
`size:cells` row of `signoff/pending` each). Every other sign-off check
passes in both runs, and every own check passes, the layer RC correlation
and the clock targets included. The block's skew, 0.396 ns, is 4 ps under
its target, and its correlation total, +4.43%, is 0.57 points under its
limit: these are the figures nearest their limits. The derivative's
placement margin fell from +1.503 to +1.295 ns, over the flow's 1.00 ns.
The block's port skew rose from 0.077 to 0.090 ns, and the derivative's
came out at 0.113 ns (0.076 in release 1.3.1); both pass sign-off's clocks check.

**Release 1.3.1** is the commit whose message begins "Release 1.3.1". It
lays both configurations out again on release 1.3's netlist to win back
the clock targets that release 1.3 lost (`runs/layout_clock_targets.rst`):

- the block places at a density of 0.50 again, with the area round the
  east mouth of the central channel, where release 1.3's first layout led
  46 nets round a crowded spot, held at 40%; at 0.42 over the whole core
  its registers had spread and its tree was 0.68 ns longer;
- each clock gate whose registers span more than 300 um is split before
  the tree is built, one copy amid each group of its registers: the latest
  registers of release 1.3 sat under such gates, up to three levels deep;
- the ECO stage balances the clock leaves once more on the routed wires,
  and the block's repair aims at 1.50 ns of setup and 0.20 ns of hold
  slack, so that both end above release 1.3's;
- the derivative places at 0.60;
- the clock report gives the specification's targets, and
  `scripts/check_clock_targets.py`, run by `make signoff`, fails a final
  layout that misses either; release 1.3's block report is its failing
  case in CI.

No ECO patch or metal change was needed: `make signoff` and `make
signoff-compact` rebuild both layouts from the flow. The table gives the
targets against the final layouts (runs G37 and GC18) and their sign-off
runs: SO17, `make signoff` in a clean checkout of commit b0d35ad (the
flow) brought to commit 12e1c88 (the block's views and pending list), and
SC8, `make signoff-compact` in a clean checkout of commit c329c9d (the
derivative's density) brought to commit dc28534 (its views and pending
list); the layout stages, which those later commits do not touch, were
not rebuilt. After them, commit ddb100d has `make signoff` run every own
check whatever the ones before gave (in SO17 the failing layer RC
correlation stopped the target, and the checks after it were run by hand);
the release keeps their design, flow, views and configuration otherwise
and adds documents and records (`runs/signoff_17.rst`,
`runs/signoff_compact_8.rst`).

| Target | Limit | Block | Derivative | Run |
|---|---|---|---|---|
| core_clk skew, routed, slow corner | at most 0.40 ns | **0.295 ns, met** (1.3: 0.458) | **0.344 ns, met** (1.3: 0.545) | G37, GC18 clock report |
| core_clk mean insertion delay, slow corner | no more than release 1.0's and 1.1's | **4.882 ns, met** (5.381; 1.3: 5.702) | **5.193 ns, missed** (5.035; 1.3: 5.078) | G37, GC18 clock report |
| Setup and hold, every mode and corner | no failure | pass, 45 of 45 items; **+1.030 / +0.166 ns** (1.3: +0.869 / +0.145) | pass, 45 of 45 items; **+1.015 / +0.143 ns** (1.3: +0.542 / +0.121) | SO17, SC8 slack |
| Stage margins, placed, after the tree, routed | 1.00, 0.75 and 0 ns | +1.148, +1.212, +1.028 ns (1.3: +1.312, +1.093, +0.867) | +1.503, +1.351, +1.013 ns (1.3: +1.521, +1.198, +0.540) | SO17, SC8 own checks |
| Cells after synthesis | plan 37,000 (requirements); at most 55,500 logic cells | **90,322 logic cells (91,036 in all), missed** | the same netlist, **missed** | SO17, SC8 size |
| Function, bench runs | 12 runs of `design.json`, 3 extra | 12 of 12 pass; 3 of 3 extra pass | the same | SO17, SC8 bench; `make bench-extra` |
| Mutants caught, all / control | 85% / 70% | **90% / 90%** (27 of 30, 18 of 20) | **90% / 90%** (27 of 30, 18 of 20) | SO17, SC8 mutants |
| Power on the workload | at most 140 mW (goal) | **125.68 mW** (1.3: 128.50) | **122.59 mW** (1.3: 121.95) | SO17, SC8 power |
| Layer RC correlation, block's table | 10% per layer, 5% total | met1 to met3 7.51, 7.90, 9.03%; **met4 10.28%, failed**; total -0.89% | met1, met2, met4 8.11, 6.87, 7.44%; **met3 10.16%, failed**; total -3.44% | SO17, SC8 own check |
| IR drop | 2% per rail | 0.080% VPWR, 0.072% VGND | 0.081% VPWR, 0.072% VGND | SO17, SC8 ir |
| DRC, LVS, antennas, electrical | pass | pass | pass | SO17, SC8 |
| Own checks | clock targets, floorplan and scan of the final DEF, scan shift of the final netlist, reset X, mutant proofs, corner order | clock targets pass; floorplan and scan (1,759 of 1,759 gates on `scan_en`, 8 of 8 chains), scan shift, reset X, mutant proofs, corner order pass; layer RC correlation fails (above) | **clock targets fail (mean insertion delay)**; floorplan and scan (1,770 of 1,770 gates on `scan_en`, 8 of 8 chains), scan shift, reset X, mutant proofs, corner order pass; layer RC correlation fails (above) | SO17, SC8 |
| Hand-off views rebuilt equal | equal | 6 of 6 equal | 6 of 6 equal | SO17, SC8 rebuilt |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN (size only)** | **SIGNOFF OPEN (size only)** | SO17, SC8 |

Figures in parentheses are release 1.0's (run SO8) and 1.1's (run SC2) for
the insertion delay, and release 1.3's (layouts G30 and GC12, sign-off runs
SO16 and SC7) where they say so.

Neither configuration is signed off: the size check fails in both, as in
release 1.3, against the requirements' 37,000 cells (a `size:cells` row of
`signoff/pending` each). Every other sign-off check passes in both runs.
The block meets both clock targets again, with more setup and hold slack
and less power than release 1.3. The derivative meets the skew target, but
its mean insertion delay of 5.193 ns misses release 1.1's 5.035 ns and is
0.115 ns longer than release 1.3's: it stays a `target:` row, and the
clock targets check fails on it. Both new layouts fail the layer RC
correlation on one layer (the block's met4 at 10.28%, the derivative's met3
at 10.16%, limit 10%): the table was fitted on a sparser layout and was not
refitted, since a refit changes every layout. The placement stage's margin
came out lower than release 1.3's in both (block +1.148 against +1.312 ns,
derivative +1.503 against +1.521 ns), above the flow's 1.00 ns.

**Release 1.3** is the commit whose message begins "Release 1.3". It mends
two faults of the RTL and one of the flow's own checks, and lays both
configurations out again:

- the output link counts owed closing words in 16 bits (4 before), so a
  decoder that stalls `sym_ready` across 17 or more deadlines gets one
  closing word for every abandoned window, in order, up to 65,535 windows
  (about 17.5 s; interface specification, Section 1);
- the lane array's k0 assertion checks only clusters whose user has a
  running finger, so simulation no longer stops after a core reset whose
  first window completes before an `ant_frame`, or after a rejected
  `ant_frame` off the 256-chip grid;
- `make signoff` runs the floorplan and scan check on the final DEF and the
  scan shift on the final netlist, through the chains traced there;
- three bench runs (`stall`, `frame_late`, `frame_reject`, the extra bench
  of both sign-off configurations, run by `make bench-extra`) fail on the
  old RTL and pass on the new;
- the inverted reset tree hangs on an inverter at the first tree's root,
  and the block places at a density of 0.42, since at the shared 0.50 its
  new layout routed 46 nets round a crowded spot and missed setup
  (`runs/layout_release_1_3.rst`);
- the planned size is the requirements' 37,000 cells again, which both
  configurations miss.

The table gives the targets against the final layouts (runs G30 and GC12)
and their sign-off runs: SO16, `make signoff` in a clean checkout of
commit 2b322d6, and SC7, `make signoff-compact` in a clean checkout of
commit 1788617, which changes only the pending list and the tools' README
after 2b322d6. The release commit keeps their design, flow, views and
configuration and changes only documents, the pending list and the records
(`runs/signoff_16.rst`, `runs/signoff_compact_7.rst`).

| Target | Limit | Block | Derivative | Run |
|---|---|---|---|---|
| Cells after synthesis | plan 37,000 (requirements); at most 55,500 logic cells | **90,322 logic cells (91,036 in all), missed** | the same netlist, **missed** | SO16, SC7 size |
| Function, bench runs | 12 runs of `design.json`, 3 extra | 12 of 12 pass; 3 of 3 extra pass | the same | SO16, SC7 bench; `make bench-extra` |
| Mutants caught, all / control | 85% / 70% | **90% / 90%** (27 of 30, 18 of 20) | the same | SO16, SC7 mutants |
| Power on the workload | at most 140 mW (goal) | **128.50 mW** (1.2.2: 122.51) | **121.95 mW** (1.2.2: 123.13) | SO16, SC7 power |
| core_clk skew, routed, slow corner | at most 0.40 ns | **0.458 ns, missed** (1.2.2: 0.364) | **0.545 ns, missed** (1.2.2: 0.456) | G30, GC12 clock report |
| core_clk mean insertion delay, slow corner | no more than release 1.0's and 1.1's | **5.702 ns, missed** (5.381) | **5.078 ns, missed** (5.035) | G30, GC12 clock report |
| Setup and hold, every mode and corner | no failure | pass, 45 of 45 items; +0.869 / +0.145 ns | pass, 45 of 45 items; +0.542 / +0.121 ns | SO16, SC7 slack |
| Stage margins, placed, after the tree, routed | 1.00, 0.75 and 0 ns | +1.312, +1.093, +0.867 ns | +1.521, +1.198, +0.540 ns | SO16, SC7 own checks |
| Window cycles | 20,480 | 14,719 | 14,719 | SO16, SC7 bench |
| Detoured nets after routing | none asked | 0 (46 at density 0.50, run G25) | 0 | G30, GC12 |
| Layer RC correlation, block's table | 10% per layer, 5% total | met1 to met4 7.10, 6.99, 8.81, 9.42%; total +1.36% | met1 to met4 8.30, 7.64, 9.94, 8.18%; total -0.83% | SO16, SC7 own check |
| IR drop | 2% per rail | 0.080% VPWR, 0.072% VGND | 0.081% VPWR, 0.072% VGND | SO16, SC7 ir |
| DRC, LVS, antennas, electrical | pass | pass | pass | SO16, SC7 |
| Own checks | floorplan and scan of the final DEF, scan shift of the final netlist, reset X, mutant proofs, corner order | all pass (1,141 of 1,141 gates on `scan_en`, 8 of 8 chains) | all pass (1,141 of 1,141 gates on `scan_en`, 8 of 8 chains) | SO16, SC7 |
| Hand-off views rebuilt equal | equal | 6 of 6 equal | 6 of 6 equal | SO16, SC7 rebuilt |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN (size only)** | **SIGNOFF OPEN (size only)** | SO16, SC7 |

Figures in parentheses are release 1.2.2's (runs G24 and GC10) for the
skew, and release 1.0's (run SO8) and 1.1's (run SC2) for the insertion
delay.

Neither configuration is signed off. The size check fails in both, against
the requirements' 37,000 cells: the netlist is 2.4 times the plan (Section
6.6 of the specification gives the cause), and a `size:cells` row of
`signoff/pending` carries each miss, so that this, too, keeps the block and
its derivative from sign-off. The mutant check passes for the first time:
its own proof decided two of the earlier survivors equivalent, and the
`tool:` rows of releases 1.0 to 1.2.2 are gone. Both configurations miss
the routed skew target and their insertion delay, each a `target:` row of
the pending list with its figure and cause; the block met both in release
1.2.2, and its lower placement density lengthened its tree. The power goal
is met in both.

**Release 1.2.2** is commit 80d4801, and `git checkout 80d4801 && make
signoff` rebuilds its block. It met release 1.2's routed skew target in
the block (0.364 ns against 0.40 ns; 0.612 ns in release 1.2.1) and
brought the derivative's from 0.673 to 0.456 ns, with only the ECO stage
changed: it now takes out clock
buffers that only repeat the clock on the paths of the latest leaves, and
delays early leaves to within 0.05 ns of the median (`doc/flow.rst`
Section 9.2). The RTL, constraints, outlines, pins, macro placements and
every layout stage before the ECO are release 1.2.1's; the power recovery
of release 1.2 (1,124 clock gates from synthesis, 90,950 cells) stands. The
table gives the targets of release 1.2 against the final layouts (runs G24
and GC10, which `make signoff` and `make signoff-compact` rebuild) and
their sign-off runs: SO14, `make signoff` from a clean checkout of commit
5048d1d, and SC6, `make signoff-compact` from a clean checkout of commit
c12eaf7. The release commit keeps their design, flow, views and
configuration and changes only documents, the pending list's texts and
the records.
Records are in `runs/power_release_1_2.rst` (layout runs), `runs/signoff_14.rst`
and `runs/signoff_compact_6.rst`; run SO13 (`runs/signoff_13.rst`) rebuilt
release 1.2.1 on a replaced build machine with every figure of SO12 again.
The power chapter with its clock plan is Section 11 of
`doc/specification.rst`, and the release notes are in
`doc/release_notes.rst`.

| Target | Limit | Block | Derivative | Run |
|---|---|---|---|---|
| Power on the workload | at most 140 mW (goal) | **122.51 mW** (release 1.0: 175.5) | **123.13 mW** (release 1.1: 171.4) | SO14, SC6 power |
| core_clk skew, routed, slow corner | at most 0.40 ns | **0.364 ns**, met (release 1.0: 0.807; 1.2.1: 0.612) | **0.456 ns**, missed (release 1.1: 0.532; 1.2.1: 0.673) | G24, GC10 clock report |
| core_clk mean insertion delay, slow corner | no more than release 1.0's and 1.1's | **5.021 ns** (5.381) | **5.805 ns**, missed (5.035) | G24, GC10 clock report |
| core_clk skew, routed, fast corner | none | 0.149 ns (0.283) | 0.181 ns | G24, GC10 clock report |
| Setup and hold, every mode and corner | no failure | pass, 45 of 45 items; +0.504 / +0.140 ns | pass, 45 of 45 items; +0.241 / +0.137 ns | SO14, SC6 slack |
| Stage margins, placed and after the tree | 1.00 and 0.75 ns | +1.356 and +1.027 ns; routed +0.502 ns | +1.290 and +0.948 ns; routed +0.239 ns | SO14, SC6 own checks |
| Window cycles | 20,480 | 14,719 | 14,719 | SO14, SC6 bench |
| Cells after synthesis | plan 37,000 (requirements); at most 55,500 logic cells | 90,950 (107,073), **missed** | 90,950, **missed** | synthesis |
| Utilization at the floorplan | as measured, outline as released | 44.3% in 2,941.24 x 2,108.00 um | 54.9% in 2,636.72 x 1,890.40 um | G24, GC10 floorplan |
| Clock buffers, levels, clock wire | none | 3,389, 17, 597 mm (1,607, 18, 364 mm) | 4,381, 20, 744 mm | G24, GC10 tree stage |
| Repeating clock buffers taken out, delay cells | none | 3, 624 | 5, 643 | G24, GC10 ECO stage |
| Hold buffers | none | 8,006 (6,619) | 10,691 | G24, GC10 final netlist |
| Layer RC correlation, block's table | 10% per layer, 5% total | met1 to met4 7.12, 7.08, 7.89, 9.59%; total -3.03% | met1 to met4 8.19, 7.40, 9.96, 8.18%; total -0.93% | SO14, SC6 own check |
| IR drop | 2% per rail | 0.080% VPWR, 0.072% VGND | 0.081% VPWR, 0.072% VGND | SO14, SC6 ir |
| DRC, LVS, antennas, electrical | pass | pass | pass | SO14, SC6 |
| Own checks | scan shift, reset X, floorplan, corner order | all pass | all pass | SO14, SC6 |
| Hand-off views rebuilt equal | equal | 6 of 6 equal | 6 of 6 equal | SO14, SC6 rebuilt |
| Mutants | 85% | 25 of 30, `tool:` row as in 1.0 to 1.2.1 | the same | SO14, SC6 mutants |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN (mutants only)** | **SIGNOFF OPEN (mutants only)** | SO14, SC6 |

Figures in parentheses are release 1.0's (run SO8) for the block and
release 1.1's (run SC2) for the derivative, unless they name another.

In release 1.2.2 neither configuration was signed off, for the mutant row alone: SO14 and
SC6 ended SIGNOFF OPEN with only mutants open, the `tool:` row of releases
1.0 to 1.2.1, tried again in SO13, SO14 and SC6 with the same result. The
power goal is met in both. The block meets both clock targets; the
derivative misses the skew target and its insertion delay, each of which
stands in `signoff/pending` under a `target:` row with its best figure and
what limits it, and the power chapter gives the RTL measure proposed for a
later release.

Release 1.2.1 is commit ea334e2, release 1.2 commit 94e066e, release 1.1
commit a4f0de2 and release 1.0 commit 53d6dcb. `git checkout ea334e2 &&
make signoff` rebuilds release 1.2.1's block (skew 0.612 ns, runs SO12 and
SO13), `git checkout 94e066e && make signoff` release 1.2's block with its
13 slew pins, and `git checkout a4f0de2 && make signoff-compact` and
`git checkout 53d6dcb && make signoff` the last two, each on the flow of its
own commit. Release 1.2.1 cured release 1.2's block sign-off failure (13
pins over the slew limit, run SO10) with the ECO stage's slew check on the
routed wires (`doc/flow.rst` Section 9.3); its figures are in the release
notes.

**Release 1.1** is the commit whose message begins "Release 1.1". It adds
the compact derivative `arbroath_sic_compact`: the same frozen RTL, netlist and constraints in a
die of 4,984,455 um2 (goal 5,000,000 um2), 19.6% under the block's, laid out
by the same flow with its own settings in `block/compact` (`make
VARIANT=compact`). Like the block, the derivative is **not signed off**: its
whole run SC2 (`make signoff-compact` from a clean checkout of commit
9efad1b, whose design, flow and configuration release 1.1 keeps; the commits
after it change documents and records only) ended SIGNOFF OPEN with mutants
the only open check, a `tool:` row for the same RTL and draw as the block's.
Run SC3, the same target from a clean checkout of the release commit
a4f0de2, ended SIGNOFF OPEN with every figure of SC2 again and its own
checks passing (`runs/signoff_compact_3.rst`).
Its figures stand in the second table below, and the release notes in
`doc/release_notes.rst`. Release 1.0 stays as released: the block's layout
rebuilt on this flow equals release 1.0's byte for byte (`doc/flow.rst`,
section 8), and run SO9, the block's `make signoff` from a clean checkout
of commit 976da0a, gave every figure of SO8 again (`runs/signoff_9.rst`).

**Release 1.0** is commit 53d6dcb, the block's first hand-off to chip
integration; the commits after it add only the record of its run and the
references to it. The block is **not signed off**. The release is made from
the best routed database, as the specification's rule for a fault of the
sign-off command allows: the one open check, mutants, is a `tool:` row of
`signoff/pending`, and `signoff run --release`, which allows nothing open,
would refuse it. The figures below are those of run SO8, `make signoff` from
a clean checkout of commit 53d6dcb, which gave them exactly (record in
`runs/signoff_8.rst`). The release notes are in `doc/release_notes.rst`.

The RTL is frozen at commit 0d8ce3f: its placed design meets the 0.5 ns
placement margin at every endpoint at the slow corner, and its outline
(core 2,921.00 x 2,086.24 um) is frozen with it. SO8 ended **SIGNOFF
OPEN**: 29 checks passed, among them timing in every mode and corner,
electrical, clocks, antennas, DRC, LVS, IR drop, equivalence and the
rebuilt views, and the project's own checks passed on the same layout.
The one open check is mutants: 25 of 30 caught against a bar of 26, with
the five survivors and the argument for each in `signoff/pending`. Its row
there starts with `tool:`, because the check's own proof decided none of
the survivors (tried again on the released RTL, also with `patience = 6`, and once more on 25 December 2026, with the same result and the same proof limits),
while the project's equivalence proofs (`make mutant-proofs`, which stands
in for that step) show two of them, 5 and 27, to change no output: with
them replaced the score would rest on two redrawn mutants, so the bar is
not shown met either way. Runs SO5 to SO7 (commits 0824bbf, a10936c and
fd42158) gave the same figures with the same design, flow and
configuration. The table gives the targets against the measured results;
each figure names its run (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function against the reference model | bit exact, 12 bench runs | 12 of 12 pass | SO8 bench |
| Window cycles, 8 users, 32 fingers | 20,480 (deadline 19,200) | 14,719 | SO8 bench, workload |
| Coverage, lines and branches | 90% each | 99.1% / 98.5% | SO8 coverage |
| Mutants caught, all / control | 85% / 70% | **83.3%** (25 of 30, open and argued in `signoff/pending`) / 90% | SO8 mutants |
| Survivors proved equivalent, own check | none asked | 2 of 5 (mutants 5 and 27); 3 without an answer | SO8 own checks, `make mutant-proofs` (`runs/mutant_proofs.rst`) |
| Cells, synthesis | plan 37,000 (requirements); at most 55,500 logic cells | 107,067 as sign-off counts them (105,704 logic), **missed**; SO8's size check passed it under the re-based plan of that release | SO8 size |
| Setup and hold, every mode and corner | no failure | pass, 45 of 45 items; +0.918 / +0.160 ns | SO8 slack |
| Flow's final report against sign-off | within 25 ps | +0.917 / +0.160 ns, within 1 ps | SO8 |
| Antennas | 0 | 0 (14 nets in SO1) | SO8 antenna |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 120.9 ps (358.75 ps on 210 pins in SO1) | SO8 clocks |
| Slew, capacitance, fanout, every mode and corner | 0.75 ns at ss_100C_1v60 | pass, no pin over (209 pins in SO2, 40 in SO3) | SO8 electrical |
| DRC | no marker | pass, 236 rules (10 npc.2 markers in SO1) | SO8 drc |
| Global-route overflow, routing DRC | 0 | 0, 0 | SO8 layout and routing |
| Utilization at the floorplan | 46% | 46% | SO2 layout (same netlist and outline in SO8) |
| Layer RC correlation | median per-net error 10% per layer, total 5% | 6.5 to 7.7% per layer, +1.25% total | SO8 own check |
| Stage margins, own checks | derived margins; scan shift, reset X, floorplan | all pass | SO8 own checks |
| Static IR drop, power | 2% per rail | 0.080% VPWR, 0.072% VGND; 175.5 mW | SO8 ir, power |
| Hand-off views rebuilt equal | equal, Liberty within 1% | 6 of 6 equal (the views of run T16) | SO8 rebuilt |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (mutants) | SO8 |

The compact derivative's targets against its results, from run SC2 (commit
9efad1b) unless a row names another run; run SC3 (commit a4f0de2, the
release commit) gave every figure again (records in
`runs/signoff_compact_2.rst`, `runs/signoff_compact_3.rst` and
`runs/compact_floorplan.rst`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die area | at most 5,000,000 um2 | 4,984,455 um2 (2,636.72 x 1,890.40 um) | SC2 goals |
| Cells, synthesis | plan 37,000 (requirements); at most 55,500 logic cells | the block's netlist (107,067 as sign-off counts them, 105,704 logic), **missed**; SC2's size check passed it under the re-based plan of that release | SC2 size |
| Utilization at the floorplan | chosen for the die goal | 57% (62.8% placed and routed, as sign-off counts it) | SC2 |
| Setup and hold, every mode and corner | no failure | +0.139 / +0.139 ns | SC2 slack |
| Stage margins, placed and after the tree | 1.00 and 0.75 ns | +1.296 and +0.885 ns | SC2 own check |
| Global-route overflow, routing DRC | 0 | 0, 0 | C9 (the layout of SC2), SC2 routing |
| DRC, LVS, antennas, electrical | pass | all four pass (no DRC marker, no antenna net, no pin over a limit) | SC2 |
| Static IR drop | 2% per rail | 0.081% VPWR, 0.072% VGND | SC2 ir |
| Power on the workload | none | 171.4 mW (block 175.5 mW) | SC2 power |
| Layer RC correlation, the block's table unchanged | median 10% per layer, total 5% | met1 7.12%, met2 6.79%, met3 8.99%, met4 7.10%, total +0.13% | SC2 own check |
| core_clk insertion delay and skew, slow corner | none | 4.834 to 5.366 ns, skew 0.532 ns (block 4.915 to 5.723 ns, 0.807 ns) | SC2 clock report |
| Own checks | scan shift, reset X, floorplan, mutant proofs | all pass | SC2 |
| Mutants | 85% | 83.3% (25 of 30, the block's RTL and draw; `tool:` row) | SC2 mutants |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (mutants) | SC2 |

Release 1.0 is the hand-off as it stands: the hand-off views in `views/`
(LEF, Liberty at three corners, SDC of both modes) and those that
`make views` rebuilds come from the final layout of the same flow, which is
the best routed database. `doc/release_notes.rst` lists what the release
contains, what passed and what remains open.

## Using it

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | regenerated cases against the committed ones, the mutant proofs, reset X check, the own checks' failing cases (the clock targets check among them), sign-off function checks (`lock,design,bench,coverage,mutants`, which ends SIGNOFF PARTIAL with all five passing), the extra bench's three runs (`make bench-extra`), the flow through global placement, equivalence of its netlist with the RTL, early sign-off of the placed DEF, and the floorplan check, the corner order of the committed timing models of the block and the derivative with its failing case; then the compact derivative through detailed placement, with its early sign-off and floorplan check (16 minutes in all on the build machine) |
| `make synth`, `make place`, `make route`, `make final` | synthesis, layout to detailed placement, routing, GDS and views |
| `make views` | the hand-off views of the final layout in `build/views`; `make views-update` copies the small ones into `views/` |
| `make signoff` | the whole block from a clean checkout to GDS and views, then `signoff run signoff/arbroath_sic.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make signoff-compact` | the same for the compact derivative in `build/compact`, under `signoff/arbroath_sic_compact.toml`; its record adds its own rows to `runs/signoff.csv` |
| `make VARIANT=compact TARGET`, `make compact-TARGET` | any target above for the compact derivative |
| `make bench-extra` | builds the bench in Verilator and runs the extra bench's three runs, which sign-off's bench check does not run |
| `make cases` | regenerates the directed cases from the reference model |
| `make mutant-proofs` | equivalence proofs of the mutants listed in `tests/mutants/mutants.json`, and of one changed output that must be found different; `make mutant-proofs-open` runs the entries without an answer yet |

The project needs the machine's `signoff` command (the project's sign-off), the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and Python 3 with NumPy.
The constraints source `/opt/signoff/sdc.tcl`, part of the `signoff`
installation, for the port budgets against the mean clock arrival; the
hand-off SDCs in `views/` source nothing.
Build products go to `build/`, which may be a link to a cache folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function and arithmetic, schedule, clocks, resets, floorplan, timing budget |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/verification.rst` | reference model, vector files, testbench runs and their limits |
| `doc/flow.rst` | the layout flow that the next blocks run, its shared and own parts |
| `doc/integration.rst` | notes for chip integration: pins, clocks, budgets, supplies, test |
| `doc/release_notes.rst` | release contents, results and open items |
| `views/README.rst` | the hand-off views and how they are built |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/README.rst` | table of runs and their records |

## Open items

Open items stand in `signoff/pending` with their figures (release 1.3.2):

| Row | Figure | Limit |
|---|---|---|
| `arbroath_sic:size:cells` | 90,322 logic cells (91,036 in all) | 55,500, for the planned 37,000 |
| `arbroath_sic_compact:size:cells` | the same netlist | the same |

The size rows keep both configurations from sign-off. The
mutant rows of releases 1.0 to 1.2.2, a `tool:` reason for 25 of 30 caught,
are gone: in runs SO16 and SC7 the check's own proof decided mutants 22
and 27 equivalent, and the bench caught 27 of 30 (`doc/verification.rst`,
Section 3.8). Mutants 2, 5 and 21 survive, as do 92 and 109 of the control
draw, and the project's own proofs still leave 2, 21 and 22 without an
answer (`make mutant-proofs-open`). The derivative's insertion-delay row
left the list: GC22 meets release 1.1's 5.035 ns. Other open points stand in
`doc/release_notes.rst`, with the limits of the figures (typical-only SRAM
views, static IR drop, equivalence with the scan controls at 0).
