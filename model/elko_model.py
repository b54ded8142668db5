import math
import random
from collections import namedtuple

BINS = 32
ENTRIES = BINS * BINS
WINDOW_DEPTH = 260
LANES = 4
COST_LANES = 16
COUNT_MAX = 65535
COST_MAX = 4095
WEIGHTS = (1, 6, 15, 20, 15, 6, 1)

HISTOGRAM = 0
MATCHING = 1

PassConfig = namedtuple("PassConfig", "mode accumulate offset shift")
Beat = namedtuple("Beat", "data first last")
CostBeat = namedtuple("CostBeat", "last first beat start costs")
Rebuild = namedtuple("Rebuild", "sums table detail")
PassResult = namedtuple("PassResult", "refused costs rebuild")


# BEAT FIELDS

def pack_beat(left, right, prior, first=False, last=False):
    data = 0
    for i in range(LANES):
        data |= (left[i] & 0xFFF) << (12 * i)
        data |= (right[i] & 0xFFF) << (48 + 12 * i)
        data |= (prior[i] & 0xFF) << (96 + 8 * i)
    return Beat(data, bool(first), bool(last))


def unpack_beat(data):
    left = [(data >> (12 * i)) & 0xFFF for i in range(LANES)]
    right = [(data >> (48 + 12 * i)) & 0xFFF for i in range(LANES)]
    prior = [(data >> (96 + 8 * i)) & 0xFF for i in range(LANES)]
    return left, right, prior


def beat_word(beat):
    return (int(beat.last) << 129) | (int(beat.first) << 128) | beat.data


def cost_word(cost):
    data = 0
    for j, value in enumerate(cost.costs):
        data |= value << (12 * j)
    word = (int(cost.last) << 203) | (int(cost.first) << 202)
    return word | (cost.beat << 200) | (cost.start << 192) | data


# QUANTIZER

def quantize(pixel, offset, shift):
    difference = pixel - offset
    if difference <= 0:
        return 0
    return min(difference >> shift, BINS - 1)


def search_start(prior):
    return min(max(prior - 32, 0), 192)


# LOG AND FILTERS

LOG_TABLE = [math.floor(64 * math.log2(1 + i / 32) + 0.5) for i in range(32)]


def log_fixed(x):
    if x == 0:
        x = 1
    e = x.bit_length() - 1
    if e >= 5:
        f = (x >> (e - 5)) & 31
    else:
        f = (x << (5 - e)) & 31
    return 64 * e + LOG_TABLE[f]


def smooth(values):
    size = len(values)
    result = []
    for x in range(size):
        total = 0
        for k, weight in enumerate(WEIGHTS):
            position = x + k - 3
            if 0 <= position < size:
                total += weight * values[position]
        result.append(total)
    return result


def smooth_clamped(values):
    last = len(values) - 1
    return [sum(weight * values[min(max(x + k - 3, 0), last)] for k, weight in enumerate(WEIGHTS))
            for x in range(len(values))]


def columns_of(rows):
    return [list(column) for column in zip(*rows)]


def check_width(name, values, bits):
    largest = max(values)
    assert 0 <= min(values) and largest < (1 << bits), f"{name} exceeds {bits} bits: {largest}"


# REBUILD

def rebuild_table(copies):
    sums = [sum(copy[b] for copy in copies) for b in range(ENTRIES)]
    check_width("S", sums, 18)
    rows = [sums[l * BINS:(l + 1) * BINS] for l in range(BINS)]

    # marginals
    left_marginal = [sum(row) for row in rows]
    right_marginal = [sum(column) for column in columns_of(rows)]
    total = sum(sums)
    check_width("ML", left_marginal, 23)
    check_width("MR", right_marginal, 23)
    check_width("N", [total], 28)

    # marginal entropies
    # Logs are padded with the edge value and counts with zero. Every log carries
    # 64 log2 N, which cancels against LN only where the weights add up to 64.
    entropies = []
    for marginal in (left_marginal, right_marginal):
        filtered = smooth(marginal)
        check_width("FM", filtered, 29)
        logs = [log_fixed(value) for value in filtered]
        entropies.append([(value + 32) >> 6 for value in smooth_clamped(logs)])
    left_entropy, right_entropy = entropies
    log_total = log_fixed(total)

    # joint entropy, column filter first
    column_filtered = columns_of([smooth(column) for column in columns_of(rows)])
    row_filtered = [smooth(row) for row in column_filtered]
    check_width("C1", sum(column_filtered, []), 24)
    check_width("F2", sum(row_filtered, []), 30)
    joint_logs = [[log_fixed(value) for value in row] for row in row_filtered]
    log_columns = columns_of([smooth_clamped(column) for column in columns_of(joint_logs)])
    check_width("C3", sum(log_columns, []), 17)
    joint_entropy = [[(value + 2048) >> 12 for value in smooth_clamped(row)] for row in log_columns]

    # combine and clamp
    table = []
    for l in range(BINS):
        for r in range(BINS):
            value = 2048 + left_entropy[l] + right_entropy[r] - joint_entropy[l][r] - log_total
            table.append(min(max(value, 0), COST_MAX))

    detail = {
        "ML": left_marginal, "MR": right_marginal, "N": total,
        "HL": left_entropy, "HR": right_entropy, "LN": log_total,
        "F2": row_filtered, "HJ": joint_entropy,
    }
    return Rebuild(sums, table, detail)


# RIGHT BIN WINDOW

class BinWindow:
    def __init__(self):
        self.entries = [None] * WINDOW_DEPTH   # bin, or None when invalid

    def clear(self):
        self.entries = [None] * WINDOW_DEPTH

    def shift(self, right_bins, first):
        if first:
            older = [None] * (WINDOW_DEPTH - LANES)
        else:
            older = self.entries[:WINDOW_DEPTH - LANES]
        newest = [right_bins[3], right_bins[2], right_bins[1], right_bins[0]]
        self.entries = newest + older

    def entry(self, index):
        return self.entries[index]


# CORE

class ElkoModel:
    def __init__(self):
        self.copies = [[0] * ENTRIES for _ in range(LANES)]
        self.table = None
        self.window = BinWindow()
        self.touched = set()                   # table entries read by lookups

    def run_pass(self, config, beats):
        if config.mode == MATCHING and self.table is None:
            return PassResult(True, [], None)
        assert beats, "a pass needs at least one beat"
        assert beats[-1].last and not any(beat.last for beat in beats[:-1])

        accumulates = config.mode == HISTOGRAM or bool(config.accumulate)
        table = self.table
        self.window.clear()
        costs = []
        for beat in beats:
            left, right, prior = unpack_beat(beat.data)
            left_bins = [quantize(pixel, config.offset, config.shift) for pixel in left]
            right_bins = [quantize(pixel, config.offset, config.shift) for pixel in right]
            self.window.shift(right_bins, beat.first)
            if accumulates:
                self.add_pairs(left_bins, prior)
            if config.mode == MATCHING:
                costs.extend(self.lookup(table, left_bins, prior, beat))

        rebuild = None
        if accumulates:
            rebuild = rebuild_table(self.copies)
            self.table = rebuild.table
            self.copies = [[0] * ENTRIES for _ in range(LANES)]
        return PassResult(False, costs, rebuild)

    def add_pairs(self, left_bins, prior):
        for i in range(LANES):
            right_bin = self.window.entry(prior[i] + 3 - i)
            if right_bin is None:
                continue
            index = left_bins[i] * BINS + right_bin
            copy = self.copies[i]
            copy[index] = min(copy[index] + 1, COUNT_MAX)

    def lookup(self, table, left_bins, prior, beat):
        result = []
        for i in range(LANES):
            start = search_start(prior[i])
            for k in range(4):
                costs = []
                for j in range(COST_LANES):
                    right_bin = self.window.entry(start + 16 * k + j + 3 - i)
                    if right_bin is None:
                        costs.append(COST_MAX)
                    else:
                        index = left_bins[i] * BINS + right_bin
                        self.touched.add(index)
                        costs.append(table[index])
                first = beat.first and i == 0 and k == 0
                last = beat.last and i == 3 and k == 3
                result.append(CostBeat(last, first, k, start, costs))
        return result


# SELF CHECKS

def float_costs(sums, second_smoothing=True):
    weights = [w / 64 for w in WEIGHTS]

    def blur(values):
        size = len(values)
        return [sum(weights[k] * values[x + k - 3] for k in range(7) if 0 <= x + k - 3 < size)
                for x in range(size)]

    def blur_clamped(values):
        last = len(values) - 1
        return [sum(weights[k] * values[min(max(x + k - 3, 0), last)] for k in range(7))
                for x in range(len(values))]

    total = float(sum(sums))
    if total == 0:
        return [2048.0] * ENTRIES
    probability = [[sums[l * BINS + r] / total for r in range(BINS)] for l in range(BINS)]
    left = blur([sum(row) for row in probability])
    right = blur([sum(column) for column in zip(*probability)])
    joint = [blur(list(column)) for column in zip(*probability)]
    joint = [blur(list(row)) for row in zip(*joint)]

    # A zero probability is floored at one count of the filtered histogram.
    floor_joint = 1 / (4096 * total)
    floor_marginal = 1 / (64 * total)
    entropy_left = [-math.log2(max(p, floor_marginal)) for p in left]
    entropy_right = [-math.log2(max(p, floor_marginal)) for p in right]
    entropy_joint = [[-math.log2(max(p, floor_joint)) for p in row] for row in joint]
    if second_smoothing:
        # Log terms are padded with the edge value, as the fixed-point filters pad them.
        entropy_left = blur_clamped(entropy_left)
        entropy_right = blur_clamped(entropy_right)
        entropy_joint = [blur_clamped(list(column)) for column in zip(*entropy_joint)]
        entropy_joint = [blur_clamped(list(row)) for row in zip(*entropy_joint)]

    costs = []
    for l in range(BINS):
        for r in range(BINS):
            information = entropy_left[l] + entropy_right[r] - entropy_joint[l][r]
            costs.append(2048 - 64 * information)
    return costs


def correlated_histogram(rng, pairs, spread):
    copies = [[0] * ENTRIES for _ in range(LANES)]
    for n in range(pairs):
        left = min(max(int(rng.gauss(16, 7)), 0), BINS - 1)
        if rng.random() < 0.1:
            right = rng.randrange(BINS)
        else:
            right = min(max(left + int(round(rng.gauss(0, spread))), 0), BINS - 1)
        copy = copies[n % LANES]
        index = left * BINS + right
        copy[index] = min(copy[index] + 1, COUNT_MAX)
    return copies


def compare_ordering(name, integer, reference, selected, margin):
    inversions = 0
    worst = 0.0
    compared = 0
    for a in selected:
        for b in selected:
            gap = reference[b] - reference[a]
            if gap > margin:
                compared += 1
                if integer[a] > integer[b]:
                    inversions += 1
                    worst = max(worst, gap)
    error = max(abs(integer[e] - reference[e]) for e in selected)
    print(f"  {name}: {len(selected)} strong entries, {compared} pairs more than {margin} apart, "
          f"{inversions} inverted (widest {worst:.1f}), largest difference {error:.2f}")
    return inversions


def check_log():
    for i in range(32):
        exact = 64 * math.log2(1 + i / 32)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
    error = 0.0
    rng = random.Random(7)
    for x in list(range(1, 5000)) + [rng.randrange(1, 1 << 30) for _ in range(20000)]:
        error = max(error, abs(log_fixed(x) - 64 * math.log2(x)))
    assert log_fixed(0) == log_fixed(1) == 0
    assert log_fixed((1 << 32) - 1) == 31 * 64 + 63
    print(f"LOG: largest error against 64*log2(x) is {error:.2f} (x below 2^30)")


def check_window():
    rng = random.Random(11)
    window = BinWindow()
    stream = []
    line_start = 0
    mismatches = 0
    for b in range(3000):
        first = rng.random() < 0.02
        bins = [rng.randrange(BINS) for _ in range(LANES)]
        window.shift(bins, first)
        if first:
            line_start = len(stream)
        stream.extend(bins)
        for i in range(LANES):
            for distance in range(0, 256):
                position = 4 * b + i - distance
                expected = stream[position] if position >= line_start else None
                if window.entry(distance + 3 - i) != expected:
                    mismatches += 1
    assert mismatches == 0
    print("window: entry D + 3 - i matches right pixel x - D of the same line over 3000 beats")


def check_widths():
    saturated = [[COUNT_MAX] * ENTRIES for _ in range(LANES)]
    rebuild = rebuild_table(saturated)
    print(f"widths: a fully saturated histogram fits every stated width "
          f"(corner cost {rebuild.table[0]}, centre cost {rebuild.table[16 * BINS + 16]})")


def copies_of(sums):
    return [[value // LANES + (i < value % LANES) for value in sums] for i in range(LANES)]


def check_edges():
    failures = 0
    for count in (4, 10000, 4 * COUNT_MAX):
        table = rebuild_table(copies_of([count] * ENTRIES)).table
        low, high = min(table), max(table)
        print(f"edges: every count {count}, N = {count * ENTRIES}, costs {low} to {high}")
        if low < 2045 or high > 2049:
            failures += 1
    corners = []
    for count in (8, 40, 1000, 60000):
        sums = [0] * ENTRIES
        for l in range(BINS):
            sums[l * BINS + l] = count
            if l > 0:
                sums[l * BINS + l - 1] = count // 4
            if l < BINS - 1:
                sums[l * BINS + l + 1] = count // 4
        table = rebuild_table(copies_of(sums)).table
        corners.append(table[0])
        print(f"edges: diagonal of {count}, cost(0,0) {table[0]}, cost(16,16) {table[16 * BINS + 16]}")
    if max(corners) - min(corners) > 4:
        failures += 1
    print("edge check", "passed" if failures == 0 else f"failed {failures} times")
    return failures


def check_against_float():
    rng = random.Random(5)
    failures = 0
    for pairs, spread in ((40000, 0.7), (40000, 1.5), (40000, 3.0), (4000, 1.0)):
        copies = correlated_histogram(rng, pairs, spread)
        rebuild = rebuild_table(copies)
        print(f"{pairs} pairs, right-left spread {spread}:")
        for label, second in (("same filters in floating point", True),
                              ("without the second smoothing", False)):
            reference = float_costs(rebuild.sums, second)
            strong = [e for e in range(ENTRIES) if reference[e] < 2048 - 64]
            margin = 8 if second else 64
            inverted = compare_ordering(label, rebuild.table, reference, strong, margin)
            if second:
                failures += inverted
    return failures


if __name__ == "__main__":
    check_log()
    check_window()
    check_widths()
    edge_failures = check_edges()
    failures = check_against_float()
    print("ordering check", "passed" if failures == 0 else f"failed with {failures} inversions")
    if failures or edge_failures:
        raise SystemExit(1)
