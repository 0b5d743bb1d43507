# AMCHUR-ACIC

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. It estimates the desired and the
interfering channel of every normal burst from the training sequence, tests
for an interferer with a cell-averaging CFAR detector, cancels the
interferer with a joint 16-state trellis and decodes the cleaned burst with
a second trellis. The block is hardened as one flat IHP SG13G2 level named
`acic` at 137 MHz, with eight SRAM macros.

![Placed acic by unit](runs/acic_placement.png)

The picture shows the placement of R15, drawn from its database by
`scripts/placement_picture.py` with the cells coloured by unit: the burst
SRAM stack on the west with its three channel fences, the coefficient
SRAM on the north edge, the survivor SRAM on the south edge, and the
register file and ACS lanes in their region at the centre of the logic
area. R20 rebuilt the same placement to the figure (-0.451 ns, TNS
-20.654 ns at placement). The routed layout of R20 is
`runs/acic_layout.png`.

## Targets and results

The table below compares the specification's targets with the figures of
R20 and its sign-off run S16, with no override, at eight threads. R20 is
`make signoff` from a clean clone of commit 9229b68 into an empty build
folder. Its views came out equal to the byte to those committed from
R19, and sign-off run S15 (slack and electrical checks with `--record`)
renewed the recorded slack. The clone was then brought to commit 787964f,
which adds S15's recorded figures and the pending list and takes out the
ECO change of commit 9502c0c, so that every input of the build is the
same by content as at 9229b68; there `make signoff` ran the views again
and then sign-off run S16 and the own checks. The runs are described in
`runs/` (R17 gives R20 and R21).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | sign-off run S16 |
| Timeslot cycles | at most 36,000 | 22,339 | sign-off run S16 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | sign-off run S16 |
| Line and branch coverage | 90% | 99.75% and 99.32% | sign-off run S16 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | sign-off run S16 |
| Lanes | 2 to 8, lowest that meets the bounds | 4 (two lanes: 3,278 burst cycles at commit 1705e0e) | R01 |
| Standard cells | planned about 31,000 as placed | 38,901 synthesized; 51,493 in the final database without fill (38,911 logic, 2,776 ties, 5,167 repair buffers of which 9 are the ECO's buffers on extracted misses, 3,648 clock-tree cells of which 115 are the ECO's late-clock buffers, 742 hold cells, 241 diodes, 8 scan output buffers) | R15, R20 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | R20 |
| Starting utilization | 53% within two points | 54.97%, final 61.94% | own check, R20 |
| Global-route overflow | none before detailed routing | 0 | R15 (G15) |
| Setup, func, slow / typ / fast | met | +0.034 / +1.800 / +2.462 ns | sign-off run S16 |
| Setup, shift, slow | met | +16.644 ns | sign-off run S16 |
| Hold, func, slow / typ / fast | met | +0.149 / +0.090 / +0.036 ns (shift the same) | sign-off run S16 |
| Clock insertion, slow / typ / fast | at most 2.7 ns | 2.556 / 1.635 / 1.100 ns (latest sink) | own check, R20 |
| Clock skew, slow / typ / fast | within 0.6 ns | 0.580 / 0.352 / 0.215 ns | own check, R20 |
| Hold buffers | under 8% of cell area | 1.26% (742 cells) | own check, R20 |
| Slew, capacitance and fanout | within limits | 1 pin over capacitance (_30006_/Y, 305.6 fF against 300 fF, slow corner, both modes); slew and fanout met; on the pending list | sign-off run S16 |
| Antennas | none | none | sign-off run S16 |
| Routing and parasitics | no open, no unannotated net | none | sign-off run S16 |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | sign-off run S16 |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, R20 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off run S16 |
| Static IR drop, VDD / VSS | within 3% | 0.100% / 0.092% | sign-off run S16 |
| Power at the workload | reported | 41.6 mW (typical corner) | sign-off run S16 |
| DC current density | within the technology LEF | within limits | own check, R20 |
| Equivalence with the synthesized netlist, gate-level simulation | pass | pass | sign-off run S16 |
| Final netlist against the RTL | pass | pass (110 of 25,124 compare points on random cycles) | sign-off run S16 |

## Status

The design is not signed off. `make signoff` of R20 (sign-off run S16)
ends in SIGNOFF OPEN: every check passes but the electrical one, whose only
miss, one pin 1.9% over its capacitance limit, stands in
`signoff/pending` with its figure, cause and attempts. Every own check
passes. The release bars (run S17, `--release`) fail on the same pin,
since a release allows no open item. The margin attempt of commit 9502c0c
(R21) stopped with a segmentation fault in the ECO and was taken out; the
same round, run alone from the first round's database, routed without a
fault, so the next step is to run the second round in a session of its
own. The integration notes still carry R17's tables.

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
R15 and R18 to R21 used eight threads, the default; the trials used three
or four, as their records give.
