# Gas-line anchor and wavelength map

from model.fixed import clamp, floor_div, sat_signed
from model.fit import pack_map_word
from model.regs import complete, line_valid, line_mhz

C_LAMBDA = 299792458 * 10 ** 9
ANCHOR_BITS = 40


def expected_counts(regs):
    regs = complete(regs)
    step = regs["nu_step"]
    counts = []
    for word in regs["gas_line"]:
        if step == 0 or not line_valid(word):
            counts.append(None)
        else:
            counts.append(floor_div((regs["nu_start"] - line_mhz(word)) * 1024, step))
    return counts


def dip_counts(fringe_times, gas_positions):
    k_total = len(fringe_times)
    counts = []
    for position in gas_positions:
        if k_total < 2 or position < fringe_times[0] or position >= fringe_times[-1]:
            counts.append(None)
            continue
        k = max(i for i in range(k_total) if fringe_times[i] <= position)
        span = fringe_times[k + 1] - fringe_times[k]
        counts.append(k * 1024 + floor_div((position - fringe_times[k]) * 1024, span))
    return counts


def match(expected, dips, window):
    pairs = []
    for line, target in enumerate(expected):
        if target is None:
            continue
        best = None
        for count in dips:
            if count is None or abs(count - target) > window:
                continue
            key = (abs(count - target), count)
            if best is None or key < best:
                best = key
        if best is not None:
            pairs.append((line, best[1]))
    return pairs


def anchor(pairs, regs):
    # Fit offset and slope corrections, or report no anchor
    regs = complete(regs)
    m = len(pairs)
    if m < 2:
        return 0, 0, True
    step = regs["nu_step"]
    xs = [count for _, count in pairs]
    ys = [regs["nu_start"] - line_mhz(regs["gas_line"][line]) for line, _ in pairs]
    rs = [y * 1024 - step * x for x, y in zip(xs, ys)]
    sx = sum(xs)
    sr = sum(rs)
    sxx = sum(x * x for x in xs)
    sxr = sum(x * r for x, r in zip(xs, rs))
    den = m * sxx - sx * sx
    if den <= 0:
        return 0, 0, True
    # Saturate the slope before it enters the offset, as a sequential datapath would
    e_q8 = sat_signed(floor_div((m * sxr - sx * sr) * 256, den), ANCHOR_BITS)
    a_q8 = sat_signed(floor_div(sr * 256 - e_q8 * sx, m * 1024), ANCHOR_BITS)
    return a_q8, e_q8, False


def crossing_wavelengths(k_total, a_q8, e_q8, regs):
    wavelengths = []
    for k in range(k_total):
        d_q8 = a_q8 + (regs["nu_step"] * 256 + e_q8) * k
        # Keep the frequency within the divider's range; only broken registers get here
        nu = clamp(regs["nu_start"] - floor_div(d_q8, 256), 1, (1 << 29) - 1)
        wavelengths.append(min(C_LAMBDA // nu, 0xFFFFFFFF))
    return wavelengths


def coefficients(wavelengths, k):
    last = len(wavelengths) - 1
    p1 = wavelengths[k]
    p2 = wavelengths[k + 1]
    p0 = wavelengths[k - 1] if k > 0 else 2 * wavelengths[0] - wavelengths[1]
    p3 = wavelengths[k + 2] if k + 2 <= last else 2 * wavelengths[last] - wavelengths[last - 1]
    c0 = p1
    c1 = sat_signed((p2 - p0) >> 1, 24)
    c2 = sat_signed((2 * p0 - 5 * p1 + 4 * p2 - p3) >> 1, 16)
    c3 = sat_signed((3 * p1 - p0 - 3 * p2 + p3) >> 1, 16)
    return c0, c1, c2, c3


def build_map(fringe_times, gas_positions, regs):
    regs = complete(regs)
    k_total = len(fringe_times)
    expected = expected_counts(regs)
    dips = dip_counts(fringe_times, gas_positions)
    pairs = match(expected, dips, regs["match_window"])
    a_q8, e_q8, unanchored = anchor(pairs, regs)
    diag = {"expected": expected, "dips": dips, "pairs": pairs, "a_q8": a_q8, "e_q8": e_q8}

    # Write one word per interval
    if k_total < 2:
        diag["wavelengths"] = []
        return [], 0, unanchored, diag
    wavelengths = crossing_wavelengths(k_total, a_q8, e_q8, regs)
    words = []
    for k in range(k_total - 1):
        span = fringe_times[k + 1] - fringe_times[k]
        words.append(pack_map_word(fringe_times[k], span, *coefficients(wavelengths, k)))
    diag["wavelengths"] = wavelengths
    return words, k_total - 1, unanchored, diag
