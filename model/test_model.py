#!/usr/bin/env python3
# Reference model self-checks

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import gen_cases
from model.chip import run, expect_words, frame_bytes, status_word, END_WORD
from model.fit import (LT, log2_q12, fit_segment, evaluate, pack_map_word, unpack_map_word,
                       pack_header, unpack_header, pack_writeback, unpack_writeback,
                       pack_result, unpack_result)
from model.map_builder import build_map, C_LAMBDA
from model.front_end import FrontEnd
from model.timestamper import Timestamper
from model.regs import defaults, drop_count, ADDRESS, CHIP_ID

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")
ACCURACY_LIMIT_PM = 10.0
failures = []


def check(condition, message):
    print("  %s  %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split("\n")
                if line and not line.startswith("//")]


def read_regs(path):
    names = {address: name for name, address in ADDRESS.items()}
    regs = defaults()
    for word in read_hex(path):
        address, data = word >> 32, word & 0xFFFFFFFF
        if ADDRESS["thresh"] <= address < ADDRESS["thresh"] + 8:
            regs["thresh"][address - ADDRESS["thresh"]] = data
        elif ADDRESS["gas_line"] <= address < ADDRESS["gas_line"] + 16:
            regs["gas_line"][address - ADDRESS["gas_line"]] = data
        elif names.get(address) not in (None, "ctrl"):
            regs[names[address]] = data
    return regs


def read_resets(path):
    with open(path) as handle:
        return [int(line.split(":")[1]) for line in handle if line.startswith("reset_sample_index")]


def split_frames(words):
    # Walk the expected words frame by frame
    frames = []
    position = 0
    while words[position] != END_WORD:
        header = words[position]
        if header >> 56 != 0xF0:
            raise ValueError("word %d is not a frame word" % position)
        count = (header >> 8) & 0xFF
        frames.append({"number": (header >> 16) & 0xFF, "flags": header & 0xFF,
                       "results": words[position + 1:position + 1 + count]})
        position += 1 + count
    if position != len(words) - 1:
        raise ValueError("words after the end marker")
    return frames


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return None if len(left) == len(right) else min(len(left), len(right))


def test_units():
    print("unit functions")
    check(LT == [round(4096 * math.log2(1 + k / 16)) for k in range(17)], "log2 table")
    worst = max(abs(log2_q12(y) / 4096 - math.log2(y)) for y in range(1, 16384))
    check(worst < 0.002, "log2_q12 error %.5f over 1..16383" % worst)

    header = pack_header(7, 15, 8191, 40, 1, 0, 16383)
    check(unpack_header(header) == {"slot": 7, "index": 15, "n0": 8191, "length": 40,
                                    "clipped": 1, "cut": 0, "baseline": 16383}, "header fields")
    writeback = unpack_writeback(pack_writeback(0x7FFFFF, 12345, 3, 11, 5))
    check(writeback == {"position": 0x7FFFFF, "amplitude": 12345, "flags": 3, "index": 11,
                        "slot": 5, "writeback": 1}, "write-back fields")
    entry = unpack_map_word(pack_map_word(1000, 200000, 1550000000, -9000000, 40000, -40000))
    check(entry == {"t": 1000, "T": 131071, "c0": 1550000000, "c1": -8388608, "c2": 32767,
                    "c3": -32768}, "map word saturation")
    result = unpack_result(pack_result(1549000000, 9000, 12, 5, 1, 0, 1, 0, 1, 70))
    check(result["slot"] == 5 and result["index"] == 12 and result["sweep_number"] == 6
          and result["fallback"] == 1 and result["count_mismatch"] == 1, "result fields")
    check(CHIP_ID == 0xA1C00F03, "ID of revision 1.3")
    check(drop_count(0xFFFE, 3) == 0x0003FFFE and drop_count(0xFFFF + 9, 0x10000) == 0xFFFFFFFF
          and drop_count(5, 0xFFFF + 1) == 0xFFFF0005, "DROP_COUNT fields stop at 0xFFFF")

    # Fit an ideal Gaussian
    samples = [300 + int(round(4000 * math.exp(-0.5 * ((i - 12.3) / 5.5) ** 2))) for i in range(26)]
    position, amplitude, flags = fit_segment(samples, 300, 2, 100, False, False, False)
    check(abs(position / 1024 - (112.3 + 0.25)) < 0.01 and flags == 0,
          "Gaussian fit at %.4f (expected 112.55)" % (position / 1024))
    position, _, flags = fit_segment(samples[:6], 300, 2, 100, False, False, False)
    check(flags == 1, "short segment falls back to the centroid")

    # Fall back to the centroid when the offset is limited
    flank = [600, 917, 1031, 1274, 1715, 2389, 3237, 4080, 4660, 4769, 4364, 3598, 2723, 1964,
             1427] + [16383] * 9 + [16239, 16239, 600, 600]
    position, _, flags = fit_segment(flank, 604, 0, 59, False, False, False)
    check((position, flags) == (79163, 1), "limited offset at a clipped top takes the centroid "
          "(%d, flags %d)" % (position, flags))
    ramp = [650, 650] + [1150 + 100 * i for i in range(38)]
    position, _, flags = fit_segment(ramp, 650, 1, 118, True, False, False)
    check((position, flags) == (147191, 3), "limited offset on a clipped ramp takes the centroid "
          "(%d, flags %d)" % (position, flags))

    # Evaluate a map of equally spaced crossings
    regs = defaults()
    regs.update(nu_start=195000000, nu_step=10000)
    times = [5000 + 12 * 1024 * k for k in range(40)]
    words, intervals, unanchored, _ = build_map(times, [], regs)
    check(intervals == 39 and unanchored, "map without gas lines is unanchored")
    lam, out = evaluate(times[10] + 6 * 1024, words, intervals)
    nu = 195000000 - 10.5 * 10000
    check(abs(lam - C_LAMBDA / nu) < 50 and not out, "map interpolation error %.1f fm"
          % (lam - C_LAMBDA / nu))
    check(evaluate(times[0] - 1, words, intervals)[1] and evaluate(times[-1], words, intervals)[1],
          "positions outside the map are flagged")
    check(evaluate(5000, [], 0) == (0, True), "no map gives wavelength 0")

    # Segment limits of the front end
    front_end = FrontEnd(regs)
    for n in range(2000):
        for slot in range(8):
            peak = slot == 1 and n % 100 == 50
            front_end.sample(300 + (2000 if peak else 0), slot, n)
    segments = front_end.end_sweep()
    check(len(segments) == 12 and front_end.last_drops == 8, "thirteenth segment of a fiber is dropped")

    # Crossings of a clean sine
    stamper = Timestamper(regs)
    for n in range(2000):
        stamper.sample(int(round(8000 - 5000 * math.cos(2 * math.pi * n / 20))), n)
    stamper.start_sweep()
    for n in range(1000):
        stamper.sample(int(round(8000 - 5000 * math.cos(2 * math.pi * n / 20))), n)
    entries = stamper.end_sweep()
    spacing = [(b[0] - a[0]) / 1024 for a, b in zip(entries, entries[1:])]
    check(len(entries) == 100 and entries[0][1] == 1 and max(abs(s - 10) for s in spacing) < 0.05,
          "etalon crossings %d, spacing %.3f..%.3f" % (len(entries), min(spacing), max(spacing)))


def test_case(name):
    print("case %s" % name)
    folder = os.path.join(CASES_DIR, name)
    for file_name in ("regs.hex", "samples.hex", "trig.hex", "expect.hex", "truth.hex", "info.txt"):
        if not os.path.exists(os.path.join(folder, file_name)):
            check(False, "%s/%s exists" % (name, file_name))
            return
    expect = read_hex(os.path.join(folder, "expect.hex"))
    samples = read_hex(os.path.join(folder, "samples.hex"))
    triggers = read_hex(os.path.join(folder, "trig.hex"))
    regs = read_regs(os.path.join(folder, "regs.hex"))
    resets = read_resets(os.path.join(folder, "info.txt"))
    check(len(samples) <= 250000 and triggers[0] >= 800, "%d samples, first trigger at %d"
          % (len(samples), triggers[0]))

    # Rerun the model from the case files
    sweeps = run(samples, triggers, regs, resets=resets)
    again = expect_words(sweeps)
    index = first_difference(again, expect)
    check(index is None, "expect.hex round trip (%d words)%s" % (
        len(expect), "" if index is None else ", first difference at word %d" % index))

    frames = split_frames(expect)
    check(all(f["results"] == sorted(f["results"], key=lambda w: ((w >> 50) & 7, (w >> 46) & 15))
              for f in frames), "%d frames, results sorted by slot and index" % len(frames))
    for frame in frames:
        data = frame_bytes(frame["number"], frame["flags"], frame["results"])
        parity = 0
        for value in data:
            parity ^= value
        if parity or data[0] != 0xA5 or data[-2] != 0x5A:
            check(False, "frame %d bytes" % frame["number"])
    return frames


def test_accuracy():
    print("workload accuracy")
    folder = os.path.join(CASES_DIR, "workload")
    expect = read_hex(os.path.join(folder, "expect.hex"))
    truth = read_hex(os.path.join(folder, "truth.hex"))
    results = [word for frame in split_frames(expect) for word in frame["results"]]
    check(len(results) == len(truth) == 216, "%d results, %d truth words" % (len(results), len(truth)))
    errors = []
    for word, reference in zip(results, truth):
        result = unpack_result(word)
        if ((reference >> 60) & 15, (reference >> 56) & 15) != (result["slot"], result["index"]):
            check(False, "truth order at slot %d index %d" % (result["slot"], result["index"]))
        errors.append((result["wavelength"] - (reference & 0xFFFFFFFF)) / 1000.0)
    mean = sum(errors) / len(errors)
    worst = max(abs(error) for error in errors)
    rms = math.sqrt(sum(error * error for error in errors) / len(errors))
    print("  wavelength error: mean %.3f pm, rms %.3f pm, max %.3f pm" % (mean, rms, worst))
    check(worst < ACCURACY_LIMIT_PM, "max error %.3f pm under %.0f pm" % (worst, ACCURACY_LIMIT_PM))


def test_flags(frames):
    print("case flags")
    flags = {name: [frame["flags"] for frame in frames[name]] for name in frames}
    check(flags["workload"] == [0, 0, 0], "workload: three clean sweeps")
    check(flags["faded"][1] & 0x20 and not flags["faded"][0] and not flags["faded"][2],
          "faded: count mismatch in the second sweep only")
    fiber0 = [unpack_result(word) for word in frames["faded"][1]["results"]]
    check(all(r["count_mismatch"] == (r["slot"] == 0) for r in fiber0),
          "faded: every fiber 0 result flagged, no other")
    limits = flags["limits"]
    check(len(limits) == 4 and limits[0] & 0x08 and limits[1] & 0x0A == 0x0A and limits[2] & 0x10,
          "limits: segment drop, overrun after the dropped sweep, fringe overflow "
          "(flags %s)" % " ".join("%02x" % value for value in limits))
    clipped = [unpack_result(word) for word in frames["limits"][3]["results"]]
    check(any(r["clipped"] for r in clipped), "limits: a clipped segment in the last sweep")
    check(all(value & 0x01 == 0 for name in flags for value in flags[name]),
          "every sweep anchored")
    check([frame["number"] for frame in frames["mid_reset"]] == [0, 0],
          "mid_reset: sweep numbers restart after the reset")


def case_totals(name):
    folder = os.path.join(CASES_DIR, name)
    totals = {}
    run(read_hex(os.path.join(folder, "samples.hex")), read_hex(os.path.join(folder, "trig.hex")),
        read_regs(os.path.join(folder, "regs.hex")), resets=read_resets(os.path.join(folder, "info.txt")),
        totals=totals)
    return totals


def test_totals():
    print("counters and status after a case")
    workload = case_totals("workload")
    words = read_hex(os.path.join(CASES_DIR, "workload", "status.hex"))
    check(words == [3, 0, 0x900], "workload: 3 sweeps, no drop, STATUS frame_sent and enable_active "
          "(status.hex %s)" % " ".join("%08x" % word for word in words))
    check(words == [workload["sweep_count"],
                    drop_count(workload["dropped_segments"], workload["dropped_sweeps"]),
                    status_word(workload)], "workload: status.hex matches the model")
    limits = case_totals("limits")
    check(limits["sweep_count"] == 4 and limits["dropped_sweeps"] == 1
          and limits["dropped_segments"] > 0 and status_word(limits) & 0x1D0 == 0x1D0,
          "limits: one dropped sweep, %d dropped segments, overrun, segment drop and fringe "
          "overflow (STATUS 0x%03x)" % (limits["dropped_segments"], status_word(limits)))


def test_wrong_inputs():
    print("deliberate faults")
    folder = os.path.join(CASES_DIR, "workload")
    expect = read_hex(os.path.join(folder, "expect.hex"))
    samples = read_hex(os.path.join(folder, "samples.hex"))
    triggers = read_hex(os.path.join(folder, "trig.hex"))
    regs = read_regs(os.path.join(folder, "regs.hex"))

    corrupted = list(expect)
    corrupted[5] ^= 1 << 3
    check(first_difference(corrupted, expect) == 5, "a flipped expect bit is found at word 5")

    # Raise one sample on the flank of the first peak of fiber 0
    sweeps = run(samples, triggers, regs)
    slot, index, position, _ = sweeps[0]["diag"]["positions"][0]
    check((slot, index) == (0, 0), "first result belongs to fiber 0, grating 0")
    start = 8 * (triggers[0] // 8 + 1)
    changed = list(samples)
    changed[start + 8 * (position // 1024 + 2)] += 300
    difference = first_difference(expect_words(run(changed, triggers, regs)), expect)
    check(difference == 1, "a changed sample changes result word 1 (found %s)" % difference)


def test_determinism():
    print("generator determinism")
    for name in list(gen_cases.CASES) + list(gen_cases.EDGE_CASES):
        files, _, _ = gen_cases.build(name)
        same = True
        for file_name, text in files.items():
            with open(os.path.join(CASES_DIR, name, file_name)) as handle:
                same = same and handle.read() == text
        check(same, "%s regenerates identically" % name)


def main():
    test_units()
    frames = {}
    for name in gen_cases.CASES:
        frames[name] = test_case(name)
    if all(frames.values()):
        test_accuracy()
        test_flags(frames)
        test_totals()
        test_wrong_inputs()
    test_determinism()
    total = sum(os.path.getsize(os.path.join(root, file_name))
                for root, _, names in os.walk(CASES_DIR) for file_name in names)
    check(total < 15 * 1024 * 1024, "tests/cases holds %.1f MB" % (total / 1048576))
    print("%d failure%s" % (len(failures), "" if len(failures) == 1 else "s"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
