# AMCHUR-ACIC

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. It estimates the desired and the
interfering channel of every normal burst from the training sequence, tests
for an interferer with a cell-averaging CFAR detector, cancels the
interferer with a joint 16-state trellis and decodes the cleaned burst with
a second trellis. The block is hardened as one flat IHP SG13G2 level named
`acic` at 137 MHz, with eight SRAM macros.

![Placed acic by unit](runs/acic_placement.png)

The picture shows the placement of trial T9, the RTL and flow of this
commit through placement, drawn from its database by
`scripts/placement_picture.py` with the cells coloured by unit: the burst
SRAM stack on the west with its three channel fences, the coefficient
SRAM on the north edge, the survivor SRAM on the south edge, and the
register file and ACS lanes in their region at the centre of the logic
area. The routed layout of run R11 is `runs/acic_layout.png`; R12 was
routed but not finished to GDS.

## Targets and results

The table below compares the specification's targets with the latest
measured figures. Each figure names the run that gave it, and the runs are
described in `runs/`. R12 was built by `make signoff` from a clean clone,
with no override, from the RTL before design review findings 33 and 35
(commit e0e6bdf's RTL) and the flow of commits 0434c07 to 6babc9f (R12
gives each stage's commit). It was routed, and its ECO stage stopped in
its final placement check, so no sign-off run was made on it. Its timing
and electrical figures below come from the flow's own extraction of the
routed database, read with the sign-off limits, and are not sign-off
figures. The rows that only the sign-off command measures still give run
S3, on R11. The bench, coverage and mutant figures are those of the RTL of
this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | CI check of commit bbb1058 |
| Timeslot cycles | at most 36,000 | 22,339 | CI check of commit bbb1058 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | CI check of commit bbb1058 |
| Line and branch coverage | 90% | 99.75% and 99.32% | CI check of commit bbb1058 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | CI check of commit bbb1058 |
| Lanes | 2 to 8, lowest that meets the bounds | 4 (two lanes: 3,278 burst cycles at commit 1705e0e) | R01 |
| Standard cells | planned about 31,000 as placed | 38,901 synthesized (T9); R12: 38,364 synthesized, 50,638 in the routed database (2,691 ties, 5,084 repair buffers, 3,557 clock-tree cells, 687 hold cells, 237 diodes) | T9, R12 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | R12 |
| Starting utilization | 53% within two points | 54.97% (T9); R12 54.63%, routed 61.66% | own check |
| Global-route overflow | none before detailed routing | 0 | R12, T9 |
| Setup, func, slow / fast | met | -1.642 ns (318 endpoints, TNS -172.5 ns) / +2.341 ns | flow's extraction, R12 routed |
| Setup, shift | met | +15.373 ns at the slow corner | sign-off run S3 (R11) |
| Hold, slow / fast | met | +0.092 / -0.036 ns before the ECO's hold repair | flow's extraction, R12 routed |
| Clock insertion, slow / typ / fast | at most 2.7 ns | 2.593 / 1.632 / 1.071 ns | own check on R12 routed, flow's extraction |
| Clock skew, slow / typ / fast | within 0.6 ns | 0.627 / 0.374 / 0.208 ns | own check on R12 routed, flow's extraction |
| Hold buffers | under 8% of cell area | 1.18% (687 cells) | own check on R12 routed |
| Slew, capacitance and fanout | within limits | 6 pins over slew (worst 3.47 ns against 2.51 ns), none over capacitance, 15 over the fanout of 8, slow corner, before the ECO's repair | flow's extraction, R12 routed |
| Antennas | none | none after two rounds (39, 5, 0 nets) | detailed route, R12 |
| DRC | clean | clean (SRAMs as black boxes, density not checked); R12's detailed route ended with 0 violations | sign-off run S3 (R11) |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, R11 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off run S3 (R11) |
| Static IR drop, VDD / VSS | within 3% | 0.092% / 0.110% | sign-off run S3 (R11) |
| Power at the workload | reported | 42.5 mW (typical corner) | sign-off run S3 (R11) |
| DC current density | within the technology LEF | within limits, worst Metal1 at 21.8% | own check, R11 |
| Equivalence, gate-level simulation | pass | pass | sign-off run S3 (R11) |

## Status

The design is not signed off, and no sign-off run was made this round.
R12 rebuilt the whole design with `make signoff` from a clean clone and
with no override, on the RTL of R11. Global routing ended at zero
overflow, detailed routing without violations and with no antenna left,
and the flow's own extraction reads -1.642 ns of setup at the slow corner
(TNS -172.5 ns), against -3.472 ns on R11 at the same extraction. Its ECO
stage stopped in its final placement check on two antenna diodes that
detailed routing's antenna rounds had left across channel A's fence edge,
and the fixes (fences on the site and row grid, the first site beyond
each fence blocked) came too late to run the sign-off command on R12 in
this round. At the slow corner the clock skew of the routed R12
is 0.627 ns, from the burst SRAMs' clock pins, which lead by design, to
the channel B port registers; insertion (2.593 ns) passes.

The RTL and flow of this commit go further than R12 and have been run
through global route only, in trial T9: -0.265 ns at placement, -0.402 ns
after the clock tree and -1.244 ns at the global-route estimate, which on
R12 read 0.65 ns worse than the extraction after detailed routing. The
branch unit's products and terms were pipelined in the RTL (design
review, findings 33 and 35) with every bench run bit-exact, and the clock
trunk keeps a double-width rule through global routing (R14). The open
items stand in `signoff/pending` with their figures, causes and attempts.
The runs are described in `runs/` (R12 to R14).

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
route, the overflow gate and the ECO for a trial, and a run that uses them
says so; no run whose figures stand in the table above uses any of them.
The own checks run beside the sign-off command, except the current-density
check, which reads the command's IR results and follows it.
R12 used eight threads, the default; the trials used three or four, as
their records give.
