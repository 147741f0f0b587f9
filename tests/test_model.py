import math
import random
import time

import pytest

from model import bms_model as bms


# REFERENCE HELPERS
def sequence_chips(cinit, m0, count):
    # Gold sequence written from the recurrences, independent of the state form
    length = 1600 + 2 * m0 + count
    x1 = [1] + [0] * 30
    x2 = [(cinit >> i) & 1 for i in range(31)]
    for n in range(length):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[1600 + 2 * m0 + k] + x2[1600 + 2 * m0 + k]) % 2 for k in range(count)]


def stepped_state(state, steps, taps):
    for _ in range(steps):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 30)
    return state


def rounded(acc, scale):
    if scale:
        acc = (acc + 2 ** (scale - 1)) // 2 ** scale
    return max(-32768, min(32767, acc))


def scalar_outputs(res, cfg, n_id, segment):
    words = (cfg.re_count + 1) // 2
    chips = bms.gold_chips(bms.c_init(n_id, cfg.slot, cfg.symbol), cfg.m0, 4 * words)
    padded = list(res) + [(0, 0)] * (2 * words - len(res))

    outputs = []
    for first in range(0, words, segment):
        acc_i = acc_q = 0
        for w in range(first, min(first + segment, words)):
            for r in (2 * w, 2 * w + 1):
                s0 = 1 - 2 * chips[2 * r]
                s1 = 1 - 2 * chips[2 * r + 1]
                i, q = padded[r]
                acc_i += s0 * i + s1 * q
                acc_q += s0 * q - s1 * i
        outputs.append((rounded(acc_i, cfg.scale), rounded(acc_q, cfg.scale)))
    return outputs


def planted_res(n_id, cfg, amplitude, noise, seed):
    rng = random.Random(seed)
    chips = bms.gold_chips(bms.c_init(n_id, cfg.slot, cfg.symbol), cfg.m0, 2 * cfg.re_count)
    res = []
    for r in range(cfg.re_count):
        i = amplitude * (1 - 2 * chips[2 * r]) + rng.randint(-noise, noise)
        q = amplitude * (1 - 2 * chips[2 * r + 1]) + rng.randint(-noise, noise)
        res.append((i, q))
    return res


def turn_error(angle, x, y):
    exact = math.atan2(y, x) / (2 * math.pi) * 65536 % 65536
    return abs((angle - exact + 32768) % 65536 - 32768)


def symbol_beats(lane, slot, symbol, subcarriers, seed=0):
    rng = random.Random(seed)
    beats = []
    for k in range(0, len(subcarriers), 2):
        pair = subcarriers[k:k + 2]
        beat = bms.Beat(slot=slot, symbol=symbol, lane_a=lane, sc_a=pair[0],
                        i_a=rng.randint(-9000, 9000), q_a=rng.randint(-9000, 9000))
        if len(pair) == 2:
            beat.lane_b, beat.sc_b = lane, pair[1]
            beat.i_b, beat.q_b = rng.randint(-9000, 9000), rng.randint(-9000, 9000)
        else:
            beat.lane_b = (lane + 1) % 8
        beats.append(beat)
    return beats


def beat_res(beats, lane):
    found = {}
    for beat in beats:
        if beat.lane_a == lane:
            found[beat.sc_a] = (beat.i_a, beat.q_a)
        if beat.lane_b == lane:
            found[beat.sc_b] = (beat.i_b, beat.q_b)
    return found


# SEEDS AND GOLD SEQUENCE
@pytest.mark.parametrize("cinit, m0", [(0, 0), (1, 0), (0x5A5A5A5, 3), (bms.STATE_MASK, 2047), (0x1234567, 4095)])
def test_gold_matches_recurrence(cinit, m0):
    assert bms.gold_chips(cinit, m0, 96) == sequence_chips(cinit, m0, 96)


def test_gold_matches_direct_stepping():
    for cinit, m0 in ((bms.c_init(300, 7, 9), 5), (bms.c_init(1023, 127, 15), 100)):
        x1 = stepped_state(1, 1600 + 2 * m0, (0, 3))
        x2 = stepped_state(cinit, 1600 + 2 * m0, (0, 1, 2, 3))
        chips = []
        for _ in range(40):
            chips.append((x1 ^ x2) & 1)
            x1 = stepped_state(x1, 1, (0, 3))
            x2 = stepped_state(x2, 1, (0, 1, 2, 3))
        assert bms.gold_chips(cinit, m0, 40) == chips


def test_c_init_formula_and_increment():
    rng = random.Random(11)
    for _ in range(200):
        slot, symbol, n_id = rng.randrange(128), rng.randrange(16), rng.randrange(1100)
        a = 14 * slot + symbol + 1
        expected = (2 ** 10 * a * (2 * n_id + 1) + n_id) % 2 ** 31
        assert bms.c_init(n_id, slot, symbol) == expected
        stepped = (bms.c_init(n_id, slot, symbol) + 2 ** 11 * a + 1) % 2 ** 31
        assert stepped == bms.c_init(n_id + 1, slot, symbol)
        assert bms.seed_unit(slot, symbol) == (2 ** 11 * a + 1) % 2 ** 31


@pytest.mark.parametrize("m0", [0, 1, 700, 2047])
def test_jump_columns(m0):
    columns = bms.jump_columns(m0)
    assert len(columns) == 31
    for b in (0, 1, 2, 3, 17, 30):
        assert columns[b] == stepped_state(1 << b, 1600 + 2 * m0, (0, 1, 2, 3))

    seed = 0x3C0FFEE & bms.STATE_MASK
    assert bms.x2_start(seed, columns) == stepped_state(seed, 1600 + 2 * m0, (0, 1, 2, 3))
    assert bms.x1_start(m0) == stepped_state(1, 1600 + 2 * m0, (0, 3))


def test_chip_matrix_matches_gold():
    seeds = [bms.c_init(n, 4, 2) for n in (0, 1, 511, 1023, 1030)]
    matrix = bms.chip_matrix(seeds, 33, 200)
    for row, seed in zip(matrix, seeds):
        assert [int(c) for c in row] == bms.gold_chips(seed, 33, 200)


# SCALING
@pytest.mark.parametrize("acc, scale, expected", [
    (-1, 1, 0), (-2, 1, -1), (-3, 1, -1), (-5, 2, -1), (-6, 2, -1), (-7, 2, -2),
    (5, 1, 3), (6, 2, 2), (-33_554_432, 20, -32), (1000, 0, 1000),
])
def test_rounding_shift(acc, scale, expected):
    assert bms.scale_sum(acc, scale) == (expected, False)


def test_scale_saturation():
    assert bms.scale_sum(32768, 0) == (32767, True)
    assert bms.scale_sum(-32769, 0) == (-32768, True)
    assert bms.scale_sum(-32768, 0) == (-32768, False)
    assert bms.scale_sum(65535, 1) == (32767, True)
    assert bms.scale_sum(65534, 1) == (32767, False)


# SWEEP
def test_sweep_matches_scalar_reference():
    rng = random.Random(5)
    cfg = bms.LaneConfig(slot=19, symbol=3, re_count=75, m0=211, det_segment=7, scale=3)
    res = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(cfg.re_count)]
    result = bms.sweep(res, cfg)
    for n_id in (0, 1, 17, 300, 1023):
        outputs = scalar_outputs(res, cfg, n_id, cfg.det_segment)
        energy = min(sum(i * i + q * q for i, q in outputs), 2 ** 32 - 1)
        assert result.energies[n_id] == energy


def test_planted_id_wins():
    cfg = bms.LaneConfig(slot=7, symbol=9, re_count=512, m0=5, det_segment=6, scale=6)
    res = planted_res(300, cfg, 2000, 300, seed=1)

    started = time.perf_counter()
    result = bms.sweep(res, cfg)
    elapsed = time.perf_counter() - started

    assert elapsed < 10
    assert len(result.energies) == bms.IDS
    assert max(range(bms.IDS), key=result.energies.__getitem__) == 300
    ranked = sorted(result.energies, reverse=True)
    assert ranked[0] > 2 * ranked[1]
    assert not result.saturated
    assert result.passes == 64
    assert result.sweep_cycles == 16384
    assert [e for p in result.pass_energies for e in p] == result.energies


def test_pass_layout_with_twelve_hypotheses():
    cfg = bms.LaneConfig(re_count=40, det_segment=4, scale=2)
    res = planted_res(1020, cfg, 500, 50, seed=2)
    result = bms.sweep(res, cfg, hypotheses=12)
    assert result.passes == 86
    assert len(result.pass_energies) == 86 and all(len(p) == 12 for p in result.pass_energies)
    assert [e for p in result.pass_energies for e in p][:bms.IDS] == result.energies
    assert result.sweep_cycles == 85 * 20 + 20
    assert max(range(bms.IDS), key=result.energies.__getitem__) == 1020
    with pytest.raises(ValueError):
        bms.sweep(res, cfg, hypotheses=14)


def test_sweep_cycles():
    assert bms.sweep_cycles(512, 16) == 16384
    assert bms.sweep_cycles(2, 16) == 63 * 24 + 1
    assert bms.sweep_cycles(511, 24) == 42 * 256 + 256


def test_full_scale_saturates():
    cfg = bms.LaneConfig(slot=1, symbol=2, re_count=512, m0=9, det_segment=1, est_segment=1, scale=0)
    res = planted_res(77, cfg, 32767, 0, seed=0)
    result = bms.sweep(res, cfg)
    assert result.saturated
    assert result.energies[77] == 2 ** 32 - 1

    estimates, saturated = bms.estimate(res, cfg, 77)
    assert saturated
    assert len(estimates) == 256
    assert set(estimates) == {(32767, 0)}

    negative = [(-i, -q) for i, q in res]
    estimates, saturated = bms.estimate(negative, cfg, 77)
    assert saturated and set(estimates) == {(-32768, 0)}


def test_estimate_matches_sweep():
    cfg = bms.LaneConfig(slot=40, symbol=11, re_count=333, m0=12, det_segment=6, est_segment=6, scale=5)
    res = planted_res(512, cfg, 3000, 900, seed=3)
    estimates, saturated = bms.estimate(res, cfg, 512)
    assert not saturated
    assert len(estimates) == math.ceil(167 / 6)
    assert estimates == scalar_outputs(res, cfg, 512, cfg.est_segment)
    assert sum(i * i + q * q for i, q in estimates) == bms.sweep(res, cfg).energies[512]


def test_wrong_re_count_is_refused():
    cfg = bms.LaneConfig(re_count=10)
    with pytest.raises(ValueError):
        bms.sweep([(0, 0)] * 9, cfg)
    with pytest.raises(ValueError):
        bms.sweep([(40000, 0)] * 10, cfg)


# METRICS AND PEAK SCAN
def test_accumulate_saturates():
    metrics = [0] * bms.IDS
    metrics[5] = 2 ** 32 - 10
    energies = [3] * bms.IDS
    metrics, saturated = bms.accumulate(metrics, energies)
    assert not saturated and metrics[5] == 2 ** 32 - 7
    metrics, saturated = bms.accumulate(metrics, [6] * bms.IDS)
    assert not saturated and metrics[5] == 2 ** 32 - 1
    metrics, saturated = bms.accumulate(metrics, [1] * bms.IDS)
    assert saturated and metrics[5] == 2 ** 32 - 1 and metrics[6] == 10


def test_peak_scan_is_strict():
    metrics = [0] * bms.IDS
    metrics[3], metrics[900], metrics[1023] = 101, 100, 2 ** 32 - 1
    assert bms.peak_scan(metrics, 100) == [3, 1023]
    assert bms.peak_scan(metrics, 2 ** 32 - 1) == []
    records = bms.scan_records(2, metrics, 100)
    assert records == [bms.detection_record(2, 3, 101), bms.detection_record(2, 1023, 2 ** 32 - 1),
                       bms.end_of_scan_record(2, 2, 100)]


def test_engine_detects_planted_id():
    cfg = bms.LaneConfig(slot=2, symbol=4, re_count=64, m0=3, det_segment=4, scale=4)
    beats = []
    for lane in (0, 1):
        res = planted_res(300, cfg, 1500, 200, seed=lane)
        for k in range(0, cfg.re_count, 2):
            beats.append(bms.Beat(slot=2, symbol=4, lane_a=lane, sc_a=k, i_a=res[k][0], q_a=res[k][1],
                                  lane_b=lane, sc_b=k + 1, i_b=res[k + 1][0], q_b=res[k + 1][1]))
    lane_cfgs = [cfg, cfg] + [None] * 6
    result = bms.engine_sweep(beats, lane_cfgs, thresholds=[2 ** 24, None, None, None])
    assert [c.state for c in result.captures[:2]] == ["held", "held"]
    metric = result.metrics[0][300]
    assert metric == result.sweeps[0].energies[300] + result.sweeps[1].energies[300]
    assert result.records == [bms.detection_record(0, 300, metric), bms.end_of_scan_record(0, 1, 2 ** 24)]


# CORDIC
@pytest.mark.parametrize("turns", [k / 8 for k in range(8)])
def test_cordic_axes_and_quadrants(turns):
    radius = 2 ** 20
    x = round(radius * math.cos(2 * math.pi * turns))
    y = round(radius * math.sin(2 * math.pi * turns))
    assert turn_error(bms.cordic_angle(x, y), x, y) <= 4


def test_cordic_random_vectors():
    rng = random.Random(8)
    for _ in range(2000):
        radius = 2 ** rng.uniform(16, 46.9)
        theta = rng.uniform(0, 2 * math.pi)
        x, y = int(radius * math.cos(theta)), int(radius * math.sin(theta))
        assert turn_error(bms.cordic_angle(x, y), x, y) <= 4


def test_cordic_fold_and_range():
    assert bms.cordic_angle(-2 ** 40, 0) == 32768
    assert bms.cordic_angle(2 ** 40, 0) == 0
    assert bms.cordic_angle(2 ** 47 - 1, -2 ** 47) == bms.cordic_angle(2 ** 46 - 1, -2 ** 46)
    with pytest.raises(ValueError):
        bms.cordic_angle(2 ** 47, 0)


# MEASUREMENT
def test_measure_small_case():
    h = [(100, 0), (0, 100)]
    result = bms.measure(h, h)
    assert result["n"] == 2
    assert result["rsrp"] == 40000 // 4
    assert result["noise"] == 40000 // 4
    assert result["sinr"] == 0
    assert turn_error(result["timing_phase"], 0, 1) <= 4
    assert result["freq_phase"] == 0


def test_measure_single_estimate():
    result = bms.measure([(300, -400)], [(0, 500)])
    assert result["n"] == 1
    assert result["rsrp"] == 500000 // 2
    assert result["noise"] == 0
    assert result["sinr"] == 2 ** 32 - 1


def test_measure_trs_and_truncation():
    rng = random.Random(4)
    step, offset = 2 * math.pi / 50, 2 * math.pi * 0.3

    def rotated(start, count, amplitude):
        return [(round(amplitude * math.cos(start + k * step)) + rng.randint(-30, 30),
                 round(amplitude * math.sin(start + k * step)) + rng.randint(-30, 30)) for k in range(count)]

    est0, est1 = rotated(0.1, 200, 9000), rotated(1.3, 200, 7000)
    partner0, partner1 = rotated(0.1 + offset, 90, 9000), rotated(1.3 + offset, 90, 7000)
    result = bms.measure(est0, est1, partner0, partner1)

    assert result["n"] == 140
    assert abs(result["timing_phase"] - 65536 / 50) < 30
    assert abs(result["freq_phase"] - 0.3 * 65536) < 30

    sums = result["sums"]
    power = sum(i * i + q * q for i, q in est0[:140] + est1[:140])
    assert sums["p"] == power
    assert result["rsrp"] == power // 280
    assert result["noise"] == sums["d"] // (4 * 139)
    assert result["sinr"] == (result["rsrp"] - result["noise"]) * 256 // result["noise"]
    assert sums["xi"] == sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(partner0 + partner1, est0[:90] + est1[:90]))


# RECORDS
def test_records():
    assert bms.detection_record(2, 300, 0x12345678) == 0x12012C0012345678
    assert bms.end_of_scan_record(1, 1024, 0xFFFFFFFF) == 0x31000400FFFFFFFF
    result = {"n": 140, "rsrp": 0xDEADBEEF, "noise": 7, "sinr": 0x01020304,
              "timing_phase": 0xABCD, "freq_phase": 0x1234}
    assert bms.measurement_record(11, result, True) == [0x2B8C0001DEADBEEF, 0x0102030400000007, 0x1234ABCD]
    assert bms.measurement_record(0, result, False)[0] == 0x208C0000DEADBEEF
    with pytest.raises(ValueError):
        bms.detection_record(4, 0, 0)
    with pytest.raises(ValueError):
        bms.measurement_record(12, result, False)


# CAPTURE
def test_capture_comb_and_hold():
    cfg = bms.LaneConfig(slot=5, symbol=6, sc_first=10, comb=3, re_count=4)
    beats = symbol_beats(2, 5, 6, list(range(4, 40)))
    beats.insert(0, bms.Beat(valid=0, slot=5, symbol=6, lane_a=2, sc_a=10))
    result = bms.capture(beats, 2, cfg)
    found = beat_res(beats[1:], 2)
    assert result.state == "held"
    assert result.res == [found[sc] for sc in (10, 13, 16, 19)]
    assert not (result.overrun or result.order_error or result.aborted)
    assert result.words == bms.words_from_res(result.res)


def test_capture_ignores_other_lanes_and_symbols():
    cfg = bms.LaneConfig(slot=1, symbol=0, sc_first=0, comb=1, re_count=6)
    beats = symbol_beats(3, 1, 1, list(range(0, 20)))
    beats += symbol_beats(4, 1, 0, list(range(0, 20)), seed=1)
    beats += symbol_beats(3, 1, 0, list(range(0, 20)), seed=2)
    result = bms.capture(beats, 3, cfg)
    found = beat_res(beats[-10:], 3)
    assert result.state == "held"
    assert result.res == [found[sc] for sc in range(6)]
    assert not (result.overrun or result.order_error or result.aborted)


def test_capture_overrun():
    cfg = bms.LaneConfig(sc_first=10, re_count=4)
    result = bms.capture(symbol_beats(0, 0, 0, [2, 5, 11, 12, 13, 14]), 0, cfg)
    assert result.state == "free" and result.overrun
    assert result.res == [] and result.words == []


def test_capture_order_error():
    cfg = bms.LaneConfig(sc_first=10, comb=1, re_count=4)
    beats = symbol_beats(0, 0, 0, [10, 11, 11, 12, 13])
    result = bms.capture(beats, 0, cfg)
    assert result.state == "held" and result.order_error
    assert [re for re in result.res] == [
        (beats[0].i_a, beats[0].q_a), (beats[0].i_b, beats[0].q_b),
        (beats[1].i_b, beats[1].q_b), (beats[2].i_a, beats[2].q_a)]


def test_capture_abort_and_hole():
    cfg = bms.LaneConfig(slot=3, symbol=4, sc_first=0, comb=2, re_count=8)
    beats = symbol_beats(1, 3, 4, [0, 2, 4, 8, 10, 12]) + symbol_beats(1, 3, 5, [0, 2])
    result = bms.capture(beats, 1, cfg)
    assert result.state == "free" and result.aborted
    assert len(result.res) == 3

    result = bms.capture(beats[:3], 1, cfg)
    assert result.state == "capturing" and not result.aborted


def test_capture_odd_count_words():
    cfg = bms.LaneConfig(re_count=3)
    beats = [bms.Beat(lane_a=0, sc_a=0, i_a=-1, q_a=-2, lane_b=0, sc_b=1, i_b=3, q_b=-32768),
             bms.Beat(lane_a=0, sc_a=2, i_a=32767, q_a=-5, lane_b=0, sc_b=3, i_b=9, q_b=9)]
    result = bms.capture(beats, 0, cfg)
    assert result.state == "held"
    assert result.res == [(-1, -2), (3, -32768), (32767, -5)]
    assert result.words == [0x80000003FFFEFFFF, 0xFFFB7FFF]
    assert bms.res_from_words(result.words, 3) == result.res


# RE COUNT OF 0
def test_zero_re_count_captures_1024_and_reads_one_word():
    cfg = bms.LaneConfig(slot=8, symbol=2, sc_first=0, comb=1, re_count=0, m0=44, det_segment=6, scale=2)
    beats = symbol_beats(0, 8, 2, list(range(1030)), seed=4)
    result = bms.capture(beats, 0, cfg)
    found = beat_res(beats, 0)
    assert result.state == "held" and not result.order_error
    assert result.res == [found[sc] for sc in range(1024)]
    assert result.words == bms.words_from_res(result.res[512:])

    two = bms.LaneConfig(**{**cfg.__dict__, "re_count": 2})
    sweep = bms.sweep(result.res, cfg, hypotheses=12)
    assert sweep.energies == bms.sweep(result.res[512:514], two, hypotheses=12).energies
    assert sweep.sweep_cycles == bms.sweep_cycles(2, 12) == 85 * 20 + 1
    estimates, _ = bms.estimate(result.res, cfg, 300)
    assert len(estimates) == 1 and estimates == bms.estimate(result.res[512:514], two, 300)[0]

    assert bms.capture(beats[:511], 0, cfg).state == "capturing"
    with pytest.raises(ValueError):
        bms.sweep(result.res[:512], cfg)
    with pytest.raises(ValueError):
        bms.sweep(result.res[:1], bms.LaneConfig(re_count=1))


# TIMING AT THE PORTS
def test_reset_answer_edge():
    assert [bms.reset_answer_edge(ph) for ph in range(4)] == [4, 5, 4, 5]


def test_empty_scan_limit():
    assert bms.empty_scan_cycles() == 256 * 3
    assert bms.empty_scan_cycles() < bms.EMPTY_SCAN_LIMIT
