import dataclasses

# SIZES
LANES = 4
DEPTH = 48
PM_BITS = 11
X_BITS = 8
COEF_BITS = 10
W_BITS = 9
DISTANCE_BITS = 7
BM_MAX = 255
EST_MAX = 4096
XPROD_BITS = 30
SUM_BITS = 21
COUNT_BITS = 13

PM_MODULO = 1 << PM_BITS
PM_HALF = PM_MODULO >> 1

# Product order k = 0..9 as (row i, column j)
PRODUCTS = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (3, 0), (3, 1), (3, 2), (3, 3)]

# REGISTER ADDRESSES
EST_LENGTH_LO = 0x0004
EST_LENGTH_HI = 0x0005
COEF_BASE = 0x0010
TARGET_BASE = 0x0040
XPROD_BASE = 0x0100
SUM_BASE = 0x0200
COUNT_BASE = 0x0300


def coef_index(i, j):
    return i * (i + 1) // 2 + j


@dataclasses.dataclass
class Settings:
    states: int
    coef: list  # 10 signed values in product order
    target: list  # target[pattern][lane], signed 9 bits
    est_length: int = 0  # register value, 0 means 4096

    def __post_init__(self):
        if self.states not in (4, 8):
            raise ValueError(f"STATES {self.states} is not 4 or 8")
        if len(self.coef) != len(PRODUCTS) or not all(fits_signed(c, COEF_BITS) for c in self.coef):
            raise ValueError("coefficients must be 10 signed values of 10 bits")
        if len(self.target) != self.patterns:
            raise ValueError(f"{self.patterns} target vectors expected")
        for vector in self.target:
            if len(vector) != LANES or not all(fits_signed(t, W_BITS) for t in vector):
                raise ValueError("targets must be signed values of 9 bits, four a pattern")
        if not 0 <= self.est_length < (1 << COUNT_BITS):
            raise ValueError(f"EST_LENGTH {self.est_length} out of range")

    @property
    def memory(self):
        return self.states.bit_length() - 1

    @property
    def patterns(self):
        return 2 * self.states


# ARITHMETIC HELPERS
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def lane_active(mask, lane):
    return (mask >> lane) & 1 == 1


# WHITENING
def whitening_sum(x, mask, coef, lane):
    acc = 0
    for j in range(lane + 1):
        if lane_active(mask, lane) and lane_active(mask, j):
            acc += coef[coef_index(lane, j)] * x[j]
    return acc


def whiten(x, mask, coef):
    w = []
    for lane in range(LANES):
        if lane_active(mask, lane):
            acc = whitening_sum(x, mask, coef, lane)
            w.append(saturate((acc + 64) >> 7, W_BITS))
        else:
            w.append(0)
    return w


# BRANCH METRICS
def lane_distance(w, t):
    return saturate(w - t, DISTANCE_BITS)


def distance_term(d):
    return (d * d) >> 6


def branch_metric_sum(w, mask, target_vector):
    total = 0
    for lane in range(LANES):
        if lane_active(mask, lane):
            total += distance_term(lane_distance(w[lane], target_vector[lane]))
    return total


def branch_metrics(w, mask, target):
    return [min(BM_MAX, branch_metric_sum(w, mask, vector)) for vector in target]


# ADD COMPARE SELECT
def metric_less(a, b):
    return (a - b) % PM_MODULO >= PM_HALF


def acs(pm, bm, states):
    pm_next = []
    dec = []
    for state in range(states):
        predecessor_0 = state >> 1
        predecessor_1 = (state >> 1) | (states // 2)
        c0 = (pm[predecessor_0] + bm[state]) % PM_MODULO
        c1 = (pm[predecessor_1] + bm[state + states]) % PM_MODULO
        decision = 1 if metric_less(c1, c0) else 0
        dec.append(decision)
        pm_next.append(c1 if decision else c0)
    return pm_next, dec


def best_state(pm):
    best = 0
    for state in range(1, len(pm)):
        if metric_less(pm[state], pm[best]):
            best = state
    return best


# REGISTER EXCHANGE
def exchange(survivors, dec, states):
    depth_mask = (1 << DEPTH) - 1
    survivors_next = []
    column = []
    for state in range(states):
        predecessor = (state >> 1) | (states // 2) if dec[state] else state >> 1
        column.append((survivors[predecessor] >> (DEPTH - 1)) & 1)
        survivors_next.append(((survivors[predecessor] << 1) | (state & 1)) & depth_mask)
    return survivors_next, column


def trellis(metrics, states):
    positions = len(metrics)
    pm = [0] * states
    survivors = [0] * states
    best = 0
    decisions = []

    for n in range(positions):
        pm, dec = acs(pm, metrics[n], states)
        survivors, column = exchange(survivors, dec, states)
        best = best_state(pm)
        if n >= DEPTH:
            decisions.append(column[best])

    # flush of the best survivor, oldest first
    for k in range(min(positions, DEPTH) - 1, -1, -1):
        decisions.append((survivors[best] >> k) & 1)

    return decisions


# SECTOR
@dataclasses.dataclass
class SectorResult:
    whitened: list  # whitened[n][lane]
    metrics: list  # metrics[n][pattern]
    decisions: list  # one bit a position


def detect_sector(samples, mask, settings):
    for x in samples:
        if len(x) != LANES or not all(fits_signed(value, X_BITS) for value in x):
            raise ValueError(f"sample {x} is not four signed values of 8 bits")
    whitened = [whiten(x, mask, settings.coef) for x in samples]
    metrics = [branch_metrics(w, mask, settings.target) for w in whitened]
    decisions = trellis(metrics, settings.states)
    return SectorResult(whitened, metrics, decisions)


# NOISE ESTIMATOR
@dataclasses.dataclass
class EstimatorResult:
    xprod: list  # xprod[k], product order
    sums: list  # sums[pattern][lane]
    counts: list  # counts[pattern]


def counted_length(est_length):
    if est_length == 0 or est_length > EST_MAX:
        return EST_MAX
    return est_length


def decided_pattern(decisions, position, memory):
    pattern = 0
    for k in range(memory + 1):
        if position - k >= 0:
            pattern |= decisions[position - k] << k
    return pattern


def residual(w, t):
    return saturate(w - t, W_BITS)


def estimate_sector(whitened, decisions, mask, settings):
    length = min(len(decisions), counted_length(settings.est_length))
    xprod = [0] * len(PRODUCTS)
    sums = [[0] * LANES for _ in range(settings.patterns)]
    counts = [0] * settings.patterns

    for m in range(length):
        pattern = decided_pattern(decisions, m, settings.memory)
        r = []
        for lane in range(LANES):
            if lane_active(mask, lane):
                r.append(residual(whitened[m][lane], settings.target[pattern][lane]))
            else:
                r.append(0)
        for k, (i, j) in enumerate(PRODUCTS):
            xprod[k] += r[i] * r[j]
        for lane in range(LANES):
            if lane_active(mask, lane):
                sums[pattern][lane] += whitened[m][lane]
        counts[pattern] += 1

    # accumulators are sized never to wrap
    for value in xprod:
        if not fits_signed(value, XPROD_BITS):
            raise ValueError(f"cross-product {value} exceeds {XPROD_BITS} bits")
    for row in sums:
        for value in row:
            if not fits_signed(value, SUM_BITS):
                raise ValueError(f"sum {value} exceeds {SUM_BITS} bits")
    for value in counts:
        if value >= 1 << COUNT_BITS:
            raise ValueError(f"count {value} exceeds {COUNT_BITS} bits")

    return EstimatorResult(xprod, sums, counts)


# OUTPUT BEATS
def pack_decisions(decisions):
    beats = []
    for start in range(0, len(decisions), 32):
        word = 0
        for i, bit in enumerate(decisions[start:start + 32]):
            word |= bit << i
        last = 1 if start + 32 >= len(decisions) else 0
        beats.append((last, word))
    return beats


# REGISTER MAP
def little_endian(address, value, width_bytes):
    value &= (1 << (8 * width_bytes)) - 1
    return [(address + b, (value >> (8 * b)) & 0xFF) for b in range(width_bytes)]


def setting_writes(settings):
    writes = []
    writes.append((EST_LENGTH_LO, settings.est_length & 0xFF))
    writes.append((EST_LENGTH_HI, (settings.est_length >> 8) & 0x1F))
    for k, c in enumerate(settings.coef):
        writes.append((COEF_BASE + 2 * k, c & 0xFF))
        writes.append((COEF_BASE + 2 * k + 1, (c >> 8) & 0x3))
    for p in range(settings.patterns):
        for lane in range(LANES):
            t = settings.target[p][lane]
            writes.append((TARGET_BASE + 8 * p + 2 * lane, t & 0xFF))
            writes.append((TARGET_BASE + 8 * p + 2 * lane + 1, (t >> 8) & 0x1))
    return writes


def estimator_reads(result):
    reads = []
    for k, value in enumerate(result.xprod):
        reads += little_endian(XPROD_BASE + 4 * k, value, 4)
    for p, row in enumerate(result.sums):
        for lane, value in enumerate(row):
            reads += little_endian(SUM_BASE + 16 * p + 4 * lane, value, 4)
    for p, value in enumerate(result.counts):
        reads += little_endian(COUNT_BASE + 2 * p, value, 2)
    return reads
