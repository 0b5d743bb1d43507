#!/usr/bin/env python3
# ===========================================================================
# run.py  Exhaustive check of release 1.2's arithmetic functions
# ===========================================================================
# python3 tests/arith/run.py SOURCE [--mutate]
#
# SOURCE is the branch unit of release 1.2's patched copy of the sources
# (build/acic_rel12/source/rtl/acic_branch.sv). The functions that the
# second patch writes in place of the multiply operator are taken from it
# as they stand and compared, for every input, with that operator:
#   square12          m * m, for all 4,096 12-bit m
#   booth_digits and  $signed(s) * $signed(t) modulo 2^22, for all 10-bit
#   digits_multiply   s and all 12-bit t (4,194,304 pairs)
# The run fails on any mismatch, and on a source without these functions.
# --mutate takes the sign flag out of the second digit's row, and the run
# must then fail: the Makefile target runs both and checks both outcomes.
# Only the functions are checked here, not the slices and pairings at their
# call sites: a copy that swaps the real and imaginary digits still passes.
# The bench of release 1.2 and the sign-off equivalence check cover those.

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "arith"

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--mutate", action="store_true")
arguments = parser.parse_args()

text = Path(arguments.source).read_text()
functions = []
for name in ("square12", "booth_digits", "digits_multiply"):
    found = re.findall(r"^ *function automatic [^\n]*\b%s\(.*?^ *endfunction\n" % name, text, re.S | re.M)
    if len(found) != 1:
        sys.exit(f"arith: {len(found)} definitions of {name} in {arguments.source}, expected one")
    functions.append(found[0])

if arguments.mutate:
    mutated, count = re.subn(r"\^ \{22\{digits\[3\*k \+ 2\]\}\}", "^ {22{digits[3*k + 2] & (k != 1)}}", functions[2])
    if count != 1:
        sys.exit("arith: the mutation found no place in digits_multiply")
    functions[2] = mutated

bench = "module arith_check;\n" + "".join(functions) + """
    initial begin
        longint errors = 0;
        longint checked = 0;
        for (int m = 0; m < 4096; m++) begin
            checked++;
            if (square12(12'(m)) !== 24'(m * m)) begin
                errors++;
                if (errors <= 5) $display("MISMATCH square12 m=%0d", m);
            end
        end
        for (int s = 0; s < 1024; s++)
            for (int t = 0; t < 4096; t++) begin
                checked++;
                if (digits_multiply(booth_digits(10'(s)), 12'(t)) !== 22'($signed(10'(s)) * $signed(12'(t)))) begin
                    errors++;
                    if (errors <= 5) $display("MISMATCH multiply s=%0d t=%0d", s, t);
                end
            end
        $display("ARITH checked=%0d errors=%0d", checked, errors);
        $finish;
    end
endmodule
"""
work = BUILD / ("mutated" if arguments.mutate else "plain")
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)
(work / "arith_check.sv").write_text(bench)
build = subprocess.run(["verilator", "--binary", "-Wno-WIDTH", "-Wno-fatal", "--top-module", "arith_check",
                        "arith_check.sv", "-o", "arith_check"], cwd=work, capture_output=True, text=True)
if build.returncode:
    print(build.stdout[-3000:], build.stderr[-3000:])
    sys.exit("arith: the check did not build")
run = subprocess.run([str(work / "obj_dir" / "arith_check")], capture_output=True, text=True, timeout=600)
print(run.stdout.strip())
summary = re.search(r"ARITH checked=(\d+) errors=(\d+)", run.stdout)
if run.returncode or not summary:
    sys.exit("arith: the check did not run to its end")
checked, errors = int(summary.group(1)), int(summary.group(2))
if checked != 4096 + 1024 * 4096:
    sys.exit(f"arith: {checked} inputs checked, expected {4096 + 1024 * 4096}")
if errors:
    sys.exit(f"arith: {errors} mismatches")
print("arith: all inputs equal")
