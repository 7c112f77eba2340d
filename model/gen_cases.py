#!/usr/bin/env python3
# Test-case generator for the Carpinus-DET bench

import argparse
import sys
import tempfile
import time
from math import erf, sqrt
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import carpinus as model  # noqa: E402

CASES = model.REPO / "tests" / "cases"
FILES = ("weights.hex", "weight_patch.hex", "sectors.hex", "samples.hex", "llrs.hex")

SEED = 3601
SETS = 32
PATCH_SET = 9

# Sets 28 to 31 hold random weights picked for wide metric spreads. They carry
# no information about the data and are used only by sectors 58 to 61.
STRESS_SETS = (28, 29, 30, 31)
STRESS_DRAWS = 16

# Channel: EPR4 target 1 + D - D^2 - D^3 on bits a = 2b - 1, with the three bits
# before a sector drawn at random as the end of the preceding track data
TARGET = (1, 1, -1, -1)
GAIN = 7
SNR_DB = 10.0
NOISE_SIGMA = sqrt(sum(tap * tap for tap in TARGET) / 10 ** (SNR_DB / 10))
LEVELS = (-4, -2, 0, 2, 4)
LEVEL_PRIOR = (1, 4, 6, 4, 1)

# Target branch metric around the expected sample, in metric units per LSB squared
CURVATURE = 0.036
FIT_STARTS = 10
FIT_KICKS = 150
FIT_KICK_FIELDS = 4


# List the library as (set, bits, patched, index of the sector whose data it reuses)
def sector_library():
    library = [(i, 36000, False, None) for i in range(16)]
    library += [(i, 35976, False, None) for i in range(16, 24)]
    library += [(s, 1024, True, None) for s in (8, 9, 10)]
    library += [(s, 1024, False, 24 + n) for n, s in enumerate((8, 9, 10))]
    lengths = (8, 16, 120, 128, 136, 256, 512, 1000)
    library += [(j % SETS, lengths[j % len(lengths)], False, None) for j in range(32)]
    return library


# Give the noiseless sample that branch m = 2s + d expects at its bit
def branch_level(m):
    bits = [(m >> n) & 1 for n in range(4)]
    return sum(tap * (2 * bit - 1) for tap, bit in zip(TARGET, bits))


# Pass random bits through the channel and quantize to 6 bits
def channel(rng, bits):
    history = rng.integers(0, 2, len(TARGET) - 1)
    symbols = 2 * np.concatenate([history, bits]) - 1
    clean = np.convolve(symbols, TARGET)[len(TARGET) - 1:len(TARGET) - 1 + len(bits)]
    noisy = GAIN * (clean + NOISE_SIGMA * rng.standard_normal(len(bits)))
    return np.clip(np.round(noisy), -32, 31).astype(np.int64)


# Network design

SAMPLE_VALUES = np.arange(-32, 32)


# Weigh each sample value by how often it occurs, as integers so that the fit
# takes the same steps on every machine
def sample_weights():
    spread = GAIN * NOISE_SIGMA * sqrt(2)
    weight = np.zeros(len(SAMPLE_VALUES))
    for level, prior in zip(LEVELS, LEVEL_PRIOR):
        edges = [(value - 0.5 - GAIN * level) / spread for value in SAMPLE_VALUES[1:]]
        cdf = np.array([0.0] + [0.5 * (1 + erf(edge)) for edge in edges] + [1.0])
        weight += prior * np.diff(cdf)
    return np.round(weight / weight.sum() * 1e6).astype(np.int64)


# Give the metric of each level over every sample value; the parameters may
# carry leading dimensions to evaluate many designs at once
def level_curves(hidden_weight, hidden_bias, output_weight, output_bias):
    u = 16 * hidden_bias[..., None, :] + SAMPLE_VALUES[:, None] * hidden_weight[..., None, :]
    h = np.minimum(15, np.maximum(0, u) >> 4)
    v = 8 * output_bias[..., None, :] + h @ np.swapaxes(output_weight, -1, -2)
    return np.minimum(15, np.maximum(0, v >> 3))


# Fit one hidden layer on the centre tap and one output row per sample level to
# the target metric. A constant added to every metric of a bit changes no LLR,
# so the error is measured after removing its mean over the levels.
def fit_network(rng, hidden):
    weight = sample_weights()
    distance = SAMPLE_VALUES[:, None] - GAIN * np.array(LEVELS)[None, :]
    target = np.clip(np.round(15 - CURVATURE * distance ** 2), 0, 15).astype(np.int64)
    choices = np.arange(-8, 8)

    def costs(parameters):
        error = level_curves(*parameters) - target
        error = len(LEVELS) * error - error.sum(axis=-1, keepdims=True)
        return (weight[:, None] * error ** 2).sum(axis=(-2, -1))

    # Set each field in turn to its best value until none improves
    def descend(parameters):
        current = int(costs(parameters))
        improved = True
        while improved:
            improved = False
            for which, array in enumerate(parameters):
                for index in np.ndindex(array.shape):
                    trials = [np.repeat(other[None], len(choices), axis=0) for other in parameters]
                    trials[which][(slice(None),) + index] = choices
                    trial_costs = costs(trials)
                    pick = int(np.argmin(trial_costs))
                    if trial_costs[pick] < current:
                        current = int(trial_costs[pick])
                        array[index] = choices[pick]
                        improved = True
        return current

    # Descend from random starts, then from random changes to the best so far
    shapes = (hidden, hidden, (len(LEVELS), hidden), len(LEVELS))
    best = None
    for attempt in range(FIT_STARTS + FIT_KICKS):
        if attempt < FIT_STARTS:
            parameters = [rng.integers(-8, 8, shape) for shape in shapes]
        else:
            parameters = [array.copy() for array in best[1]]
            for _ in range(FIT_KICK_FIELDS):
                array = parameters[rng.integers(0, len(parameters))]
                array.flat[rng.integers(0, array.size)] = rng.integers(-8, 8)
        cost = descend(parameters)
        if best is None or cost < best[0]:
            best = (cost, parameters)
    return best[1]


# Group the branches by the sample level they expect
def level_branches():
    return [[m for m in range(model.OUTPUTS) if branch_level(m) == level] for level in LEVELS]


# List the output rows of one level, fitted and changed by one step in one field,
# from least to most change in that level's metrics
def row_changes(design, level, hidden):
    hidden_weight, hidden_bias, output_weight, output_bias = design
    fitted = (output_weight[level].copy(), int(output_bias[level]))
    rows = [fitted]
    for field in range(hidden + 1):
        for step in (-1, 1):
            row, bias = fitted[0].copy(), fitted[1]
            if field < hidden:
                row[field] += step
            else:
                bias += step
            if row.min() >= -8 and row.max() <= 7 and -8 <= bias <= 7:
                rows.append((row, bias))
    weight = sample_weights()
    reference = level_curves(hidden_weight, hidden_bias, fitted[0][None], np.array([fitted[1]]))

    def change(candidate):
        curve = level_curves(hidden_weight, hidden_bias, candidate[0][None], np.array([candidate[1]]))
        return int((weight[:, None] * (curve - reference) ** 2).sum())

    return sorted(rows, key=lambda candidate: (change(candidate), candidate[1], tuple(candidate[0])))


def distinct_rows(weights, hidden):
    rows = {tuple(weights.a[m, :hidden]) + (weights.c[m],) for m in range(model.OUTPUTS)}
    return len(rows) == model.OUTPUTS


# Spread the fit over the 16 branches and perturb it for one set
def perturbed_set(rng, design, hidden):
    hidden_weight, hidden_bias, output_weight, output_bias = design
    weights = model.Weights.zeros()

    # Nudge some hidden biases by one step
    weights.w[:hidden, 2] = hidden_weight
    weights.b[:hidden] = np.clip(hidden_bias + rng.choice((-1, 0, 0, 0, 0, 0, 0, 1), hidden), -8, 7)

    # Give each outer tap a weight of one in one neuron, so that every tap counts
    for tap in (0, 1, 3, 4):
        weights.w[rng.integers(0, hidden), tap] = rng.choice((-1, 1))

    # Give every branch its own output row, so that a swap of two branches
    # always shows. Branches of one level share the fitted row, so each takes
    # one of the least harmful one-step changes to it, or none.
    for level, members in enumerate(level_branches()):
        options = row_changes(design, level, hidden)
        if len(options) < len(members):
            raise RuntimeError(f"level {LEVELS[level]} has too few one-step changes")
        picks = rng.permutation(min(len(options), len(members) + 1))[:len(members)]
        for m, pick in zip(rng.permutation(members), picks):
            weights.a[m, :hidden], weights.c[m] = options[pick]
    if not distinct_rows(weights, hidden):
        raise RuntimeError("two branches share an output row; choose another seed")

    # Fill the neurons that the design leaves out, which must be ignored
    weights.w[hidden:] = rng.integers(-8, 8, weights.w[hidden:].shape)
    weights.b[hidden:] = rng.integers(-8, 8, weights.b[hidden:].shape)
    weights.a[:, hidden:] = rng.integers(-8, 8, weights.a[:, hidden:].shape)
    return weights


# Draw random sets and keep the one whose metrics spread the recursion most,
# to take the arithmetic near the specification's bounds
def stress_set(rng, hidden):
    candidates = []
    while len(candidates) < STRESS_DRAWS:
        weights = model.Weights.zeros()
        for field in (weights.w, weights.b, weights.a, weights.c):
            field[...] = rng.integers(-8, 8, field.shape)
        if not distinct_rows(weights, hidden):
            continue
        bits = rng.integers(0, 2, 256)
        bm = model.branch_metrics(channel(rng, bits), weights, hidden)
        spread = model.exact_detect(bm)[1]
        candidates.append((spread["acs"] + spread["llr"], weights))
    return max(candidates, key=lambda entry: entry[0])[1]


# Count a zero LLR as an error, because it decides nothing
def bit_errors(llrs, values):
    return int(np.count_nonzero((llrs == 0) | ((llrs > 0) != (values == 1))))


def weight_words(rng, weights):
    words = model.pack_weights(weights)
    words[15] |= int(rng.integers(1, 256)) << 24
    return words


# Files

def write_hex(folder, name, lines, digits):
    header = f"// Generated by model/gen_cases.py with HIDDEN = {model.HIDDEN}; do not edit by hand.\n"
    text = header + "".join(f"{value:0{digits}x}\n" for value in lines)
    (folder / name).write_text(text)
    return len(text)


def report(text):
    print(text, flush=True)


def generate(folder, summary=True):
    started = time.time()
    rng = np.random.default_rng(SEED)
    hidden = model.HIDDEN
    report(f"channel: EPR4 {TARGET}, gain {GAIN} LSB per unit, SNR {SNR_DB} dB "
           f"(noise sigma {NOISE_SIGMA:.4f}), HIDDEN = {hidden}, seed {SEED}")

    # Fit the network and draw the weight sets
    report(f"fitting the network ({FIT_STARTS} starts, {FIT_KICKS} changes)")
    design = fit_network(rng, hidden)
    report(f"  hidden weights {design[0].tolist()}, biases {design[1].tolist()}")
    sets = []
    for s in range(SETS):
        sets.append(stress_set(rng, hidden) if s in STRESS_SETS else perturbed_set(rng, design, hidden))
    table = [word for weights in sets for word in weight_words(rng, weights)]
    report(f"  {SETS - len(STRESS_SETS)} perturbed sets, stress sets {list(STRESS_SETS)}")

    # Rewrite word 0 of the patch set, which changes the outer taps of neuron 0
    changed_set = sets[PATCH_SET].copy()
    for tap in (0, 1, 3, 4):
        changed_set.w[0, tap] = -changed_set.w[0, tap] or 1
    patch_index = 16 * PATCH_SET
    patch_value = model.pack_weights(changed_set)[0]
    patched_table = list(table)
    patched_table[patch_index] = patch_value
    assert model.unpack_weights(patched_table[patch_index:patch_index + 16]).w.tolist() == changed_set.w.tolist()
    report(f"patch: word {patch_index} = {patch_value:08x} (was {table[patch_index]:08x})")

    # Draw, decode and check every sector
    library = sector_library()
    report(f"decoding {len(library)} sectors")
    sector_words = [len(library)]
    samples_beats = []
    llr_beats = []
    decoded = []
    for index, (weight_set, bits, patched, reuse) in enumerate(library):
        tag = (index << 5) | weight_set
        if reuse is None:
            values = rng.integers(0, 2, bits)
            samples = channel(rng, values)
        else:
            values, samples = decoded[reuse]["values"], decoded[reuse]["samples"]
        words = (patched_table if patched else table)[16 * weight_set:16 * weight_set + 16]
        bm = model.branch_metrics(samples, model.unpack_weights(words), hidden)
        llrs = model.detect(bm)
        exact, spread = model.exact_detect(bm)
        if not np.array_equal(llrs, exact) or spread["acs"] > 60 or spread["llr"] > 105:
            raise RuntimeError(f"sector {index}: modulo and exact LLRs differ, or a spread is over its bound")
        decoded.append({"set": weight_set, "values": values, "samples": samples, "bm": bm,
                        "llrs": llrs, "spread": spread})
        sector_words += [tag, bits, len(samples_beats), int(patched)]
        samples_beats += model.sector_beats(samples, tag)
        llr_beats += model.sector_beats(llrs, tag)
        if bits >= 1024 or index % 8 == 0:
            report(f"  sector {index}: set {weight_set}, {bits} bits, {bit_errors(llrs, values)} bit errors, "
                   f"spreads ACS {spread['acs']}, LLR {spread['llr']}")

    # Write the files
    sizes = {
        "weights.hex": write_hex(folder, "weights.hex", table, 8),
        "weight_patch.hex": write_hex(folder, "weight_patch.hex", [patch_index, patch_value], 8),
        "sectors.hex": write_hex(folder, "sectors.hex", sector_words, 8),
        "samples.hex": write_hex(folder, "samples.hex", samples_beats, 16),
        "llrs.hex": write_hex(folder, "llrs.hex", llr_beats, 16),
    }
    if summary:
        statistics(decoded)
    for name, size in sizes.items():
        report(f"wrote {folder / name}: {size} bytes")
    report(f"done in {time.time() - started:.1f} s")


def statistics(decoded):
    ordinary = [entry for entry in decoded if entry["set"] not in STRESS_SETS]
    stress = [entry for entry in decoded if entry["set"] in STRESS_SETS]

    def joined(entries, key):
        return np.concatenate([entry[key].ravel() for entry in entries])

    for name, entries in (("perturbed sets", ordinary), ("stress sets", stress)):
        bm = joined(entries, "bm")
        llrs = joined(entries, "llrs")
        values = joined(entries, "values")
        samples = joined(entries, "samples")
        errors = bit_errors(llrs, values)
        print(f"{name}: {len(entries)} sectors, {len(llrs)} bits")
        counts = np.bincount(bm, minlength=16) / len(bm)
        print("  branch metrics 0 to 15 (%): " + " ".join(f"{100 * share:.1f}" for share in counts))
        print(f"  samples at -32 or 31: {np.mean((samples == -32) | (samples == 31)):.2%}")
        print(f"  LLR +31: {np.mean(llrs == 31):.3%}, LLR -31: {np.mean(llrs == -31):.3%}, "
              f"LLR 0: {np.mean(llrs == 0):.3%}")
        edges = (-31, -24, -16, -8, 0, 1, 9, 17, 25, 31, 32)
        histogram = np.histogram(llrs, bins=edges)[0] / len(llrs)
        print("  LLRs: " + ", ".join(f"{low}..{high - 1} {100 * share:.1f}%"
                                    for low, high, share in zip(edges, edges[1:], histogram)))
        print(f"  bit error rate of sign(LLR): {errors / len(llrs):.3e} ({errors} errors)")
        print(f"  largest spread: ACS {max(entry['spread']['acs'] for entry in entries)} (bound 60), "
              f"LLR {max(entry['spread']['llr'] for entry in entries)} (bound 105), "
              f"|L(1) - L(0)| {max(entry['spread']['difference'] for entry in entries)}")

    for index in range(24, 27):
        differ = np.count_nonzero(decoded[index]["llrs"] != decoded[index + 3]["llrs"])
        print(f"patched sector {index} against sector {index + 3} (same samples, set "
              f"{decoded[index]['set']}): {differ} LLRs differ")


def check():
    with tempfile.TemporaryDirectory() as folder:
        generate(Path(folder), summary=False)
        stale = []
        for name in FILES:
            committed = CASES / name
            fresh = Path(folder) / name
            if not committed.exists() or committed.read_bytes() != fresh.read_bytes():
                stale.append(name)
            print(f"  {'differs' if name in stale else 'matches'}: tests/cases/{name}", flush=True)
    if stale:
        print("CHECK FAIL: tests/cases is not what model/gen_cases.py generates")
        return 1
    print("CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(
        usage="python3 model/gen_cases.py [--check] [--out FOLDER]",
        description="Writes the bench's sector library to tests/cases/ from the reference model. "
                    "With --check it regenerates the library in a temporary folder and fails "
                    "if any committed file differs.")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the committed files equal a fresh generation")
    parser.add_argument("--out", type=Path, default=CASES, metavar="FOLDER",
                        help="output folder (default tests/cases)")
    options = parser.parse_args()
    if options.check:
        return check()
    options.out.mkdir(parents=True, exist_ok=True)
    generate(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
