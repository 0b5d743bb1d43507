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
area. R24 rebuilt the same placement to the figure (-0.451 ns, TNS
-20.654 ns at placement). The routed layout of R24 is
`runs/acic_layout.png`.

## Targets and results

The table below compares the specification's targets with the figures of
R24, the release build, and its sign-off run S20. R24 is `make signoff`
from a clean clone of commit bbc13f0 into an empty build folder, with no
override, at eight threads. Its views came out equal to the byte to those
committed from R23, whose stages it repeats. The runs are described in
`runs/` (R18 gives R22 to R24).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | sign-off run S20 |
| Timeslot cycles | at most 36,000 | 22,339 | sign-off run S20 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | sign-off run S20 |
| Line and branch coverage | 90% | 99.75% and 99.32% | sign-off run S20 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | sign-off run S20 |
| Lanes | 2 to 8, lowest that meets the bounds | 4 (two lanes: 3,278 burst cycles at commit 1705e0e) | R01 |
| Standard cells | planned about 31,000 as placed | 38,901 synthesized; 51,533 in the final database without fill (38,911 logic, 2,776 ties, 5,190 repair buffers of which 32 are the ECO's buffers on extracted misses and near limits, 3,648 clock-tree cells of which 115 are the ECO's late-clock buffers, 742 hold cells, 258 diodes, 8 scan output buffers) | R15, R24 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | R24 |
| Starting utilization | 53% within two points | 54.97%, final 61.96% | own check, R24 |
| Global-route overflow | none before detailed routing | 0 | R24 |
| Setup, func, slow / typ / fast | met | +0.033 / +1.785 / +2.452 ns | sign-off run S20 |
| Setup, shift, slow | met | +16.618 ns | sign-off run S20 |
| Hold, func, slow / typ / fast | met | +0.144 / +0.087 / +0.035 ns (shift the same) | sign-off run S20 |
| Clock insertion, slow / typ / fast | at most 2.7 ns | 2.551 / 1.625 / 1.102 ns (latest sink) | own check, R24 |
| Clock skew, slow / typ / fast | within 0.6 ns | 0.575 / 0.345 / 0.219 ns | own check, R24 |
| Hold buffers | under 8% of cell area | 1.26% (742 cells) | own check, R24 |
| Slew, capacitance and fanout | within limits | no pin over; worst capacitance 263.9 fF against 300 fF | sign-off run S20 |
| Antennas | none | none | sign-off run S20 |
| Routing and parasitics | no open, no unannotated net | none | sign-off run S20 |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | sign-off run S20 |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, R24 |
| LVS | clean | clean (SRAMs as black boxes) | sign-off run S20 |
| Static IR drop, VDD / VSS | within 3% | 0.100% / 0.092% | sign-off run S20 |
| Power at the workload | reported | 41.6 mW (typical corner) | sign-off run S20 |
| DC current density | within the technology LEF | within limits | own check, R24 |
| Equivalence with the synthesized netlist, gate-level simulation | pass | pass | sign-off run S20 |
| Final netlist against the RTL | pass | pass (110 of 25,124 compare points on random cycles) | sign-off run S20 |

## Status

The design is signed off: `make signoff` of R24 ends in SIGNOFF PASS
(sign-off run S20) with every own check passing, and the pending list is
empty. The release bars (run S21, `--release`) on the same build pass
as well. Release 1.0 is commit bbc13f0; `doc/release.rst` gives
what was run and what was not, and `doc/integration.rst` the figures that
the chip top needs, from R24. Sign-off reads the SRAMs as black boxes in
DRC and LVS and checks no metal density; an own check runs the kit's
deck on the burst SRAM stack with the SRAM layouts merged.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, verification, integration notes, release note |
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
R15 and R18 to R24 used eight threads, the default; the trials used three
or four, as their records give.
