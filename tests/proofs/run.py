#!/usr/bin/env python3
# ===========================================================================
# run.py  Equivalence proofs of the surviving mutants
# ===========================================================================
# python3 tests/proofs/run.py [--bad] [NAME ...]

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"
BUILD = ROOT / "build" / "proofs"
SECONDS = 900

# Mutants
# Each proof names the RTL files that its mutant copy is made from, the
# modules renamed in that copy, and the edit as (file, text, mutant text,
# non-equivalent text). The non-equivalent text is used with --bad.
PROOFS = {
    "burst_request": {
        "files": ["acic_burst_mem.sv"],
        "modules": ["acic_burst_mem"],
        "edit": ("acic_burst_mem.sv",
                 "  assign request       = estimator_req | detector_req | regen_req;\n",
                 "  assign request       = 1'b1;\n",
                 "  assign request       = 1'b0;\n"),
    },
    "cfar_decided": {
        "task": "prove",
        "files": ["acic_cfar.sv", "acic_estimator.sv"],
        "modules": ["acic_cfar", "acic_estimator"],
        "edit": ("acic_cfar.sv",
                 "        end else if (test_active && test_step == 5'd19) begin\n"
                 "            test_active <= 1'b0;\n"
                 "            decided     <= 1'b1;\n"
                 "        end\n",
                 "        end else begin\n"
                 "            if (test_active && test_step == 5'd19)\n"
                 "                test_active <= 1'b0;\n"
                 "            decided     <= 1'b1;\n"
                 "        end\n",
                 "        end else if (test_active && test_step == 5'd19) begin\n"
                 "            test_active <= 1'b0;\n"
                 "        end\n"),
    },
    "coef_capture": {
        "files": ["acic_sram_256x32.sv"],
        "modules": ["acic_sram_256x32"],
        "edit": ("acic_sram_256x32.sv",
                 "    read_pending <= enable & ~write;\n",
                 "    read_pending <= 1'b1 & ~write;\n",
                 "    read_pending <= 1'b0;\n"),
    },
}

parser = argparse.ArgumentParser(description="Prove each surviving mutant equivalent to the RTL.")
parser.add_argument("names", nargs="*", help="proofs to run, default all")
parser.add_argument("--bad", action="store_true", help="use the non-equivalent edit, so that every proof must fail")
arguments = parser.parse_args()
names = arguments.names or list(PROOFS)
if unknown := [name for name in names if name not in PROOFS]:
    sys.exit(f"proofs: no proof {' '.join(unknown)}")


# ---------------------------------------------------------------------------
# Mutant copy
# ---------------------------------------------------------------------------
# Every module of the copy gets the suffix _mutant, and so do its
# instances of the other renamed modules.
def mutant_copy(proof, bad):
    file, text, mutant, wrong = proof["edit"]
    parts = []
    for name in proof["files"]:
        source = (ROOT / "rtl" / name).read_text()
        if name == file:
            if source.count(text) != 1:
                sys.exit(f"proofs: the mutated text occurs {source.count(text)} times in rtl/{name}, not once")
            source = source.replace(text, wrong if bad else mutant)
        for module in proof["modules"]:
            for pattern in (f"module {module} ", f"    {module} u_"):
                source = source.replace(pattern, pattern.replace(module, f"{module}_mutant"))
        parts.append(source)
    copy = "".join(parts)
    if missing := [module for module in proof["modules"] if f"module {module}_mutant " not in copy]:
        sys.exit(f"proofs: module {' '.join(missing)} not renamed in the mutant copy")
    return copy


# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------
# Only SBY's PASS counts. FAIL, UNKNOWN, a time-out or an error is a miss.
results = []
for name in names:
    work = BUILD / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "mutant.sv").write_text(mutant_copy(PROOFS[name], arguments.bad))

    started = time.monotonic()
    try:
        task = [PROOFS[name]["task"]] if "task" in PROOFS[name] else []
        run = subprocess.run(["sby", "-f", "-d", str(work / "sby"), f"{name}.sby", *task], cwd=HERE,
                             capture_output=True, text=True, timeout=SECONDS)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + f"\nproofs: time-out after {SECONDS} s\n"
    seconds = time.monotonic() - started
    (work / "sby.log").write_text(output)

    status = work / "sby" / "status"
    verdict = status.read_text().split()[0] if status.is_file() else "ERROR"
    if "time-out after" in output:
        verdict = "TIMEOUT"
    failed = [line.split("summary:", 1)[1].strip() for line in output.splitlines() if "failed assertion" in line]
    results.append((name, verdict, seconds, failed[0] if failed else ""))

print(f"{'proof':<16}{'status':<9}{'seconds':>8}  note")
for name, verdict, seconds, note in results:
    print(f"{name:<16}{verdict:<9}{seconds:>8.0f}  {note}")

sys.stdout.flush()
missed = [name for name, verdict, *_ in results if verdict != "PASS"]
if missed:
    sys.exit(f"proofs: FAIL, not proved: {' '.join(missed)}")
print(f"proofs: pass, {len(results)} mutants proved equivalent")
