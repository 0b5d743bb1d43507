#!/usr/bin/env python3
# ===========================================================================
# run.py  Testbench runs at another lane count
# ===========================================================================
# python3 tests/lanes/run.py LANES [--patch FILE] [--runs NAME ...]

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "lanes"
THREADS = 4
RUN_SECONDS = 300

# Expected misses
# The bench's burst bound of 3,000 cycles is the specification's for four
# lanes. At two lanes every run that measures bursts must fail on that
# bound and on nothing else.
BURST_BOUND = r"output burst \d+ took \d+ cycles from its start of processing, bound 3000"
MISSES = {
    (2, name): [BURST_BOUND]
    for name in ["workload", "fast_input", "silence", "malformed", "reconfigure", "mask_change"]
}

# ---------------------------------------------------------------------------
# Arguments and sources
# ---------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Build and run the testbench with another LANES.")
parser.add_argument("lanes", type=int, choices=[2, 4, 8])
parser.add_argument("--patch", help="patch applied to a scratch copy of the RTL (patch -p1, from the project's root)")
parser.add_argument("--runs", nargs="+", help="runs by test name, default every run of design.json")
arguments = parser.parse_args()

if "PDK_ROOT" not in os.environ:
    sys.exit("lanes: PDK_ROOT is not set, so the kit's SRAM models are unknown")
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

design = json.loads((ROOT / "design.json").read_text())
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]
names = [re.fullmatch(r"\+test=(\w+)", entry).group(1) for entry in bench["plusargs"]]
runs = arguments.runs or names
if unknown := sorted(set(runs) - set(names)):
    sys.exit(f"lanes: no run {' '.join(unknown)} in design.json")

work = BUILD / (f"{arguments.lanes}_patched" if arguments.patch else f"{arguments.lanes}")
if work.exists():
    shutil.rmtree(work)
rtl = work / "rtl"
shutil.copytree(ROOT / "rtl", rtl)

if arguments.patch:
    applied = subprocess.run(["patch", "-p1", "-d", str(work), "-i", str(Path(arguments.patch).resolve())],
                             capture_output=True, text=True)
    if applied.returncode:
        print(applied.stdout, applied.stderr)
        sys.exit(f"lanes: {arguments.patch} does not apply")

# The bench sets no parameter of acic, so the default is changed in the copy
top = rtl / "acic.sv"
text, count = re.subn(r"parameter int LANES = \d+", f"parameter int LANES = {arguments.lanes}", top.read_text())
if count != 1:
    sys.exit(f"lanes: {count} LANES parameters found in acic.sv, expected one")
top.write_text(text)

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
models = [kit / f"{name}.v" for name in design["macros"]] + [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
gates = work / "clock_gates.v"
gates.write_text(cell_models.CLOCK_GATES)
if missing := [str(path) for path in models if not path.is_file()]:
    sys.exit(f"lanes: missing kit models {' '.join(missing)}")

sources = [rtl / Path(name).name for name in design["files"]]
command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", bench["timescale"],
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
           "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
           *map(str, models), str(gates), *map(str, sources), *(str(ROOT / name) for name in bench["files"])]
started = time.monotonic()
built = subprocess.run(command, capture_output=True, text=True)
(work / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
if built.returncode:
    print(built.stdout[-3000:], built.stderr[-3000:])
    sys.exit(f"lanes: the bench did not build at {arguments.lanes} lanes, see {work / 'build.log'}")
print(f"lanes: built at {arguments.lanes} lanes in {time.monotonic() - started:.0f} s")

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# An expected miss passes only if the bench printed all its failures and
# each one is of a listed kind.
def judge(name, output, returncode):
    verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
    failures = re.findall(r"^BENCH FAIL cycle \d+: (.*)$", output, re.M)
    total = re.findall(r"^BENCH FAIL (\d+) errors$", output, re.M)
    errors = re.findall(r"^(%Error.*|.*Assertion failed.*)$", output, re.M)
    passed = bool(verdicts) and verdicts[-1] == "PASS" and not failures and not total and not errors
    allowed = MISSES.get((arguments.lanes, name))

    if returncode:
        return "fail", f"exit code {returncode}"
    if allowed is None:
        if passed:
            return "pass", ""
        first = (failures + errors + ["no BENCH PASS line"])[0]
        return "fail", first
    if passed:
        return "fail", "passed, but listed as an expected miss"
    if errors or len(total) != 1 or int(total[0]) != len(failures):
        return "fail", "not every failure of the expected miss was printed"
    other = [line for line in failures if not any(re.fullmatch(pattern, line) for pattern in allowed)]
    if other:
        return "fail", other[0]
    return "miss", f"{len(failures)} bound failures, as listed"


results = []
for name in runs:
    started = time.monotonic()
    try:
        run = subprocess.run([str(work / "obj" / "bench"), f"+test={name}", f"+period_ns={period_ns}"],
                             cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output, returncode = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired:
        output, returncode = "", "time-out"
    seconds = time.monotonic() - started
    (work / f"{name}.log").write_text(output)
    verdict, reason = judge(name, output, returncode)
    figures = dict(re.findall(r"^FIGURE (burst_cycles|timeslot_cycles) (\d+)$", output, re.M))
    results.append((name, verdict, reason, figures, seconds))

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
print(f"{'run':<14}{'result':<8}{'burst':>7}{'timeslot':>10}{'seconds':>9}  note")
for name, verdict, reason, figures, seconds in results:
    print(f"{name:<14}{verdict:<8}{figures.get('burst_cycles', '-'):>7}{figures.get('timeslot_cycles', '-'):>10}"
          f"{seconds:>9.1f}  {reason}")

sys.stdout.flush()
failed = [name for name, verdict, *_ in results if verdict == "fail"]
if failed:
    sys.exit(f"lanes: FAIL at {arguments.lanes} lanes, runs {' '.join(failed)}")
print(f"lanes: pass at {arguments.lanes} lanes, {len(results)} runs as expected")
