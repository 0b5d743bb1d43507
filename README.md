# AMCHUR-ACIC

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. It estimates the desired and the
interfering channel of every normal burst from the training sequence, tests
for an interferer with a cell-averaging CFAR detector, cancels the
interferer with a joint 16-state trellis and decodes the cleaned burst with
a second trellis. The block is hardened as one flat IHP SG13G2 level named
`acic` at 137 MHz, with eight SRAM macros. Release 1.1 adds the count of
weak decisions to the quality word, as a functional ECO on release 1.0's
routed database. Release 1.2 has release 1.1's function and signs off on
the kit's current standard-cell Liberty, as a timing ECO on release 1.1's
routed database.

![Final layout of release 1.2 by unit](runs/acic_layout_units_1_2.png)

The picture shows the final layout of release 1.2, the signed-off
release, drawn by `scripts/placement_picture.py` from the database of
build R32 at commit 1711c4c. Standard cells are coloured by top-level
unit, and synthesized gates take the unit of their nearest named
neighbour. The eight SRAM macros are outlined and named, and the routed
trunks of `clk` (red) and `cfg_clk` (black) run from the clock pins at the
south-west corner. No signal wiring is drawn. The burst SRAM stack lies
on the west with its three channels between the pairs, the coefficient
SRAM on the north edge and the survivor SRAM on the south edge.

Release 2.0 implements release 1.2's function again with a clock tree
planned for power (specification, section 9.1). Its build F15 (runs R40
and R42, run records R32 and R33) draws 32.93 mW against release 1.2's
42.40 mW, with +0.065 ns of setup at the slow corner, +0.051 ns of hold
at the fast corner and 914,242 um2 of cells, and keeps every burst SRAM
capture register within 43.4 um of its pin. `make signoff` R43 signs it
off under the release bars (S48). Its timing rounds put a buffer after a
cell on a failing path that has no larger size and drives a long wire:
F14, the build before that step, missed setup by 7.2 ps from
`s_axis_tvalid` to a clock gate's enable through such a cell. Run records
R27 to R29 and R31 to R33 give the tree's measurement, its trials and the
builds, and `runs/acic_layout_units_2_0.png` the final layout of F15.

## Targets and results

The table below compares the specification's targets with the figures of
release 1.2, from run R32 and its sign-off run S33. R32 is a clean clone
of main on a machine with empty build folders, built by `make` at eight
threads with no override; S33 is its `make signoff` at commit 1711c4c,
which signs release 1.2 off with the release bars and runs its own
checks (run record R26 gives how the clone was brought to that commit).
Releases 1.0 and 1.1 (`doc/release.rst`, `doc/release_1_1.rst`) signed
off on the flow platform's copy of the cell Liberty, revision 0.1.3, and
release 1.2 on the kit's, revision 0.1.4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | S33 |
| Timeslot cycles | at most 36,000 | 22,339 | S33 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | S33 |
| Line and branch coverage | 90% | 99.76% and 99.33% | S33 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | S33 |
| Lanes | 2 to 8, lowest that meets the bounds | 4; at two lanes the burst takes 3,284 cycles, at eight 1,500 | lane runs L8 and L10 |
| Standard cells | planned about 31,000 as placed | 38,703 synthesized (38,683 without buffers and ties); 51,254 placed in the final database | S33 |
| Size of the change | goals 5,777 added, 192 moved, 12,259 nets rerouted | 4,083 added, 4,416 removed, 143 resized, 95 moved, 9,981 nets rerouted | S33 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | S33 |
| Starting utilization | 53% within two points | 54.97%, final 61.86% | own check, S33 |
| Setup, func, slow / typ / fast | met | +0.034 / +1.710 / +2.383 ns | S33 |
| Setup, shift, slow / typ / fast | met | +16.518 / +17.710 / +18.383 ns | S33 |
| Hold, func, slow / typ / fast | met | +0.158 / +0.087 / +0.041 ns (shift the same) | S33 |
| Clock insertion, slow / typ / fast | at most 2.7 ns | 2.558 / 1.632 / 1.125 ns (latest sink) | own check, S33 |
| Clock skew, slow / typ / fast | within 0.6 ns | 0.572 / 0.345 / 0.235 ns | own check, S33 |
| Hold buffers | under 8% of cell area | 1.32% (775 cells) | own check, S33 |
| Slew, capacitance and fanout | within limits | no pin over; worst capacitance 264.5 fF against 300 fF | S33 |
| Antennas | none | none | S33 |
| Routing and parasitics | no open, no unannotated net | none | S33 |
| DRC | clean | clean (SRAMs as black boxes, density not checked, the kit's extra rules left out by the release bars) | S33 |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, S33 |
| LVS | clean | clean (SRAMs as black boxes) | S33 |
| Static IR drop, VDD / VSS | within 3% | 0.1025% / 0.092% | S33 |
| Power at the workload | reported | 42.4 mW (typical corner) | S33 |
| DC current density | within the technology LEF | within limits (634,304 segments) | own check, S33 |
| Final netlist against the synthesized RTL of release 1.2 | proved equal | 7,670 of 7,670 registers and 84 of 84 outputs proved | S33 |
| Final netlist against the RTL | pass | pass (40 of 25,235 compare points on random cycles) | S33 |
| Layout kept from release 1.1 | ports, pins, outline, placement, clock tree | kept, but for the cells listed in `signoff/acic_rel12_frozen.toml` | S33 |

## Status

Releases 1.0, 1.1, 1.2 and 2.0 are signed off. Release 1.2 is commit 1711c4c.
The commits after it change documents, run records, own scripts, views,
the Makefile and
release 2.0's flow, whose steps are gated to release 2.0. R40 and R41
rebuilt releases 1.0 to 1.2 with them from empty build folders, and
`scripts/release_hashes.sh` found all three equal to the byte to their
release builds (run record R32). R42 ran release 1.2's timing rounds,
finish and views again with the drive step of commit 09e6376, which runs
in release 2.0 alone, and `scripts/release_hashes.sh` found them equal
to the byte too (run record R33). `make
signoff` of R32 at commit 1711c4c found releases 1.0 and 1.1 equal to their
release build R26 to the byte, wrote release 1.2's frozen exceptions
from the build and found them equal to the committed ones, and gave
SIGNOFF PASS on `signoff/acic_rel12.toml` under the release bars (S33:
31 passed; lock, levels and faults not applicable, since the clone has
no lock folder beside it, no macro is a hardened block and no fault run
is listed), with every own check passing. Release 2.0's build F15 is
signed off under the release bars by `make signoff` R43 at commit
e413ee3 (S48), with every own check passing (run record R33); the
integration notes give release 1.2's figures, and release 2.0's stand
in run records R32 and R33. Nothing is pending: `signoff/pending` is
gone.
`doc/release_1_2.rst` gives what was run and what was not, and
`doc/integration.rst` the figures that the chip top needs, from R32 and
S33. Sign-off reads the SRAMs as black boxes in DRC and LVS and checks no
metal density; an own check runs the kit's deck on the burst SRAM stack
with the SRAM layouts merged. `make proofs` fails, because the proof of
the CFAR `decided` mutant is undecided (AMCHUR-ACIC verification notes,
section 3).

Release 1.2 was built twice at eight threads in two build folders side
by side (E35 and E36), and every database, change report and view was
equal to the byte. Its function stage had not repeated before; the
cause, lists sorted by handles that spell memory addresses, is fixed
(run record R26). The margin left is thin: 34 ps of setup at the slow
corner and 41 ps of hold at the fast corner.

`make signoff` builds releases 1.0 to 1.2 and release 2.0 from the
checkout side by side, each to GDS and views (release 1.2's final
database is also the start of release 2.0's frozen pins and outline), and
then signs off each release whose figures `runs/signoff.csv` records, on
its own configuration and with its own checks: releases 1.0 and 1.1 as
R26 did, release 1.2 and release 2.0 with the release bars. A build that
fails stops no other; its release then fails its sign-off on the missing
files. The run ends with the four verdicts and every own check that
failed (also in `build/signoff_summary.txt`), and exits with an error
unless all four give SIGNOFF PASS and every own check passes.
R43, `make signoff` at commit e413ee3 in the build folders of R40,
which started from empty ones, and R42, which ran release 2.0's timing
rounds and release 1.2's timing stage again (run record R33), gave
SIGNOFF PASS on all four releases (S45 to S48), every own check of the
four passed, and it exited with status 0. R44 built release 2.0 again
from an empty folder in a clean clone of commit 53bbbfd and found F15's
final database, netlist, DEF, scan chains and views equal to the byte.
`make releases` compares releases 1.0, 1.1 and 1.2 to the
byte with the files of their release builds, R26 for 1.0 and 1.1 and R32
for 1.2 (`views/release_1_0.sha256` and the `release.sha256` files of
`views/release_1_1/` and `views/release_1_2/`, written and checked by
`scripts/release_hashes.sh`; the GDS and SPEF files carry their date and
are left out), and writes release 1.2's frozen exceptions from its change
reports and fails unless they equal the committed ones. R34 ran it on a
machine whose build folders were empty and found all three releases
equal to the byte (run record R31).
`make signoff-1.2` signs release 1.2 off as S33 did, and
`make signoff-1.0-1.1` releases 1.0 and 1.1 as R26 did.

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
| `views/` | LEF abstract and Liberty views of release 1.0, written by `make views`, of release 1.1 in `views/release_1_1/`, written by `make eco-views`, of release 1.2 in `views/release_1_2/`, written by `make rel12-views`, and of release 2.0's build F15 in `views/release_2_0/`, written by `make rel20-views`; the byte lists of releases 1.0 to 1.2, which `make releases` checks, and of F15 |
| `eco/` | Release 1.1's change and release 1.2's second patch, the squares' rebuild globs, and the design descriptions of releases 1.1, 1.2 and 2.0 |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys (for the mutant proofs),
`patch`, Python 3 with NumPy and pytest, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs, is

    make ci

It runs the Makefile check (`make makefile-check`: no variable is read
before it is set), the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutant checks, the benches of releases 1.1, 1.2 and 2.0 on
their patched copies, the bench at two and eight lanes (`make lanes`), the
two decided mutant proofs, release 2.0's flow through placement with the
floorplan and scan check, and the sign-off command's early run on its
placed database. `make signoff` and `make releases` are given in the
section above. `make proofs` runs all three mutant proofs and fails, because the
CFAR proof is undecided. The stages
are also targets of their own (`synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `eco`, `finish`, `views`, for release 1.1
`eco-source`, `eco-synth`, `eco-function`, `eco-final`, `eco-views`, and
for release 1.2 `rel12-source`, `rel12-synth`, `rel12-function`,
`rel12-timing`, `rel12-final`, `rel12-views`, and `rel12-frozen`, which
writes the frozen exceptions from the change reports, and for release 2.0
`rel20-source`, `rel20-synth`, `rel20-place`, `rel20-cts`,
`rel20-global-route`, `rel20-route`, `rel20-final` and `rel20-views`, which
run the base stages with `FLOW_RELEASE=2.0` in `build/acic_rel20`), each
rerun when the
content of its inputs changes. `ROUTE_SETUP_REPAIR=0`,
`ROUTE_ALLOW_OVERFLOW=1` and `ECO_SKIP=1` leave out setup repair at global
route, the overflow gate and the ECO for a trial, and a run that uses them
says so; no run whose figures stand in the table above uses any of them.
The own checks run beside the sign-off command, except the current-density
check, which reads the command's IR results and follows it.
The scripts and settings of every stage up to release 1.0's final
database are those of release 1.0, so `make` rebuilds that database to
the byte.
R15, R18 to R26 and R32 used eight threads, the default; the trials used
three or four, as their records give.
