# Whole chip at the result level

from model.regs import complete, expect_count
from model.fit import fit_segment, result_from_fit, GAS_SLOT
from model.front_end import FrontEnd, ETALON_SLOT, sweep_bank_image, segments_from_image
from model.timestamper import Timestamper
from model.map_builder import build_map

FRAME_SYNC = 0xA5
FRAME_END = 0x5A
END_WORD = 0xFFFFFFFFFFFFFFFF

FLAG_UNANCHORED = 0x01
FLAG_OVERRUN = 0x02
FLAG_FIFO = 0x04
FLAG_SEGMENT_DROP = 0x08
FLAG_FRINGE_OVERFLOW = 0x10
FLAG_COUNT_MISMATCH = 0x20
FLAG_NO_MAP = 0x40


def marker_frame(trigger_index):
    if trigger_index % 8 != 3:
        raise ValueError("trigger at sample %d is not at slot 3 of a frame" % trigger_index)
    return trigger_index // 8 + 1


def frame_bytes(sweep_number, flags, results):
    data = [FRAME_SYNC, sweep_number & 0xFF, len(results), flags]
    for word in results:
        data.extend((word >> (8 * b)) & 0xFF for b in range(8))
    data.append(FRAME_END)
    check = 0
    for value in data:
        check ^= value
    data.append(check)
    return bytes(data)


def frame_word(sweep_number, count, flags):
    return (0xF0 << 56) | ((sweep_number & 0xFF) << 16) | ((count & 0xFF) << 8) | (flags & 0xFF)


def process_sweep(segments, fringe, counts, drops, overflow, regs, sweep_number, overrun):
    # Read the segments back through the bank format
    segments = segments_from_image(sweep_bank_image(segments), len(segments))

    # Fit the gas dips and build the map
    gas_centroid = (regs["fit_mode"] >> GAS_SLOT) & 1
    gas_positions = []
    for segment in segments:
        if segment["slot"] == GAS_SLOT:
            position, _, _ = fit_segment(segment["samples"], segment["baseline"], GAS_SLOT,
                                         segment["n0"], segment["clipped"], segment["cut"],
                                         gas_centroid)
            gas_positions.append(position)
    fringe_times = [time for time, _ in fringe]
    map_words, intervals, unanchored, diag = build_map(fringe_times, gas_positions, regs)

    # Fit and evaluate every fiber segment
    mismatch = [counts[fiber] != expect_count(regs, fiber) for fiber in range(6)]
    results = []
    positions = []
    for segment in segments:
        slot = segment["slot"]
        if slot == GAS_SLOT:
            continue
        centroid = (regs["fit_mode"] >> slot) & 1
        position, amplitude, flags = fit_segment(segment["samples"], segment["baseline"], slot,
                                                 segment["n0"], segment["clipped"],
                                                 segment["cut"], centroid)
        word = result_from_fit(position, amplitude, flags, segment["index"], slot, map_words,
                               intervals, unanchored, mismatch[slot], sweep_number)
        results.append((slot, segment["index"], word))
        positions.append((slot, segment["index"], position, segment))
    results.sort()
    positions.sort(key=lambda item: (item[0], item[1]))
    words = [word for _, _, word in results]

    # Collect the sweep flags
    flags = FLAG_UNANCHORED if unanchored else 0
    flags |= FLAG_OVERRUN if overrun else 0
    flags |= FLAG_SEGMENT_DROP if drops else 0
    flags |= FLAG_FRINGE_OVERFLOW if overflow else 0
    flags |= FLAG_COUNT_MISMATCH if any(mismatch) else 0
    flags |= FLAG_NO_MAP if len(fringe) < 2 else 0

    diag.update({
        "fringe": fringe,
        "gas_positions": gas_positions,
        "intervals": intervals,
        "counts": counts,
        "drops": drops,
        "positions": positions,
        "map_words": map_words,
    })
    return {
        "sweep_number": sweep_number,
        "flags": flags,
        "results": words,
        "frame": frame_bytes(sweep_number, flags, words),
        "diag": diag,
    }


def run(samples, trig_indices, regs, overrun=(500, 1500), resets=(), totals=None):
    # Processing time is not modelled. A marker less than overrun[0] frames after the last
    # hand-off finds the lanes busy and drops its sweep, and a gap up to overrun[1] frames
    # could go either way, so it is refused. A reset in resets is a datapath reset released
    # at that sample index, which keeps the registers. A dict passed as totals receives the
    # counters and sticky flags that the register file holds after the stream.
    regs = complete(regs)
    drop_gap, busy_gap = overrun
    markers = {marker_frame(index) for index in trig_indices}
    reset_frames = set()
    for index in resets:
        if index % 8:
            raise ValueError("reset release at sample %d is not at a frame start" % index)
        reset_frames.add(index // 8)

    front_end = FrontEnd(regs)
    timestamper = Timestamper(regs)
    sweeps = []
    started = False
    sweep_start = 0
    sweep_number = 0
    last_handoff = None
    overrun_pending = False
    dropped_sweeps = 0
    dropped_segments = 0
    fringe_overflow = False

    # The part of a sweep before the first marker is captured like any other and then
    # discarded, with n counted from the stream start or the reset release
    for frame in range(len(samples) // 8):
        if frame in reset_frames:
            if last_handoff is not None and frame - last_handoff < busy_gap:
                raise ValueError("reset at frame %d may cut a frame in progress" % frame)
            dropped_segments += front_end.drops
            fringe_overflow = fringe_overflow or timestamper.overflow
            front_end.reset()
            timestamper.reset()
            started = False
            sweep_start = frame
            sweep_number = 0
            last_handoff = None
            overrun_pending = False

        if frame in markers:
            segments = front_end.end_sweep()
            fringe = timestamper.end_sweep()
            dropped_segments += front_end.last_drops
            fringe_overflow = fringe_overflow or timestamper.last_overflow
            if started:
                gap = None if last_handoff is None else frame - last_handoff
                if gap is not None and gap < drop_gap:
                    overrun_pending = True
                    dropped_sweeps += 1
                elif gap is not None and gap < busy_gap:
                    raise ValueError("marker at frame %d, %d frames after a hand-off, "
                                     "cannot be predicted" % (frame, gap))
                else:
                    sweep = process_sweep(segments, fringe, front_end.last_counts,
                                          front_end.last_drops, timestamper.last_overflow,
                                          regs, sweep_number, overrun_pending)
                    sweep["start_frame"] = sweep_start
                    sweep["end_frame"] = frame
                    sweeps.append(sweep)
                    sweep_number += 1
                    last_handoff = frame
                    overrun_pending = False
            started = True
            sweep_start = frame

        n = frame - sweep_start
        base = 8 * frame
        for slot in range(8):
            x = samples[base + slot] & 0x3FFF
            if slot == ETALON_SLOT:
                timestamper.sample(x, n)
            else:
                front_end.sample(x, slot, n)

    if totals is not None:
        last_flags = sweeps[-1]["flags"] if sweeps else 0
        totals.update({
            "sweep_count": len(sweeps),
            "dropped_sweeps": dropped_sweeps,
            "dropped_segments": dropped_segments + front_end.drops,
            "overrun": dropped_sweeps > 0,
            "segment_drop": dropped_segments + front_end.drops > 0,
            "fringe_overflow": fringe_overflow or timestamper.overflow,
            "frame_sent": len(sweeps) > 0,
            "unanchored": bool(last_flags & FLAG_UNANCHORED),
            "count_mismatch": bool(last_flags & FLAG_COUNT_MISMATCH),
        })
    return sweeps


def status_word(totals, enabled=True):
    # STATUS with the datapath enabled and idle, no BIST run and no FIFO overflow
    bits = {4: "overrun", 6: "segment_drop", 7: "fringe_overflow", 8: "frame_sent",
            9: "unanchored", 10: "count_mismatch"}
    word = sum(1 << bit for bit, name in bits.items() if totals[name])
    return word | (1 << 11 if enabled else 0)


def expect_words(sweeps):
    words = []
    for sweep in sweeps:
        words.append(frame_word(sweep["sweep_number"], len(sweep["results"]), sweep["flags"]))
        words.extend(sweep["results"])
    words.append(END_WORD)
    return words
