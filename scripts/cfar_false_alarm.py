#!/usr/bin/env python3
# ===========================================================================
# cfar_false_alarm.py  CFAR false-alarm rates of the reference model
# ===========================================================================
# python3 scripts/cfar_false_alarm.py [--out runs/cfar_false_alarm.txt]

import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import acic_model as model  # noqa: E402
import burst_generator as generator  # noqa: E402

MULTIPLIERS     = [0x20, 0xC0, 0xFF]
BURSTS_PER_PAIR = 100
NOISE_ALONE_RMS = 30.0

# Desired signal alone through the whole burst
WHOLE_PAIRS      = [(2, 5), (3, 5), (5, 2), (7, 6)]
WHOLE_MAGNITUDES = [150.0, 75.0, 37.5]
WHOLE_NOISE_RMS  = 4.0
WHOLE_BURSTS     = 9

# Every burst draws from its own stream, keyed by case, pair and burst, so
# that a case or a pair can be rerun alone and gives the same samples.
CASE_SEED = {"noise": 1, "desired": 2, "whole": 3}


def stream(case, desired_code, interferer_code, burst):
    return np.random.default_rng([CASE_SEED[case], desired_code, interferer_code, burst])


def multiplier_text(multiplier):
    return f"0x{multiplier:02X} ({multiplier / 16:.2f})"


def needed_multiplier(details):
    """Least T that clears the burst, in units of 1.0 (16 steps)."""
    if details["E_ref"] == 0:
        return math.inf
    return 128 * details["E_span"] / details["E_ref"] / 16


def flags(samples, interferer_code):
    return [model.cfar(samples, interferer_code, multiplier)[0] for multiplier in MULTIPLIERS]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def noise_alone(desired_code, interferer_code, burst):
    rng = stream("noise", desired_code, interferer_code, burst)
    return generator.generate_burst(rng, desired_code, interferer_code, desired_taps=[],
                                    noise_rms=NOISE_ALONE_RMS, interferer_present=False)["samples"]


def desired_alone(desired_code, interferer_code, burst):
    rng = stream("desired", desired_code, interferer_code, burst)
    return generator.generate_burst(rng, desired_code, interferer_code, interferer_present=False)["samples"]


def whole_burst(desired_code, interferer_code, burst):
    rng = stream("whole", desired_code, interferer_code, burst)
    phases = rng.uniform(0.0, 2.0 * math.pi, size=len(WHOLE_MAGNITUDES))
    taps = [(magnitude * math.cos(phase), magnitude * math.sin(phase))
            for magnitude, phase in zip(WHOLE_MAGNITUDES, phases)]
    return generator.generate_burst(rng, desired_code, interferer_code, desired_taps=taps,
                                    noise_rms=WHOLE_NOISE_RMS, interferer_present=False)["samples"]


def pair_rates(make_samples, desired_code, interferer_code):
    counts = [0] * len(MULTIPLIERS)
    worst = 0.0
    for burst in range(BURSTS_PER_PAIR):
        samples = make_samples(desired_code, interferer_code, burst)
        for index, flagged in enumerate(flags(samples, interferer_code)):
            counts[index] += flagged
        worst = max(worst, needed_multiplier(model.cfar(samples, interferer_code, 0)[1]))
    return [100.0 * count / BURSTS_PER_PAIR for count in counts], worst


# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="False-alarm rates of the CFAR test in the reference model.")
parser.add_argument("--out", default=str(ROOT / "runs" / "cfar_false_alarm.txt"))
arguments = parser.parse_args()

pairs = [(desired, interferer) for desired in range(8) for interferer in range(8) if desired != interferer]
rows = []
for desired_code, interferer_code in pairs:
    noise, noise_worst = pair_rates(noise_alone, desired_code, interferer_code)
    desired, desired_worst = pair_rates(desired_alone, desired_code, interferer_code)
    rows.append(((desired_code, interferer_code), noise, noise_worst, desired, desired_worst))

# Bit 4 of the quality word, as the output stream carries it
whole_rows = []
for matrix_set, (desired_code, interferer_code) in enumerate(WHOLE_PAIRS):
    coefficients = model.coefficient_set(desired_code, interferer_code)
    set_flags = 0
    worst = 0.0
    for burst in range(WHOLE_BURSTS):
        samples = whole_burst(desired_code, interferer_code, burst)
        result = model.process_burst(samples, desired_code, interferer_code, 0x20, coefficients,
                                     matrix_set, matrix_set, 0)
        set_flags += (result.beats[-1][0] >> 4) & 1
        worst = max(worst, needed_multiplier(result.cfar))
    whole_rows.append(((desired_code, interferer_code), set_flags, worst))

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

lines = [
    "Written by scripts/cfar_false_alarm.py from model/acic_model.py and model/burst_generator.py.",
    "Do not edit; run the script again.",
    "",
    f"Bursts flagged by the CFAR test, percent of {BURSTS_PER_PAIR} bursts a pair (desired code, interferer code).",
    f"Noise alone: Gaussian noise of rms {NOISE_ALONE_RMS:g} per rail, no signal.",
    f"Desired alone: the generator's default desired channel and noise (rms {generator.NOISE_RMS:g}), no interferer.",
    "Needed: the least multiplier that clears every burst of the pair.",
    "",
    f"{'Pair':<8}{'Noise alone':^27}{'Needed':>8}  {'Desired alone':^27}{'Needed':>8}",
    f"{'':<8}" + "".join(f"{multiplier / 16:>9.2f}" for multiplier in MULTIPLIERS) + f"{'':>8}  "
    + "".join(f"{multiplier / 16:>9.2f}" for multiplier in MULTIPLIERS),
]
for (desired_code, interferer_code), noise, noise_worst, desired, desired_worst in rows:
    lines.append(f"({desired_code},{interferer_code})   " + "".join(f"{rate:>9.1f}" for rate in noise)
                 + f"{noise_worst:>8.2f}  " + "".join(f"{rate:>9.1f}" for rate in desired)
                 + f"{desired_worst:>8.2f}")

lines.append("")
for label, column in (("Mean", np.mean), ("Least", np.min), ("Most", np.max)):
    noise_columns = np.array([row[1] for row in rows])
    desired_columns = np.array([row[3] for row in rows])
    lines.append(f"{label:<8}" + "".join(f"{value:>9.1f}" for value in column(noise_columns, axis=0))
                 + f"{'':>8}  " + "".join(f"{value:>9.1f}" for value in column(desired_columns, axis=0)))

lines += [
    "",
    f"Desired alone through the whole burst: taps of magnitude {', '.join(f'{m:g}' for m in WHOLE_MAGNITUDES)}",
    f"with random phases, noise rms {WHOLE_NOISE_RMS:g} per rail, no interferer, multiplier {multiplier_text(0x20)},",
    "the pair's quantized matrix set. Bit 4 of the quality word is counted.",
    "",
    f"{'Pair':<8}{'Bursts':>8}{'Bit 4 set':>11}{'Needed':>9}",
]
for (desired_code, interferer_code), set_flags, worst in whole_rows:
    lines.append(f"({desired_code},{interferer_code})   {WHOLE_BURSTS:>8}{set_flags:>11}{worst:>9.2f}")
lines.append(f"{'All':<8}{WHOLE_BURSTS * len(WHOLE_PAIRS):>8}{sum(row[1] for row in whole_rows):>11}")

Path(arguments.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
