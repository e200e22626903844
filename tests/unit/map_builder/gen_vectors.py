#!/usr/bin/env python3
# Map builder test vectors from the reference model

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model.map_builder import build_map  # noqa: E402

MAGIC_CASE = 0xCA5E
MAGIC_END = 0xE0F0
NU_LIMIT = (1 << 29) - 1
TIME_LIMIT = (1 << 23) - 1

# bench modes, bit 0: dips back to back; bit 1: random grant stalls
MODE_FAST = 1
MODE_STALL = 2


def crossing_times(rng, count, spacing=12.2, start=None):
    # Non-uniform spacing: a slow drift of the sweep speed plus jitter
    times = []
    t = start if start is not None else rng.randint(800, 40000)
    phase = rng.uniform(0.0, 2 * math.pi)
    depth = rng.uniform(0.05, 0.35)
    for k in range(count):
        times.append(t)
        ratio = 1.0 + depth * math.sin(phase + 2 * math.pi * k / max(count, 1))
        step = spacing * 1024 * ratio * rng.uniform(0.97, 1.03)
        t += max(1, int(step))
    if times and times[-1] > TIME_LIMIT:
        scale = (TIME_LIMIT - times[0]) / (times[-1] - times[0] + 1)
        times = [times[0] + int((x - times[0]) * scale) for x in times]
        for k in range(1, len(times)):
            if times[k] <= times[k - 1]:
                times[k] = times[k - 1] + 1
    return times


def position_at(times, count):
    # Time at a fractional crossing count, by linear interpolation
    k = int(math.floor(count))
    k = max(0, min(k, len(times) - 2))
    frac = count - k
    return int(times[k] + frac * (times[k + 1] - times[k]))


def physics_case(rng, count, lines=16, extra=0, missing=0, offset_counts=None, window=None):
    nu0 = rng.randint(195_500_000, 196_200_000)
    step_true = rng.uniform(9000.0, 11000.0)
    times = crossing_times(rng, count)
    regs = {}
    regs["nu_start"] = nu0 + int((offset_counts if offset_counts is not None else rng.uniform(-1.2, 1.2)) * step_true)
    regs["nu_step"] = int(step_true * rng.uniform(0.998, 1.002))
    regs["match_window"] = window if window is not None else rng.choice([0x0800, 0x0800, 0x0400, 0x1000, 0x2000])
    gas = []
    dips = []
    span_counts = count - 1
    for line in range(16):
        if line >= lines:
            gas.append(rng.randint(0, 0xFFFFFFF))
            continue
        frac = (line + rng.uniform(0.2, 0.8)) / 16.0
        counts = 1.0 + frac * (span_counts - 2.0)
        nu_line = int(nu0 - counts * step_true)
        gas.append((1 << 31) | nu_line)
        dips.append(position_at(times, counts + rng.uniform(-0.05, 0.05)))
    for _ in range(missing):
        if dips:
            dips.pop(rng.randrange(len(dips)))
    for _ in range(extra):
        dips.append(rng.randint(times[0], times[-1]))
    dips = dips[:16]
    rng.shuffle(dips)
    regs["gas_line"] = gas
    return times, dips, regs


def wild_case(rng, count):
    times = crossing_times(rng, count, spacing=rng.uniform(3.0, 16.0)) if count > 0 else []
    regs = {
        "nu_start": rng.choice([rng.randint(0, 0xFFFFFFF), rng.randint(60_000_000, 90_000_000)]),
        "nu_step": rng.choice([rng.randint(0, 0xFFFFF), rng.randint(1, 64), rng.randint(5000, 40000)]),
        "match_window": rng.choice([rng.randint(0, 0xFFFF), 0xFFFF, 0]),
    }
    gas = []
    for _ in range(16):
        word = rng.randint(0, 0xFFFFFFF)
        if rng.random() < 0.3 and regs["nu_step"]:
            word = max(0, regs["nu_start"] - rng.randint(0, max(1, count)) * regs["nu_step"]) & 0xFFFFFFF
        if rng.random() < 0.7:
            word |= 1 << 31
        gas.append(word)
    regs["gas_line"] = gas
    dips = []
    for _ in range(rng.randint(0, 16)):
        if times and rng.random() < 0.85:
            dips.append(rng.randint(max(0, times[0] - 3000), min(TIME_LIMIT, times[-1] + 3000)))
        else:
            dips.append(rng.randint(0, TIME_LIMIT))
    return times, dips, regs


def frequencies_in_range(times, regs, diag):
    # The divider takes frequencies below 2^29 MHz only
    k_total = len(times)
    if k_total < 2:
        return True
    for k in (0, k_total - 1):
        d_q8 = diag["a_q8"] + (regs["nu_step"] * 256 + diag["e_q8"]) * k
        nu = regs["nu_start"] - (d_q8 // 256)
        if nu > NU_LIMIT:
            return False
    return True


def emit_case(out, name, times, dips, regs, mode, rng):
    words, intervals, unanchored, diag = build_map(times, dips, regs)
    if not frequencies_in_range(times, regs, diag):
        return None
    k_total = len(times)
    g_total = len(dips)
    header = (MAGIC_CASE << 112) | (k_total << 96) | (g_total << 88) | (int(unanchored) << 80) \
        | (intervals << 64) | (mode << 48)
    out.append(header)
    out.append((regs["nu_start"] << 96) | (regs["nu_step"] << 64) | (regs["match_window"] << 32))
    for word in regs["gas_line"]:
        out.append(word & 0xFFFFFFFF)
    for t in times:
        out.append(t | (rng.randint(0, 1) << 23))
    for g in dips:
        out.append(g)
    for word in words:
        out.append(word)
    matched = len(diag["pairs"])
    return "%-12s K=%3d G=%2d matched=%2d unanchored=%d a_q8=%d e_q8=%d" % (
        name, k_total, g_total, matched, int(unanchored), diag["a_q8"], diag["e_q8"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = []
    notes = []

    def add(name, case, mode):
        times, dips, regs = case
        note = emit_case(out, name, times, dips, regs, mode, rng)
        if note is not None:
            notes.append(note)
        return note is not None

    # worst case first: K = 512 and 16 dips given at once
    add("worst", physics_case(rng, 512), MODE_FAST)
    add("worst_stall", physics_case(rng, 512), MODE_STALL)
    add("nominal", physics_case(rng, 511), 0)
    add("extra_dip", physics_case(rng, 480, lines=15, extra=1), 0)
    add("missing", physics_case(rng, 500, missing=1), MODE_STALL)
    add("missing3", physics_case(rng, 430, lines=12, missing=3, extra=2), 0)
    add("few_lines", physics_case(rng, 400, lines=3), MODE_FAST)
    add("two_lines", physics_case(rng, 450, lines=2), 0)
    add("one_line", physics_case(rng, 450, lines=1), 0)
    add("no_dips", physics_case(rng, 470, lines=0), 0)
    add("far_off", physics_case(rng, 460, offset_counts=40.0), 0)
    add("window0", physics_case(rng, 420, window=0), 0)
    add("wide_win", physics_case(rng, 420, window=0xFFFF), MODE_FAST)

    # the same dip twice for two equal lines gives a zero spread
    times, dips, regs = physics_case(rng, 300, lines=1)
    regs["gas_line"][1] = regs["gas_line"][0]
    add("zero_spread", (times, dips, regs), 0)

    # no step register
    times, dips, regs = physics_case(rng, 380)
    regs["nu_step"] = 0
    add("no_step", (times, dips, regs), 0)

    # dips on and outside the first and last crossings
    times, dips, regs = physics_case(rng, 410, lines=12)
    dips = dips[:10] + [times[0], times[-1], times[0] - 1, times[-1] + 5000, 0, times[1]]
    add("edges", (times, dips, regs), MODE_STALL)

    # short tables
    for k_total in (0, 1, 2, 3, 4):
        times, dips, regs = physics_case(rng, 400, lines=4)
        short = times[:k_total]
        add("short_%d" % k_total, (short, dips, regs), 0)

    # wavelengths past 2^32 fm in the middle of the table drive the coefficients to saturation
    times = crossing_times(rng, 460)
    regs = {"nu_start": 72_000_000, "nu_step": 20_000, "match_window": 0x800,
            "gas_line": [0] * 16}
    add("lambda_sat", (times, [], regs), 0)

    # two dips one count apart matched to lines far apart drive e_q8 and a_q8 to their limits
    for k_total in (2, 3):
        times = [5000 + 12000 * k for k in range(k_total)]
        step = 0xFFFFF
        start = 200_000_000
        counts = [0, 1]
        expected = [counts[1] + 60000, counts[0] - 60000]
        gas = [0] * 16
        for line, target in enumerate(expected):
            gas[line] = (1 << 31) | (start - (target * step) // 1024)
        regs = {"nu_start": start, "nu_step": step, "match_window": 0xFFFF, "gas_line": gas}
        dips = [times[0] + (c * 12000 + 1023) // 1024 for c in counts]
        add("clamp_%d" % k_total, (times, dips, regs), 0)

    # random registers, positions and table lengths
    made = 0
    while made < args.random:
        count = rng.choice([rng.randint(400, 512), rng.randint(0, 40), rng.randint(2, 512)])
        mode = rng.choice([0, MODE_FAST, MODE_STALL])
        if rng.random() < 0.5:
            case = physics_case(rng, max(count, 40), lines=rng.randint(0, 16),
                                extra=rng.randint(0, 4), missing=rng.randint(0, 3))
        else:
            case = wild_case(rng, count)
        if add("random_%d" % made, case, mode):
            made += 1

    out.append(MAGIC_END << 112)
    with open(args.out, "w") as handle:
        for word in out:
            handle.write("%032x\n" % word)
    for note in notes:
        print(note)
    print("wrote %d cases, %d words to %s" % (len(notes), len(out), args.out))


if __name__ == "__main__":
    main()
