# ===========================================================================
# acic_model.py  Bit-exact reference model of the canceller
# ===========================================================================

import math
from dataclasses import dataclass
from fractions import Fraction

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

# Normal burst training sequence codes of 3GPP TS 45.002, Multiplexing and
# multiple access on the radio path, section 5.2.3
TSC = [
    [int(bit) for bit in "00100101110000100010010111"],
    [int(bit) for bit in "00101101110111100010110111"],
    [int(bit) for bit in "01000011101110100100001110"],
    [int(bit) for bit in "01000111101101000100011110"],
    [int(bit) for bit in "00011010111001000001101011"],
    [int(bit) for bit in "01001110101100000100111010"],
    [int(bit) for bit in "10100111110110001010011111"],
    [int(bit) for bit in "11101111000100101110111100"],
]

BURST_SAMPLES     = 156
BURST_SYMBOLS     = 148
TRAINING_START    = 61
SAMPLE_BITS       = 10
TAP_BITS          = 12
COEFFICIENT_BITS  = 16
COEFFICIENT_SHIFT = 15
ENERGY_SHIFT      = 8
ENERGY_LIMIT      = 65535
TERM_SHIFT        = 7
METRIC_OFFSET     = 2048
METRIC_LIMIT      = 4095
METRIC_BITS       = 16
METRIC_MODULUS    = 1 << METRIC_BITS
METRIC_START      = 8192
SPREAD_LIMIT      = 1 << 15
RELIABILITY_SHIFT = 6
RELIABILITY_LIMIT = 15
STATES            = 16

PASS1_WINDOW = range(63, 87)
PASS2_WINDOW = range(65, 87)
PASS1_TAPS   = 6
PASS2_TAPS   = 5

CFAR_CHIPS     = 16
CFAR_LAGS      = 11
CFAR_SPAN_LAGS = 3
CFAR_SCALE     = 128

DATA_SYMBOLS   = list(range(3, 61)) + list(range(87, 145))
DECISIONS      = 116
BEAT_DECISIONS = 6
OUTPUT_BEATS   = 21

CARRIERS      = 12
MATRIX_SETS   = 13
SET_WORDS     = 18
MEMORY_WORDS  = 256
BURST_WORDS   = 52
PASS1_UPPER   = 21
COEFFICIENTS  = 36

# CARRIER_CFG reset value: codes 0 and 0, multiplier 2.0, matrix set 0
DEFAULT_CARRIER_CONFIG = 0x00002000


# ---------------------------------------------------------------------------
# Integer arithmetic
# ---------------------------------------------------------------------------

def round_nearest(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero."""
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return magnitude if value >= 0 else -magnitude


def saturate(value, bits):
    """Clamp value to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def metric_less(first, second):
    """Modulo 2^16 compare: bit 15 of first - second is set."""
    return (((first - second) % METRIC_MODULUS) >> (METRIC_BITS - 1)) == 1


def symbol(bit):
    return 1 - 2 * bit


def training_symbols(code):
    return [symbol(bit) for bit in TSC[code]]


# ---------------------------------------------------------------------------
# Matrix sets
# ---------------------------------------------------------------------------

def pass1_columns(desired_code, interferer_code):
    """Six training columns over n = 63 to 86: a(n-61-j), then b(n-61-j)."""
    desired = training_symbols(desired_code)
    interferer = training_symbols(interferer_code)
    columns = []
    for code_symbols in (desired, interferer):
        for lag in range(3):
            columns.append([code_symbols[n - TRAINING_START - lag] for n in PASS1_WINDOW])
    return columns


def pass2_columns(desired_code):
    """Five training columns over n = 65 to 86: a(n-61-j)."""
    desired = training_symbols(desired_code)
    return [[desired[n - TRAINING_START - lag] for n in PASS2_WINDOW] for lag in range(PASS2_TAPS)]


def gram_matrix(columns):
    return [[sum(x * y for x, y in zip(first, second)) for second in columns] for first in columns]


def invert_exact(matrix):
    """Gauss-Jordan inverse in rational arithmetic, ValueError if singular."""
    size = len(matrix)
    work = [[Fraction(value) for value in row] + [Fraction(int(row_index == column)) for column in range(size)]
            for row_index, row in enumerate(matrix)]

    for column in range(size):
        pivot = next((row for row in range(column, size) if work[row][column] != 0), None)
        if pivot is None:
            raise ValueError("singular Gram matrix")
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            factor = work[row][column]
            if row != column and factor != 0:
                work[row] = [value - factor * pivot_value for value, pivot_value in zip(work[row], work[column])]

    return [row[size:] for row in work]


def quantize_coefficient(value):
    """Exact value * 2^15, rounded to nearest with ties away from zero, as int16."""
    scaled = value * (1 << COEFFICIENT_SHIFT)
    magnitude = math.floor(abs(scaled) + Fraction(1, 2))
    return saturate(magnitude if scaled >= 0 else -magnitude, COEFFICIENT_BITS)


def upper_triangle(matrix):
    size = len(matrix)
    return [matrix[row][column] for row in range(size) for column in range(row, size)]


def full_matrix(upper, size):
    """Symmetric matrix from its upper triangle, row by row."""
    matrix = [[0] * size for _ in range(size)]
    index = 0
    for row in range(size):
        for column in range(row, size):
            matrix[row][column] = upper[index]
            matrix[column][row] = upper[index]
            index += 1
    return matrix


def coefficient_set(desired_code, interferer_code):
    """The 36 coefficients of one matrix set: upper triangles of M and M2."""
    inverse1 = invert_exact(gram_matrix(pass1_columns(desired_code, interferer_code)))
    inverse2 = invert_exact(gram_matrix(pass2_columns(desired_code)))
    return [quantize_coefficient(value) for value in upper_triangle(inverse1) + upper_triangle(inverse2)]


def coefficient_words_from_set(coefficients):
    words = []
    for index in range(0, COEFFICIENTS, 2):
        low = coefficients[index] & 0xFFFF
        high = coefficients[index + 1] & 0xFFFF
        words.append(low | (high << 16))
    return words


def coefficient_words(desired_code, interferer_code):
    """The 18 32-bit words of one matrix set."""
    return coefficient_words_from_set(coefficient_set(desired_code, interferer_code))


def coefficients_from_words(words):
    """The 36 signed coefficients held in 18 words."""
    coefficients = []
    for word in words:
        coefficients.append(to_signed(word, 16))
        coefficients.append(to_signed(word >> 16, 16))
    return coefficients


def read_matrix_set(coefficient_memory, matrix_set):
    first = SET_WORDS * matrix_set
    return coefficients_from_words(coefficient_memory[first:first + SET_WORDS])


def coefficient_memory_image(code_pairs):
    """256 words with set s holding the matrices of code_pairs[s]; the rest zero."""
    memory = [0] * MEMORY_WORDS
    for matrix_set, (desired_code, interferer_code) in enumerate(code_pairs):
        first = SET_WORDS * matrix_set
        memory[first:first + SET_WORDS] = coefficient_words(desired_code, interferer_code)
    return memory


# ---------------------------------------------------------------------------
# Burst memory and stream words
# ---------------------------------------------------------------------------

def pack_burst_words(samples):
    """The 52 60-bit burst memory words, three samples a word."""
    words = []
    for word_index in range(BURST_WORDS):
        word = 0
        for position in range(3):
            in_phase, quadrature = samples[3 * word_index + position]
            field = (in_phase & 0x3FF) | ((quadrature & 0x3FF) << 10)
            word |= field << (20 * position)
        words.append(word)
    return words


def unpack_burst_words(words):
    samples = []
    for word in words:
        for position in range(3):
            field = word >> (20 * position)
            samples.append((to_signed(field, 10), to_signed(field >> 10, 10)))
    return samples


def sample_tdata(sample):
    """Input TDATA of one sample: I in bits 9:0, Q in bits 25:16."""
    in_phase, quadrature = sample
    return (in_phase & 0x3FF) | ((quadrature & 0x3FF) << 16)


def stream_tuser(carrier, timeslot):
    return (carrier & 0xF) | ((timeslot & 0x7) << 4)


def carrier_config_word(desired_code, interferer_code, multiplier, matrix_set):
    return (desired_code & 0x7) | ((interferer_code & 0x7) << 4) | ((multiplier & 0xFF) << 8) \
        | ((matrix_set & 0xF) << 16)


def carrier_config_fields(word):
    """(desired code, interferer code, multiplier, matrix set) of a CARRIER_CFG value."""
    return (word & 0x7, (word >> 4) & 0x7, (word >> 8) & 0xFF, (word >> 16) & 0xF)


# ---------------------------------------------------------------------------
# Estimation and detection
# ---------------------------------------------------------------------------

def correlate(samples, code_symbols, lag, window):
    """Sum over n in window of code(n - 61 - lag) r(n), I and Q apart."""
    total_i = 0
    total_q = 0
    for n in window:
        weight = code_symbols[n - TRAINING_START - lag]
        total_i += weight * samples[n][0]
        total_q += weight * samples[n][1]
    return (total_i, total_q)


def apply_matrix(matrix, correlations):
    taps = []
    for row in matrix:
        total_i = sum(coefficient * correlation[0] for coefficient, correlation in zip(row, correlations))
        total_q = sum(coefficient * correlation[1] for coefficient, correlation in zip(row, correlations))
        taps.append((saturate(round_nearest(total_i, COEFFICIENT_SHIFT), TAP_BITS),
                     saturate(round_nearest(total_q, COEFFICIENT_SHIFT), TAP_BITS)))
    return taps


def estimate_pass1(samples, desired_code, interferer_code, coefficients):
    """Six correlations and taps hd(0..2), hi(0..2) from the original samples."""
    desired = training_symbols(desired_code)
    interferer = training_symbols(interferer_code)
    correlations = [correlate(samples, desired, lag, PASS1_WINDOW) for lag in range(3)]
    correlations += [correlate(samples, interferer, lag, PASS1_WINDOW) for lag in range(3)]
    matrix = full_matrix(coefficients[:PASS1_UPPER], PASS1_TAPS)
    return correlations, apply_matrix(matrix, correlations)


def estimate_pass2(cleaned, desired_code, coefficients):
    """Five correlations and taps g(0..4) from the cleaned samples."""
    desired = training_symbols(desired_code)
    correlations = [correlate(cleaned, desired, lag, PASS2_WINDOW) for lag in range(PASS2_TAPS)]
    matrix = full_matrix(coefficients[PASS1_UPPER:COEFFICIENTS], PASS2_TAPS)
    return correlations, apply_matrix(matrix, correlations)


def cfar(samples, interferer_code, multiplier):
    """Cell-averaging test of the interferer code over lags 0 to 10."""
    interferer = training_symbols(interferer_code)
    q = []
    for lag in range(CFAR_LAGS):
        total_i = 0
        total_q = 0
        for chip in range(CFAR_CHIPS):
            weight = interferer[5 + chip]
            total_i += weight * samples[66 + chip + lag][0]
            total_q += weight * samples[66 + chip + lag][1]
        q.append((total_i, total_q))

    energy = [part_i * part_i + part_q * part_q for part_i, part_q in q]
    span = sum(energy[:CFAR_SPAN_LAGS])
    reference = sum(energy[CFAR_SPAN_LAGS:])
    detected = CFAR_SCALE * span > multiplier * reference
    return detected, {"q": q, "E": energy, "E_span": span, "E_ref": reference}


# ---------------------------------------------------------------------------
# Branch metrics
# ---------------------------------------------------------------------------

def tap_count(pass_number):
    if pass_number not in (1, 2):
        raise ValueError("pass_number must be 1 or 2")
    return PASS1_TAPS if pass_number == 1 else PASS2_TAPS


def expected_sample(taps, pattern):
    """Sum of tap k times the symbol of bit k of pattern."""
    total_i = 0
    total_q = 0
    for k, (tap_i, tap_q) in enumerate(taps):
        weight = symbol((pattern >> k) & 1)
        total_i += weight * tap_i
        total_q += weight * tap_q
    return (total_i, total_q)


def energies(taps, pass_number):
    """Quantized branch energies Eq(h), 64 in pass 1 and 32 in pass 2."""
    count = tap_count(pass_number)
    if len(taps) != count:
        raise ValueError("pass %d takes %d taps" % (pass_number, count))
    table = []
    for hypothesis in range(1 << count):
        part_i, part_q = expected_sample(taps, hypothesis)
        table.append(min((part_i * part_i + part_q * part_q) >> ENERGY_SHIFT, ENERGY_LIMIT))
    return table


def term_patterns(taps, pass_number):
    """Partial expected samples of the 16 term slots, unused slots zero."""
    count = tap_count(pass_number)
    if len(taps) != count:
        raise ValueError("pass %d takes %d taps" % (pass_number, count))
    groups = [taps[0:3], taps[3:6]] if pass_number == 1 else [taps[0:3], taps[3:5]]
    patterns = []
    for group in groups:
        patterns += [expected_sample(group, pattern) for pattern in range(1 << len(group))]
    return patterns + [(0, 0)] * (16 - len(patterns))


def terms_from_patterns(sample, patterns):
    sample_i, sample_q = sample
    return [(sample_i * part_i + sample_q * part_q) >> TERM_SHIFT for part_i, part_q in patterns]


def correlation_terms(sample, taps, pass_number):
    """Pass 1: Cd(0..7), Ci(0..7). Pass 2: C3(0..7), C2(0..3), four zeros."""
    return terms_from_patterns(sample, term_patterns(taps, pass_number))


def branch_metric(energy_table, terms, hypothesis):
    """bm(n, h) of either pass: the low three bits of h select the first term group."""
    value = energy_table[hypothesis] - terms[hypothesis & 7] - terms[8 + (hypothesis >> 3)] + METRIC_OFFSET
    return min(max(value, 0), METRIC_LIMIT)


def branch_metrics(energy_table, terms):
    metrics = []
    for hypothesis, energy in enumerate(energy_table):
        value = energy - terms[hypothesis & 7] - terms[8 + (hypothesis >> 3)] + METRIC_OFFSET
        metrics.append(min(max(value, 0), METRIC_LIMIT))
    return metrics


# ---------------------------------------------------------------------------
# Trellis
# ---------------------------------------------------------------------------

def pass1_branches(state):
    """Predecessor and hypothesis of each j = x + 2 y of a pass-1 state."""
    a0 = state & 1
    a1 = (state >> 1) & 1
    b0 = (state >> 2) & 1
    b1 = (state >> 3) & 1
    branches = []
    for j in range(4):
        x = j & 1
        y = j >> 1
        previous = a1 + 2 * x + 4 * b1 + 8 * y
        hypothesis = a0 + 2 * a1 + 4 * x + 8 * b0 + 16 * b1 + 32 * y
        branches.append((previous, hypothesis))
    return branches


def pass2_branches(state):
    """Predecessor and hypothesis of each x of a pass-2 state."""
    return [((state >> 1) + 8 * x, state + 16 * x) for x in range(2)]


BRANCHES = {
    1: [pass1_branches(state) for state in range(STATES)],
    2: [pass2_branches(state) for state in range(STATES)],
}


def least_state(metrics, states):
    """Scan upward, moving only to a strictly less metric."""
    best = states[0]
    for state in states[1:]:
        if metric_less(metrics[state], metrics[best]):
            best = state
    return best


def reliability_of(metrics):
    """Pass-2 reliability of the oldest state bit from the 16 new metrics."""
    zero_state = least_state(metrics, list(range(0, 8)))
    one_state = least_state(metrics, list(range(8, 16)))
    difference = to_signed(metrics[zero_state] - metrics[one_state], METRIC_BITS)
    return min(abs(difference) >> RELIABILITY_SHIFT, RELIABILITY_LIMIT)


def metric_spread(true_metrics):
    return max(true_metrics) - min(true_metrics)


@dataclass
class TrellisResult:
    pass_number: int
    energies: list          # 64 or 32 Eq values
    terms: list             # per step n, the 16 correlation terms
    branch_metrics: list    # per step n, bm(n, h) for every h
    metrics: list           # per step n, the 16 new path metrics
    decisions: list         # per step n, the decision of every new state
    reliabilities: list     # per step n, pass 2 from n = 3: reliability of d(n-3)
    final_metrics: list
    start_state: int
    desired_bits: list      # d(0..147)
    interferer_bits: list   # i(0..147), pass 1 only
    largest_spread: int


def trellis(samples, taps, pass_number):
    """Run the 148 trellis steps of one pass and trace back."""
    energy_table = energies(taps, pass_number)
    patterns = term_patterns(taps, pass_number)
    branches = BRANCHES[pass_number]

    metrics = [0] + [METRIC_START] * (STATES - 1)
    true_metrics = list(metrics)
    largest_spread = metric_spread(true_metrics)

    record_terms = []
    record_branch = []
    record_metrics = []
    record_decisions = []
    record_reliability = []

    for n in range(BURST_SYMBOLS):
        terms = terms_from_patterns(samples[n], patterns)
        step_branch = branch_metrics(energy_table, terms)

        # Unbounded metrics run beside the modulo ones to check the compare.
        new_metrics = []
        new_true = []
        decisions = []
        for state in range(STATES):
            candidates = [(metrics[previous] + step_branch[hypothesis]) % METRIC_MODULUS
                          for previous, hypothesis in branches[state]]
            true_candidates = [true_metrics[previous] + step_branch[hypothesis]
                               for previous, hypothesis in branches[state]]
            decision = 0
            for choice in range(1, len(candidates)):
                if metric_less(candidates[choice], candidates[decision]):
                    decision = choice
            assert true_candidates[decision] == min(true_candidates), "modulo compare disagrees at step %d" % n
            new_metrics.append(candidates[decision])
            new_true.append(true_candidates[decision])
            decisions.append(decision)

        # The modulo compare is only exact while the spread stays below 2^15.
        spread = metric_spread(new_true)
        assert spread < SPREAD_LIMIT, "metric spread %d at step %d" % (spread, n)
        largest_spread = max(largest_spread, spread)

        # reliability of d(n-3)
        reliability = None
        if pass_number == 2 and n >= 3:
            reliability = reliability_of(new_metrics)

        metrics = new_metrics
        true_metrics = new_true
        record_terms.append(terms)
        record_branch.append(step_branch)
        record_metrics.append(new_metrics)
        record_decisions.append(decisions)
        record_reliability.append(reliability)

    start_state, desired_bits, interferer_bits = traceback(record_decisions, metrics, pass_number)
    return TrellisResult(pass_number, energy_table, record_terms, record_branch, record_metrics,
                         record_decisions, record_reliability, list(metrics), start_state,
                         desired_bits, interferer_bits, largest_spread)


def traceback(decisions, final_metrics, pass_number):
    """Return (start state, d(0..147), i(0..147) or None) from the decisions."""
    state = least_state(final_metrics, list(range(STATES)))
    start_state = state
    last = BURST_SYMBOLS - 1
    desired = [0] * BURST_SYMBOLS

    if pass_number == 1:
        interferer = [0] * BURST_SYMBOLS
        desired[last] = state & 1
        desired[last - 1] = (state >> 1) & 1
        interferer[last] = (state >> 2) & 1
        interferer[last - 1] = (state >> 3) & 1
        for n in range(last, 1, -1):
            choice = decisions[n][state]
            x = choice & 1
            y = choice >> 1
            desired[n - 2] = x
            interferer[n - 2] = y
            state = ((state >> 1) & 1) + 2 * x + 4 * ((state >> 3) & 1) + 8 * y
        return start_state, desired, interferer

    for k in range(4):
        desired[last - k] = (state >> k) & 1
    for n in range(last, 3, -1):
        x = decisions[n][state]
        desired[n - 4] = x
        state = (state >> 1) + 8 * x
    return start_state, desired, None


# ---------------------------------------------------------------------------
# Regeneration
# ---------------------------------------------------------------------------

def regenerate(samples, interferer_taps, interferer_bits):
    """Subtract the rebuilt interferer from samples 0 to 147."""
    cleaned = [tuple(sample) for sample in samples]
    for n in range(BURST_SYMBOLS):
        part_i, part_q = samples[n]
        for k, (tap_i, tap_q) in enumerate(interferer_taps):
            bit = interferer_bits[n - k] if n - k >= 0 else 0
            part_i -= tap_i * symbol(bit)
            part_q -= tap_q * symbol(bit)
        cleaned[n] = (saturate(part_i, SAMPLE_BITS), saturate(part_q, SAMPLE_BITS))
    return cleaned


# ---------------------------------------------------------------------------
# Output stream
# ---------------------------------------------------------------------------

def quality_word(matrix_set, detected, reliabilities):
    """Quality word from the set, the CFAR result and the 116 reliabilities."""
    if len(reliabilities) != DECISIONS:
        raise ValueError("quality word takes the 116 output reliabilities")
    return (matrix_set & 0xF) | (int(bool(detected)) << 4) | ((sum(reliabilities) & 0x7FF) << 16)


def pack_output(decisions, quality, carrier, timeslot):
    """21 output beats (tdata, tuser, tlast) of one burst, tlast as 0 or 1."""
    if len(decisions) != DECISIONS:
        raise ValueError("a burst has 116 decisions")
    tuser = stream_tuser(carrier, timeslot)
    beats = []
    for beat in range(OUTPUT_BEATS - 1):
        tdata = 0
        group = decisions[BEAT_DECISIONS * beat:BEAT_DECISIONS * (beat + 1)]
        for k, (bit, reliability) in enumerate(group):
            tdata |= ((bit & 1) | ((reliability & 0xF) << 1)) << (5 * k)
        beats.append((tdata, tuser, 0))
    beats.append((quality, tuser, 1))
    return beats


# ---------------------------------------------------------------------------
# Burst processing
# ---------------------------------------------------------------------------

@dataclass
class BurstResult:
    detected: bool
    cfar: dict
    taps1: list
    cleaned: list
    taps2: list
    bits: list
    reliabilities: list
    pass1_desired_bits: list
    pass1_interferer_bits: list
    decisions: list
    quality: int
    beats: list
    correlations1: list = None
    correlations2: list = None
    pass1: TrellisResult = None
    pass2: TrellisResult = None


def check_samples(samples):
    if len(samples) != BURST_SAMPLES:
        raise ValueError("a burst has 156 samples")
    for in_phase, quadrature in samples:
        if not (-512 <= in_phase <= 511 and -512 <= quadrature <= 511):
            raise ValueError("sample out of the 10-bit range")


def process_burst(samples, desired_code, interferer_code, multiplier, coefficients, matrix_set, carrier, timeslot):
    """One burst from the stored samples to its 21 output beats."""
    check_samples(samples)
    samples = [tuple(sample) for sample in samples]

    # pass-1 estimate and detection
    correlations1, taps1 = estimate_pass1(samples, desired_code, interferer_code, coefficients)
    detected, details = cfar(samples, interferer_code, multiplier)

    # pass 1 and regeneration
    pass1 = None
    if detected:
        pass1 = trellis(samples, taps1, 1)
        cleaned = regenerate(samples, taps1[3:], pass1.interferer_bits)
    else:
        cleaned = list(samples)

    # pass 2
    correlations2, taps2 = estimate_pass2(cleaned, desired_code, coefficients)
    pass2 = trellis(cleaned, taps2, 2)
    reliabilities = [None] * BURST_SYMBOLS
    for n in range(3, BURST_SYMBOLS):
        reliabilities[n - 3] = pass2.reliabilities[n]

    # output
    decisions = [(pass2.desired_bits[n], reliabilities[n]) for n in DATA_SYMBOLS]
    quality = quality_word(matrix_set, detected, [reliability for _, reliability in decisions])
    beats = pack_output(decisions, quality, carrier, timeslot)

    return BurstResult(
        detected=detected,
        cfar=details,
        taps1=taps1,
        cleaned=cleaned,
        taps2=taps2,
        bits=pass2.desired_bits,
        reliabilities=reliabilities,
        pass1_desired_bits=pass1.desired_bits if pass1 else None,
        pass1_interferer_bits=pass1.interferer_bits if pass1 else None,
        decisions=decisions,
        quality=quality,
        beats=beats,
        correlations1=correlations1,
        correlations2=correlations2,
        pass1=pass1,
        pass2=pass2,
    )


# ---------------------------------------------------------------------------
# Stream schedule
# ---------------------------------------------------------------------------

@dataclass
class ScheduledBurst:
    half_number: int        # closed halves counted from 0
    half: int               # burst memory half, with half 0 filled first after reset
    carrier: int
    timeslot: int
    samples: list
    result: BurstResult = None


def event_beats(event):
    """Beats (sample, carrier, timeslot, tlast) of one input event."""
    length = event["length"]
    tlast_index = event.get("tlast_index", length - 1)
    if tlast_index is not None and not 0 <= tlast_index < length:
        raise ValueError("tlast_index must be None or 0 to length - 1")
    samples = list(event.get("samples") or [])
    samples += [(0, 0)] * (length - len(samples))
    return [(tuple(samples[index]), event["carrier"], event["timeslot"], index == tlast_index)
            for index in range(length)]


def split_bursts(events):
    """Interface bursts of the stream: runs of beats up to and including TLAST.

    Returns (carrier, timeslot, beat count, samples, complete) per burst. The
    last burst is incomplete when the stream ends before its TLAST.
    """
    bursts = []
    current = None
    for event in events:
        for sample, carrier, timeslot, tlast in event_beats(event):
            if current is None:
                current = {"carrier": carrier, "timeslot": timeslot, "samples": []}
            current["samples"].append(sample)
            if tlast:
                bursts.append((current["carrier"], current["timeslot"], len(current["samples"]),
                               current["samples"], True))
                current = None
    if current is not None:
        bursts.append((current["carrier"], current["timeslot"], len(current["samples"]),
                       current["samples"], False))
    return bursts


def schedule_bursts(events, carrier_mask, carrier_configs, coefficient_memory):
    """Accepted bursts in processing order, each with its BurstResult.

    A half that no rule has closed by the end of the events is not processed,
    as in the hardware, which waits for more input.
    """
    enabled = {carrier for carrier in range(CARRIERS) if (carrier_mask >> carrier) & 1}
    closed_halves = []
    fill = {}
    fill_timeslot = None

    for carrier, timeslot, count, samples, complete in split_bursts(events):
        acceptable = carrier < CARRIERS and carrier in enabled

        # close at the first beat of a burst for another timeslot or a held carrier
        if acceptable and fill and (timeslot != fill_timeslot or carrier in fill):
            closed_halves.append(fill)
            fill = {}
            fill_timeslot = None

        if not (acceptable and complete and count == BURST_SAMPLES):
            continue

        if not fill:
            fill_timeslot = timeslot
        half_number = len(closed_halves)
        fill[carrier] = ScheduledBurst(half_number, half_number % 2, carrier, timeslot, samples)

        # close at TLAST when every enabled carrier is held
        if enabled <= set(fill):
            closed_halves.append(fill)
            fill = {}
            fill_timeslot = None

    processed = []
    for half in closed_halves:
        for carrier in sorted(half):
            entry = half[carrier]
            desired_code, interferer_code, multiplier, matrix_set = carrier_configs[carrier]
            if not 0 <= matrix_set < MATRIX_SETS:
                raise ValueError("matrix set must be 0 to 12")
            coefficients = read_matrix_set(coefficient_memory, matrix_set)
            entry.result = process_burst(entry.samples, desired_code, interferer_code, multiplier,
                                         coefficients, matrix_set, carrier, entry.timeslot)
            processed.append(entry)
    return processed


def schedule(events, carrier_mask, carrier_configs, coefficient_memory):
    """Expected output beats of an input event list, at burst granularity.

    Each event is a dict of carrier, timeslot, length (beats), tlast_index
    and samples. The event's beats all carry its carrier and timeslot, and
    TLAST is set only on beat tlast_index (default length - 1). None means
    that the event holds no TLAST, so the burst runs on into the beats of the
    next event. Beats after tlast_index start a new burst. Samples shorter
    than length are padded with (0, 0).
    """
    beats = []
    for entry in schedule_bursts(events, carrier_mask, carrier_configs, coefficient_memory):
        beats.extend(entry.result.beats)
    return beats
