# Peak fit, map evaluation and word formats

from model.fixed import floor_div, clamp, sat_signed, sat_unsigned, to_unsigned, to_signed

LT = [0, 358, 696, 1016, 1319, 1607, 1882, 2145, 2396, 2637, 2869, 3092, 3307,
      3514, 3715, 3908, 4096]

POSITION_MAX = (1 << 23) - 1
DELTA_LIMIT = 3584
GAS_SLOT = 7

FLAG_FALLBACK = 1
FLAG_CLIPPED = 2


def log2_q12(y):
    exponent = y.bit_length() - 1
    fraction = ((y << 13) >> exponent) & 0x1FFF
    k = fraction >> 9
    r = fraction & 0x1FF
    return (exponent << 12) + LT[k] + (((LT[k + 1] - LT[k]) * r) >> 9)


def levels(samples, baseline, slot):
    if slot == GAS_SLOT:
        return [max(1, baseline - x) for x in samples]
    return [max(1, x - baseline) for x in samples]


def centroid_q10(y):
    total = sum(y)
    moment = sum(i * value for i, value in enumerate(y))
    return floor_div(moment * 1024, total)


def vertex_offset(y):
    # Log-parabola over seven samples around the maximum; no offset without peak curvature
    centre = min(max(y.index(max(y)), 3), len(y) - 4)
    window = [log2_q12(y[centre + j]) for j in range(-3, 4)]
    t0 = sum(window)
    t1 = sum(j * w for j, w in zip(range(-3, 4), window))
    t2 = sum(j * j * w for j, w in zip(range(-3, 4), window))
    den = 2 * (t2 - 4 * t0)
    if den >= 0:
        return centre, None
    return centre, floor_div(-3 * t1 * 1024, den)


def fit_segment(samples, baseline, slot, n0, clipped, cut, centroid):
    y = levels(samples, baseline, slot)
    amplitude = sat_unsigned(max(y), 14)
    flags = FLAG_CLIPPED if (clipped or cut) else 0

    # Gaussian fit, kept only with an offset within its limit
    if not centroid and len(y) >= 7:
        centre, delta = vertex_offset(y)
        if delta is not None and -DELTA_LIMIT <= delta <= DELTA_LIMIT:
            position = (n0 + centre) * 1024 + delta + slot * 128
            return clamp(position, 0, POSITION_MAX), amplitude, flags

    # Centroid, selected or as the fallback
    if not centroid:
        flags |= FLAG_FALLBACK
    position = n0 * 1024 + centroid_q10(y) + slot * 128
    return clamp(position, 0, POSITION_MAX), amplitude, flags


def unpack_map_word(word):
    return {
        "t": word & 0x7FFFFF,
        "T": (word >> 23) & 0x1FFFF,
        "c0": (word >> 40) & 0xFFFFFFFF,
        "c1": to_signed(word >> 72, 24),
        "c2": to_signed(word >> 96, 16),
        "c3": to_signed(word >> 112, 16),
    }


def pack_map_word(t, span, c0, c1, c2, c3):
    word = t & 0x7FFFFF
    word |= sat_unsigned(span, 17) << 23
    word |= sat_unsigned(c0, 32) << 40
    word |= to_unsigned(sat_signed(c1, 24), 24) << 72
    word |= to_unsigned(sat_signed(c2, 16), 16) << 96
    word |= to_unsigned(sat_signed(c3, 16), 16) << 112
    return word


def evaluate(position_q10, map_words, intervals):
    if intervals < 1:
        return 0, True
    starts = [map_words[k] & 0x7FFFFF for k in range(intervals)]

    # Find the last interval that starts at or before the position
    low, high = 0, intervals - 1
    k = -1
    while low <= high:
        middle = (low + high) // 2
        if starts[middle] <= position_q10:
            k = middle
            low = middle + 1
        else:
            high = middle - 1

    entry = unpack_map_word(map_words[max(k, 0)])
    out_of_map = False
    if k < 0:
        u = 0
        out_of_map = True
    elif k == intervals - 1 and position_q10 >= entry["t"] + entry["T"]:
        u = 65535
        out_of_map = True
    else:
        u = clamp(floor_div((position_q10 - entry["t"]) * 65536, entry["T"]), 0, 65535)

    # Evaluate the cubic by Horner steps
    h3 = (u * entry["c3"]) >> 16
    h2 = (u * (entry["c2"] + h3)) >> 16
    h1 = (u * (entry["c1"] + h2)) >> 16
    return clamp(entry["c0"] + h1, 0, 0xFFFFFFFF), out_of_map


def pack_header(slot, index, n0, length, clipped, cut, baseline):
    return (slot & 7) | ((index & 0xF) << 3) | ((n0 & 0x1FFF) << 7) | ((length & 0x3F) << 20) \
        | (int(bool(clipped)) << 26) | (int(bool(cut)) << 27) | ((baseline & 0x3FFF) << 28)


def unpack_header(word):
    return {
        "slot": word & 7,
        "index": (word >> 3) & 0xF,
        "n0": (word >> 7) & 0x1FFF,
        "length": (word >> 20) & 0x3F,
        "clipped": (word >> 26) & 1,
        "cut": (word >> 27) & 1,
        "baseline": (word >> 28) & 0x3FFF,
    }


def pack_writeback(position, amplitude, flags, index, slot):
    return (position & 0x7FFFFF) | ((amplitude & 0x3FFF) << 23) | ((flags & 0xF) << 37) \
        | ((index & 0xF) << 41) | ((slot & 7) << 45) | (1 << 63)


def unpack_writeback(word):
    return {
        "position": word & 0x7FFFFF,
        "amplitude": (word >> 23) & 0x3FFF,
        "flags": (word >> 37) & 0xF,
        "index": (word >> 41) & 0xF,
        "slot": (word >> 45) & 7,
        "writeback": (word >> 63) & 1,
    }


def pack_result(wavelength, amplitude, index, slot, unanchored, out_of_map, count_mismatch,
                clipped, fallback, sweep_number):
    return (wavelength & 0xFFFFFFFF) | ((amplitude & 0x3FFF) << 32) | ((index & 0xF) << 46) \
        | ((slot & 7) << 50) | (int(bool(unanchored)) << 53) | (int(bool(out_of_map)) << 54) \
        | (int(bool(count_mismatch)) << 55) | (int(bool(clipped)) << 56) \
        | (int(bool(fallback)) << 57) | ((sweep_number & 0x3F) << 58)


def unpack_result(word):
    return {
        "wavelength": word & 0xFFFFFFFF,
        "amplitude": (word >> 32) & 0x3FFF,
        "index": (word >> 46) & 0xF,
        "slot": (word >> 50) & 7,
        "unanchored": (word >> 53) & 1,
        "out_of_map": (word >> 54) & 1,
        "count_mismatch": (word >> 55) & 1,
        "clipped": (word >> 56) & 1,
        "fallback": (word >> 57) & 1,
        "sweep_number": (word >> 58) & 0x3F,
    }


def result_from_fit(position, amplitude, flags, index, slot, map_words, intervals, unanchored,
                    count_mismatch, sweep_number):
    wavelength, out_of_map = evaluate(position, map_words, intervals)
    return pack_result(wavelength, amplitude, index, slot, unanchored, out_of_map,
                       count_mismatch, flags & FLAG_CLIPPED, flags & FLAG_FALLBACK, sweep_number)
