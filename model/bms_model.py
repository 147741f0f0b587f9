from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

# SIZES AND CONSTANTS
HYPOTHESES = 16
IDS = 1024
LANES = 8
CARRIERS = 4
MAX_ESTIMATES = 140
CAPTURE_WORDS = 256
ZERO_COUNT_RES = 1024
T_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

STATE_BITS = 31
STATE_MASK = (1 << STATE_BITS) - 1
ACC_BITS = 26
SUM_BITS = 48
U32_MAX = (1 << 32) - 1
I16_MIN = -(1 << 15)
I16_MAX = (1 << 15) - 1
CORDIC_LIMIT = 1 << 29
HALF_TURN = 1 << 15


# CONFIGURATION AND RESULTS
@dataclass
class LaneConfig:
    slot: int = 0
    symbol: int = 0
    sc_first: int = 0
    comb: int = 1
    re_count: int = 512
    m0: int = 0
    det_segment: int = 6
    est_segment: int = 1
    scale: int = 0


@dataclass
class Beat:
    valid: int = 1
    slot: int = 0
    symbol: int = 0
    lane_a: int = 0
    sc_a: int = 0
    i_a: int = 0
    q_a: int = 0
    lane_b: int = 0
    sc_b: int = 0
    i_b: int = 0
    q_b: int = 0


@dataclass
class CaptureResult:
    state: str = "armed"
    res: list = field(default_factory=list)
    words: list = field(default_factory=list)
    overrun: bool = False
    order_error: bool = False
    aborted: bool = False


@dataclass
class SweepResult:
    energies: list
    saturated: bool
    passes: int
    sweep_cycles: int
    pass_energies: list


@dataclass
class EngineResult:
    captures: list
    sweeps: list
    metrics: list
    saturated: list
    records: list


def _field(value, low, high, name):
    value = int(value)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")
    return value


def _effective(cfg):
    # Zero reads back as one in the comb and segment fields.
    return LaneConfig(
        slot=_field(cfg.slot, 0, 127, "slot"),
        symbol=_field(cfg.symbol, 0, 15, "symbol"),
        sc_first=_field(cfg.sc_first, 0, 4095, "sc_first"),
        comb=_field(cfg.comb or 1, 1, 12, "comb"),
        re_count=_re_count(cfg.re_count),
        m0=_field(cfg.m0, 0, 4095, "m0"),
        det_segment=_field(cfg.det_segment or 1, 1, 63, "det_segment"),
        est_segment=_field(cfg.est_segment or 1, 1, 63, "est_segment"),
        scale=_field(cfg.scale, 0, 20, "scale"),
    )


def _re_count(value):
    # 0 is kept apart: it captures 1,024 REs and reads one word.
    value = int(value)
    if value != 0 and not 2 <= value <= 2 * CAPTURE_WORDS:
        raise ValueError(f"re_count = {value} is neither 0 nor within 2..512")
    return value


def _check_hypotheses(hypotheses):
    if hypotheses % 4 or not 12 <= hypotheses <= 24:
        raise ValueError(f"hypotheses = {hypotheses} is not a multiple of 4 from 12 to 24")
    return hypotheses


def word_count(re_count):
    return (re_count + 1) // 2 if re_count else 1


def captured_count(re_count):
    return re_count or ZERO_COUNT_RES


def pass_count(hypotheses=HYPOTHESES):
    return -(-IDS // hypotheses)


def sweep_cycles(re_count, hypotheses=HYPOTHESES):
    words = word_count(re_count)
    return (pass_count(hypotheses) - 1) * max(words, hypotheses + 8) + words


# SEEDS
def c_init(n_id, slot, symbol):
    a = 14 * slot + symbol + 1
    return ((a * (2 * n_id + 1) << 10) + n_id) & STATE_MASK


def seed_unit(slot, symbol):
    a = 14 * slot + symbol + 1
    return ((a << 11) + 1) & STATE_MASK


def jump_length(m0):
    return 1600 + 2 * m0


# GOLD SEQUENCE
def x1_step(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


def x2_step(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 30)


@lru_cache(maxsize=4)
def _x2_unit_sequence(length):
    # Bit b of entry k is x2(k) started from unit vector b, so the whole
    # x2 sequence of any seed is a parity of seed AND entry.
    sequence = [1 << k for k in range(STATE_BITS)]
    for k in range(length - STATE_BITS):
        sequence.append(sequence[k] ^ sequence[k + 1] ^ sequence[k + 2] ^ sequence[k + 3])
    return sequence


@lru_cache(maxsize=4)
def _x1_sequence(length):
    sequence = [1] + [0] * (STATE_BITS - 1)
    for k in range(length - STATE_BITS):
        sequence.append(sequence[k] ^ sequence[k + 3])
    return sequence


def _sequence_length(needed):
    length = 12288
    while length < needed:
        length *= 2
    return length


def _window(m0, count):
    start = jump_length(m0)
    length = _sequence_length(start + count + STATE_BITS)
    return start, _x1_sequence(length), _x2_unit_sequence(length)


def jump_columns(m0):
    start, _, x2_units = _window(m0, 0)
    columns = []
    for b in range(STATE_BITS):
        column = 0
        for i in range(STATE_BITS):
            column |= ((x2_units[start + i] >> b) & 1) << i
        columns.append(column)
    return columns


def x1_start(m0):
    start, x1_bits, _ = _window(m0, 0)
    return sum(x1_bits[start + i] << i for i in range(STATE_BITS))


def x2_start(cinit, columns):
    state = 0
    for b in range(STATE_BITS):
        if (cinit >> b) & 1:
            state ^= columns[b]
    return state


def gold_chips(cinit, m0, count):
    x1 = x1_start(m0)
    x2 = x2_start(cinit & STATE_MASK, jump_columns(m0))

    chips = []
    for _ in range(count):
        chips.append((x1 ^ x2) & 1)
        x1 = x1_step(x1)
        x2 = x2_step(x2)
    return chips


def chip_matrix(cinits, m0, count):
    start, x1_bits, x2_units = _window(m0, count)
    bit = np.arange(STATE_BITS, dtype=np.int64)

    units = np.array(x2_units[start:start + count], dtype=np.int64)
    unit_bits = ((units[None, :] >> bit[:, None]) & 1).astype(np.int32)
    seeds = np.array(cinits, dtype=np.int64)
    seed_bits = ((seeds[:, None] >> bit[None, :]) & 1).astype(np.int32)

    x2 = (seed_bits @ unit_bits) & 1
    x1 = np.array(x1_bits[start:start + count], dtype=np.int32)
    return (x2 ^ x1[None, :]).astype(np.int8)


# CAPTURE
def words_from_res(res):
    words = []
    for w in range(0, len(res), 2):
        i0, q0 = res[w]
        word = (i0 & 0xFFFF) | ((q0 & 0xFFFF) << 16)
        if w + 1 < len(res):
            i1, q1 = res[w + 1]
            word |= ((i1 & 0xFFFF) << 32) | ((q1 & 0xFFFF) << 48)
        words.append(word)
    return words


def memory_words(res):
    # The write address is the pair index modulo 256, so a longer capture keeps its last words.
    words = words_from_res(res)
    if len(words) <= CAPTURE_WORDS:
        return words
    memory = {}
    for w, word in enumerate(words):
        memory[w % CAPTURE_WORDS] = word
    return [memory[w] for w in range(CAPTURE_WORDS)]


def read_res(res, re_count):
    """REs of the capture-memory words that a sweep or an estimate reads."""
    count = captured_count(re_count)
    if len(res) != count:
        raise ValueError(f"{len(res)} REs given for re_count {re_count}")
    first = max(0, count - 2 * CAPTURE_WORDS)
    return list(res[first:first + 2 * word_count(re_count)])


def res_from_words(words, re_count):
    res = []
    for word in words:
        for half in (0, 32):
            i = (word >> half) & 0xFFFF
            q = (word >> (half + 16)) & 0xFFFF
            res.append((i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)))
    return res[:re_count]


def _beat_res(beat):
    yield beat.lane_a, beat.sc_a, beat.i_a, beat.q_a
    yield beat.lane_b, beat.sc_b, beat.i_b, beat.q_b


def capture(beats, lane, cfg):
    cfg = _effective(cfg)
    result = CaptureResult(state="armed")
    previous = None
    expected = cfg.sc_first

    for beat in beats:
        if not beat.valid:
            continue
        armed_symbol = beat.slot == cfg.slot and beat.symbol == cfg.symbol

        for re_lane, sc, i, q in _beat_res(beat):
            if re_lane != lane or result.state in ("free", "held"):
                continue

            # other symbols
            if not armed_symbol:
                if result.state == "capturing":
                    result.state = "free"
                    result.aborted = True
                else:
                    previous = None
                continue

            # order check
            out_of_order = previous is not None and sc <= previous
            previous = sc
            if out_of_order:
                result.order_error = True
                continue

            # window
            if result.state == "armed":
                if sc < cfg.sc_first:
                    continue
                if sc > cfg.sc_first:
                    result.state = "free"
                    result.overrun = True
                    continue
                result.state = "capturing"
            elif sc != expected:
                continue

            result.res.append((_field(i, I16_MIN, I16_MAX, "I"), _field(q, I16_MIN, I16_MAX, "Q")))
            expected += cfg.comb
            if len(result.res) == captured_count(cfg.re_count):
                result.state = "held"

    result.words = memory_words(result.res)
    return result


# SEGMENT SUMS
def scale_sum(acc, scale):
    if scale:
        acc = (acc + (1 << (scale - 1))) >> scale
    clipped = min(max(acc, I16_MIN), I16_MAX)
    return clipped, clipped != acc


def _re_arrays(res, cfg):
    res = read_res(res, cfg.re_count)
    values = np.zeros((2 * word_count(cfg.re_count), 2), dtype=np.int64)
    values[:len(res)] = np.array(res, dtype=np.int64).reshape(-1, 2)
    if values.min() < I16_MIN or values.max() > I16_MAX:
        raise ValueError("RE outside 16-bit signed range")
    return values[:, 0], values[:, 1]


def _segment_outputs(chips, i, q, segment, scale):
    signs = 1 - 2 * chips.astype(np.int64)
    s0 = signs[:, 0::2]
    s1 = signs[:, 1::2]

    # descramble and pair
    d_i = s0 * i[None, :] + s1 * q[None, :]
    d_q = s0 * q[None, :] - s1 * i[None, :]
    word_i = d_i[:, 0::2] + d_i[:, 1::2]
    word_q = d_q[:, 0::2] + d_q[:, 1::2]

    # coherent sums
    starts = np.arange(0, word_i.shape[1], segment)
    acc_i = np.add.reduceat(word_i, starts, axis=1)
    acc_q = np.add.reduceat(word_q, starts, axis=1)
    acc_limit = 1 << (ACC_BITS - 1)
    for acc in (acc_i, acc_q):
        assert acc.min() >= -acc_limit and acc.max() < acc_limit, "coherent sum overflow"

    # scale and saturate
    if scale:
        acc_i = (acc_i + (1 << (scale - 1))) >> scale
        acc_q = (acc_q + (1 << (scale - 1))) >> scale
    y_i = np.clip(acc_i, I16_MIN, I16_MAX)
    y_q = np.clip(acc_q, I16_MIN, I16_MAX)
    clipped = bool((y_i != acc_i).any() or (y_q != acc_q).any())
    return y_i, y_q, clipped


# SWEEP
def sweep(res, cfg, hypotheses=HYPOTHESES):
    cfg = _effective(cfg)
    hypotheses = _check_hypotheses(hypotheses)
    passes = pass_count(hypotheses)
    words = word_count(cfg.re_count)
    i, q = _re_arrays(res, cfg)

    seeds = [c_init(n, cfg.slot, cfg.symbol) for n in range(passes * hypotheses)]
    chips = chip_matrix(seeds, cfg.m0, 4 * words)
    y_i, y_q, saturated = _segment_outputs(chips, i, q, cfg.det_segment, cfg.scale)

    # pass energies
    energy = (y_i * y_i + y_q * y_q).sum(axis=1)
    if (energy > U32_MAX).any():
        saturated = True
    energy = np.minimum(energy, U32_MAX)

    totals = [int(e) for e in energy]
    pass_energies = [totals[p * hypotheses:(p + 1) * hypotheses] for p in range(passes)]
    return SweepResult(
        energies=totals[:IDS],
        saturated=saturated,
        passes=passes,
        sweep_cycles=sweep_cycles(cfg.re_count, hypotheses),
        pass_energies=pass_energies,
    )


# HYPOTHESIS BUFFER AND PEAK SCAN
def accumulate(metrics, energies):
    if len(metrics) != IDS or len(energies) != IDS:
        raise ValueError("metrics and energies hold one entry per ID")
    saturated = False
    updated = []
    for metric, energy in zip(metrics, energies):
        total = metric + energy
        if total > U32_MAX:
            total = U32_MAX
            saturated = True
        updated.append(total)
    return updated, saturated


def peak_scan(metrics, threshold):
    return [n for n, metric in enumerate(metrics) if metric > threshold]


def scan_records(carrier, metrics, threshold):
    detected = peak_scan(metrics, threshold)
    records = [detection_record(carrier, n, metrics[n]) for n in detected]
    records.append(end_of_scan_record(carrier, len(detected), threshold))
    return records


# ESTIMATE
def estimate(res, cfg, n_id):
    cfg = _effective(cfg)
    n_id = _field(n_id, 0, IDS - 1, "ID")
    words = word_count(cfg.re_count)
    i, q = _re_arrays(res, cfg)

    chips = chip_matrix([c_init(n_id, cfg.slot, cfg.symbol)], cfg.m0, 4 * words)
    y_i, y_q, saturated = _segment_outputs(chips, i, q, cfg.est_segment, cfg.scale)
    return [(int(a), int(b)) for a, b in zip(y_i[0], y_q[0])], saturated


# MEASUREMENT
def _check_sum(value):
    limit = 1 << (SUM_BITS - 1)
    assert -limit <= value < limit, "measurement sum overflow"
    return value


def cordic_angle(x, y):
    limit = 1 << (SUM_BITS - 1)
    if not (-limit <= x < limit and -limit <= y < limit):
        raise ValueError("CORDIC input outside 48-bit signed range")

    # half-plane fold
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, HALF_TURN

    # normalize
    shift = 0
    while not (-CORDIC_LIMIT <= x >> shift < CORDIC_LIMIT
               and -CORDIC_LIMIT <= y >> shift < CORDIC_LIMIT):
        shift += 1
    x >>= shift
    y >>= shift

    # vectoring
    z = 0
    for i, step in enumerate(T_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        assert -(1 << 31) <= x < (1 << 31) and -(1 << 31) <= y < (1 << 31), "CORDIC overflow"
    return (angle + z) & 0xFFFF


def _estimates(values):
    kept = []
    for yi, yq in list(values)[:MAX_ESTIMATES]:
        kept.append((_field(yi, I16_MIN, I16_MAX, "hI"), _field(yq, I16_MIN, I16_MAX, "hQ")))
    return kept


def _correlation(later, earlier):
    ci = cq = 0
    for (li, lq), (ei, eq) in zip(later, earlier):
        ci += li * ei + lq * eq
        cq += lq * ei - li * eq
    return ci, cq


def measure(est0, est1, partner0=None, partner1=None):
    antennas = [_estimates(est0), _estimates(est1)]
    n = min(len(h) for h in antennas)
    antennas = [h[:n] for h in antennas]
    trs = partner0 is not None or partner1 is not None

    # sums over both antennas
    power = difference = ci = cq = xi = xq = 0
    for h in antennas:
        power += sum(hi * hi + hq * hq for hi, hq in h)
        difference += sum((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2 for a, b in zip(h[1:], h))
        step_i, step_q = _correlation(h[1:], h)
        ci += step_i
        cq += step_q
    if trs:
        partners = [_estimates(partner0 or []), _estimates(partner1 or [])]
        for h, h2 in zip(antennas, partners):
            cross_i, cross_q = _correlation(h2, h)
            xi += cross_i
            xq += cross_q
    for value in (power, difference, ci, cq, xi, xq):
        _check_sum(value)

    # reported values
    rsrp = min(power // (2 * n), U32_MAX) if n else 0
    noise = min(difference // (4 * (n - 1)), U32_MAX) if n >= 2 else 0
    signal = rsrp - noise if rsrp > noise else 0
    sinr = min(signal * 256 // noise, U32_MAX) if noise else U32_MAX

    return {
        "n": n,
        "rsrp": rsrp,
        "noise": noise,
        "sinr": sinr,
        "timing_phase": cordic_angle(ci, cq),
        "freq_phase": cordic_angle(xi, xq) if trs else 0,
        "sums": {"p": power, "d": difference, "ci": ci, "cq": cq, "xi": xi, "xq": xq},
    }


# REPORT RECORDS
def detection_record(carrier, n_id, metric):
    return ((1 << 60) | (_field(carrier, 0, 3, "carrier") << 56)
            | (_field(n_id, 0, IDS - 1, "ID") << 40) | _field(metric, 0, U32_MAX, "metric"))


def end_of_scan_record(carrier, count, threshold):
    return ((3 << 60) | (_field(carrier, 0, 3, "carrier") << 56)
            | (_field(count, 0, IDS, "detections") << 32) | _field(threshold, 0, U32_MAX, "threshold"))


def measurement_record(slot, result, trs):
    head = ((2 << 60) | (_field(slot, 0, 11, "slot") << 56) | (_field(result["n"], 0, 255, "n") << 48)
            | (int(bool(trs)) << 32) | _field(result["rsrp"], 0, U32_MAX, "rsrp"))
    quality = (_field(result["sinr"], 0, U32_MAX, "sinr") << 32) | _field(result["noise"], 0, U32_MAX, "noise")
    phases = (_field(result["freq_phase"], 0, 0xFFFF, "freq_phase") << 16) | _field(
        result["timing_phase"], 0, 0xFFFF, "timing_phase")
    return [head, quality, phases]


# ENGINE
def engine_sweep(beats, lane_cfgs, thresholds=None, metrics=None, hypotheses=HYPOTHESES):
    if metrics is None:
        metrics = [[0] * IDS for _ in range(CARRIERS)]
    metrics = [list(m) for m in metrics]
    saturated = [False] * CARRIERS
    captures = [None] * LANES
    sweeps = [None] * LANES

    # capture and sweep
    for lane, cfg in enumerate(lane_cfgs):
        if cfg is None:
            continue
        captures[lane] = capture(beats, lane, cfg)
        if captures[lane].state != "held":
            continue
        sweeps[lane] = sweep(captures[lane].res, cfg, hypotheses)
        carrier = lane // 2
        metrics[carrier], clipped = accumulate(metrics[carrier], sweeps[lane].energies)
        saturated[carrier] = saturated[carrier] or clipped

    # peak scans
    records = []
    if thresholds is not None:
        for carrier, threshold in enumerate(thresholds):
            if threshold is not None:
                records.extend(scan_records(carrier, metrics[carrier], threshold))
    return EngineResult(captures=captures, sweeps=sweeps, metrics=metrics, saturated=saturated, records=records)


# TIMING AT THE PORTS
RESET_CLOSE_EDGE = 3
SCAN_WORD_CYCLES = 3
EMPTY_SCAN_LIMIT = 800


def reset_answer_edge(phase):
    """Core edge, counted from a fall of rst_core_n in a core cycle with this ph, by which the
    transfer held behind an open command or configuration write is answered; exact for even ph."""
    edge = RESET_CLOSE_EDGE + 1
    if (phase + edge) % 2:
        edge += 1
    return edge


def empty_scan_cycles():
    return SCAN_WORD_CYCLES * IDS // 4
