# Integer helpers


def floor_div(a, b):
    return a // b


def clamp(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def sat_signed(v, bits):
    return clamp(v, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat_unsigned(v, bits):
    return clamp(v, 0, (1 << bits) - 1)


def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


def to_signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v
