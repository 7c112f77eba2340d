#!/usr/bin/env python3
# Carpinus-DET reference model

import argparse
import re
import sys
from dataclasses import dataclass
from functools import reduce
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
TAPS = 5
NEURON_SLOTS = 5
OUTPUTS = 16
STATES = 8
WINDOW_BITS = 128
LLR_LIMIT = 31
BEAT_LANES = 8
TAG_MASK = (1 << 14) - 1


# Read the hidden-layer width from the partition RTL
def read_hidden(path=REPO / "rtl" / "det_part.sv"):
    path = Path(path)
    if not path.exists():
        return 4
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bparameter\s+int\s+HIDDEN\s*=\s*(\d+)", text)
    if match is None:
        raise ValueError(f"{path}: no default for parameter int HIDDEN")
    hidden = int(match.group(1))
    if not 3 <= hidden <= 5:
        raise ValueError(f"{path}: HIDDEN = {hidden} is outside 3 to 5")
    return hidden


HIDDEN = read_hidden()


# Weight sets

@dataclass
class Weights:
    w: np.ndarray
    b: np.ndarray
    a: np.ndarray
    c: np.ndarray

    @staticmethod
    def zeros():
        return Weights(np.zeros((NEURON_SLOTS, TAPS), np.int64),
                       np.zeros(NEURON_SLOTS, np.int64),
                       np.zeros((OUTPUTS, NEURON_SLOTS), np.int64),
                       np.zeros(OUTPUTS, np.int64))

    def copy(self):
        return Weights(self.w.copy(), self.b.copy(), self.a.copy(), self.c.copy())


# List every field as (name, index, lowest set bit)
def weight_fields():
    fields = []
    for j in range(NEURON_SLOTS):
        for i in range(TAPS):
            fields.append(("w", (j, i), 20 * j + 4 * i))
    for j in range(NEURON_SLOTS):
        fields.append(("b", (j,), 100 + 4 * j))
    for m in range(OUTPUTS):
        for j in range(NEURON_SLOTS):
            fields.append(("a", (m, j), 120 + 20 * m + 4 * j))
    for m in range(OUTPUTS):
        fields.append(("c", (m,), 440 + 4 * m))
    return fields


FIELDS = weight_fields()


# Pack one set into its 16 words of 32 bits, word q holding set bits 32q+31:32q
def pack_weights(weights):
    bits = 0
    for name, index, place in FIELDS:
        value = int(getattr(weights, name)[index])
        if not -8 <= value <= 7:
            raise ValueError(f"{name}{list(index)} = {value} does not fit 4 bits")
        bits |= (value & 0xF) << place
    return [(bits >> (32 * q)) & 0xFFFFFFFF for q in range(16)]


# Unpack 16 words into a set; bits 511:504 are ignored
def unpack_weights(words):
    if len(words) != 16:
        raise ValueError("a weight set is 16 words")
    bits = sum((int(word) & 0xFFFFFFFF) << (32 * q) for q, word in enumerate(words))
    weights = Weights.zeros()
    for name, index, place in FIELDS:
        field = (bits >> place) & 0xF
        getattr(weights, name)[index] = field - 16 if field & 8 else field
    return weights


# Give the two 256-bit weight SRAM lines of a set (lines 2s and 2s+1)
def weight_lines(words):
    bits = sum((int(word) & 0xFFFFFFFF) << (32 * q) for q, word in enumerate(words))
    mask = (1 << 256) - 1
    return bits & mask, (bits >> 256) & mask


# Network

# Build the five-sample window of every bit, zeros outside the sector
def sample_windows(samples):
    x = np.asarray(samples, np.int64)
    padded = np.concatenate([np.zeros(2, np.int64), x, np.zeros(2, np.int64)])
    return np.stack([padded[i:i + len(x)] for i in range(TAPS)], axis=1)


# Turn windows (N x 5) into branch metrics (N x 16)
def network(windows, weights, hidden=HIDDEN):
    w = weights.w[:hidden]
    b = weights.b[:hidden]
    a = weights.a[:, :hidden]
    u = 16 * b + windows @ w.T
    h = np.minimum(15, np.maximum(0, u) >> 4)
    v = 8 * weights.c + h @ a.T
    return np.minimum(15, np.maximum(0, v >> 3))


def branch_metrics(samples, weights, hidden=HIDDEN):
    return network(sample_windows(samples), weights, hidden)


# Trellis

STATE = np.arange(STATES)


def next_state(s, d):
    return ((s << 1) | d) & 7


# List, for each state, the two (state, branch) pairs that lead into it and
# the two that leave it
PREDECESSORS = [[(s, 2 * s + d) for s in range(STATES) for d in (0, 1) if next_state(s, d) == t]
                for t in range(STATES)]
SUCCESSORS = [[(next_state(s, d), 2 * s + d) for d in (0, 1)] for s in range(STATES)]


# Compare two 8-bit metrics by the sign of their difference
def maxm(x, y):
    return x if ((x - y) & 255) < 128 else y


def maxm_array(x, y):
    return np.where(((x - y) & 255) < 128, x, y)


# Step the forward metrics over one bit
def forward_step(alpha, bm):
    return [maxm((alpha[s0] + bm[m0]) & 255, (alpha[s1] + bm[m1]) & 255)
            for (s0, m0), (s1, m1) in PREDECESSORS]


# Step the backward or warm-up metrics over one bit
def backward_step(beta_next, bm):
    return [maxm((beta_next[t0] + bm[m0]) & 255, (beta_next[t1] + bm[m1]) & 255)
            for (t0, m0), (t1, m1) in SUCCESSORS]


# Run A[0] to A[N] through the whole sector
def forward(bm):
    rows = np.asarray(bm, np.int64).tolist()
    alpha = [[0] * STATES]
    for row in rows:
        alpha.append(forward_step(alpha[-1], row))
    return np.array(alpha, np.int64)


# Run window w backward from its seed at bit 128(w+1); row i is B[128w + i].
# Rows of invalid bits stay zero, so the first valid bit starts from zeros.
def backward(bm, window, seed):
    rows = np.asarray(bm[WINDOW_BITS * window:WINDOW_BITS * (window + 1)], np.int64).tolist()
    beta = [[0] * STATES for _ in range(WINDOW_BITS)] + [[int(value) for value in seed]]
    for i in range(len(rows) - 1, -1, -1):
        beta[i] = backward_step(beta[i + 1], rows[i])
    return np.array(beta, np.int64)


# Give the warm-up result C[128v] of window v
def warmup(bm, window):
    return backward(bm, window, [0] * STATES)[0]


# Combine A[k], bm[k] and B[k+1] of many bits into LLRs
def llr(alpha, bm, beta_next):
    best = []
    for d in (0, 1):
        sums = (alpha + bm[:, 2 * STATE + d] + beta_next[:, next_state(STATE, d)]) & 255
        best.append(reduce(maxm_array, sums.T))
    difference = (best[1] - best[0]) & 255
    signed = np.where(difference < 128, difference, difference - 256)
    return np.clip(signed, -LLR_LIMIT, LLR_LIMIT)


# Decode the branch metrics of one sector into its LLRs
def detect(bm):
    bm = np.asarray(bm, np.int64)
    bits = len(bm)
    windows = -(-bits // WINDOW_BITS)
    alpha = forward(bm)
    llrs = np.zeros(bits, np.int64)
    for window in range(windows):
        if window == windows - 1:
            seed = np.zeros(STATES, np.int64)
        else:
            seed = warmup(bm, window + 1)
        beta = backward(bm, window, seed)
        low = WINDOW_BITS * window
        high = min(bits, low + WINDOW_BITS)
        llrs[low:high] = llr(alpha[low:high], bm[low:high], beta[1:high - low + 1])
    return llrs


# Decode the samples of one sector with one weight set
def decode(samples, weights, hidden=HIDDEN):
    return detect(branch_metrics(samples, weights, hidden))


# Beats

def pack_beat(values, tag, first, last):
    if len(values) != BEAT_LANES:
        raise ValueError("a beat holds eight values")
    beat = 0
    for i, value in enumerate(values):
        if not -32 <= int(value) <= 31:
            raise ValueError(f"value {value} does not fit 6 bits")
        beat |= (int(value) & 0x3F) << (6 * i)
    return beat | ((tag & TAG_MASK) << 48) | (int(bool(first)) << 62) | (int(bool(last)) << 63)


def unpack_beat(beat):
    values = []
    for i in range(BEAT_LANES):
        field = (beat >> (6 * i)) & 0x3F
        values.append(field - 64 if field & 32 else field)
    return values, (beat >> 48) & TAG_MASK, (beat >> 62) & 1, (beat >> 63) & 1


# Split the samples or LLRs of one sector into its beats
def sector_beats(values, tag):
    if len(values) < BEAT_LANES or len(values) % BEAT_LANES:
        raise ValueError("a sector is a multiple of 8 bits, at least 8")
    count = len(values) // BEAT_LANES
    return [pack_beat(values[BEAT_LANES * n:BEAT_LANES * (n + 1)], tag, n == 0, n == count - 1)
            for n in range(count)]


# Self-test

# Decode with exact integers and true maxima, written out over (s, d). Also give
# the largest spread of the values compared in one add-compare-select step and
# in one LLR, and the largest |L(1) - L(0)| before the clamp.
def exact_detect(bm):
    bm = np.asarray(bm, np.int64)
    rows = bm.tolist()
    bits = len(rows)
    windows = -(-bits // WINDOW_BITS)
    transitions = [(s, d, next_state(s, d)) for s in range(STATES) for d in (0, 1)]
    source = np.array([s for s, _, _ in transitions])
    target = np.array([t for _, _, t in transitions])
    branch = np.array([2 * s + d for s, d, _ in transitions])

    # Run the forward metrics with true maxima
    alpha = [[0] * STATES]
    for k in range(bits):
        best = [None] * STATES
        for s, d, t in transitions:
            value = alpha[k][s] + rows[k][2 * s + d]
            best[t] = value if best[t] is None else max(best[t], value)
        alpha.append(best)
    alpha = np.array(alpha, np.int64)

    # Run warm-up and backward metrics; entry k of a run is its metric at bit k
    def run_back(window, seed):
        beta = {WINDOW_BITS * (window + 1): seed}
        for k in range(WINDOW_BITS * window + WINDOW_BITS - 1, WINDOW_BITS * window - 1, -1):
            if k >= bits:
                beta[k] = [0] * STATES
                continue
            best = [None] * STATES
            for s, d, t in transitions:
                value = beta[k + 1][t] + rows[k][2 * s + d]
                best[s] = value if best[s] is None else max(best[s], value)
            beta[k] = best
        return beta

    acs = [alpha[:-1][:, source] + bm[:, branch]]
    llrs = np.zeros(bits, np.int64)
    llr_spread = difference_limit = 0
    for window in range(windows):
        low = WINDOW_BITS * window
        high = min(bits, low + WINDOW_BITS)
        if window == windows - 1:
            seed = [0] * STATES
        else:
            warm = run_back(window + 1, [0] * STATES)
            seed = warm[WINDOW_BITS * (window + 1)]
            warm_rows = range(WINDOW_BITS * (window + 1), min(bits, WINDOW_BITS * (window + 2)))
            acs.append(np.array([warm[k + 1] for k in warm_rows])[:, target] + bm[warm_rows.start:warm_rows.stop, branch])
        beta = run_back(window, seed)
        beta_next = np.array([beta[k + 1] for k in range(low, high)])
        acs.append(beta_next[:, target] + bm[low:high, branch])

        sums = alpha[low:high, source] + bm[low:high, branch] + beta_next[:, target]
        one = sums[:, branch % 2 == 1].max(axis=1)
        zero = sums[:, branch % 2 == 0].max(axis=1)
        llrs[low:high] = np.clip(one - zero, -LLR_LIMIT, LLR_LIMIT)
        llr_spread = max(llr_spread, int((sums.max(axis=1) - sums.min(axis=1)).max()))
        difference_limit = max(difference_limit, int(np.abs(one - zero).max()))

    acs = np.concatenate(acs)
    spread = {"acs": int((acs.max(axis=1) - acs.min(axis=1)).max()), "llr": llr_spread,
              "difference": difference_limit}
    return llrs, spread


def random_weights(rng):
    weights = Weights.zeros()
    weights.w[:] = rng.integers(-8, 8, weights.w.shape)
    weights.b[:] = rng.integers(-8, 8, weights.b.shape)
    weights.a[:] = rng.integers(-8, 8, weights.a.shape)
    weights.c[:] = rng.integers(-8, 8, weights.c.shape)
    return weights


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail=""):
        print(f"  {'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
        if not passed:
            self.failures += 1

    def weight_layout(self, rng):
        print("checking weight packing", flush=True)
        for name, index, place in FIELDS:
            weights = Weights.zeros()
            getattr(weights, name)[index] = -1
            words = pack_weights(weights)
            bits = sum(word << (32 * q) for q, word in enumerate(words))
            if bits != 0xF << place:
                self.check(f"field {name}{list(index)} at bit {place}", False)
                return
        self.check("every field at its bit place", True, f"{len(FIELDS)} fields")

        # Compare with places read off the field table by hand
        places = {place: (name, index) for name, index, place in FIELDS}
        expected = {0: ("w", (0, 0)), 96: ("w", (4, 4)), 100: ("b", (0,)), 116: ("b", (4,)),
                    120: ("a", (0, 0)), 436: ("a", (15, 4)), 440: ("c", (0,)), 500: ("c", (15,))}
        self.check("fields at the table's corners", all(places.get(place) == field for place, field in expected.items()))
        self.check("fields fill bits 503:0 exactly once", sorted(places) == list(range(0, 504, 4)))
        for _ in range(200):
            weights = random_weights(rng)
            words = pack_weights(weights)
            words[15] |= int(rng.integers(0, 256)) << 24
            back = unpack_weights(words)
            same = all(np.array_equal(getattr(weights, field), getattr(back, field)) for field in "wbac")
            if not same:
                break
        self.check("unpack inverts pack, bits 511:504 ignored", same)
        line0, line1 = weight_lines(words)
        self.check("line 2s holds words 0 to 7", line0 & 0xFFFFFFFF == words[0] and line1 >> 224 == words[15])

    def network_limits(self, rng):
        print(f"checking the network at HIDDEN = {HIDDEN}", flush=True)
        windows = rng.integers(-32, 32, (20000, TAPS))
        windows[:4] = [[-32] * 5, [31] * 5, [-32, 31, -32, 31, -32], [31, -32, 31, -32, 31]]
        worst_u = worst_v = 0
        ignored = True
        for _ in range(50):
            weights = random_weights(rng)
            u = 16 * weights.b[:HIDDEN] + windows @ weights.w[:HIDDEN].T
            h = np.minimum(15, np.maximum(0, u) >> 4)
            v = 8 * weights.c + h @ weights.a[:, :HIDDEN].T
            worst_u = max(worst_u, int(np.abs(u).max()))
            worst_v = max(worst_v, int(np.abs(v).max()))
            other = weights.copy()
            other.w[HIDDEN:] = rng.integers(-8, 8, other.w[HIDDEN:].shape)
            other.b[HIDDEN:] = rng.integers(-8, 8, other.b[HIDDEN:].shape)
            other.a[:, HIDDEN:] = rng.integers(-8, 8, other.a[:, HIDDEN:].shape)
            ignored &= np.array_equal(network(windows, weights), network(windows, other))
        self.check("|u| <= 1408 (12 bits)", worst_u <= 1408, f"largest {worst_u}")
        self.check("|v| <= 664 (11 bits)", worst_v <= 664, f"largest {worst_v}")
        self.check("neurons j >= HIDDEN ignored", ignored)
        edge = sample_windows(np.arange(1, 9))
        self.check("window zeros outside the sector",
                   edge[0].tolist() == [0, 0, 1, 2, 3] and edge[7].tolist() == [6, 7, 8, 0, 0])

    def beats(self, rng):
        print("checking beat packing", flush=True)
        values = rng.integers(-32, 32, 24)
        beats = sector_beats(values, 0x2A5F)
        back = [unpack_beat(beat) for beat in beats]
        flags = [(first, last) for _, _, first, last in back]
        self.check("beat round trip", sum((v for v, _, _, _ in back), []) == values.tolist()
                   and all(tag == 0x2A5F for _, tag, _, _ in back))
        self.check("first and last flags", flags == [(1, 0), (0, 0), (0, 1)])
        self.check("one-beat sector has both flags", unpack_beat(sector_beats(values[:8], 3)[0])[2:] == (1, 1))
        self.check("beat bit places", pack_beat([1, -1, 0, 0, 0, 0, 0, -32], 0x1234, 1, 0) == 0x5234800000000FC1)

    def recursion(self, name, bm):
        modulo = detect(bm)
        exact, spread = exact_detect(bm)
        mismatches = int(np.count_nonzero(modulo != exact))
        self.check(f"{name}: modulo LLRs equal exact LLRs", mismatches == 0,
                   f"{len(bm)} bits, {mismatches} differ")
        self.check(f"{name}: ACS spread <= 60", spread["acs"] <= 60, f"largest {spread['acs']}")
        self.check(f"{name}: LLR spread <= 105", spread["llr"] <= 105, f"largest {spread['llr']}")

    def recursions(self, rng, inject):
        print("checking modulo-256 recursion against exact integers", flush=True)
        scale = 4 if inject else 1
        if inject:
            print("  injecting an error: branch metrics scaled by 4 beyond their 4 bits", flush=True)
        for bits in (8, 16, 120, 128, 136, 1000, 4000):
            bm = rng.integers(0, 16, (bits, OUTPUTS)) * scale
            self.recursion(f"uniform metrics, {bits} bits", bm)
        for bits in (256, 3000):
            bm = branch_metrics(rng.integers(-32, 32, bits), random_weights(rng)) * scale
            self.recursion(f"random network, {bits} bits", bm)
        extreme = np.zeros((2000, OUTPUTS), np.int64)
        extreme[:, ::2] = 15
        self.recursion("metrics 0 and 15 alternating", extreme * scale)

    def cases(self):
        folder = REPO / "tests" / "cases"
        if not (folder / "sectors.hex").exists():
            self.check("test cases present", False, f"no sectors.hex in {folder}")
            return
        print("checking the short sectors in tests/cases", flush=True)

        def words(name):
            lines = (folder / name).read_text().splitlines()
            return [int(line, 16) for line in lines if line and not line.startswith("//")]

        sectors = words("sectors.hex")
        weights = words("weights.hex")
        patch = words("weight_patch.hex")
        samples = words("samples.hex")
        llrs = words("llrs.hex")
        patched = list(weights)
        patched[patch[0]] = patch[1]
        failed = []
        checked = 0
        for index in range(24, sectors[0]):
            tag, bits, offset, flags = sectors[1 + 4 * index:5 + 4 * index]
            table = patched if flags & 1 else weights
            weight_set = unpack_weights(table[16 * (tag & 31):16 * (tag & 31) + 16])
            beats = range(offset, offset + bits // BEAT_LANES)
            x = sum((unpack_beat(samples[n])[0] for n in beats), [])
            expected = sum((unpack_beat(llrs[n])[0] for n in beats), [])
            bm = branch_metrics(x, weight_set)
            exact, spread = exact_detect(bm)
            if detect(bm).tolist() != expected or exact.tolist() != expected:
                failed.append(index)
            if spread["acs"] > 60 or spread["llr"] > 105:
                failed.append(index)
            checked += bits
        self.check("sectors 24 and up decode to llrs.hex, exact and modulo", not failed,
                   f"{checked} bits" + (f", failing {sorted(set(failed))}" if failed else ""))


def main():
    parser = argparse.ArgumentParser(usage="python3 model/carpinus.py --self-test [--inject-error]")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--inject-error", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if not options.self_test:
        parser.print_usage()
        return 2

    rng = np.random.default_rng(options.seed)
    test = SelfTest()
    test.weight_layout(rng)
    test.network_limits(rng)
    test.beats(rng)
    test.recursions(rng, options.inject_error)
    test.cases()
    print(f"SELF-TEST {'FAIL' if test.failures else 'PASS'} ({test.failures} failed)")
    return 1 if test.failures else 0


if __name__ == "__main__":
    sys.exit(main())
