#!/usr/bin/env python3
# Fit lane unit vectors

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fit  # noqa: E402

MAX_POS = (1 << 23) - 1


def gaussian_samples(rng, length, baseline, sign, amplitude, centre, width, noise):
    samples = []
    for i in range(length):
        value = baseline + sign * amplitude * math.exp(-((i - centre) ** 2) / (2.0 * width * width))
        value += rng.gauss(0.0, noise)
        samples.append(max(0, min(16383, int(round(value)))))
    return samples


def segment_samples(rng, kind, length, baseline, gas):
    sign = -1 if gas else 1
    room = baseline if gas else 16383 - baseline
    room = max(room, 1)
    if kind == "peak":
        amplitude = rng.uniform(0.05, 1.0) * room
        centre = rng.uniform(-1.0, length)
        width = rng.uniform(0.8, 8.0)
        return gaussian_samples(rng, length, baseline, sign, amplitude, centre, width, rng.uniform(0, 40))
    if kind == "edge":
        amplitude = rng.uniform(0.1, 1.0) * room
        centre = rng.choice([0.0, -2.0, length - 1.0, length + 1.0])
        return gaussian_samples(rng, length, baseline, sign, amplitude, centre, rng.uniform(1.0, 6.0), 5.0)
    if kind == "flat":
        level = baseline + sign * int(rng.uniform(0.3, 1.0) * room)
        level = max(0, min(16383, level))
        rise = rng.randint(0, max(0, length // 3))
        return [baseline + sign * (i * (abs(level - baseline)) // (rise + 1)) if i < rise else level for i in range(length)]
    if kind == "full":
        return [0 if gas else 16383] * length
    if kind == "below":
        return [max(0, min(16383, baseline - sign * rng.randint(0, 300))) for _ in range(length)]
    if kind == "noise":
        return [max(0, min(16383, baseline + sign * rng.randint(-50, 400))) for _ in range(length)]
    if kind == "wild":
        return [rng.randint(0, 16383) for _ in range(length)]
    if kind == "double":
        first = gaussian_samples(rng, length, baseline, sign, 0.7 * room, length * 0.25, 2.0, 5.0)
        second = gaussian_samples(rng, length, baseline, sign, 0.7 * room, length * 0.75, 2.0, 5.0)
        return [first[i] if abs(first[i] - baseline) > abs(second[i] - baseline) else second[i] for i in range(length)]
    raise ValueError(kind)


def make_segments(rng, gas_count, fiber_counts, short_bias, typical=False):
    events = []
    for slot, count in list(enumerate(fiber_counts)) + [(7, gas_count)]:
        starts = sorted(rng.sample(range(0, 8191 - 40), count))
        for index, start in enumerate(starts):
            events.append((start, slot, index))
    events.sort()
    segments = []
    kinds = ["peak"] * 8 + ["edge", "flat", "full", "below", "noise", "wild", "double"]
    for start, slot, index in events:
        gas = slot == 7
        if typical:
            length = rng.randint(10, 30)
        elif rng.random() < short_bias:
            length = rng.randint(1, 8)
        else:
            length = rng.choice([40] * 3 + list(range(5, 41)))
        start = min(start, 8191 - length + 1)
        edge = rng.random()
        if edge < 0.04:
            start = 0
        elif edge < 0.08:
            start = 8191 - length + 1
        baseline = rng.choice([rng.randint(0, 16383), rng.randint(200, 3000), 0, 16383])
        kind = "peak" if typical else rng.choice(kinds)
        samples = segment_samples(rng, kind, length, baseline, gas)
        clipped = 1 if (length == 40 and rng.random() < 0.7) else 0
        cut = 1 if rng.random() < 0.05 else 0
        segments.append({
            "slot": slot, "index": index, "start": start, "length": length,
            "clipped": clipped, "cut": cut, "baseline": baseline, "samples": samples,
        })
    return segments


def make_map(rng, intervals, first, spacing):
    count = intervals + 1
    times = []
    t = first
    for _ in range(count):
        times.append(min(t, MAX_POS))
        step = int(spacing * rng.uniform(0.6, 1.4))
        if rng.random() < 0.01:
            step = rng.randint(1 << 17, 1 << 18)
        t += max(step, 1)
    lam = rng.randint(1_500_000_000, 1_600_000_000)
    words = []
    for k in range(intervals):
        width = min(times[k + 1] - times[k], (1 << 17) - 1)
        c0 = lam
        c1 = rng.randint(-(1 << 23), (1 << 23) - 1) if rng.random() < 0.1 else -rng.randint(0, 40000)
        c2 = rng.choice([rng.randint(-32768, 32767), rng.randint(-50, 50), -32768, 32767])
        c3 = rng.choice([rng.randint(-32768, 32767), rng.randint(-50, 50), -32768, 32767])
        if rng.random() < 0.02:
            c0 = rng.choice([0, 5, (1 << 32) - 1, (1 << 32) - 10])
        words.append(fit.pack_map_word(times[k], width, c0, c1, c2, c3))
        lam = max(0, lam - rng.randint(0, 60000))
    return words


def scenario(rng, number, out):
    gas_count = rng.choice([0, 1, 4, 16, rng.randint(0, 16)])
    fiber_counts = [rng.choice([0, 1, 3, 12, rng.randint(0, 12)]) for _ in range(6)]

    # the first scenarios cover an empty sweep, a gas-only sweep and a full bank
    if number == 0:
        gas_count, fiber_counts = 0, [0] * 6
    elif number == 1:
        gas_count, fiber_counts = 16, [0] * 6
    elif number == 2:
        gas_count, fiber_counts = 16, [12] * 6
    while gas_count + sum(fiber_counts) > 88:
        fiber_counts[rng.randrange(6)] -= 1
    short_bias = rng.choice([0.0, 0.1, 0.5])

    # scenario 3 is a full sweep of typical peaks with the map done 2,100 cycles after the gas fits
    typical = number == 3
    if typical:
        gas_count, fiber_counts = 16, [12] * 6
    segments = make_segments(rng, gas_count, fiber_counts, short_bias, typical)
    fit_mode = rng.choice([0, 0, 0, 0xFF, 0x80, rng.randint(0, 255)])
    intervals = rng.choice([0, 1, 2, 50, 400, 511, rng.randint(1, 511)])
    spacing = rng.choice([1024 * 15, 1024 * 20, 1024 * 2, 1024 * 200])
    first = rng.choice([0, rng.randint(0, 1024 * 2000), rng.randint(0, 1024 * 300)])
    map_words = make_map(rng, intervals, first, spacing) if intervals else []
    map_delay = rng.choice([0, 5, 200, 2000, 20000])
    if number == 2:
        intervals, map_delay = 511, 20000
        map_words = make_map(rng, intervals, rng.randint(0, 1024 * 300), 1024 * 15)
    if typical:
        fit_mode, intervals, map_delay = 0, 511, 2100
        map_words = make_map(rng, intervals, 1024 * 50, 1024 * 15)
    unanchored = rng.randint(0, 1)
    mismatch = rng.randint(0, 63)
    sweep = rng.randint(0, 63)
    stall = 0 if typical else rng.choice([0, 0, 20, 60])
    settings = (fit_mode, intervals, map_words, map_delay, unanchored, mismatch, sweep, stall)
    return write_scenario(out, segments, settings)


def write_scenario(out, segments, settings):
    fit_mode, intervals, map_words, map_delay, unanchored, mismatch, sweep, stall = settings
    bank = {}
    dips = []
    results = []
    writebacks = []
    for j, seg in enumerate(segments):
        base = 11 * j
        bank[base] = fit.pack_header(seg["slot"], seg["index"], seg["start"], seg["length"],
                                     seg["clipped"], seg["cut"], seg["baseline"])
        for w in range((seg["length"] + 3) // 4):
            word = 0
            for lane in range(4):
                i = 4 * w + lane
                if i < seg["length"]:
                    word |= seg["samples"][i] << (16 * lane)
            bank[base + 1 + w] = word
        centroid = (fit_mode >> seg["slot"]) & 1
        pos, amp, flags = fit.fit_segment(seg["samples"], seg["baseline"], seg["slot"], seg["start"],
                                          seg["clipped"], seg["cut"], centroid)
        if seg["slot"] == fit.GAS_SLOT:
            dips.append(pos)
            continue
        results.append(fit.result_from_fit(pos, amp, flags, seg["index"], seg["slot"], map_words,
                                           intervals, unanchored, (mismatch >> seg["slot"]) & 1, sweep))
        writebacks.append((j, fit.pack_writeback(pos, amp, flags, seg["index"], seg["slot"])))

    out.write(f"S {len(segments)} {intervals} {fit_mode} {map_delay} {unanchored} {mismatch} {sweep} {stall}\n")
    out.write(f"B {len(bank)}\n")
    for addr in sorted(bank):
        out.write(f"{addr:x} {bank[addr]:016x}\n")
    out.write(f"M {len(map_words)}\n")
    for word in map_words:
        out.write(f"{word:032x}\n")
    out.write(f"D {len(dips)}\n")
    for pos in dips:
        out.write(f"{pos:06x}\n")
    out.write(f"R {len(results)}\n")
    for word in results:
        out.write(f"{word:016x}\n")
    out.write(f"W {len(writebacks)}\n")
    for j, word in writebacks:
        out.write(f"{j:x} {word:016x}\n")
    return len(segments), len(dips), len(results)


def ramp_samples(rng, length, baseline, sign):
    # a flank that rises to the last sample, or falls from the first
    rise = rng.uniform(40.0, 400.0)
    growth = rng.uniform(1.0, 1.25)
    levels = [min(15000, int(rise * (growth ** i - 1.0) / max(growth - 1.0, 1e-3)) + rng.randint(0, 20))
              for i in range(length)]
    if rng.random() < 0.5:
        levels.reverse()
    return [max(0, min(16383, baseline + sign * level)) for level in levels]


def clipped_top_samples(rng, length, baseline, sign):
    # a small peak, then a jump to the ADC limit held over several samples
    room = baseline if sign < 0 else 16383 - baseline
    flat_start = rng.randint(4, max(4, length - 8))
    flat_length = rng.randint(4, 12)
    lead = rng.uniform(0.05, 0.3)
    width = rng.uniform(2.0, 5.0)
    samples = []
    for i in range(length):
        if flat_start <= i < flat_start + flat_length:
            level = room
        elif i < flat_start:
            level = int(room * lead * math.exp(-((i - flat_start + 5) ** 2) / (2.0 * width * width)))
        else:
            level = int(room * 0.6 * math.exp(-((i - flat_start - flat_length) ** 2) / (2.0 * width * width)))
        samples.append(max(0, min(16383, baseline + sign * level)))
    return samples


def fit_class(seg):
    # name the path the lane takes for a Gaussian fit: fitted, no curvature or limited offset
    y = fit.levels(seg["samples"], seg["baseline"], seg["slot"])
    if len(y) < 7:
        return "short"
    _, delta = fit.vertex_offset(y)
    if delta is None:
        return "no curvature"
    return "fitted" if abs(delta) <= fit.DELTA_LIMIT else "limited"


def limit_scenario(out, seed):
    # Fits that fall back from the Gaussian: the limited offsets of a flank at the segment end
    # and of an ADC-clipped top, and whole-length peaks with the window at every place
    rng = random.Random(seed)
    segments = [
        {"slot": 0, "index": 0, "start": 59, "length": 28, "clipped": 0, "cut": 0, "baseline": 604,
         "samples": [600, 917, 1031, 1274, 1715, 2389, 3237, 4080, 4660, 4769, 4364, 3598, 2723,
                     1964, 1427] + [16383] * 9 + [16239, 16239, 600, 600]},
        {"slot": 1, "index": 0, "start": 118, "length": 40, "clipped": 1, "cut": 0, "baseline": 650,
         "samples": [650, 650] + [1150 + 100 * i for i in range(38)]},
    ]
    peak_centres = list(range(40))
    for slot in list(range(6)) + [fit.GAS_SLOT]:
        gas = slot == fit.GAS_SLOT
        first = 1 if slot < 2 else 0
        for index in range(first, 16 if gas else 12):
            start = 150 + 480 * index + 37 * slot
            baseline = rng.choice([300, 650, 2000, 8000]) if not gas else rng.choice([9000, 14000, 16000])
            sign = -1 if gas else 1
            shape = rng.random()
            if peak_centres and index % 2 == 0:
                length = 40
                centre = peak_centres.pop(0) + rng.uniform(-0.4, 0.4)
                samples = gaussian_samples(rng, length, baseline, sign, 0.6 * (baseline if gas else 16383 - baseline),
                                           centre, rng.uniform(1.5, 4.0), 3.0)
            elif shape < 0.5:
                length = rng.choice([40, 40, rng.randint(7, 40)])
                samples = ramp_samples(rng, length, baseline, sign)
            else:
                length = rng.choice([40, rng.randint(14, 40)])
                samples = clipped_top_samples(rng, length, baseline, sign)
            segments.append({"slot": slot, "index": index, "start": start, "length": length,
                             "clipped": int(length == 40), "cut": 0, "baseline": baseline,
                             "samples": samples})
    segments.sort(key=lambda seg: (seg["start"], seg["slot"]))
    classes = {}
    for seg in segments:
        name = fit_class(seg)
        classes[name] = classes.get(name, 0) + 1
    map_words = make_map(rng, 50, 0, 1024 * 200)
    settings = (0, 50, map_words, 20000, 0, 0, 5, 0)
    counts = write_scenario(out, segments, settings)
    return counts, classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenarios", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit-seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    totals = [0, 0, 0]
    with open(args.out, "w") as out:
        for number in range(args.scenarios):
            counts = scenario(rng, number, out)
            totals = [a + b for a, b in zip(totals, counts)]

        # end with the fallback scenario
        counts, classes = limit_scenario(out, args.limit_seed)
        totals = [a + b for a, b in zip(totals, counts)]
        out.write("E\n")
    print(f"gen_vectors: {args.scenarios} scenarios, {totals[0]} segments, {totals[1]} dips, {totals[2]} results")
    print("gen_vectors: fallback scenario " + ", ".join(f"{count} {name}" for name, count in sorted(classes.items())))


if __name__ == "__main__":
    main()
