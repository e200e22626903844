# Etalon crossing timestamper

from model.regs import complete, etalon_shift

MAX_ENTRIES = 512
SLOT_OFFSET = 6 * 128


class Timestamper:
    def __init__(self, regs):
        regs = complete(regs)
        self.hysteresis = regs["etalon_hyst"]
        self.shift = etalon_shift(regs)
        self.reset()

    def reset(self):
        self.state = None
        self.start_sweep()

    def start_sweep(self):
        self.high = False
        self.candidate = None
        self.previous = None
        self.entries = []
        self.overflow = False

    def sample(self, x, n):
        if n > 8191:
            return

        # Test against the baseline from before this sample, then update it
        if self.state is None:
            self.state = x << 10
        d = x - (self.state >> 10)
        self.state += ((x << 10) - self.state) >> self.shift

        previous = self.previous
        self.previous = d
        if previous is not None:
            if not self.high and previous < 0 <= d:
                self.candidate = (n - 1, previous, d)
            elif self.high and previous >= 0 > d:
                self.candidate = (n - 1, previous, d)
        if self.candidate is None:
            return
        if not self.high and d > self.hysteresis:
            self.emit(rising=True)
        elif self.high and d < -self.hysteresis:
            self.emit(rising=False)

    def emit(self, rising):
        m, d0, d1 = self.candidate
        frac = (abs(d0) * 1024) // (abs(d0) + abs(d1))
        time_q10 = m * 1024 + frac + SLOT_OFFSET
        if len(self.entries) < MAX_ENTRIES:
            self.entries.append((time_q10, int(rising)))
        else:
            self.overflow = True
        self.high = rising
        self.candidate = None

    def end_sweep(self):
        entries = self.entries
        self.last_overflow = self.overflow
        self.start_sweep()
        return entries


def fringe_word(time_q10, polarity):
    return (time_q10 & 0x7FFFFF) | ((polarity & 1) << 23)
