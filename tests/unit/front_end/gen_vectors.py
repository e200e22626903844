#!/usr/bin/env python3
"""Stimulus and expected sweep banks for the front end and timestamper testbench.

Writes into the folder given on the command line:
  stream.hex     16-bit input FIFO words {marker, frame, sample}, one per sample
  length.hex     number of stream words
  idle.hex       proc_idle seen by each marker, in marker order
  pause.hex      first and last stream word of a window with enable low, number of drops
  config.hex     {thresh[7..0] (8 x 14 bits), base_shift[7:0], etalon_hyst[13:0]}
  expect_fe.hex  96-bit {kind, sweep, addr, data}: 1 bank word, 2 counts, FF end
  expect_ts.hex  96-bit {kind, sweep, addr, data}: 3 fringe entry, 4 count and overflow, FF end
"""

import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.regs import complete  # noqa: E402
from model.front_end import FrontEnd, sweep_bank_image  # noqa: E402
from model.timestamper import Timestamper, fringe_word  # noqa: E402

ETALON_SLOT = 6
GAS_SLOT = 7


class Sweep:
    def __init__(self, frames, idle, period, peaks, dips, wide=(), noisy=(), chatter=False, pause=False):
        self.frames = frames
        self.idle = idle
        self.period = period
        self.peaks = peaks
        self.dips = dips
        self.wide = wide
        self.noisy = noisy
        self.chatter = chatter
        self.pause = pause


def spread(count, frames, rnd, margin=20):
    # Place features evenly with some jitter
    step = (frames - 2 * margin) / max(count, 1)
    return [int(margin + step * (i + 0.5) + rnd.uniform(-step / 4, step / 4)) for i in range(count)]


def build(seed):
    rnd = random.Random(seed)
    plan = [
        Sweep(160, 1, 17.3, [12] * 6, 16),
        Sweep(1600, 1, 17.3, [12] * 6, 16),
        Sweep(1500, 1, 5.3, [12, 12, 14, 12, 12, 12], 18, wide=(4,)),
        Sweep(1400, 0, 19.1, [6] * 6, 8),
        Sweep(1500, 1, 15.7, [6] * 6, 8, noisy=(5,)),
        Sweep(8300, 1, 23.9, [12] * 6, 16),
    ]
    # short sweeps of samples chattering around the thresholds, random hand-off or drop
    for _ in range(24):
        plan.append(Sweep(rnd.randint(40, 400), int(rnd.random() < 0.8), rnd.uniform(6, 30),
                          [rnd.randint(0, 4)] * 6, rnd.randint(0, 4), chatter=True))
    plan += [
        Sweep(600, 1, 17.3, [6] * 6, 8, pause=True),
        Sweep(900, 1, 17.3, [6] * 6, 8),
        Sweep(1200, 1, 13.1, [6] * 6, 8),
        Sweep(300, 1, 17.3, [2] * 6, 2),
    ]

    total = sum(sweep.frames for sweep in plan)
    values = [[0] * total for _ in range(8)]
    markers = []
    pause = None
    start = 0
    for number, sweep in enumerate(plan):
        if number:
            markers.append(start)
        frames = sweep.frames
        if sweep.pause:
            pause = (start + frames // 2, start + frames // 2 + 40)
        phase = rnd.uniform(0, 2 * math.pi)
        for f in range(frames):
            frame = start + f
            for slot in range(6):
                values[slot][frame] = 1500 + 150 * slot + int(300 * f / frames) + rnd.randint(-12, 12)
            values[GAS_SLOT][frame] = 12000 - int(200 * f / frames) + rnd.randint(-12, 12)
            etalon = 8000 + 3000 * math.sin(2 * math.pi * f / sweep.period + phase)
            values[ETALON_SLOT][frame] = int(etalon) + rnd.randint(-30, 30)

        # Gaussian peaks on the fibers, dips on the gas cell
        for slot in range(6):
            for centre in spread(sweep.peaks[slot], frames, rnd):
                amplitude = rnd.randint(900, 9000)
                sigma = rnd.uniform(1.2, 5.0)
                if slot in sweep.wide:
                    sigma = 25.0
                for f in range(max(0, centre - 80), min(frames, centre + 80)):
                    values[slot][start + f] += int(amplitude * math.exp(-0.5 * ((f - centre) / sigma) ** 2))
        for centre in spread(sweep.dips, frames, rnd):
            depth = rnd.randint(1200, 6000)
            sigma = rnd.uniform(1.5, 4.0)
            for f in range(max(0, centre - 30), min(frames, centre + 30)):
                values[GAS_SLOT][start + f] -= int(depth * math.exp(-0.5 * ((f - centre) / sigma) ** 2))

        # samples near the thresholds open and close segments at random
        if sweep.chatter:
            for f in range(frames):
                for slot in range(6):
                    if rnd.random() < 0.3:
                        values[slot][start + f] += rnd.choice((0, 300, 500, 900, 2000))
                if rnd.random() < 0.3:
                    values[GAS_SLOT][start + f] -= rnd.choice((0, 300, 600, 900, 2000))

        # single-sample spikes make many short segments
        for slot in sweep.noisy:
            for f in range(30, frames - 30, 7):
                if rnd.random() < 0.5:
                    values[slot][start + f] += rnd.randint(600, 3000)
        start += frames

    # Patterns around two markers: close then reopen on the last frame, open on the last
    # frame, a peak across the marker, a close on the last frame, opens at n = 0 and 1
    for marker in markers[3:5] + markers[-1:]:
        high = 2500

        def bump(slot, offset, sign=1):
            values[slot][marker + offset] += sign * high

        for offset in (-4, -1, 0):
            bump(0, offset)
        for offset in (-1, 0, 1):
            bump(1, offset)
        for offset in range(-6, 5):
            bump(2, offset)
        for offset in (-2,):
            bump(3, offset)
        for offset in (-3, -2):
            bump(4, offset)
        for offset in (0, 1):
            bump(5, offset)
        for offset in (-3, -2, -1, 1):
            bump(GAS_SLOT, offset, -1)

    for slot in range(8):
        values[slot] = [min(16383, max(0, v)) for v in values[slot]]
    idle = [sweep.idle for sweep in plan[:-1]]
    return values, markers, idle, total, pause


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    os.makedirs(out, exist_ok=True)

    thresh = [400, 420, 380, 400, 450, 400, 0, 500]
    base_shift = 0x86
    hyst = 64
    regs = complete({"thresh": thresh, "base_shift": base_shift, "etalon_hyst": hyst})
    values, markers, idle, total, pause = build(seed)
    marker_set = set(markers)

    # Model run, hand-off decision by the proc_idle list
    front_end = FrontEnd(regs)
    timestamper = Timestamper(regs)
    expect_fe = []
    expect_ts = []
    started = False
    sweep_start = 0
    handoffs = 0
    marker_number = 0
    drops = 0
    for frame in range(total):
        # Disabled frames are not seen; the sweep is abandoned and the next marker only starts
        if pause[0] <= frame < pause[1]:
            if frame == pause[0]:
                front_end.start_sweep()
                timestamper.start_sweep()
                started = False
            continue
        if frame == pause[1]:
            sweep_start = frame
        if frame in marker_set:
            segments = front_end.end_sweep()
            fringe = timestamper.end_sweep()
            if started and idle[marker_number]:
                image = sweep_bank_image(segments)
                for addr in sorted(image):
                    expect_fe.append((1, handoffs, addr, image[addr]))
                cut_tail = sum(1 for s in segments if s["cut"] and s["length"] % 4)
                clipped = sum(1 for s in segments if s["clipped"])
                short_lead = sum(1 for s in segments if s["n0"] < 2)
                print("  cut with partial word %d, clipped %d, opened at n < 2 %d"
                      % (cut_tail, clipped, short_lead))
                counts = front_end.last_counts
                fiber = 0
                for slot in range(6):
                    fiber |= counts[slot] << (4 * slot)
                packed = (len(segments) << 48) | (fiber << 24) | (counts[GAS_SLOT] << 16) \
                    | (int(front_end.last_too_long) << 15) | min(front_end.last_drops, 0x7FFF)
                expect_fe.append((2, handoffs, 0, packed))
                for index, (time_q10, rising) in enumerate(fringe):
                    expect_ts.append((3, handoffs, index, fringe_word(time_q10, rising)))
                expect_ts.append((4, handoffs, 0, (len(fringe) << 1) | int(timestamper.last_overflow)))
                print("sweep %d: %d segments, counts %s, drops %d, too_long %d, %d crossings, overflow %d"
                      % (handoffs, len(segments), counts, front_end.last_drops,
                         front_end.last_too_long, len(fringe), timestamper.last_overflow))
                handoffs += 1
            elif started:
                drops += 1
            started = True
            sweep_start = frame
            marker_number += 1
        n = frame - sweep_start
        for slot in range(8):
            if slot == ETALON_SLOT:
                timestamper.sample(values[slot][frame], n)
            else:
                front_end.sample(values[slot][frame], slot, n)

    with open(os.path.join(out, "stream.hex"), "w") as f:
        for frame in range(total):
            for slot in range(8):
                word = values[slot][frame] & 0x3FFF
                if slot == 0:
                    word |= 1 << 14
                    if frame in marker_set:
                        word |= 1 << 15
                f.write("%04x\n" % word)
    with open(os.path.join(out, "length.hex"), "w") as f:
        f.write("%08x\n" % (total * 8))
    with open(os.path.join(out, "pause.hex"), "w") as f:
        f.write("%08x\n%08x\n%08x\n" % (8 * pause[0], 8 * pause[1], drops))
    with open(os.path.join(out, "idle.hex"), "w") as f:
        for value in idle:
            f.write("%x\n" % value)
    config = 0
    for slot in range(8):
        config |= (thresh[slot] & 0x3FFF) << (14 * slot)
    config = (config << 22) | (base_shift << 14) | hyst
    with open(os.path.join(out, "config.hex"), "w") as f:
        f.write("%034x\n" % config)
    for name, items in (("expect_fe.hex", expect_fe), ("expect_ts.hex", expect_ts)):
        with open(os.path.join(out, name), "w") as f:
            for kind, sweep, addr, data in items:
                f.write("%02x%02x%04x%016x\n" % (kind, sweep, addr, data))
            f.write("ff%022x\n" % 0)
    with open(os.path.join(out, "info.txt"), "w") as f:
        f.write("samples %d markers %d handoffs %d\n" % (total * 8, len(markers), handoffs))
    print("samples %d, markers %d, hand-offs %d" % (total * 8, len(markers), handoffs))


if __name__ == "__main__":
    main()
