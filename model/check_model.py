import random
import sys

import numpy

import channel
import gen_cases
import mrd_model

failures = []
passed = 0


def expect(name, got, want):
    global passed
    if got == want:
        passed += 1
        return
    failures.append(name)
    if isinstance(got, list) and isinstance(want, list) and max(len(got), len(want)) > 16:
        first = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
        print(f"FAIL {name}: lengths {len(got)} and {len(want)}, first difference at {first}")
    else:
        print(f"FAIL {name}: got {got}, expected {want}")


# WHITENING
def check_whitening():
    identity = [128, 0, 128, 0, 0, 128, 0, 0, 0, 128]
    expect("whitening identity", mrd_model.whiten([100, -50, 127, -128], 0b1111, identity), [100, -50, 127, -128])

    # w0 = (1280 + 64) >> 7 = 10, w1 = (-640 + 2560 + 64) >> 7 = 15,
    # w2 = (320 - 640 - 3840 + 64) >> 7 = -32, w3 = (5110 - 10240 - 3000 + 40 + 64) >> 7 = -63
    coef = [128, -64, 128, 32, -32, 128, 511, -512, 100, 1]
    x = [10, 20, -30, 40]
    expect("whitening mixed", mrd_model.whiten(x, 0b1111, coef), [10, 15, -32, -63])

    # lane 2 off: its output is 0 and c32 * x2 drops out of row 3, (-5026) >> 7 = -40
    expect("whitening lane 2 off", mrd_model.whiten(x, 0b1011, coef), [10, 15, 0, -40])

    # lane 3 alone: (40 + 64) >> 7 = 0
    expect("whitening lane 3 alone", mrd_model.whiten(x, 0b1000, coef), [0, 0, 0, 0])

    # rounding half up, with c00 = 1
    unit = [1, 0, 1, 0, 0, 1, 0, 0, 0, 1]
    expect("rounding 64", mrd_model.whiten([64, 0, 0, 0], 0b0001, unit)[0], 1)
    expect("rounding 63", mrd_model.whiten([63, 0, 0, 0], 0b0001, unit)[0], 0)
    expect("rounding -64", mrd_model.whiten([-64, 0, 0, 0], 0b0001, unit)[0], 0)
    expect("rounding -65", mrd_model.whiten([-65, 0, 0, 0], 0b0001, unit)[0], -1)

    # saturation edges: 257 * 127 = 32639 -> 255, 258 * 127 = 32766 -> 256 -> 255,
    # 256 * -128 = -32768 -> -256, 257 * -128 = -32896 -> -257 -> -256
    def row0(c, x0):
        return mrd_model.whiten([x0, 0, 0, 0], 0b0001, [c] + [0] * 9)[0]

    expect("whitening 255 exact", row0(257, 127), 255)
    expect("whitening sat high", row0(258, 127), 255)
    expect("whitening -256 exact", row0(256, -128), -256)
    expect("whitening sat low", row0(257, -128), -256)
    expect("whitening sat 511", row0(511, 127), 255)
    expect("whitening sat -512", row0(-512, 127), -256)

    # largest sum: 4 * (-512 * -128) = 262144 fits 20 bits, output 255
    largest = [-512] * 10
    expect("whitening sum 2^18", mrd_model.whitening_sum([-128] * 4, 0b1111, largest, 3), 262144)
    expect("whitening largest", mrd_model.whiten([-128] * 4, 0b1111, largest)[3], 255)


# BRANCH METRICS
def check_branch_metrics():
    expect("distance 80", mrd_model.lane_distance(100, 20), 63)
    expect("distance -150", mrd_model.lane_distance(-100, 50), -64)
    expect("distance 63", mrd_model.lane_distance(63, 0), 63)
    expect("distance 64", mrd_model.lane_distance(64, 0), 63)
    expect("distance -64", mrd_model.lane_distance(-64, 0), -64)
    expect("distance -65", mrd_model.lane_distance(-65, 0), -64)
    expect("term 63", mrd_model.distance_term(63), 62)
    expect("term -64", mrd_model.distance_term(-64), 64)
    expect("term 7", mrd_model.distance_term(7), 0)
    expect("term 8", mrd_model.distance_term(8), 1)
    expect("term -8", mrd_model.distance_term(-8), 1)

    # 400 >> 6 = 6, 2500 >> 6 = 39, 900 >> 6 = 14, 25 >> 6 = 0
    w = [200, -200, 0, 5]
    t = [180, -150, 30, 0]
    expect("metric sum", mrd_model.branch_metric_sum(w, 0b1111, t), 59)
    expect("metric lanes 1 and 3", mrd_model.branch_metric_sum(w, 0b1010, t), 39)

    # third pattern: d = (-56 0 0 0), 3136 >> 6 = 49
    target = [[255] * 4, [-256] * 4, [-200, -256, -256, -256]] + [[0] * 4] * 13
    low = [-256] * 4
    expect("metric sum 256", mrd_model.branch_metric_sum(low, 0b1111, target[0]), 256)
    expect("metric saturation", mrd_model.branch_metrics(low, 0b1111, target)[:4], [255, 0, 49, 255])
    expect("metric three lanes", mrd_model.branch_metrics(low, 0b0111, target)[0], 192)
    expect("metric 254", mrd_model.branch_metric_sum([-256, -256, -256, 255], 0b1111, [255, 255, 255, 0]), 254)

    expect("residual high", mrd_model.residual(255, -256), 255)
    expect("residual low", mrd_model.residual(-256, 255), -256)
    expect("residual inside", mrd_model.residual(-100, 100), -200)


# ADD COMPARE SELECT
def check_acs():
    # true metrics 2040, 2000, 2148, 2053, 2047, 2048, 2108, 2058 (spread 148)
    pm = [2040, 2000, 100, 5, 2047, 0, 60, 10]
    bm = [10, 7, 0, 50, 3, 1, 255, 0, 0, 0, 40, 200, 0, 2, 0, 255]
    # state 0: c0 = 2050 wraps to 2, c1 = 2047 is smaller, decision 1
    # state 1: c0 = c1 = 2047, tie keeps decision 0
    # state 3: c0 = 2050 wraps to 2, c1 = 200 (true 2248), decision 0
    pm_next, dec = mrd_model.acs(pm, bm, 8)
    expect("acs metrics with wrap", pm_next, [2047, 2047, 2000, 2, 60, 62, 10, 5])
    expect("acs decisions with wrap", dec, [1, 0, 0, 0, 1, 1, 1, 0])

    # 2000 is smaller than 2 (true 2050)
    expect("best state across wrap", mrd_model.best_state(pm_next), 2)
    expect("best state tie", mrd_model.best_state([5, 3, 3, 7, 9, 3, 4, 8]), 1)
    expect("best state tie with wrap", mrd_model.best_state([10, 2045, 3, 2045, 2046, 2045, 100, 50]), 1)
    expect("metric less", [mrd_model.metric_less(2047, 0), mrd_model.metric_less(0, 2047),
                           mrd_model.metric_less(5, 5), mrd_model.metric_less(0, 1023)], [True, False, False, True])

    # 4 states: predecessors of state s are s >> 1 and (s >> 1) | 2
    # state 2: c0 = 10 + 5 ties c1 = 3 + 12, state 3: c1 = 3 + 1 is smaller
    pm_next, dec = mrd_model.acs([0, 10, 20, 3], [5, 5, 5, 5, 1, 30, 12, 1], 4)
    expect("acs 4 states", (pm_next, dec), ([5, 5, 15, 4], [0, 0, 0, 1]))


# REGISTER EXCHANGE
def check_exchange():
    top = 1 << 47
    survivors = [top | 0b101, 0b11, top, 0x123456789ABC]
    next_survivors, column = mrd_model.exchange(survivors, [1, 0, 0, 1], 4)
    # state 0 from 2, state 1 from 0, state 2 from 1, state 3 from 3
    expect("exchange column", column, [1, 1, 0, 0])
    expect("exchange survivors", next_survivors, [0, 0b1011, 0b110, (0x123456789ABC << 1 | 1) & (top * 2 - 1)])


def check_sector_of_two():
    # step 0: pattern 5 is cheap (b0 = 1, state 5), step 1: pattern 10 is cheap (b1 = 0, state 2 from 5)
    step0 = [100] * 16
    step0[5] = 10
    step1 = [100] * 16
    step1[10] = 20
    decisions = mrd_model.trellis([step0, step1], 8)
    expect("sector of 2 decisions", decisions, [1, 0])
    expect("sector of 2 beat", mrd_model.pack_decisions(decisions), [(1, 0x00000001)])


# PACKING AND REGISTER MAP
def check_packing():
    bits = [1, 0, 1, 1] + [0] * 28 + [1]
    expect("pack 33", mrd_model.pack_decisions(bits), [(0, 0x0000000D), (1, 0x00000001)])
    expect("pack 64", mrd_model.pack_decisions([1] * 64), [(0, 0xFFFFFFFF), (1, 0xFFFFFFFF)])
    expect("pack 2", mrd_model.pack_decisions([0, 1]), [(1, 0x00000002)])

    sector = gen_cases.Sector([[1, 2, 3, 4], [-1, -2, -3, -4]], 0b0101, None, 0b0011)
    expect("beat line", gen_cases.beat_lines(sector), ["15FCFDFEFF04030201"])

    target = [[0] * 4 for _ in range(16)]
    target[0] = [-256, 255, -1, 1]
    settings = mrd_model.Settings(8, [-512, 511, -1, 1, 0, 0, 0, 0, 0, 0], target, 2500)
    writes = mrd_model.setting_writes(settings)
    expect("config lines", len(writes), 2 + 20 + 128)
    expect("est length", writes[:2], [(0x0004, 0xC4), (0x0005, 0x09)])
    expect("coefficients", writes[2:10], [(0x0010, 0x00), (0x0011, 0x02), (0x0012, 0xFF), (0x0013, 0x01),
                                          (0x0014, 0xFF), (0x0015, 0x03), (0x0016, 0x01), (0x0017, 0x00)])
    expect("targets", writes[22:30], [(0x0040, 0x00), (0x0041, 0x01), (0x0042, 0xFF), (0x0043, 0x00),
                                      (0x0044, 0xFF), (0x0045, 0x01), (0x0046, 0x01), (0x0047, 0x00)])

    result = mrd_model.EstimatorResult([0] * 10, [[0] * 4 for _ in range(16)], [0] * 16)
    result.xprod[0] = -1
    result.xprod[9] = 0x12345678
    result.sums[15][3] = -(1 << 20)
    result.counts[15] = 4096
    reads = dict(mrd_model.estimator_reads(result))
    expect("estimate lines", len(mrd_model.estimator_reads(result)), 328)
    expect("xprod -1", [reads[0x0100 + b] for b in range(4)], [0xFF] * 4)
    expect("xprod 9", [reads[0x0124 + b] for b in range(4)], [0x78, 0x56, 0x34, 0x12])
    expect("sum sign", [reads[0x02FC + b] for b in range(4)], [0x00, 0x00, 0xF0, 0xFF])
    expect("count", [reads[0x031E], reads[0x031F]], [0x00, 0x10])
    small = mrd_model.EstimatorResult([0] * 10, [[0] * 4 for _ in range(8)], [0] * 8)
    expect("estimate lines 4 states", len(mrd_model.estimator_reads(small)), 184)


# NOISE ESTIMATOR
def check_estimator():
    target = [[0] * 4 for _ in range(16)]
    target[1] = [10, -20, 30, -40]
    target[2] = [-256, 255, 0, 5]
    whitened = [[12, -25, 30, -44], [255, -256, 3, 5]]
    decisions = [1, 0]
    settings = mrd_model.Settings(8, [128, 0, 128, 0, 0, 128, 0, 0, 0, 128], target, 0)

    # patterns {0 0 0 1} = 1 and {0 0 1 0} = 2, residuals (2 -5 0 -4) and (255 -256 3 0)
    result = mrd_model.estimate_sector(whitened, decisions, 0b1111, settings)
    expect("estimator xprod", result.xprod, [65029, -65290, 65561, 765, -768, 9, -8, 20, 0, 16])
    expect("estimator sums", (result.sums[1], result.sums[2]), ([12, -25, 30, -44], [255, -256, 3, 5]))
    expect("estimator counts", result.counts, [0, 1, 1] + [0] * 13)

    masked = [[12, 0, 30, 0], [255, 0, 3, 0]]
    result = mrd_model.estimate_sector(masked, decisions, 0b0101, settings)
    expect("estimator lanes 0 and 2", result.xprod, [65029, 0, 0, 765, 0, 9, 0, 0, 0, 0])

    settings.est_length = 1
    result = mrd_model.estimate_sector(whitened, decisions, 0b1111, settings)
    expect("estimator length 1", (result.xprod[0], result.counts[1], result.counts[2]), (4, 1, 0))
    expect("est length 0", mrd_model.counted_length(0), 4096)
    expect("decided pattern", [mrd_model.decided_pattern([1, 1, 0, 1, 1], m, 3) for m in range(5)],
           [1, 3, 6, 13, 11])


# REFERENCE DETECTORS
def brute_force(metrics, states):
    # every sequence b_-M .. b_N-1, ties broken as the trellis does: lowest final state,
    # then 0 for each older bit from the newest back
    memory = states.bit_length() - 1
    positions = len(metrics)
    count = positions + memory
    best = None
    for sequence in range(1 << count):
        bits = [(sequence >> k) & 1 for k in range(count)]  # bits[k] is b_(k - M)
        total = 0
        for n in range(positions):
            pattern = 0
            for k in range(memory + 1):
                pattern |= bits[n + memory - k] << k
            total += metrics[n][pattern]
        key = (total, bits[positions:], bits[positions - 1::-1] if positions else [])
        if best is None or key < best[0]:
            best = (key, bits[memory:])
    return best[1]


def traceback_detector(metrics, states):
    # unwrapped metrics and stored decisions, traced back from the best state of each step
    positions = len(metrics)
    half = states // 2
    pm = [0] * states
    history = []
    best = []
    spread = 0
    for n in range(positions):
        pm_next = []
        dec = []
        for state in range(states):
            c0 = pm[state >> 1] + metrics[n][state]
            c1 = pm[(state >> 1) + half] + metrics[n][state + states]
            dec.append(1 if c1 < c0 else 0)
            pm_next.append(min(c0, c1))
        pm = pm_next
        history.append(dec)
        best.append(min(range(states), key=lambda s: (pm[s], s)))
        spread = max(spread, max(pm) - min(pm))

    def path(step, state, count):
        bits = []
        for n in range(step, step - count, -1):
            bits.append(state & 1)
            state = (state >> 1) + (half if history[n][state] else 0)
        return bits[::-1]

    windowed = [path(n, best[n], mrd_model.DEPTH + 1)[0] for n in range(mrd_model.DEPTH, positions)]
    final = path(positions - 1, best[-1], positions)
    windowed += final[positions - min(positions, mrd_model.DEPTH):]
    return windowed, final, spread


def check_modulo_against_unwrapped(metrics, states, name):
    pm = [0] * states
    true = [0] * states
    half = states // 2
    wrapped = False
    for n, bm in enumerate(metrics):
        pm, dec = mrd_model.acs(pm, bm, states)
        true_next = []
        true_dec = []
        for state in range(states):
            c0 = true[state >> 1] + bm[state]
            c1 = true[(state >> 1) + half] + bm[state + states]
            true_dec.append(1 if c1 < c0 else 0)
            true_next.append(min(c0, c1))
        true = true_next
        wrapped = wrapped or max(true) >= mrd_model.PM_MODULO
        if dec != true_dec or pm != [v % mrd_model.PM_MODULO for v in true]:
            expect(f"{name} modulo step {n}", (pm, dec), ([v % mrd_model.PM_MODULO for v in true], true_dec))
            return
    expect(f"{name} metrics wrapped", wrapped, True)


def random_metrics(generator, positions, states, values):
    return [[generator.choice(values) for _ in range(2 * states)] for _ in range(positions)]


def check_trellis():
    generator = random.Random(7)
    tie_values = [0, 0, 1, 2, 255]
    spread_values = list(range(256))

    # short sectors: register exchange against brute force
    for states in (8, 4):
        for positions in (2, 2, 3, 5, 8, 9):
            for values in (tie_values, spread_values):
                metrics = random_metrics(generator, positions, states, values)
                got = mrd_model.trellis(metrics, states)
                expect(f"brute force {states} states {positions} positions", got, brute_force(metrics, states))
                windowed, final, _ = traceback_detector(metrics, states)
                expect(f"traceback {states} states {positions} positions", (got, got), (windowed, final))

    # sector of 2 from recorded samples
    source = channel.make_channel(8)
    settings = source.settings(0)
    rng = numpy.random.default_rng(3)
    written = source.write_bits(rng, 2)
    samples, _ = source.read_samples(rng, written)
    result = mrd_model.detect_sector(samples.tolist(), 0b1111, settings)
    expect("recorded sector of 2", result.decisions, brute_force(result.metrics, 8))

    # sectors around the depth: 46 and 48 are pure maximum likelihood, 50 emits two windowed bits
    for states in (8, 4):
        for positions in (46, 48, 50, 200):
            for values in (tie_values, spread_values):
                metrics = random_metrics(generator, positions, states, values)
                got = mrd_model.trellis(metrics, states)
                windowed, final, spread = traceback_detector(metrics, states)
                expect(f"windowed {states} states {positions} positions", got, windowed)
                start = max(0, positions - mrd_model.DEPTH)
                expect(f"ML tail {states} states {positions} positions", got[start:], final[start:])
                expect(f"spread {states} states", spread <= (states.bit_length() - 1) * 255, True)

    # crafted sector of 50: all ones is best up to step 48, all zeros wins at step 49
    metrics = []
    for n in range(50):
        bm = [255] * 16
        bm[0] = 0 if n == 49 else 1
        bm[15] = 255 if n == 49 else 0
        metrics.append(bm)
    got = mrd_model.trellis(metrics, 8)
    expect("crafted 50 windowed bit", got, [1] + [0] * 49)
    expect("crafted 50 reference", got, traceback_detector(metrics, 8)[0])
    expect("crafted 48 is maximum likelihood", mrd_model.trellis(metrics[:48], 8), [1] * 48)

    # long runs of extreme metrics wrap many times and must match the unwrapped trellis
    for states in (8, 4):
        metrics = random_metrics(generator, 3000, states, [0, 255])
        check_modulo_against_unwrapped(metrics, states, f"extreme {states} states")
        windowed, _, spread = traceback_detector(metrics, states)
        expect(f"extreme windowed {states} states", mrd_model.trellis(metrics, states), windowed)
        expect(f"extreme spread {states} states", spread <= (states.bit_length() - 1) * 255, True)


def check_recorded_sector():
    for states in (8, 4):
        source = channel.make_channel(states)
        settings = source.settings(0)
        rng = numpy.random.default_rng(11)
        written = source.write_bits(rng, 2000)
        samples, _ = source.read_samples(rng, written)
        result = mrd_model.detect_sector(samples.tolist(), 0b1111, settings)
        errors = sum(1 for a, b in zip(written[source.memory:], result.decisions) if a != b)
        expect(f"recorded sector {states} states length", len(result.decisions), 2000)
        expect(f"recorded sector {states} states detects", errors < 20, True)


def main():
    check_whitening()
    check_branch_metrics()
    check_acs()
    check_exchange()
    check_sector_of_two()
    check_packing()
    check_estimator()
    check_trellis()
    check_recorded_sector()
    if failures:
        print(f"check_model: {len(failures)} failed, {passed} passed")
        return 1
    print(f"check_model: {passed} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
