# AMCHUR-ACIC

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. It estimates the desired and the
interfering channel of every normal burst from the training sequence, tests
for an interferer with a cell-averaging CFAR detector, cancels the
interferer with a joint 16-state trellis and decodes the cleaned burst with
a second trellis. The block is hardened as one flat IHP SG13G2 level named
`acic` at 137 MHz, with eight SRAM macros.

![Placed acic by unit](runs/acic_placement.png)

The picture shows the placement of R15, the RTL and flow of this commit
through placement, drawn from its database by
`scripts/placement_picture.py` with the cells coloured by unit: the burst
SRAM stack on the west with its three channel fences, the coefficient
SRAM on the north edge, the survivor SRAM on the south edge, and the
register file and ACS lanes in their region at the centre of the logic
area. The routed layout of R17 is `runs/acic_layout.png`.

## Targets and results

The table below compares the specification's targets with the figures of
R17 and its sign-off run S6. R17 is R15's build, made by `make signoff`
from a clean clone of commit 3367fb3 with no override, carried on from
its routed database by `make signoff` at commit e2e9a0a, whose ECO stage
differs from R15's. The stages up to detailed routing were not run again,
because their inputs are the same by content at both commits. The flow of
this commit is that of R17, and its RTL that of R15. The runs are
described in `runs/` (R15 gives R15, R16 and R17).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | sign-off run S6 |
| Timeslot cycles | at most 36,000 | 22,339 | sign-off run S6 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | sign-off run S6 |
| Line and branch coverage | 90% | 99.75% and 99.32% | sign-off run S6 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | sign-off run S6 |
| Lanes | 2 to 8, lowest that meets the bounds | 4 (two lanes: 3,278 burst cycles at commit 1705e0e) | R01 |
| Standard cells | planned about 31,000 as placed | 38,901 synthesized; 51,491 in the final database without fill (38,911 logic, 2,776 ties, 5,158 repair buffers, 3,660 clock-tree cells of which 127 are the ECO's late-clock buffers, 738 hold cells, 240 diodes, 8 scan output buffers) | R15, R17 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | R17 |
| Starting utilization | 53% within two points | 54.97%, final 61.93% | own check, R17 |
| Global-route overflow | none before detailed routing | 0 | R15 (G15) |
| Setup, func, slow / typ / fast | met | -0.699 ns (9 endpoints, TNS -4.535 ns) / +1.608 ns / +2.349 ns | sign-off run S6 |
| Setup, shift, slow | met | +16.187 ns | sign-off run S6 |
| Hold, func, slow / typ / fast | met | +0.142 / +0.086 / +0.018 ns (shift the same) | sign-off run S6 |
| Clock insertion, slow / typ / fast | at most 2.7 ns | 2.642 / 1.687 / 1.129 ns | own check, R17 |
| Clock skew, slow / typ / fast | within 0.6 ns | 0.672 / 0.411 / 0.249 ns | own check, R17 |
| Hold buffers | under 8% of cell area | 1.26% (738 cells) | own check, R17 |
| Slew, capacitance and fanout | within limits | 4 pins over slew (worst 2.548 ns against 2.507 ns) and 1 over capacitance (307.7 fF against 300 fF), slow corner; fanout met | sign-off run S6 |
| Antennas | none | none | sign-off run S6 |
| Routing and parasitics | no open, no unannotated net | none | sign-off run S6 |
| DRC | clean | 12 pSD.b markers at the east edge of channel fence A (SRAMs as black boxes, density not checked) | sign-off run S6 |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, R17 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off run S6 |
| Static IR drop, VDD / VSS | within 3% | 0.100% / 0.092% | sign-off run S6 |
| Power at the workload | reported | 41.6 mW (typical corner) | sign-off run S6 |
| DC current density | within the technology LEF | within limits, worst Metal1 at 33.8% | own check, R17 |
| Equivalence with the synthesized netlist, gate-level simulation | pass | pass | sign-off run S6 |
| Final netlist against the RTL | pass | pass (110 of 25,124 compare points on random cycles) | sign-off run S6 |

## Status

The design is not signed off. S6 ends in SIGNOFF FAIL, with setup at the
slow corner (-0.699 ns) and four slew pins and one capacitance pin open,
12 DRC markers, and the hand-off Liberty views and recorded figures not
yet renewed at the time of the run. The views were renewed from R17's
build and the figures from S7, the same run with `--record`, afterwards.
The own clock check fails at the slow corner (skew 0.672 ns).

R15 rebuilt the whole design with `make signoff` from a clean clone of
commit 3367fb3, with no override. Global routing ended at zero
overflow and detailed routing without violations or antennas, and its
routed database reads -0.493 ns of setup on 77 endpoints (TNS -9.09 ns)
at the flow's own extraction, against -1.642 ns on R12. Its ECO's
detailed route then left 32 nets of the clock trunk's double-width rule
open, which sign-off run S5 confirmed, and the views stopped on them. The
ECO of this commit routes the trunk again without its rule first, checks
every net for a split after its routing, and delays the clocks of failing
capture registers within the clock limits. In R17 the trunk came out
whole, but two faults of the ECO showed: the latest delayed register
(2.642 ns) ended 0.15 ns later than the step's own estimate, which breaks
the skew limit, and the fanout buffers that the ECO's first repair adds
on unextracted nets are `sg13g2_buf_1` cells that now set the worst path.
The open items stand in `signoff/pending` with their figures, causes and
attempts.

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
R15 and R17 used eight threads, the default; the trials used three or
four, as their records give.
