#!/usr/bin/env python3
# ===========================================================================
# gate_activity.py  Clock gate enable activity over the workload
# ===========================================================================
# python3 scripts/gate_activity.py [--source build/acic_rel12/source]
#   [--work /var/cache/acic-build/power_estimate/gate_activity] [--out TABLE]

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TEST = "workload"
RUN_SECONDS = 1800

parser = argparse.ArgumentParser()
parser.add_argument("--source", default=str(ROOT / "build" / "acic_rel12" / "source"))
parser.add_argument("--work", default="/var/cache/acic-build/power_estimate/gate_activity")
parser.add_argument("--out", help="table of the gates, default WORK/gate_activity.tsv")
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

if "PDK_ROOT" not in os.environ:
    sys.exit("gate_activity: PDK_ROOT is not set, so the kit's SRAM models are unknown")
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

source = Path(arguments.source).resolve()
work = Path(arguments.work)
out = Path(arguments.out) if arguments.out else work / "gate_activity.tsv"
rtl = sorted((source / "rtl").glob("*.sv"))
bench = source / "tb" / "acic_tb.sv"
cases = source / "tests" / "cases"
if not rtl or not bench.is_file() or not (cases / TEST / "commands.hex").is_file():
    sys.exit(f"gate_activity: {source} lacks rtl/*.sv, tb/acic_tb.sv or tests/cases/{TEST}")
if "module acic_clock_gate" not in (source / "rtl" / "acic_clock_gate.sv").read_text():
    sys.exit("gate_activity: rtl/acic_clock_gate.sv holds no module acic_clock_gate")

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
models = [kit / f"{name}.v" for name in cell_models.SRAMS] + [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
if missing := [str(path) for path in models if not path.is_file()]:
    sys.exit(f"gate_activity: missing kit models {' '.join(missing)}")

# ---------------------------------------------------------------------------
# Probe
# ---------------------------------------------------------------------------
# One probe sits in every clock gate and samples the enable at the rising
# edge of the gate's own clock, as the gate's latch passes it. The counts
# are kept from time zero and read at the bench's traffic marks: the start
# when the bench marks it, the end at each finished output burst, the last
# of which is the bench's traffic_end_ns.
probe = """\
module gate_activity_probe (
  input logic clk,
  input logic enable
);

  longint cycles  = 0;
  longint enabled = 0;
  longint toggles = 0;
  logic   previous = 1'b0;

  longint start_cycles, start_enabled, start_toggles, start_clk;
  longint end_cycles, end_enabled, end_toggles, end_clk;
  realtime start_ns = 0.0;
  realtime end_ns   = 0.0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) enabled++;
    if (enable !== previous) toggles++;
    previous = enable;
  end

  always @(acic_tb.mark_cycle) begin
    start_cycles  = cycles;
    start_enabled = enabled;
    start_toggles = toggles;
    start_clk     = acic_tb.cycle;
    start_ns      = $realtime;
  end

  always @(acic_tb.processed_seen) begin
    end_cycles  = cycles;
    end_enabled = enabled;
    end_toggles = toggles;
    end_clk     = acic_tb.cycle;
    end_ns      = $realtime;
  end

  final $display("GATE %m %0d %0d %0d %0d %0.3f %0.3f", end_cycles - start_cycles, end_enabled - start_enabled,
                 end_toggles - start_toggles, end_clk - start_clk, start_ns, end_ns);

endmodule

bind acic_clock_gate gate_activity_probe u_activity_probe (.clk(clk), .enable(enable));
"""

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
work.mkdir(parents=True, exist_ok=True)
(work / "gate_activity_probe.sv").write_text(probe)
gates = work / "clock_gates.v"
gates.write_text(cell_models.CLOCK_GATES)
command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
           "--top-module", "acic_tb", "--Mdir", str(work / "obj"), "-o", "bench",
           *map(str, models), str(gates), *map(str, rtl), str(bench), str(work / "gate_activity_probe.sv")]
started = time.monotonic()
built = subprocess.run(command, capture_output=True, text=True)
(work / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
if built.returncode:
    print(built.stdout[-3000:], built.stderr[-3000:])
    sys.exit(f"gate_activity: the bench did not build, see {work / 'build.log'}")
build_seconds = time.monotonic() - started

# ---------------------------------------------------------------------------
# Workload
# ---------------------------------------------------------------------------
started = time.monotonic()
try:
    run = subprocess.run([str(work / "obj" / "bench"), f"+test={TEST}", f"+cases={cases}"],
                         cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
except subprocess.TimeoutExpired:
    sys.exit(f"gate_activity: the {TEST} run took over {RUN_SECONDS} s")
run_seconds = time.monotonic() - started
output = run.stdout + run.stderr
(work / f"{TEST}.log").write_text(output)
verdicts = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.M)
if run.returncode or not verdicts or verdicts[-1] != "PASS":
    sys.exit(f"gate_activity: the {TEST} run did not pass, see {work / (TEST + '.log')}")
figures = {name: int(value) for name, value in re.findall(r"^FIGURE (traffic_\w+_ns) (\d+)$", output, re.M)}
if set(figures) != {"traffic_start_ns", "traffic_end_ns"}:
    sys.exit("gate_activity: the bench gave no traffic window")

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
# The gate is named by its wrapper's path below the design, which is the
# prefix of its cell's name in the synthesized netlist.
rows = []
pattern = r"^GATE acic_tb\.dut\.(\S+)\.u_activity_probe (\d+) (\d+) (\d+) (\d+) ([\d.]+) ([\d.]+)$"
for gate, cycles, enabled, toggles, clk_cycles, start_ns, end_ns in re.findall(pattern, output, re.M):
    cycles, enabled, toggles, clk_cycles = int(cycles), int(enabled), int(toggles), int(clk_cycles)
    window_ns = float(end_ns) - float(start_ns)
    if abs(float(start_ns) - figures["traffic_start_ns"]) > 1 or abs(float(end_ns) - figures["traffic_end_ns"]) > 1:
        sys.exit(f"gate_activity: {gate} counted from {start_ns} to {end_ns} ns, not over the bench's window")
    if cycles == 0:
        sys.exit(f"gate_activity: {gate} saw no clock edge in the window")
    if cycles == clk_cycles:
        clock = "clk"
    elif abs(2 * cycles - clk_cycles) <= 1:
        clock = "cfg_clk"
    else:
        sys.exit(f"gate_activity: {gate} saw {cycles} edges against {clk_cycles} of clk")
    rows.append((gate, clock, cycles, enabled, toggles, enabled / cycles, toggles / window_ns))
if not rows:
    sys.exit("gate_activity: no probe reported")
instances = len(re.findall(r"^\s*acic_clock_gate\b", "\n".join(path.read_text() for path in rtl), re.M))
if len(rows) < instances:
    sys.exit(f"gate_activity: {len(rows)} probes reported, fewer than the {instances} instantiations in the RTL")

out.parent.mkdir(parents=True, exist_ok=True)
with open(out, "w") as handle:
    handle.write(f"# {TEST} of {arguments.source}, window {figures['traffic_start_ns']} to {figures['traffic_end_ns']} ns\n")
    handle.write("gate\tclock\tcycles\tenabled\ttoggles\tduty\tdensity_per_ns\n")
    for gate, clock, cycles, enabled, toggles, duty, density in sorted(rows):
        handle.write(f"{gate}\t{clock}\t{cycles}\t{enabled}\t{toggles}\t{duty:.6f}\t{density:.6e}\n")

duties = sorted(row[5] for row in rows)
print(f"gate_activity: {len(rows)} gates, window {figures['traffic_start_ns']} to {figures['traffic_end_ns']} ns, "
      f"build {build_seconds:.0f} s, run {run_seconds:.0f} s")
print(f"gate_activity: duty min {duties[0]:.4f}, median {duties[len(duties) // 2]:.4f}, max {duties[-1]:.4f}, "
      f"mean {sum(duties) / len(duties):.4f}")
print(f"gate_activity: wrote {out}")
