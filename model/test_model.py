# ===========================================================================
# test_model.py  Unit tests of the reference model
# ===========================================================================

import math

import numpy as np
import pytest

import acic_model as model
import burst_generator as generator

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

SPREADS = []


def run_trellis(samples, taps, pass_number):
    result = model.trellis(samples, taps, pass_number)
    SPREADS.append(result.largest_spread)
    return result


def data_errors(bits, reference):
    return sum(bits[n] != reference[n] for n in model.DATA_SYMBOLS)


def pass2_alone(samples, desired_code, coefficients):
    _, taps = model.estimate_pass2(samples, desired_code, coefficients)
    return run_trellis(samples, taps, 2).desired_bits


def convolve(taps_by_lag, n):
    """Noise-free sample n from (taps, bits) pairs, bits before 0 taken as 0."""
    total_i = 0
    total_q = 0
    for taps, bits in taps_by_lag:
        for k, (tap_i, tap_q) in enumerate(taps):
            weight = model.symbol(bits[n - k]) if n - k >= 0 else 1
            total_i += tap_i * weight
            total_q += tap_q * weight
    return (total_i, total_q)


def random_bits(rng, count=model.BURST_SYMBOLS):
    return [int(bit) for bit in rng.integers(0, 2, size=count)]


def direct_viterbi(samples, desired_taps, interferer_taps=None):
    """Viterbi on the float metric |r - s|^2, keeping whole survivor paths."""
    desired_memory = len(desired_taps) - 1
    interferer_memory = len(interferer_taps) - 1 if interferer_taps else 0
    memory = desired_memory + interferer_memory

    def unpack(state):
        desired = [(state >> k) & 1 for k in range(desired_memory)]
        interferer = [(state >> (desired_memory + k)) & 1 for k in range(interferer_memory)]
        return desired, interferer

    def pack(desired, interferer):
        state = 0
        for k, bit in enumerate(desired + interferer):
            state |= bit << k
        return state

    metrics = {0: 0.0}
    paths = {0: ([], [])}
    for n in range(model.BURST_SYMBOLS):
        new_metrics = {}
        new_paths = {}
        for state in sorted(metrics):
            history_desired, history_interferer = unpack(state)
            for new_desired in range(2):
                for new_interferer in range(2 if interferer_taps else 1):
                    desired = [new_desired] + history_desired
                    expected = sum(complex(*tap) * model.symbol(bit) for tap, bit in zip(desired_taps, desired))
                    interferer = []
                    if interferer_taps:
                        interferer = [new_interferer] + history_interferer
                        expected += sum(complex(*tap) * model.symbol(bit)
                                        for tap, bit in zip(interferer_taps, interferer))
                    candidate = metrics[state] + abs(complex(*samples[n]) - expected) ** 2
                    following = pack(desired[:desired_memory], interferer[:interferer_memory])
                    if following not in new_metrics or candidate < new_metrics[following]:
                        new_metrics[following] = candidate
                        path_desired, path_interferer = paths[state]
                        new_paths[following] = (path_desired + [new_desired], path_interferer + [new_interferer])
        metrics = new_metrics
        paths = new_paths
    assert memory > 0
    best = min(sorted(metrics), key=lambda state: metrics[state])
    return paths[best]


# ---------------------------------------------------------------------------
# Constants and arithmetic
# ---------------------------------------------------------------------------

def test_training_sequences_are_cyclic_extensions():
    # Every normal burst code is a 16-bit core extended by five bits each side.
    assert len(model.TSC) == 8
    for code in model.TSC:
        assert len(code) == 26
        assert code[0:5] == code[16:21]
        assert code[21:26] == code[5:10]


def test_round_nearest_ties_and_floor():
    assert model.round_nearest(1, 1) == 1
    assert model.round_nearest(-1, 1) == -1
    assert model.round_nearest(3, 1) == 2
    assert model.round_nearest(-3, 1) == -2
    assert model.round_nearest(5, 2) == 1
    assert model.round_nearest(-5, 2) == -1
    assert model.round_nearest(1 << 14, 15) == 1
    assert model.round_nearest(-(1 << 14), 15) == -1
    assert model.round_nearest((1 << 14) - 1, 15) == 0
    assert model.round_nearest(-(1 << 14) + 1, 15) == 0
    assert model.round_nearest(-(3 << 14), 15) == -2

    # correlation terms floor towards minus infinity
    taps = [(1, 0), (0, 0), (0, 0), (0, 0), (0, 0)]
    terms = model.correlation_terms((-1, 0), taps, 2)
    assert terms[0] == -1
    assert terms[1] == 0


def test_saturate_and_signed():
    assert model.saturate(5000, 12) == 2047
    assert model.saturate(-5000, 12) == -2048
    assert model.saturate(2047, 12) == 2047
    assert model.saturate(-2048, 12) == -2048
    assert model.saturate(512, 10) == 511
    assert model.saturate(-513, 10) == -512
    assert model.saturate(40000, 16) == 32767
    assert model.to_signed(0xFFFF, 16) == -1
    assert model.to_signed(0x7FFF, 16) == 32767
    assert model.to_signed(0x8000, 16) == -32768


def test_metric_compare_across_wrap():
    assert model.metric_less(0xFFF0, 0x0010)
    assert not model.metric_less(0x0010, 0xFFF0)
    assert not model.metric_less(5, 5)
    assert model.metric_less(3, 5)
    assert model.metric_less(0, 0x7FFF)
    assert not model.metric_less(0, 0x8001)


def test_reliability_from_metrics():
    # m0 = 0xFFF0 lies 272 below m1 = 0x0100 across the wrap
    metrics = [0xFFF0 + state for state in range(8)] + [0x0100 + state for state in range(8)]
    assert model.reliability_of(metrics) == 4
    metrics = [0] * 8 + [5000] * 8
    assert model.reliability_of(metrics) == 15
    metrics = [191] * 8 + [0] * 8
    assert model.reliability_of(metrics) == 2


# ---------------------------------------------------------------------------
# Matrix sets
# ---------------------------------------------------------------------------

def test_coefficient_set_inverts_gram_matrix():
    for desired_code, interferer_code in [(0, 1), (2, 0), (7, 3)]:
        coefficients = model.coefficient_set(desired_code, interferer_code)
        assert len(coefficients) == 36
        gram1 = np.array(model.gram_matrix(model.pass1_columns(desired_code, interferer_code)), float)
        gram2 = np.array(model.gram_matrix(model.pass2_columns(desired_code)), float)
        inverse1 = np.array(model.full_matrix(coefficients[:21], 6), float) / 2 ** 15
        inverse2 = np.array(model.full_matrix(coefficients[21:], 5), float) / 2 ** 15
        assert np.allclose(inverse1, np.linalg.inv(gram1), atol=0.6 / 2 ** 15)
        assert np.allclose(inverse2, np.linalg.inv(gram2), atol=0.6 / 2 ** 15)


def test_coefficient_set_rejects_same_codes():
    with pytest.raises(ValueError):
        model.coefficient_set(3, 3)


def test_coefficient_word_layout():
    coefficients = model.coefficient_set(0, 1)
    words = model.coefficient_words(0, 1)
    assert len(words) == 18
    assert words[0] == (coefficients[0] & 0xFFFF) | ((coefficients[1] & 0xFFFF) << 16)
    assert words[17] == (coefficients[34] & 0xFFFF) | ((coefficients[35] & 0xFFFF) << 16)
    assert model.coefficients_from_words(words) == coefficients
    assert coefficients[3] < 0 and words[1] >> 16 == coefficients[3] + 0x10000


# ---------------------------------------------------------------------------
# Burst memory words
# ---------------------------------------------------------------------------

def test_burst_word_layout():
    samples = [(index - 78, 77 - index) for index in range(156)]
    samples[0] = (-512, 511)
    samples[1] = (1, -1)
    samples[2] = (-2, 3)
    words = model.pack_burst_words(samples)
    assert len(words) == 52
    assert words[0] == 0x200 | (0x1FF << 10) | (1 << 20) | (0x3FF << 30) | (0x3FE << 40) | (3 << 50)
    assert all(0 <= word < 1 << 60 for word in words)
    assert model.unpack_burst_words(words) == samples


# ---------------------------------------------------------------------------
# Estimation, detection and regeneration
# ---------------------------------------------------------------------------

def test_pass1_taps_of_a_clean_burst():
    rng = np.random.default_rng(3)
    desired_taps = [(150, 70), (-80, 55), (30, -25)]
    interferer_taps = [(-75, 90), (70, 35), (-20, -15)]
    burst = generator.generate_burst(rng, 2, 6, desired_taps, interferer_taps, 0.0)
    correlations, taps = model.estimate_pass1(burst["samples"], 2, 6, model.coefficient_set(2, 6))
    assert len(correlations) == 6
    for estimated, actual in zip(taps, desired_taps + interferer_taps):
        assert abs(estimated[0] - actual[0]) <= 1 and abs(estimated[1] - actual[1]) <= 1


def test_regeneration_removes_the_interferer():
    rng = np.random.default_rng(4)
    desired_taps = [(150, 70), (-80, 55), (30, -25)]
    interferer_taps = [(-75, 90), (70, 35), (-20, -15)]
    burst = generator.generate_burst(rng, 1, 5, desired_taps, interferer_taps, 0.0)
    cleaned = model.regenerate(burst["samples"], interferer_taps, burst["interferer_bits"])
    for n in range(148):
        assert cleaned[n] == convolve([(desired_taps, burst["desired_bits"])], n)
    assert cleaned[148:] == burst["samples"][148:]


# Multiplier 0x20 (2.0), the reset value. Codes (2, 0) give 8 E_span / E_ref
# of 0.2 to 0.4 without the interferer and above 7 with it 3 dB down, so the
# test has margin on both sides of 2.0.
CFAR_MULTIPLIER = 0x20


def test_cfar_absent_and_present():
    rng = np.random.default_rng(5)
    for _ in range(6):
        absent = generator.generate_burst(rng, 2, 0, interferer_present=False)
        present = generator.generate_burst(rng, 2, 0)
        assert not model.cfar(absent["samples"], 0, CFAR_MULTIPLIER)[0]
        assert model.cfar(present["samples"], 0, CFAR_MULTIPLIER)[0]


def test_cfar_threshold_arithmetic():
    samples = [(0, 0)] * 156
    code = model.training_symbols(4)
    for chip in range(16):
        samples[66 + chip] = (10 * code[5 + chip], 0)
    detected, details = model.cfar(samples, 4, 0xFF)
    assert details["q"][0] == (160, 0)
    assert details["E_span"] == sum(details["E"][:3])
    assert details["E_ref"] == sum(details["E"][3:])
    assert detected == (128 * details["E_span"] > 0xFF * details["E_ref"])
    silent = model.cfar([(0, 0)] * 156, 4, 0)
    assert not silent[0]


# ---------------------------------------------------------------------------
# Branch metrics and trellis
# ---------------------------------------------------------------------------

def test_branch_metric_prefers_nearest_hypothesis():
    # Desired taps (2, 1, 0) scaled by 100 and a received sample of 1: the
    # true metric picks s = 1, while |r|^2 - 2 r s would pick s = 3.
    taps = [(200, 0), (100, 0), (0, 0), (0, 0), (0, 0)]
    table = model.energies(taps, 2)
    terms = model.correlation_terms((100, 0), taps, 2)
    near = model.branch_metric(table, terms, 0b00010)
    far = model.branch_metric(table, terms, 0b00000)
    assert model.expected_sample(taps, 0b00010) == (100, 0)
    assert model.expected_sample(taps, 0b00000) == (300, 0)
    assert near < far
    assert terms[0b000] + terms[8] > terms[0b010] + terms[8]


@pytest.mark.parametrize("seed", [0, 1, 2])
def test_pass2_trellis_matches_direct_viterbi(seed):
    rng = np.random.default_rng(100 + seed)
    # Equal and late taps defeat a metric without branch energies.
    cases = [
        [(200, 0), (100, 0), (0, 0), (0, 0), (0, 0)],
        [(150, 70), (-80, 55), (30, -25), (12, 8), (-6, 4)],
        [(100, 50), (100, 50), (100, 50), (0, 0), (0, 0)],
        [(90, 0), (-90, 40), (60, 60), (50, -40), (-40, 30)],
    ]
    for taps in cases:
        bits = random_bits(rng)
        samples = [convolve([(taps, bits)], n) for n in range(148)] + [(0, 0)] * 8
        result = run_trellis(samples, taps, 2)
        direct, _ = direct_viterbi(samples, taps)
        assert result.desired_bits == direct
        assert direct == bits


@pytest.mark.parametrize("seed", [0, 1])
def test_pass1_trellis_matches_direct_viterbi(seed):
    rng = np.random.default_rng(200 + seed)
    cases = [
        ([(200, 0), (100, 0), (0, 0)], [(0, 120), (0, -60), (0, 30)]),
        ([(150, 70), (-80, 55), (30, -25)], [(-75, 90), (70, 35), (-20, -15)]),
    ]
    for desired_taps, interferer_taps in cases:
        desired_bits = random_bits(rng)
        interferer_bits = random_bits(rng)
        samples = [convolve([(desired_taps, desired_bits), (interferer_taps, interferer_bits)], n)
                   for n in range(148)] + [(0, 0)] * 8
        result = run_trellis(samples, desired_taps + interferer_taps, 1)
        direct_desired, direct_interferer = direct_viterbi(samples, desired_taps, interferer_taps)
        assert result.desired_bits == direct_desired
        assert result.interferer_bits == direct_interferer
        assert direct_desired == desired_bits


def test_modulo_metrics_match_unbounded_metrics():
    rng = np.random.default_rng(6)
    burst = generator.generate_burst(rng, 3, 5, noise_rms=40.0)
    taps = model.estimate_pass1(burst["samples"], 3, 5, model.coefficient_set(3, 5))[1]
    for pass_number, step_taps in [(1, taps), (2, taps[:3] + [(0, 0), (0, 0)])]:
        result = run_trellis(burst["samples"], step_taps, pass_number)
        branches = model.BRANCHES[pass_number]

        # plain integers, plain compare
        metrics = [0] + [8192] * 15
        wrapped = False
        for n in range(148):
            new_metrics = []
            for state in range(16):
                candidates = [metrics[previous] + result.branch_metrics[n][hypothesis]
                              for previous, hypothesis in branches[state]]
                choice = candidates.index(min(candidates))
                assert result.decisions[n][state] == choice
                new_metrics.append(candidates[choice])
            if min(result.metrics[n]) < min(result.metrics[n - 1] if n else [0]):
                wrapped = True
            metrics = new_metrics
            assert result.metrics[n] == [metric % 65536 for metric in metrics]
        assert wrapped


def test_spread_check_can_fire(monkeypatch):
    monkeypatch.setattr(model, "METRIC_START", 40000)
    samples = [(0, 0)] * 156
    with pytest.raises(AssertionError):
        model.trellis(samples, [(100, 0)] * 5, 2)


# ---------------------------------------------------------------------------
# Whole bursts
# ---------------------------------------------------------------------------

def test_clean_bursts_decode_without_errors():
    rng = np.random.default_rng(7)
    for desired_code, interferer_code in [(0, 1), (4, 7), (6, 2)]:
        coefficients = model.coefficient_set(desired_code, interferer_code)
        burst = generator.generate_burst(rng, desired_code, interferer_code, noise_rms=0.0,
                                         interferer_present=False)
        result = model.process_burst(burst["samples"], desired_code, interferer_code, 0x40,
                                     coefficients, 0, 0, 0)
        SPREADS.append(result.pass2.largest_spread)
        assert data_errors(result.bits, burst["desired_bits"]) == 0
        assert result.bits == burst["desired_bits"]


def test_cancellation_at_0_db():
    # At seed 8 the 696 data bits give 0 errors with cancellation and 120 with
    # pass 2 alone (python3 -m pytest model -q -s -k cancellation prints both).
    rng = np.random.default_rng(8)
    cancelled = 0
    alone = 0
    for desired_code, interferer_code in [(2, 0), (5, 1), (3, 7)]:
        coefficients = model.coefficient_set(desired_code, interferer_code)
        for _ in range(2):
            burst = generator.generate_burst(rng, desired_code, interferer_code,
                                             interferer_taps=generator.interferer_at(0.0))
            result = model.process_burst(burst["samples"], desired_code, interferer_code, 0x40,
                                         coefficients, 0, 0, 0)
            assert result.detected
            SPREADS.append(result.pass1.largest_spread)
            SPREADS.append(result.pass2.largest_spread)
            cancelled += data_errors(result.bits, burst["desired_bits"])
            alone += data_errors(pass2_alone(burst["samples"], desired_code, coefficients),
                                 burst["desired_bits"])
    print("errors with cancellation %d, pass 2 alone %d" % (cancelled, alone))
    assert cancelled <= 2
    assert alone >= 100


def test_burst_result_fields():
    rng = np.random.default_rng(9)
    burst = generator.generate_burst(rng, 2, 0)
    result = model.process_burst(burst["samples"], 2, 0, CFAR_MULTIPLIER, model.coefficient_set(2, 0),
                                 9, 11, 6)
    assert result.detected
    assert len(result.taps1) == 6 and len(result.taps2) == 5
    assert len(result.cleaned) == 156 and result.cleaned[148:] == burst["samples"][148:]
    assert result.reliabilities[145:] == [None, None, None]
    assert all(0 <= value <= 15 for value in result.reliabilities[:145])
    assert result.decisions == [(result.bits[n], result.reliabilities[n]) for n in model.DATA_SYMBOLS]
    assert len(result.pass1_desired_bits) == 148 and len(result.pass1_interferer_bits) == 148
    assert result.beats == model.pack_output(result.decisions, result.quality, 11, 6)

    # reliability of d(n-3) comes from step n
    assert result.reliabilities[10] == result.pass2.reliabilities[13]

    quiet = model.process_burst(burst["samples"], 2, 0, 0xFF, model.coefficient_set(2, 0), 9, 11, 6)
    if not quiet.detected:
        assert quiet.pass1_interferer_bits is None and quiet.cleaned == burst["samples"]


# ---------------------------------------------------------------------------
# Output stream
# ---------------------------------------------------------------------------

def test_output_packing():
    decisions = [(index & 1, (index * 7) % 16) for index in range(116)]
    beats = model.pack_output(decisions, 0x12345678, 10, 5)
    assert len(beats) == 21
    tuser = 10 | (5 << 4)
    assert all(beat[1] == tuser for beat in beats)
    assert [beat[2] for beat in beats] == [0] * 20 + [1]
    assert beats[20][0] == 0x12345678

    first = beats[0][0]
    for k in range(6):
        bit, reliability = decisions[k]
        assert (first >> (5 * k)) & 1 == bit
        assert (first >> (5 * k + 1)) & 0xF == reliability
    assert first >> 30 == 0

    last = beats[19][0]
    assert last & 0x3FF == (decisions[114][0] | decisions[114][1] << 1 | decisions[115][0] << 5
                            | decisions[115][1] << 6)
    assert last >> 10 == 0


def test_quality_word_layout():
    reliabilities = [15] * 116
    word = model.quality_word(12, True, reliabilities)
    assert word & 0xF == 12
    assert (word >> 4) & 1 == 1
    assert (word >> 5) & 0x7FF == 0
    assert (word >> 16) & 0x7FF == 1740
    assert word >> 27 == 0
    assert model.quality_word(3, False, [1] * 116) == 3 | (116 << 16)


# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

def schedule_setup(carriers):
    pairs = [(carrier % 8, (carrier + 3) % 8) for carrier in range(12)]
    memory = model.coefficient_memory_image(pairs)
    configs = {carrier: (pairs[carrier][0], pairs[carrier][1], CFAR_MULTIPLIER, carrier) for carrier in range(12)}
    rng = np.random.default_rng(10)
    bursts = {}
    for carrier in carriers:
        desired_code, interferer_code = pairs[carrier]
        bursts[carrier] = generator.generate_burst(rng, desired_code, interferer_code, noise_rms=4.0)["samples"]
    return memory, configs, bursts


def expected_beats(carrier, timeslot, samples, memory, configs):
    desired_code, interferer_code, multiplier, matrix_set = configs[carrier]
    coefficients = model.read_matrix_set(memory, matrix_set)
    return model.process_burst(samples, desired_code, interferer_code, multiplier, coefficients,
                               matrix_set, carrier, timeslot).beats


def burst_event(carrier, timeslot, samples, length=156, tlast_index="end"):
    event = {"carrier": carrier, "timeslot": timeslot, "length": length, "samples": samples[:length]}
    event["tlast_index"] = length - 1 if tlast_index == "end" else tlast_index
    return event


def test_schedule_orders_a_full_half_by_carrier():
    memory, configs, bursts = schedule_setup([1, 4, 9])
    mask = (1 << 1) | (1 << 4) | (1 << 9)
    events = [burst_event(carrier, 3, bursts[carrier]) for carrier in (9, 1, 4)]
    beats = model.schedule(events, mask, configs, memory)
    expected = []
    for carrier in (1, 4, 9):
        expected += expected_beats(carrier, 3, bursts[carrier], memory, configs)
    assert beats == expected


def test_schedule_handover_rules():
    memory, configs, bursts = schedule_setup([0, 2, 5])
    mask = 0xFFF

    # timeslot change, then a repeated carrier; the last half stays open
    events = [
        burst_event(5, 0, bursts[5]),
        burst_event(2, 0, bursts[2]),
        burst_event(0, 1, bursts[0]),
        burst_event(0, 1, bursts[2]),
        burst_event(2, 1, bursts[5]),
    ]
    beats = model.schedule(events, mask, configs, memory)
    expected = (expected_beats(2, 0, bursts[2], memory, configs)
                + expected_beats(5, 0, bursts[5], memory, configs)
                + expected_beats(0, 1, bursts[0], memory, configs))
    assert beats == expected

    entries = model.schedule_bursts(events, mask, configs, memory)
    assert [(entry.half_number, entry.half, entry.carrier) for entry in entries] == [(0, 0, 2), (0, 0, 5), (1, 1, 0)]

    # the first beat of a burst for another timeslot closes the half
    events = [burst_event(5, 0, bursts[5]), burst_event(2, 4, bursts[2], length=10, tlast_index=None)]
    assert model.schedule(events, mask, configs, memory) == expected_beats(5, 0, bursts[5], memory, configs)


def test_schedule_discards():
    memory, configs, bursts = schedule_setup([0, 2])
    mask = 0xFFF & ~(1 << 7)
    samples = bursts[0]
    events = [
        burst_event(0, 2, samples, length=100),
        burst_event(0, 2, samples, length=156, tlast_index=None),
        burst_event(0, 2, samples, length=4),
        burst_event(13, 2, samples),
        burst_event(7, 2, samples),
        burst_event(2, 2, bursts[2], length=60, tlast_index=None),
        {"carrier": 2, "timeslot": 2, "length": 96, "samples": bursts[2][60:]},
        burst_event(2, 3, bursts[2]),
    ]
    beats = model.schedule(events, mask, configs, memory)
    assert beats == expected_beats(2, 2, bursts[2], memory, configs)


def test_schedule_rejects_matrix_set_13():
    memory, configs, bursts = schedule_setup([0])
    configs[0] = (0, 3, CFAR_MULTIPLIER, 13)
    with pytest.raises(ValueError):
        model.schedule([burst_event(0, 0, bursts[0])], 1, configs, memory)


def test_carrier_config_fields():
    word = model.carrier_config_word(5, 2, 0x9C, 12)
    assert word == 0x000C9C25
    assert model.carrier_config_fields(word) == (5, 2, 0x9C, 12)
    assert model.carrier_config_fields(model.DEFAULT_CARRIER_CONFIG) == (0, 0, 0x20, 0)


def test_schedule_closes_on_every_enabled_carrier():
    memory, configs, bursts = schedule_setup([0, 2])
    mask = (1 << 0) | (1 << 2)
    events = [burst_event(2, 7, bursts[2]), burst_event(0, 7, bursts[0])]
    beats = model.schedule(events, mask, configs, memory)
    assert len(beats) == 42
    assert beats[:21] == expected_beats(0, 7, bursts[0], memory, configs)
    assert model.schedule(events[:1], mask, configs, memory) == []


# ---------------------------------------------------------------------------
# Formats at full scale
# ---------------------------------------------------------------------------

def test_full_scale_bursts_stay_in_format():
    # Rail-to-rail samples and random matrices drive taps, energies and
    # branch metrics into saturation in both passes.
    rng = np.random.default_rng(12)
    spreads = []
    for trial in range(4):
        if trial % 2:
            samples = [(int(rng.choice([-512, 511])), int(rng.choice([-512, 511]))) for _ in range(156)]
        else:
            samples = [tuple(int(value) for value in rng.integers(-512, 512, 2)) for _ in range(156)]
        coefficients = [int(value) for value in rng.integers(-32768, 32768, 36)]
        result = model.process_burst(samples, 1, 4, 0, coefficients, 0, 0, 0)
        assert result.detected
        for trellis in (result.pass1, result.pass2):
            spreads.append(trellis.largest_spread)
            assert all(0 <= energy <= 65535 for energy in trellis.energies)
            assert all(-(1 << 17) <= term < 1 << 17 for terms in trellis.terms for term in terms)
            assert all(0 <= metric <= 4095 for step in trellis.branch_metrics for metric in step)
            assert all(0 <= metric < 65536 for step in trellis.metrics for metric in step)
        for tap in result.taps1 + result.taps2:
            assert -2048 <= tap[0] <= 2047 and -2048 <= tap[1] <= 2047
        assert any(abs(tap[0]) == 2048 or tap[0] == 2047 for tap in result.taps1)
        assert all(-512 <= part <= 511 for sample in result.cleaned for part in sample)
    print("largest metric spread %d" % max(spreads + SPREADS))
    assert max(spreads) < 1 << 15


def test_generator_defaults():
    rng = np.random.default_rng(13)
    ratio = 10 * math.log10(generator.channel_power(generator.DESIRED_TAPS)
                            / generator.channel_power(generator.INTERFERER_TAPS))
    assert 0.0 <= ratio <= 6.0
    burst = generator.generate_burst(rng, 0, 3)
    peak = max(max(abs(part) for part in sample) for sample in burst["samples"])
    assert 250 <= peak < 511
    assert burst["desired_bits"][61:87] == model.TSC[0]
    assert burst["desired_bits"][:3] == [0, 0, 0] and burst["desired_bits"][145:] == [0, 0, 0]
    delayed = generator.generate_burst(np.random.default_rng(14), 0, 3, interferer_delay=2)
    assert delayed["interferer_bits"][:2] == [0, 0]
    assert delayed["interferer_bits"][63:89] == model.TSC[3]
    assert generator.generate_burst(rng, 0, 3, interferer_present=False)["interferer_bits"] is None
