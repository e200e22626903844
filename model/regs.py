# Register map and reset values

CHIP_ID = 0xA1C00F03
DROP_LIMIT = 0xFFFF

ADDRESS = {
    "ctrl": 0x01,
    "fit_mode": 0x07,
    "base_shift": 0x08,
    "expect": 0x09,
    "nu_start": 0x0A,
    "nu_step": 0x0B,
    "match_window": 0x0C,
    "etalon_hyst": 0x0D,
    "thresh": 0x10,
    "gas_line": 0x20,
}

MASK = {
    "fit_mode": 0xFF,
    "base_shift": 0xFF,
    "expect": 0xFFFFFF,
    "nu_start": 0xFFFFFFF,
    "nu_step": 0xFFFFF,
    "match_window": 0xFFFF,
    "etalon_hyst": 0x3FFF,
    "thresh": 0x3FFF,
    "gas_line": 0x8FFFFFFF,
}


def defaults():
    return {
        "fit_mode": 0,
        "base_shift": 0x86,
        "expect": 0xCCCCCC,
        "nu_start": 0,
        "nu_step": 0,
        "match_window": 0x0800,
        "etalon_hyst": 64,
        "thresh": [400] * 8,
        "gas_line": [0] * 16,
    }


def complete(regs):
    full = defaults()
    full.update(regs or {})
    return full


def front_shift(regs):
    return regs["base_shift"] & 0xF


def etalon_shift(regs):
    return (regs["base_shift"] >> 4) & 0xF


def expect_count(regs, fiber):
    return (regs["expect"] >> (4 * fiber)) & 0xF


def line_valid(word):
    return (word >> 31) & 1 == 1


def line_mhz(word):
    return word & 0xFFFFFFF


def write_list(regs):
    # List the configuration writes in address order, enable last
    writes = []
    for name in ("fit_mode", "base_shift", "expect", "nu_start", "nu_step",
                 "match_window", "etalon_hyst"):
        writes.append((ADDRESS[name], regs[name] & MASK[name]))
    for slot, value in enumerate(regs["thresh"]):
        writes.append((ADDRESS["thresh"] + slot, value & MASK["thresh"]))
    for line, value in enumerate(regs["gas_line"]):
        writes.append((ADDRESS["gas_line"] + line, value & MASK["gas_line"]))
    writes.append((ADDRESS["ctrl"], 1))
    return writes


def drop_count(segments, sweeps):
    # DROP_COUNT as read: each field stops at 0xFFFF until rst_n
    return (min(sweeps, DROP_LIMIT) << 16) | min(segments, DROP_LIMIT)
