# AMCHUR-ACIC

AMCHUR-ACIC is the adjacent-cell interference canceller of a 12-carrier
GSM/EDGE base-station receive chip. It estimates the desired and the
interfering channel of every normal burst from the training sequence, tests
for an interferer with a cell-averaging CFAR detector, cancels the
interferer with a joint 16-state trellis and decodes the cleaned burst with
a second trellis. The block is hardened as one flat IHP SG13G2 level named
`acic` at 137 MHz, with eight SRAM macros. Release 1.1 adds the count of
weak decisions to the quality word, as a functional ECO on release 1.0's
routed database.

![Placed acic by unit](runs/acic_placement.png)

The picture shows the placement of R15, drawn from its database by
`scripts/placement_picture.py` with the cells coloured by unit: the burst
SRAM stack on the west with its three channel fences, the coefficient
SRAM on the north edge, the survivor SRAM on the south edge, and the
register file and ACS lanes in their region at the centre of the logic
area. R24 and R26 rebuilt the same placement to the figure (-0.451 ns,
TNS -20.654 ns at placement). The routed layout of release 1.1 (R26) is
`runs/acic_layout.png`.

## Targets and results

The table below compares the specification's targets with the figures of
release 1.1, from run R26 and its sign-off run S25. R26 is `make signoff`
at eight threads in a clean clone, with no override. Its release 1.0
stages were built by `make views` in that clone at commit 9409210, whose
inputs for them equal the release commit's, and equal R24's and R25's
to the byte. The clone was then brought to the release commit for
`make signoff`. Release 1.0's own figures (R24, S20) are the same
wherever the table does not give both. The runs are described in `runs/`
(R18 gives R22 to R24, R21 gives R25 and R26).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst cycles, four lanes | at most 3,000 | 2,094 | S25 |
| Timeslot cycles | at most 36,000 | 22,339 | S25 |
| Bit-exact against the model | all runs | 9 of 9 runs pass | S25 |
| Line and branch coverage | 90% | 99.76% and 99.32% | S25 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | S25 |
| Lanes | 2 to 8, lowest that meets the bounds | 4; at two lanes the burst takes 3,284 cycles, at eight 1,500 | R01, lane runs L2 and L3 |
| Standard cells | planned about 31,000 as placed | 38,989 synthesized (38,901 in release 1.0); 51,576 in the final database without fill (51,533 in release 1.0) | R26, R24 |
| Size of the change | goals 81 added, 0 moved, 217 nets rerouted | 55 added, 14 removed, 0 resized, 0 moved, 162 nets rerouted | S25 |
| Outline | 3:2, frozen 2007.36 x 1338.12 um | 2007.36 x 1338.12 um, core 1984.32 x 1315.44 um | R26 |
| Starting utilization | 53% within two points | 54.97%, final 62.00% | own check, R26 |
| Global-route overflow | none before detailed routing | 0 | R26 |
| Setup, func, slow / typ / fast | met | +0.033 / +1.784 / +2.451 ns | S25 |
| Setup, shift, slow | met | +16.617 ns | S25 |
| Hold, func, slow / typ / fast | met | +0.145 / +0.087 / +0.035 ns (shift the same) | S25 |
| Clock insertion, slow / typ / fast | at most 2.7 ns | 2.551 / 1.625 / 1.120 ns (latest sink) | own check, R26 |
| Clock skew, slow / typ / fast | within 0.6 ns | 0.575 / 0.345 / 0.220 ns | own check, R26 |
| Hold buffers | under 8% of cell area | 1.26% (743 cells) | own check, R26 |
| Slew, capacitance and fanout | within limits | no pin over; worst capacitance 263.9 fF against 300 fF | S25 |
| Antennas | none | none | S25 |
| Routing and parasitics | no open, no unannotated net | none | S25 |
| DRC | clean | clean (SRAMs as black boxes, density not checked) | S25 |
| Merged SRAM stack DRC | clean | clean at the stack (16 markers inside the SRAMs, as in the kit layout alone) | own check, R26 |
| LVS | clean | clean (SRAMs as black boxes) | S25 |
| Static IR drop, VDD / VSS | within 3% | 0.100% / 0.092% | S25 |
| Power at the workload | reported | 41.6 mW (typical corner) | S25 |
| DC current density | within the technology LEF | within limits | own check, R26 |
| Equivalence with the synthesized patched RTL, gate-level simulation | pass | pass | S25 |
| Layout kept from release 1.0 | ports, pins, outline, placement, clock tree | kept, but for the 14 removed gates and 14 added flops | S25 |
| Final netlist against the RTL | pass | pass (113 of 25,166 compare points on random cycles) | S25 |

## Status

Releases 1.0 and 1.1 are signed off. `make signoff` of R26, at commit
8cda0a0 where that target signed off both releases, ended in SIGNOFF PASS
for release 1.0 (S24) and release 1.1 (S25), with every own check of both
passing, and the pending list is empty. The release bars on release 1.1's
configuration (S26, `--release`) pass as well; S26 ran on F1, whose final
database equals R26's to the byte. Release 1.1 is commit 8cda0a0, and
release 1.0 is commit bbc13f0. `doc/release_1_1.rst` and `doc/release.rst`
give what was run and what was not, and `doc/integration.rst` the figures
that the chip top needs, from R26. Sign-off reads the SRAMs as black boxes
in DRC and LVS and checks no metal density; an own check runs the kit's
deck on the burst SRAM stack with the SRAM layouts merged. `make proofs`
fails, because the proof of the CFAR `decided` mutant is undecided after
600 s and holds only to 200 cycles (AMCHUR-ACIC verification notes,
section 3).

## Release 1.2, in progress

From release 1.2 on, the block signs off on the kit's current
standard-cell Liberty (`sg13g2_stdcell` revision 0.1.4) at every corner,
with the kit's SRAM views, as `signoff/acic_rel12.limits.toml` sets.
Releases 1.0 and 1.1 were signed off on the flow platform's copy of the
cell Liberty, revision 0.1.3. Release 1.2 is not released yet: its build
from a clean checkout and its `--release` run are still to be made.

- **Measured:** on release 1.1's final database, the sign-off command
  (S27) reads -0.245 ns of setup at the slow corner, with 17 failing
  endpoints (TNS -1.351 ns) and fast hold at +0.002 ns (run record R22:
  8 of logic depth, 6 of drive or wire, 3 of clock).
- **Change:** `eco/branch_depth.patch` registers the energy step's tap
  one cycle ahead, sums the squares as rows, and registers each dot's
  sample as radix-4 Booth digits. The bench passes bit-exact on it with
  release 1.1's cycle counts, and `make arith` compares the patch's
  arithmetic with the multiply operator for every input.
- **ECO:** `flow/eco_function.tcl` copies the patch's cones into release
  1.1's database and takes out chains of buffers that the resizer
  strings in series; `flow/eco_timing.tcl` sizes cells, delays capture
  clocks, gives registers that launch failing paths an earlier clock from
  higher up their branch of the tree, and mends hold, in two rounds timed
  as sign-off times it. Run record R25 gives the causes and the runs.
- **Build E34** (by hand at eight threads from copies of the committed
  scripts, on the function stage of E32): setup +0.027 / +1.711 /
  +2.385 ns and hold +0.158 / +0.087 / +0.041 ns at slow / typical /
  fast in `func`, setup +16.525 / +17.711 / +18.385 ns in `shift`
  (probe T6). Clock insertion 2.555 / 1.629 / 1.123 ns and skew 0.572 /
  0.345 / 0.235 ns (own check). 4,080 cells added, 4,416 removed, 128
  resized, 84 moved and 9,951 nets rerouted (S30). Every own check of
  `make check-layout-rel12` passed. `runs/acic_layout_1_2.png` is E34's
  routed layout, drawn by `scripts/layout_picture.py`.
- **Sign-off S30** on E34 passed 30 checks, among them slack, clocks,
  equivalence, RTL, DRC, LVS, IR and the rebuilt views, and failed the
  frozen check on one start cell that the function stage had resized and
  moved without listing it; the stage now lists such cells. **S31**, the
  whole run again with that cell listed and no override, ended in
  SIGNOFF PASS (32 passed; levels and faults not applicable), on E34 in
  the build folder, not yet on a clean-checkout build.
- **Left:** `make signoff` from a clean checkout with release 1.2 in it,
  the `--release` run, release note 1.2 and the integration figures.
  Release 1.2's function stage does not repeat to the byte at eight
  threads (three runs, three databases; R25, section 5), so `make` alone
  would build a release 1.2 that differs from E34.

R27, a clean clone built at commits 6f1f517 and b589cad, and R31, a clean
clone of commit dc46e4d, rebuilt releases 1.0 and 1.1 equal to R26 to the
byte (run records R23, section 6, and R25, section 7).

`make signoff` now builds all three releases. It compares releases 1.0
and 1.1 to the byte with the files of their release build R26
(`views/release_1_0.sha256`, `views/release_1_1/release.sha256`, written
and checked by `scripts/release_hashes.sh`; the GDS and SPEF files carry
their date and are left out), signs off release 1.2 in full and runs its
own checks. Until release 1.2 closes, it ends with an error.
`make signoff-1.0-1.1` runs the sign-off of releases 1.0 and 1.1 on their
own configurations, as R26 did.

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
| `views/` | LEF abstract and Liberty views of release 1.0, written by `make views`, and of release 1.1 in `views/release_1_1/`, written by `make eco-views`; the byte lists of releases 1.0 and 1.1 |
| `eco/` | Release 1.1's change and release 1.2's second patch, the squares' rebuild globs, and the design descriptions of both releases |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, SymbiYosys (for the mutant proofs),
`patch`, Python 3 with NumPy and pytest, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs, is

    make ci

It runs the model's unit tests, the sign-off command's lock, design, bench,
coverage and mutant checks, release 1.1's and release 1.2's benches on
their patched copies, the
bench at two and eight lanes (`make lanes`), the two decided mutant
proofs, the flow through placement with the floorplan and scan check, and
the sign-off command's early run on the placed database. `make signoff`
builds release 1.0 to GDS and its views, release 1.1's ECO on its final
database and its views, and release 1.2's ECO on release 1.1's, as the
section above gives. `make proofs` runs all three mutant proofs and fails, because the
CFAR proof is undecided. The stages
are also targets of their own (`synth`, `floorplan`, `pdn`, `place`, `cts`,
`global-route`, `route`, `eco`, `finish`, `views`, for release 1.1
`eco-source`, `eco-synth`, `eco-function`, `eco-final`, `eco-views`, and
for release 1.2 `rel12-source`, `rel12-synth`, `rel12-function`,
`rel12-timing`, `rel12-final`, `rel12-views`), each rerun when the
content of its inputs changes. `ROUTE_SETUP_REPAIR=0`,
`ROUTE_ALLOW_OVERFLOW=1` and `ECO_SKIP=1` leave out setup repair at global
route, the overflow gate and the ECO for a trial, and a run that uses them
says so; no run whose figures stand in the table above uses any of them.
The own checks run beside the sign-off command, except the current-density
check, which reads the command's IR results and follows it.
The scripts and settings of every stage up to release 1.0's final
database are those of release 1.0, so `make` rebuilds that database to
the byte.
R15 and R18 to R26 used eight threads, the default; the trials used three
or four, as their records give.
