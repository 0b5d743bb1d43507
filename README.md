# AMCHUR-ACIC

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. It estimates the desired and the
interfering channel of every normal burst from the training sequence, tests
for an interferer with a cell-averaging CFAR detector, cancels the
interferer with a joint 16-state trellis and decodes the cleaned burst with
a second trellis. The block is hardened as one flat IHP SG13G2 level named
`acic` at 137 MHz, with eight SRAM macros.

![Placed acic by unit](runs/acic_placement.png)

The picture shows the placement of run R11, drawn from its database by
`scripts/placement_picture.py`, with the cells coloured by unit: the burst
SRAM stack on the west with its three channel fences and the port
registers at their mouths, the coefficient SRAM on the north edge, the
survivor SRAM on the south edge, and the register file and ACS lanes in
the middle of the logic area. The routed layout of R11 is
`runs/acic_layout.png`.

## Targets and results

The table below compares the specification's targets with the latest
measured figures. Each figure names the run that gave it, and the runs are
described in `runs/`. R11 was built by `make signoff` from a clean clone
at commits e0e6bdf to b7a9e4f (R11 gives each stage's commit), and S3 is
the sign-off run of that command.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | sign-off bench, run S3 (commit b7a9e4f) |
| Timeslot cycles | at most 36,000 | 22,339 | sign-off bench, run S3 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | sign-off bench, run S3 |
| Line and branch coverage | 90% | 99.75% and 99.31% | bench run B-fanout (commit e0e6bdf) |
| Mutants caught | 85% and 70% | 28 of 30 and 19 of 20 | bench run B-fanout |
| Lanes | 2 to 8, lowest that meets the bounds | 4 (two lanes: 3,278 burst cycles at commit 1705e0e) | R01 |
| Standard cells | planned about 31,000 as placed | 38,364 synthesized; 51,381 in the final database (2,879 ties, 5,577 repair buffers, 3,594 clock-tree cells, 789 hold cells, 160 diodes) | R11 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | R11 |
| Starting utilization | 53% within two points | 54.63%; final 61.78% | own check, R11 |
| Global-route overflow | none before detailed routing | 97 in 66 areas, detailed routing started anyway | R11 |
| Setup, func, slow / typ / fast | met | -3.375 ns (316 endpoints, TNS -151.6 ns) / +0.855 ns / +2.173 ns | sign-off run S3 |
| Setup, shift | met | +15.373 ns at the slow corner | sign-off run S3 |
| Hold, slow / typ / fast | met | +0.168 / +0.086 / +0.023 ns | sign-off run S3 |
| Clock insertion, slow | at most 2.7 ns | 2.737 ns | own check, R11 |
| Clock skew, slow / fast | within 0.6 ns | 0.667 / 0.253 ns | own check, R11 |
| Hold buffers | under 8% of cell area | 1.35% | own check, R11 |
| Slew and capacitance | within limits | 49 pins over slew (worst 3.803 ns), 55 over capacitance (worst 567 fF) at the slow corner | sign-off run S3 |
| Antennas | none | none | sign-off run S3 |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | sign-off run S3 |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, R11 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off run S3 |
| Static IR drop, VDD / VSS | within 3% | 0.092% / 0.110% | sign-off run S3 |
| Power at the workload | reported | 42.5 mW (typical corner) | sign-off run S3 |
| DC current density | within the technology LEF | within limits, worst Metal1 at 21.8% (after the check matched the macro grid's vias; it failed in R11's own run) | own check, R11 |
| Equivalence, gate-level simulation | pass | pass | sign-off run S3 |

## Status

The design is not signed off. R11 rebuilt the whole design with `make
signoff` from a clean clone, and its sign-off run S3 ended in SIGNOFF FAIL.
Setup at the slow corner misses by 3.375 ns, mostly on ACS lane registers
that the placer left over the SRAM stack and that reached their lane only
through long chains of rebuffer cells, and 49 slew and 55 capacitance
limits are exceeded; both stand in `signoff/pending` with their causes and
the attempts made. Hold, DRC, LVS, antennas, IR drop, equivalence,
gate-level simulation, the bench and the goals pass. The run left out
setup repair at global route and the ECO, and started detailed routing
with 97 overflow (R11). At the slow corner the latest clock sink (2.737 ns)
and the skew (0.667 ns) exceed their limits, and the floorplan check finds
7 cells of other units in the channel fences.

Fixes made after R11 and not yet run through sign-off: the clock stage
removes chained rebuffer cells (trial T5: -1.71 ns against -2.30 ns at the
clock stage), and the current-density check matches the macro grid's
vias. Two further changes were taken out again because CI's placement
then stopped in legalization (DPL-0036): placing cells that the placer
leaves over the stack at their neighbours' centre, and scaling only the
capacitance per corner, as sign-off does. The runs are described in
`runs/` (R10 and R11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Bit-exact Python reference model and its unit tests |
| `tests/` | Test input generator and generated cases |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, limits and open items |
| `views/` | LEF abstract and Liberty views of the block, written by `make views` |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with the floorplan
and scan check, and the sign-off command's early run on the placed
database. `make signoff` builds the design to GDS and its views, runs the
sign-off command and the project's own checks, and ends with an error
unless the verdict is SIGNOFF PASS and every own check passes. The stages
are also targets of their own (`synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `eco`, `finish`, `views`), each rerun when the
content of its inputs changes. `ROUTE_SETUP_REPAIR=0`,
`ROUTE_ALLOW_OVERFLOW=1` and `ECO_SKIP=1` leave out setup repair at global
route, the overflow gate and the ECO, and a run that uses them says so.
The runs in `runs/` used eight threads, the default.
