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

![final layout of run SO2](runs/layout.png)

The RTL is frozen at commit 0d8ce3f: its placed design meets the 0.5 ns
placement margin at every endpoint at the slow corner, and its outline
(core 2,921.00 x 2,086.24 um) is frozen with it. The block is **not signed
off**. The last whole run, SO2, was `make signoff` from a clean checkout of
commit 8e86d07 and ended SIGNOFF FAIL (`runs/signoff_2.rst`). Timing, clocks,
antennas, DRC, LVS, routing, placement and the project's own checks passed
in it. Seven checks could
not read its final netlist, because one net in each buffer that the flow adds
at an SRAM pin and at the scan-enable port had the name of its buffer; the
names are changed since (commit aec4a80), and no whole run has judged
that change. The table gives the targets against the measured results; each
figure names its run (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function against the reference model | bit exact, 12 bench runs | 12 of 12 pass | SO2 bench |
| Window cycles, 8 users, 32 fingers | 20,480 (deadline 19,200) | 14,719 | SO2 bench, workload |
| Coverage, lines and branches | 90% each | 99.1% / 98.5% | SO2 coverage |
| Mutants caught, all / control | 85% / 70% | 83.3% (25 of 30, open and argued in `signoff/pending`) / 90% | SO2 mutants |
| Cells, synthesis | plan 107,000 at 12 lanes (specification, Size); ceiling 321,000 logic cells | 107,073 (105,704 logic) | SO2 size |
| Setup and hold, every mode and corner | no failure | pass, 45 of 45 items; +0.536 / +0.141 ns | SO2 slack |
| Flow's final report against sign-off | within 25 ps | +0.538 / +0.141 ns, within 2 ps | SO2; every mode and corner on B0 (`runs/closure_2.rst`) |
| Antennas | 0 | 0 (14 nets in SO1) | SO2 antenna |
| Clock-pin slew at tt_025C_1v80 | 150 ps | pass (358.75 ps on 210 pins in SO1) | SO2 clocks |
| Slew at ss_100C_1v60 | 0.75 ns | **fail**: 209 pins, worst 1.432 ns at scan-enable leaves | SO2 electrical |
| DRC | no marker | pass (10 npc.2 markers in SO1) | SO2 drc |
| Global-route overflow, routing DRC | 0 | 0, 0 | SO2 layout |
| Utilization at the floorplan | 46% | 46% | SO2 layout |
| Layer RC correlation | median per-net error 10% per layer, total 5% | 6.4 to 7.6% per layer, +0.99% total | SO2 own check |
| Stage margins, own checks | derived margins; scan shift, reset X, floorplan | all pass | SO2 own checks |
| Static IR drop, power | 2% per rail | not judged in SO2 (netlist not read); 0.08% in SO1 | SO1 |
| Hand-off views rebuilt equal | equal, Liberty within 1% | 6 of 6 equal, byte for byte, from a second clean checkout | rebuilt check on SO2's views; the committed views are T13's, of commit aec4a80, not yet rebuilt by a whole run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | SO2 |

Release 1.0 is not made: the block is not signed off and the last change has
not had a whole run. `doc/release_notes.rst` holds the notes of the release
as it stands.

## Using it

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | regenerated cases against the committed ones, reset X check, the own checks' failing cases, sign-off function checks (`lock,design,bench`), the flow through global placement, equivalence of its netlist with the RTL, early sign-off of the placed DEF, and the floorplan check |
| `make synth`, `make place`, `make route`, `make final` | synthesis, layout to detailed placement, routing, GDS and views |
| `make views` | the hand-off views of the final layout in `build/views`; `make views-update` copies the small ones into `views/` |
| `make signoff` | the whole block from a clean checkout to GDS and views, then `signoff run signoff/arbroath_sic.toml` and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make cases` | regenerates the directed cases from the reference model |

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

Open items stand in `signoff/pending` with their figures.
