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

![placed layout](runs/layout.png)

The RTL is frozen at commit 0d8ce3f: its placed design meets the 0.5 ns
placement margin at every endpoint at the slow corner, and its outline
(core 2,921.00 x 2,086.24 um) is frozen with it. The block is **not signed
off**. The table below gives the targets against the
measured results; each figure names the run that made it (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Function against the reference model | bit exact, 12 bench runs | 12 of 12 pass | bench, commit 44c4f65 |
| Window cycles, 8 users, 32 fingers | 20,480 (deadline 19,200) | 14,719 | bench workload, commit 44c4f65 |
| Coverage, lines and branches | 90% each | passes | CI function checks, commit 44c4f65 |
| Mutants caught, all / control | 85% / 70% | 83.3% (25 of 30, listed) / passes | CI function checks, commit 44c4f65 |
| Cells, synthesis | plan 107,000 at 12 lanes (specification, Size); ceiling 321,000 logic cells | 107,073 (105,704 logic) | synthesis, commit 42fa151 |
| Placed setup WNS, ss_100C_1v60 | -0.65 ns or better; freeze margin 0.5 ns (derived margin 1.0 ns) | +1.192 ns | L18, commit 44c4f65 |
| Setup after the clock tree | margin 0.75 ns (derived; 0.25 ns at the start) | +0.941 ns | L18 |
| Routed, extracted setup / hold | no failure | +0.243 / +0.078 ns | L18 |
| Global-route overflow, routing DRC, antennas | 0 | 0, 0, 0 | L18 |
| Utilization at the floorplan | 46% | 46% (49.7% placed, 51.0% final) | L18 |
| Layer RC correlation | median per-net error 10% per layer, total 5% | 6.1 to 7.5% per layer, +0.33% total | L18 against sign-off's extraction |
| Static IR drop | 2% per rail | 0.07% VPWR, 0.08% VGND (fed over every met5 strap) | SO1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks pass (setup +0.508 ns, hold +0.084 ns at sign-off); antenna, DRC npc.2, slew, clock slew, record fail, mutants open (runs/signoff_1.rst) | SO1 |

## Using it

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | regenerated cases against the committed ones, reset X check, the own checks' failing cases, sign-off function checks (`lock,design,bench`), the flow through global placement, equivalence of its netlist with the RTL, early sign-off of the placed DEF, and the floorplan check |
| `make synth`, `make place`, `make route`, `make final` | synthesis, layout to detailed placement, routing, GDS and views |
| `make signoff` | the whole block from a clean checkout to GDS, then `signoff run signoff/arbroath_sic.toml` and the project's own checks |
| `make cases` | regenerates the directed cases from the reference model |

The project needs the machine's `signoff` command (the project's sign-off), the
sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and Python 3 with NumPy.
Build products go to `build/`, which may be a link to a cache folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function and arithmetic, schedule, clocks, resets, floorplan, timing budget |
| `doc/interface.rst` | ports, registers and ordering rules |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/verification.rst` | reference model, vector files, testbench runs and their limits |
| `tools/README.rst` | tool versions and which tool runs each step |
| `runs/README.rst` | table of runs and their records |

## Open items

Open items stand in `signoff/pending` with their figures.
