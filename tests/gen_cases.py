#!/usr/bin/env python3

import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import bms_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// Made by tests/gen_cases.py from the reference model; edit the generator, not this file."
MARK = 0xC0DE0000
U32 = (1 << 32) - 1
SPARE = 7


# REGISTER VALUES
def slot_symbol(cfg):
    return cfg.slot | cfg.symbol << 8


def lane_words(cfg):
    return [slot_symbol(cfg), cfg.sc_first | cfg.comb << 16, cfg.re_count, cfg.m0,
            cfg.det_segment | cfg.est_segment << 8, cfg.scale]


def est_cfg(n_id, carrier, slot):
    return n_id | carrier << 16 | slot << 24


def meas_cfg(slot, partner=0, trs=False):
    return slot | partner << 8 | int(trs) << 16


def copy(cfg, **changes):
    values = dict(cfg.__dict__)
    values.update(changes)
    return model.LaneConfig(**values)


# CASE FILES
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.params = []
        self.beats = []
        self.records = []
        self.marks = 0

    def word(self, value):
        assert 0 <= value <= U32, value
        self.params.append(value)

    def mark(self):
        self.word(MARK | self.marks)
        self.marks += 1

    def lane(self, cfg):
        for value in lane_words(cfg):
            self.word(value)

    def send(self, beats):
        self.word(len(beats))
        self.beats.extend(beats)

    def scan(self, carrier, metrics, threshold):
        records = model.scan_records(carrier, metrics, threshold)
        self.word(threshold)
        self.word(len(records))
        self.records.extend(records)
        return len(records) - 1

    def estimate(self, n_id, carrier, slot, count):
        self.word(est_cfg(n_id, carrier, slot))
        self.word(count)

    def measurement(self, slot, result, partner=0, trs=False):
        self.word(meas_cfg(slot, partner, trs))
        self.records.extend(model.measurement_record(slot, result, trs))

    def write(self):
        def dump(suffix, values, digits):
            lines = [HEADER] + [f"{v:0{digits}x}" for v in values]
            (CASES / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")

        dump("params", self.params, 8)
        dump("beats", [pack(b) for b in self.beats], 32)
        dump("records", self.records, 16)
        print(f"{self.name}: {len(self.params)} words, {len(self.beats)} beats, {len(self.records)} records")


def pack(beat):
    fields = [(beat.valid, 124), (beat.slot, 116), (beat.symbol, 112), (beat.lane_a, 108), (beat.sc_a, 96),
              (beat.lane_b, 92), (beat.sc_b, 80), (beat.i_a & 0xFFFF, 64), (beat.q_a & 0xFFFF, 48),
              (beat.i_b & 0xFFFF, 32), (beat.q_b & 0xFFFF, 16)]
    value = 0
    for field, shift in fields:
        value |= field << shift
    return value


# RESOURCE ELEMENTS
def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def planted(rng, cfg, plants, noise):
    """REs of one lane: each plant is (ID, amplitude, phase, phase step per RE)."""
    total = [complex(0, 0)] * cfg.re_count
    for n_id, amplitude, phase, step in plants:
        chips = model.gold_chips(model.c_init(n_id, cfg.slot, cfg.symbol), cfg.m0, 2 * cfg.re_count)
        for j in range(cfg.re_count):
            symbol = complex(1 - 2 * chips[2 * j], 1 - 2 * chips[2 * j + 1])
            total[j] += amplitude * cmath.exp(1j * (phase + step * j)) * symbol
    return [(clip16(v.real + rng.gauss(0, noise)), clip16(v.imag + rng.gauss(0, noise))) for v in total]


def full_scale(cfg, n_id):
    chips = model.gold_chips(model.c_init(n_id, cfg.slot, cfg.symbol), cfg.m0, 2 * cfg.re_count)
    return [(32767 * (1 - 2 * chips[2 * j]), 32767 * (1 - 2 * chips[2 * j + 1])) for j in range(cfg.re_count)]


def grid(cfg, values, rng=None, extra=0):
    """Subcarriers of a lane's REs, with skipped REs below sc_first and between comb steps."""
    comb = cfg.comb or 1
    res = [(cfg.sc_first + j * comb, i, q) for j, (i, q) in enumerate(values)]
    if rng is not None and extra:
        taken = {sc for sc, _, _ in res}
        last = res[-1][0]
        spots = [sc for sc in range(max(0, cfg.sc_first - 8), last) if sc not in taken]
        for sc in rng.sample(spots, min(extra, len(spots))):
            res.append((sc, rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)))
    return sorted(res)


def interleave(rng, slot, symbol, lanes, idle=0.0, spare=SPARE):
    """Beats of one symbol from per-lane RE lists, keeping each lane's order."""
    queues = {lane: list(res) for lane, res in lanes.items()}
    flat = []
    while any(queues.values()):
        live = [lane for lane, res in queues.items() if res]
        weights = [len(queues[lane]) for lane in live]
        lane = rng.choices(live, weights)[0]
        flat.append((lane,) + queues[lane].pop(0))
    if len(flat) % 2:
        flat.append((spare, 0, 0, 0))
    beats = []
    for k in range(0, len(flat), 2):
        while idle and rng.random() < idle:
            beats.append(model.Beat(valid=0))
        (la, sa, ia, qa), (lb, sb, ib, qb) = flat[k], flat[k + 1]
        beats.append(model.Beat(1, slot, symbol, la, sa, ia, qa, lb, sb, ib, qb))
    return beats


def single(slot, symbol, lane, res, spare=SPARE, gap=0):
    """One RE of the lane per beat, with a filler RE for a free lane and idle beats between."""
    beats = []
    for sc, i, q in res:
        beats.append(model.Beat(1, slot, symbol, lane, sc, i, q, spare, 0, 0, 0))
        beats.extend(model.Beat(valid=0) for _ in range(gap))
    return beats


# MODEL STEPS
def held(beats, lane, cfg, values=None):
    result = model.capture(beats, lane, cfg)
    assert result.state == "held", (lane, result.state)
    if values is not None:
        assert result.res == list(values), lane
    return result


def swept(metrics, res, cfg):
    result = model.sweep(res, cfg)
    updated, _ = model.accumulate(metrics, result.energies)
    return updated, result


def zero():
    return [0] * model.IDS


def separating(metrics, ids, margin=1.3):
    """Threshold between the planted IDs and all others."""
    low = min(metrics[n] for n in ids)
    high = max(m for n, m in enumerate(metrics) if n not in ids)
    assert low > margin * high, (low, high)
    return (low + high) // 2


def top(metrics, count):
    """Threshold that reports the largest metrics, about count of them."""
    ordered = sorted(set(metrics), reverse=True)
    return ordered[min(count, len(ordered) - 1)]


def estimates(res0, res1, cfg, n_id):
    est0, _ = model.estimate(res0, cfg, n_id)
    est1, _ = model.estimate(res1, cfg, n_id)
    return est0, est1


# RUNS
def workload():
    case = Case("workload", 11)
    rng = case.rng
    carriers = [
        model.LaneConfig(3, 5, 12, 1, 512, 0, 6, 6, 6),
        model.LaneConfig(17, 5, 40, 2, 512, 137, 8, 4, 6),
        model.LaneConfig(79, 13, 3, 4, 512, 1023, 63, 12, 8),
        model.LaneConfig(127, 0, 2000, 3, 512, 3000, 1, 2, 3),
    ]
    plants = [
        [(5, 3000, 0.4, 0.004), (700, 2000, 2.0, -0.002)],
        [(1023, 3000, 1.1, 0.006)],
        [(0, 2500, -0.7, 0.0), (512, 2500, 2.9, 0.0)],
        [(333, 3000, 0.0, 0.003)],
    ]
    case.mark()
    for lane in range(8):
        case.lane(carriers[lane // 2])

    # four symbols, one per carrier
    beats = []
    values = {}
    for carrier, cfg in enumerate(carriers):
        lanes = {}
        for lane in (2 * carrier, 2 * carrier + 1):
            values[lane] = planted(rng, cfg, plants[carrier], 800)
            lanes[lane] = grid(cfg, values[lane], rng, 6 if carrier == 2 else 0)
        beats += interleave(rng, cfg.slot, cfg.symbol, lanes, idle=0.02)
    case.send(beats)

    metrics = [zero() for _ in range(4)]
    for lane in range(8):
        cfg = carriers[lane // 2]
        held(beats, lane, cfg, values[lane])
        metrics[lane // 2], _ = swept(metrics[lane // 2], values[lane], cfg)
    case.mark()
    for carrier in range(4):
        ids = [p[0] for p in plants[carrier]]
        found = case.scan(carrier, metrics[carrier], separating(metrics[carrier], ids))
        assert found == len(ids)
    case.mark()

    # plain measurement on carrier 0
    est = estimates(values[0], values[1], carriers[0], 5)
    case.estimate(5, 0, 1, len(est[0]))
    case.measurement(1, model.measure(*est))

    # TRS pair on carrier 1: symbols 5 and 9 of slot 17
    first = estimates(values[2], values[3], carriers[1], 1023)
    case.estimate(1023, 1, 6, len(first[0]))
    second_cfg = copy(carriers[1], symbol=9)
    case.word(slot_symbol(second_cfg))
    lanes = {}
    second_values = {}
    for lane in (2, 3):
        second_values[lane] = planted(rng, second_cfg, [(1023, 3000, 1.1 + 0.9, 0.006)], 800)
        lanes[lane] = grid(second_cfg, second_values[lane])
    beats = interleave(rng, second_cfg.slot, second_cfg.symbol, lanes)
    case.send(beats)
    for lane in (2, 3):
        held(beats, lane, second_cfg, second_values[lane])
    second = estimates(second_values[2], second_values[3], second_cfg, 1023)
    case.estimate(1023, 1, 7, len(second[0]))
    case.measurement(7, model.measure(second[0], second[1], first[0], first[1]), 6, True)
    case.measurement(6, model.measure(first[0], first[1], second[0], second[1]), 7, True)
    case.mark()

    # every metric through a zero threshold
    full = [0, 1, 2, 3]
    case.word(len(full))
    for carrier in full:
        case.word(carrier)
        case.scan(carrier, metrics[carrier], 0)
    case.mark()
    case.write()


def estimates_run():
    case = Case("estimates", 12)
    rng = case.rng
    carriers = [
        model.LaneConfig(10, 2, 0, 1, 256, 50, 6, 3, 6),
        model.LaneConfig(11, 4, 100, 2, 48, 0, 4, 2, 5),
        model.LaneConfig(12, 7, 7, 3, 40, 2000, 5, 5, 5),
        model.LaneConfig(13, 1, 0, 1, 290, 10, 6, 1, 4),
    ]
    ids = [77, 901, 402, 640]
    case.mark()
    for lane in range(8):
        case.lane(carriers[lane // 2])
    beats = []
    values = {}
    for carrier, cfg in enumerate(carriers):
        lanes = {}
        for lane in (2 * carrier, 2 * carrier + 1):
            step = 0.01 * (carrier + 1) * (1 if lane % 2 else -1)
            values[lane] = planted(rng, cfg, [(ids[carrier], 3500, 0.3 * lane, step)], 700)
            lanes[lane] = grid(cfg, values[lane])
        beats += interleave(rng, cfg.slot, cfg.symbol, lanes)
    case.send(beats)
    metrics = [zero() for _ in range(4)]
    for lane in range(8):
        cfg = carriers[lane // 2]
        held(beats, lane, cfg, values[lane])
        metrics[lane // 2], _ = swept(metrics[lane // 2], values[lane], cfg)
    case.mark()
    for carrier in range(4):
        assert case.scan(carrier, metrics[carrier], separating(metrics[carrier], [ids[carrier]])) == 1
    case.mark()

    # slots 0, 4 and 8 share estimate SRAM 0
    results = {}
    for carrier, slot in ((0, 0), (1, 4), (2, 8), (3, 9)):
        est = estimates(values[2 * carrier], values[2 * carrier + 1], carriers[carrier], ids[carrier])
        results[slot] = est
        case.estimate(ids[carrier], carrier, slot, min(len(est[0]), 255))
    case.mark()
    for slot in (0, 4, 8, 9):
        case.measurement(slot, model.measure(*results[slot]))
    case.measurement(4, model.measure(results[4][0], results[4][1], results[8][0], results[8][1]), 8, True)
    case.mark()

    # a strong second symbol on carrier 2: sums beyond 2^29 and phase steps beyond a quarter turn
    loud = copy(carriers[2], symbol=11)
    case.word(slot_symbol(loud))
    lanes = {}
    for lane in (4, 5):
        values[lane] = planted(rng, loud, [(ids[2], 16000, 0.3 * lane + 2.6, 0.2)], 700)
        lanes[lane] = grid(loud, values[lane])
    beats = interleave(rng, loud.slot, loud.symbol, lanes)
    case.send(beats)
    for lane in (4, 5):
        held(beats, lane, loud, values[lane])
    results[10] = estimates(values[4], values[5], loud, ids[2])
    case.estimate(ids[2], 2, 10, len(results[10][0]))
    trs = model.measure(results[10][0], results[10][1], results[8][0], results[8][1])
    assert trs["sums"]["p"] >= 1 << 29 and trs["sums"]["ci"] < 0 and trs["sums"]["xi"] < 0, trs["sums"]
    case.measurement(10, trs, 8, True)
    case.measurement(8, model.measure(results[8][0], results[8][1], results[10][0], results[10][1]), 10, True)
    case.mark()
    case.write()


def saturation():
    case = Case("saturation", 13)
    rng = case.rng
    base = model.LaneConfig(20, 3, 0, 1, 48, 0, 6, 1, 6)
    planted_id = 617
    occurrences = 4
    sigma = 8192 / math.sqrt(2)
    case.mark()
    case.lane(base)
    case.lane(base)
    metrics = zero()
    saturated = {}
    for k in range(occurrences):
        cfg = copy(base, slot=base.slot + k)
        case.word(slot_symbol(cfg))
        lanes = {}
        values = {}
        for lane in (0, 1):
            values[lane] = planted(rng, cfg, [(planted_id, 4096, rng.uniform(0, 6.28), 0.0)], sigma)
            lanes[lane] = grid(cfg, values[lane])
        beats = interleave(rng, cfg.slot, cfg.symbol, lanes)
        case.send(beats)
        for lane in (0, 1):
            held(beats, lane, cfg, values[lane])
            metrics, result = swept(metrics, values[lane], cfg)
            saturated[lane] = result.saturated
    case.word(int(saturated[0]) | int(saturated[1]) << 1)
    case.mark()
    assert case.scan(0, metrics, separating(metrics, [planted_id], 2.0)) == 1
    case.scan(0, metrics, 0)
    case.mark()

    # full-scale REs of one ID at scale 0
    loud = model.LaneConfig(40, 11, 0, 1, 36, 0, 6, 1, 0)
    loud_id = 99
    case.lane(loud)
    case.lane(loud)
    lanes = {lane: grid(loud, full_scale(loud, loud_id)) for lane in (2, 3)}
    beats = interleave(rng, loud.slot, loud.symbol, lanes)
    case.send(beats)
    metrics = zero()
    flags = 0
    carrier_saturated = False
    for lane in (2, 3):
        held(beats, lane, loud)
        result = model.sweep(full_scale(loud, loud_id), loud)
        flags |= int(result.saturated) << (lane - 2)
        metrics, clipped = model.accumulate(metrics, result.energies)
        carrier_saturated |= clipped
    assert metrics[loud_id] == U32 and carrier_saturated and flags == 3
    assert result.energies[loud_id] < U32
    case.word(flags)
    case.word(int(carrier_saturated))
    case.scan(1, metrics, 0)
    case.mark()

    # full-scale REs of one ID at the largest shift
    # With 63-word segments the sum and its rounding bias pass 2^23, while a shift of 20 leaves 8,
    # so nothing may clip.
    wide = model.LaneConfig(41, 2, 0, 1, 126, 0, 63, 1, 20)
    wide_id = 310
    values = full_scale(wide, wide_id)
    case.lane(wide)
    case.lane(wide)
    lanes = {lane: grid(wide, values) for lane in (0, 1)}
    beats = interleave(rng, wide.slot, wide.symbol, lanes)
    case.send(beats)
    metrics = zero()
    flags = 0
    for lane in (0, 1):
        held(beats, lane, wide, values)
        metrics, result = swept(metrics, values, wide)
        flags |= int(result.saturated) << lane
    assert 126 * 65534 + (1 << 19) >= 1 << 23
    assert flags == 0 and metrics[wide_id] == 2 * 8 * 8, metrics[wide_id]
    case.word(flags)
    case.scan(0, metrics, separating(metrics, [wide_id], 2.0))
    case.mark()
    case.write()


def capture_errors():
    case = Case("capture_errors", 14)
    rng = case.rng
    cfg0 = model.LaneConfig(2, 3, 100, 1, 24, 5, 3, 1, 4)
    cfg1 = model.LaneConfig(4, 6, 0, 2, 23, 0, 2, 1, 4)
    cfg2 = model.LaneConfig(5, 1, 0, 1, 24, 0, 6, 1, 4)
    cfg3 = model.LaneConfig(6, 7, 0, 1, 24, 300, 4, 2, 4)
    case.mark()
    for cfg in (cfg0, cfg1, cfg2, cfg3):
        case.lane(cfg)

    # overrun: lane 0 armed while its symbol passes
    noise = [(rng.randrange(-2000, 2000), rng.randrange(-2000, 2000)) for _ in range(200)]
    beats = single(2, 3, 0, [(sc,) + noise[sc] for sc in range(200)])
    arm_at = 120
    assert model.capture(beats[arm_at + 1:], 0, cfg0).overrun
    case.send(beats)
    case.word(arm_at)
    case.mark()

    # lane 0 recaptures the symbol from its start
    values0 = planted(rng, cfg0, [(210, 3000, 0.5, 0.0)], 500)
    lane0 = [(sc, rng.randrange(-2000, 2000), rng.randrange(-2000, 2000)) for sc in range(100)]
    lane0 += grid(cfg0, values0)
    lane0 += [(sc, 5, 5) for sc in range(124, 131)]
    burst = interleave(rng, 2, 3, {0: lane0})

    # order error on lane 1 (odd RE count, comb 2)
    values1 = planted(rng, cfg1, [(515, 3000, 1.0, 0.0)], 500)
    lane1 = grid(cfg1, values1)
    ahead = [r for r in lane1 if r[0] <= 18]
    rest = [r for r in lane1 if r[0] > 18]
    odd = [(sc, 1, 1) for sc in range(1, 47, 2)]
    lane1 = sorted(ahead + [r for r in odd if r[0] < 18]) + [(10, 99, 99), (10, 77, 77)]
    lane1 += sorted(rest + [r for r in odd if r[0] > 18])
    burst += interleave(rng, 4, 6, {1: lane1})

    # abort on lane 2 by another symbol
    lane2 = [(sc, rng.randrange(-2000, 2000), rng.randrange(-2000, 2000)) for sc in range(10)]
    burst += interleave(rng, 5, 1, {2: lane2})
    burst.append(model.Beat(1, 5, 2, 2, 10, 3, 3, SPARE, 0, 0, 0))

    # lane 3 held, then more of its symbol and another symbol, both ignored
    values3 = planted(rng, cfg3, [(1000, 3000, 2.0, 0.0)], 500)
    lane3 = grid(cfg3, values3) + [(sc, 9, 9) for sc in range(24, 30)]
    burst += interleave(rng, 6, 7, {3: lane3})
    burst.append(model.Beat(1, 6, 8, 3, 0, 4, 4, SPARE, 0, 0, 0))
    case.send(burst)

    r0 = held(burst, 0, cfg0, values0)
    r1 = held(burst, 1, cfg1, values1)
    assert r1.order_error
    r2 = model.capture(burst, 2, cfg2)
    assert r2.aborted and r2.state == "free"
    r3 = held(burst, 3, cfg3, values3)
    assert not r3.aborted
    case.mark()

    # lane 3 released and armed again for the next symbol
    cfg3b = copy(cfg3, symbol=8)
    case.word(slot_symbol(cfg3b))
    values3b = planted(rng, cfg3b, [(1001, 3000, 2.0, 0.0)], 500)
    beats = interleave(rng, 6, 8, {3: grid(cfg3b, values3b)})
    case.send(beats)
    held(beats, 3, cfg3b, values3b)
    case.mark()

    metrics0 = zero()
    metrics0, _ = swept(metrics0, r0.res, cfg0)
    metrics0, _ = swept(metrics0, r1.res, cfg1)
    metrics1 = zero()
    metrics1, _ = swept(metrics1, r3.res, cfg3)
    metrics1, _ = swept(metrics1, values3b, cfg3b)
    case.scan(0, metrics0, top(metrics0, 8))
    case.scan(1, metrics1, top(metrics1, 8))
    case.mark()

    # lanes 0 and 1 released and armed again, lane 0 with an RE count of 0: 1,024 REs captured,
    # the memory keeps the last 512, and the sweep and the estimate read one word
    zero_count = model.LaneConfig(8, 2, 0, 1, 0, 44, 6, 1, 2)
    two = copy(zero_count, sc_first=100, re_count=2, m0=45)
    case.lane(zero_count)
    case.lane(two)
    values0 = [(rng.randrange(-6000, 6000), rng.randrange(-6000, 6000)) for _ in range(model.ZERO_COUNT_RES)]
    values1 = [(rng.randrange(-6000, 6000), rng.randrange(-6000, 6000)) for _ in range(2)]
    lanes = {0: grid(zero_count, values0), 1: grid(two, values1)}
    beats = interleave(rng, zero_count.slot, zero_count.symbol, lanes)
    case.send(beats)
    r0 = held(beats, 0, zero_count, values0)
    held(beats, 1, two, values1)
    assert r0.words == model.words_from_res(values0[512:])
    metrics0, result = swept(zero(), values0, zero_count)
    assert result.sweep_cycles == model.sweep_cycles(2) and not result.saturated
    case.scan(0, metrics0, top(metrics0, 1))
    est0, _ = model.estimate(values0, zero_count, 210)
    est1, _ = model.estimate(values1, two, 210)
    assert len(est0) == len(est1) == 1
    case.estimate(210, 0, 5, 1)
    case.measurement(5, model.measure(est0, est1))
    case.mark()

    # carrier 1 again, with no metric above the largest threshold
    case.word(model.EMPTY_SCAN_LIMIT)
    assert case.scan(1, metrics1, U32) == 0
    case.mark()
    case.write()


def commands():
    case = Case("commands", 15)
    rng = case.rng
    carriers = [
        model.LaneConfig(60, 1, 0, 1, 48, 10, 6, 2, 5),
        model.LaneConfig(61, 2, 20, 1, 48, 20, 4, 3, 5),
        model.LaneConfig(62, 3, 40, 2, 48, 30, 6, 4, 5),
    ]
    ids = [11, 222, 333]
    case.mark()
    for lane in range(6):
        case.lane(carriers[lane // 2])
    beats = []
    values = {}
    for carrier, cfg in enumerate(carriers):
        lanes = {}
        for lane in (2 * carrier, 2 * carrier + 1):
            values[lane] = planted(rng, cfg, [(ids[carrier], 3000, 0.1 * lane, 0.01)], 600)
            lanes[lane] = grid(cfg, values[lane])
        beats += interleave(rng, cfg.slot, cfg.symbol, lanes)
    case.send(beats)
    for lane in range(6):
        held(beats, lane, carriers[lane // 2], values[lane])
    case.mark()

    metrics = [zero() for _ in range(3)]
    for lane in range(4):
        metrics[lane // 2], _ = swept(metrics[lane // 2], values[lane], carriers[lane // 2])
    metrics[2], _ = swept(metrics[2], values[4], carriers[2])
    case.scan(2, metrics[2], top(metrics[2], 6))
    case.mark()
    case.scan(0, metrics[0], 0)
    case.scan(1, metrics[1], top(metrics[1], 6))
    case.mark()
    est = estimates(values[2], values[3], carriers[1], ids[1])
    case.estimate(ids[1], 1, 5, len(est[0]))
    case.measurement(5, model.measure(*est))
    case.mark()
    case.write()


def backpressure():
    case = Case("backpressure", 16)
    rng = case.rng
    cfg = model.LaneConfig(90, 4, 8, 1, 40, 77, 5, 4, 5)
    n_id = 808
    case.mark()
    case.lane(cfg)
    case.lane(cfg)
    values = {lane: planted(rng, cfg, [(n_id, 3000, lane, 0.02)], 600) for lane in (4, 5)}
    beats = interleave(rng, cfg.slot, cfg.symbol, {lane: grid(cfg, v) for lane, v in values.items()})
    case.send(beats)
    metrics = zero()
    for lane in (4, 5):
        held(beats, lane, cfg, values[lane])
        metrics, _ = swept(metrics, values[lane], cfg)
    est = estimates(values[4], values[5], cfg, n_id)
    case.estimate(n_id, 2, 3, len(est[0]))
    case.mark()
    case.scan(2, metrics, 0)
    case.measurement(3, model.measure(*est))
    case.mark()
    case.scan(2, metrics, top(metrics, 10))
    metrics, _ = swept(metrics, values[4], cfg)
    case.scan(2, metrics, top(metrics, 10))
    case.mark()
    case.write()


def config_latch():
    case = Case("config_latch", 17)
    rng = case.rng
    armed = model.LaneConfig(30, 2, 10, 1, 40, 99, 5, 4, 5)
    later = model.LaneConfig(31, 6, 0, 2, 30, 400, 3, 2, 3)
    moved = copy(later, slot=50, symbol=9)
    n_id = 450
    case.mark()
    case.lane(armed)
    case.lane(armed)
    values = {lane: planted(rng, armed, [(n_id, 3000, lane, 0.05)], 600) for lane in (0, 1)}
    beats = interleave(rng, armed.slot, armed.symbol, {lane: grid(armed, v) for lane, v in values.items()})
    case.send(beats)
    for lane in (0, 1):
        held(beats, lane, armed, values[lane])
    case.lane(later)
    case.word(slot_symbol(moved))
    case.mark()

    # sweep and estimate keep the armed configuration
    metrics, _ = swept(zero(), values[0], armed)
    case.scan(0, metrics, 0)
    est = estimates(values[0], values[1], armed, n_id)
    case.estimate(n_id, 0, 2, len(est[0]))
    case.measurement(2, model.measure(*est))
    case.mark()

    # after a core reset the lanes take the register file: moved on lane 0, later on lane 1
    values = {0: planted(rng, moved, [(n_id + 1, 3000, 0.0, 0.05)], 600),
              1: planted(rng, later, [(n_id + 1, 3000, 1.0, 0.05)], 600)}
    beats = interleave(rng, moved.slot, moved.symbol, {0: grid(moved, values[0])})
    beats += interleave(rng, later.slot, later.symbol, {1: grid(later, values[1])})
    case.send(beats)
    held(beats, 0, moved, values[0])
    held(beats, 1, later, values[1])
    metrics, _ = swept(zero(), values[0], moved)
    case.scan(0, metrics, 0)
    est0, _ = model.estimate(values[0], moved, n_id + 1)
    est1, _ = model.estimate(values[1], later, n_id + 1)
    assert len(est0) == len(est1)
    case.estimate(n_id + 1, 0, 3, len(est0))
    case.measurement(3, model.measure(est0, est1))
    case.mark()
    case.write()


def div_sync():
    case = Case("div_sync", 18)
    rng = case.rng
    cfg = model.LaneConfig(7, 7, 0, 0, 24, 0, 0, 0, 4)
    case.mark()
    case.lane(cfg)
    values = planted(rng, cfg, [(123, 3000, 0.0, 0.0)], 500)
    beats = interleave(rng, cfg.slot, cfg.symbol, {0: grid(cfg, values)})
    case.send(beats)
    held(beats, 0, cfg, values)
    metrics, _ = swept(zero(), values, cfg)
    case.scan(0, metrics, top(metrics, 8))
    case.mark()

    # a core reset that meets an open command write, falling in a core cycle with ph = 2
    phase = 2
    case.word(phase)
    case.word(model.reset_answer_edge(phase))
    case.mark()
    case.write()


def noise_sweep():
    case = Case("noise_sweep", 19)
    rng = case.rng
    carriers = [
        model.LaneConfig(8, 2, 0, 1, 512, 0, 6, 1, 6),
        model.LaneConfig(33, 6, 17, 2, 512, 250, 6, 1, 6),
        model.LaneConfig(71, 10, 5, 4, 512, 1200, 6, 1, 6),
        model.LaneConfig(120, 13, 900, 1, 512, 3900, 6, 1, 6),
    ]
    sigma = 8192 / math.sqrt(2)
    case.mark()
    for lane in range(8):
        case.lane(carriers[lane // 2])

    # noise at -12 dBFS on every lane
    beats = []
    values = {}
    for carrier, cfg in enumerate(carriers):
        lanes = {}
        for lane in (2 * carrier, 2 * carrier + 1):
            values[lane] = planted(rng, cfg, [], sigma)
            lanes[lane] = grid(cfg, values[lane])
        beats += interleave(rng, cfg.slot, cfg.symbol, lanes, idle=0.02)
    case.send(beats)

    metrics = [zero() for _ in range(4)]
    for lane in range(8):
        cfg = carriers[lane // 2]
        held(beats, lane, cfg, values[lane])
        metrics[lane // 2], result = swept(metrics[lane // 2], values[lane], cfg)
        assert not result.saturated, lane
    case.mark()

    # IDs 0 to 7 lie within 0.5 to 1.5 times the median of the rest, and above 1.5 times it
    # when the last pass at 12 or 24 hypotheses wraps onto them
    for carrier, cfg in enumerate(carriers):
        rest = sorted(metrics[carrier][8:])
        median = (rest[len(rest) // 2 - 1] + rest[len(rest) // 2]) // 2
        assert all(median <= 2 * m <= 3 * median for m in metrics[carrier][:8]), carrier
        for hypotheses in (12, 24):
            wrapped = list(metrics[carrier][:8])
            for lane in (2 * carrier, 2 * carrier + 1):
                last = model.sweep(values[lane], cfg, hypotheses).pass_energies[-1]
                for n in range(8):
                    wrapped[n] += last[len(last) - 8 + n]
            assert all(2 * m > 3 * median for m in wrapped), (carrier, hypotheses)

    # no detection at 1.5 times the median metric
    for carrier in range(4):
        ordered = sorted(metrics[carrier])
        median = (ordered[511] + ordered[512]) // 2
        assert case.scan(carrier, metrics[carrier], 3 * median // 2) == 0, carrier
    case.mark()

    # every metric through a zero threshold
    for carrier in range(4):
        case.scan(carrier, metrics[carrier], 0)
    case.mark()
    case.write()


def reset_run(name, seed, domain):
    """Setup and expectations shared by the three single-domain reset runs."""
    case = Case(name, seed)
    rng = case.rng

    # carrier 0 swept and estimated before the reset
    base = model.LaneConfig(100, 4, 0, 1, 48, 12, 6, 3, 6)
    values = {lane: planted(rng, base, [(321, 3000, lane, 0.02)], 600) for lane in (0, 1)}
    case.mark()
    case.lane(base)
    case.lane(base)
    beats = interleave(rng, base.slot, base.symbol, {lane: grid(base, v) for lane, v in values.items()})
    case.send(beats)
    metrics, _ = swept(zero(), values[0], base)
    metrics, _ = swept(metrics, values[1], base)
    est = estimates(values[0], values[1], base, 321)
    case.estimate(321, 0, 0, len(est[0]))
    measured = model.measure(*est)
    case.mark()

    # traffic during the reset: a record stream, a measurement and a slow capture on lane 2
    case.scan(0, metrics, top(metrics, 300))
    case.measurement(0, measured)
    slow = model.LaneConfig(101, 8, 0, 1, 96, 40, 6, 1, 6)
    case.lane(slow)
    slow_values = planted(rng, slow, [(654, 3000, 0.0, 0.0)], 600)
    slow_beats = single(slow.slot, slow.symbol, 2, grid(slow, slow_values), gap=1)
    case.send(slow_beats)
    case.word(80)
    case.mark()

    # lanes 4 and 5 keep the configuration that read-back shows
    first4 = model.LaneConfig(102, 1, 0, 1, 24, 8, 4, 1, 4)
    first5 = model.LaneConfig(102, 2, 0, 1, 24, 9, 4, 1, 4)
    case.lane(first4)
    case.lane(first5)
    written_slot = model.LaneConfig(110, 12, 0, 1, 24, 8, 4, 1, 4)
    written_scale = 7
    case.word(slot_symbol(written_slot))
    case.word(written_scale)
    case.mark()
    if domain == "div2":
        # the register file is back at reset values, so sc_first, re_count and lane 2 are written again
        reset_cfg = model.LaneConfig(0, 0, 0, 1, 24, 0, 6, 1, 0)
        final4 = copy(reset_cfg, slot=written_slot.slot, symbol=written_slot.symbol)
        final5 = reset_cfg
        case.word(reset_cfg.sc_first | reset_cfg.comb << 16)
        case.word(reset_cfg.re_count)
        case.lane(slow)
        amplitude = 1000
    else:
        final4 = copy(first4, slot=written_slot.slot, symbol=written_slot.symbol)
        final5 = copy(first5, scale=written_scale)
        amplitude = 3000
    values4 = planted(rng, final4, [(44, amplitude, 0.0, 0.0)], amplitude / 20)
    values5 = planted(rng, final5, [(45, amplitude, 1.0, 0.0)], amplitude / 20)
    beats = interleave(rng, final4.slot, final4.symbol, {4: grid(final4, values4)})
    beats += interleave(rng, final5.slot, final5.symbol, {5: grid(final5, values5)})
    case.send(beats)
    held(beats, 4, final4, values4)
    held(beats, 5, final5, values5)
    metrics2, result4 = swept(zero(), values4, final4)
    metrics2, result5 = swept(metrics2, values5, final5)
    assert not result4.saturated and not result5.saturated
    case.scan(2, metrics2, top(metrics2, 4))
    case.mark()

    # lane 2 captures again, or completes the capture that the reset left alone
    if domain != "div4":
        case.send(single(slow.slot, slow.symbol, 2, grid(slow, slow_values)))
    metrics1, _ = swept(zero(), slow_values, slow)
    case.scan(1, metrics1, top(metrics1, 4))
    if domain == "div2":
        case.measurement(1, measured)
    case.mark()
    case.write()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    workload()
    reset_run("reset_core", 21, "core")
    reset_run("reset_div2", 22, "div2")
    reset_run("reset_div4", 23, "div4")
    estimates_run()
    saturation()
    capture_errors()
    commands()
    backpressure()
    config_latch()
    div_sync()
    noise_sweep()


if __name__ == "__main__":
    main()
